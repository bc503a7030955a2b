Wrasse-PMV design review
========================

Each row below is a fault of the block's architecture, shown by a concrete case that fails, with the fix that the Wrasse-PMV
specification and the Wrasse-PMV interface document now make and the test or run that covers it. R1 to R11 are the findings of
the review of the architecture before design work. S1 to S6 were found on a second reading of it. T1 to T5 come from the review
of the bank stage and the earlier stop of the switched clock, two changes made after the RTL freeze for a routed setup miss and for
R3. T6 comes from the review of the reduction's registered leaf selects, made for the third pass's setup miss. U1 to U3 come from
the review of revision 2, the engineering change that makes ``STATUS.OVERRUN`` write-one-to-clear.

Tests are named as testbench runs (bench, selected with ``+test=NAME``), cases of the reference model (model), flow scripts, and
records in ``runs/``. The bench runs are the twelve of ``design.json``. Results on the routed design are in ``runs/sixth_pass.rst`` (release run 6).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a power-up the template and feature banks hold unknown data, and a reload of 2,560 words outlasts a window, so the
       first window was scored on half-loaded tables and still left checked. A power-down in the middle of the search also left
       checked = 1, with clamped zero scores.
     - high
     - ``CTRL.TABLES_LOADED``, set by software after a reload and cleared by hardware at every switched reset and isolation. A
       window is checked only if the bit is set at its first beat and the switched domain stays on and out of reset until its
       results reach the output stage.
     - bench ``power``: windows after a power-up before and after ``TABLES_LOADED``, power-down during the search and during
       polarity, each expecting checked = 0 with the coarse rotation at cycle 6,400
   * - R2
     - With toggle handshakes, a pixel reset alone or a clamp to 0 made the acknowledge equal the request. A write that never
       happened completed OKAY, a read returned clamped zeros with OKAY, and an AHB reset alone replayed an old access.
     - high
     - Four-phase level handshakes with idle 0 on both wires, completed only by an acknowledge of 1. The pixel domain's reset
       and the switched domain's state reach ``clk_ahb`` through level synchronizers from AON registers, and a pending access
       ends with ERROR when either shows reset or off. The configuration enters the pixel domain only at a window's first beat.
     - bench ``reset_sweep``: each reset alone and both together started in every ``clk_ahb`` cycle of a template read and
       write; ``reset_pix``, ``reset_ahb`` and ``reset_min``: an access in the first cycle after each reset, expecting ERROR or
       the right data and no access that was not asked for
   * - R3
     - Isolation was to close at once when ``pwr_sw_ack`` falls, but the acknowledge is synchronized, so the clamps closed 16 to
       24 ns later and let X from the collapsing domain into the AHB acknowledge synchronizer, which left ``ahb_hreadyout``
       unknown.
     - high
     - Isolation closes on the third ``clk_pix`` edge after the fall, and the board keeps ``VDD_SW`` in range for at least
       100 ns after it drops ``pwr_sw_ack``. The window leaves unchecked.
     - powered-off four-state simulation of the final netlist: rail cut without a request, every cell in ``sw`` X from 100 ns
       after the fall, no X on any output (``make powered-off``, passing on run 3f of the third pass since the switched clock
       stops with the switched reset at D + 1, an edge before the input gates close). Bench ``rail``: the same cut during a
       check, verdict unchecked and on time.
   * - R4
     - With every AHB input registered at its pin, the response in the first data-phase cycle came from the cycle before. An
       IDLE transfer got a wait state or a read completed before its data, and the two-cycle ERROR could not start in time.
     - high
     - The slave samples ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite`` and the decoded address region straight
       into its ``ahb_hreadyout`` and ``ahb_hresp`` registers. Outputs stay registered, and the decode has about 4.9 ns.
     - bench ``ahb``: IDLE and BUSY with zero-wait OKAY, back-to-back reads and writes, refused accesses with the two-cycle
       ERROR. Sign-off timing on the AHB inputs at the slow corner.
   * - R5
     - TopMetal1 trunks 40 um wide break Slt.c.TM1 (no TopMetal1 wider than 30 um without slits) along their whole length.
     - high
     - Each trunk is two 19 um lines 2 um apart, which costs about 0.2 mV of drop against one 40 um line. Metal5 straps stay
       under 30 um.
     - the grid script ``flow/pdn.tcl``. Sign-off DRC with the kit's extra rules on the full layout, which passes.
   * - R6
     - The bank interleave is right only for band starts 0 to 144 and rows 0 to 127. A point at dx = +90 put the first pixels
       of the next row into lanes 22 to 31, dx = -90 read row y - 1, and dy = +62 with a row offset of +4 wrapped to row 2.
     - medium
     - An in-window mask with one bit a lane, decoded in the shifter from the band start that the address stage computes and
       carries with the band. A masked lane scores 0.
       Feature points stay inside the window after their quarter turns.
     - model ``edges``. Bench ``cases``: points at and beyond every window edge, and dx and dy at -128 and +127.
   * - R7
     - A polarity hypothesis sums up to 32 x 31 = 992, so an 8-bit margin of 792 read as 24 and a clear part looked ambiguous.
     - medium
     - 10-bit hypothesis sums, a verdict margin saturated at 255 and the ambiguous flag taken from the full difference.
     - model ``basic`` (a margin over 255) and ``tie``. Bench ``cases``.
   * - R8
     - A runner-up taken over all candidates is the winner's neighbour on every clean part (3,968 against 3,950 one lane over),
       so it tells nothing.
     - medium
     - The runner-up is the best candidate outside the winner's neighbourhood: another rotation, or a row more than 1 away, or
       a column more than 2 away.
     - model ``runner``: a part with a second match in another rotation and one at a displaced position. Bench ``cases``.
   * - R9
     - Clock, repair and hold buffers belong to no region. A ``scan_en`` buffer placed in ``sw`` that drives AON flops loses
       power in ``func_off``, and a simulation that forces only the outputs of ``u_sw`` does not see it.
     - medium
     - New buffers join the region of their loads before every detailed placement, a net with loads in both domains is
       buffered as one branch a domain, a script checks every placed cell's region against its supply, and the four-state
       simulation forces X on every cell placed in ``sw``.
     - ``check_regions`` on every placed database, which must be seen to fail once on a misplaced buffer. The powered-off
       four-state simulation of the final netlist (``make powered-off``), which passes.
   * - R10
     - Reading each template word once for its two points left the odd point 8 cycles from its read to its accumulate, one over
       the limit of 7.
     - medium
     - The template bank is read every search cycle and the point is selected by its index.
     - an assertion in ``pmv_switched`` on the distance from template read to accumulate, checked in every bench run. The
       search pipeline table of the specification.
   * - R11
     - An SRAM clock advance of 0.5 ns helps ``A_DOUT`` (0.7 ns of slack) and the input hold (0.85 ns for the address, 1.07 ns
       for data and mask at the slow corner) but takes 0.5 ns from the address path, which has only 0.7 to 1.0 ns.
     - medium
     - An advance of about 0.3 ns, bounded by the address path's slack, and delay cells for the hold that remains. The bank
       stage (T1) leaves the window banks' address path the compares and the wire alone.
     - placed timing at the slow corner in ``runs/trial_place.rst``; routed SRAM clock arrival at every corner by
       ``make report-clocks``, which fails on a lead outside 0 to 0.45 ns at the slow corner. Run 3f reads -0.045 to +0.322 ns,
       with window banks 0, 1 and 6 up to 0.045 ns after the registers (open)
   * - S1
     - Software reloaded the tables while a window was arriving. The window was scored partly on the old and partly on the new
       template and still left checked.
     - high
     - Every template or feature write that ends with OKAY clears ``TABLES_LOADED`` and marks the window in progress, if any,
       as unchecked.
     - bench ``config``: a table write during a window leaves it unchecked and clears ``TABLES_LOADED``; ``workload``: a reload
       during a window of the sustained run
   * - S2
     - A buffer between an output of ``u_sw`` and its clamp joined the region of its load, ``aon``. With the rail off its input
       floated and it drew static current.
     - medium
     - Buffers on a net driven from ``u_sw`` stay in ``sw``, and the region check fails on a net from ``sw`` that reaches an
       ``aon`` cell other than a clamp.
     - ``check_regions`` on every placed database
   * - S3
     - Always-on drivers at 1 fed the cut rail through the protection and antenna diodes of the switched cells that they drive.
     - high
     - Every input of ``u_sw`` is gated to 0 on the AON side while the domain is off, with the switched clock and reset resting
       at 0.
     - powered-off four-state simulation, in which every net into ``u_sw`` must read 0 while the domain is off
       (``make powered-off``, which passes with the domain off from reset)
   * - S4
     - A window sent just after a pixel reset got no verdict, and a head that waits for each verdict stopped.
     - high
     - Every end mark received out of reset is answered after 6,400 cycles, unless it meets the condition for an overrun
       (interface, Verdict), a beat before a start mark opens a window that is already in error, and the sender abandons the
       verdicts it awaits at a pixel reset.
     - bench ``pixel_errors``: beats before a start mark and end marks without a start; ``reset_pix``: a window in the first
       cycle after the pixel domain leaves reset, and end marks during and after the reset
   * - S5
     - An AHB write in the cycles after the pin release of ``rst_ahb_n``, while the slave was still in reset, completed OKAY and
       was lost.
     - high
     - While the slave is in reset ``ahb_hreadyout`` is 0 with OKAY, and the two cycles after the release give the two-cycle
       ERROR, so that a transfer caught by the reset ends legally. The block must be selected for no address phase at the
       third or fourth rising ``clk_ahb`` edge after ``rst_ahb_n`` rises. A transfer whose address phase is sampled at the
       fifth edge or later is served normally.
     - bench ``reset_ahb``: an IDLE and a register write caught by the reset end with ERROR and no effect, and a register
       write whose address phase is sampled at the fifth edge is served, with the reads behind it; ``reset_sweep``
   * - S6
     - A template or feature read that met the closing of isolation could return clamped zeros with OKAY.
     - high
     - Read data is captured in always-on registers without reset before an always-on acknowledge rises, and the request's
       address and data stay in registers without reset until the handshake is idle.
     - bench ``reset_sweep`` and ``reset_min``: reads caught by each reset, expecting the stored word or ERROR; ``rail``:
       accesses around a power-down and a board fault. A read swept over every cycle of a power-down is not in the bench yet.
   * - T1
     - The address stage drove the add, the twelve bank compares and up to 1,300 um of wire to the farthest window bank in one
       cycle: -0.225 ns at bank 10 ``A_MEN`` after routing, and -0.030 ns already at the trial placement.
     - high
     - A bank stage at edge 2 registers the band start, row and row test; each bank decodes its enable and address from it in
       the next cycle. The lane's score register goes and the score is summed in the accumulate cycle, so a point still takes
       7 cycles from template read to accumulate. One copy of the stage serves all banks, so the wire to the far banks stays in
       the second cycle with the compares; it has several nanoseconds there.
     - bench, 16 of 16 runs, latency 6,400 and 5,760 search cycles; ``read_to_accumulate`` assertion in every run; coverage and
       mutants; third pass, run 3f: the window banks' inputs keep 0.39 to 2.64 ns of setup slack on the extracted routes before the ECO and no
       window bank is on a failing path (``runs/third_pass.rst``)
   * - T2
     - With the bank stage, the row bits reach the window banks' ``A_ADDR`` through the write mux alone, so the address hold of
       0.85 ns at the slow corner (without a lead) must come from delay cells.
     - low
     - Hold repair at both corners in the flow, with the planned SRAM clock lead taking 0.3 ns off the hold.
     - sign-off of run 3f and of release runs 4, 5 and 6: hold met in every mode and corner, SRAM inputs included (+0.050 ns
       worst in run 6, ``runs/sixth_pass.rst``)
   * - T3
     - The lane's score (6-bit add, two compares, a shift) and its 12-bit accumulate now share a cycle, after the broadcast of
       the point's distance and weight to every lane. Logic alone is 5.06 ns at the slow corner.
     - medium
     - The distance add moves into the shifter's second stage, where each lane's pixel is selected, and the lane pixel register
       holds the distance code, without a register more (d55bbe9).
     - bench, coverage and mutants at d55bbe9; sign-off of run 3f: no lane path among the setup misses; sign-off of release
       run 6: setup met, +0.163 ns
   * - T4
     - The rail-cut simulation checks every input of ``u_sw`` at 40.0 ns after the acknowledge falls, and the input gates close
       at the fifth edge, 39.5 ns plus the controller's output delay, so the check passes by about 0.4 ns.
     - low
     - None: the bound is the specification's, and the board holds ``VDD_SW`` for 100 ns. The margin is listed as a weakness of
       the test.
     - ``make powered-off`` (rail cut) on the final netlists of run 3f and of release runs 4, 5 and 6: passes, the input
       gates closed 39.6 ns after the fall
   * - T5
     - The board-fault table gave ``POWER_FAULT`` at the sixth edge after the fall, while the controller sets it with the closing
       of isolation at the third.
     - low
     - The table now names the flag on the third edge, and the integration notes say that ``STATUS.POWER_FAULT`` reads 1 two
       to three ``clk_ahb`` cycles later.
     - bench ``rail``: board faults during a check, with ``STATUS.POWER_FAULT`` read back

   * - T6
     - The reduction broadcast ``final_phase`` to the 360 tree-leaf selects and ``best_moved`` to the 360 neighbour selects,
       each through about 3.6 ns of buffers ahead of a 12-bit compare: -0.083 ns at the first tree level after routing.
     - medium
     - Each leaf registers its own select from ``final_phase`` and ``best_lane`` a cycle later, at the edge of the last
       neighbour update and 45 cycles before the tree's result is read. The neighbour update forms both maxima ahead of the
       ``best_moved`` select. The old and new module were simulated side by side, every output compared every cycle (about 11
       million cycles at 24, 30 and 32 lanes), with no difference. One case differs that the block cannot reach: a ``pass_end`` in the
       cycle of ``check_start`` after a finished check would read the old neighbour maxima, and the first ``pass_end``
       comes 134 cycles after the start.
     - bench, coverage and mutants at a185871 and in release runs 4 (f740f8e), 5 (78cdad0) and 6 (a921593), where the
       ``cases`` run puts the best candidate at every lane and the mutant of a leaf select is killed; sign-off of release run 6:
       setup +0.163 ns at the slow corner (``runs/sixth_pass.rst``)
   * - U1
     - The interface gives the outcome of an overrun against a clear only at the clearing edge, which cannot be seen at the
       ports. That edge comes 36 to 47 ns after the write's data phase ends, so an end mark left unanswered in between is
       cleared although it arrived after the write had completed with OKAY. A testbench cannot tell this case from a lost
       overrun, and "no overrun is lost" does not hold for software that reads after its own write.
     - medium
     - A row in "Where requests meet" of the interface, stated at the ports. An unanswered end mark that the pins sample
       before the write's data phase ends is cleared with it. One sampled after the read window ends (cycle 16, or 30 with an
       earlier clear in flight) sets ``OVERRUN`` again. For one in between the order is free. The sentence on lost overruns
       now speaks of an overrun after the clearing edge.
     - bench (``tb/overrun_clear.svh``): ``pixel_errors`` sweeps one unanswered end mark from four edges before to 20
       edges after the write at four clock phases and sees both outcomes, and ``ahb`` clears during a check; the unit test
       ``make unit-overrun-clear`` shows the set winning at the clearing edge and fails on a stage whose clear wins
       (``make test-unit-overrun-clear``)
   * - U2
     - The interface gives two rules for register reads. Under the register table a read returns the value at the end of the
       address phase, and in the ``OVERRUN`` paragraphs the value in the read's wait state. For a ``STATUS`` read pipelined
       behind a write of 1 to bit 4, the first rule gives the 1 from before the write, because the write commits in the
       read's wait state, while the RTL returns 0.
     - low
     - The register table states one rule, that a read returns the value in its wait state, the first cycle of its data
       phase, which already includes a register write whose data phase ended as that cycle began. The ``OVERRUN`` paragraphs
       then refer to it.
     - bench: ``ahb`` and ``pixel_errors`` read ``STATUS`` directly behind each write and in the window after
       it
   * - U3
     - Every ``clk_pix`` edge in this row is counted from the edge at which the pixel domain leaves reset after ``rst_pix_n``.
       The specification gave the answer to a clear request that still stands after ``rst_pix_n`` at "the second or third
       ``clk_pix`` edge after the release", without naming the event. The RTL answers at the third edge. With a pulse shorter
       than the minimum of 64 ns, an acknowledge that the register block caught just before the reset ends the round, the
       next write's round is then completed by the repeated answer to the old request, and that write's own clearing edge
       comes after ``OVERRUN`` reads from its synchronizer again, at the seventh edge at the latest.
     - low
     - The output stage is reset by the same pulse, so with a beat on every edge the earliest ``OVERRUN`` set is at the
       seventh edge, and the set wins there. A pixel reset clears ``OVERRUN`` itself, so ``pmv_registers`` drops a queued
       clear, and queues no new write of 1, while its synchronized ``PIX_READY`` is 0. The round in flight is the only clear
       that outlasts the reset, and its clearing edge comes no later than that earliest set. An end mark left unanswered
       after the pixel domain leaves reset sets ``OVERRUN``, which reads 1 once the handshake is idle, within the bound that
       the interface gives for a handshake that ``rst_pix_n`` holds (``STATUS``). The specification is to give the third
       edge for a reset of at least the minimum length and the seventh at the latest for a shorter pulse, with that reason,
       and the interface adds that the answer comes unless its acknowledge was seen first.
     - bench: ``reset_pix`` asserts ``rst_pix_n`` at points from the write's data phase to 11 ``clk_ahb`` cycles after it,
       with and without end marks right after the pixel domain leaves reset, and ``reset_sweep`` puts each reset in each of
       ``clk_ahb`` cycles 0 to 18 of a clear. ``reset_pix`` also holds ``rst_pix_n`` for 300 ns and 1 us behind two writes
       of 1 back to back and requires ``OVERRUN`` at 1 after five one-beat windows from the first edge after the pixel
       domain leaves reset. ``make unit-registers`` tests the register block alone, with the pixel side held in reset for
       30 and 100 cycles behind two clears

The model's ``random`` and ``coarse_wrap`` cases cover the search in general and the wrap of the searched rotations modulo 16 (a
coarse rotation of 0 searched over rotations 14 to 2), and answer no single row. The review also recomputed and found sound the
window capacity and write mapping, the 48-pixel read for band starts 0 to 144, the 9-bank enable, the template and feature address
maps, the 12-bit accumulator, the 15-bit histogram bins, the verdict layout, the latency table and the 5,760 search cycles, the
macro areas and row widths, the pin counts per edge, the SRAM access and hold figures, the port budgets, the IR budget (about 14.5
mV of 19.2 mV on ``VDD_SW``) and the TopMetal1 track count over row A. Channel 1's horizontal routing was not shown to fail and is
to be judged at the first global route.

For revision 2 the following cases were worked through its RTL with both clock orders and with each synchronizer
resolving an edge early or late, and they match the documents:

- an overrun one edge before the clearing edge is cleared, and one at that edge or one edge after it is kept;
- each reset alone, asserted before the request rises, before the pixel side sees it, after the clearing edge before the
  acknowledge is seen and while the request falls, and a ``STATUS`` write in the first cycle after each release;
- a clear while ``CHECK_BUSY`` is 1, which reaches the ``OVERRUN`` flip-flop alone;
- writes of 1 while a clear is in flight, and a read pipelined behind the write, which reads 0;
- the zero-wait OKAY of a ``STATUS`` write;
- idle level 0, both resets reading as idle and the link guard on the clear's handshake;
- the clear's logic in ``pmv_registers``, ``pmv_pixel_bridge`` and ``pmv_output_stage``, all in ``PD_AON``, so that a clear
  works with ``VDD_SW`` off.

The read window ended by cycle 12, by cycle 13 right after an AHB reset while the link guard holds the request, and by cycle 21
with an earlier clear in flight, within the 16 and 30 cycles of the interface. When the window ends, the synchronized flag holds
a sample taken at least five ``clk_ahb`` edges after the clearing edge. A clear in flight at an AHB reset of the minimum length
took effect before the register block left reset, or not at all. These figures come from a unit-level simulation of the AHB
slave, register block, pixel bridge, input stage and output stage, with random clock phases, synchronizers that resolve a late
input either way and resets at the minimum length and shorter. It ran about a million writes without a lost overrun, a stale
read or a deadlock. That simulation is not part of the repository. The bench covers these cases from the ports, as
the rows above name.
