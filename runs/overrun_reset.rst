Change 2: the queued OVERRUN clear across a pixel reset
=======================================================

Run 8's design dropped an overrun that came after a long pixel reset. Two writes of 1 to ``STATUS.OVERRUN`` back to back
queue the second clear behind the first. When ``rst_pix_n`` is asserted right after them, the pixel side holds the first
round until it leaves reset and answers it at the third ``clk_pix`` edge after that, and only then does the queued round start.
Its clearing edge came 7 to 14 ``clk_pix`` edges after the release, whatever the reset's length, and cleared the overrun of
an end mark left unanswered there, although the reset had already cleared ``OVERRUN`` and the mark came long after the
read window. The new bench test (``queued_clear_across_long_reset`` in the ``reset_pix`` run) shows it on the frozen RTL::

    BENCH FAIL [865746.9 ns, pix edge 108218, ahb edge 86574] queued clear across a 300 ns pixel reset: OVERRUN reads 0
    (STATUS 0x03) 2000 ns after an end mark left unanswered in clk_ahb cycle 36 after the last write of 1, past the read
    window of 30 cycles

and the same at 1 us in cycle 106.

The mend is in ``pmv_registers``: the queued clear is dropped, and a write of 1 is not queued, while the synchronized
``PIX_READY`` and ``OVERRUN`` both read 0. The reset has then cleared ``OVERRUN`` itself, and an overrun is set six ``clk_pix``
edges after ``PIX_READY`` rises at the earliest, so a dropped clear leaves no overrun from before its write. The first form of
the mend waited for ``PIX_READY`` alone. The two bits reach ``clk_ahb`` through one synchronizer but can resolve one edge
apart, and a write in that edge would then have left the clear idle while ``OVERRUN`` still read the 1 from before the reset,
so a read behind the write could return it. Waiting for both keeps the clear busy for that edge.

The other requests that ``clk_ahb`` sends into the pixel domain were read in the RTL for the same fault, and none has it. The
configuration set is sent again after every pixel reset, because the reset restores the defaults and so has not done that
work. A template or feature access that is waiting when ``PIX_READY`` falls ends with ERROR (``memory_lost`` in
``pmv_ahb_slave``). Its request level stands until it is answered, and the pixel side answers it after the reset with a
refusal, since the reset has turned the switched domain off, so no memory is touched for it. ``CTRL.POWER_ON`` and ``TABLES_LOADED`` are levels, not requests.

The block was laid out and signed off (run 8), and the mend adds two gates to one register's next state, so it is made as an
engineering change on run 8's final database (``build/flow/9_final.odb``). ``rtl/``, ``tb/`` and the flow keep the frozen
design, the RTL and bench changes are the patches in ``eco/overrun_reset/``, and ``make`` applies them to a copy
(``mk/eco.mk``). The change has its own sign-off configuration, ``signoff/wrasse_pmv_eco2.toml``, with the frozen start and its
goals.

.. image:: images/overrun_reset_detail.png

Netlist difference
------------------

``make eco-diff`` synthesizes the patched copy as the frozen design was synthesized and proves each register's next state
equal from equal states::

    eco diff: 5813 registers in the frozen netlist, 5813 in the patched one
    eco diff: 101704 equivalence points, 1 registers whose next state changes:
      changed u_registers.overrun_clear_queued
    eco diff: PASS

The first comparison failed with two registers removed, ``_29771_`` and ``_30048_``. Both are ``sg13g2_dlygate4sd2_1`` cells
that the frozen synthesis put on two histogram paths, and the report's pattern took every ``sg13g2_dl*`` cell for a latch. It
now takes ``sg13g2_dlh*`` and ``sg13g2_dll*`` only. ``make test-eco-diff`` shows the patch check failing on a difference without
the register and on one with a register that the patch does not add, and the report failing on an unparsed point and on a
status without its counts.

The patch
---------

``eco/overrun_reset/patch.tcl`` puts an ``sg13g2_or2_1`` (``eco2_clear_kept``) on the two synchronizer outputs
``u_registers.u_status_sync.data_out[0]`` and ``[4]``, and an ``sg13g2_and2_1`` between the old next-state net of
``u_registers.overrun_clear_queued`` and its D pin. It shares the procedures of the first change (``eco/procs.tcl``) and runs
in its stage script (``eco/apply.tcl``). Each gate takes the nearest run of fill in the ``aon`` region whose rows around it are
at least half fill::

    ECO: 2 cells added, 0 of them registers
    ECO: 2 new cells put on fill, 4 fill cells taken out
    ECO: kept wires of 47089 nets put back, 3 changed or removed nets left to route
    ECO: detailed route took 238 s

The detailed router routed the two new nets and the three nets that gained or lost a pin with every other wire kept, with one
violation after its first pass and none after its second. The antenna check found no net. The stage took 446 s at 8 threads.

Timing on the flow's own extraction (``make eco-timing``), setup at the slow corner and hold at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Change 2
   * - worst setup
     - +0.155
     - +0.155
   * - worst hold
     - +0.043
     - +0.043
   * - ``u_registers.overrun_clear_queued``, setup at D
     - +7.094
     - +6.962
   * - ``u_registers.overrun_clear_queued``, hold at D
     - +0.265
     - +0.309

Sign-off
--------

``make signoff-eco THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record SIGNOFF_ALSO="eco-views eco-check-views"`` ran at
7764177 on this database from 07:15 to 08:29 UTC, with the change's own checks and views beside it::

    PASS  frozen       4 of 4 items passed, 250 s
    PASS  bench        16 of 16 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 4369 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS wrasse_pmv_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of pins, pin order, outline or placement. Its figures and the goals: 2 cells added (at most
6), 0 moved, removed or resized, and 5 nets rerouted (at most 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (``wrasse_pmv``, 197e01b)
     - Change 2 (``wrasse_pmv_eco2``, 7764177)
   * - setup, slow: func, func_off, shift (ns)
     - +0.155, +0.156, +3.617
     - +0.155, +0.156, +3.616
   * - hold, worst (ns)
     - +0.047
     - +0.047
   * - static drop, worst rail
     - 0.73% (VSS)
     - 0.73% (VSS)
   * - power, workload, typical (mW)
     - 118.06
     - 118.06
   * - utilization
     - 51.80%
     - 51.80%
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (925 of 925), 100% (393 of 393)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, the same three survivors

Own checks of the change (``eco-own-checks``): scan shift through 8 chains (5,813 flops), four-state RTL and netlist,
powered-off with the rail cut, regions, utilization (51.80%), TM2.bR, IR report, the stricter antenna deck (0 gates flagged) and
the clock report (every SRAM clock leads by 0.024 to 0.318 ns at the slow corner, as in run 8) passed, and ``eco-check-views``
passed on the change's views.

The release bars, ``signoff run signoff/wrasse_pmv_eco2.toml --release`` at 9181104 on the same database, gave ``SIGNOFF PASS
wrasse_pmv_eco2: 31 passed`` with the record (20 of 20) included, which makes release 1.4 (its release record is
``runs/release_1.4.rst``).

Not covered: the bench does not reach the edge in which the two synchronized bits differ, so a fault that drops the queued
clear on ``PIX_READY`` alone passes every run. The new test runs in ``reset_pix`` at one seed, with one drawn reset delay for
each of the two lengths. The frozen design's sign-off was not run again: its database is run 8's, unchanged, and its recorded
sign-off is run 8's at 197e01b.
