Placement parasitics
====================

On the first layout (commit 1980026 RTL, flow of commit e32f63d) placement estimates read
+0.07 ns of setup slack and the global route -2.7 ns, with the same clock tree. The gap was
therefore in the wire estimates. The platform estimates every signal wire as minimum-width
met1. We now set the signal estimate by direction (``set_signal_rc`` in
``flow/settings.tcl``):

* The routed signal wire of the first layout's final database lies 57% on met1 and 43% on
  met3 in the horizontal direction, and 79% on met2 and 21% on met4 in the vertical one
  (1.70, 1.29, 1.86 and 0.50 m). The layer values of the platform weighted by these shares
  give 0.576 and 0.738 ohm/um and 0.191 and 0.139 fF/um.
* Both are scaled by 1.33 for detours, vias and coupling. The scale was fitted on the data
  part (data arrival less launch clock latency) of the 40 worst clk_core setup paths of the
  final database against its sign-off extraction: 1.2 left the estimate 0.45 ns short on
  average, 1.35 put it 0.06 ns long.
* Clock wires keep the platform's met3. On the same paths the launch clock latency on
  placement estimates is 0.28 ns (about 6%) later than extracted.

Before the tree, flow sessions add 0.75 ns to the setup uncertainty of every clock
(``add_tree_uncertainty``), for the skew and the OCV on the unshared clock paths that the
tree will bring. The sign-off constraints do not carry it.

Agreement
---------

Slack at ss_100C_1v60, functional constraints, propagated clocks, in one session per column.
The global-route column reroutes the saved global-route database in the measuring session
with the flow's layer adjustments. The extraction column reads the sign-off SPEF of the final
database.

.. list-table::
   :header-rows: 1

   * - database
     - estimate
     - WNS (ns)
     - TNS (ns)
     - data part against the reference, 40 paths (ns)
   * - global route
     - placement, platform met1
     - +0.081
     - 0
     - 1.227 short on average (0.735 to 1.905)
   * - global route
     - placement, by layer
     - -1.535
     - -659.7
     - 0.085 long on average (0.786 short to 0.698 long)
   * - global route
     - global route (reference)
     - -1.422
     - -410.6
     - 
   * - final
     - placement, platform met1
     - +0.322
     - 0
     - 1.032 short on average (0.472 to 1.532)
   * - final
     - placement, by layer
     - -0.722
     - -15.7
     - 0.007 short on average (0.341 short to 0.629 long)
   * - final
     - extraction (reference)
     - -0.065
     - -0.065
     - 

Data part of named paths (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - global-route database: platform, by layer, global route
     - final database: platform, by layer, extraction
   * - ``u_policer.u_mover_a.ins_data[1]``
     - 10.653, 12.215, 12.331
     - 9.658, 11.008, 11.179
   * - ``u_reorder.u_pipeline.p3_owned_partial_q[34]``
     - 10.598, 11.706, 11.333
     - 10.025, 11.207, 11.111
   * - ``u_reorder.u_writer_a.slot_sequence[332]``
     - 9.296, 10.380, 10.421
     - 9.321, 10.379, 10.433
   * - ``u_reorder.u_pipeline.desc_write_data[23]``
     - 10.948, 12.346, 12.283
     - 10.419, 11.603, 11.435

By layer, the worst slack follows the global route within 0.12 ns. TNS is more pessimistic,
because the estimate has no detour-free short nets. The final database reads worse on
estimates than extracted at the worst endpoint (-0.722 against -0.065 ns), on a clock-gate
enable path in u_cam2 whose data part is 0.58 ns longer on estimates. The measuring
scripts were run by hand and are not in the flow. The same comparison on the next layout is
still to be made.

Current RTL
-----------

The layout of the current RTL with the flow of commit 52f2443 (ECO stages of commit 1e435ad),
each figure from the stage's own session at ss_100C_1v60 with propagated clocks after the tree.
The placement and tree columns carry the estimates of ``set_signal_rc``; the global-route column
is the stage's first route before any repair; the extraction column is the ECO stage's before
its repair (``flow/extract.tcl``, max RC).

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - WNS (ns)
     - TNS (ns)
   * - placement (ideal clocks, 0.75 ns tree allowance)
     - placement, by layer
     - +0.035
     - 0
   * - clock tree, after repair
     - placement, by layer
     - +0.039
     - 0
   * - global route, first route
     - global route
     - -0.280
     - -0.891
   * - detailed route
     - extraction, max RC
     - -1.177
     - -7.224

The data part agrees as on the first layout; the gap after routing is in the clock. The worst
extracted path runs from a read-data register of the descriptor SRAM
(``u_reorder.u_descriptors.read_data[7]``), in the edge channel below the macro, to
``u_reorder.u_pipeline.p4_record_q[9]``: launch clock 5.59 ns, capture clock 4.70 ns, so 0.89 ns
of skew against the path, where the tree on placement estimates had no more than 0.56 ns
between any two clk_core sinks. The clock wires are estimated as met3 throughout, and the routed
leaves of the crowded edge channel and of the delay-cell leaves differ from that in both
directions. The clock estimate was not fitted again in this session.

Raised descriptor SRAM
----------------------

Flow of commit 4d80328 with the clock-tree stage of 5f54d87, slacks at ss_100C_1v60 in the
flow's own sessions (scan controls free), and the sign-off command's figure on the final
database of the run of commit 74d5cf6.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ns)
     - TNS (ns)
   * - placement
     - placement, by layer
     - +0.038
     - 0
   * - clock tree
     - placement, by layer
     - +0.016
     - 0
   * - global route
     - global route
     - -0.100
     - -0.202
   * - detailed route, before the first ECO round
     - extraction, max RC
     - -0.207
     - -0.267
   * - final, sign-off
     - sign-off extraction
     - +0.181
     - 0

With the edge channel under the descriptor SRAM gone, the extraction reads only 0.11 ns under
the global route, against 0.9 ns on the layout above, which suggests that most of that gap was the routed
clock of the crowded channel. The clock estimate has still not been fitted to the route.
