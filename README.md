# Wrasse-PMV

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window at two pixels a
clock, finds the part's rotation and position by scoring an edge template with 30 lanes over 45 passes, resolves its polarity
from asymmetric features, and returns a 64-bit verdict exactly 6,400 cycles after the window's last beat. It is built flat in
IHP SG13G2 at 125 MHz with 15 SRAMs, an always-on domain (`VDD_AON`) and a switched domain (`VDD_SW`) that the board can cut.

![routed layout](runs/images/second_pass.png)

The documents are in `doc/`: the specification, the interface (ports, registers, verdict), integration notes and the review
table of the plan.

## Targets and results

Figures come from the run and commit named in each row; `runs/README.md` lists the runs. The second pass
(`runs/second_pass.rst`) is routed, taken through the routed ECO and signed off in every mode and corner, and is not clean;
its round 1 is the current layout (stages to detailed route at 01cadf3, ECO round 1 at 97adc69).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| verdict latency | exactly 6,400 cycles | 6,400 | second-pass round 1, 97adc69 | closed |
| search cycles | 5,760 | 5,760 | second-pass round 1, 97adc69 | closed |
| window period, back to back | at most 18,688 cycles | 18,688 | second-pass round 1, 97adc69 | closed |
| standard cells at synthesis | about 31,000 | 31,174 at LANES 30 (buffers aside) | second-pass, 01cadf3 | closed |
| bench, RTL and gate level | every run passes | 12 of 12 runs, 24 of 24 gate-level runs | second-pass round 1, 97adc69 | closed |
| coverage | 90% of lines and branches | 100% and 100% | second-pass round 1, 97adc69 | closed |
| mutants | 26 of 30 over all, 14 of 20 in control | 28 of 30, 18 of 20 | second-pass round 1, 97adc69 | closed |
| utilization, cells and macros over the core | 52% | 51.85% | second-pass round 1, 97adc69 | closed |
| static IR drop per rail | 1.6% at search-phase power | 0.87% worst rail (VSS; sign-off, workload) | second-pass round 1, 97adc69 | closed |
| setup, clk_pix, slow corner | 0 ns | -0.225 ns func (8 endpoints, TNS -0.647 ns), func_off met | second-pass round 1, 97adc69 | open |
| setup, clk_ahb, slow corner | 0 ns | met | second-pass round 1, 97adc69 | closed |
| hold, every mode and corner | 0 ns | +0.026 ns worst | second-pass round 1, 97adc69 | closed |
| recovery, func, slow corner | 0 ns | +0.660 ns | second-pass round 1, 97adc69 | closed |
| slew, capacitance, port buffers | none over | 6 slew pins (0.625 against 0.595 ns); capacitance and port buffers met | second-pass round 1, 97adc69 | open |
| DRC (kit deck with extra rules) | 0 | 3 (TM1.b) | second-pass round 1, 97adc69 | open |
| LVS | clean | clean, SRAMs as black boxes | second-pass round 1, 97adc69 | closed |
| routing, antenna | clean | 4 TopMetal1 spacing errors, 10 antenna nets | second-pass round 1, 97adc69 | open |
| TM2.bR on the GDS (own check) | 5 um where it applies | no TopMetal2 in the GDS | second-pass round 1, 97adc69 | closed |
| SRAM clock lead | about 0.3 ns | -0.46 to +0.30 ns at the slow corner: the ECO delays the window banks' clocks for their address paths | second-pass round 1, 97adc69 | open |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass | second-pass round 1, 97adc69 | open |

Clock trees of the second pass, round 1 (`make report-clocks`, extracted parasitics, one corner a session), in ns:

| Clock, group | Sinks | Insertion slow (min / mean / max) | Skew slow | Skew typical | Skew fast | Worst clock-pin slew slow |
|---|---|---|---|---|---|---|
| clk_pix, always-on | 1,774 | 3.516 / 3.554 / 3.612 | 0.096 | 0.064 | 0.052 | 0.062 |
| clk_pix, switched | 3,585 | 3.404 / 3.547 / 3.649 | 0.245 | 0.174 | 0.130 | 0.072 |
| clk_pix, SRAMs | 15 | 3.245 / 3.784 / 4.008 | 0.763 | 0.463 | 0.303 | 0.045 |
| clk_pix, port registers | 111 | 3.516 / 3.563 / 3.619 | 0.103 | 0.105 | 0.148 | 0.053 |
| clk_ahb, always-on | 390 | 1.036 / 1.174 / 1.198 | 0.162 | 0.109 | 0.079 | 0.121 |
| clk_ahb, port registers | 86 | 1.036 / 1.167 / 1.197 | 0.161 | 0.107 | 0.075 | 0.121 |

The SDC sets no clock-path slew limit, so no own clock-slew check applies; the clock report prints the worst clock-pin slew anyway.

RTL freeze: the RTL is frozen at commit 321f3b9. A later RTL change needs a reason from a report, a review or a failing test.
Since the freeze: 08a0a5e moves the in-window lane compares from the address stage to the shifter, for the first full pass's
worst setup path (-1.810 ns); cycle timing, bench, coverage and mutants are unchanged.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off. It also
uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.

## Build and test

    make ci            # the test command that CI runs
    make final gds     # synthesis to the routed database, the ECO, netlist and GDS in build/flow
    make signoff       # the whole sign-off on the final layout, then the own checks below
    make own-checks    # scan shift, four-state, region, utilization, TM2.bR, IR and clock reports
    make views         # GDS, LEF, Liberty (func and func_off, three corners), netlists, SPEF, SDC and UPF
    make test-checks test-scan-shift test-four-state test-layout-checks   # each own check failing on its bad input

`make ci` runs `signoff run signoff/wrasse_pmv.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with the floorplan and region checks, and `signoff run --early` on the placed database. Make `build/` a link to a
folder outside the checkout if you want builds to survive a new clone; every stage is redone when the content of its inputs
changes. The stages run at 12 threads (`THREADS`), and a run repeats exactly only at the same thread count. The ECO stage
(`flow/eco.tcl`, `make eco`) is part of the chain: on the extracted routes it balances each SRAM clock between its input and
output slack, puts diodes on the nets near the antenna rule, repairs slew, setup and hold, and routes every net again from its
guide, since the detailed router misreads routes that it wrote itself (`runs/second_pass.rst`). The flow's wire estimates use
per-layer values fitted to an extraction (`scripts/fit_layer_rc.py`).

Own checks that `make signoff` runs after the command: `scan-shift` (every chain of the final netlist shifted through,
Verilator), `four-state-rtl`, `four-state-netlist` and `powered-off` (Icarus, the last with every switched cell driving X and the
rail cut of review finding R3), `check-regions-final` (R9), `check-utilization` (52%), `check-tm2` (TM2.bR on the GDS),
`report-ir` (drop per rail with its taps, a report, since sign-off judges the drop) and `report-clocks` (insertion and skew per
clock and group at each corner).

## Closed and open

Closed: the specification and interface, the reference model and its cases, the RTL (frozen at 321f3b9, one timing change
since), the bench with full coverage, the constraints by mode and the UPF, the flow to a routed database and GDS with scan, clock
trees, SRAM clock buffers, antenna repair and the routed ECO, hold, recovery, capacitance and port buffers, LVS, the own checks
with their bad inputs, and the hand-off view targets.

Open, each failed sign-off item in `signoff/pending` with its figure:
- Setup at the slow corner in `func`: -0.225 ns at 8 endpoints, the enables and addresses of the far window banks. Two more ECO
  rounds made it worse (-0.376 ns, and -1.108 ns with wide margins), because every round routes all nets again.
- Slew at six mask pins of edge bank 1 (0.625 against 0.595 ns), 10 antenna nets (worst 394 on Metal4), 4 TopMetal1 spacing
  errors in the router's check and 3 TM1.b in the kit's deck, all on the ECO's new routes. TopMetal1's tracks lie 2.28 um
  apart for 1.64 um lines that need 1.64 um of space.
- The detailed router misreads routes that it wrote (DRT-1010 and a false read of 368,639 violations), so the ECO routes every
  net again from its guide; the misread is the tool's and is left as found.
- The SRAM clock lead reads -0.46 to +0.30 ns: the ECO delays the window banks' clocks because their address paths bind.
- The rail-cut simulation fails on `clk_sw` high for the half period after edge D + 2, when the input gates have closed; the
  specification's power table puts both at D + 2, so bench and specification must agree on when the gated clock counts as off.
- Mutant survivors with no output effect at the specified clocks: a handshake guard counter bit, two resets and an idle read
  enable (`runs/first_full_pass.rst`).
- The locked size bar (`cells = 62000`) is twice the planned 31,000, so the size check would pass a netlist of up to
  93,000 cells. The project holds itself to the plan's figure through the choice of LANES (`runs/trial_place.rst`).
- The UPF is standard UPF 2.1, and OpenROAD's `read_upf` stops at its supply commands, so the flow builds the domains from
  its own regions.
- The hand-off views have make targets but were not built on this layout.

The block is one flat level, so flat timing across a hierarchy does not apply.
