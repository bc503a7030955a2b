Wrasse-PMV integration notes
============================

Wrasse-PMV is hardened flat as one block, ``wrasse_pmv``, in IHP SG13G2. It uses Metal1 to TopMetal1 and draws no TopMetal2. It
has two supplies, ``VDD_AON`` for the always-on domain ``PD_AON`` and ``VDD_SW`` for the switched domain ``PD_SW``, and a shared
``VSS``. The board's load switch cuts ``VDD_SW``, and the block has no power switch of its own. The ports, registers and
protocols are in the Wrasse-PMV interface document, and the design behind them is in the Wrasse-PMV specification. These notes
give what you need to place the block on the chip and the board.

Figures marked "run 8" are measured on the routed database of run 8 (see the run record "Run 8: 32 lanes"), built at commits
a4fb01a (synthesis to the second ECO round) and 197e01b (the SRAM lead stage and the final database), and on the views and
reports that ``make signoff`` with the views writes from it. The views that you receive are those of change 2, an engineering
change on that database that adds one gate to the ``OVERRUN`` clear in ``PD_AON`` and moves no cell, pin or outline (see the
run record "Change 2: the queued OVERRUN clear across a pixel reset"). Its clock report, scan chains, power, static drop and
view check were run again on it and gave the figures below. The keep-out distances were not measured again, since the
gate takes the place of fill cells inside a core row.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value (run 8)
     - Source
   * - outline
     - 2,933.28 x 1,466.64 um, origin at the south-west corner
     - LEF ``SIZE``, DEF ``DIEAREA``
   * - core
     - x 20.16 to 2,912.64 um, y 22.68 to 1,443.96 um
     - DEF rows
   * - always-on strip (region ``aon``)
     - full core width, y 1,232.28 to 1,443.96 um
     - DEF regions
   * - switched region (``sw``)
     - full core width, y 22.68 to 1,232.28 um
     - DEF regions

The views are drawn in R0. North is the long edge with the always-on strip, the AHB-Lite, power, clock, reset and test pins,
west takes the pixel input and east the verdict. You can place the block unrotated or mirrored. Do not rotate it by 90 degrees,
because its signal pins are drawn on Metal3 (horizontal) and Metal4 (vertical) in the layers' preferred directions and its
supply pins on TopMetal1 (vertical). Mirroring about the vertical axis keeps the supply taps in place, since their fractions are
symmetric, but swaps the pixel and verdict edges.

Pins
----

Every signal pin is 0.20 um wide and 0.72 um deep, on the outline edge. The positions are pin centres in um from the
south-west corner, from the LEF view of run 8. Within a group the bits are not in index order, so take each bit's place
from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 8 28

   * - Edge
     - Layer
     - Pins
     - Count
     - Position (um)
   * - west
     - Metal3
     - ``pix_dir[11:0]``
     - 12
     - y 1,236.06 to 1,253.70
   * - west
     - Metal3
     - ``pix_valid``, ``pix_line_start``, ``pix_line_end``, ``pix_window_start``, ``pix_window_end``
     - 5
     - y 1,259.58 to 1,275.54
   * - west
     - Metal3
     - ``pix_mag[15:0]``
     - 16
     - y 1,273.86 to 1,395.66
   * - east
     - Metal3
     - ``vrd_data[63:0]``, ``vrd_valid`` (y 1,348.62)
     - 65
     - y 1,252.02 to 1,438.50
   * - north
     - Metal4
     - ``ahb_*`` (97), ``clk_ahb`` (x 1,013.28), ``rst_ahb_n`` (x 1,055.52)
     - 99
     - x 961.44 to 1,055.52
   * - north
     - Metal4
     - ``clk_pix``
     - 1
     - x 1,472.16
   * - north
     - Metal4
     - ``pwr_sw_ack``, ``pwr_sw_req``, ``rst_pix_n``
     - 3
     - x 1,611.36 to 1,613.28
   * - north
     - Metal4
     - ``scan_out[7:0]`` (bit 0 westmost), ``scan_en``, ``test_mode`` (x 1,949.28)
     - 10
     - x 1,878.24 to 1,949.28
   * - north
     - Metal4
     - ``scan_in[7:0]`` (bit 7 westmost)
     - 8
     - x 2,134.56 to 2,141.28
   * - north and south
     - TopMetal1
     - ``VSS``, ``VDD_AON``, ``VDD_SW``
     - 12 + 12
     - see Supplies and taps

West and east pins lie on a 0.84 um grid and north pins on a 0.96 um grid. The pixel and verdict pins sit within the height of
the always-on strip. No pin is on the south edge except the supply pins.

Supplies and taps
-----------------

Every supply enters on TopMetal1 pins at fixed fractions of the block's width, measured from its west edge, on both the north and
the south edge. Each tap is the end of a trunk of two 19 um TopMetal1 lines 2 um apart (40 um overall), which runs to the tap of
the same net on the opposite edge. A tap's pin shapes are the two lines' ends, 19 x 5 um each, at y 0 to 5 um on the south edge
and y 1,461.64 to 1,466.64 um on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 30 32

   * - Net
     - Domain
     - Tap fractions
     - Tap spans, run 8 (um)
     - Search-phase power, run 8 (estimate)
   * - ``VSS``
     - both
     - 1/8, 7/8
     - 346.66 to 386.66, 2,546.62 to 2,586.62
     - 118 mW, 98 mA (93 mA planned)
   * - ``VDD_AON``
     - ``PD_AON``
     - 1/4, 3/4
     - 713.32 to 753.32, 2,179.96 to 2,219.96
     - 23.5 mW, 20 mA (8 mA planned)
   * - ``VDD_SW``
     - ``PD_SW``
     - 3/8, 5/8
     - 1,079.98 to 1,119.98, 1,813.30 to 1,853.30
     - 94.6 mW, 79 mA (85 mA planned)

Both rails are at the same nominal 1.20 V. Neighbouring taps of different nets are 366.7 um apart from centre to centre. The
search-phase power is the sign-off power analysis of run 8 over the search phase of the sustained workload, at the typical
corner. It rests on the kit's typical SRAM models and on activity from a simulation without cell delays, which leaves
out glitch power, so treat it as an estimate. The always-on rail draws about two and a half times the plan's figure, so size
the chip's ``VDD_AON`` feed from the measured value.

TopMetal2 belongs to the chip. Connect each tap from a TopMetal2 line of the chip's grid through TopVia2. Between TopMetal2
lines, the kit's TM2.bR rule asks for 5 um wherever one of the lines is wider than 5 um and the two run side by side for more
than 50 um. This holds for the chip's straps and rings over and around the block as well, and the block cannot check it, since
it draws no TopMetal2.

The block's static drop limit is 2% per rail at 1.25 times search-phase power, which is 1.6% (19.2 mV at 1.20 V) at search-phase
power, measured from its TopMetal1 pins with ideal supplies at the taps. Run 8 measured 4.0 mV (0.33%) on ``VDD_AON``, 5.7 mV
(0.47%) on ``VDD_SW`` and 8.7 mV (0.73%) on ``VSS``. The drop of the chip's own grid up to the taps adds to the block's, so
budget the chip's share separately.

Keep-outs
---------

The LEF view obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole outline, so the chip can route over
the block only on TopMetal2. TopMetal2 is free over the entire block, and the GDS contains no TopMetal2 or TopVia2 shapes, so the
chip's grid and signals may cross it there. Drop TopVia2 over the block only on the tap shapes, because TopMetal1 trunks and mesh
lines of all three nets lie under the rest of the block and the LEF shows them only as an obstruction.

The block needs no halo for its own rules. In the GDS of run 8 every device, well and Metal1 shape lies at least 19.9 um
inside the outline, and the margin holds only wires on Metal2 to TopMetal1, most of them the pin connections and the TopMetal1
trunks. Chip cells may therefore be placed up to the outline. The west, east and north pin groups are dense (0.84 and 0.96 um
apart), so leave routing room in front of them, for example with a placement blockage of the chip's own choosing along each
group.

Power states
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - State
     - ``VDD_AON``
     - ``VDD_SW``
     - What is valid
   * - ON
     - on
     - on
     - Every port and register. Template and feature accesses are served, and windows are checked once the tables are loaded.
   * - SW_OFF
     - on
     - off
     - Pixel input and its framing checks, every verdict on time (unchecked, with the coarse rotation), every register.
       Template and feature accesses end with ERROR. Scan is not possible.
   * - OFF
     - off
     - off
     - Nothing. Hold every input at 0, so that no current flows into the unpowered rail.

The ``func`` Liberty view and SDC describe ON, and ``func_off`` describes SW_OFF, in which only the always-on paths and the
clamped outputs of the switched domain are timed.

Board obligations
-----------------

The block asks for ``VDD_SW`` with ``pwr_sw_req`` and the board answers with ``pwr_sw_ack``, which the block takes as
asynchronous. The board must:

- keep ``VDD_AON`` on whenever the block is in use;
- raise ``pwr_sw_ack`` only while ``pwr_sw_req`` is 1 and ``VDD_SW`` is in its range;
- hold ``pwr_sw_ack`` at each level for at least two ``clk_pix`` cycles (16 ns);
- keep ``VDD_SW`` in its range while ``pwr_sw_ack`` is 1, and for at least 100 ns after it drops ``pwr_sw_ack``;
- after ``pwr_sw_req`` falls, drop ``pwr_sw_ack`` and only then cut ``VDD_SW``, at least 100 ns later;
- if it has to cut ``VDD_SW`` without a request, drop ``pwr_sw_ack`` at least 100 ns before ``VDD_SW`` leaves its range;
- keep ``VDD_SW`` on while ``test_mode`` is 1, since the block then holds ``pwr_sw_req`` at 1 and its switched domain on.

.. list-table:: Power sequence seen from the board (``clk_pix`` edges)
   :header-rows: 1
   :widths: 16 48 36

   * - Step
     - Block
     - Board
   * - power-up
     - raises ``pwr_sw_req`` once ``pwr_sw_ack`` reads 0
     - brings ``VDD_SW`` into range, then raises ``pwr_sw_ack``
   * -
     - opens the switched clock on the third edge after the acknowledge, releases the switched reset 16 cycles later and opens
       isolation 2 cycles after that
     - keeps ``VDD_SW`` in range
   * - power-down
     - closes isolation, then asserts the switched reset with the switched clock's last pulse, then closes the input gates, then
       drops ``pwr_sw_req``, on four successive edges
     - drops ``pwr_sw_ack``, then cuts ``VDD_SW`` at least 100 ns later
   * - board fault
     - closes isolation and flags the fault on the third edge after ``pwr_sw_ack`` falls (24 ns at most), gates every input of
       the switched domain to 0 by the fifth (40 ns at most), then drops ``pwr_sw_req``. ``STATUS.POWER_FAULT`` reads 1 two to
       three ``clk_ahb`` cycles after the third edge
     - keeps ``VDD_SW`` in range for at least 100 ns after the fall

A pixel reset also drops ``pwr_sw_req``, and the board then powers ``VDD_SW`` down as in a power-down. After every power-up,
software reloads the template and feature tables before windows are checked again.

UPF
---

The block's UPF (``upf/wrasse_pmv.upf``) holds:

- the supply ports and nets ``VDD_AON``, ``VDD_SW`` and ``VSS``;
- ``PD_AON``, the top with every cell outside ``u_sw``, on ``VDD_AON`` and ``VSS``;
- ``PD_SW``, the instance ``u_sw`` with its 15 SRAMs, on ``VDD_SW`` and ``VSS``, with the SRAMs' ``VDD`` and ``VDDARRAY`` pins on
  ``VDD_SW`` and their ``VSS`` pins on ``VSS``;
- the supply states, ``VDD_AON`` on at 1.20 V and ``VDD_SW`` on at 1.20 V or off, and a power state table with ON and SW_OFF;
- isolation of every output of ``PD_SW`` with a clamp value of 0, placed in ``PD_AON`` and enabled by the power controller's
  isolation enable.

The UPF describes the output clamps, which are ordinary AND gates in the RTL (``u_isolation``), so that a UPF-aware tool
accepts them and inserts no cells of its own. The input gates, which hold every input of ``PD_SW`` at 0 while the domain is off,
are not in the UPF. They are ordinary AND gates in ``u_isolation`` on the power controller's input-gate enable, which opens with
the switched clock at power-up and closes one edge after the clock stops at power-down. There is no power switch, since the
board's load switch cuts ``VDD_SW``, no retention, and no level shifter, since both rails run at the same voltage.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 22 22

   * - Clock
     - Modes
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_pix``
     - ``func``, ``func_off``
     - 8 ns
     - 0.24 ns
     - 0.05 ns
   * - ``clk_ahb``
     - ``func``, ``func_off``
     - 10 ns
     - 0.30 ns
     - 0.05 ns
   * - both
     - ``shift``
     - 40 ns
     - 0.30 ns
     - 0.05 ns

``clk_pix`` and ``clk_ahb`` are asynchronous to each other. In ``shift`` both run at 25 MHz through the same ports and trees.
``clk_pix`` enters at the centre of the north edge and drives the always-on tree along the strip and, through the switched clock
gate, the switched tree. ``clk_ahb`` enters among the AHB-Lite pins and clocks only always-on registers.

The table gives the insertion delay from each clock pin to the clock pins of the block's registers, in run 8 with its
extracted parasitics in ``func``. Each arrival is taken midway between the early and the late arrival, so the 5% derate of the
slow corner cancels. Each cell gives the minimum, mean and maximum arrival, then the skew (maximum less minimum), in ns. Port
registers are those that capture an input or launch an output of the block's port budgets.

.. list-table:: Clock insertion delay and skew, run 8 (ns)
   :header-rows: 1
   :widths: 12 22 8 20 19 19

   * - Clock
     - Clock pins
     - Count
     - Slow
     - Typical
     - Fast
   * - ``clk_pix``
     - port registers
     - 111
     - 3.555 / 3.603 / 3.983, 0.428
     - 2.271 / 2.299 / 2.516, 0.245
     - 1.542 / 1.596 / 1.688, 0.146
   * - ``clk_pix``
     - always-on registers
     - 1,778
     - 3.543 / 3.582 / 3.662, 0.119
     - 2.261 / 2.290 / 2.361, 0.101
     - 1.572 / 1.597 / 1.662, 0.089
   * - ``clk_pix``
     - switched registers
     - 3,641
     - 3.697 / 3.773 / 4.250, 0.553
     - 2.301 / 2.355 / 2.734, 0.433
     - 1.519 / 1.559 / 1.873, 0.355
   * - ``clk_pix``
     - all registers
     - 5,419
     - 3.543 / 3.711 / 4.250, 0.706
     - 2.261 / 2.334 / 2.734, 0.474
     - 1.519 / 1.572 / 1.873, 0.355
   * - ``clk_pix``
     - SRAMs
     - 15
     - 3.455 / 3.623 / 3.749, 0.294
     - 2.157 / 2.269 / 2.332, 0.175
     - 1.404 / 1.505 / 1.568, 0.163
   * - ``clk_ahb``
     - port registers
     - 86
     - 1.351 / 1.390 / 1.447, 0.095
     - 0.844 / 0.872 / 0.918, 0.074
     - 0.566 / 0.586 / 0.624, 0.058
   * - ``clk_ahb``
     - all registers
     - 394
     - 1.351 / 1.411 / 1.475, 0.123
     - 0.844 / 0.888 / 0.943, 0.099
     - 0.566 / 0.601 / 0.647, 0.081

The "all registers" row of ``clk_pix`` combines the always-on and switched rows, with the mean weighted by count. The SRAM clock
pins are clocked early on purpose, to give their data outputs setup slack. At the slow corner each SRAM leads the mean arrival of
the switched registers by 0.024 to 0.318 ns (mean 0.150 ns). The worst clock-pin slew is 0.073 ns on ``clk_pix`` and 0.058 ns on
``clk_ahb`` at the slow corner.

Timing at the ports
-------------------

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 22 14 23 23

   * - Interface
     - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - pixel input
     - ``pix_*``
     - ``clk_pix``
     - 0.0, 3.2 ns
     -
   * - verdict
     - ``vrd_*``
     - ``clk_pix``
     -
     - 0.0, 4.0 ns
   * - AHB-Lite
     - ``ahb_*``
     - ``clk_ahb``
     - 0.0, 4.5 ns
     - 0.0, 4.5 ns
   * - power control
     - ``pwr_sw_req``, ``pwr_sw_ack``
     - none
     - asynchronous, synchronized in the block
     - register output
   * - test
     - ``test_mode``, ``scan_en``
     - none
     - static, held by case analysis
     -
   * - scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_ahb`` (chain 0), ``clk_pix`` (chains 1 to 7), 40 ns
     - 0.0, 10.0 ns, ``shift`` only
     - 0.0, 10.0 ns, ``shift`` only

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. Each budget counts from the clock's arrival at one
reference register of the block, the one nearest the mean arrival of all of that clock's registers (3.711 ns for ``clk_pix``
and 1.411 ns for ``clk_ahb`` at the slow corner in run 8). The block's insertion delay is therefore for the chip to
balance, and the Liberty views include it in their arcs. Every output leaves a register. The AHB-Lite slave takes ``ahb_hsel``,
``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite`` and the decoded address region straight into its ``ahb_hreadyout`` and
``ahb_hresp`` registers, which leaves 10 - 4.5 - 0.30 - about 0.3 (flop setup) = about 4.9 ns for that decode inside the block.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_pix_n``
     - 64 ns (8 ``clk_pix`` cycles)
     - on the second rising ``clk_pix`` edge after the pin rises. The first beat that the block takes is one sampled at the third
       rising ``clk_pix`` edge after ``rst_pix_n`` rises or later.
   * - ``rst_ahb_n``
     - 40 ns (4 ``clk_ahb`` cycles)
     - on the second rising ``clk_ahb`` edge after the pin rises. Select the block for no address phase at the third or fourth
       rising ``clk_ahb`` edge after ``rst_ahb_n`` rises. A transfer whose address phase is sampled at the fifth edge or later is
       served normally. A fabric whose HREADY is the block's own ``ahb_hreadyout`` meets this by itself.
   * - switched reset
     - 16 ``clk_pix`` cycles, internal
     - by the power controller at every power-up. It has no pin.

Both resets are active low and asserted asynchronously. The minimum lengths count edges of both clocks, because each reset must
reach the other clock's synchronizers, so run ``clk_pix`` and ``clk_ahb`` while a reset is held. Assert both resets while
``VDD_AON`` comes up and release them only after both clocks run. The effects of each reset are in the interface document.

While ``rst_ahb_n`` holds the slave in reset, ``ahb_hreadyout`` is 0 with an OKAY response, and the two cycles after the release
give the two-cycle ERROR, so that a transfer caught by the reset ends with ERROR. This departs from the AMBA rule that a slave
drives HREADYOUT high during reset. If the fabric's reset is not ``rst_ahb_n``, a transfer to the block during its reset waits
until the release and then ends with ERROR, and a protocol checker on the fabric will report the reset cycles.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset pin clears its registers directly.

Scan
----

The block has eight scan chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain inverts its data. Each chain
lies within one power domain and one clock. The lengths are traced in the final netlist of run 8 by ``make scan-shift``
(``build/scan_shift/trace.log``), whose shift simulation of that netlist passed on every chain.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Chain
     - Flops
     - Domain
     - Clock
     - Path
   * - 0
     - 394
     - ``PD_AON``
     - ``clk_ahb``
     - AHB slave and registers, with the ``clk_ahb`` ends of the crossings
   * - 1
     - 889
     - ``PD_AON``
     - ``clk_pix``
     - input stage, histogram, output stage, pixel bridge
   * - 2
     - 889
     - ``PD_AON``
     - ``clk_pix``
     - as chain 1, and the power controller
   * - 3, 4, 6, 7
     - 728 each
     - ``PD_SW``
     - ``clk_pix``
     - switched registers, in through the input gate and out through the clamp in ``u_isolation``, clocked through the
       switched clock gate
   * - 5
     - 729
     - ``PD_SW``
     - ``clk_pix``
     - as chain 3

The chains hold all 5,813 flops. ``build/scan_shift/chains.txt`` lists the flops of each chain in shift order.

To shift:

1. Keep ``VDD_AON`` and ``VDD_SW`` on, and answer ``pwr_sw_req`` with ``pwr_sw_ack`` as usual.
2. Hold ``rst_pix_n`` and ``rst_ahb_n`` at 1, since ``test_mode`` bypasses the reset synchronizers.
3. Set ``test_mode`` and ``scan_en`` to 1 and keep them static. The power controller then holds isolation open, the switched
   clock on and the switched reset released, and every clock gate stays open.
4. Run ``clk_pix`` and ``clk_ahb`` at 40 ns (25 MHz). Each chain stays on one clock, so the two clocks need no phase relation.
5. Drive ``scan_in`` and sample ``scan_out`` within the budgets above. A full load of the longest chain takes 889 cycles
   (35.6 us).

Only shift is a timed mode of the block. A capture cycle with ``scan_en`` at 0 and ``test_mode`` at 1 is not covered by the
block's constraints.

Views
-----

``make views`` builds every view from the block's final routed database into ``build/views``, each corner of the Liberty and
SPEF views in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - Contents
     - Files, by mode and corner
   * - GDS
     - full layout, Metal1 to TopMetal1, with the SRAMs
     - ``wrasse_pmv.gds``
   * - LEF
     - outline, signal pins, supply pins on TopMetal1, obstructions on Metal1 to TopMetal1
     - ``wrasse_pmv.lef``
   * - Liberty
     - timing models of the block, written by OpenSTA with the 5% derates in their tables, a late and an early model for each
       mode and corner
     - ``wrasse_pmv_MODE_CORNER.lib`` and ``wrasse_pmv_MODE_CORNER_early.lib`` for ``func`` (both rails on) and ``func_off``
       (``VDD_SW`` off), each at ``slow``, ``typical`` and ``fast``
   * - netlist
     - final Verilog netlist with scan chains, clamps and input gates, without fill cells
     - ``wrasse_pmv.v`` without supply pins, for simulation with the kit's models, and ``wrasse_pmv.pg.v`` with ``VDD_AON``,
       ``VDD_SW`` and ``VSS`` on every cell, for LVS
   * - SPEF
     - parasitics extracted with the kit's nominal rules, with the capacitance scaled by 1.12 and 0.88 for the slow and fast
       corners and the resistance left nominal
     - ``wrasse_pmv_slow.spef``, ``wrasse_pmv_typical.spef``, ``wrasse_pmv_fast.spef``
   * - SDC
     - constraints of the block, as written by the timer at the slow corner
     - ``wrasse_pmv_func.sdc``, ``wrasse_pmv_func_off.sdc``, ``wrasse_pmv_shift.sdc``
   * - UPF
     - supplies, power domains, power states and isolation
     - ``wrasse_pmv.upf``

Each Liberty mode and corner comes as a pair. ``wrasse_pmv_MODE_CORNER.lib`` is the late model and
``wrasse_pmv_MODE_CORNER_early.lib`` the early model, whose library name ends in ``_early``. Both have the same pins, setup and
hold checks and clock arcs, and they differ only in their clock-to-output tables, which give the latest and the earliest
arrival at each output. In OpenSTA you read the late model with ``read_liberty -max`` and the early model with
``read_liberty -min``; in other tools you give the early model as the min library of the same corner. If you read the late
model alone, your hold checks against the block's outputs are optimistic, by up to 1.87 ns at the slow corner on
``scan_out[5]``.

Every arc starts at the block's pin. The models hold no driver, so your timer adds the delay of the chip's own clock tree and
drivers into each pin, the clock pins included. An input pin's capacitance is the block's own load and does not include the
20 fF that the block's constraints assume for the chip's wiring. The arcs already hold the block's 5% derates, so time the block
instance without a derate of its own. Each arc is set from flat timing of the block with an ``sg13g2_buf_4`` at every input,
less the delay that a timer gives that buffer into the pin capacitance. The share of the block's own wire behind a pin, which a
lumped capacitance cannot show, therefore stays in the arcs. It is largest at ``clk_ahb``, whose pin reaches its first clock
buffer over about 179 fF of wire, and it is exact only for a driver like ``sg13g2_buf_4``. The
clock-to-output tables are exact at a load of 20 fF and follow the slope of the block's output buffers around it.

``make check-views`` reads every view back and compares it with the final database. Both models of a mode and corner are
placed alone in an empty top whose ports are driven and loaded as the block's constraints do, and every setup, hold, late and
early clock-to-output arc is compared with flat timing of the block with the same SPEF and constraints, within 0.010 ns. Since
the arcs are set from flat timing, this comparison shows that the models carry every arc and that the drivers are counted once;
it is not an independent model of the block. ``rst_pix_n``, ``rst_ahb_n``, ``pwr_sw_ack`` and ``pwr_sw_req`` are bounded by
``set_max_delay`` and are not compared. Every signal pin names ``VDD_AON`` and ``VSS`` as its supplies.

Every input pin has an antenna diode (``sg13g2_antennanp``) beside it inside the block, so the chip's wires into the block's
inputs need no diode of their own. The LEF carries no antenna areas.

What the figures rest on
------------------------

The corners are slow (1.08 V, 125 C) with 5% on-chip variation, typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Every timing
figure and view uses the kit's standard-cell Liberty of its corner and the kit's SRAM Liberty. The kit characterizes the SRAMs'
fast view at 1.32 V and -55 C, and that view stands in the block's fast corner, so every fast-corner figure that involves an
SRAM arc rests on -55 C data.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Source
   * - outline, core, regions, pins, taps, obstructions
     - LEF view and final DEF of run 8
   * - keep-out distances in the margin
     - GDS view of run 8, measured by ``scripts/gds_margin.py`` (the nearest shape is ``NWell``, 19.92 um from the west
       edge)
   * - clock insertion delay, skew, SRAM lead, clock slew
     - ``make report-clocks`` on run 8 with its extracted SPEF, in ``build/clock_report``
   * - scan chain lengths
     - ``make scan-shift`` on the final netlist of run 8, in ``build/scan_shift``
   * - model against flat timing
     - ``make check-views`` of run 8, in ``build/views/checks``
   * - search-phase power, static drop
     - sign-off power and IR analysis of run 8 at the typical corner, with the kit's typical SRAM Liberty and activity
       without cell delays (estimate)
   * - planned search-phase currents
     - the specification's IR budget (estimate)
