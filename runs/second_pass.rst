Second pass
===========

The second pass took the full-size design from the RTL to GDS again, with the changes that the first full pass's reports called
for, and through a whole ``signoff run signoff/wrasse_pmv.toml --record`` after each of the two routed ECO rounds. The stages
through detailed routing ran at commit 01cadf3 (12 threads), the first ECO round at 97adc69, and the second round at b727923
(round 2a) and again with repair margins at the commit that follows it (round 2b, 12 threads). Each round's final stage, GDS
and whole sign-off ran on its own database. The stages after detailed routing were run by hand with
the Makefile's commands, each in a folder of its own, because later edits to ``flow/settings.tcl`` had changed every stage's
input stamp; a rebuild from the recording commit runs every stage with that commit's settings, which give repair the stronger
scan flop from placement on, where this pass had it from the ECO on.

.. image:: images/second_pass.png

Changes since the first full pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (first full pass)
   * - the in-window lane compares move from the address stage to the shifter's first stage (RTL, cycle timing unchanged)
     - worst setup path -1.810 ns through the address stage's add and 30 compares into ``window_mask``
   * - per-layer wire resistance and capacitance fitted to the extraction (``scripts/fit_layer_rc.py``), scaled by corner
     - estimates read -0.90 ns at global route against -1.81 ns extracted; Metal5 had less than half the extracted capacitance
   * - the switched grid's Metal5 straps 5 um lower
     - six Metal5 shorts to ``VSS`` where a strap ended 0.36 um below row C's pins
   * - a buffer on every port, and the second global placement timing-driven
     - 76 ports met logic with no buffer
   * - repair may size the scan flop up to ``sg13g2_sdfrbpq_2`` (from the ECO on in this pass)
     - 0.86 ns from the registers at the template SRAM's outputs into 0.14 pF of wire
   * - the ECO routes every net again from its guide, balances each SRAM clock on the extraction, and runs in two rounds
     - the detailed router misreads routes that it wrote (DRT-1010, then 368,639 violations read back)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,174 standard cells (buffers aside), 5,750 flops, LANES 30
   * - placement
     - 101 input and 108 output port buffers; clk_pix -0.262 ns, TNS -0.56 ns before the trees (placement estimate)
   * - clock trees and repair
     - clk_pix +0.017 ns, TNS 0, hold +0.051 ns (placement estimate)
   * - global route
     - no overflow; clk_pix -0.786 ns, TNS -5.82 ns, hold +0.038 ns after repair; 88 diodes, no antenna violation on the routes
   * - detailed route
     - 0 violations, 2,986 mm of wire, 16 minutes; 35 nets over the antenna ratio
   * - ECO round 1 (extracted)
     - -1.052 ns, TNS -6.04 ns, hold +0.040 ns before; eight SRAM clocks delayed by 0.20 to 0.52 ns; 68 diodes; repair estimate
       -0.031 ns; routed again to 0 violations; 10 antenna nets
   * - ECO round 2 (extracted)
     - 2a, from round 1's routes: -0.226 ns before, repair estimate +0.031 ns, 16 + 7 diodes, 0 violations, 7 antenna nets;
       2b, the same with a 0.4 ns setup and a 20% slew margin: 139 cells resized and 96 buffers for slew, 62 resized for setup,
       0 violations, 12 antenna nets
   * - final
     - round 1: 45,351 standard cells (772,559 um\ :sup:`2`), 111 delay cells, 156 diodes, 45 cells of the stronger scan flop,
       utilization 51.85%; round 2b: 2,111,350 um\ :sup:`2` with the SRAMs, 52%

ECO attempts on the second pass
-------------------------------

Each stopped for a cause that the next run removed:

- balancing every SRAM to equal input and output slack moved the violations onto the band registers, which repair cannot
  shorten: -0.455 ns and 286 endpoints at the repair's estimate. The ECO now leaves 0.1 ns at the outputs (-0.031 ns, 1 endpoint);
- the delay cells were made before the incremental global route opened, so nine of their nets had no guide and stayed unrouted;
- 19 nets broke the antenna rule on the new routes while the old ones had passed at a 30% margin; the routed check now takes 60%;
- the repair timed its new nets without wire, and the extraction then showed buf_1 fanout buffers at 1.9 ns of slew on the window
  banks' data pins (setup -0.33 ns there); repair_design runs once more on the placement estimate of every net;
- in the second round, an antenna jumper's new global route stopped the run with GRT-0232; the global-route antenna repair of the
  ECO now inserts diodes only.

Sign-off figures
----------------

Three whole sign-offs ran, one on each ECO result. Round 1 is the pass's result: build/flow is its database, and
``runs/signoff.csv`` holds its recorded figures.

.. list-table:: Whole sign-off by ECO result
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2a
     - Round 2b (margins)
   * - setup, func, slow corner
     - -0.225 ns, 8 of 12,733 endpoints, TNS -0.647 ns
     - -0.376 ns, 8 endpoints, TNS -0.996 ns
     - -1.108 ns, 15 endpoints, TNS -8.25 ns
   * - hold, worst of every mode and corner
     - +0.026 ns (fast)
     - +0.056 ns (fast)
     - not read (run stopped after the timing groups)
   * - recovery, func, slow corner
     - +0.660 ns
     - +0.664 ns
     - not read
   * - slew (slow corner, each mode)
     - 6 pins, 0.625 ns against 0.595 at edge_bank[1] A_BM
     - 6 pins, 0.681 ns against 0.595
     - 2 pins, 3.02 ns against 2.507
   * - antenna
     - 10 nets, worst 394 on Metal4
     - 7 nets, worst 391 on Metal5
     - 12 nets, worst 447 on Metal4
   * - routing (router's checker) and DRC (kit deck, extra rules)
     - 4 TopMetal1 spacing errors; TM1.b 3
     - 1; TM1.b 1
     - not run
   * - LVS
     - clean (SRAMs as black boxes)
     - clean
     - not run
   * - verdict
     - SIGNOFF FAIL, 23 checks pass; failed: routing, drc, slack, electrical, and lvs and others only on rows of
       ``signoff/pending`` that no longer failed; open: antenna
     - SIGNOFF FAIL, the same groups
     - stopped

Round 1, worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -0.225
     - +2.612
     - +3.600
     - +0.189
     - +0.081
     - +0.026
   * - func_off
     - +0.280
     - +2.612
     - +3.589
     - +0.338
     - +0.185
     - +0.092
   * - shift
     - +4.071
     - +5.648
     - +6.527
     - +0.189
     - +0.081
     - +0.026

Other round 1 figures: power in the search phase 116.7 mW, wire 2,990.5 mm, 34,111 cells in the synthesized netlist as
sign-off counts them (buffers included), static IR drop 0.38% VDD_AON, 0.43% VDD_SW and 0.87% VSS against 1.6%; grid, clocks, crossings, equivalence, bench, gate-level simulation (24 of 24),
coverage and mutants pass. The verdict lines of round 1:

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, parasitics, corners, crossings, constrained, clocks, exceptions,
         sdc, equiv, macros, bench, coverage, gatesim, power, rtl, ir, mutants, goals
   OPEN  antenna      0 of 1 items passed
   FAIL  electrical   25 of 38 items passed   (slew at 6 pins; the other fails were pending rows to remove)
   FAIL  slack        59 of 71 items passed   (setup func slow; the other fails were pending rows to remove)
   FAIL  routing      5 of 8 items passed     (TopMetal1 spacing; pending rows to remove)
   FAIL  lvs          11 of 12 items passed   (a pending row to remove: LVS is clean)
   FAIL  drc          3 of 4 items passed     (TM1.b, 3)
   SIGNOFF FAIL wrasse_pmv (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; open: antenna

``signoff/pending`` now holds the misses of round 1 alone.

Round 1's worst path starts at the point select and ends at window bank 10's ``A_MEN``, at the die's far corner from the
sequencer: the address add, the bank compares and four ``sg13g2_buf_2`` repeaters on the last wire take the cycle.

Clock trees of round 1 (``make report-clocks``, extracted, one corner a session), in ns: clk_pix always-on 1,774 sinks,
insertion 3.516 / 3.554 / 3.612, skew 0.096 slow, 0.064 typical, 0.052 fast; switched 3,585 sinks, 3.404 / 3.547 / 3.649,
skew 0.245, 0.174, 0.130; SRAMs 15, 3.245 / 3.784 / 4.008, spread 0.763 slow; port registers 111 within 0.070 of their mean
(slow); clk_ahb 390 sinks, 1.036 / 1.174 / 1.198, skew 0.162, 0.109, 0.079. Worst clock-pin slew 0.121 ns (slow). The SRAM
clocks lead the switched registers' mean by -0.461 to +0.302 ns at the slow corner: the ECO delays the window banks' clocks,
whose address and enable paths bind; the feature bank keeps the planned lead of about 0.3 ns and edge bank 1 has 0.15 ns.

Own checks
----------

``make own-checks`` on round 1's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: chains of 390, 887, 887 and five of 717 flops loaded and unloaded without an error
   * - four-state reset, RTL and netlist
     - pass
   * - powered-off netlist
     - pass: verdict at 6,400 cycles, checked 0, coarse rotation 12, no output unknown
   * - rail cut of review finding R3
     - fail: ``clk_sw`` is 1 for the half period after the input gates close, 39.6 ns after the acknowledge fell; isolation
       closed at 23.6 ns and every input was at 0 at 43.5 ns, before the rail died at 100 ns
   * - regions (R9)
     - pass: 126 nets reach aon from sw, 24 of them at antenna diodes, the rest at clamps
   * - utilization
     - pass, 51.85% against 52%
   * - TM2.bR
     - pass: no TopMetal2 in the GDS
   * - IR report (uniform activity 0.1, placement parasitics)
     - VDD_AON 0.77%, VDD_SW 0.60%, VSS 1.58%; sign-off judges the drop at the workload and passes

Open after this pass
--------------------

- Setup at the slow corner, -0.225 ns at 8 endpoints: the far window banks' enables and addresses. Three ECO variants are
  recorded above, and a further round did not converge, because every round routes all nets again. The next step is physical:
  the address logic beside the banks it drives, or the far banks nearer the sequencer.
- Slew at six mask pins of edge bank 1 (0.625 ns against 0.595), 10 antenna nets and 4 TopMetal1 spacing errors (3 in the kit's
  deck), all on the last round's new routes. TopMetal1's tracks lie 2.28 um apart for 1.64 um lines that need 1.64 um of
  space; the router's own check passed them.
- The rail-cut simulation's half pulse of ``clk_sw``, as in the first full pass.
- The ECO cannot keep routed wires: the detailed router misreads its own routes, so each round reroutes every net. The
  misread is the tool's, and is left as found.
