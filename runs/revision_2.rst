Revision 2 on release 1.2
=========================

Revision 2 makes ``STATUS.OVERRUN`` write-one-to-clear and reads ``ID`` as 0x504D5602. It is an engineering change on release
1.2's routed database: the RTL and the testbenches change as patches in ``eco/`` that make applies to a copy, and the layout
changes by a scripted stage (``eco/apply.tcl``) on ``build/flow/9_final.odb``, with no new floorplan, placement or clock tree.
Release 1.2 itself is built and signed off as before. The record covers the trials of the stage, which ran from the commits
990c665 to eca3021 on release 1.2's database of release run 6, and the sign-off of the last one, trial g at commit eca3021.

Netlist difference
------------------

``make eco-diff`` synthesizes nothing new. It flattens the frozen synthesis and the patched one (``make eco-synth``, the netlist
that sign-off's ``equiv`` compares with), cuts the SRAMs and the clock gate out, and proves each register's next state equal
from equal states (Yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct``)::

    eco diff: 5682 registers in the frozen netlist, 5689 in the patched one
    eco diff: 100174 equivalence points, 9 registers whose next state changes:
      changed u_ahb_slave.ahb_hrdata[0]
      changed u_ahb_slave.ahb_hrdata[1]
      changed u_ahb_slave.ahb_hrdata[4]
      changed u_ahb_slave.ahb_hreadyout
      changed u_ahb_slave.ahb_hresp
      changed u_ahb_slave.error_first
      changed u_ahb_slave.read_wait
      changed u_ahb_slave.write_accept
      changed u_output_stage.overrun
      added   u_pixel_bridge.overrun_clear_acknowledge
      added   u_pixel_bridge.u_overrun_clear_request_sync.data_out
      added   u_pixel_bridge.u_overrun_clear_request_sync.stage1
      added   u_registers.overrun_clear_queued
      added   u_registers.overrun_clear_request
      added   u_registers.u_overrun_clear_acknowledge_sync.data_out
      added   u_registers.u_overrun_clear_acknowledge_sync.stage1
    eco diff: PASS

The stage checks its patch against these two lists and stops on any difference (``check_patch_against_diff``, seen failing on
a list with one register left out, ``make test-eco-diff``, which also feeds the report an unparsed point and a status without
its counts).

The patch
---------

Each changed register keeps its cell, and one rectifying gate between its old next-state net and its D pin makes the new
function, so no start cell is removed. A write to ``STATUS`` is decoded from the address-phase pins as the slave decodes a
refusal (nine gates) and turns the refusal into a register write: ``ahb_hreadyout`` and ``write_accept`` take an OR,
``ahb_hresp`` and ``read_wait`` an AND with the inverse, and ``error_first`` holds. ``ahb_hrdata`` bits 0 and 1 take an XOR with
a read of ``ID``, bit 4 is masked while the clear is busy, and ``overrun`` clears unless an end mark meets the full queue at the
same edge. The seven new registers take the names that the patched synthesis gives them, with their next-state logic.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cells added
     - Count
   * - ``sg13g2_sdfrbpq_1`` (new registers, scan flops)
     - 7
   * - ``sg13g2_nor2b_1``, ``nor2_1``, ``nor3_1``, ``nor4_1``
     - 10, 2, 2, 5
   * - ``sg13g2_and2_1``, ``and3_1``, ``and4_1``, ``or2_1``, ``or4_1``
     - 2, 4, 4, 4, 1
   * - ``sg13g2_xor2_1``, ``mux2_1``
     - 2, 1
   * - ``sg13g2_buf_16`` (a clock leaf for each clock's new registers)
     - 2
   * - total
     - 46

The four new ``clk_ahb`` registers hang on a new leaf buffer beside ``clkbuf_leaf_8_clk_ahb`` on its parent net, and the three
``clk_pix`` registers on one beside ``clkbuf_leaf_125_clk_pix_regs``, since every existing leaf nearby already drives the
fanout limit of 8. Each group shares one reset net and one scan enable net with room under that limit. The new registers are
stitched into the always-on chain of their own clock, each synchronizer's first stage ahead of its second: chain 0
(``clk_ahb``) goes from 390 to 394 registers ahead of ``u_registers.config_hold[49]``, and chain 2 (always-on ``clk_pix``) from
887 to 890 ahead of ``u_output_stage.margin_saturated[2]``.

Placement and routing
---------------------

Each new cell starts at the mean place of the cells that it joins, and a gate that feeds one register's D pin starts at that
register. It then takes a free site on the fill of the ``aon`` region: the nearest run of fill cells wide enough in a row whose
neighbourhood is at least half fill, with 15 um of distance added for each routed Metal1 or Metal2 shape over the place. Only
the fill under a new cell is taken out (96 fill cells), no start cell is moved, and the stage stops if one is. Global routing
runs incrementally for the changed nets, diodes would go on any changed net whose global route comes within 60% of the antenna
ratio (none did), and the detailed router routes the 60 changed and 46 new nets with every other routed wire put back as it was
(the release's ECO method, ``flow/eco_wires.tcl``). Trial g moved ``_02315_``, ``_02767_``, ``ahb_switched_on``,
``register_write_data[9]``, ``u_histogram.bin_count[24][13]`` and ``u_registers.verdict_count[20]``.

.. list-table:: Trials of the stage on release 1.2's database
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Trial
     - Change
     - Changed nets
     - Neighbours moved
     - Rerouted (sign-off)
     - Router
   * - a
     - nearest free sites; new gates on the port nets, which reach the pins (the port buffers' diodes counted as loads)
     - 68
     - 38
     - 152
     - 0 violations
   * - b
     - port buffers' outputs instead; rectifying gates beside their registers
     - 68
     - 60
     - 171
     - 3 antenna nets, a second route
   * - c
     - sites only where the rows around are at least half fill; diodes from the global routes before detailed routing
     - 68
     - 50
     - 164
     - 1 antenna net, a second route
   * - d
     - every unchanged net held as special wiring while the router runs
     - 68
     - 8 met
     - none
     - DRT-0218 on guides, then a crash in the access-point writer (``dbITerm::setAccessPoint``); with the held nets' pins
       taken off, 11 violations around 8 held nets, and the next pass refused those nets' guides (DRT-0218)
   * - e
     - back to kept wires; no site under routed Metal1 or Metal2 where it can be avoided (15 um a shape)
     - 68
     - 9
     - 123
     - 0 violations
   * - f
     - each clock's new registers on one reset and one scan enable net
     - 60
     - 7
     - 113
     - 0 violations
   * - g
     - the ``STATUS`` write decoded from ``ahb_haddr[3]``, not ``[2]`` (see below)
     - 60
     - 6
     - 112
     - 0 violations
   * - h
     - trial d's holding, in a session read from the DEF with the held nets' pins kept (a trial, not adopted)
     - 60
     - 8 met
     - none
     - no crash; 11 violations left after all 64 iterations (2,206 s at 4 threads)

The neighbours that the router moves lie within 25 um of the new cells, where it reaches their pins.

Trial h (a scratch build from trial g's inputs) tried the holding of trial d once more in the form that ``signoff help
closing`` (ECOs) gives for it: a session read from the DEF (``read_lef`` and
``read_def``), not from the database, every unchanged net (45,966) turned into special wiring of its shapes with its pins
kept, a global route of the 106 nets left without a wire, and a detailed route. ``eco/trials/held_from_def.sh`` runs it; it is
not part of the flow. The session from the DEF did not crash where trial d's did (the access points of pins on special nets),
but the router stayed at 11 to 12 violations from its first iteration and ended its 64 iterations with 11 (2,206 s at 4
threads). Every violation is a changed net against a held one, at eight held nets::

    Short          ahb_switched_on            eco1_clear_write_out                 Metal2
    Short          _02767_                    net23988                             Metal2
    Short          verdict_count[20]          eco1_clock_leaf_u_pixel_bridge_out   Metal2
    Metal Spacing  net20365                   eco1_u_ahb_slave_ahb_hrdata_1_next_out  Metal2
    Metal Spacing  _02312_                    net20259                             Metal2
    Metal Spacing  _05705_                    u_output_stage.count[2]              Metal2
    Metal Spacing  config_hold[32]            u_registers.score_min[8]             Metal2
    Metal Spacing  ahb_haddr[7]               net20264                             Metal2

The shorts are at pins of new cells that a held Metal2 wire passes over, and the spacing faults where a changed net reaches a
pin between held wires. To finish, the router must move these eight nets, two more than the six that the kept-wire method
moves, so holding gains nothing with the new cells where they stand; the cause is the place of those cells, which the stage
already keeps away from routed Metal1 and Metal2 where the region gives room. The stage keeps the kept-wire method.

The first whole sign-off of the change, on trial f (commit b61c158), failed ``equiv``, ``rtl`` and ``gatesim``::

    FAIL  equiv        5 of 6 items passed, 947 s
            fail registers: 5 of 5690 registers' next states differ from the synthesised netlist: u_ahb_slave.ahb_hreadyout,
            u_ahb_slave.ahb_hresp, u_ahb_slave.error_first, u_ahb_slave.read_wait, u_ahb_slave.write_accept
    FAIL  gatesim      16 of 24 items passed, 1044 s
            fail final/test=ahb,seed=3,ahb_phase_ns=0.6: ... write 0x0008 size 2 htrans 2 hsel 1: expected OKAY with no
            wait state, got ERROR after 1 wait states

The patch decoded ``STATUS`` as ``ahb_haddr[2]`` set and ``[3]`` clear, which is offset 0x04 (``CTRL``); offset 0x08 has
``ahb_haddr[3]`` set. The register index decodes of the commit and of the read were right, which is why only the five
registers of the AHB response failed. Trial g swaps the two address bits, and the sign-off below is of trial g.

Timing before and after
-----------------------

``make eco-timing`` extracts each database as the ECO rounds do and times it with the flow's constraints. On release 1.2 it
repeats sign-off's worst slacks exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2
     - Revision 2 (trial g)
   * - worst setup, slow corner
     - +0.163 ns
     - +0.163 ns
   * - worst hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - worst setup at the changed and new registers
     - +0.741 ns (``ahb_hreadyout``)
     - +0.686 ns (``read_wait``)
   * - worst hold at the changed and new registers, scan paths included
     - +0.161 ns
     - +0.161 ns

No timing repair was needed, so none ran.

Sign-off
--------

``signoff run signoff/wrasse_pmv_eco1.toml --record`` on trial g (commit eca3021), in ``func``, ``func_off`` and ``shift`` at
the slow, typical and fast corners, with release 1.2's final database as the start of ``frozen``::

    PASS  frozen       4 of 4 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  bench        16 of 16 items passed, 659 s
    PASS  gatesim      24 of 24 items passed, 1188 s
    PASS  rtl          6 of 6 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 2626 s
    SIGNOFF PASS wrasse_pmv_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (run 6)
     - Revision 2 (trial g)
   * - cells added, moved, removed, resized; nets rerouted
     - the start
     - 46, 0, 0, 0; 112 (goals at most 60, 0 and 120)
   * - setup, func and func_off, slow
     - +0.163 ns
     - +0.163 ns
   * - setup, shift, slow
     - +3.386 ns
     - +3.079 ns
   * - hold, worst mode and corner
     - +0.050 ns
     - +0.050 ns
   * - power, workload, typical
     - 116.95 mW
     - 117.06 mW
   * - static drop, worst rail
     - 0.74%
     - 0.74%
   * - utilization
     - 51.63%
     - 51.66%
   * - wire length
     - 3,218,248 um
     - 3,229,675 um
   * - mutants, over all and in control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The setup slack of ``shift`` fell by 0.31 ns and stays 3 ns clear. The ``clk_ahb`` chain now runs through the four new
registers, whose clock leaf is a new buffer. The release bars, ``signoff run --release`` as a run of its own, then gave::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wrasse_pmv_eco1: 31 passed; not applicable: rebuilt, levels, faults

so release 1.3 is trial g's database and views at eca3021.

Own checks on the change's database (``make eco-own-checks``)
--------------------------------------------------------------

``make eco-own-checks`` runs the release's own checks with every input and output folder moved to the change (the patched
RTL, its final database, netlist and GDS, and ``build/eco1``), and passed::

    scan chain 0: 394 flops, PD_AON on clk_ahb
    scan chain 2: 890 flops, PD_AON on clk_pix
    scan shift PASS
    four_state: PASS reset            (RTL and final netlist)
    four_state: PASS powered_off
    four_state: PASS rail_cut
    check_regions: PASS
    check_utilization: PASS
    check_tm2_spacing: PASS
    report_antenna: 2 gates flagged in 16 items, 0 above 220
    SRAM clock lead at the slow corner: min 0.104  mean 0.204  max 0.352 ns
    eco-own-checks: PASS

The four-state bench expects revision 2's ``ID`` through ``eco/four_state.patch``. ``make eco-views eco-check-views`` wrote
every hand-off view of the change into ``build/eco1/views`` and read each back: ``check-views: PASS, every view matches the
database``, with the Liberty arcs within 0.0001 ns of flat timing. ``make eco-unit`` and ``make test-eco-unit`` (in CI) show the
output stage's set winning at the clearing edge and failing on a stage whose clear wins, the one fault that the revision 2
bench cannot see at the ports.

A clean clone at b61c158 (trial f) with an empty build folder rebuilt release 1.2's stages to a netlist and DEF equal to
release run 6's byte for byte, and then the change to a netlist and DEF equal to the working build's trial f byte for byte,
at 8 threads. Release run 7 below then rebuilt both from one clean checkout.

Release run 7: both revisions from one clean checkout
------------------------------------------------------

A clone of commit 0cd96db, with ``build/`` a link to a new empty folder and an empty ``HOME``, ran ``make release THREADS=8``
(release run 7, 13:28 to 15:56 UTC, 2 h 28 min). Every stage ran at that commit: release 1.2's synthesis to GDS (60 min),
the change's patched copy, synthesis, netlist difference, stage, final database and GDS (15 min), then three lanes side by
side (54 min): the recorded sign-off of each configuration at 7 threads (45 min), and beside them the own checks of both
databases, the views of both and their checks; then the release bars of both side by side (18 min). Its last lines::

    SIGNOFF PASS wrasse_pmv: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wrasse_pmv_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    eco-own-checks: PASS
    check-views: PASS, every view matches the database          (release 1.2, then revision 2)
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release, record 20 of 20)
    SIGNOFF PASS wrasse_pmv_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults         (--release, record 20 of 20)
    release: PASS
    make release exit 0

Every own check of release 1.2's database passed in the same lane (make reported no failed target; the inputs-gate proof,
scan shift through every chain, four-state RTL and netlist, powered-off with the rail cut, regions, utilization 51.63%,
TM2.bR, IR report, antenna report with 0 gates above 220, clock report), and ``eco-own-checks: PASS`` on the change's
(utilization 51.66%). ``frozen``, ``equiv`` and ``rtl`` passed for ``wrasse_pmv_eco1`` (cells added 46, moved 0, nets
rerouted 112, goals 9 of 9). The runs wrote ``runs/signoff.csv`` of the clone, and it equals the committed one: every recorded
figure of both configurations came out as recorded (setup +0.163 ns, hold +0.050 ns, power 116.95 and 117.06 mW).

``lock`` was not applicable in this run: the clone stood in a folder with no lock folder beside it, so the command had nothing
to compare. The same commit, cloned beside the lock folder, gave ``PASS lock`` for both configurations (``signoff run --only
lock``) and ``LOCK PASS`` from ``signoff lock``, and there run 7b took a copy of run 7's build folder and ran ``make signoff
THREADS=8`` (16:13 to 17:15 UTC)::

    SIGNOFF PASS wrasse_pmv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS wrasse_pmv_eco1: 31 passed; not applicable: rebuilt, levels, faults
    eco-own-checks: PASS
    make signoff exit 0

with ``lock`` passed and ``record`` 20 of 20 for both, and every own check of both databases again. In the new checkout the
change's netlist difference, stage and final database ran again, since their rules then followed the dates of their scripts;
they gave the same final database byte for byte, and those rules now follow content stamps as the release's stages do
(5301fd7).

The build is the one that the working build and trial g had: release 1.2's final database, DEF and netlist equal release run
6's byte for byte, and the change's final database, DEF and netlist equal trial g's byte for byte. The GDS files differ only in
their time stamps (``strmcmp`` finds no difference in either; it fails on the two revisions' GDS against each other), the SPEF
views only in their date line, and every other view file is equal byte for byte. The synthesized netlist of the change
differs only in the source paths of its ``src`` attributes.
``make release-record`` on the two recorded sign-offs of run 7 wrote every line of the tables in ``runs/release_1.2.rst``
and ``runs/release_1.3.rst`` (worst setup and hold endpoints, power by group and domain) unchanged.

Picture
-------

.. image:: images/revision_2.png

The new cells framed in red, in the always-on rows along the north edge, where the AHB slave and the register block sit
(``make eco-image``).
