Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) with 5% OCV and the locked uncertainty, in the flow's own session: ideal
clocks before the tree, propagated after it, placement parasitics unless the row says
otherwise, and the scan controls free.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - synthesis, delay script
     - first integration
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 861,414 (82,939 cells)
     - synthesis_mapping.rst
   * - synthesis, area script
     - working RTL, depth 12
     - synthesis
     - -4.36 (no placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - 816,647 (59,683 cells)
     - synthesis_mapping.rst
   * - trial_placement
     - working RTL before commit 7d1efdc
     - detailed placement
     - -1.00
     - -4.36
     - not run
     - not run
     - not run
     - 855,947 synthesized
     - trial_placement.rst
   * - place with setup repair
     - commit 7d1efdc RTL, flow of commit 1643996
     - detailed placement
     - +0.404
     - 0
     - not run
     - not run
     - not run
     - 3,046,513 placed (40% of the box)
     - trial_placement.rst
   * - clock trees, kept settings
     - frozen RTL, flow of commit 1643996
     - clock tree, setup and hold repair
     - +0.032
     - 0
     - +0.135 (2,869 hold buffers)
     - not run
     - not run
     - 3,114,892
     - clock_tree.rst
   * - shift-mode hold
     - frozen RTL, flow of commit 872c035
     - shift-mode hold repair
     - n/a
     - n/a
     - shift: -2.209 to +0.099 (135 buffers)
     - not run
     - not run
     - not read
     - routing.rst
   * - global route
     - frozen RTL, flow of commit 714b737
     - global route, repair, fillers
     - -2.712 on routed parasitics (+0.067 on placement)
     - -2,027
     - -0.065 on routed parasitics
     - 453 one-track overflows
     - not run
     - 6,009,811 with fillers (79% of the box)
     - routing.rst
   * - detailed route
     - frozen RTL, flow of commit 476b03f
     - detailed route; antenna repair stopped (DPL-0036)
     - not read
     - not read
     - not read
     - n/a
     - 0 router violations; 1,194 antenna nets
     - not read
     - routing.rst
   * - ECO, antennas and first sign-off
     - frozen RTL, flow of commit 8876cd3
     - eco, antenna, final, GDS, views; sign-off in groups
     - -1.236 at sign-off (ECO predicted +0.050)
     - -145.8
     - met (sign-off, every mode and corner)
     - n/a
     - 0 router violations; 34 antenna nets; deck clean, trunk open
     - not read
     - signoff.rst
   * - two ECO rounds, full sign-off
     - commit 1980026 RTL, flow of commit e32f63d
     - final, GDS, views; every sign-off check in groups
     - -0.065 at sign-off
     - -0.065
     - +0.034 (sign-off, every mode and corner)
     - 455 one-track overflows at global route
     - deck clean, LVS clean, 0 router violations, 7 antenna nets
     - 1,156,000 (cells with fillers, sign-off placement)
     - signoff.rst
   * - placement parasitics by layer
     - commit 1980026 RTL, first layout's databases
     - measurement only
     - -1.535 by layer against -1.422 on the global route; -0.722 against -0.065 extracted
     - -659.7 against -410.6; -15.7 against -0.065
     - n/a
     - n/a
     - n/a
     - n/a
     - parasitics.rst
   * - designed clock structure, trials 1 to 9
     - commit 1980026 RTL, first layout's placement
     - clock tree
     - +0.069 after repair (trial 7)
     - 0
     - +0.129, 2,846 hold buffers (trial 7)
     - n/a
     - n/a
     - not read
     - clock_tree.rst
   * - new flow, trial
     - commit 1980026 RTL, flow of commit 2357f69 with the global-stage fix
     - placement, clock tree
     - -0.133 at placement (with 0.75 ns allowance), -0.209 after the tree
     - -0.519
     - +0.130, 1,846 hold buffers
     - n/a
     - n/a
     - 3,123,369 placed (41% of the box)
     - clock_tree.rst
   * - current RTL, new flow
     - commit 621bf37 RTL, flow of commit b9e044f
     - clock tree
     - +0.037 at placement (with 0.75 ns allowance), +0.027 after the tree
     - 0
     - +0.125, 1,381 hold buffers (1.17%)
     - not run
     - not run
     - 3,169,607 placed (42% of the box)
     - clock_tree.rst
   * - current RTL, leaf balancing trials
     - commit 621bf37 RTL, placed database of the flow of b9e044f
     - clock tree (three runs)
     - not judged (read-data registers displaced on that database)
     - n/a
     - 1,312 to 4,362 hold buffers
     - n/a
     - n/a
     - not read
     - clock_tree.rst
   * - routability-driven placement, read-data band held
     - commit 621bf37 RTL, flow of commit 98a8908
     - global route; detailed route stopped at its fifth iteration
     - +0.107 after the tree; -1.054 on the global route
     - -3.011 on the global route
     - +0.121, 2,045 hold buffers
     - 1,717
     - not finished
     - 3,181,119 placed
     - routing.rst
   * - egress pins west of the descriptor SRAM, SRAM leaves balanced
     - commit 621bf37 RTL, flow of commit 52f2443
     - detailed route
     - +0.039 after the tree; -0.280 on the global route; -1.177 extracted before ECO
     - -0.891 on the global route; -7.224 extracted
     - +0.040 (ff, global-route estimate), 2,218 hold buffers (1.85%)
     - 1,584
     - 176 shorts over the descriptor SRAM after 64 iterations
     - 1,198,175 standard-cell
     - routing.rst, parasitics.rst
   * - descriptor SRAM 200 um above the south edge
     - commit 621bf37 RTL, flow of commit 4d80328 (tree stage of 5f54d87)
     - global route
     - +0.038 at placement, +0.016 after the tree; -0.100 on the global route
     - -0.202 on the global route
     - +0.131 after the tree
     - 175
     - not run
     - not read
     - routing.rst
   * - descriptor SRAM raised, routed in detail, two ECO rounds, sign-off run
     - commit 621bf37 RTL, flow of commit 4d80328 (tree stage of 5f54d87)
     - sign-off (commit 3f079e9)
     - -0.207 extracted before ECO; +0.181 at sign-off
     - 0 at sign-off
     - +0.051 at sign-off
     - 175
     - 0 after 6 iterations; sign-off drc and lvs pass
     - 1,211,580 (sign-off)
     - routing.rst, signoff.rst
   * - third and fourth ECO rounds and the leaf stage, sign-off run
     - commit 621bf37 RTL, flow of commit 74d5cf6
     - sign-off (``make signoff``)
     - +0.181 at sign-off
     - 0
     - +0.027 at sign-off (removal, shift, tt); 1,927 hold buffers (1.59%)
     - 175
     - 0; sign-off drc and lvs pass
     - 1,211,705 standard-cell; 1,211,700 (sign-off)
     - signoff.rst, hold.rst, clock_tree.rst
   * - RTL-freeze box, leaves cut at the tree stage, sign-off run
     - commit 621bf37 RTL, flow of commit 10d5632
     - sign-off (``make signoff`` on commit c13abc8)
     - +0.006 at placement, +0.096 after the tree; -0.109 on the global route; -0.357
       extracted before ECO
     - -0.109 on the global route
     - +0.128 after the tree; 2,046 hold buffers (1.66%)
     - 148
     - 0 after 6 iterations, and after every later route stage
     - 1,230,530 standard-cell (hold-buffer check)
     - signoff.rst, hold.rst, clock_tree.rst
   * - skew trim on the route (three rounds), sign-off run
     - commit 621bf37 RTL, flow of commit 3f5cd98
     - sign-off (``make signoff`` on commit 3f5cd98)
     - +0.299 at sign-off
     - 0
     - +0.061 at sign-off (removal +0.026); 2,046 hold buffers (1.66%)
     - 148 (global route not run again)
     - 0 after every trim and ECO route stage
     - 1,231,101 standard-cell (hold-buffer check)
     - signoff.rst, hold.rst, clock_tree.rst
   * - clean build from an empty folder, sign-off run
     - commit 621bf37 RTL, flow of commit 3f5cd98, stage threads pinned
     - sign-off (``make signoff`` on commit a987d4a, 4 h 23 min)
     - +0.299 at sign-off
     - 0
     - +0.061 at sign-off (removal +0.026); 2,046 hold buffers (1.66%)
     - 148 (same global route as the run of 3f5cd98)
     - 0 after every route stage
     - 1,231,101 standard-cell (hold-buffer check)
     - signoff.rst, hold.rst, clock_tree.rst

   * - global route without pin access analysis, sign-off run
     - commit 621bf37 RTL, flow of commit 93ddaa1
     - sign-off (``make signoff`` on commit 93ddaa1, from the global route on, 3 h 17 min)
     - +0.106 on the first global route; +0.153 at sign-off
     - 0
     - +0.064 at sign-off (removal +0.023); 2,046 hold buffers (1.66%)
     - 0 (148 with the analysis, same placed database)
     - 0 after every route stage
     - 1,230,848 standard-cell (hold-buffer check)
     - signoff.rst, routing.rst

   * - flat-read synthesis, layout from an empty folder
     - commit 621bf37 RTL, flow of commit 0dba166 (synthesis reads the RTL flat)
     - final database (``make THREADS=14 views`` in a fresh clone, 5 h 22 min from synthesis to the final database); sign-off not run
     - flow view with the scan controls free: -0.296 after placement repair; -0.066 before
       the fourth ECO round on paths not from scan_en, -1.047 from scan_en
     - -1,268 before the fourth ECO round, nearly all of it from scan_en
     - +0.043 before the fourth ECO round (flow view, ff)
     - 0 on both routes of the global-route stage
     - 0 after every route stage
     - not measured (no sign-off run)
     - signoff.rst ("Synthesis read flat", "Flat-read synthesis from an empty folder")

   * - flat-read layout, first sign-off run
     - commit 621bf37 RTL, flow of commit 0dba166
     - ``make signoff`` on commit be03ccf (views only, sign-off command 2,864 s): SIGNOFF FAIL
       on slack, electrical and antenna
     - -0.070 at sign-off (3 endpoints)
     - -0.119 at sign-off
     - +0.053 at sign-off (ff)
     - 0
     - 0 router violations; 1 antenna net at sign-off
     - 1,244,921 (sign-off placement)
     - signoff.rst ("Sign-off of the flat-read layout, commit e86a3df")

   * - flat-read layout, last ECO round in the sign-off view
     - commit 621bf37 RTL, flow of commit e86a3df (eco5, antenna5)
     - sign-off (``make signoff`` on commit e86a3df from antenna5 on, 1,037 s of layout and
       views, sign-off command 2,817 s): SIGNOFF PASS, own clock-tree check failed
     - eco5 session (sign-off view): -0.066 before, +0.059 after; +0.054 at sign-off
     - -0.105 before eco5; 0 at sign-off
     - +0.053 at sign-off (ff, func and shift); 1,828 hold buffers (1.47%)
     - 0
     - 0 after every route stage
     - 1,244,921 (sign-off placement)
     - signoff.rst ("Sign-off of the flat-read layout, commit e86a3df")

   * - flat-read layout, skew round on the route
     - commit 621bf37 RTL, flow of commit aebc5ba (trim4, eco6, antenna6, eco7, antenna7)
     - sign-off (``make signoff`` on commit aebc5ba from eco6 on, 2,409 s of layout and views,
       sign-off command 2,684 s): SIGNOFF PASS, own clock-tree check failed on insertion only
     - eco7 session (sign-off view): +0.116; +0.092 at sign-off
     - 0 at sign-off
     - +0.052 at sign-off (ff, func and shift); 1,829 hold buffers (1.47%)
     - 0
     - 0 after every route stage
     - 1,247,106 (sign-off placement)
     - signoff.rst ("Skew round on the route, commit aebc5ba")

   * - nine-stage flow from an empty folder
     - commit 621bf37 RTL, flow of commit 3b65584 (eco with tie cells, antenna, leaves, trim,
       trim2, trim3, size, antenna2)
     - sign-off (every stage from an empty folder on inputs equal to commit 3b65584's, in two
       ``make signoff`` calls; sign-off command 2,946 s): SIGNOFF PASS, own clock-tree check
       failed on insertion at ss only
     - eco session (sign-off view): -0.490 before, +0.053 after; size session +0.121; +0.126
       at sign-off
     - -2.154 before eco; 0 at sign-off
     - +0.057 at sign-off (ff, shift; func +0.060); 1,827 hold buffers (1.48%)
     - 0
     - 0 after every route stage
     - 1,238,892 (sign-off placement)
     - signoff.rst ("Nine-stage flow from an empty folder, commit 3b65584")

   * - layout of the enable and lost-line fixes
     - commit 2813f5f RTL, flow of commit 143dbaa (leaves exits on a clean route)
     - sign-off (every stage from an empty folder in two ``make views`` calls, ``make signoff``
       on commit d07838e; sign-off command 2,509 s): SIGNOFF FAIL on routing, antenna, drc,
       lvs, parasitics and electrical, all in the layout; own clock-tree check failed on
       insertion at ss and clk_pix skew
     - eco session (sign-off view): -1.386 before, +0.085 after; size session +0.116; +0.116
       at sign-off
     - -313.5 before eco; 0 at sign-off
     - +0.044 at sign-off (ff, shift; func +0.058); 1,657 hold buffers (1.36%)
     - 0
     - 0 in every route stage; 2 opens, 3 shorts and 35 DRC shapes at sign-off
     - 1,217,269 (sign-off placement)
     - signoff.rst ("Layout of the enable and lost-line fixes, commit 2813f5f's RTL")

   * - layout of the forced-idle mend
     - commit a54f022 RTL (forced-idle mend of commit 8b3d091), flow of commit a716ab7
       (route check, trunk at the default rule from eco, repair after the diode rounds,
       sized skew cells, groute setup repair in the sign-off view)
     - sign-off (every stage from an empty folder in five ``make route`` calls, ``make
       signoff THREADS=15`` on commit a716ab7; sign-off command 3,098 s): SIGNOFF PASS;
       own clock-tree check failed on insertion at ss only
     - eco session (sign-off view, on the extraction of the route before it): -3.104 before,
       -0.750 after; size session -0.014 before and +0.013 after on its own extraction;
       +0.023 at sign-off
     - -1,068 before eco; 0 at sign-off
     - +0.061 at sign-off (ff, func and shift); 1,751 hold buffers (1.41%)
     - 0
     - 0 after every detailed route, and no open net in the route check after each
     - 1,240,949 (hold-buffer check)
     - signoff.rst ("Layout of the forced-idle mend, commit a54f022's RTL")
   * - insertion round on the route
     - commit a54f022 RTL, flow of commit fab4b42 (insertion stage after the leaf-slew
       stage: H-tree node split and delay cells taken out above pins over 6.05 ns at ss)
     - sign-off (stages up to leaves from the run above, insertion to antenna2 by ``make
       route THREADS=15``, ``make signoff THREADS=15`` on commit fab4b42; sign-off command
       3,494 s): SIGNOFF PASS; own clock-tree check failed on insertion at ss only (5.56 to
       6.06 ns, from 5.56 to 6.24)
     - size session +0.042 before and +0.097 after on its own extraction; +0.061 at sign-off
     - 0 at sign-off
     - +0.054 at sign-off (ff, func and shift); 1,753 hold buffers (1.41%)
     - 0
     - 0 after every detailed route, and no open net in the route check after each
     - 1,240,928 (hold-buffer check)
     - signoff.rst ("Insertion round on the route, commit fab4b42")
