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
``PIX_READY`` reads 0. The reset has then cleared ``OVERRUN`` itself, and an overrun is set six ``clk_pix`` edges after
``PIX_READY`` rises at the earliest, so a dropped clear leaves no overrun from before its write. ``PIX_READY`` and ``OVERRUN``
are reset together and reach ``clk_ahb`` through one synchronizer, at most one edge apart, and a write masks the read in its
own cycle, so no read after a dropped write returns the 1 from before the reset. The unit test ``make unit-registers``
(``eco/overrun_reset/tests/registers_tb.sv``) drives the register block alone: two clears back to back ahead of a pixel reset
of 30 and 100 cycles must start one round only, and a write in the edge where the two bits differ must read 0 from its cycle
on. ``make test-unit-registers`` shows it failing on the frozen block (a second round after the reset) and on a copy whose busy
flag leaves out the write (``STATUS.OVERRUN read 1 in 1 of 60 cycles from cycle 0 after the write``).

A first form of the change waited for ``PIX_READY`` and ``OVERRUN`` both at 0, with an OR of the two bits ahead of the AND
gate, on the argument that a write in the edge where the bits differ could otherwise leave a read returning the 1 from before
the reset. It was laid out (2 cells added, 5 nets rerouted) and signed off, ``SIGNOFF PASS wrasse_pmv_eco2: 30 passed`` at
7764177, and its release bars passed at 9181104 (31 groups, record 20 of 20). The unit test then showed that the OVERRUN term
changed no read, since the write's own cycle is masked and the next one already reads the reset's 0, so the argument was
false and the term only started one more harmless round. The change was made again in the form above (00834f2), and every
figure below is of that form unless it says otherwise.

The other requests that ``clk_ahb`` sends into the pixel domain were read in the RTL for the same fault, and none has it. The
configuration set is sent again after every pixel reset, because the reset restores the defaults and so has not done that
work. A template or feature access that is waiting when ``PIX_READY`` falls ends with ERROR (``memory_lost`` in
``pmv_ahb_slave``). Its request level stands until it is answered, and the pixel side answers it after the reset with a
refusal, since the reset has turned the switched domain off, so no memory is touched for it. ``CTRL.POWER_ON`` and ``TABLES_LOADED`` are levels, not requests.

The block was laid out and signed off (run 8), and the mend adds one gate to one register's next state, so it is made as an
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

``eco/overrun_reset/patch.tcl`` puts an ``sg13g2_and2_1`` between the old next-state net of
``u_registers.overrun_clear_queued`` and its D pin, with ``u_registers.u_status_sync.data_out[0]`` (PIX_READY) on its other
input. It shares the procedures of the first change (``eco/procs.tcl``) and runs in its stage script (``eco/apply.tcl``). The
gate takes the nearest run of fill in the ``aon`` region whose rows around it are at least half fill::

    ECO: 1 cells added, 0 of them registers
    ECO: 1 new cells put on fill, 2 fill cells taken out
    ECO: kept wires of 47090 nets put back, 2 changed or removed nets left to route
    ECO: detailed route took 222 s

The detailed router routed the new net and the two nets that gained or lost a pin with every other wire kept, with one
violation after its first pass and none after its second. The antenna check found no net. The stage took 421 s at 8 threads.

Timing on the flow's own extraction (``eco/timing.tcl``), setup at the slow corner and hold at the fast corner, in ns:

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
     - +6.969
   * - ``u_registers.overrun_clear_queued``, hold at D
     - +0.265
     - +0.307

Sign-off
--------

``make signoff-eco THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record SIGNOFF_ALSO="eco-views eco-check-views"`` ran at
00834f2 on this database from 09:30 to 10:41 UTC, with the change's own checks and views beside it::

    PASS  frozen       4 of 4 items passed, 261 s
    PASS  bench        16 of 16 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1251 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 3844 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS wrasse_pmv_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of pins, pin order, outline or placement. Its figures and the goals: 1 cell added (at most
4), 0 moved, removed or resized, and 3 nets rerouted (at most 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (``wrasse_pmv``, 197e01b)
     - Change 2 (``wrasse_pmv_eco2``, 00834f2)
   * - setup, slow: func, func_off, shift (ns)
     - +0.155, +0.156, +3.617
     - +0.155, +0.156, +3.617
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
the clock report (every SRAM clock leads by 0.024 to 0.318 ns at the slow corner, as in run 8, and every insertion and skew
within 0.0001 ns of run 8's) passed, and ``eco-check-views`` passed on the change's views, with Liberty within 0.0001 ns of
flat timing.

The release bars, ``signoff run signoff/wrasse_pmv_eco2.toml --release`` at dd162ac on the same database, gave ``SIGNOFF PASS
wrasse_pmv_eco2: 31 passed`` with the record (20 of 20) included, which makes release 1.4 (its release record is
``runs/release_1.4.rst``).

Not covered: the bench cannot move the synchronized ``PIX_READY`` and ``OVERRUN`` apart, so the edge in which they differ is
tested at unit level only. The new bench test runs in ``reset_pix`` at one seed, with one drawn reset delay for each of the two
lengths. The frozen design's sign-off was not run again: its database is run 8's, unchanged, and its recorded sign-off is run
8's at 197e01b.
