Third pass
==========

The third pass takes the second pass's misses class by class. Two RTL changes take the long paths out of the cycles that
missed, the floorplan and placement give the crossings of the macro rows more room, TopMetal1's tracks follow its width and
spacing, and the routed ECO now keeps every wire that it does not change. Six runs reached global route; the last one (3f) went
on to GDS and a whole ``make signoff SIGNOFF_FLAGS=--record``. Its synthesis, floorplan, scan and grid stages are those of run
3e (content of d55bbe9 and e92b17f, 8 threads); global placement to global route ran at the content of 1ddf48a (6 threads),
detailed routing at 1ddf48a (10 threads), and the ECO, final stage and GDS at a015e56 (12 threads), whose constraints carry the
false path below while the stages before the ECO were run without it. A rebuild from the recording commit by ``make`` therefore
runs every stage at 8 threads with that commit's files and does not repeat run 3f exactly.

.. image:: images/third_pass.png

Changes since the second pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - bank stage at edge 2: the band start, row and row test registered, each bank's enable and address decoded from it;
       the lane's score register removed (RTL, 07fc773)
     - -0.225 ns at window bank 10 ``A_MEN``: the point register's add, twelve compares and up to 1,300 um of wire in one cycle
   * - the switched clock stops with the switched reset at D + 1, an edge before the input gates close (RTL, 07fc773)
     - rail-cut simulation of review finding R3: ``clk_sw`` high for half a period after the gates closed
   * - each lane's distance code computed in the shifter's second stage (RTL, d55bbe9)
     - with the score summed in the accumulate cycle, the point's direction was broadcast to 30 lanes ahead of the whole score
       and add: -1.326 ns at global route (run 3b)
   * - TopMetal1 tracks at 3.28 um (1.64 um width and spacing) instead of the technology LEF's 2.28 um
     - 4 router spacing errors and 3 TM1.b in the second pass
   * - row C's macros 60 um apart (20 before), and the timing-driven placement routability-driven
     - detours of up to 3 mm at global route (below)
   * - 20% slew and capacitance margin in the repairs on the global routes
     - buf_1 fanout buffers at the edge banks' ``A_BM`` pins, 0.625 ns against 0.595 after routing
   * - the ECO keeps every routed wire that it does not change (``flow/eco_wires.tcl``), and inserts diodes only
     - each ECO round routed every net again, so rounds did not converge (-0.225 ns, then -0.376 ns)
   * - settings split by stage (``flow/settings/``), each stage stamped with the files that it reads
     - a setting of a late stage reran every stage
   * - the global placer's target density 0.45 (0.60 before)
     - cells gathered at the centre and at the mouths of row A's gaps (0.60 to 0.63) over channels at 0.26 to 0.42
   * - a false path from the register of the switched domain's input gates, with a bench check of its proof
     - its paths through ``check_start``'s gate bound setup at global route (-0.855 and -0.910 ns in runs 3e and 3f)

Why the router misread its own routes
-------------------------------------

``extract_parasitics`` calls ``odb::orderWires`` on the whole block, which rewrites every wire in place as connected paths from
the driver. The detailed router's reader ends a segment at a turn only when the next point is a plain point, so a turn into a
point with an explicit extension (the truncated ends at SRAM and port pins) comes out as one diagonal segment. On the second
pass's routes 1,289 wires turned so after the extraction. The rewrite also drops the router's 73,907 patch shapes (minimum
area and notch fill). The opcodes of the 45,801 routed wires, counted with ``dbWireDecoder``:

.. list-table::
   :header-rows: 1

   * - Opcode
     - As routed
     - After extraction
   * - PATH
     - 677,365
     - 45,801
   * - JUNCTION
     - 0
     - 52,190
   * - POINT
     - 961,919
     - 396,163
   * - POINT_EXT
     - 3,351
     - 3,351
   * - RECT (patch)
     - 73,907
     - 0

The smallest case is one net of the as-routed database (net923) written as one path, as ``orderWires`` writes it:

::

   PATH Metal1 (2622720 598080) TECH_VIA (2621760 598080) (2621760 612930 ext 0)
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2621.76, 612.93) end=(2622.72, 598.08), layer Metal2 on net net923

The same geometry as the router wrote it (two Metal2 paths and a via path) reads clean. Removing only the two patches of
net28739 gives exactly one Min Area violation on that net. The as-routed database read back with no violation; after the
extraction, with the 1,289 misread wires taken up, the router read back 424,961 (the first pass's ECO read 368,639 the same
way). Off-grid SRAM pins, track offsets and macro origins are not the cause.

The ECO therefore copies every wire straight after loading the database, before the extraction. Before routing it puts each
copy back on its net where the net's pins, cells and places are unchanged, decodes every wire as the router reads it and takes
up any that would be misread, and routes the rest. On the second pass's routes with 20 cells resized, 45,754 wires came back,
47 nets were routed, and the router ended with 0 violations in 470 s at 3 threads; a second run gave identical wires.

Placement and global route
--------------------------

The first run of this pass (3a) had 4.46 million um of global routes against 3.86 million in the second pass, needed 62 extra
iterations to clear overflow (10 before) and read -3.62 ns before repair. The TopMetal1 pitch was not the cause: the same
placement routed with the old 2.28 um pitch gave 4.35 million um and -3.42 ns. The guides ran 759 mm beyond the nets' bounding
boxes. The worst detours were nets from the always-on strip to channel 0 across row C (the memory port's data, the window write
port, and ``clk_sw``, which had run straight through row C's 20 um centre gap in the second pass and now went 2.7 mm around), and
nets across row A's 54 um gaps. The channel under row C's centre held 7,346 cells at 0.63 density (5,897 and 0.55 before), and
the reduction tree's registers sat at the mouths of row A's gaps, where the guides' demand was three to four times the second
pass's.

.. list-table:: Runs to global route (slow corner, fitted estimates)
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Trees
     - Global route before repair
     - Wire
     - After repair and antennas
   * - 3a
     - bank stage, TopMetal1 pitch, 20% slew margin at every repair
     - -0.388
     - -0.002
     - -3.62 (reduction tree)
     - 4.46 M um
     - stopped
   * - 3b
     - + row C gaps 60 um, routability-driven placement
     - -0.595
     - +0.004
     - -2.19
     - 4.14 M um
     - -1.326, TNS -35.2 (lane 2 sum, from the distance broadcast)
   * - 3c
     - row C gaps only
     - -0.062
     - +0.004
     - -8.11
     - 4.32 M um
     - stopped
   * - 3d
     - 3b, slew margin at global route only
     - -0.155
     - -0.105
     - -5.89
     - 4.13 M um
     - stopped
   * - 3e
     - 3d + distance code in the shifter
     - -0.172
     - -0.022
     - -2.36, TNS -720
     - 4.16 M um
     - -0.855, TNS -20.1 (``check_start`` through its input gate to the polarity unit), hold met
   * - 3f
     - 3e at a target density of 0.45
     - +0.004
     - 0.000
     - -1.105, TNS -163 (point register to bank stage)
     - 4.15 M um, 15 extra iterations
     - -0.910, TNS -19.1 (the same ``check_start`` path), hold met; repair estimate +0.001

Runs 3e and 3f went on to detailed routing although they missed the bar of at least 0 ns at global route. In both, the repair
met timing on its estimate, and the nets that it changed took detours when they were routed again in the incremental global
route. Run 3f's worst path runs from the register of the switched domain's input gates through ``check_start``'s gate, and that
register changes only with the switched reset asserted (below), so its paths carry no timing. The next miss at global route was
the reduction's ``best_moved`` broadcast to 360 neighbour registers.

The false path from the input gates' register
---------------------------------------------

``u_power_control.sw_inputs_enable_q`` rises at power-up on edge A, sixteen edges before the switched reset is released, and
falls at power-down on edge D + 2, an edge after the reset is asserted. Every register of ``u_sw`` that its change reaches through
the gates is therefore in reset at the next edge, or holds pipeline data that reset valid bits qualify. The constraints drop
every path from it, with that reason written above the exception. A k-induction proof on ``pmv_power_control``
(``tests/formal/inputs_gate_order.sv``, ``make prove-inputs-gate``, in CI and the own checks) shows that the switched reset is
asserted after every edge that changes the register; ``make test-prove-inputs-gate`` shows the proof failing on a controller that
releases the reset together with the gates. A first version checked the order in the bench, and sign-off's ``design`` group
refused it, since the bench then reached inside the design, and the mutant runs could not build it. Sign-off's ``exceptions``,
``constrained`` and ``sdc`` groups pass with the exception.

Run 3e: the ECO before the fix
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,408 standard cells (buffers aside), 5,623 flops
   * - detailed route
     - 0 violations after 9 stubborn-tile iterations, 3,244 mm of wire, 30 minutes; 36 nets over the antenna ratio
   * - ECO (extracted)
     - -0.839 ns, TNS -23.5, hold -0.160 before; three SRAM clocks delayed (bank 5 +0.264 ns, bank 6 +0.127, edge bank 0
       +0.039); 208 cells changed; 44,142 wires kept, 1,304 nets routed again in 589 s to 0 violations; 4 antenna nets
   * - final
     - 51% utilization (2,091,755 um\ :sup:`2` with the SRAMs)
   * - whole sign-off (8_1_eco of run 3e)
     - SIGNOFF FAIL, 23 groups pass: setup -9.438 ns (func, slow) on nets that the ECO had routed again around congestion,
       hold -0.482 ns at edge bank 0 ``A_DIN``, capacitance and slew over, clock-pin slew 290 ps at typical, 4 antenna nets;
       TopMetal1 clean in the router's check and in TM1.b; LVS clean

The ECO of run 3e repaired antennas on the global routes after taking every wire up, and so judged every net on its guide.
Each net that took a diode was routed again in an incremental global route that was already full: 120 diodes over four
iterations, and among the 1,304 nets routed again, nets of 40 to 120 um took guides of 1.5 to 1.7 mm (four checked on the worst
path). The extracted setup went from -0.839 ns before the ECO to -9.438 ns after it. The ECO now repairs antennas on the routed
wires only, before the timing repair.

Stages of run 3f
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,408 standard cells (buffers aside), 5,623 flops (run 3e's)
   * - global route
     - no overflow after 15 extra iterations, 4.15 million um; -0.910 ns, TNS -19.1 after repair, hold met, antennas 3 to 0
   * - detailed route
     - 0 violations, 3,294 mm of wire, 13 minutes at 10 threads; 42 nets over the antenna ratio
   * - ECO (extracted, with the false path)
     - -0.613 ns (``best_moved`` to the neighbour registers), TNS -6.07, hold +0.038 before; no SRAM clock delayed; 77 diodes;
       repair estimate +0.080 ns; 124 cells changed; 45,309 wires kept, 127 nets routed again in 193 s to 0 violations;
       10 antenna nets left
   * - ECO round 2 (extracted)
     - -0.718 ns (``final_phase`` to the reduction tree's first level), TNS -4.84, hold +0.053 before; 23 cells changed;
       45,429 wires kept, 27 nets routed again in 151 s to 0 violations; 1 antenna net left
   * - final
     - 51.38% utilization by the own check (44,966 standard cells, 753,495 um\ :sup:`2`, and the SRAMs over the core)

A third round, run by hand on round 2's routes with the same script (3 threads, not in the chain), changed 16 cells, routed 14
nets in 438 s to 0 violations and 0 antenna nets, and left -0.05 ns, TNS -0.11 ns on its own extraction. Each round's repair
met +0.062 ns on its estimate and lost 0.11 to 0.15 ns when its changed nets were routed, so the ECO's setup margin of 0.05 ns
is short of that drift; it was not changed in this pass.

Sign-off of run 3f
------------------

``signoff run signoff/wrasse_pmv.toml --record`` on the final database after the second ECO round (10 cores, 50 minutes), with
its figures in ``runs/signoff.csv``: SIGNOFF FAIL with 24 groups passing. The routing, drc and electrical groups failed only on
rows of ``signoff/pending`` under which nothing failed any more (TopMetal1 spacing, TM1.b and the edge bank's slew); those rows
are removed. Hold +0.052 ns worst, static drop 0.73% worst rail (VSS), power 112.7 mW on the workload at the typical corner.
The run used the first form of the input gates' false path (from the register alone), which also dropped the register's scan
path into ``u_power_control.count[2]``; the form that the recording commit holds goes through the gates only, and a rerun of the
slack, constrained, exceptions, sdc and electrical groups with it gave the same setup miss (-0.083 ns at 5 of 12,479 endpoints, the scan path now timed) and passed the other four groups.


::

   OPEN  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.082979 ns (at least 0), u_sw.u_reduction.final_phase$_DFFE_PN0P_/Q to
           u_sw.u_reduction.level[1].score[128]$_DFF_P_/D; 5 of 12478 endpoints miss, by 0.2095 ns in all
   OPEN  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_sw.u_reduction.level[2].score[89] on Metal2 at u_sw._8405_/B2
           (ratio 229.11, at most 200.00)
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/rule/TM1.b: nothing fails under the pending row wrasse_pmv:drc:rule/TM1.b: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass, round 1
     - Third pass, run 3f
   * - setup, func, slow corner
     - -0.225 ns, 8 endpoints, TNS -0.647 ns
     - -0.083 ns, 5 endpoints, TNS -0.210 ns
   * - hold, every mode and corner
     - +0.026 ns worst
     - met
   * - slew, capacitance
     - 6 slew pins over (edge bank 1 ``A_BM``)
     - none over
   * - antenna
     - 10 nets, worst 394
     - 1 net, 229
   * - routing (router's check), DRC
     - 4 TopMetal1 spacing errors; TM1.b 3
     - clean; 0 in the kit deck's 862 rules
   * - LVS
     - clean
     - clean
   * - SRAM clock lead, slow corner
     - -0.46 to +0.30 ns
     - -0.045 to +0.322 ns
   * - rail-cut simulation
     - fails on ``clk_sw`` after the gates closed
     - passes
   * - utilization
     - 51.85%
     - 51.38%

The window banks are on no failing path: their inputs keep 0.39 to 2.64 ns of setup slack on the extracted routes before the
ECO. The worst path now starts at the reduction's ``final_phase`` register, whose buffer tree to the tree's input selects takes
3.7 ns at the slow corner; it is a broadcast like the distance's was, and its cause is in the RTL.

Own checks on run 3f (``make -k own-checks``, 2 threads): ``prove-inputs-gate`` passes (k-induction), ``scan-shift`` passes,
``four-state-rtl``, ``four-state-netlist``, ``powered-off`` and the rail cut pass (input gates and every net into the switched
domain at 0 39.6 ns after the fall), ``check-regions-final`` passes, ``check-utilization`` passes at 51.38%, ``check-tm2``
finds no TopMetal2, ``report-ir`` reports, and ``report-clocks`` fails on window banks 0, 1 and 6, clocked 0.037, 0.001 and
0.045 ns after the switched registers' mean. ``make views`` and ``make check-views`` pass on the final database: the GDS has 234
cells under the top cell ``wrasse_pmv`` and no TopMetal2, the LEF's 219 signal pins and its taps match the database, and each of
the six Liberty models agrees with flat timing within 0.010 ns.

The stricter copy of the kit's antenna deck, which counts no driver that only a higher metal joins, ran on run 3f's GDS as a
report (KLayout, 8 minutes). It marks two gates, each at both of its marker edges and on every layer above: one at (1909.6,
576.7) um with a Metal2 ratio of 229, the net that sign-off lists, and one at (2046.0, 1028.7) um, below edge bank 1, with a
cumulative ratio of 204.7 over Metal1 to Metal4, which lies within the 220 that the closing notes let stand.

Not run in this pass: ``test-layout-checks`` and ``test-check-views`` on run 3f's database (their bad inputs were shown
failing on the second pass's database).

Open after this pass
--------------------

- Setup -0.083 ns at the reduction's ``final_phase`` broadcast: a register a cycle earlier, or copies for groups of lanes.
- One antenna net, and the ECO's setup margin, which is short of the 0.11 to 0.15 ns that a round loses when its nets are routed.
- The SRAM clock lead of window banks 0, 1 and 6, which the tree leaves after the registers and no stage moves earlier.
- The placement's gathering at the core's centre and the detours of every incremental global route there.
