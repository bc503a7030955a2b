# Wrasse-PMV sign-off configuration of the engineering change: the queued
# OVERRUN clear across a pixel reset

include = "signoff/wrasse_pmv.limits.toml"
name = "wrasse_pmv_eco2"
design = "eco/overrun_reset/design.json"

[files]
synth = "build/eco2/flow/results/ihp-sg13g2/wrasse_pmv/base/1_2_yosys.v"
odb = "build/eco2/flow/9_final.odb"
gds = "build/eco2/flow/9_final.gds"

# The frozen design's routed layout is the start
[frozen]
start = "build/flow/9_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the change is made on the signed-off layout of the frozen design: new cells go into free sites, and no start cell moves"

# Targets of the change, from the netlist difference: one register whose next
# state changes, rectified by one gate, and a diode on each of the three nets
# that the gate joins should the antenna repair want one. The router may move
# neighbouring nets to reach the new pins, as it moved 6 to 9 nets within 25 um
# of the 46 cells of the earlier change.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wrasse_pmv_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/wrasse_pmv_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrasse_pmv_shift.sdc"]

# Port budgets in scan shift, as in the functional modes
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports, a quarter of the chain clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, so scan_in feeds and scan_out leaves only the layout"

# Levels from clk_ahb into clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.memory_request", "u_registers.config_request", "u_registers.verdict_acknowledge", "u_registers.power_on", "u_registers.tables_loaded"]
reason = "four-phase request and acknowledge levels and the CTRL levels, each from an AHB register into a two-flop synchronizer"

# Levels from clk_pix into clk_ahb
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_bridge.memory_acknowledge", "u_pixel_bridge.config_acknowledge", "u_pixel_bridge.verdict_request", "u_pixel_bridge.pixel_ready", "u_power_control.isolation_open_q", "u_power_control.power_fault", "u_output_stage.check_busy", "u_output_stage.overrun"]
reason = "four-phase request and acknowledge levels and the STATUS levels, each from an always-on pixel register into a two-flop synchronizer"

# The clear of STATUS.OVERRUN
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.overrun_clear_request"]
reason = "four-phase request level of the OVERRUN clear, from an AHB register into a two-flop synchronizer in the pixel bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_bridge.overrun_clear_acknowledge"]
reason = "four-phase acknowledge level of the OVERRUN clear, from an always-on pixel register into a two-flop synchronizer in the register block"

# Held data behind a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.memory_write_hold", "u_ahb_slave.memory_address_hold", "u_ahb_slave.memory_wdata_hold", "u_registers.config_hold"]
reason = "the AHB side holds the access and the configuration set until the acknowledge returns, and the pixel side takes them only once the synchronized request is high"

# Held data behind a synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_pixel_bridge.memory_error", "u_pixel_bridge.memory_rdata", "u_pixel_bridge.verdict_hold"]
reason = "the pixel side holds the answer and the verdict until the handshake is idle again, and the AHB side reads them only once the synchronized acknowledge or request is high"

# Board acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_ack"]
reason = "the board's supply acknowledge changes without a clock and enters a two-flop synchronizer in the power controller"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ahb_n"]
modes = ["func", "func_off"]
reason = "each reset is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ahb_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives both resets directly, and holds them inactive while the chains shift"

# Unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served as single transfers, so NONSEQ and SEQ are treated alike and only htrans[1] is read, and protection is not checked, as the interface document states"

# Coverage exclusions
[[coverage.exclude]]
module = "pmv_pixel_bridge"
text = ["default:"]
reason = "memory_state takes only its three named codes, from reset and from the case items, so no input leads to code 3"

[[coverage.exclude]]
module = "pmv_power_control"
text = ["default:"]
reason = "the state register takes only its nine named codes, from reset and from the case items, so no input leads to codes 9 to 15"
