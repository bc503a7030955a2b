Run 8: 32 lanes
===============

Run 8 builds the block with the 32 lanes that the requirements ask for, so the search scores x offsets -16 to +15 (30 lanes
covered -15 to +14). ``LANES`` defaults to 32 in every module that has it and in both models, and the RTL, bench and four-state
bench now hold revision 2's function themselves (``STATUS.OVERRUN`` write-one-to-clear, ``ID`` 0x504D5602), which the engineering
change of release 1.3 applied as patches. Two lanes more change the netlist throughout the shifter, lanes and reduction, so every
stage ran again from synthesis, in an empty build folder, at 8 threads. The die-area goal of the specification is 4,400,000
um\ :sup:`2` for this outline.

.. image:: images/lanes_32.png

Stages
------

Synthesis to the second ECO round ran at commit a4fb01a; the SRAM lead stage (below) ran on that round's database. Every figure is the flow's own, on the fitted estimates up to global route and on its own
extraction from detailed route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``clk_pix``, slow (ns)
     - Hold (ns)
     - Note
   * - synthesis
     -
     -
     - 32,301 standard cells, buffers and ties aside (31,748 at 30 lanes in release run 6); 5,814 flops; 52 s
   * - floorplan
     -
     -
     - die 2,933.28 x 1,466.64 um (4,302,082 um\ :sup:`2`), core 2,892.48 x 1,421.28 um
   * - placement
     - -0.059
     -
     - the histogram clear path; 783 s
   * - clock trees and repair
     - +0.001
     - +0.054
     - 96 hold buffers; 777 s
   * - global route, after both repairs
     - +0.003
     - +0.051
     - -3.593 ns before repair (810 slew misses on the long reduction nets); 0 overflow; 1,030 s
   * - detailed route, extracted
     - -0.089
     - -0.060
     - 0 router violations, 32 antenna nets left to the ECO; 1,260 s
   * - ECO round 1, extracted after
     - -0.161
     - -0.148
     - 163 cells changed, 137 nets routed, 3 antenna passes; delay cells at window banks 4 and 5 (below); 2,905 s
   * - ECO round 2, extracted after
     - +0.155
     - +0.050
     - 47 cells changed, 23 nets routed; 1,528 s
   * - SRAM lead stage
     -
     - +0.05
     - 2 delay cells out, 3 nets routed, 1 antenna net repaired with a diode; 1,224 s

SRAM clock lead
---------------

ECO round 1 balanced window banks 4 and 5 between input and output slack with one ``sg13g2_dlygate4sd2_1`` each, estimated at
+0.129 and +0.089 ns. On the routes the two cells gave about 0.67 ns each, and round 2 read both banks clocked after the mean of
the switched registers::

  u_sw.u_window.bank[5].u_sram.u_macro lead -0.182 -> -0.182 ns (estimated from the arrivals before), buffer 0 levels up
  u_sw.u_window.bank[4].u_sram.u_macro lead -0.125 -> -0.125 ns (estimated from the arrivals before), buffer 0 levels up

That is outside the specification's band of 0 to 0.45 ns, which ``report-clocks`` checks. A round cannot lead a clock once
its input slack is spent, so round 2 left them, and a stage after the rounds (``flow/sram_lead.tcl``, ``make lead``) was added.
It took three tries.

.. list-table::
   :header-rows: 1

   * - Try
     - Stage estimate, banks 4 and 5
     - Result
   * - take the delay cells out (68b9535)
     - lead 0.545 and 0.544 ns, bank 5's inputs at -0.024 ns
     - stopped before routing, the estimate being above the band and short of setup
   * - put two ``sg13g2_buf_2`` in each place, down to a lead of 0.35 ns (7f43a29)
     - lead 0.322 and 0.321 ns
     - routed clean; ``report-clocks`` on the final database read -0.023 and -0.072 ns at the slow corner, and the sign-off
       run that had started on it was stopped
   * - take the delay cells out, with the wire delay added back into the estimate (978a293, and 197e01b for one antenna net
       of the new routes, repaired with a diode)
     - lead 0.320 and 0.290 ns, input slack +0.526 and +0.230 ns
     - ``report_clocks`` on the final database, slow corner: 0.175 and 0.116 ns; every SRAM 0.024 to 0.318 ns

The clock path of the second try showed the cause. The first buffer's line carries 0.440 ns, of which the buffer itself is about
0.12 ns (the second buffer's figure)::

     7    0.521    0.141    0.138   10.949 ^ clkbuf_1_1_0_clk_sw/X (sg13g2_buf_16)
     1    0.004    0.052    0.440   11.389 ^ clklead_u_sw_u_window_bank_4__u_sram_u_macro_0/X (sg13g2_buf_2)
     1    0.010    0.049    0.118   11.507 ^ clklead_u_sw_u_window_bank_4__u_sram_u_macro_1/X (sg13g2_buf_2)

The tree buffer drives 0.52 pF over a long wire. A cell put in on the extracted database has no node on that wire's parasitics,
so the timer joins it at the driver and the wire's delay to it, 0.22 to 0.25 ns here, drops out of the estimate. ECO round 1's
delay step has the same gap, which is why its cells came out so much longer than estimated. The stage now reads that wire
delay from the extraction at the delay cell's input before taking the cell out, and adds it back::

  u_sw.u_window.bank[4].u_sram.u_macro lead -0.126 -> 0.320 ns (estimated, 0.224 ns of wire to the first delay cell), delay cells taken out: sg13g2_dlygate4sd2_1, input slack 0.526 ns
  u_sw.u_window.bank[5].u_sram.u_macro lead -0.181 -> 0.290 ns (estimated, 0.254 ns of wire to the first delay cell), delay cells taken out: sg13g2_dlygate4sd2_1, input slack 0.230 ns

The estimate still read both leads about 0.15 ns high, so the correction covers most of the gap but not all of it. The round
itself is unchanged, since a change there reruns both rounds (about 75 minutes).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_ALSO="views check-views"`` ran at 197e01b on this database from 04:08
to 05:20 UTC, with the own checks and the views beside it::

    PASS  slack        60 of 60 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1605 s
    PASS  drc          3 of 3 items passed, 4188 s
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 6 (30 lanes)
     - Run 8 (32 lanes)
   * - setup, slow: func, func_off, shift (ns)
     - +0.163, +0.163, +3.386
     - +0.155, +0.156, +3.617
   * - hold, worst (ns)
     - +0.050
     - +0.047
   * - die area (um\ :sup:`2`)
     - 4,279,919
     - 4,302,066
   * - utilization
     - 51.63%
     - 51.80%
   * - static drop, worst rail
     - 0.74% (VSS)
     - 0.73% (VSS)
   * - power, workload, typical (mW)
     - 116.95
     - 118.06
   * - cells at synthesis, with buffers and ties
     - 34,781
     - 35,200
   * - stricter antenna deck, gates flagged
     - 2
     - 0
   * - SRAM clock lead, slow (ns)
     - 0.104 to 0.352
     - 0.024 to 0.318

Own checks: scan shift through 8 chains (5,813 flops), four-state RTL and netlist, powered-off with the rail cut, regions,
utilization (51.80%), TM2.bR, IR report, the stricter antenna deck (0 gates flagged) and the clock report (every SRAM clock leads
by 0 to 0.45 ns at the slow corner) passed, and ``check-views`` passed with Liberty within 0.0001 ns of flat timing.

Not run: the release bars (``signoff run --release``), which are a run of their own after the recorded one and take as long
(its DRC took 70 minutes here). A sign-off run of the database with the buffers in the SRAM clocks (second try above) was
stopped at 03:41, after ``report-clocks`` had failed on it; it had passed every group it reached. The switched tree's skew is
0.553 ns at the slow corner (run 6: 0.236 ns), with about 130 switched registers 0.28 to 0.48 ns after the switched mean; the
cause was not looked into. The switched clock gate (``sg13g2_slgcp_1``) drives 0.2 pF at a slew of 1.26 ns at its output in the
flow's report, within the Liberty limit that sign-off's electrical check applies; its sinks see at most 0.069 ns.
