# Wrasse-PMV

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window at two pixels a
clock, finds the part's rotation and position by scoring an edge template with 30 lanes over 45 passes, resolves its polarity
from asymmetric features, and returns a 64-bit verdict exactly 6,400 cycles after the window's last beat. It is built flat in
IHP SG13G2 at 125 MHz with 15 SRAMs, an always-on domain (`VDD_AON`) and a switched domain (`VDD_SW`) that the board can cut.

![routed layout](runs/images/first_full_pass.png)

The documents are in `doc/`: the specification, the interface (ports, registers, verdict), integration notes and the review
table of the plan.

## Targets and results

Figures come from the run and commit named in each row; `runs/README.md` lists the runs. The first full pass
(`runs/first_full_pass.rst`) is routed and signed off in every mode and corner, and is not clean.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| verdict latency | exactly 6,400 cycles | 6,400 | first-full-pass, 7e3dae0 | closed |
| search cycles | 5,760 | 5,760 | first-full-pass, 7e3dae0 | closed |
| window period, back to back | at most 18,688 cycles | 18,688 | first-full-pass, 7e3dae0 | closed |
| standard cells at synthesis | about 31,000 | 30,826 at LANES 30 | first-full-pass, 7e3dae0 | closed |
| bench, RTL and gate level | every run passes | 12 of 12 runs, 24 of 24 gate-level runs | first-full-pass, 7e3dae0 | closed |
| coverage | 90% of lines and branches | 100% and 100% | first-full-pass, 7e3dae0 | closed |
| mutants | 26 of 30 over all, 14 of 20 in control | 28 of 30, 18 of 20 | first-full-pass, 7e3dae0 | closed |
| utilization, cells and macros over the core | 52% | 51.7% | first-full-pass, 7e3dae0 | closed |
| static IR drop per rail | 1.6% at search-phase power | 0.85% worst rail (sign-off, workload) | first-full-pass, 7e3dae0 | closed |
| setup, clk_pix, slow corner | 0 ns | -1.810 ns func, -0.771 ns func_off | first-full-pass, 7e3dae0 | open |
| setup, clk_ahb, slow corner | 0 ns | met | first-full-pass, 7e3dae0 | closed |
| hold, every mode and corner | 0 ns | -0.131 ns worst | first-full-pass, 7e3dae0 | open |
| recovery, func, slow corner | 0 ns | -0.494 ns | first-full-pass, 7e3dae0 | open |
| slew, capacitance, port buffers | none over | 6 slew pins, 5 capacitance pins, 76 unbuffered ports | first-full-pass, 7e3dae0 | open |
| DRC (kit deck with extra rules) | 0 | 0 | first-full-pass, 7e3dae0 | closed |
| LVS, routing, antenna | clean | 1 short, 6 router violations, 52 antenna nets | first-full-pass, 7e3dae0 | open |
| TM2.bR on the GDS (own check) | 5 um where it applies | no TopMetal2 in the GDS | first-full-pass, 7e3dae0 | closed |
| SRAM clock lead | about 0.3 ns | -0.30 to +0.30 ns, mean -0.05 ns at the slow corner | first-full-pass, 7e3dae0 | open |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass | first-full-pass, 7e3dae0 | open |

Clock trees of the first full pass (`make report-clocks`, extracted parasitics, one corner a session), in ns:

| Clock, group | Sinks | Insertion slow (min / mean / max) | Skew slow | Skew typical | Skew fast | Worst clock-pin slew slow |
|---|---|---|---|---|---|---|
| clk_pix, always-on | 1,774 | 3.335 / 3.366 / 3.404 | 0.069 | 0.054 | 0.053 | 0.064 |
| clk_pix, switched | 3,633 | 3.623 / 3.782 / 3.927 | 0.304 | 0.227 | 0.180 | 0.067 |
| clk_pix, SRAMs | 15 | 3.410 / 3.831 / 4.079 | 0.669 | 0.447 | 0.319 | 0.048 |
| clk_pix, port registers | 112 | 3.339 / 3.399 / 3.846 | 0.507 | 0.282 | 0.124 | 0.063 |
| clk_ahb, always-on | 390 | 0.983 / 1.113 / 1.133 | 0.151 | 0.097 | 0.068 | 0.099 |
| clk_ahb, port registers | 86 | 1.092 / 1.110 / 1.133 | 0.041 | 0.031 | 0.027 | 0.050 |

The SDC sets no clock-path slew limit, so no own clock-slew check applies; the clock report prints the worst clock-pin slew anyway.

RTL freeze: the RTL is frozen at commit 321f3b9. A later RTL change needs a reason from a report, a review or a failing test.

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

Closed: the specification and interface, the reference model and its cases, the RTL (frozen at 321f3b9), the bench with full
coverage, the constraints by mode and the UPF, the flow to a routed database and GDS with scan, clock trees, SRAM clock buffers and
antenna repair at global route, the own checks with their bad inputs, and the hand-off view targets.

Open, each failed sign-off item in `signoff/pending` with its figure:
- Setup at the slow corner: -1.810 ns in `func` (sequencer window mask from the template point registers at the SRAM outputs) and
  -0.771 ns in `func_off` (histogram clear); recovery -0.494 ns at the release of the switched reset; hold up to -0.131 ns at five
  endpoints.
- Slew and capacitance on the template memory's read data to the clamps, and 76 ports without a buffer.
- Six Metal5 shorts to `VSS` at the south edge of row C (routing and LVS), and 52 antenna nets after detailed routing.
- The routed ECO stage: three attempts stopped on DRT-1010 or diverged, so the final database is the detailed route's.
- The SRAM clock lead reads -0.30 to +0.30 ns after routing, short of the planned 0.3 ns.
- The rail-cut simulation fails on `clk_sw` high for the half period after edge D + 2, when the input gates have closed; the
  specification's power table puts both at D + 2, so bench and specification must agree on when the gated clock counts as off.
- Mutant survivors with no output effect at the specified clocks: a handshake guard counter bit, two resets and an idle read
  enable (`runs/first_full_pass.rst`).
- The locked size bar (`cells = 62000`) is twice the planned 31,000, so the size check would pass a netlist of up to
  93,000 cells. The project holds itself to the plan's figure through the choice of LANES (`runs/trial_place.rst`).
- The UPF is standard UPF 2.1, and OpenROAD's `read_upf` stops at its supply commands, so the flow builds the domains from
  its own regions.

The block is one flat level, so flat timing across a hierarchy does not apply.
