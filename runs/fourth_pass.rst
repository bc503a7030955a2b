Fourth pass
===========

The fourth pass (run 4) takes the third pass's last misses at their causes: the reduction's broadcasts in the RTL, the SRAM
clocks that the routes made late, and an antenna net left by the ECO's last round. It ran from one clean clone, every stage at 8
threads: synthesis to global route at a185871, detailed routing, the three ECO rounds, the final stage and the GDS at 32e3005.
The commits after that (3cd8492, c27fccc, f740f8e) change the bench, the review table, ``signoff/pending`` and the release
target, none of which a flow stage reads, so ``make`` at f740f8e finds every stage's input stamp unchanged. The release run
(``make release`` at f740f8e, below) signed it off.

.. image:: images/fourth_pass.png

Changes since the third pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - each reduction tree leaf registers its own select from ``final_phase`` and ``best_lane``, a cycle later; the neighbour
       update forms both maxima ahead of the ``best_moved`` select (RTL, a185871; review row T6)
     - -0.083 ns at 5 endpoints in run 3f: ``final_phase`` through a 3.7 ns buffer tree to 360 leaf selects and the first compare,
       and ``best_moved`` through 3.6 ns ahead of the neighbour compares
   * - each ECO round moves the own clock buffer of an SRAM that leads by less than 0.15 ns up the switched tree, latest SRAM
       first, within 0.45 ns of lead and the setup slack at its inputs (32e3005)
     - window banks 0, 1 and 6 were clocked up to 0.045 ns after the switched registers in run 3f, since the tree's lead step
       reads the placement estimate
   * - ECO setup margin 0.15 ns (0.05 before), and a third ECO round in the chain (32e3005)
     - each round of run 3f met +0.062 ns on its estimate and lost 0.11 to 0.15 ns on its routed nets; a third round by hand
       left no antenna net
   * - a lane sweep in the bench's ``cases`` run: a part drawn at each of the 30 x offsets, the bench model's best lane held to
       the drawn lane (3cd8492, f740f8e)
     - the mutation run at a185871 left ``leaf[7].take_zero`` stuck at 1 alive, since no window had its best candidate at lane 7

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
   * - synthesis
     - 34
     -
     -
     -
     - 31,748 cells (buffers and ties aside), 5,683 flops; run 3f 31,408 and 5,623
   * - placement
     - 616
     - +0.004
     - 0
     -
     - run 3e -0.172
   * - clock trees and repair
     - 676
     - +0.003
     - 0
     - +0.050
     -
   * - global route, before repair
     - 379
     - -0.780
     - -44.4
     -
     - 10 extra iterations for overflow (run 3f 22 to 62), 0 overflow, 4,061,008 um
   * - global route, after repair, reroute and diodes
     -
     - +0.027
     - 0
     - +0.051
     - 159 antenna violations to 0
   * - detailed route, extracted
     - 546
     - +0.015
     - 0
     - +0.008
     - 42 antenna nets on the routes
   * - ECO round 1, extracted after
     - 564
     - -0.798
     - -34.0
     - +0.022
     - 218 cells changed, 83 nets routed; 8 antenna nets
   * - ECO round 2, extracted after
     - 542
     - +0.212
     - 0
     - +0.039
     - 30 cells, 34 nets; 3 antenna nets
   * - ECO round 3 and sign-off
     - 474
     - +0.152
     - 0
     - +0.052
     - 12 cells, 9 nets; 0 antenna nets, router clean

Global routing now met the bar for detailed routing (setup at least 0 on the fitted estimate, no overflow). The detours of the
third pass did not return: with the broadcasts gone from the reduction, its logic no longer gathers at the mouths of row A's
gaps, and the router needed 10 extra iterations.

ECO round 1
-----------

Round 1 turned +0.015 ns into -0.798 ns, and round 2 recovered it. The path after round 1::

    u_sw.u_reduction.pass_stage[6]$_DFF_PN0_/Q  (sg13g2_sdfrbpq_2)   0.139 pF
    fanout23723/X     (sg13g2_buf_8)   1 load      0.004 pF
    fanout26271/X     (sg13g2_buf_2)   3 loads     0.073 pF
    load_slew26293/X  (sg13g2_buf_8)   3 loads     0.128 pF
    fanout26270/X     (sg13g2_buf_1)   8 loads     0.098 pF   slew 0.625 ns, 0.620 ns
    ...
    fanout26252/X     (sg13g2_buf_4)   4 loads     0.305 pF
    fanout26251/X     (sg13g2_buf_2)   8 loads     0.132 pF   0.700 ns
    u_sw.u_reduction.neighbour[246]$_DFFE_PP_/D                        slack -0.798

The 66 diodes of the round's antenna step raised the fanout of some broadcast nets above the kit's limit of 8, and
the round's first ``repair_design`` split them (17 fanout violations, 26 buffers in 23 nets). That repair runs on the extraction,
which the ECO reads with ``read_spef`` alone, so a net that the repair makes has no SPEF entry and is timed without any wire. The
repair therefore chose ``sg13g2_buf_1`` and ``sg13g2_buf_2`` drivers for nets that were 0.1 to 0.3 pF once routed. A
probe on the detailed-route database showed it: a ``sg13g2_buf_2`` inserted by ``insert_buffer`` drove 0.0103 pF (pins only)
with the SPEF alone and 0.0323 pF when ``estimate_parasitics -placement`` ran before ``read_spef``, while the untouched nets kept
their extracted values either way. Round 2 repaired the routed result (+0.212 ns), and round 3 kept it. The flow was not changed
for this pass; timing new nets on the placement estimate ahead of the extraction is the next step for the ECO, and is listed as a
weakness.

SRAM clock lead
---------------

Round 1 moved six SRAM buffers one level up. Their leads were estimated from the arrivals before the move at 0.21 to 0.39 ns and
read 0.03 to 0.29 ns after routing, since the step leaves out the new wire and the added load on the upper net. Round 3 moved
``edge_bank[1]`` once more. ``make report-clocks`` on the final database reads a lead of 0.033 to 0.278 ns at the slow corner, so
every SRAM lies in the band of 0 to 0.45 ns. At the fast corner four SRAMs read up to 0.052 ns after the registers' mean; the
band applies at the slow corner, and hold is signed off at every corner.

Release run
-----------

``make release THREADS=8`` ran at f740f8e in the clone ``/work/run4`` from 15:52 UTC. ``make`` found every flow stage's input
stamp unchanged and rebuilt none. The recorded sign-off ended with::

    PASS  slack        60 of 60 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 2802 s
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv``. The own checks that follow it in ``make signoff`` all passed:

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
     - 51.43% against 52.0%, PASS
   * - ``check-tm2``
     - no TopMetal2 shape, PASS
   * - ``report-ir``
     - report
   * - ``report-clocks``
     - SRAM lead 0.033 to 0.278 ns (mean 0.134 ns) at the slow corner, PASS

``make views`` found the views current (they were built from the same database before the release run started) and
``make check-views`` passed every check: the GDS (236 cells, top cell ``wrasse_pmv``, 35 layers, no TopMetal2, box
2,925.72 x 1,462.86 um), the abstract and netlists, the six Liberty models against flat timing (0 arcs over 0.010 ns with the
derates) and the three SDC views. The release bars followed as a run of their own, since the command compares a release with
the record: ``signoff run signoff/wrasse_pmv.toml --release``.

It compared the 20 recorded figures and passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wrasse_pmv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: PASS

The whole release run took 79 minutes (15:52 to 17:11 UTC): 48 minutes for the recorded sign-off, whose DRC was its longest
check (2,802 s), 9 for the own checks and the view check, and 22 for the release bars.

Sign-off figures of the release run, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3f
     - Release run 4
   * - setup, func
     - -0.083 ns
     - +0.152 ns
   * - setup, func_off
     - met
     - +0.228 ns
   * - hold, worst (fast)
     - +0.052 ns
     - +0.052 ns
   * - antenna nets
     - 1
     - 0
   * - SRAM clock lead
     - -0.045 to +0.322 ns
     - +0.033 to +0.278 ns
   * - cells placed
     - 44,966
     - 45,456
   * - utilization
     - 51.38%
     - 51.43%
   * - die area
     - 4,257,830 um2
     - 4,279,919 um2
   * - wire length
     -
     - 3,193,836 um
   * - power, workload, typical
     - 112.7 mW
     - 116.9 mW
   * - IR drop, worst rail
     - 0.73% (VSS)
     - 0.74% (VSS)

The stricter antenna deck of the kit notes ran on the GDS as a report after the release run (``klayout -b -r strict.drc``, 12
minutes). It flags four gates, each as a pair of fingers: a gate of ``u_sw.u_reduction.previous[86]`` at 201.5 (Metal2), one of
``u_sw.u_reduction.level[4].score[13]`` at 200.8 (Metal4) and an input gate inside window bank 10's SRAM at 202.3 (Metal3), all
within the 220 that the notes allow, and an input gate inside window bank 3's SRAM at (1,681.3, 664.5) um at 255.1, cumulative
to Metal4, which is above it. The sign-off's antenna check and the kit's deck pass on every net; the kit's deck counts a driver
that only a higher metal joins, which the stricter copy does not. This is listed as open: a diode beside that SRAM pin in an ECO round is
the fix, and was not made after the release.

The tests that show each own check failing on a bad input are not part of ``make release``. They ran after it at f740f8e on
the release database (``make -k test-check-views test-checks test-four-state test-layout-checks test-scan-shift
test-prove-inputs-gate``), and every check failed on its bad input as it must: the view check on a moved LEF pin and on a
changed Liberty arc, the floorplan check on a rotated macro, the region check on a misplaced buffer and a wrong supply, the
four-state simulations on an undriven request and unclamped outputs, the TM2.bR check on lines too close (and passed lines
just inside the rule), the utilization check on a shrunk core, the clock report on a late SRAM clock, the scan trace and shift
on a broken chain, and the proof on an early reset release.
