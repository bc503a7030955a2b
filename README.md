# Wrasse-PMV

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window at two pixels a
clock, finds the part's rotation and position by scoring an edge template with 30 lanes over 45 passes, resolves its polarity
from asymmetric features, and returns a 64-bit verdict exactly 6,400 cycles after the window's last beat. It is built flat in
IHP SG13G2 at 125 MHz with 15 SRAMs, an always-on domain (`VDD_AON`) and a switched domain (`VDD_SW`) that the board can cut.

![routed layout](runs/images/third_pass.png)

The documents are in `doc/`: the specification, the interface (ports, registers, verdict), integration notes and the review
table of the plan.

## Targets and results

The block is not signed off. The third pass (`runs/third_pass.rst`, run 3f) is routed, taken through two routed ECO rounds that
keep every wire they do not change, and signed off in every mode and corner with `--record`: every group passes but setup at the
slow corner in `func` (-0.083 ns at 5 endpoints) and antenna (1 net). The stages ran from the content of several commits, listed
in the record; the figures below name run 3f and the commit of its last stage, ccd2b31.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| verdict latency | exactly 6,400 cycles | 6,400 | 3f, ccd2b31 | closed |
| search cycles | 5,760 | 5,760 | 3f, ccd2b31 | closed |
| window period, back to back | at most 18,688 cycles | 18,688 | 3f, ccd2b31 | closed |
| standard cells at synthesis | about 31,000 | 31,408 at LANES 30 (buffers aside) | 3f, d55bbe9 | closed |
| bench, RTL and gate level | every run passes | 16 of 16 runs, 24 of 24 gate-level runs | 3f, ccd2b31 | closed |
| coverage | 90% of lines and branches | 100% and 100% | 3f, ccd2b31 | closed |
| mutants | 85% over all, 70% in control | 28 of 30, 18 of 20 | 3f, ccd2b31 | closed |
| die area | at most 4,300,000 um2 | 4,257,830 um2 (2,918.16 x 1,459.08 um) | 3f, ccd2b31 | closed |
| utilization, cells and macros over the core | 52% | 51.38% | 3f, ccd2b31 | closed |
| static IR drop per rail | 1.6% at search-phase power | 0.73% worst rail (VSS; VDD_AON 0.32%, VDD_SW 0.42%; workload) | 3f, ccd2b31 | closed |
| setup, clk_pix, slow corner | 0 ns | -0.083 ns func (5 endpoints, TNS -0.210 ns, `final_phase` to the reduction tree's first level); func_off met | 3f, ccd2b31 | open |
| setup, clk_ahb, slow corner | 0 ns | met | 3f, ccd2b31 | closed |
| hold, every mode and corner | 0 ns | +0.052 ns worst, SRAM inputs included | 3f, ccd2b31 | closed |
| recovery and removal | 0 ns | met | 3f, ccd2b31 | closed |
| slew, capacitance, fanout, port buffers | none over | none over | 3f, ccd2b31 | closed |
| routing (router's check) | clean | clean, TopMetal1 included | 3f, ccd2b31 | closed |
| DRC (kit deck with extra rules) | 0 | 0 of 862 rules, TM1.b included | 3f, ccd2b31 | closed |
| LVS | clean | clean, SRAMs as black boxes | 3f, ccd2b31 | closed |
| antenna | 0 nets | 1 net (ratio 229 against 200, Metal2, `u_sw.u_reduction.level[2].score[89]`) | 3f, ccd2b31 | open |
| rail cut of review finding R3 (own check) | every input of `u_sw` at 0 and no clock edge before the rail may go | passes, input gates closed 39.6 ns after the fall | 3f, ccd2b31 | closed |
| TM2.bR on the GDS (own check) | 5 um where it applies | no TopMetal2 in the GDS | 3f, ccd2b31 | closed |
| SRAM clock lead (own check) | 0 to 0.45 ns at the slow corner | -0.045 to +0.322 ns; window banks 0, 1 and 6 up to 0.045 ns late | 3f, ccd2b31 | open |
| power, workload, typical corner | (report) | 112.7 mW | 3f, ccd2b31 | reported |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 groups pass; open slack and antenna; routing, drc and electrical fail only on rows of `signoff/pending` that no longer fail (removed since) | 3f, ccd2b31 | open |

Clock trees of run 3f (`make report-clocks`, extracted parasitics, one corner a session), in ns:

| Clock, group | Sinks | Insertion slow (min / mean / max) | Skew slow | Skew typical | Skew fast | Worst clock-pin slew slow |
|---|---|---|---|---|---|---|
| clk_pix, always-on | 1,775 | 3.414 / 3.462 / 3.522 | 0.108 | 0.095 | 0.085 | 0.059 |
| clk_pix, switched | 3,457 | 3.508 / 3.681 / 3.759 | 0.251 | 0.181 | 0.141 | 0.095 |
| clk_pix, SRAMs | 15 | 3.358 / 3.528 / 3.726 | 0.368 | 0.262 | 0.193 | 0.061 |
| clk_pix, port registers | 111 | 3.438 / 3.488 / 3.753 | 0.316 | 0.160 | 0.096 | 0.056 |
| clk_ahb, always-on | 390 | 1.309 / 1.355 / 1.424 | 0.115 | 0.096 | 0.082 | 0.067 |
| clk_ahb, port registers | 86 | 1.314 / 1.361 / 1.424 | 0.110 | 0.089 | 0.073 | 0.049 |

RTL freeze: the RTL is frozen at commit 321f3b9. A later RTL change needs a reason from a report, a review or a failing test.
Since the freeze: 08a0a5e moves the in-window lane compares from the address stage to the shifter, for the first full pass's
worst setup path (-1.810 ns). 07fc773 adds the bank stage in front of the window banks and sums the lane's score in its
accumulate cycle, for the second pass's worst path (-0.225 ns at window bank 10), and stops the switched clock an edge before the
input gates close, for the rail-cut simulation. d55bbe9 computes each lane's distance code in the shifter, for a path that bound
at global route (-1.326 ns). Each change kept 7 cycles from template read to accumulate; bench, coverage and mutants pass, and
the review of the change is in `doc/design_review.rst` (T1 to T5).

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
changes. The stages run at 8 threads (`THREADS`), and a run repeats exactly only at the same thread count. The ECO stage
(`flow/eco.tcl`, `make eco`) is part of the chain: on the extracted routes it balances each SRAM clock between its input and
output slack, puts diodes on the nets near the antenna rule and repairs slew, setup and hold. It keeps every routed wire that it
does not change and routes only the changed nets, since the extraction reorders the wires in a form that the detailed router
misreads (`runs/third_pass.rst`). The flow's wire estimates use per-layer values fitted to an extraction
(`scripts/fit_layer_rc.py`). Settings are split by stage in `flow/settings/`, and each stage is stamped with the files that it
reads. `make signoff SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`.

Own checks that `make signoff` runs after the command: `scan-shift` (every chain of the final netlist shifted through,
Verilator), `four-state-rtl`, `four-state-netlist` and `powered-off` (Icarus, the last with every switched cell driving X and the
rail cut of review finding R3), `check-regions-final` (R9), `check-utilization` (52%), `check-tm2` (TM2.bR on the GDS),
`report-ir` (drop per rail with its taps, a report, since sign-off judges the drop) and `report-clocks` (insertion and skew per
clock and group at each corner, failing on an SRAM clock lead outside 0 to 0.45 ns at the slow corner). `make views check-views`
builds the hand-off views and reads each back against the final database (`test-check-views` shows it failing on a moved LEF pin
and a changed Liberty arc).

## Closed and open

Closed: the specification and interface, the reference model and its cases, the RTL (frozen at 321f3b9, three timing changes
since), the bench with full coverage, the constraints by mode with one proved false path, the UPF, the flow to a routed database
and GDS with scan, clock trees, SRAM clock buffers, antenna repair and a routed ECO that keeps its routes, hold, recovery, slew,
capacitance and port buffers, routing and LVS, the rail cut of R3, the own checks with their bad inputs, the hand-off views and
their check.

Open, each failed sign-off item in `signoff/pending` with its figure:
- Setup at the slow corner in `func`: -0.083 ns at 5 endpoints, TNS -0.210 ns, from the reduction's `final_phase` through a
  3.7 ns buffer tree that broadcasts it to the tree's input selects. The ECO's repair meets +0.062 ns on its estimate in each
  round and loses 0.11 to 0.15 ns when its changed nets are routed; a third round by hand left -0.05 ns.
- One antenna net (ratio 229 against 200 on Metal2). A third ECO round by hand left none.
- The SRAM clock lead, an own check: window banks 0, 1 and 6 are clocked up to 0.045 ns after the switched registers' mean.
- Detours at global route: the placement gathers logic at the core's centre and at the mouths of row A's gaps, and every
  incremental global route after a repair took detours there (runs 3a to 3f). At global route, run 3f read -0.910 ns before the
  false path was in the constraints, which misses the bar of at least 0 ns before detailed routing.
- Mutant survivors with no output effect at the specified clocks: a handshake guard counter bit, two resets and an idle read
  enable (`runs/first_full_pass.rst`).
- The UPF is standard UPF 2.1, and OpenROAD's `read_upf` stops at its supply commands, so the flow builds the domains from
  its own regions.
- A rebuild by `make` from the recording commit runs every stage at 8 threads with that commit's files, while run 3f's stages
  ran at 6 to 12 threads from the commits named in `runs/third_pass.rst`, so it does not repeat run 3f exactly.

The block is one flat level, so flat timing across a hierarchy does not apply.
