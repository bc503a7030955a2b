Fifth pass
==========

The fifth pass (run 5) puts a diode beside every SRAM input that logic drives and beside every input port, for the gate that the
stricter antenna deck found at 255.1 in release run 4, and gives the routed ECO a placement estimate under the extraction, so
that the nets that its repairs make are timed with a wire. It ran from one clone, every stage at 8 threads. Synthesis to the
clock trees are run 4's stages, whose input stamps did not change. Global route and detailed route ran at 77ea16a, the ECO at
47f6d70, the final stage and the GDS at 78cdad0, and ``make release`` at 78cdad0 (below). No commit between them changes an input
of an earlier stage, so ``make`` at 78cdad0 finds every stage's stamp unchanged.

.. image:: images/fifth_pass.png

Changes since the fourth pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - an ``sg13g2_antennanp`` beside each SRAM input that logic drives (1,236) and each input port (111), placed before global
       routing (a14a0ce)
     - the stricter antenna deck flagged an input gate of window bank 3's SRAM at 255.1 in run 4; the SRAM pins are joined to
       their drivers only on a higher metal where a route climbs over the rows. The block's own inputs take one because the
       chip's router sees no gate area behind the abstract's pins.
   * - a second setup and hold repair at global route after the antenna repair, on the final routes (77ea16a)
     - run 5a's repair ended at +0.006 ns and the routes after legalization, rerouting and the diodes read -0.133 ns
   * - the ECO estimates every net from the placement and reads the extraction over it right before its repairs (a14a0ce,
       47f6d70)
     - run 4's first round split broadcast nets on zero-wire timing and left -0.798 ns
   * - the ECO chain ends after round 2 (78cdad0)
     - round 2 met the ECO's margin with no antenna net and a clean router, and round 3 found nothing to repair and stopped on
       RSZ-0074 (below)
   * - Liberty models written from the pins, with an early model beside each late one (355b2f3)
     - the models counted the clock port's driver into every arc, held the constraints' 20 fF input load in each input pin, and
       had only the late clock-to-output arc (the early arrival up to 1.79 ns late)
   * - ``report-antenna``: the stricter deck on the GDS as part of the own checks (f9c7ad0)
     - it ran by hand in run 4
   * - the bench exits with an error status after ``BENCH FAIL`` (ae550fe, 26d3920)
     - the binary exited 0 on a failed run

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup clk_pix, slow (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - synthesis to clock trees
     -
     - +0.003
     - 0
     - +0.050
     - run 4's databases, stamps unchanged
   * - global route 5a, before repair
     - 477
     - -0.726
     - -37.8
     - +0.046
     - 1,347 input diodes; 0 overflow, 4,089,333 um (run 4 -0.780)
   * - global route 5a, after repair, reroute and diodes
     -
     - -0.133
     - -0.352
     - +0.055
     - repair ended at +0.006; 116 antenna violations to 0
   * - global route 5b, second repair
     - 568
     - -0.029
     - -0.029
     - +0.055
     - 3 cells resized; 1 antenna violation to 0
   * - detailed route, extracted
     - 502
     - -0.042
     - -0.042
     - +0.004
     - 0 router violations, 3,214,848 um
   * - ECO 5a round 1
     -
     -
     -
     -
     - stopped on EST-0104 (below)
   * - ECO round 1, extracted after
     - 570
     - +0.149
     - 0
     - +0.048
     - 6 SRAM clock buffers one level up, 67 diodes, 174 cells changed, 111 nets routed (run 4 -0.798)
   * - ECO round 2, extracted after
     - 550
     - +0.153
     - 0
     - +0.053
     - 8 diodes, 32 cells changed, 11 nets routed; 0 antenna nets, router clean
   * - ECO round 3
     -
     -
     -
     -
     - nothing to repair, stopped on RSZ-0074 (below)
   * - final and GDS
     - 22
     -
     -
     -
     - from round 2

Global route did not quite reach the bar for detailed routing (setup at least 0 on the fitted estimate): the second repair
stopped at -0.029 ns on ``u_sw.lane[7].u_lane.sum[11]``, a path from ``u_sw.u_shifter.pixel_weight[2]`` through its broadcast
tree to all lanes, which has bound at global route since run 3. A fresh ``repair_timing`` on the saved database, with the last
gasp moves that the flow leaves out, reached +0.006 ns with one resize. Detailed routing started at -0.029 ns, since the
extraction had read within a few picoseconds of the fitted estimate in run 4 and the ECO repairs with 0.15 ns of margin; it read
-0.042 ns extracted.

ECO
---

With the estimate read ahead of the extraction in the first form, every round's repair stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 247 EST-0104

The estimate registers the timer for changes to the database, and the round's SRAM clock moves, diodes and supply connections
that follow it left nets marked changed before the first repair. Estimating and reading the extraction right before the repairs
cured it (47f6d70). Round 1 then went from -0.042 to +0.149 ns, where run 4's round 1 went from +0.015 to -0.798 ns, and round 2
kept it (+0.153 ns).

Round 3 found no setup or hold violation, and its second ``repair_design`` stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_28693_/Y' and net '_04187_' at grid (910800, 1364400): found route to 2 pins, expected 3

The round's incremental global route left a guide that misses one pin of that net. With round 2 at the ECO's margin, no antenna
net and a clean router, the chain now ends after round 2. The stop is listed as a weakness of the ECO: a third round on another
database could meet it again.

The stricter antenna deck
-------------------------

``make report-antenna`` ran the kit's antenna deck with a diode counted only where it joins the net below the layer, on the
release GDS, as part of the own checks (10 minutes)::

    report_antenna: gate at (1910.2, 607.4) um: 200.5 (sum_m1_m4, worst in Ant.b_Metal4, 8 items), within 220
    report_antenna: 1 gates flagged in 8 items, 0 above 220

Run 4's GDS had four flagged gates, one of them inside window bank 3's SRAM at 255.1. The one left is the gate that run 4 read at
200.8 (``u_sw.u_reduction.level[4].score[13]``), within the 220 that may stand.

Release run
-----------

``make release THREADS=8`` ran at 78cdad0 in the clone ``/work/run5`` from 20:05 UTC. ``make`` found every flow stage's input
stamp unchanged and rebuilt none, since the stages had been built in that clone from the same inputs. The recorded sign-off
ended with::

    PASS  slack        60 of 60 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 2845 s
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The own checks that follow it in ``make signoff`` all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``prove-inputs-gate``
     - k-induction proof of the input gates' order, PASS
   * - ``scan-shift``
     - eight chains (390, 888, 887, 703, 704, 703, 704 and 703 flops, 5,682 in all) shifted through the final netlist, PASS
   * - ``four-state-rtl``, ``four-state-netlist``
     - no unknown output after reset, PASS
   * - ``powered-off``
     - verdicts 6,400 cycles after the end mark with checked 0 and the coarse rotation, no unknown output; rail cut: isolation
       closed 23.6 ns and the input gates 39.6 ns after the acknowledge fell, PASS
   * - ``check-regions-final``
     - PASS
   * - ``check-utilization``
     - 51.63% against 52.0%, PASS
   * - ``check-tm2``
     - no TopMetal2 shape, PASS
   * - ``report-ir``
     - report (uniform activity): 0.68% on ``VDD_AON``, 0.71% on ``VDD_SW``, 1.22% on ``VSS``; the sign-off drop with the
       workload's activity is 0.38%, 0.44% and 0.74%
   * - ``report-antenna``
     - report: 1 gate flagged, at 200.5, none above 220
   * - ``report-clocks``
     - SRAM lead 0.095 to 0.374 ns (mean 0.204 ns) at the slow corner, PASS; 0.049 to 0.238 ns typical, 0.024 to 0.185 ns fast

``make views`` built every view from the final database (the six pairs of Liberty models in 47 to 73 s each), and ``make
check-views`` passed every check: the GDS (236 cells, top cell ``wrasse_pmv``, 35 layers, no TopMetal2, box 2,925.72 x
1,462.86 um), the abstract and netlists, the twelve Liberty models against flat timing (largest difference 0.0001 ns, 0 arcs
over 0.010 ns) and the three SDC views. The release bars followed as a run of their own, since the command compares a release
with the record (``signoff run signoff/wrasse_pmv.toml --release``). It compared the 20 recorded figures and passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wrasse_pmv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: PASS

The whole release run took 94 minutes (20:05 to 21:39 UTC): 47 minutes for the recorded sign-off, whose DRC was its longest
check (2,845 s), 23 for the own checks (10 of them the stricter antenna deck), 8 for the views and their check, and 16 for the
release bars.

The bad-input tests of the own checks are not part of ``make release``. They ran after it at 78cdad0 on the release database
(``make -k test-check-views test-checks test-four-state test-layout-checks test-scan-shift test-prove-inputs-gate``, 4
threads), and every check failed on its bad input as it must, the view check also on a changed early clock-to-output arc
(``vrd_valid rise clock to output min differs by -0.5000 ns``) and on a missing early model. ``report-antenna`` is a report
with no verdict on the ratios; its reader stops with a failure on a missing or unreadable report (seen on a missing file), and
has no bad-input test in the tree.

Sign-off figures of the release run, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 4
     - Release run 5
   * - setup, func
     - +0.152 ns
     - +0.153 ns
   * - setup, func_off
     - +0.228 ns
     - +0.153 ns
   * - hold, worst (fast)
     - +0.052 ns
     - +0.050 ns
   * - antenna nets
     - 0
     - 0
   * - gates above 220 in the stricter deck
     - 1 (255.1)
     - 0 (worst 200.5)
   * - SRAM clock lead, slow
     - +0.033 to +0.278 ns
     - +0.095 to +0.374 ns
   * - SRAM clock lead, fast
     - down to -0.052 ns
     - +0.024 to +0.185 ns
   * - cells placed
     - 45,456
     - 46,871
   * - utilization
     - 51.43%
     - 51.63%
   * - die area
     - 4,279,919 um2
     - 4,279,919 um2
   * - wire length
     - 3,193,836 um
     - 3,217,273 um
   * - power, workload, typical
     - 116.9 mW
     - 116.9 mW
   * - IR drop, worst rail
     - 0.74% (VSS)
     - 0.74% (VSS)

The worst setup path of run 5 is always-on (``u_input_stage.hist_clear`` to a histogram bin), so ``func`` and ``func_off``
read the same slack.
