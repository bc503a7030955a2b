Release 1.4
===========

Release 1.4 of Wrasse-PMV is the 32-lane design of run 8 with change 2 (the run record "Change 2: the queued OVERRUN clear
across a pixel reset"): the database and hand-off views of the change on run 8's routed database, at commit dd162ac. Its
recorded sign-off, ``make signoff-eco SIGNOFF_FLAGS=--record`` at 00834f2, gave ``SIGNOFF PASS wrasse_pmv_eco2: 30 passed``,
and the release bars, ``signoff run signoff/wrasse_pmv_eco2.toml --release`` at dd162ac on the same database, ended as
follows::

    PASS  drc          3 of 3 items passed, 1118 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wrasse_pmv_eco2: 31 passed; not applicable: rebuilt, levels, faults

The release was not made by one ``make release``: the recorded sign-off of the frozen design (run 8's at 197e01b, on the same
frozen database) was not run again, and the release bars ran on their own after the change's recorded run. The views are those
that ``make eco-views`` wrote beside the recorded run, and ``make eco-check-views`` passed on them.

The tables below are taken unchanged from ``make release-record RECORD_SIGNOFF=build/signoff/wrasse_pmv_eco2`` on the
recorded run's output folder. ``scripts/record_supplies.tcl`` counts 48,605 cells on ``VDD_AON``, and 143,215 cells and the
15 SRAMs on ``VDD_SW``.

Worst setup endpoints, func, slow_1p08V_125C
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Rank
     - Start point
     - End point
     - Slack (ns)
   * - 1
     - ``u_sw.u_shifter.pixel_weight[4]$_DFF_P_/Q``
     - ``u_sw.lane[11].u_lane.sum[10]$_DFF_P_/D``
     - +0.155
   * - 2
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[52][14]$_DFF_P_/D``
     - +0.156
   * - 3
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[7][13]$_DFF_P_/D``
     - +0.159
   * - 4
     - ``u_sw.u_shifter.pixel_weight[4]$_DFF_P_/Q``
     - ``u_sw.lane[7].u_lane.sum[11]$_DFF_P_/D``
     - +0.159
   * - 5
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[7][14]$_DFF_P_/D``
     - +0.162
   * - 6
     - ``u_sw.u_reduction.best_row[0]$_DFFE_PN0P_/Q``
     - ``u_sw.u_reduction.runner_up[8]$_DFFE_PN0P_/D``
     - +0.223
   * - 7
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[22][14]$_DFF_P_/D``
     - +0.225
   * - 8
     - ``u_sw.u_shifter.pixel_weight[4]$_DFF_P_/Q``
     - ``u_sw.lane[7].u_lane.sum[10]$_DFF_P_/D``
     - +0.235
   * - 9
     - ``u_input_stage.hist_valid[1]$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[39][14]$_DFF_P_/D``
     - +0.239
   * - 10
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[22][13]$_DFF_P_/D``
     - +0.243

Worst hold endpoints, func, fast_1p32V_m40C
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Rank
     - Start point
     - End point
     - Slack (ns)
   * - 1
     - ``u_sw.u_shifter.lane_pixel[106]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[43]$_DFF_P_/SCD``
     - +0.047
   * - 2
     - ``u_sw.u_reduction.best_rotation[0]$_DFFE_PN0P_/Q``
     - ``u_sw.u_template.feature_bank.u_macro/A_ADDR[5]``
     - +0.049
   * - 3
     - ``u_sw.u_reduction.level[1].score[86]$_DFF_P_/Q``
     - ``u_sw.u_reduction.level[2].score[38]$_DFF_P_/D``
     - +0.053
   * - 4
     - ``u_sw.u_reduction.level[1].score[62]$_DFF_P_/Q``
     - ``u_sw.u_reduction.level[2].score[26]$_DFF_P_/D``
     - +0.054
   * - 5
     - ``u_sw.u_reduction.pass_best[234]$_DFFE_PP_/Q``
     - ``u_sw.u_reduction.pass_best[246]$_DFFE_PP_/D``
     - +0.054
   * - 6
     - ``u_sw.u_shifter.lane_pixel[144]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[145]$_DFF_P_/SCD``
     - +0.056
   * - 7
     - ``u_sw.u_shifter.lane[19].candidate[24]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane[0].candidate[0]$_DFF_P_/SCD``
     - +0.057
   * - 8
     - ``u_sw.u_sequencer.cycle[1]$_DFFE_PN0P_/Q``
     - ``u_sw.u_sequencer.read_last$_DFF_PN0_/D``
     - +0.059
   * - 9
     - ``u_sw.u_template.edge_point[86]$_DFF_P_/Q``
     - ``u_sw.u_template.edge_point[87]$_DFF_P_/SCD``
     - +0.060
   * - 10
     - ``u_sw.u_sequencer.pass_row[1]$_DFFE_PN0P_/Q``
     - ``u_sw.u_sequencer.pass_step[0]$_DFFE_PN0P_/SCD``
     - +0.062

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share (%)
   * - clock network
     - 33.82
     - 28.6
   * - registers
     - 31.84
     - 27.0
   * - combinational
     - 5.86
     - 5.0
   * - SRAMs
     - 46.54
     - 39.4
   * - total
     - 118.06
     - 100.0

Power by domain
---------------

.. list-table::
   :header-rows: 1

   * - Domain
     - clock network (mW)
     - registers (mW)
     - combinational (mW)
     - SRAMs (mW)
     - Total (mW)
   * - VDD_AON
     - 11.64
     - 11.39
     - 0.42
     - 0.00
     - 23.45
   * - VDD_SW
     - 22.18
     - 20.45
     - 5.44
     - 46.54
     - 94.61
   * - total
     - 33.82
     - 31.84
     - 5.86
     - 46.54
     - 118.06
