Routing
=======

The shift, global-route and detailed-route stages of commit 714b737 (flow) on the frozen RTL,
eight threads, from the clock-tree database of runs/clock_tree.rst.

Shift-mode hold
---------------

Shift mode runs all five trees from one scan clock. With the kit's scan flops the D and DE
checks stayed on in shift mode, because their Liberty states them without the scan enable,
and about 4,000 functional crossings then failed hold (TNS -1,495 ns at ff_n40C_1v95).
``constraints/shift.sdc`` now turns those two checks off, with the reason beside them. What
remained were outputs and resets of the domains with short trees (pclk at 0.8 ns against
clk_core at 3.4 to 5 ns): 146 endpoints, worst -2.209 ns. The shift stage repaired them with
135 hold buffers to +0.099 ns, at both corners, placement parasitics.

Global route
------------

Layer adjustments are 0.5, 0.4, 0.2 and 0.15 on met1 to met4. Every global route left
one-track overflows along the top edge of the south data SRAMs, whose pins face the channel
between the two SRAM rows (y = 483 to 490 um): 204 after 100 congestion iterations, 300 after
30, 453 after 10, out of 846,212 tracks in use (35.5%). The route goes on with them
(``-allow_congestion``), and the detailed router is left to clear them::

    [INFO GRT-0096] Final congestion report:
    Total          2386236        846212           35.46%             5 / 10 / 453

Two steps of the ORFS order could not run at this size in the time we had. ``repair_design``
on routed parasitics reroutes the design at every repeater (``updateDirtyRoutes`` under
``makeRepeater``) and had inserted nothing after 15 minutes, and ``repair_antennas`` on the
global route inserted 6,062 diodes and had not finished rerouting them after 30 minutes. Repair
now reads placement parasitics inside an incremental route, and antennas are repaired after
detailed routing.

Timing on routed parasitics
---------------------------

Placement parasitics underestimate the routed wires. On the global-route database:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
   * - placement, platform met1 RC
     - +0.067
     - 0
   * - placement, RC times 1.5
     - -2.443
     - -5,188
   * - placement, RC times 2.0
     - -5.095
     - -30,598
   * - global route
     - -2.712
     - -2,027

The worst path runs from ``u_reorder.u_free_list_a.free_q[26]`` to
``u_reorder.u_writer_a.slot_sequence[215]``. The first global route also showed 2,410 slew
and capacitance violations that the placement estimate (73) did not; one is an ``inv_1``
driving 650 um to five loads (0.24 pF, 4.5 ns slew). Hold on routed parasitics is -0.065 ns.

``make check-hold-buffers`` on the global-route database counts 3,004 hold buffers, 30,069 um2
or 2.66% of the standard-cell area (limit 8%). Worst hold on routed parasitics, by mode and
corner: func 0.276, 0.033 and -0.065 ns and shift 0.276, 0.033 and -0.065 ns at ss, tt and
ff, with 379 (func) and 355 (shift) of the buffers each needed alone at ff.

On the global route, ``make check-clock-tree`` gives clk_core 5.297 ns insertion and 2.081 ns
skew at ss_100C_1v60 (0.815 ns skew at ff_n40C_1v95), and clk_pix a skew above 0.6 ns at ss;
clk_rxa, clk_rxb and pclk pass at both corners.

The next run repairs on placement parasitics with RC scaled by about 1.4, which brackets the
routed figures, or repairs the routed database by ECO.

Detailed route
--------------

``detailed_route`` on eight threads took the global route from 58,772 violations after the
first iteration to 23,819 and 22,238 after the next two, and to 0 after the stubborn-tile
iterations, in 44 minutes (DRT-0267)::

    [INFO DRT-0199]   Number of violations = 0.

The router's antenna check then found 1,194 nets and 1,521 pins over the ratio::

    [INFO ANT-0002] Found 1194 net violations.
    [INFO ANT-0001] Found 1521 pin violations.

``repair_antennas`` wanted diodes for 1,831 of them, and legalization could not place 630 of
the diodes (``DPL-0036``). The cause was the fillers: ``remove_fillers`` takes out only the
spacer cells (fill_1, fill_2), and the decaps that ``filler_placement`` put in are core cells,
so they stayed and left no room (145,376 decap_12 alone). The antenna stage now removes every
filler instance before the diodes go in and puts fillers back after them. Detailed routing
became a stage of its own, followed by an ECO stage and the antenna stage.

Repair on the extracted route
-----------------------------

The eco stage extracts the detailed route in two sessions (max RC for the slow corner, min RC
for the fast one), reads both SPEF files and repairs on them. On the routed database of the
flow of commit 476b03f (RTL of commit 4cb1a7a):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cells changed
   * - extracted route, before repair
     - -2.899
     - -2,063
     - +0.026
     -
   * - after ``repair_design`` (244 slew, 36 capacitance violations)
     - -1.449
     - -505
     -
     - 196 resized, 22 buffers
   * - after ``repair_timing -setup`` and hold repair
     - +0.050
     - 0
     - +0.053
     - 243 resized, 1 buffer, 2 clones, 12 hold buffers

Most of the loss on the route was a few long nets driven by small cells, which
``repair_design`` finds only with real wires. Nets that repair touches keep no parasitics
until they are routed again, so these figures are before the reroute; the views and sign-off
time the rerouted layout. Unchanged cells are locked while the 451 changed ones are
legalized, and the 1,156 nets on changed cells lose their wires and are routed again.

A detailed route in a later session stops on ``DRT-1231`` for a few pins that were not
touched (here the RESET_B pins of two sdfrtp_1 flops, with the same two in every session on
this database). A route retried in the failed session kept its partial wires and ended with
4,386 shorts that the router did not touch again. The route now runs in a session of its own
from a saved unrouted database; on ``DRT-1231`` the failing pins' nets lose their wires and a
new session starts. With the two nets unrouted, the ECO route went from 9,367 violations after
the first iteration to 0 (25 minutes for the stage).

Antennas
--------

The antenna stage removes every filler instance (294,661 on that database), inserts diodes
with five iterations of ``repair_antennas`` at a 30% ratio margin, puts the fillers back and
routes again in a new session. On the ECO database of the frozen RTL, 1,176 nets were over the
ratio before repair; the repair inserted 9,014 diodes and 95 jumpers, and the route ended with
no violations after one retry (``DRT-1231`` on one more RESET_B pin). Sign-off still found 34
nets over the ratio on met3, the worst at 1,189 against 400. A second antenna stage now follows
the second ECO round.

The same repair on the layout of the current RTL stopped the route with ``DRT-0206`` on the
clk_core trunk net, and on the frozen RTL's layout sign-off found that net open at the trunk
buffer's output (``clk_core_trunk_net24730 is in 2 pieces``). The trunk had been routed at
twice the width and spacing. The antenna stage now takes the rule off and routes the trunk
again at the default rule before counting antennas.

Ties and second ECO round
-------------------------

Synthesis leaves one tie cell for each constant. The SRAM write masks then hang on a wire of up
to 3 mm, and sign-off measured 3.4 ns slew on them at ss_100C_1v60. The ties stage gives each
load a tie cell of its own (``repair_tie_fanout``, 225 cells on the current RTL's layout) and
routes their nets again.

One ECO round predicted +0.050 ns, but sign-off measured -1.236 ns at ss_100C_1v60 on the
frozen RTL's layout: the cells that the round resized were timed with no wire on their nets.
The worst path after it runs from ``u_reorder.u_free_list_b.free_q[25]`` through a
``nor2_8`` driving 239 fF and a ``buf_4`` driving 14 enables of
``u_reorder.u_writer_b.slot_sequence``, with the launch clock 0.38 ns later than the capture
clock. A second ECO round (eco2) repairs on the extraction of the first round's routing.

Current RTL: global-route overflow
----------------------------------

The reorder fix of review row C7 added about 2,700 cells to the reorder logic, and the global
route of the current RTL overflowed far more than the first layout's 453. Each run below is
the flow's global-route stage, eight or seven threads, with the layer adjustments above; the
overflow positions come from its congestion report, summed over 100 um squares.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - overflow (max H / V)
     - where
   * - trial, flow of b9e044f
     - timing driven; read-data registers moved by ``improve_placement`` (below)
     - 1,306 (9 / 10)
     - reorder logic north and west of the descriptor SRAM, x 1,100 to 1,500 um, y 0 to 900 um
   * - flow of 98a8908
     - timing and routability driven; read-data registers held beside their pins
     - 1,717 (7 / 10)
     - the edge channel under the descriptor SRAM, x 1,200 to 1,500 um, y 0 to 200 um, and its
       north face
   * - flow of 52f2443: egress pins west of the descriptor SRAM
     - as above
     - 1,584 (6 / 8)
     - over the descriptor SRAM itself (x 1,300 to 1,700 um, y 200 to 400 um), the 60 um gap
       between it and data bank A, and the edge channel below it
   * - flow of 4d80328: descriptor SRAM 200 um above the south edge
     - as above
     - 175 (5 / 4)
     - one-track overflows in the channel between the two data-SRAM rows (y 400 to 500 um) and
       at the descriptor's north-west corner

Cells in the first hot spot covered only 40 to 60% of the rows, so the demand came from wires
passing through. Routability-driven placement spread the cells (the placer's own congestion
estimate fell from 1.36 to 1.14) but did not lower the route's overflow. The second run showed
the cause. The descriptor SRAM's read data leaves its south face into the 55 um channel
along the die edge, where its 32 read-data registers now stand, and the pins of egress port 1
(x 1,082 to 1,477 um) lay under the same SRAM, so their wires came round the macro into that
channel too.

``improve_placement`` moves cells without a distance limit. In the trial its global swaps took
the read-data registers from beside their SRAMs to their logic, up to 1.8 mm away, and repair
then strung up to 20 buffers on each read-data wire (-0.447 ns at the clock-tree stage). The
place stage now holds the 256 read-data registers and 401 SRAM input buffers while it runs.

Moving the egress pins took their wires out of the edge channel, and the global route's worst
setup slack rose from -1.054 to -0.280 ns (TNS -3.011 to -0.891 ns), but the overflow stayed
at 1,584. What is left lies over the descriptor SRAM and in the gap east of it: the wires of its
32 read-data registers, which stand in the edge channel, cross the macro on met4 and squeeze
through the gap to the reorder logic north of it. The descriptor is mirrored so that its write
port and port-0 read data (68 pins) face that logic and only the port-1 read data faces the die
edge; those 32 pins are the cause. A wider edge channel under the descriptor, or a place for it
whose read face looks at its logic, is the next change. Each reruns the flow from the macro
stage (about 65 minutes to the global route), which this session could not fit before its
sign-off run, so the layout went on to detailed routing with the overflow, as the first layout
did, and the detailed router is left to clear it.

The first ECO round of this layout (commit 1e435ad) also took the wires off the 10 nets that
the detailed route left in violation and routed them again with the 384 nets of its repair.
They went back over the macro, and the router stood at 206 to 215 violations after 43 of its
iterations, so the round was stopped and the change taken out again. Detailed routing ended
with 176 shorts, all on met1 and met2 inside the descriptor SRAM's outline, between 13 nets and
the macro's obstructions. Region adjustments of 1.0 on met1 to met3 over every macro left the
global route exactly as it was (1,584), since the macro's obstructions already take those layers.

Raising the descriptor SRAM so that 200 um of rows lie between it and the south edge removed
the cause: its read-data registers and the logic beside them now reach their loads round the
macro. On the global route of that flow (seven threads, commit 4d80328 with the clock-tree
stage of 5f54d87) the overflow fell from 1,584 to 175 and the worst setup slack to -0.100 ns
(TNS -0.202 ns); placement read +0.038 ns and the tree stage +0.016 ns setup and +0.131 ns hold.
What is left is the one-track overflow between the data-SRAM rows that the first layout also
had. This layout has not been routed in detail yet.

Detailed route and ECO rounds with the descriptor SRAM raised
-------------------------------------------------------------

The layout above (flow of commit 4d80328, clock-tree stage of 5f54d87; 175 overflows on the
global route) was routed in detail by ``make signoff`` at 14 threads. With the overflow off
the descriptor SRAM the router converged in 22 minutes and left no violation::

    optimization iteration   0: 59,268 violations
                             1: 23,656
                             2: 20,926
                             3:  2,790
                             4:    237
                             5:     34
    guides tiles iteration   6:      0

The ECO rounds that follow read the stage's own extraction (slow corner at maximum RC, fast
at minimum RC, one session each) before they repair:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS before repair (ns)
     - hold before repair (ns)
     - cells added or resized
     - nets routed again
     - router violations after
   * - eco (on the detailed route)
     - -0.207 / -0.267
     - +0.044
     - 123
     - 331
     - 0
   * - eco2 (after the antenna and tie stages)
     - -0.157 / -2.529
     - +0.038
     - 36
     - 62
     - 0
   * - eco3 (after the second antenna stage)
     - +0.187 / 0
     - +0.041
     - 7 (10 slew misses, 1 hold buffer)
     - 12
     - 0
   * - eco4 (after the leaf stage, runs/clock_tree.rst)
     - +0.186 / 0
     - +0.017
     - 5 (4 hold buffers)
     - 10
     - 0

These slacks are the flow's, with the scan controls free: the -0.07 ns paths from scan_en
that eco2 started from are held by case analysis in sign-off's func mode. The worst func path
before eco2 ran from ``u_reorder.u_pipeline.p2_q[16]$_DFF_PN0_`` to
``u_reorder.u_pipeline.p3_owned_partial_q[17]$_DFF_P_`` (-0.157 ns). Between the two
rounds the antenna stage's diodes and the tie stage's tie cells were placed and their nets
routed again, and the TNS fell from -0.267 to -2.529 ns.

The sign-off run on the layout that ended with eco2 met setup and hold (+0.181 and +0.051 ns)
but found 52 slew and 4 capacitance misses, all behind four ``wire`` buffers that eco2's
``repair_design`` had put on long scan-input nets of the camera packet builders. Nets that a
round creates have no parasitics until the next extraction, so eco2 saw those wires only by
the wire-load fallback (EST-0027). The third round, on the extraction of the second, found the
10 slew misses and mended them with 4 resizes and 2 buffers.

Access points of the data SRAMs' pins
--------------------------------------

Every global route since the first left one-track overflows along the top edge of the south
data SRAMs, and more iterations did not clear them (204 after 100). On the clean build of
commit a987d4a the route left 148, and 64 of its 75 congested gcells lay in the gcell row
483.0 to 489.9 um, x 1,800 to 2,950 um, each with one net of an SRAM input buffer and
``capacity:0 usage:1`` on a vertical edge. The same pins of the north data SRAMs, same
master, same orientation and the same offset of their top edge to the gcell grid (0.8 um
above a multiple of 6.9 um), showed none.

What the tools gave:

- Each such pin (``din0``, ``addr0``, ``wmask0``; met4, 482.74 to 483.80 um after the MX
  mirror) crosses the gcell boundary at 483.0 um. Its input buffer stands 8.5 um above the
  macro, in the channel's gcell.
- The guide of ``sram_input_207_net34966`` (data_a_low ``din0``) ran on met4 from the gcell
  476.1 to 483.0 um, inside the macro, up to the buffer's gcell; the guide of the matching
  data_b_low net started at the channel's gcell. The global router had placed the first pin
  inside the macro, where the macro blocks met4 and the edge to the channel has no capacity,
  so each such net overflows by one.
- The stage ran ``pin_access`` before ``global_route``. The global router (OpenROAD 26Q2,
  ``GlobalRouter::findPinAccessPointPositions``) takes no preferred access point for a macro
  pin, but every access point that the analysis found, and gives the pin the gcell that most
  of them fall in. Without access points it takes the middle of the pin's shape (483.27 um),
  in the channel's gcell. Which gcell wins the vote follows the phase of the macro against
  the routing tracks, which differs between the two rows (their origins lie 483 um apart, not
  a multiple of the 0.68 um met3 pitch); the access points themselves were not listed (the
  Python binding returns the map as an opaque object).

Trials on the shift stage's database of that build, first global route only (no repair),
layer adjustments as in the stage, four threads (three for the last):

.. list-table::
   :header-rows: 1

   * - pin access analysis
     - congestion iterations
     - overflow (congested gcells)
     - worst setup slack, global-route parasitics (ns)
   * - yes (the stage as it was)
     - 10
     - 148 (75), 64 of them on the south SRAMs' top edge
     - -0.109
   * - no
     - 10
     - 74 (10): none on that edge; three SRAM-corner gcells of data_b_low and the
       descriptor SRAM, three policer ``dout1[0]`` pins at the north edge, and two more
     - +0.047
   * - no
     - 50
     - 0, after 12 extra iterations
     - +0.106
   * - yes
     - 50
     - 149 (46), all on the south SRAMs' top edge; all 50 iterations run, global
       route 7 min 36 s
     - -1.396 (TNS -10.6): the rip-up detoured other nets

The stage now routes without the analysis, with up to 50 iterations, and without
``-allow_congestion`` on either of its routes, so it stops if any overflow is left (commit
657ce04). The detailed router runs its own pin access. Run at the pinned 12 threads from the
same shift database, in the ``make signoff`` run of commit 657ce04 (its build folder seeded
with the stages up to shift of the clean build of commit a987d4a, whose keys it leaves
unchanged), the first route ended with no overflow after 12 extra iterations and +0.106 ns
(TNS 0, hold +0.027 ns at ff), and the route after the stage's repair (2 resized cells, no
setup or hold repair on placement parasitics) with none. The detailed route of that database
ended with no violation after 6 iterations in 23 minutes (8 on the route of commit a987d4a).

The same run stopped in the antenna stage, 14 minutes in. An own check of that run that reads
the final database (``make check-hold-buffers-bad``) started the stage again and overwrote its
log, so the first failure's message is lost; the second attempt, on the same inputs at the
same thread count, stopped after 15 minutes: after the diodes went in, the detailed route's
third iteration left one net open, the feed of the clk_core tap buffer ``clk_core_tap_14``
(``[ERROR DRT-0206] checkConnectivity error``, ``1 pin not visited``).
The route's wrapper (flow/route.tcl) already took the wires off a net whose pin had no access
point and routed again in a new session; since commit 93ddaa1 it does the same for a net that
the router leaves broken. The run went on from the eco stage, whose key that change touches.
