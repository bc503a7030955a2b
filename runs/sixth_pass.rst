Sixth pass
==========

The sixth pass rebuilds the block from an empty build folder at one commit, every stage at 8 threads, for a release whose every
stage and check comes from that commit. It makes two flow changes: the second setup repair at global route keeps the last-gasp
moves, so that detailed routing starts at or above 0 ns on the fitted estimate, and the ECO repairs the antennas of each round's
new routes. Run 6a found the need for the second change; run 6b, at a921593, is the release run.

.. image:: images/sixth_pass.png

Changes since the fifth pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the second setup repair at global route keeps the last-gasp moves (db0e166)
     - run 5's second repair stopped at -0.029 ns, short of the bar of 0 ns for detailed routing; on the saved database the
       last-gasp moves reached +0.006 ns with one resize
   * - ``report-antenna`` fails on a gate above the ratio of 220 that may stand, and ``test-report-antenna`` (in CI) shows it
       failing on a gate at 255.1, a missing report, a report without items and an item without ratios (8cb54e9)
     - the stricter deck's figure is a target in the README; as a report with no verdict it could not fail on it
   * - the ECO repairs the antennas of each round's new routes on the detailed routes, at most three passes, and routes the
       nets that get a diode (a921593)
     - run 6a: a net that round 2's repairs made was routed at a ratio of 200.37 and failed sign-off's antenna check (below)

Run 6a
------

``make release THREADS=8`` ran at 8cb54e9 in the clone ``/work/run6`` with an empty build folder from 22:25 UTC. A first start at
db0e166, three minutes earlier, was stopped in the grid stage and its build folder emptied, to take in the antenna report's
change. Every stage ran there: synthesis 33 s, placement 445 s, clock tree repair 544 s, global route 571 s, detailed route 467 s, ECO rounds 501 and
511 s, final 15 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk_pix, slow (ns)
     - Hold (ns)
     - Note
   * - global route, before repair
     - -0.726
     - +0.046
     - as run 5 (same inputs up to this stage)
   * - global route, after both repairs, rerouting and diodes
     - +0.006
     - +0.055
     - the second repair ran from -0.133 ns and reached +0.006 ns with four resizes (run 5 stopped at -0.029 ns); 0 overflow, 0
       antenna violations on the global routes
   * - detailed route, extracted
     - +0.057
     - -0.013
     - 0 router violations; 42 antenna nets on the detailed routes, left to the ECO as before
   * - ECO round 1, extracted after
     - +0.128
     - +0.039
     - 209 cells changed, 127 nets routed; 5 antenna nets on the new routes
   * - ECO round 2
     -
     -
     - 8 cells changed, 20 nets routed; 1 antenna net on the new routes

Global route met the bar for detailed routing (at least 0 ns on the fitted estimate) for the first time since the bar was set.
The first stages repeated run 5 exactly: global route read -0.726 ns before repair, TNS -37.762 ns, as in run 5.

The recorded sign-off failed on one check::

    FAIL  antenna      0 of 1 items passed, 88 s
            fail nets: 1 nets break an antenna rule: net26431 on Metal4 at fanout23217/A (ratio 200.37, at most 200.00)
    SIGNOFF FAIL wrasse_pmv (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, DRC included (2,619 s): setup +0.164 ns, hold +0.050 ns, power 116.95 mW, wire 3.218e6 um (the recorded figures, as the sign-off rounds them).
``fanout23217`` is a fanout buffer that round 2's last ``repair_design`` made. The ECO puts its diodes on the nets of the routes
that it reads, before its repairs, so a net that the repairs make is routed without an antenna judgement, and the chain has no
later round. Run 5's round 2 made no such net. The fix (a921593) checks the round's new routes after routing and, where a net
breaks the rule, runs ``repair_antennas -diode_only`` on the detailed routes and routes again. On run 6a's database, as a probe:
the repair found the one net, placed one diode, moved no other cell and took up only that net's wire; the router routed it to 0
violations and ``check_antennas`` read 0 nets.

The own checks that ``make signoff`` runs all passed on run 6a, among them ``report-antenna`` (3 gates flagged at 200.9 to 201.2,
none above 220; one of them is the gate of ``net26431``) and ``report-clocks`` (SRAM lead 0.104 to 0.352 ns at the slow corner).
The run was stopped during the view check; its views were built, and its release bars were not run.

Run 6b, release run 6
---------------------

``make release THREADS=8`` ran at a921593 in the clone ``/work/run6b`` with an empty build folder from 23:40 UTC. Synthesis to
detailed route repeated run 6a exactly (global route -0.726 ns before repair and +0.006 ns after, detailed route +0.057 ns and
hold -0.013 ns extracted). Stage times: synthesis 32 s, placement 468 s, clock tree repair 486 s, global route 549 s, detailed
route 521 s, ECO rounds 876 and 483 s, final 16 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk_pix, slow (ns)
     - Hold (ns)
     - Note
   * - global route
     - +0.006
     - +0.055
     - 0 overflow, 0 antenna violations on the global routes
   * - detailed route, extracted
     - +0.057
     - -0.013
     - 0 router violations; 42 antenna nets
   * - ECO round 1, extracted after
     - +0.128
     - +0.039
     - 70 diodes and 209 cells changed before routing, 127 nets routed; then 5 antenna nets on the new routes, one repair
       pass: 6 diodes, 0 cells moved, router clean, 0 antenna nets
   * - ECO round 2, sign-off
     - +0.163
     - +0.050
     - 3 setup and 1 hold endpoint repaired, 16 cells changed, 15 nets routed; 0 antenna nets, no repair pass needed

The ECO's antenna pass took 168 s in round 1, most of it the router.

The recorded sign-off ended with::

    PASS  antenna      1 of 1 items passed, 59 s
    PASS  slack        60 of 60 items passed, 140 s
    PASS  drc          3 of 3 items passed, 2663 s
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The own checks that follow it in ``make signoff`` all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - eight chains, 5,682 flops, shifted through the final netlist, PASS
   * - ``four-state-rtl``, ``four-state-netlist``
     - no unknown output after reset, PASS
   * - ``powered-off``
     - verdicts 6,400 cycles after the end mark with checked 0 and the coarse rotation, no unknown output; rail cut:
       isolation closed 23.6 ns and the input gates 39.6 ns after the acknowledge fell, PASS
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
     - 2 gates flagged, at 200.9 and 201.2, none above 220, PASS
   * - ``report-clocks``
     - SRAM lead 0.104 to 0.352 ns (mean 0.204 ns) at the slow corner, PASS; 0.046 to 0.244 ns typical, 0.017 to 0.190 ns fast

``make views`` built every view from the final database (the six pairs of Liberty models in 39 to 66 s each), and ``make
check-views`` passed every check: the GDS (236 cells, top cell ``wrasse_pmv``, 35 layers, no TopMetal2, box 2,925.72 x
1,462.86 um), the abstract (222 pins, taps at the planned fractions, obstructions on Metal1 to TopMetal1) and netlists (46,898
instances in the logic netlist, 190,448 in the supply netlist), the twelve Liberty models against flat timing (largest difference
0.0001 ns, 0 arcs over 0.010 ns) and the three SDC views. The release bars followed as a run of their own, since the command
compares a release with the record (``signoff run signoff/wrasse_pmv.toml --release``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wrasse_pmv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: PASS

The whole run took 147 minutes (23:40 to 02:07 UTC): 60 minutes for the flow from synthesis to the GDS, 44 for the recorded
sign-off, whose DRC was its longest check (2,663 s), 15 for the own checks (most of them the stricter antenna deck), 12 for the
views and their check, and 16 for the release bars. Release 1.2 is a921593; its database and views are in the build
folder of that clone.

The bad-input tests of the own checks are not part of ``make release``. They ran after it at a921593 on the release database
(``make -k test-check-views test-checks test-four-state test-layout-checks test-scan-shift test-prove-inputs-gate``, 4
threads, 02:08 to 02:14 UTC), and every check failed on its bad input as it must, among them the antenna report on a gate at
255.1 and on three unreadable reports, and passed a gate at 200.5.

Not run in this pass: the view check and the release bars of run 6a, which was stopped once its sign-off had shown the antenna
miss and its own checks had passed. ``read_upf`` was tried again on the UPF with OpenROAD 26Q2 and still stops at
``upf_version``.

Sign-off figures, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 5
     - Release run 6
   * - setup, func
     - +0.153 ns
     - +0.163 ns
   * - setup, func_off
     - +0.153 ns
     - +0.163 ns
   * - setup, shift
     - +3.391 ns
     - +3.386 ns
   * - hold, worst (fast)
     - +0.050 ns
     - +0.050 ns
   * - global route before detailed routing (fitted estimate)
     - -0.029 ns
     - +0.006 ns
   * - antenna nets
     - 0
     - 0
   * - gates flagged by the stricter deck
     - 1 (200.5)
     - 2 (200.9, 201.2), none above 220
   * - SRAM clock lead, slow
     - +0.095 to +0.374 ns
     - +0.104 to +0.352 ns
   * - cells placed
     - 46,871
     - 46,883
   * - utilization
     - 51.63%
     - 51.63%
   * - die area
     - 4,279,919 um2
     - 4,279,919 um2
   * - wire length
     - 3,217,273 um
     - 3,218,248 um
   * - power, workload, typical
     - 116.9 mW
     - 116.95 mW
   * - static drop, worst rail (VSS)
     - 0.74%
     - 0.74%
