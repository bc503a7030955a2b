Revision 2 on release 1.2
=========================

Revision 2 makes ``STATUS.OVERRUN`` write-one-to-clear and reads ``ID`` as 0x504D5602. It is an engineering change on release
1.2's routed database: the RTL and the testbenches change as patches in ``eco/`` that make applies to a copy, and the layout
changes by a scripted stage (``eco/apply.tcl``) on ``build/flow/9_final.odb``, with no new floorplan, placement or clock tree.
Release 1.2 itself is built and signed off as before. The record covers the trials of the stage, which ran from the commits
990c665 to b61c158 on release 1.2's database of release run 6, and the sign-off of the last one (run e1f, commit b61c158).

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
(the release's ECO method, ``flow/eco_wires.tcl``).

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
     - GCHANGED
     - GNEIGHBOURS
     - GREROUTED
     - GROUTER

The neighbours that the router moves lie within 25 um of the new cells, where it reaches their pins.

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
     - Revision 2 (trial f)
   * - worst setup, slow corner
     - +0.163 ns
     - +0.163 ns
   * - worst hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - worst setup at the changed and new registers
     - +0.741 ns (``ahb_hreadyout``)
     - +0.678 ns (``read_wait``)
   * - worst hold at the changed and new registers, scan paths included
     - +0.161 ns
     - +0.161 ns

No timing repair was needed, so none ran.

Sign-off
--------

SIGNOFF_RESULT

Own checks on the change's database (``make eco-own-checks``)
--------------------------------------------------------------

OWN_CHECKS_RESULT

Picture
-------

.. image:: images/revision_2.png

The new cells framed in red, in the always-on rows along the north edge, where the AHB slave and the register block sit
(``make eco-image``).
