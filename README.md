# Wrasse-PMV

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window at two pixels a
clock, finds the part's rotation and position by scoring an edge template with 32 lanes (x offsets -16 to +15) over 45 passes,
resolves its polarity from asymmetric features, and returns a 64-bit verdict exactly 6,400 cycles after the window's last beat.
Software can clear `STATUS.OVERRUN` by writing 1 to it, and `ID` reads 0x504D5602. It is built flat in IHP SG13G2 at 125 MHz
with 15 SRAMs, an always-on domain (`VDD_AON`) and a switched domain (`VDD_SW`) that the board can cut.

The design handed off is run 8's layout with change 2, an engineering change on its routed database. A queued `OVERRUN` clear
is dropped while the synchronized `PIX_READY` reads 0, since a pixel reset has then cleared `OVERRUN` itself, so that it no longer clears an overrun that comes after the reset
(`runs/overrun_reset.rst`). `rtl/`, `tb/` and the flow keep the frozen design of run 8, which `make final gds` builds as before,
and the change's RTL and bench patches in `eco/overrun_reset/` apply to a copy (`mk/eco.mk`). Run 8 built every stage from an
empty build folder, synthesis to the second ECO round at a4fb01a and the SRAM lead stage and final database at 197e01b, and its
recorded sign-off at 197e01b gave `SIGNOFF PASS wrasse_pmv: 29 passed` (`runs/lanes_32.rst`). The change's recorded sign-off at
00834f2 (`make signoff-eco SIGNOFF_FLAGS=--record`) gave `SIGNOFF PASS wrasse_pmv_eco2: 30 passed` for `func`, `func_off` and
`shift` at the slow, typical and fast corners, lock and frozen start included, with every own check of the change and its view
check passing. The release bars (`signoff run signoff/wrasse_pmv_eco2.toml --release`) then gave `SIGNOFF PASS
wrasse_pmv_eco2: 31 passed`, record included, so this is release 1.4 (commit dd162ac, `runs/release_1.4.rst`).

![routed layout of change 2, its gate marked](runs/images/overrun_reset.png)

The documents are in `doc/`: the specification, the interface, the integration notes for chip integration and the review table
of the plan.

## Targets and results

Every figure is from change 2 (`runs/overrun_reset.rst`), the recorded sign-off of `wrasse_pmv_eco2` at 00834f2 on run 8's
database with the change, with its own checks and views (sign-off figures in `runs/signoff.csv`), unless the row names run 8
(`runs/lanes_32.rst`: synthesis to the second ECO round at a4fb01a, the SRAM lead stage, final database and its recorded
sign-off at 197e01b). Run 8's own sign-off gave the same figures in every row that both measure.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| search width | 32 lanes, x offsets -16 to +15 | 32 lanes; the bench finds a part drawn at -16 and at +15 at its offset with the full score of 3,584, and `make test-search-width` shows the same run failing on a 30-lane copy (-16 reported at -13 with 1,283, +15 at 0 with 1,246); the bench part runs again in change 2 | 8, 197e01b; change 2 | closed |
| verdict latency | exactly 6,400 cycles | 6,400 (bench and the powered-off simulation of the final netlist) | change 2 | closed |
| search cycles | 5,760 | 5,760 | change 2 | closed |
| window period, back to back | at most 18,688 cycles | 18,688 | change 2 | closed |
| standard cells at synthesis | about 31,000 (at most 62,000) | 32,301 at LANES 32, buffers and ties aside (35,200 with them); 5,814 flops; the change's patched synthesis, which only the netlist comparison and sign-off read, has 32,101 | 8, a4fb01a | closed |
| `STATUS.OVERRUN` write-one-to-clear, `ID` 0x504D5602 | as the interface gives | bench (`tb/overrun_clear.svh` in the `ahb`, `pixel_errors`, `reset_pix` and `reset_sweep` runs), unit test of the set at the clearing edge | change 2 | closed |
| `OVERRUN` clear across a pixel reset | an end mark left unanswered after the pixel domain leaves reset sets `OVERRUN`, which reads 1 once the handshake is idle, at cycle 15 after `rst_pix_n` rises at the latest when the reset holds a clear (interface, `STATUS`) | two clears back to back, `rst_pix_n` held 300 ns and 1 us, five one-beat windows from the first edge after the pixel domain leaves reset: `OVERRUN` reads 1 2 us after the fifth end mark and after the four error verdicts (`reset_pix`; the bound of cycle 15 is derived in the specification, Crossings, and not checked by the bench); the same test on the frozen RTL reads 0 at both lengths; `make unit-registers` drives the register block alone, including the edge in which the synchronized `PIX_READY` and `OVERRUN` differ, and `make test-unit-registers` shows it failing on the frozen block and on a copy whose busy flag leaves out the write | change 2, 00834f2 | closed |
| change 2 on run 8's database | pins, pin order, outline and placement kept; at most 4 cells added, 0 moved, 20 nets rerouted | 0 changes of pins, order, outline or placement; 1 cell added, 0 moved, removed or resized, 3 nets rerouted | change 2, 00834f2 | closed |
| bench, RTL and gate level | every run passes | 12 of 12 runs (16 items), 24 of 24 gate-level items, the new `reset_pix` test included | change 2 | closed |
| coverage | 90% of lines and branches | 100% and 100% | change 2 | closed |
| mutants | 85% over all, 70% in control | 96.7% (29 of 30), 90% (18 of 20) | change 2 | closed |
| die area | at most 4,400,000 um2 | 4,302,066 um2 (2,933.28 x 1,466.64 um) | change 2 | closed |
| utilization, cells and macros over the core | 52% | 51.80% | change 2 | closed |
| static IR drop per rail | 1.6% at search-phase power | 0.73% worst rail (VSS; VDD_AON 0.33%, VDD_SW 0.47%) | change 2 | closed |
| setup, every mode, slow corner | 0 ns | +0.155 ns func, +0.156 ns func_off, +3.617 ns shift | change 2 | closed |
| hold, every mode and corner | 0 ns | +0.047 ns worst (func and shift, fast), SRAM inputs included | change 2 | closed |
| recovery, removal, slew, capacitance, fanout, port buffers | none over | none over | change 2 | closed |
| routing (router's check) | clean | 0 violations, TopMetal1 included | change 2 | closed |
| DRC (kit deck with extra rules) | 0 | 0 | change 2 | closed |
| LVS | clean | clean, SRAMs as black boxes | change 2 | closed |
| antenna | 0 nets | 0 | change 2 | closed |
| antenna, stricter deck on the GDS (own check) | a ratio up to 220 may stand | 0 gates flagged (run 6: 2, at 200.9 and 201.2) | change 2 | closed |
| rail cut of review finding R3 (own check) | every input of `u_sw` at 0 and no clock edge before the rail may go | passes on the final netlist | change 2 | closed |
| powered-off simulation (own check) | verdict at 6,400 cycles, coarse rotation, checked = 0, no unknown output | passes on the final netlist | change 2 | closed |
| scan shift (own check) | every chain shifts | 8 chains, 5,813 flops (394, 889, 889, 728, 728, 729, 728, 728) | change 2 | closed |
| TM2.bR on the GDS (own check) | 5 um where it applies | no TopMetal2 in the GDS | change 2 | closed |
| SRAM clock lead (own check) | 0 to 0.45 ns at the slow corner | 0.024 to 0.318 ns (typical 0.023 to 0.198, fast -0.008 to 0.155) | change 2 | closed |
| hand-off views (own check) | every view read back, late and early Liberty within 0.010 ns of flat timing | `check-views` passes, largest difference 0.0001 ns | change 2 | closed |
| power, workload, typical corner | (report) | 118.06 mW | change 2 | reported |
| global route before detailed routing | at least 0 ns on the fitted estimate, no overflow | +0.003 ns, 0 overflow | 8, a4fb01a | closed |
| full sign-off | SIGNOFF PASS | change 2: SIGNOFF PASS, 30 groups, lock and frozen included; rebuilt, levels, faults and record not applicable. Run 8 (frozen design, 197e01b): SIGNOFF PASS, 29 groups. Release bars of change 2 at dd162ac: SIGNOFF PASS, 31 groups, record 20 of 20 | change 2, 00834f2 | closed |

Clock trees (`make report-clocks` on change 2, extracted parasitics, one corner a session; run 8's are within 0.0001 ns), in ns:

| Clock, group | Sinks | Insertion slow (min / mean / max) | Skew slow | Skew typical | Skew fast | Worst clock-pin slew slow |
|---|---|---|---|---|---|---|
| clk_pix, always-on | 1,778 | 3.543 / 3.582 / 3.662 | 0.119 | 0.101 | 0.089 | 0.061 |
| clk_pix, switched | 3,641 | 3.697 / 3.773 / 4.250 | 0.553 | 0.433 | 0.355 | 0.069 |
| clk_pix, SRAMs | 15 | 3.455 / 3.623 / 3.749 | 0.294 | 0.175 | 0.163 | 0.073 |
| clk_pix, port registers | 111 | 3.555 / 3.603 / 3.983 | 0.428 | 0.245 | 0.146 | 0.057 |
| clk_ahb, always-on | 394 | 1.351 / 1.411 / 1.475 | 0.123 | 0.099 | 0.081 | 0.058 |
| clk_ahb, port registers | 86 | 1.351 / 1.390 / 1.447 | 0.095 | 0.074 | 0.058 | 0.058 |

The switched tree's skew is more than twice run 6's (0.236 ns): about 130 switched registers arrive 0.28 to 0.48 ns after the
switched mean at the slow corner, among them `u_sequencer.bank_row`, `u_reduction.pass_best`, `u_reduction.previous` and lane 29's
sums. Timing is met with it, and the cause was not looked into in this run.

RTL freeze: the RTL is frozen at commit 321f3b9. A later RTL change needs a reason from a report, a review or a failing test.
Since the freeze: 08a0a5e moves the in-window lane compares from the address stage to the shifter, for the first full pass's
worst setup path (-1.810 ns). 07fc773 adds the bank stage in front of the window banks and sums the lane's score in its
accumulate cycle, for the second pass's worst path (-0.225 ns at window bank 10), and stops the switched clock an edge before the
input gates close, for the rail-cut simulation. d55bbe9 computes each lane's distance code in the shifter, for a path that bound
at global route (-1.326 ns). a185871 registers each reduction tree leaf's select and forms the neighbour maxima ahead of the
`best_moved` select, for the third pass's worst paths (-0.083 ns). Each change kept 7 cycles from template read to accumulate
and the outputs cycle for cycle; bench, coverage and mutants pass, and the review of each change is in `doc/design_review.rst`
(T1 to T6). a4fb01a sets `LANES` to 32, as the requirements ask, and takes revision 2's `OVERRUN` clear and `ID` into the RTL
(below).

### Releases 1.2 and 1.3

Release 1.2 had 30 lanes, so its search scored x offsets -15 to +14 only, and `STATUS.OVERRUN` cleared only at a pixel reset.
Release 1.3 (revision 2) made `OVERRUN` write-one-to-clear and read `ID` as 0x504D5602, as an engineering change on release
1.2's routed database; its records are `runs/sixth_pass.rst`, `runs/revision_2.rst`, `runs/release_1.2.rst` and
`runs/release_1.3.rst`. Two lanes cannot be added by an engineering change, so the present design is a new layout from
synthesis with revision 2's function in its RTL. Revision 2's patches, patch script, sign-off configuration and trials stay in
`eco/revision_2/`, outside the build and CI. They run at commit d93b34a, where `mk/eco.mk` and `mk/eco_checks.mk` held its
rules and `rtl/` held release 1.2's design: `make release` there builds and signs off both releases. The same two files now
hold the rules of change 2 (below), with the stage script and the patch procedures in `eco/` shared by both changes.

## Releases

A release is the database and hand-off views that one commit gives in a release run (`make release` from that commit). The
repository has no tags, so you find a release by its commit in the table below. Each release has its run record, and releases
1.2 to 1.4 also have a release record with their worst paths and their power by group and domain (`make release-record`).
Release 1.4 is the present one.

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.1 | 78cdad0 | run 5, `runs/fifth_pass.rst` | Diodes beside every SRAM input that logic drives and every input port, a second timing repair at global route, an ECO that times its new nets on a placement estimate and ends after two rounds, Liberty models from the pins with early models, and the stricter antenna deck as an own check. Synthesis to the clock trees came from run 4's build, and detailed routing started at -0.029 ns on the global-route estimate. |
| 1.2 | a921593 | run 6, `runs/sixth_pass.rst`, record `runs/release_1.2.rst` | Every stage built at one commit from an empty build folder. Global route keeps the last-gasp setup moves, so detailed routing starts at +0.006 ns, and the ECO repairs the antennas of each round's new routes. |
| 1.3 | eca3021 | revision 2, trial g: `runs/revision_2.rst`, record `runs/release_1.3.rst` | Revision 2 as an engineering change on release 1.2's database: `STATUS.OVERRUN` write-one-to-clear, `ID` 0x504D5602; 46 cells added, none moved, 112 nets rerouted. Release 1.2 stays as it is. Release run 7 (`make release` at 0cd96db from an empty build folder) rebuilt this database and its views byte for byte (GDS and SPEF but for their time stamps) and passed again. |
| 1.4 | dd162ac | change 2 on run 8: `runs/lanes_32.rst`, `runs/overrun_reset.rst`, record `runs/release_1.4.rst` | 32 lanes (x offsets -16 to +15) with revision 2's function in the RTL, a new layout from synthesis (run 8), and change 2 on its routed database: a queued `OVERRUN` clear is dropped while the synchronized `PIX_READY` reads 0; 1 cell added, 0 moved, removed or resized, 3 nets rerouted. The recorded sign-off of the change (00834f2) and its release bars (dd162ac) ran as runs of their own; the frozen design's recorded sign-off is run 8's at 197e01b, not run again, so no single `make release` made this release. A first form of the change, which also waited for `OVERRUN` (2 cells), passed sign-off at 7764177 and the release bars at 9181104 and was replaced before it was handed off. |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off. It also
uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.

## Build and test

    make ci            # the test command that CI runs
    make final gds     # the frozen design: synthesis to the routed database, the ECO rounds, the SRAM lead stage, netlist and GDS in build/flow
    make eco-diff      # change 2: the patched copy's synthesis and its netlist difference from the frozen one
    make eco-gds       # change 2 on build/flow/9_final.odb, with its final database, netlist and GDS in build/eco2/flow
    make signoff       # the whole sign-off of both designs side by side, with the own checks of both beside them
    make signoff-eco   # the change's sign-off alone, with its own checks
    make own-checks eco-own-checks   # scan shift, four-state, region, utilization, TM2.bR, IR, antenna and clock reports
    make eco-views     # the change's GDS, LEF, late and early Liberty (func and func_off, three corners), netlists, SPEF, SDC, UPF
    make release       # recorded sign-off of both and own checks, the change's views and view check, then its signoff --release
    make eco-timing eco-image test-eco-diff   # the change's timing before and after, its picture, its checks on bad inputs
    make search-width test-search-width   # the bench's search width test on the RTL, and failing on a 30-lane copy
    make test-checks test-scan-shift test-four-state test-layout-checks   # each own check failing on its bad input

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on `signoff/wrasse_pmv.toml` (the frozen design) and
`signoff/wrasse_pmv_eco2.toml` (the change) side by side, the unit tests of the output stage's `OVERRUN` priority and of the
change's register block with their failing copies (`make unit-overrun-clear test-unit-overrun-clear unit-registers
test-unit-registers`), the flow through global
placement with the floorplan and region checks, the antenna report's bad inputs, and `signoff run --early` on the placed
database. `make test-search-width` builds the bench with Verilator against a copy of the RTL with 30 lanes and passes only when
the bench fails there on a part at x offset -16 or +15. It is not in CI, since the bench compiles for about nine minutes at -O0
(gcc did not finish at the usual optimization). Make `build/` a link to a
folder outside the checkout if you want builds to survive a new clone; every stage is redone when the content of its inputs
changes. The stages run at 8 threads (`THREADS`), and a run repeats exactly only at the same thread count. The ECO stage
(`flow/eco.tcl`, `make eco`) is part of the chain and runs two rounds: on the extracted routes each round leads any SRAM clock
that arrives less than 0.15 ns before the switched registers, balances each SRAM clock between its input and output slack, puts
diodes on the nets near the antenna rule and repairs slew, setup and hold, with a placement estimate under the extraction so
that the nets it makes are timed with a wire. After routing, it repairs the antennas of the new routes with diodes and routes
those nets again, at most three passes. It keeps every routed wire that it does not change and routes only the changed nets, since the extraction reorders the wires in a form that the detailed router
misreads (`runs/third_pass.rst`). A last scripted stage (`flow/sram_lead.tcl`, `make lead`) takes out the delay cells ahead of an
SRAM clock that the rounds left arriving after the switched registers, and routes those nets the same way
(`runs/lanes_32.rst`). The flow's wire estimates use per-layer values fitted to an extraction
(`scripts/fit_layer_rc.py`). Settings are split by stage in `flow/settings/`, and each stage is stamped with the files that it
reads. Change 2 is made by `eco/apply.tcl` with `eco/overrun_reset/patch.tcl`: it checks its edits against the netlist
difference, puts each new cell on fill in the `aon` region without moving a start cell, and routes the changed nets with every
other wire kept. `make signoff SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`. Each sign-off run reads only the
built layout and writes only its own folder, so `make signoff` runs both side by side (`SIGNOFF_JOBS` threads each) and the own
checks one after another beside them, with the output in `build/signoff/wrasse_pmv.log` and `wrasse_pmv_eco2.log`; `make
release` adds the change's views and their check beside them and then runs the change's release bars, once the recorded runs
have written `runs/signoff.csv`.

Own checks that `make signoff` runs beside the command: `scan-shift` (every chain of the final netlist shifted through,
Verilator), `four-state-rtl`, `four-state-netlist` and `powered-off` (Icarus, the last with every switched cell driving X and the
rail cut of review finding R3), `check-regions-final` (R9), `check-utilization` (52%), `check-tm2` (TM2.bR on the GDS),
`report-ir` (drop per rail with its taps, a report, since sign-off judges the drop), `report-antenna` (the kit's antenna deck
with a diode counted only where it joins below the layer, on the GDS: it lists every flagged gate and fails on one above
the ratio of 220 that may stand; `test-report-antenna` shows it failing on a gate at 255.1 and on unreadable reports) and
`report-clocks` (insertion and skew per clock and group at each corner, failing on an SRAM clock lead outside 0 to 0.45 ns at
the slow corner). `make eco-views eco-check-views` builds the hand-off views of change 2 (`make views check-views` those of the
frozen design) and reads each back against the final database
(`test-check-views` shows it failing on a moved LEF pin, a changed Liberty arc, a changed early clock-to-output arc and a missing
early model).

## Closed and open

Closed: every target above. The specification and interface, the reference model and its cases, the RTL (frozen at 321f3b9,
with the timing changes and the 32 lanes listed above, and change 2 as a patch), the bench with full coverage, the search width
test and the queued clear across a long pixel reset, the constraints by mode with one proved false path, the UPF, the flow to a
routed database and GDS with scan, clock trees, SRAM clock buffers and lead, input and antenna diodes, a two-round routed ECO
that keeps its routes and the SRAM lead stage, change 2 on the routed database with its own sign-off, the own checks with their
bad inputs, the hand-off views with their check, and the integration notes.

Open, none of them a sign-off item (`signoff/pending` is empty):
- The edge in which the synchronized `PIX_READY` and `OVERRUN` differ after a pixel reset is tested at unit level only
  (`make unit-registers`), since the bench cannot move the two bits apart. The bench's test of the queued clear runs in
  `reset_pix` at one seed, with one drawn reset delay for each of its two lengths.
- `make ci` took 1,408 s on a clean clone of 00834f2 with an empty `HOME` (`env -i`), over the 20-minute aim: the function
  checks of the frozen design and of the change run side by side, each with its own mutants and coverage (one alone took
  about 18 minutes at 8 threads).
- The frozen design's sign-off was not run again for change 2: its database is run 8's, unchanged, and its recorded sign-off is
  run 8's at 197e01b. `make signoff` and `make release` run both.
- The bound on reads of `OVERRUN` after a pixel reset that holds a clear (idle at cycle 15 after `rst_pix_n` rises at the
  latest, interface, `STATUS`) is derived in the specification (Crossings) with every synchronizer resolving late; no test of
  the repository checks it, and the bench's test of the held clear reads `STATUS` 2 us after the end mark.
- Review row U3 says that the specification is to give the seventh `clk_pix` edge after the pixel domain leaves reset as the
  latest answer to a held clear after a pulse shorter than the minimum; the specification (Crossings) gives the third edge only.
- The ECO rounds time a cell that they put into an SRAM clock on the extracted database, where the cell's input has no node on
  the driving net's wire, so the wire's delay to it (0.22 to 0.25 ns in run 8) drops out. In run 8 two delay cells estimated at
  0.129 and 0.089 ns gave about 0.67 ns on the routes, and the SRAM lead stage takes them out with that delay added back
  (`runs/lanes_32.rst`). The rounds' lead step has the same gap (run 6: up to 0.423 ns estimated, 0.104 to 0.352 ns routed).
  The rounds are unchanged, since a change there reruns both.
- The ECO's third round stopped on RSZ-0074 in run 5 (a global route that misses one pin of a net), after finding nothing to
  repair, so the chain ends after two rounds. Another database could meet the stop in round 2.
- Mutant survivors of the function runs at a4fb01a and of change 2 at 00834f2 (the same three): `u_sw.u_reduction.best_score`
  and `u_sw.u_reduction.combining` without their reset, and the feature bank's enable stuck at 1 through `port_access &&
  port_feature`. The bars pass (29 of 30, 18 of 20); no better test was written for them, and their effect at the outputs was
  not analysed.
- The bench cannot see at the ports that an end mark at the clearing edge wins over the clear, because that edge depends on
  the synchronizers; a fault that lets the clear win passes all twelve runs. `make unit-overrun-clear` tests the output stage
  at unit level and `make test-unit-overrun-clear` shows it failing on that fault, both in CI.
- In the interface, an end mark left unanswered between a `STATUS` write's data phase and the end of the read window may or may
  not be cleared; the order is free there, as for the other crossings.
- The `clk_ahb` pin reaches its first clock buffer over about 0.9 mm of wire. The Liberty arcs keep that wire's share, which a
  lumped pin capacitance cannot show, so they are exact for a driver like `sg13g2_buf_4` only. The arcs are set from flat
  timing, so `check-views` shows that every arc is present and each driver counted once, and is not an independent model.
- The UPF is standard UPF 2.1, and OpenROAD's `read_upf` stops at its first command (`upf_version`; tried again with
  OpenROAD 26Q2 in the sixth pass), so the flow builds the domains from its own regions.
- The hand-off views follow the dates of their scripts, not their content, so a checkout laid anew beside a kept build folder
  writes them again (minutes). Every stage of the flow follows content stamps.
- `ID` reads 0x504D5602 as in release 1.3, whose search had 30 lanes, so software cannot tell the two search widths apart by
  `ID`.

The block is one flat level, so flat timing across a hierarchy does not apply.
