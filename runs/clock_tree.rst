Clock trees
===========

The clock-tree stage (``flow/cts.tcl``) was run six times on the placed database of commit
1643996's flow, each time followed by setup repair at the slow corner and hold repair at both
corners with the functional constraints. Insertion delay and skew below are from
``make check-clock-tree`` (late rising arrival at every register and SRAM clock pin, one
corner per session, placement parasitics).

First runs
----------

The first attempts stopped in the tree builder, each for a reason of its own:

* ``CTS-0056 Error when finding -clk_nets in DB``: the net list went in as a Tcl list, whose
  braces around the escaped gate names the builder cannot read. It is now joined with spaces.
* ``CTS-0118 No phyiscal master cell found for dummy cell sky130_fd_sc_hd__clkinv_16``:
  dummy loads are off (``-dont_use_dummy_load``).
* ``CTS-0105 Net "clk_core_trunk_0_net24730" already has clock buffer
  clk_core_trunk_3_buffer24743. Skipping...``: the builder skips a net whose driver is one
  of its own buffers, so clk_core got no tree. The trunk now uses ``buf_16``, which is not in
  the builder's list.
* The stage's last checks stopped on ``supply pin clkbuf_leaf_1146_.../VGND is not on a
  GROUND net``: tree and hold buffers need ``global_connect`` before the checks.

Runs that built trees
---------------------

With four ``clkbuf_16`` on the trunk, the arrival at the inner corner was 1.47 ns at
ss_100C_1v60, about 0.35 ns a buffer. The register tree then added 8 to 12 levels of
``clkbuf_8`` or ``clkbuf_16``. The tree builder gives the clock gates and the SRAMs a macro
tree of their own, and its leaves there ran 600 um wires at up to 1.9 ns a stage. The 112
clock gates were ``sdlclkp_1`` and took 0.5 ns.

Hanging the SRAM clock pins on the nearest register leaf, as the plan asks, put them up to
1,348 um from that leaf's driver, since no register lies east of the data SRAMs. A buffer of
their own beside each pin, fed from the leaf's parent net, gave 8.13 ns at the far pins. We
left the SRAMs on the builder's macro tree.

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - tree settings
     - clk_core insertion, ss (ns)
     - clk_core skew, ss / ff (ns)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - hold buffers
   * - SRAMs on own buffers
     - 4 x clkbuf_16
     - clkbuf_4/8, defaults
     - 8.13
     - 3.35 / 1.28
     - -0.522 / -3.68
     - +0.126
     - 4,298
   * - SRAMs on macro tree
     - 4 x clkbuf_16
     - clkbuf_4/8, defaults
     - 6.67
     - 2.06 / 0.77
     - -0.555 / -3.71
     - +0.132
     - 3,406
   * - gates sized up
     - 2 x buf_16
     - clkbuf_8/16, 30 sinks, 100 um, repeaters 250 um
     - 5.85
     - 2.38 / 0.93
     - -0.263 / -3.36
     - +0.137
     - 3,490
   * - repeaters 150 um
     - 2 x buf_16
     - as above, repeaters 150 um
     - 6.75
     - 2.80 / 1.09
     - -0.179 / -1.75
     - -0.013
     - 4,090
   * - kept
     - 1 x buf_16
     - clkbuf_8/16, 40 sinks, 150 um, repeaters 500 um
     - 5.05
     - 1.63 / 0.64
     - +0.032 / 0.00
     - +0.135
     - 2,869

``-balance_levels`` gave the same tree as the kept run without it, so it was dropped.

Two more trees were built on the placed database of the same flow, without repair, to see
where the skew comes from (``make check-clock-tree`` on each, slow corner):

.. list-table::
   :header-rows: 1

   * - tree settings
     - clk_core insertion (ns)
     - skew ss / ff (ns)
   * - 20 sinks, 80 um, repeaters 500 um, ``-balance_levels``
     - 5.47
     - 2.03 / 0.77
   * - 40 sinks, 150 um, ``-sink_clustering_levels 2 -balance_levels``
     - 5.32
     - 1.88 / 0.73

Neither helped. The spread is inside the register tree itself: on the kept tree the worst
path's launch register hangs off a level-5 buffer driving 24 leaf buffers (0.96 ns) and a leaf
of 40 sinks (0.71 ns), the capture register off one driving 6 (0.43 ns) and a leaf of 19
(0.33 ns). The builder's branches end with unequal numbers of clusters where the register
density is uneven.

Kept run
--------

At ss_100C_1v60 the other domains measure clk_rxa 2.00 ns and 0.26 ns skew, clk_rxb 2.20 and
0.24, clk_pix 2.55 and 0.77, pclk 0.83 and 0.04. clk_pix's skew comes from one early sink,
the lockup latch ``scan_lockup_7_1``; its flip-flops alone spread 0.42 ns. At ff_n40C_1v95
every domain but clk_core passes.

Open
----

* clk_core misses both limits (5.05 ns against 3.5 ns, 1.63 ns against 0.6 ns at the slow
  corner). Its farthest registers are 1.8 mm from the inner corner and the builder's tree
  reaches them through about ten levels. Meeting 3.5 ns needs a hand-built H-tree with fewer,
  larger stages from the inner corner, which has not been tried.
* The SRAM clock pins are on the builder's macro tree, not on the register tree as the plan
  says, for the reason above. Timing at placement met with them there.

Designed structure
==================

The plan now builds the top of clk_core by hand (``flow/cts.tcl``). The trials below ran the
stage on the placed database of the first layout (commit 1980026 RTL), which has no SRAM
read-data band yet. Figures are late rising arrivals on placement estimates.

Library first
-------------

``clkbuf_16`` at ss_100C_1v60 with a 0.22 ns input slew takes 0.26 ns into a light load,
0.32 ns into 42 fF and 0.48 ns into 182 fF (Liberty table). The 0.3 ns a level that 3.0 ns
of insertion implies therefore holds only for stages that drive less than about 200 um of
wire. On this outline the stages above the taps drive 300 to 900 um arms, and measured:

.. list-table::
   :header-rows: 1

   * - stage
     - arrival at output, ss (ns)
     - stage delay (ns)
   * - port net (chip's ``clkbuf_8``, 15 um)
     - 0.03
     - 
   * - trunk buffer at the port, 1.07 mm to the inner corner
     - 0.51
     - 0.47
   * - trunk buffer at the inner corner, 1.16 mm to the root
     - 1.17
     - 0.64
   * - root, four arms of 600 to 900 um
     - 2.13
     - 0.93
   * - level-1 nodes, four arms of 85 to 582 um each
     - 2.95 to 3.16
     - 0.80 to 1.01
   * - taps
     - 3.42 to 3.95
     - 0.45 to 0.50

The farthest registers in the west arm are about 3.7 mm (Manhattan) from the clk_core pin at
the notch corner. With a binary H-tree (four levels of two) the taps were reached at 3.5 to
3.9 ns; with two levels of four at 3.4 to 3.7 ns. The builder's trees below the taps add 1.5
to 2.5 ns. The insertion limit of 3.5 ns at the slow corner cannot be met with this pin
position and this outline, and the plan's 3.0 ns cannot be either.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core mean / skew at ss (ns)
     - finding
   * - 1
     - binary H-tree, 16 taps, builder with ``clkbuf_4/8``, 20 sinks in 60 um
     - 5.61 / 1.76
     - regions of 1.2 by 1.0 mm under one tap; leaves of 11 sinks on average
   * - 2
     - two levels of four, trunk buffer at the port, builder with ``clkbuf_8/16``, 100 um
     - 5.16 / 1.23
     - taps with clock gates spread 1.0 ns inside
   * - 3, 4
     - delay cells by a table of delays, at taps, roots and leaves
     - 5.6 to 8.3 spread
     - the cells were legalized up to 412 um away after the last measurement, and real
       delays were larger than the table
   * - 5
     - gates on taps of their own from the root
     - 5.59 / 1.61
     - gated registers 0.3 to 0.9 ns late
   * - 6 to 8
     - balancing in measured rounds, cells legalized before each round
     - 5.62 / 1.39
     - the leaf step counted the clock gates (``sdlclkp``) as registers and delayed the
       gate taps by 0.8 ns
   * - 9
     - that fixed
     - 5.42 / 1.25
     - tap means 5.35 to 5.59; the latest pin is a data SRAM clock (6.24 ns) whose read
       registers lie far from it on this placement

Trial 9 by the project's check (``scripts/clock_tree.tcl``, placement estimates, tree before
repair):

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - mean ss (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 6.24 / 3.69 / 2.56
     - 5.42
     - 1.25 / 0.78 / 0.57
   * - clk_rxa
     - 5.26 / 3.00 / 2.01
     - 5.15
     - 0.18 / 0.13 / 0.09
   * - clk_rxb
     - 5.31 / 2.93 / 1.96
     - 5.25
     - 0.22 / 0.10 / 0.06
   * - clk_pix
     - 5.48 / 3.15 / 2.15
     - 5.28
     - 0.42 / 0.25 / 0.20
   * - pclk
     - 5.10 / 2.95 / 1.98
     - 5.09
     - 0.03 / 0.02 / 0.01

The five domains now arrive within 0.33 ns of each other on average at every corner, which is
what shift mode needs. The setup repair after this tree, with the layer parasitics, went from
-3.262 to +0.069 ns and hold from -0.657 to +0.129 ns with 2,846 hold buffers (trial 7).

Trial through the new flow
--------------------------

The first layout's RTL (commit 1980026) was taken through the new global-stage tail (SRAM
read-data band, SRAM input buffers), the placement stage and the clock-tree stage of commit
2357f69's flow with the global-stage fix that followed it, starting from the first layout's
placed database. The band moved all 256 read-data registers beside their pins. Every SRAM
then hangs on a copy of a leaf that clocks 4 to 17 of its 32 read registers (the band spans
more than one leaf). The four lockup latches moved to their flops' leaves.

By the project's check on the stage's database (after setup and hold repair, placement
estimates):

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - mean ss (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 6.14 / 3.63 / 2.54
     - 5.64
     - 0.91 / 0.59 / 0.44
   * - clk_rxa
     - 5.77 / 3.23 / 2.16
     - 5.70
     - 0.22 / 0.10 / 0.06
   * - clk_rxb
     - 5.50 / 3.10 / 2.09
     - 5.42
     - 0.23 / 0.11 / 0.06
   * - clk_pix
     - 5.74 / 3.26 / 2.20
     - 5.55
     - 0.57 / 0.30 / 0.20
   * - pclk
     - 5.44 / 3.18 / 2.13
     - 5.42
     - 0.05 / 0.03 / 0.02

The tap means lie between 5.58 and 5.89 ns at ss after balancing. The remaining clk_core
skew at ss is inside the taps, where the builder's subtrees spread 0.2 to 0.6 ns. Setup went
from -0.133 ns at placement (with the 0.75 ns tree allowance) to -3.461 ns once the tree
stood and to -0.209 ns (TNS -0.519 ns) after repair; hold ended at +0.130 ns with 1,846
buffers. The worst setup paths are recovery checks from ``test_mode``, which the flow leaves
free and sign-off holds at 0.

Current RTL
-----------

The RTL of commit 621bf37 through the flow of commit b9e044f (build from a clean folder:
synthesis 85,122 cells with the macros, global placement with the SRAM band and input buffers,
placement, clock tree). Setup after placement was +0.037 ns with the 0.75 ns tree allowance;
after the tree it read -5.549 ns before repair and +0.027 ns (TNS 0) after it, hold +0.125 ns
with 1,381 hold buffers (13,823 um2, 1.17% of standard-cell area). Tap means after balancing
lie between 5.62 and 5.92 ns at ss; the short domains were brought to 5.27 to 5.73 ns.

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - mean ss (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 6.29 / 3.69 / 2.56
     - 5.66
     - 1.00 / 0.62 / 0.45
   * - clk_rxa
     - 5.55 / 3.14 / 2.10
     - 5.43
     - 0.28 / 0.15 / 0.09
   * - clk_rxb
     - 5.78 / 3.23 / 2.16
     - 5.70
     - 0.26 / 0.13 / 0.08
   * - clk_pix
     - 5.49 / 3.12 / 2.11
     - 5.41
     - 0.26 / 0.14 / 0.11
   * - pclk
     - 5.45 / 3.18 / 2.13
     - 5.43
     - 0.04 / 0.02 / 0.02

Against the targets at this stage: the four short domains meet the skew limit at every corner
and clk_core at ff only. Insertion misses 3.5 ns at ss in every domain, for the reason given
under "Library first"; the domains lie within 0.29 ns of each other's means at ss, which is
what shift mode needs. clk_core's skew at ss and tt comes from inside the taps, where the
builder's subtrees spread up to 0.6 ns. This tree was not routed. The next step is to balance
within the taps (smaller regions or leaf balancing to a tighter target) before routing.

Balancing inside the taps
-------------------------

Three runs of the clock-tree stage on that placed database (current RTL, flow of commit
b9e044f), three or four threads, each judged by ``make check-clock-tree`` on the stage's
``tree_only.odb`` (the tree before repair, placement estimates). A leaf is a net that clocks
registers directly. Per-leaf arrivals came from a scratch script that walks each tap's
subtree; it is not part of the flow.

What the first tree showed at ss: the latest sinks were the SRAM clock pins (6.20 to
6.29 ns), each macro's two clock pins on one copy of a leaf buffer with about 1 mm of wire
across the macro; then the leaves of tap 11, the largest region by area, whose subtree the
builder made one level deeper (6.0 to 6.08 ns); the earliest were two leaf-level nets of
one or two registers hung on upper levels of the builder's tree (5.29 and 5.35 ns). The leaf
step then aimed at 0.1 ns before the clk_core mean and added a cell only where 80% of the
miss reached the smallest step, so leaves up to 0.31 ns early stayed as they were.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core skew ss / tt / ff (ns)
     - hold buffers after repair
   * - first tree (above)
     - none
     - 1.00 / 0.62 / 0.45
     - 1,381
   * - 1
     - one SRAM leaf copy per clock pin; delay cells at the full miss; leaves of all five
       domains aimed at 0.25 ns under the 99th percentile of clk_core's leaf means; registers
       beside a subtree get a cell at their buffer
     - 1.49 / 0.91 / 0.68
     - 4,362
   * - 2
     - only clk_core's leaves; registers beside a subtree only when within 50 um of each
       other, the cell at their centre
     - 1.13 / 0.67 / 0.45
     - 1,312
   * - 3
     - window 0.3 ns under the latest leaf; each register beside a subtree gets a cell of its
       own, standing at the register
     - 0.55 / 0.36 / 0.26
     - 1,596

Run 1 failed for two reasons that the record kept: a delay cell standing at its buffer drove
0.15 pF of wire to two registers 705 um apart (2.3 ns of slew, arrival 7.06 ns), and the
short domains' leaves, aimed at clk_core's window, took 2,119 cells and their own skew rose.
Run 2 left the two early registers alone (over 50 um apart) and the 1% of leaves above the
percentile, all in tap 11. Run 3 is the stage as committed in a679a8d: 552 delay cells at the
leaves, tap means within 0.2 ns, every domain within 0.6 ns of skew at every corner on
placement estimates. Insertion is as before (clk_core 6.30 / 3.67 / 2.51 ns at
ss / tt / ff), above the 3.5 ns target for the reason under "Library first".

Current RTL, flow of 52f2443
----------------------------

The stage as committed in 52f2443 (SRAM leaf copies in the leaf balancing), on the placed
database of that flow (egress pins west of the descriptor SRAM, read-data registers held
beside their pins), seven threads: 19 delay cells at the taps, 1,348 at the leaves (window
towards 5.588 ns), 13 at the roots of the short domains. ``make check-clock-tree`` on the
stage's ``tree_only.odb``, placement estimates:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - mean ss (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 5.88 / 3.43 / 2.35
     - 5.43
     - 0.56 / 0.40 / 0.29
   * - clk_rxa
     - 5.25 / 3.02 / 2.03
     - 5.20
     - 0.15 / 0.06 / 0.03
   * - clk_rxb
     - 5.34 / 3.15 / 2.15
     - 5.28
     - 0.17 / 0.12 / 0.11
   * - clk_pix
     - 5.65 / 3.18 / 2.14
     - 5.42
     - 0.47 / 0.26 / 0.17
   * - pclk
     - 5.22 / 3.05 / 2.06
     - 5.20
     - 0.04 / 0.03 / 0.02

Every domain meets the skew limit at every corner and the insertion limit at tt and ff; at ss
every domain misses 3.5 ns, for the reason under "Library first". The domain means at ss lie
within 0.23 ns. After repair: setup +0.039 ns, hold +0.119 ns, 2,215 hold buffers from this
stage. On the extraction of the detailed route, before ECO, the worst setup path has 0.89 ns of
clock skew against it (runs/parasitics.rst), so the routed tree is wider than this table. The
own check was not run on an extraction of this layout; that is part of the next sign-off run.

Clock-pin slew on the routed leaves
-----------------------------------

The sign-off run on the raised-descriptor layout (runs/signoff.rst) found 50 of 22,374 clock
pins over the 150 ps slew limit at tt_025C_1v80, worst 308 ps at
``u_cam3.u_pixel_writer.pixel_q[0]``, which was also the one clk_pix port register outside its
0.5 ns window (0.544 ns early). Every such pin sat on a leaf whose ``clkbuf_16`` reaches its
sinks over a long routed wire: the camera packet builders' word gates on the clock-gate tap,
two clk_pix entry-gate leaves, the rx_fifo_b port registers and one read-data leaf of the
token bucket. The tree itself was built to about 120 ps on placement estimates, which do not see
those wires.

The leaf stage (flow/leaves.tcl) extracts the routed database at nominal RC, lists every clock
pin over 135 ps at tt in a session of its own (flow/leaf_slew.tcl), and then moves each leaf's
listed pins to a driver at their centre. Where every sink of a leaf is listed, the leaf's own
driver moves; otherwise a copy of it, driven from the same net, takes the listed pins, so that
they stay at the leaf's depth. The fourth ECO round then repairs setup and hold on the new
extraction.

.. list-table::
   :header-rows: 1

   * - leaf net
     - pins over 135 ps
     - change
   * - clknet_leaf_43_clk_core_tap_6_net
     - 20 of 20
     - driver moved
   * - clknet_2_3__leaf_clk_core_gate_tap_1_net
     - 19 of 19
     - driver moved
   * - clknet_leaf_4_clk_core_tap_7_net
     - 16 of 17
     - copy of the driver
   * - clknet_2_1__leaf_clk_core_gate_tap_1_net
     - 13 of 13
     - driver moved
   * - clknet_3_4__leaf_clk_rxb_regs
     - 12 of 12
     - driver moved
   * - clknet_2_0__leaf_clk_core_gate_tap_1_net
     - 10 of 10
     - driver moved
   * - clknet_leaf_5_clk_pix, clknet_leaf_7_clk_pix
     - 4 of 4 each
     - drivers moved
   * - clknet_1_0__leaf_clk_pix_regs
     - 1 of 12
     - copy of the driver

The stage routed its 17 touched clock nets with no violation. The fourth ECO round then read
+0.186 ns setup and +0.017 ns hold on its extraction (both corners in one session, scan
controls free) and added or resized 5 cells, 4 of them hold buffers.

On the final database of the ``make signoff`` run of commit 74d5cf6 (sign-off extraction at
tt), 33 pins on seven leaves were still over 150 ps. Their leaves span far more than the
100 um that the tree was planned with, which no placement of one driver can serve:

.. list-table::
   :header-rows: 1

   * - leaf net
     - pins over 150 ps / pins
     - extent of the leaf (um)
     - driver input / output slew (ps)
   * - clknet_leaf_5_clk_pix
     - 4 / 4
     - 124 x 1,113
     - 172 / 244
   * - clknet_3_4__leaf_clk_rxb_regs
     - 12 / 12
     - 860 x 65
     - 101 / 242
   * - clknet_2_3__leaf_clk_core_gate_tap_1_net
     - 19 / 19
     - 82 x 359
     - 227 / 190
   * - clknet_leaf_7_clk_pix
     - 4 / 4
     - 299 x 571
     - 172 / 188
   * - clknet_leaf_43_clk_core_tap_6_net
     - 20 / 20
     - 374 x 35
     - 194 / 159
   * - clknet_2_0__leaf_clk_core_gate_tap_1_net
     - 10 / 10
     - 37 x 446
     - 225 / 152
   * - clknet_leaf_4_clk_core_tap_7_net
     - 1 / 16 (the lockup latch ``scan_lockup_6_0``)
     - 757 x 261
     - 542 / 159

The clk_pix leaves join entry gates of two cameras up to 1.1 mm apart, and the rxb leaf joins
the reset synchronizer with the port registers along the notch. The next change is in the
clock-tree stage: leaves cut by location to the planned 100 um, so that the leaf stage is not
needed, with the lockup latches' gate pins among the sinks that it checks.

Leaf cuts in the clock-tree stage
---------------------------------

The clock-tree stage now cuts every leaf that is wider or taller than 200 um into parts of at
most 100 um, by halving the sinks at the median across the longer side of their box
(flow/leaf_cut.tcl). The part nearest the driver keeps it, and each other part gets a copy of
the driver on the same input net, so every sink keeps its depth. Clock gates count as sinks
here. The cut runs before the balancing, and the leaf stage after routing uses the same cut
before it falls back to moving drivers. A cut at 100 um tried first on the placed database of
the previous layout took 288 leaves and 638 added or moved drivers, nearly all of them ordinary
leaves of 20 registers 100 to 150 um long, so only leaves over 200 um are cut.

A second balancing pass puts the leaves of each short domain's port registers (68 for clk_rxa
and clk_rxb, 156 for clk_pix, 80 for pclk, the registers that the sign-off ``clocks`` check
counts) within 0.2 ns of the latest of them. The smallest balancing step is now a
``clkbuf_2``. The ``clkbuf_1`` it replaces was the clock delay cell over its capacitance
limit at sign-off, since it drove two roots 400 um apart.

On the RTL-freeze floorplan (flow of commit 10d5632, build of this section's run), the stage
cut 14 leaves with 51 drivers added or moved, among them the four clk_pix entry-gate leaves,
the clk_rxb leaf along the notch and the leaf of ``scan_lockup_6_0``. The port-register pass
needed no delay cell in any domain. The leaf balancing took 1,284 delay cells in 4 rounds, up
from 239 with ``clkbuf_1``, because a ``clkbuf_2`` with a light load delays less than the
0.25 ns step that the rounds assume. The own check on the stage's database (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 6.116 / 3.557 / 2.435
     - 0.589 / 0.416 / 0.291
   * - clk_rxa
     - 6.082 / 3.438 / 2.312
     - 0.117 / 0.089 / 0.074
   * - clk_rxb
     - 5.895 / 3.358 / 2.260
     - 0.140 / 0.121 / 0.095
   * - clk_pix
     - 6.009 / 3.424 / 2.316
     - 0.552 / 0.296 / 0.202
   * - pclk
     - 5.476 / 3.188 / 2.148
     - 0.114 / 0.077 / 0.059

Skew is within 0.6 ns in every domain at every corner at this stage, where clk_pix had 1.2 ns
at ss on the previous routed layout. Insertion still misses 3.5 ns at ss in every domain, and
clk_core at tt by 0.06 ns.

After routing, the leaf stage of the same build listed 13 clock pins over 135 ps at tt, all on
one leaf of the clk_core gate tap (``clknet_1_0__leaf_clk_core_gate_tap_0_net``, worst 166 ps,
narrower than 200 um), and moved its driver to their centre. On the final database, the
sign-off run of commit c13abc8 (runs/signoff.rst) read the worst clock-pin slew at tt as
121 ps, with no pin over 150 ps, and every port-register window within its limit (clk_pix
0.39 ns at ss). The own check on that run's extraction:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 6.020 / 3.385 / 2.182
     - 0.819 / 0.473 / 0.282
   * - clk_rxa
     - 5.563 / 3.098 / 2.037
     - 0.153 / 0.078 / 0.056
   * - clk_rxb
     - 5.705 / 3.195 / 2.091
     - 0.151 / 0.121 / 0.086
   * - clk_pix
     - 5.965 / 3.333 / 2.183
     - 0.677 / 0.353 / 0.222
   * - pclk
     - 5.453 / 3.139 / 2.091
     - 0.117 / 0.075 / 0.055

The routed skew at ss rose over the stage's figures by 0.23 ns in clk_core and 0.13 ns in
clk_pix, and both miss 0.6 ns there; at tt and ff every domain passes. Insertion at ss is
unchanged in kind, 5.5 to 6.0 ns against 3.5.

Skew trim on the route
----------------------

The routed skew at ss comes from two kinds of leaf that the placement estimates did not show.
On the sign-off extraction of commit c13abc8's layout the latest clk_core sinks were three
leaves of tap 10 at the south edge (``clknet_leaf_46``, ``clknet_leaf_47`` and
``clk_sram_leaf_9``, 5.99 to 6.02 ns), whose parent ``clkbuf_2_3_0_clk_core_tap_10_net``
reaches them over 800 to 1,300 um of wire; every other clk_core leaf was at or under 5.84 ns.
The earliest were 42 leaves of taps 13 and 14 at 5.20 to 5.29 ns, most of them behind a
balancing cell that came out longer than its step on placement estimates. In clk_pix the
earliest were nine leaves of the port and synchronizer registers (5.29 to 5.41 ns) against
the camera 3 entry-gate leaves at 5.96 ns.

Two stages after the leaf stage (flow/trim.tcl, run as ``trim`` and ``trim2``) now extract
the routed database at max RC, as sign-off does at ss, and list every leaf's earliest and
latest arrival in a session of their own (flow/trim_list.tcl). A leaf more than 0.35 ns after
its domain's mean moves to a copy of its parent buffer that stands beside the parent and is
driven from the parent's input net. A leaf whose earliest sink is more than 0.55 ns before the
latest of the rest gets a ``clkbuf_2`` in front of its buffer; on this route such a cell takes
0.30 to 0.33 ns at ss. The second stage measures again and adds delay cells only, because a
delay cell takes a leaf buffer's load off its parent net and the siblings then come earlier.
The listing of the first stage read the same skew as the own check on the sign-off extraction
(0.819 and 0.676 ns against 0.819 and 0.677).

The first trial placed each copy at its late leaves. The copies then loaded tap 10's input
net with 750 to 1,300 um of wire each, and the rest of tap 10 came 0.38 to 0.46 ns later
(6.20 ns); the second stage would have put delay cells on 1,165 leaves, so it was stopped. The
copy now stands beside the parent, and the parent's long wire to the late leaves is split off
and driven on its own.

.. list-table::
   :header-rows: 1

   * - stage listing (max RC, ss)
     - clk_core earliest / latest / skew (ns)
     - clk_pix earliest / latest / skew (ns)
     - change
   * - trim (before)
     - 5.199 / 6.018 / 0.819
     - 5.286 / 5.963 / 0.676
     - one copy of ``clkbuf_2_3_0_clk_core_tap_10_net`` for the three late leaves; 51 delay
       cells (42 clk_core, 9 clk_pix)
   * - trim2 (after the first stage)
     - 5.213 / 5.837 / 0.623
     - 5.356 / 5.963 / 0.607
     - 27 delay cells, among them the three leaves of the copy, which came to 5.21 to 5.27 ns
   * - trim3 (after the second stage)
     - 5.221 / 5.837 / 0.615
     - 5.376 / 5.962 / 0.586
     - 16 delay cells

The second round's 27 cells again took load off their parent nets, and the sign-off run of
commit d9ab4e5 read clk_core at 0.614 ns of skew at ss. A third round (``trim3``, the same
script) added 16 cells. In all, the three rounds added one ``clkbuf_16`` feed and 94
``clkbuf_2`` delay cells; the fourth ECO round that follows changed 4 cells and added no hold
buffer. The own check on the extraction of the sign-off run of commit 3f5cd98:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion ss / tt / ff (ns)
     - skew ss / tt / ff (ns)
   * - clk_core
     - 5.843 / 3.282 / 2.131
     - 0.580 / 0.360 / 0.230
   * - clk_rxa
     - 5.563 / 3.098 / 2.037
     - 0.153 / 0.078 / 0.056
   * - clk_rxb
     - 5.705 / 3.195 / 2.091
     - 0.151 / 0.121 / 0.086
   * - clk_pix
     - 5.965 / 3.333 / 2.183
     - 0.571 / 0.290 / 0.175
   * - pclk
     - 5.453 / 3.139 / 2.091
     - 0.117 / 0.075 / 0.055

Every domain is now within 0.6 ns of skew at every corner on the routed database. The margin
in clk_core is 0.02 ns, since each round's delay cells move their siblings by a few tens of
picoseconds that the round cannot see. Insertion at ss is unchanged in kind (5.45 to 5.97 ns)
and still misses 3.5 ns in every domain, for the reason under "Library first". The trim
stages repeat about 40 lines of the leaf stage (legalizing only the new cells, rerouting the
touched nets); sharing them would change the leaf stage's key and rebuild the layout from
there, so it was left for the next layout.

The ``make signoff`` run of commit a987d4a from an empty build folder (runs/signoff.rst,
"Clean build, commit a987d4a") rebuilt this layout and gave the same table on its own
extraction, to the picosecond: clk_core 5.843 / 3.282 / 2.131 ns of insertion and 0.580 /
0.360 / 0.230 ns of skew at ss / tt / ff, clk_pix 0.571 / 0.290 / 0.175 ns of skew, and the
same failure at ss on insertion in every domain.


The ``make signoff`` run of commit 93ddaa1 (runs/signoff.rst, "Global route without overflow,
commit 93ddaa1") keeps the tree of this layout, which its build folder took from the clean
build of commit a987d4a, and routes it anew from the global route on. The three trim rounds
found 14 late and 78 early clk_core leaves on the new route (3 and 42 before) and added one
feed and 81, 26 and 6 delay cells. On its own extraction clk_core reads 5.918 / 3.340 / 2.162
ns of insertion and 0.558 / 0.359 / 0.227 ns of skew at ss / tt / ff, clk_pix 0.548 / 0.272 /
0.166 ns of skew, the other domains at most 0.138 ns; the failure at ss is on insertion alone
(5.49 to 5.92 ns), and the clk_core skew margin is 0.04 ns.

The ``make signoff`` run of commit e86a3df (runs/signoff.rst, "Sign-off of the flat-read
layout, commit e86a3df") is on the layout of the flat-read synthesis, built from an empty
folder with this flow. Its three trim rounds found 8 late and 65 early clk_core leaves and
added two feeds and 65, 167 and 64 delay cells. On its own extraction clk_core reads 6.211 /
3.517 / 2.271 ns of insertion and 0.672 / 0.427 / 0.263 ns of skew at ss / tt / ff, clk_pix
0.388 / 0.220 / 0.148 ns of skew, the other domains at most 0.232 ns. The check fails on
insertion at ss in every domain, on clk_core's insertion at tt and on clk_core's skew at ss:
the eight late leaves of tap 11 stand 700 um from the feed that the first round gave them,
which moved them by only 0.01 to 0.03 ns, and the earliest leaf fell 0.12 ns below the third
round's bound after that round's cells went in.

The ``make signoff`` run of commit aebc5ba (runs/signoff.rst, "Skew round on the route, commit
aebc5ba") adds a fourth skew round after the last ECO round: 417 clk_core leaves more than
0.45 ns below the latest get one delay cell each, and a hold round follows. On its own
extraction clk_core reads 6.205 / 3.514 / 2.270 ns of insertion and 0.594 / 0.361 / 0.228 ns
of skew at ss / tt / ff, the other domains as before. Skew is within 0.6 ns in every domain at
every corner; the check fails on insertion at ss in every domain and on clk_core's at tt.

The run of the nine-stage flow (runs/signoff.rst, "Nine-stage flow from an empty folder, commit
3b65584") puts the leaf-slew stage and three skew rounds after the first ECO round and its
diodes: trim (2 feeds for late leaves, 63 delay cells), trim2 (18) and trim3 (178 delay cells
against the 0.45 ns window). On its sign-off extraction clk_core reads 6.090 / 3.427 / 2.206 ns
of insertion and 0.528 / 0.318 / 0.194 ns of skew at ss / tt / ff; clk_rxb 5.923 / 3.381 /
2.228 ns and 0.478 / 0.288 / 0.189 ns, its skew at ss up from 0.23 ns because the first round
hung ten late clk_rxb leaves on one new feed (two on the run of commit aebc5ba), which left
them at up to 5.919 ns. Skew is within 0.6 ns in every domain at every corner, insertion within
3.5 ns at tt and ff in every domain; the check fails on insertion at ss alone.
