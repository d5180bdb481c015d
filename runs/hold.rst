Hold closure
============

Hold slack per mode and corner on a routed database, with the hold buffers counted against
the budget of 8% of standard-cell area. The figures are made by ``make hold-report``
(``scripts/hold_report.tcl``: one session per mode and corner, the sign-off parasitics of each
corner read from ``HOLD_SPEF_DIR``) and ``make check-hold-buffers``. Standard-cell area
leaves out macros, taps, decaps and fill.

First layout
------------

Database: the final database of commit 1980026's RTL with the flow of commit e32f63d, with
the parasitics that its sign-off run extracted (runs/signoff.rst). Its hold buffers predate
the naming by stage, so they are listed as "unknown" and split only by the corner and mode
that bind them today.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold slack (ns)
     - violating endpoints
     - worst endpoint
   * - func
     - ss_100C_1v60
     - +0.146
     - 0
     - ``u_reorder.u_data_b_high.u_macro/din0[16]``
   * - func
     - tt_025C_1v80
     - +0.034
     - 0
     - same
   * - func
     - ff_n40C_1v95
     - +0.055
     - 0
     - same
   * - shift
     - ss_100C_1v60
     - +0.146
     - 0
     - same
   * - shift
     - tt_025C_1v80
     - +0.034
     - 0
     - same
   * - shift
     - ff_n40C_1v95
     - +0.055
     - 0
     - same

Paths launched by the SRAMs (read data into the read-data registers) are estimates, since the
SRAMs have a typical view only. On this database the constraints derated their early delays
by 10%; the worst of the 256 had +5.093, +5.656 and +5.951 ns at ss, tt and ff. In shift mode
the read-data registers take their scan input, so no SRAM path is checked.

From the report::

    Hold buffers: 2783, 27857 um2 of 1155959 um2 standard-cell area (2.41%, budget 8%).
    stage    repair      binding              buffers  area_um2  share_%
    unknown  func+shift  func/ff_n40C_1v95       2640     26425     2.29
    unknown  func+shift  shift/ff_n40C_1v95       142      1421     0.12
    unknown  func+shift  none                       1        10     0.00

A buffer is counted at its binding corner, the mode and corner with the smallest hold slack
through its output pin. This measures which corner needs it today, which need not be the
corner whose repair added it. The flow now names hold buffers after the stage that added them
(``hold_cts_N``, ``hold_shift_N``, ``hold_eco_N`` and so on), so the next layout's table also
splits them by the repair that added them.

Current RTL, detailed route
---------------------------

Database: the detailed route of commit 621bf37's RTL with the flow of commit 52f2443, before
any ECO (runs/routing.rst). Only ``make check-hold-buffers`` was run on it, with the check's
own wire estimates; the hold report with extracted parasitics belongs to the sign-off run,
which has not been made on this layout::

    hold_buffers: 2218 buffers named hold_N or hold_STAGE_N, 22201 um2 of 1198175 um2 standard-cell area (1.85%, limit 8%)
    hold_buffers:   2215 from stage cts
    hold_buffers:   3 from stage shift
    hold_buffers: func ff_n40C_1v95 worst hold slack 0.040 ns, 201 hold buffers needed, 19 endpoints under 0.1 ns
    hold_buffers: shift ff_n40C_1v95 worst hold slack 0.040 ns, 17 hold buffers needed, 13 endpoints under 0.1 ns

Worst hold slack is +0.348, +0.125 and +0.040 ns at ss, tt and ff in func, and +0.384, +0.125
and +0.040 ns in shift. SRAM-launched paths were not listed apart on this database.

Sign-off run of commit 74d5cf6
------------------------------

Database: the final database of the ``make signoff`` run on commit 74d5cf6 (runs/signoff.rst),
with the parasitics that its sign-off run extracted. Made by ``make hold-report
HOLD_SPEF_DIR=build/signoff/full/parasitics`` as a step of that run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold slack (ns)
     - violating endpoints
     - worst endpoint (startpoint)
   * - func
     - ss_100C_1v60
     - +0.212
     - 0
     - ``u_cam3.u_packet_builder.gen_buffer[0].gen_word[4].stored[3]$_DFF_P_/SCD``
       (``scan_in[2]``)
   * - func
     - tt_025C_1v80
     - +0.111
     - 0
     - same
   * - func
     - ff_n40C_1v95
     - +0.053
     - 0
     - ``u_cam2.u_packet_builder.gen_buffer[0].gen_word[5].stored[8]$_DFF_P_/SCD``
       (``u_policer.full_drop[1]``)
   * - shift
     - ss_100C_1v60
     - +0.197
     - 0
     - ``u_reset_pix.stage2_q$_DFF_PN0_/RESET_B`` (``rst_pix_n``, removal)
   * - shift
     - tt_025C_1v80
     - +0.044
     - 0
     - same
   * - shift
     - ff_n40C_1v95
     - +0.053
     - 0
     - as func at ff

The sign-off command's own slack check on the same database reads within 0.04 ns of these:
hold +0.250, +0.120 and +0.053 ns at ss, tt and ff in func, and its worst min-delay figure is
the shift-mode removal check on ``rst_pix_n`` at tt, +0.027 ns.

SRAM-launched paths (read data into the 256 read-data registers) are estimates, since the
SRAMs have a typical view only and the constraints derate their early delays to 0.65 at every
corner. Their worst hold slack is +5.810, +6.062 and +6.254 ns at ss, tt and ff in func, with no
violating endpoint. In shift mode the read-data registers take their scan input, so no SRAM
path is checked.

From the report::

    Hold buffers: 1927, 19288 um2 of 1211705 um2 standard-cell area (1.59%, budget 8%).
    stage    repair      binding              buffers  area_um2  share_%
    cts      func        func/ff_n40C_1v95       1915     19168     1.58
    eco4     func        func/ff_n40C_1v95          4        40     0.00
    shift    shift       shift/ff_n40C_1v95         2        20     0.00
    all      -           all                     1927     19288     1.59

The clock-tree stage added 1,916 of the 1,927 buffers, the shift stage 3 and the four ECO
rounds 8 (1, 2, 1 and 4). Against the 8% budget the hold buffers take 1.59% of standard-cell
area. All but two bind at ff: one binds at tt in shift mode and one has no hold path left
through it.

Sign-off run of commit c13abc8
------------------------------

Database: the final database of the ``make signoff`` run on commit c13abc8 (runs/signoff.rst,
RTL-freeze box, leaves cut at the tree stage), with the parasitics that its sign-off run
extracted. Made by ``make hold-report HOLD_SPEF_DIR=build/signoff/full/parasitics`` as a step
of that run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold slack (ns)
     - violating endpoints
     - worst endpoint (startpoint)
   * - func
     - ss_100C_1v60
     - +0.374
     - 0
     - ``u_apb_regs.apb_rdata[27]$_DFFE_PN0P_/RESET_B`` (``u_reset_apb.stage2_q``, removal)
   * - func
     - tt_025C_1v80
     - +0.144
     - 0
     - ``u_crossbar.u_lane_b.u_insertion.storage[1][34]$_DFFE_PP_/SCD``
   * - func
     - ff_n40C_1v95
     - +0.059
     - 0
     - ``u_reorder.u_pipeline.late_b_q[80]$_DFFE_PP_/SCD``
       (``u_cam3.u_packet_builder.gen_buffer[0].gen_word[3].stored[34]``)
   * - shift
     - ss_100C_1v60
     - +0.405
     - 0
     - ``u_egress1.g_entry[1].entry_q[13]$_DFF_P_/SCD``
   * - shift
     - tt_025C_1v80
     - +0.038
     - 0
     - ``u_reset_apb.stage2_q$_DFF_PN0_/RESET_B`` (``rst_apb_n``, removal)
   * - shift
     - ff_n40C_1v95
     - +0.019
     - 0
     - same

The sign-off command's slack check on the same database gives the same hold figures in func
(+0.375, +0.144 and +0.059 ns) and in shift (+0.405, +0.144, +0.059 ns), and reads the
shift-mode removal on ``rst_apb_n`` as +0.074 ns at tt and +0.024 ns at ff, where this report
reads +0.038 and +0.019 ns. The difference came from the order in which the report read its
constraints and parasitics, found and fixed later (see the run of commit 3f5cd98 below).

SRAM-launched paths (read data into the 256 read-data registers) are estimates, since the
SRAMs have a typical view only and the constraints derate their early delays to 0.65 at every
corner. Their worst hold slack is +5.998, +6.154 and +6.299 ns at ss, tt and ff in func, with
no violating endpoint. In shift mode no SRAM path is checked.

From the report::

    Hold buffers: 2046, 20480 um2 of 1230530 um2 standard-cell area (1.66%, budget 8%).
    stage    repair      binding              buffers  area_um2  share_%
    cts      func        func/ff_n40C_1v95       2042     20440     1.66
    eco      func        func/ff_n40C_1v95          1        10     0.00
    shift    shift       shift/ff_n40C_1v95         3        30     0.00
    all      -           all                     2046     20480     1.66

The clock-tree stage added 2,042 of the 2,046 buffers, the shift stage 3 and the first ECO
round 1. All of them bind at ff. Against the 8% budget the hold buffers take 1.66% of
standard-cell area.

Sign-off run of commit 3f5cd98
------------------------------

Database: the final database of the ``make signoff`` run on commit 3f5cd98 (runs/signoff.rst,
three rounds of skew trimming on the route), with the parasitics that its sign-off run
extracted, made by ``make hold-report HOLD_SPEF_DIR=build/signoff/full/parasitics`` as a step
of that run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold slack (ns)
     - violating endpoints
     - worst endpoint (startpoint)
   * - func
     - ss_100C_1v60
     - +0.374
     - 0
     - ``u_apb_regs.apb_rdata[27]$_DFFE_PN0P_/RESET_B`` (``u_reset_apb.stage2_q``, removal)
   * - func
     - tt_025C_1v80
     - +0.144
     - 0
     - ``u_crossbar.u_lane_b.u_insertion.storage[1][34]$_DFFE_PP_/SCD``
   * - func
     - ff_n40C_1v95
     - +0.039
     - 0
     - ``u_apb_regs.g_counter[5].u_counter.low_count[2]$_DFFE_PN0P_/SCD`` (``scan_in[1]``)
   * - shift
     - ss_100C_1v60
     - +0.294
     - 0
     - ``u_reset_pix.stage2_q$_DFF_PN0_/RESET_B`` (``rst_pix_n``, removal)
   * - shift
     - tt_025C_1v80
     - +0.035
     - 0
     - ``u_reset_apb.stage2_q$_DFF_PN0_/RESET_B`` (``rst_apb_n``, removal)
   * - shift
     - ff_n40C_1v95
     - +0.019
     - 0
     - same

The sign-off command's slack check on the same database reads hold at +0.381, +0.144 and
+0.061 ns in both modes, the shift-mode removal on ``rst_apb_n`` at +0.078 ns (tt) and
+0.026 ns (ff). On the run of commit d9ab4e5, whose layout differs only by the last trim
round's 16 delay cells, the report had read the removal on ``rst_apb_n`` at ff as -0.014 ns
(2 endpoints) while sign-off read +0.026 ns.

The cause of both differences is the order in which the report's sessions read their inputs.
The port budgets of the constraints take as reference the register nearest the clock's mean
arrival (``at_mean_arrival``), and that register is chosen when the SDC is read. The report
read the SDC before the parasitics, so the choice was made on unloaded wires and fell on
another register than the sign-off command's, which reads the parasitics first. Only port
paths (``scan_in[1]`` into a scan flop, ``rst_apb_n`` into its synchronizer) were affected.
The report now reads the SDC after the parasitics (commit a987d4a). Run again on the same
database and extraction (``make hold-report HOLD_SPEF_DIR=build/signoff/full/parasitics``
with the script of commit a987d4a), it reads:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold slack (ns)
     - violating endpoints
     - worst endpoint (startpoint)
   * - func
     - ss_100C_1v60
     - +0.374
     - 0
     - ``u_apb_regs.apb_rdata[27]$_DFFE_PN0P_/RESET_B`` (``u_reset_apb.stage2_q``, removal)
   * - func
     - tt_025C_1v80
     - +0.144
     - 0
     - ``u_crossbar.u_lane_b.u_insertion.storage[1][34]$_DFFE_PP_/SCD``
   * - func
     - ff_n40C_1v95
     - +0.061
     - 0
     - ``u_reorder.u_pipeline.late_b_q[80]$_DFFE_PP_/SCD``
       (``u_cam3.u_packet_builder.gen_buffer[0].gen_word[3].stored[34]``)
   * - shift
     - ss_100C_1v60
     - +0.359
     - 0
     - ``u_reset_pix.stage2_q$_DFF_PN0_/RESET_B`` (``rst_pix_n``, removal)
   * - shift
     - tt_025C_1v80
     - +0.078
     - 0
     - ``u_reset_apb.stage2_q$_DFF_PN0_/RESET_B`` (``rst_apb_n``, removal)
   * - shift
     - ff_n40C_1v95
     - +0.026
     - 0
     - same

At ff and tt these are the sign-off command's figures. At ss the report's worst is a removal
check (+0.374 and +0.359 ns), which the sign-off command reports apart from hold (its hold
figure at ss is +0.381 ns). The SRAM paths and the hold-buffer table did not change.

SRAM-launched paths (read data into the 256 read-data registers) are estimates, since the
SRAMs have a typical view only and the constraints derate their early delays to 0.65 at every
corner. Their worst hold slack is +5.800, +6.052 and +6.230 ns at ss, tt and ff in func, with
no violating endpoint. In shift mode no SRAM path is checked.

From the report::

    Hold buffers: 2046, 20480 um2 of 1231101 um2 standard-cell area (1.66%, budget 8%).
    stage    repair      binding              buffers  area_um2  share_%
    cts      func        func/ff_n40C_1v95       2042     20440     1.66
    eco      func        func/ff_n40C_1v95          1        10     0.00
    shift    shift       shift/ff_n40C_1v95         3        30     0.00
    all      -           all                     2046     20480     1.66

The skew-trim stages and the fourth ECO round added no hold buffer, so the count is that of
the run of commit c13abc8. Against the 8% budget the hold buffers take 1.66% of
standard-cell area.

Clean build of commit a987d4a
-----------------------------

The hold report of the ``make signoff`` run on commit a987d4a from an empty build folder
(runs/signoff.rst, "Clean build, commit a987d4a"), made by
``make hold-report HOLD_SPEF_DIR=build/signoff/full/parasitics`` as a step of that run with
the report script of that commit (``scripts/hold_report.tcl``), is the same, line for line
apart from the file names, as the one above with the fix: func +0.374 / +0.144 / +0.061 ns and
shift +0.359 / +0.078 / +0.026 ns at ss / tt / ff, no violating endpoint, SRAM-launched paths
+5.800 / +6.052 / +6.230 ns (estimates), and 2,046 hold buffers (1.66% of standard-cell area,
all of them binding at ff). The run's layout is that of commit 3f5cd98, rebuilt. From the
report::

    mode   corner          worst violating  worst endpoint (startpoint)
    func   ss_100C_1v60    0.374         0  u_apb_regs.apb_rdata[27]$_DFFE_PN0P_/RESET_B (u_reset_apb.stage2_q$_DFF_PN0_/Q)
    func   tt_025C_1v80    0.144         0  u_crossbar.u_lane_b.u_insertion.storage[1][34]$_DFFE_PP_/SCD (...)
    func   ff_n40C_1v95    0.061         0  u_reorder.u_pipeline.late_b_q[80]$_DFFE_PP_/SCD (...)
    shift  ss_100C_1v60    0.359         0  u_reset_pix.stage2_q$_DFF_PN0_/RESET_B (rst_pix_n)
    shift  tt_025C_1v80    0.078         0  u_reset_apb.stage2_q$_DFF_PN0_/RESET_B (rst_apb_n)
    shift  ff_n40C_1v95    0.026         0  u_reset_apb.stage2_q$_DFF_PN0_/RESET_B (rst_apb_n)

    Hold buffers: 2046, 20480 um2 of 1231101 um2 standard-cell area (1.66%, budget 8%).
    stage    repair      binding              buffers  area_um2  share_%
    cts      func        func/ff_n40C_1v95       2042     20440     1.66
    eco      func        func/ff_n40C_1v95          1        10     0.00
    shift    shift       shift/ff_n40C_1v95         3        30     0.00
    all      -           all                     2046     20480     1.66


Run of commit 93ddaa1
---------------------

The hold report of the ``make signoff`` run on commit 93ddaa1 (runs/signoff.rst, "Global route
without overflow, commit 93ddaa1"), a step of that run, on the layout rebuilt from the global
route on: func +0.391 / +0.163 / +0.064 ns and shift +0.350 / +0.070 / +0.023 ns at ss / tt /
ff, the sign-off figures, no violating endpoint, SRAM-launched paths +5.820 / +6.082 / +6.257
ns (estimates), and 2,046 hold buffers (20,480 um2 of 1,230,848 um2 standard-cell area, 1.66%,
all binding at ff). From the report::

    mode   corner          worst violating  worst endpoint (startpoint)
    func   ss_100C_1v60    0.391         0  u_apb_regs.apb_rdata[27]$_DFFE_PN0P_/RESET_B (u_reset_apb.stage2_q$_DFF_PN0_/Q)
    func   tt_025C_1v80    0.163         0  u_reorder.u_pipeline.late_b_q[80]$_DFFE_PP_/SCD (...)
    func   ff_n40C_1v95    0.064         0  u_apb_regs.request_address[7]$_DFFE_PP_/D (apb_addr[7])
    shift  ss_100C_1v60     0.35         0  u_reset_apb.stage2_q$_DFF_PN0_/RESET_B (rst_apb_n)
    shift  tt_025C_1v80     0.07         0  u_reset_apb.stage2_q$_DFF_PN0_/RESET_B (rst_apb_n)
    shift  ff_n40C_1v95    0.023         0  u_reset_apb.stage2_q$_DFF_PN0_/RESET_B (rst_apb_n)


Run of commit e86a3df
---------------------

The hold report of the ``make signoff`` run on commit e86a3df (runs/signoff.rst, "Sign-off of
the flat-read layout, commit e86a3df"), a step of that run, on the layout of the flat-read
synthesis: func +0.273 / +0.122 / +0.053 ns and shift +0.228 / +0.122 / +0.053 ns at ss / tt /
ff, the sign-off figures, no violating endpoint, SRAM-launched paths +5.797 / +6.039 / +6.234
ns (estimates), and 1,828 hold buffers (18,298 um2 of 1,244,921 um2 standard-cell area,
1.47%). The worst hold at tt and ff is a scan path into ``storage[15][53]`` of lane B's transit
buffer, whose leaf is among the latest clk_core leaves. From the report::

    mode   corner          worst violating  worst endpoint (startpoint)
    func   ss_100C_1v60    0.273         0  u_cam3.u_packet_builder.gen_buffer[1].gen_word[3].stored[17]$_DFF_P_/SCD (scan_in[2])
    func   tt_025C_1v80    0.122         0  u_crossbar.u_lane_b.u_transit.storage[15][53]$_DFFE_PP_/SCD (...storage[8][38]$_DFFE_PP_/Q)
    func   ff_n40C_1v95    0.053         0  u_crossbar.u_lane_b.u_transit.storage[15][53]$_DFFE_PP_/SCD (...storage[8][38]$_DFFE_PP_/Q)
    shift  ss_100C_1v60    0.228         0  u_cam3.u_packet_builder.gen_buffer[1].gen_word[3].stored[17]$_DFF_P_/SCD (scan_in[2])
    shift  tt_025C_1v80    0.122         0  u_crossbar.u_lane_b.u_transit.storage[15][53]$_DFFE_PP_/SCD (...storage[8][38]$_DFFE_PP_/Q)
    shift  ff_n40C_1v95    0.053         0  u_crossbar.u_lane_b.u_transit.storage[15][53]$_DFFE_PP_/SCD (...storage[8][38]$_DFFE_PP_/Q)

    stage    repair      binding              buffers  area_um2  share_%
    cts      func        all                     1813     18147     1.46
    eco      func        all                       10       100     0.01
    eco4     func        all                        1        10     0.00
    shift    shift       all                        4        40     0.00
    all      -           all                     1828     18298     1.47


Run of commit aebc5ba
---------------------

The hold report of the ``make signoff`` run on commit aebc5ba (runs/signoff.rst, "Skew round
on the route, commit aebc5ba"), after the last skew round's 417 delay cells and the hold round
after it (1 buffer): func +0.321 / +0.122 / +0.052 ns and shift +0.267 / +0.122 / +0.052 ns at
ss / tt / ff, no violating endpoint, SRAM-launched paths +5.784 / +6.031 / +6.229 ns
(estimates), and 1,829 hold buffers (18,308 um2 of 1,247,106 um2, 1.47%): cts 1,813, eco 10,
eco4 1, eco6 1, shift 4. The worst at ff is a scan path into
``u_egress1.g_entry[2].entry_q[23]`` from ``eg1_data[37]``.


Run of commit 3b65584
---------------------

The hold report of the run of the nine-stage flow (runs/signoff.rst, "Nine-stage flow from an
empty folder, commit 3b65584"): func +0.210 / +0.096 / +0.060 ns and shift +0.167 / +0.081 /
+0.057 ns at ss / tt / ff, no violating endpoint, SRAM-launched paths +5.837 / +6.058 /
+6.248 ns (estimates), and 1,827 hold buffers (18,288 um2 of 1,238,892 um2, 1.48%): cts 1,813,
eco 10, shift 4. The size round after the three skew rounds found hold at +0.055 ns with the
scan controls free and added none. The worst endpoint in every mode and corner is a scan path
into ``u_cam3.u_packet_builder.gen_buffer[1].gen_word[3].stored[17]`` from ``scan_in[2]``.
