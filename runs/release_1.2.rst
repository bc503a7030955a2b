Release 1.2
===========

Release 1.2 of Wrasse-PMV is the database and hand-off views of commit a921593, built from an empty build folder and signed off
in release run 6 (``runs/sixth_pass.rst``). The recorded sign-off of that run, ``signoff run signoff/wrasse_pmv.toml --record``,
ended as follows::

    PASS  power        4 of 4 items passed, 902 s
    SIGNOFF PASS wrasse_pmv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run 7 (commit 0cd96db, ``make release`` from one clean checkout and an empty build folder, record
``runs/revision_2.rst``) rebuilt this database byte for byte, and ``make release-record`` on its recorded sign-off wrote
every table line below unchanged.

The tables below are taken unchanged from the output of ``make release-record`` (``scripts/release_record.py`` with
``scripts/record_supplies.tcl``) on that run's output folder, ``build/signoff/wrasse_pmv`` of the release build. With that build in place you can write them
again with::

    make release-record

The run of the release bars that followed (``build/signoff/release``) gives the same tables.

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
     - +0.180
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
     - 33.72
     - 28.8
   * - registers
     - 31.07
     - 26.6
   * - combinational
     - 5.62
     - 4.8
   * - SRAMs
     - 46.54
     - 39.8
   * - total
     - 116.95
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
     - 12.45
     - 11.38
     - 0.40
     - 0.00
     - 24.23
   * - VDD_SW
     - 21.27
     - 19.69
     - 5.22
     - 46.54
     - 92.72
   * - total
     - 33.72
     - 31.07
     - 5.62
     - 46.54
     - 116.95

How the figures were made
-------------------------

Sign-off times each mode and corner in a session of its own, on the final database with that corner's extracted SPEF and that
mode's constraints, with propagated clocks and on-chip variation. It writes the worst slack of every endpoint with its start point
into ``timing/MODE/CORNER/sta.tsv``. Its ``setup.rpt`` and ``hold.rpt`` show only five full paths a path group, so the tables rank
the lines of ``sta.tsv``: setup and output setup checks of ``func`` at ``slow_1p08V_125C``, and hold and output hold checks of
``func`` at ``fast_1p32V_m40C``. An endpoint that lies in two path groups (217 endpoints at the slow corner) is counted once, at
its smaller slack. The first five rows of each table are the five ``clk_pix`` paths of ``setup.rpt`` and ``hold.rpt``, with the
same slacks. Recovery and removal checks are not in the tables. The worst recovery slack at the slow corner is +2.173 ns
(``u_power_control.sw_reset_n_q`` to ``u_sw.u_reduction.best_score[9]``), and the worst removal slack at the fast corner is +0.485
ns.

The power run of sign-off reads the final database with the typical corner's libraries and extracted SPEF, annotates every pin
with the activity of the workload bench on the final netlist over its search phase (406,892 to 455,852 ns, ``clk_pix`` at 8 ns),
and writes the power of each instance into ``power/instances.tsv``. The power by group is the set of figures in ``report.json``
(``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and ``macro_power_mw``, with ``pad_power_mw`` at 0). The
clock network is every cell whose output carries a clock, clock gates included, and ``power/clocks.log`` lists it and the
registers by instance.

Sign-off gives no power by supply. ``scripts/record_supplies.tcl`` reads the ``final.odb`` that the power run loaded, in one
OpenROAD session at one thread, and lists the net on the power pins of each instance: 47,062 cells on ``VDD_AON``, and 143,371
cells and the 15 SRAMs on ``VDD_SW``, every instance on exactly one supply. ``scripts/release_record.py`` then sums
``instances.tsv`` by that supply and by the groups of ``clocks.log``. It takes the SRAMs first, because the register group lists
them too. The sum of each group matches ``report.json`` within 0.001 mW, and the script fails where it does not, so the two
domains add up to the sign-off total. No timing or power was computed again for this record.

Note that ``VDD_AON`` draws 24.23 mW, about 2.4 times the 10 mW that the specification's IR budget (Floorplan and clocking, IR
budget) assumes for it, and most of it is the always-on clock tree and registers. ``VDD_SW`` draws 92.72 mW, within the 100 mW of the same budget.
Sign-off judges the drop of each rail at the measured power, and its item ``drop/VDD_AON`` in ``report.json`` reads::

    0.37558 % (at most 1.6), 4.51 mV at clkbuf_leaf_88_clk_pix_regs (1500.24, 1342.41)

Checks of the record
--------------------

``make test-release-record`` runs the script on two bad copies of the sign-off folder, which ``tests/cases/record_inputs.py``
makes: the fast corner's ``sta.tsv`` without its 13,490 minimum slack lines (hold, output hold and removal), and
``power/instances.tsv`` with one total power that is not a number. The script must fail on each and name the fault, and it did::

    release_record: FAIL, .../no_hold_slacks/timing/func/fast_1p32V_m40C/sta.tsv has no hold slacks
    release_record failed on no_hold_slacks, as it must
    release_record: FAIL, .../bad_power_line/power/instances.tsv:2: cannot parse '0.0x5.8066100538933796e-11' as a number
    release_record failed on bad_power_line, as it must

This record does not give the paths of ``func_off``, of ``shift`` or of the typical corner, the power at the slow and fast
corners or in ``func_off``, or the leakage of ``VDD_SW`` while it is cut. The worst slack of every mode and corner is among the
figures of ``report.json``.
