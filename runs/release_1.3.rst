Release 1.3
===========

Release 1.3 of Wrasse-PMV is revision 2: the database and hand-off views of the engineering change on release 1.2 (the run
record "Revision 2 on release 1.2"), at commit eca3021. Its recorded sign-off,
``signoff run signoff/wrasse_pmv_eco1.toml --record``, ended as follows::

    PASS  drc          3 of 3 items passed, 2626 s
    SIGNOFF PASS wrasse_pmv_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release run 7 (commit 0cd96db, ``make release`` from one clean checkout and an empty build folder, record
``runs/revision_2.rst``) rebuilt this database byte for byte, and ``make release-record
RECORD_SIGNOFF=build/signoff/wrasse_pmv_eco1`` on its recorded sign-off wrote every table line below unchanged.

The tables below are taken unchanged from ``make release-record RECORD_SIGNOFF=build/signoff/wrasse_pmv_eco1`` on that run's
output folder, made as for release 1.2 (see its release record). ``scripts/record_supplies.tcl`` counts 47,069 cells on
``VDD_AON``, and 143,371 cells and the 15 SRAMs on ``VDD_SW``, seven cells more on ``VDD_AON`` than release 1.2 has (46 added,
39 fill cells fewer). Against release 1.2, the worst setup endpoints and slacks are the same, and ``VDD_AON`` draws 0.11 mW
more (24.34 against 24.23 mW).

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
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[47][14]$_DFF_P_/D``
     - +0.163
   * - 2
     - ``u_sw.u_shifter.pixel_weight[1]$_DFF_P_/Q``
     - ``u_sw.lane[14].u_lane.sum[11]$_DFF_P_/D``
     - +0.171
   * - 3
     - ``u_sw.u_reduction.pass_stage[6]$_DFF_PN0_/Q``
     - ``u_sw.u_reduction.neighbour[245]$_DFFE_PP_/D``
     - +0.179
   * - 4
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[45][14]$_DFF_P_/D``
     - +0.181
   * - 5
     - ``u_sw.u_reduction.pass_stage[6]$_DFF_PN0_/Q``
     - ``u_sw.u_reduction.neighbour[246]$_DFFE_PP_/D``
     - +0.195
   * - 6
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[37][14]$_DFF_P_/D``
     - +0.208
   * - 7
     - ``u_sw.u_reduction.pass_stage[6]$_DFF_PN0_/Q``
     - ``u_sw.u_reduction.neighbour[244]$_DFFE_PP_/D``
     - +0.208
   * - 8
     - ``u_sw.u_reduction.pass_stage[6]$_DFF_PN0_/Q``
     - ``u_sw.u_reduction.neighbour[249]$_DFFE_PP_/D``
     - +0.210
   * - 9
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[41][14]$_DFF_P_/D``
     - +0.210
   * - 10
     - ``u_input_stage.hist_clear$_DFF_PN0_/Q``
     - ``u_histogram.bin_count[47][13]$_DFF_P_/D``
     - +0.213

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
     - ``u_sw.u_reduction.level[1].index[40]$_DFF_P_/Q``
     - ``u_sw.u_reduction.leaf[16].used.take_zero$_DFF_PN0_/SCD``
     - +0.050
   * - 2
     - ``u_sw.u_reduction.level[1].score[99]$_DFF_P_/Q``
     - ``u_sw.u_reduction.level[2].score[52]$_DFF_P_/SCD``
     - +0.057
   * - 3
     - ``u_sw.u_shifter.lane_pixel[189]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[191]$_DFF_P_/SCD``
     - +0.058
   * - 4
     - ``u_sw.u_shifter.lane_pixel[187]$_DFF_P_/Q``
     - ``u_sw.u_reduction.level[2].index[21]$_DFF_P_/SCD``
     - +0.065
   * - 5
     - ``u_sw.u_reduction.neighbour[205]$_DFFE_PP_/Q``
     - ``u_sw.u_reduction.previous[206]$_DFFE_PP_/SCD``
     - +0.068
   * - 6
     - ``u_sw.u_shifter.lane_pixel[184]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[61]$_DFF_P_/SCD``
     - +0.068
   * - 7
     - ``u_sw.u_shifter.lane_pixel[34]$_DFF_P_/Q``
     - ``u_sw.u_window.band[78]$_DFF_P_/SCD``
     - +0.069
   * - 8
     - ``u_sw.u_shifter.lane_pixel[32]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[33]$_DFF_P_/SCD``
     - +0.072
   * - 9
     - ``u_sw.u_shifter.lane_pixel[185]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[60]$_DFF_P_/SCD``
     - +0.072
   * - 10
     - ``u_sw.u_shifter.lane_pixel[0]$_DFF_P_/Q``
     - ``u_sw.u_shifter.lane_pixel[35]$_DFF_P_/SCD``
     - +0.074

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share (%)
   * - clock network
     - 33.79
     - 28.9
   * - registers
     - 31.10
     - 26.6
   * - combinational
     - 5.63
     - 4.8
   * - SRAMs
     - 46.54
     - 39.8
   * - total
     - 117.06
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
     - 12.52
     - 11.41
     - 0.41
     - 0.00
     - 24.34
   * - VDD_SW
     - 21.27
     - 19.69
     - 5.22
     - 46.54
     - 92.72
   * - total
     - 33.79
     - 31.10
     - 5.63
     - 46.54
     - 117.06
