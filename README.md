# Wrasse-PMV

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window at two pixels a
clock, finds the part's rotation and position by scoring an edge template with 30 lanes over 45 passes, resolves its polarity
from asymmetric features, and returns a 64-bit verdict exactly 6,400 cycles after the window's last beat. It is built flat in
IHP SG13G2 at 125 MHz with 15 SRAMs, an always-on domain (`VDD_AON`) and a switched domain (`VDD_SW`) that the board can cut.

The block is signed off: `make release` at commit a921593, from an empty build folder, gave `SIGNOFF PASS wrasse_pmv: 29
passed` for `func`, `func_off` and `shift` at the slow, typical and fast corners, every own check and the view check passed,
and the release bars that followed (`signoff run --release`) gave `SIGNOFF PASS wrasse_pmv: 30 passed` (release run 6,
`runs/sixth_pass.rst`). Every stage of that run, synthesis included, ran at that commit at 8 threads. Release 1.2 is that
commit's database and views, and the table under Releases lists every release.
Release run 7 at 0cd96db (`make release` from one clean checkout with an empty build folder and an empty `HOME`) rebuilt
release 1.2's database, DEF and netlist byte for byte and passed its sign-off, own checks, views and release bars again.

Revision 2 makes `STATUS.OVERRUN` write-one-to-clear and reads `ID` as 0x504D5602. It is an engineering change on release
1.2's routed database (`eco/`, `mk/eco.mk`, record `runs/revision_2.rst`): the RTL and testbench changes are patches that make
applies to a copy, and a scripted stage adds 46 cells on free sites of the always-on rows, moves no start cell and routes the
106 nets that it adds or changes, with every other wire kept; the router moved 6 more, so 112 nets are rerouted. Its sign-off configuration is `signoff/wrasse_pmv_eco1.toml`. At commit eca3021 the recorded sign-off gave `SIGNOFF PASS
wrasse_pmv_eco1: 30 passed`, with 46 cells added, 0 moved and 112 nets rerouted against goals of at most 60, 0 and 120, and every
own check and the view check passed on the change's database. The release bars that followed (`signoff run --release`, a run of its own) gave `SIGNOFF PASS
wrasse_pmv_eco1: 31 passed`, record 20 of 20, so release 1.3 is revision 2's database and views at eca3021. Release run 7
at 0cd96db then built both revisions from one clean checkout, every stage from an empty build folder, to the same databases
byte for byte, and gave `SIGNOFF PASS` for `wrasse_pmv` and `wrasse_pmv_eco1` (equiv and rtl for both, frozen for the change), every own check
on both databases, both sets of views with their checks, and the release bars of both (`runs/revision_2.rst`). `lock` had
nothing to compare in that run's folder; at the same commit beside the lock, `make signoff` on a copy of run 7's build (run
7b) gave `SIGNOFF PASS wrasse_pmv: 30 passed` and `SIGNOFF PASS wrasse_pmv_eco1: 31 passed`, lock and record included, and
every own check again.

![routed layout, release run 6](runs/images/sixth_pass.png)

The documents are in `doc/`: the specification, the interface, the integration notes for chip integration and the review table
of the plan.

## Targets and results

Every figure is from release run 6 at a921593 (sign-off figures in `runs/signoff.csv`), unless it names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| verdict latency | exactly 6,400 cycles | 6,400 (bench and the powered-off simulation of the final netlist) | 6, a921593 | closed |
| search cycles | 5,760 | 5,760 | 6, a921593 | closed |
| window period, back to back | at most 18,688 cycles | 18,688 | 6, a921593 | closed |
| standard cells at synthesis | about 31,000 (at most 62,000) | 31,748 at LANES 30, buffers and ties aside (34,781 with them); 5,682 flops | 6, a921593 | closed |
| bench, RTL and gate level | every run passes | 12 of 12 runs (16 items), 24 of 24 gate-level items | 6, a921593 | closed |
| coverage | 90% of lines and branches | 100% and 100% | 6, a921593 | closed |
| mutants | 85% over all, 70% in control | 93.3% (28 of 30), 90% (18 of 20) | 6, a921593 | closed |
| die area | at most 4,300,000 um2 | 4,279,919 um2 (2,925.72 x 1,462.86 um) | 6, a921593 | closed |
| utilization, cells and macros over the core | 52% | 51.63% | 6, a921593 | closed |
| static IR drop per rail | 1.6% at search-phase power | 0.74% worst rail (VSS; VDD_AON 0.38%, VDD_SW 0.44%) | 6, a921593 | closed |
| setup, every mode, slow corner | 0 ns | +0.163 ns func, +0.163 ns func_off, +3.386 ns shift | 6, a921593 | closed |
| hold, every mode and corner | 0 ns | +0.050 ns worst (shift and func, fast), SRAM inputs included | 6, a921593 | closed |
| recovery, removal, slew, capacitance, fanout, port buffers | none over | none over | 6, a921593 | closed |
| routing (router's check) | clean | 0 violations, TopMetal1 included | 6, a921593 | closed |
| DRC (kit deck with extra rules) | 0 | 0 | 6, a921593 | closed |
| LVS | clean | clean, SRAMs as black boxes | 6, a921593 | closed |
| antenna | 0 nets | 0 | 6, a921593 | closed |
| antenna, stricter deck on the GDS (own check) | a ratio up to 220 may stand | 2 gates flagged, at 200.9 and 201.2; none above 220 (run 4: 255.1) | 6, a921593 | closed |
| rail cut of review finding R3 (own check) | every input of `u_sw` at 0 and no clock edge before the rail may go | passes on the final netlist | 6, a921593 | closed |
| powered-off simulation (own check) | verdict at 6,400 cycles, coarse rotation, checked = 0, no unknown output | passes on the final netlist | 6, a921593 | closed |
| TM2.bR on the GDS (own check) | 5 um where it applies | no TopMetal2 in the GDS | 6, a921593 | closed |
| SRAM clock lead (own check) | 0 to 0.45 ns at the slow corner | 0.104 to 0.352 ns (typical 0.046 to 0.244, fast 0.017 to 0.190) | 6, a921593 | closed |
| hand-off views (own check) | every view read back, late and early Liberty within 0.010 ns of flat timing | `check-views` passes, largest difference 0.0001 ns | 6, a921593 | closed |
| power, workload, typical corner | (report) | 116.95 mW | 6, a921593 | reported |
| global route before detailed routing | at least 0 ns on the fitted estimate, no overflow | +0.006 ns, 0 overflow (run 5: -0.029 ns) | 6, a921593 | closed |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups; frozen, rebuilt, levels, faults and record not applicable; `--release` run: SIGNOFF PASS, 30 groups, record 20 of 20 | 6, a921593 | closed |

Clock trees (`make report-clocks`, extracted parasitics, one corner a session), in ns:

| Clock, group | Sinks | Insertion slow (min / mean / max) | Skew slow | Skew typical | Skew fast | Worst clock-pin slew slow |
|---|---|---|---|---|---|---|
| clk_pix, always-on | 1,775 | 3.527 / 3.576 / 3.626 | 0.100 | 0.072 | 0.054 | 0.069 |
| clk_pix, switched | 3,517 | 3.344 / 3.475 / 3.580 | 0.236 | 0.167 | 0.127 | 0.052 |
| clk_pix, SRAMs | 15 | 3.123 / 3.271 / 3.371 | 0.248 | 0.198 | 0.173 | 0.071 |
| clk_pix, port registers | 110 | 3.438 / 3.558 / 3.612 | 0.174 | 0.152 | 0.171 | 0.060 |
| clk_ahb, always-on | 390 | 1.319 / 1.381 / 1.433 | 0.114 | 0.080 | 0.059 | 0.062 |
| clk_ahb, port registers | 86 | 1.319 / 1.350 / 1.423 | 0.104 | 0.071 | 0.051 | 0.061 |

RTL freeze: the RTL is frozen at commit 321f3b9. A later RTL change needs a reason from a report, a review or a failing test.
Since the freeze: 08a0a5e moves the in-window lane compares from the address stage to the shifter, for the first full pass's
worst setup path (-1.810 ns). 07fc773 adds the bank stage in front of the window banks and sums the lane's score in its
accumulate cycle, for the second pass's worst path (-0.225 ns at window bank 10), and stops the switched clock an edge before the
input gates close, for the rail-cut simulation. d55bbe9 computes each lane's distance code in the shifter, for a path that bound
at global route (-1.326 ns). a185871 registers each reduction tree leaf's select and forms the neighbour maxima ahead of the
`best_moved` select, for the third pass's worst paths (-0.083 ns). Each change kept 7 cycles from template read to accumulate
and the outputs cycle for cycle; bench, coverage and mutants pass, and the review of each change is in `doc/design_review.rst`
(T1 to T6).

### Revision 2

Every figure is from the sign-off of revision 2's trial g at eca3021 (`build/signoff/wrasse_pmv_eco1`, figures in
`runs/signoff.csv` under `wrasse_pmv_eco1`), unless it names another run. Targets not listed are those of release 1.2 above
and hold as measured there, since the outline, pins, placement and clock trees are release 1.2's.

| Target | Specification or goal | Measured | Run, commit | State |
|---|---|---|---|---|
| function of revision 2 | STATUS.OVERRUN write-one-to-clear, ID 0x504D5602 | bench 12 of 12 runs with the revision 2 checks (16 items), gate level 24 of 24, equiv and rtl pass; unit test of the set at the clearing edge | trial g, eca3021 | closed |
| netlist difference | the patch makes exactly the change | 9 registers change, 7 are added (`make eco-diff`), and the stage checks its patch against both lists | trial g, eca3021 | closed |
| cells added | at most 60 | 46 | trial g, eca3021 | closed |
| cells moved | 0 | 0, none removed or resized | trial g, eca3021 | closed |
| nets rerouted | at most 120 | 112 (46 new, 60 changed, 6 neighbours) | trial g, eca3021 | closed |
| frozen pins, pin order, outline, placement | no change | 0 changes each | trial g, eca3021 | closed |
| setup, every mode, slow corner | 0 ns | +0.163 ns func and func_off, +3.079 ns shift | trial g, eca3021 | closed |
| hold, every mode and corner | 0 ns | +0.050 ns | trial g, eca3021 | closed |
| coverage, mutants | 90%; 85% over all, 70% in control | 100% and 100%; 96.7% (29 of 30), 90% (18 of 20) | trial g, eca3021 | closed |
| DRC, LVS, antenna, router | 0, clean, 0, clean | 0, clean, 0, 0 | trial g, eca3021 | closed |
| static IR drop per rail | 1.6% | 0.74% worst rail | trial g, eca3021 | closed |
| utilization | 52% | 51.66% | trial g, eca3021 | closed |
| own checks on the change | pass | `make eco-own-checks` PASS: scan shift through 8 chains (394 and 890 registers in chains 0 and 2), four-state RTL and netlist, powered-off with the rail cut, regions, utilization, TM2.bR, IR, antenna (2 gates at 200.9 and 201.2), clock report (SRAM lead 0.104 to 0.352 ns) | trial g, eca3021 | closed |
| hand-off views | read back within 0.010 ns | `make eco-check-views` PASS, largest Liberty difference 0.0001 ns | trial g, eca3021 | closed |
| power, workload, typical corner | (report) | 117.06 mW | trial g, eca3021 | reported |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups; rebuilt, levels, faults and record not applicable | trial g, eca3021 | closed |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 groups, record 20 of 20 | trial g, eca3021 | closed |
| both revisions from one clean checkout | `make release` passes, every stage from an empty build | release: PASS; SIGNOFF PASS `wrasse_pmv` 28 and `wrasse_pmv_eco1` 29 groups (lock not applicable in that folder; run 7b at the same commit beside the lock: SIGNOFF PASS 30 and 31 groups, lock and record 20 of 20 included), own checks and view checks of both, release bars 29 and 30 groups with record 20 of 20 each; both databases byte for byte as release run 6 and trial g; 2 h 28 min | runs 7 and 7b, 0cd96db | closed |

## Releases

A release is the database and hand-off views that one commit gives in a release run (`make release` from that commit). The
repository has no tags, so you find a release by its commit in the table below. Each release has its run record, and release
1.2 also has a release record with its worst paths and its power by group and domain (`make release-record`).

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.1 | 78cdad0 | run 5, `runs/fifth_pass.rst` | Diodes beside every SRAM input that logic drives and every input port, a second timing repair at global route, an ECO that times its new nets on a placement estimate and ends after two rounds, Liberty models from the pins with early models, and the stricter antenna deck as an own check. Synthesis to the clock trees came from run 4's build, and detailed routing started at -0.029 ns on the global-route estimate. |
| 1.2 | a921593 | run 6, `runs/sixth_pass.rst`, record `runs/release_1.2.rst` | Every stage built at one commit from an empty build folder. Global route keeps the last-gasp setup moves, so detailed routing starts at +0.006 ns, and the ECO repairs the antennas of each round's new routes. |
| 1.3 | eca3021 | revision 2, trial g: `runs/revision_2.rst`, record `runs/release_1.3.rst` | Revision 2 as an engineering change on release 1.2's database: `STATUS.OVERRUN` write-one-to-clear, `ID` 0x504D5602; 46 cells added, none moved, 112 nets rerouted. Release 1.2 stays as it is. Release run 7 (`make release` at 0cd96db from an empty build folder) rebuilt this database and its views byte for byte (GDS and SPEF but for their time stamps) and passed again. |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off. It also
uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.

## Build and test

    make ci            # the test command that CI runs
    make final gds     # synthesis to the routed database, the ECO, netlist and GDS in build/flow
    make signoff       # the whole sign-off of both revisions side by side, with the own checks below beside them
    make own-checks    # scan shift, four-state, region, utilization, TM2.bR, IR, antenna and clock reports
    make views         # GDS, LEF, late and early Liberty (func and func_off, three corners), netlists, SPEF, SDC, UPF
    make release       # recorded sign-off and own checks, views, view check, then signoff --release, for both revisions
    make eco-final eco-gds    # revision 2: patched copy, its synthesis, the netlist difference and the change in build/eco1
    make eco-own-checks eco-views eco-check-views eco-timing eco-image   # the same checks and views on the change
    make test-checks test-scan-shift test-four-state test-layout-checks   # each own check failing on its bad input
    make search-width test-search-width   # the cases run on the RTL, and failing on a copy with 30 lanes

`make ci` runs `signoff run signoff/wrasse_pmv.toml --only lock,design,bench,mutants,coverage` and the same for revision 2
(`signoff/wrasse_pmv_eco1.toml` on the patched copy), the unit test of revision 2's output stage with its failing mutant, the
flow through global placement with the floorplan and region checks, the antenna report's bad inputs, and `signoff run --early`
on the placed database. Make `build/` a link to a
folder outside the checkout if you want builds to survive a new clone; every stage is redone when the content of its inputs
changes. The stages run at 8 threads (`THREADS`), and a run repeats exactly only at the same thread count. The ECO stage
(`flow/eco.tcl`, `make eco`) is part of the chain and runs two rounds: on the extracted routes each round leads any SRAM clock
that arrives less than 0.15 ns before the switched registers, balances each SRAM clock between its input and output slack, puts
diodes on the nets near the antenna rule and repairs slew, setup and hold, with a placement estimate under the extraction so
that the nets it makes are timed with a wire. After routing, it repairs the antennas of the new routes with diodes and routes
those nets again, at most three passes. It keeps every routed wire that it does not change and routes only the changed nets, since the extraction reorders the wires in a form that the detailed router
misreads (`runs/third_pass.rst`). The flow's wire estimates use per-layer values fitted to an extraction
(`scripts/fit_layer_rc.py`). Settings are split by stage in `flow/settings/`, and each stage is stamped with the files that it
reads. `make signoff SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. The two sign-off runs (release
1.2 and revision 2) read only the built layouts and write only their own folders, so `make signoff` runs them side by side at
`SIGNOFF_JOBS` threads each (7, so that two fill 15 cores), with their output in `build/signoff/NAME.log`, while the own checks
of both databases run one after another beside them; `make release` adds the views and their checks beside them and then runs
the release bars of both side by side, once both recorded runs have written `runs/signoff.csv`.

Own checks that `make signoff` runs beside the command: `scan-shift` (every chain of the final netlist shifted through,
Verilator), `four-state-rtl`, `four-state-netlist` and `powered-off` (Icarus, the last with every switched cell driving X and the
rail cut of review finding R3), `check-regions-final` (R9), `check-utilization` (52%), `check-tm2` (TM2.bR on the GDS),
`report-ir` (drop per rail with its taps, a report, since sign-off judges the drop), `report-antenna` (the kit's antenna deck
with a diode counted only where it joins below the layer, on the GDS: it lists every flagged gate and fails on one above
the ratio of 220 that may stand; `test-report-antenna` shows it failing on a gate at 255.1 and on unreadable reports) and
`report-clocks` (insertion and skew per clock and group at each corner, failing on an SRAM clock lead outside 0 to 0.45 ns at
the slow corner). `make views check-views` builds the hand-off views and reads each back against the final database
(`test-check-views` shows it failing on a moved LEF pin, a changed Liberty arc, a changed early clock-to-output arc and a missing
early model).

## Closed and open

Closed: every target above. The specification and interface, the reference model and its cases, the RTL (frozen at 321f3b9,
four timing changes since), the bench with full coverage, the constraints by mode with one proved false path, the UPF, the flow
to a routed database and GDS with scan, clock trees, SRAM clock buffers and lead, input and antenna diodes and a two-round routed ECO
that keeps its routes, the own checks with their bad inputs, the hand-off views with their check, and the integration notes.

Open, none of them a sign-off item (`signoff/pending` is empty):
- The ECO's third round stopped on RSZ-0074 in run 5 (a global route that misses one pin of a net), after finding nothing to
  repair, so the chain ends after two rounds. Another database could meet the stop in round 2. A round's own antenna passes
  (run 6) leave no antenna work for a third round.
- The SRAM clock lead step estimates its gain without the new wire: run 6's first ECO round estimated up to 0.423 ns for its
  moves, and the routed leads came out 0.104 to 0.352 ns. The band applies at the slow corner; see the clock table.
- The die follows the synthesis area at 52% utilization, so the reduction change of a185871 grew it by 0.5% to 4,279,919 um2,
  within the locked 4,300,000 um2.
- Mutant survivors with no output effect at the specified clocks: a handshake guard counter bit, two resets and an idle read
  enable (`runs/first_full_pass.rst`).
- The `clk_ahb` pin reaches its first clock buffer over about 0.9 mm of wire (about 171 fF in run 6). The Liberty arcs keep that
  wire's share, which a lumped pin capacitance cannot show, so they are exact for a driver like `sg13g2_buf_4` only. The arcs
  are set from flat timing, so `check-views` shows that every arc is present and each driver counted once, and is not an
  independent model.
- The UPF is standard UPF 2.1, and OpenROAD's `read_upf` stops at its first command (`upf_version`; tried again with
  OpenROAD 26Q2 in the sixth pass), so the flow builds the domains from its own regions.

Revision 2, open and noticed, none of them a sign-off item:
- The bench cannot see at the ports that an end mark at the clearing edge wins over the clear, because that edge depends on
  the synchronizers; a fault that lets the clear win passes all twelve runs. `make eco-unit` tests the output stage at unit
  level and `make test-eco-unit` shows it failing on that fault, both in CI.
- Holding every unchanged net as special wiring while the changed nets are routed did not work: in the database session
  (trial d in `runs/revision_2.rst`) the router crashed writing access points for pins on special nets
  (`dbITerm::setAccessPoint`) and a second pass refused the start database's guides (DRT-0218); in a session read from the
  DEF (trial h) it ran but stayed at 11 violations, each a changed net against one of eight held nets at the new cells' pins,
  so it would have to move more nets than the stage's kept-wire method, which moves 6 unchanged nets next to the new cells.
- In the interface, an end mark left unanswered between the write's data phase and the end of the read window may or may not
  be cleared; the order is free there, as for the other crossings.
- The hand-off views follow the dates of their scripts, not their content, so a checkout laid anew beside a kept build folder
  writes them again (minutes). Every stage of both revisions follows content stamps.

The block is one flat level, so flat timing across a hierarchy does not apply.
