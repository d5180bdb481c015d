Ring switch integration notes
=============================

The ring switch sits in the L-shaped space around the ring PHY, which takes the
north-east notch of its bounding box. It takes five asynchronous clocks and
five resets, draws its supply from the chip's met5 grid and has eight scan
chains. Ports, budgets and registers are defined in the Interface
specification, and the block's behaviour in the Ring switch specification.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Clock
     - Pin position
     - Source
     - Requirement
   * - ``clk_core``
     - north edge, at the notch corner
     - chip PLL
     - 80 MHz ±100 ppm
   * - ``clk_rxa``
     - notch west side, with the ring A pins
     - ring A PHY
     - 80 MHz ±100 ppm
   * - ``clk_rxb``
     - notch south side, with the ring B pins
     - ring B PHY
     - 80 MHz ±100 ppm
   * - ``clk_pix``
     - west edge, with the camera pins
     - camera pixel clock
     - 74.25 MHz
   * - ``pclk``
     - south edge, with the APB pins
     - APB clock
     - 50 MHz

The five clocks are asynchronous to each other, and the block synchronizes
every crossing itself. The chip must keep each clock within the frequency
shown. A ring receive clock is recovered from the upstream switch's
``clk_core``, and the reservation cap and the receive FIFOs assume at most
200 ppm between the core clocks of two neighbouring switches.

Inside the block each clock has its own tree. The specification's targets are
an insertion delay of at most 3.5 ns and a skew of at most 0.6 ns. The Liberty
views carry the insertion delays. Port budgets count from the mean clock
arrival at the port registers, so the chip's side of each interface must allow
for that delay.

The insertion delay was measured on the final database of the sign-off run of
commit 3b65584 (runs/signoff.rst, "Nine-stage flow from an empty folder, commit
3b65584"), with that run's extraction at each corner (``make check-clock-tree``).
The figures are the latest and mean late rising arrival at the register and SRAM
clock pins of each domain, in ns. Every domain misses 3.5 ns at ss_100C_1v60 and
meets it at tt_025C_1v80 and ff_n40C_1v95. Every domain meets the skew target at
every corner (at most 0.528 ns, in ``clk_core`` at ss).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ss_100C_1v60 latest / mean
     - tt_025C_1v80 latest / mean
     - ff_n40C_1v95 latest / mean
   * - ``clk_core``
     - 6.09 / 5.79
     - 3.43 / 3.24
     - 2.21 / 2.10
   * - ``clk_rxa``
     - 5.58 / 5.50
     - 3.16 / 3.12
     - 2.09 / 2.07
   * - ``clk_rxb``
     - 5.92 / 5.55
     - 3.38 / 3.14
     - 2.23 / 2.07
   * - ``clk_pix``
     - 5.74 / 5.53
     - 3.27 / 3.15
     - 2.17 / 2.10
   * - ``pclk``
     - 5.40 / 5.38
     - 3.15 / 3.14
     - 2.11 / 2.10

The domain means lie within 0.41 ns of each other at ss and 0.12 ns at tt,
which keeps the shift-mode port registers of all five domains within a 0.37 ns
window around their common mean (sign-off ``clocks``, limit 1.2 ns, run of commit 3b65584).


Resets
------

Every reset is active low and asserted asynchronously. The block synchronizes
each release in its own domain, so the chip may release a reset at any time.
Resets may be applied alone or together, in any order. Both clocks of every
crossing that a reset touches must run while it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_core_n``
     - 320 ns
     - Clears all configuration and counters. The switch forwards nothing
       during the reset and is transparent afterwards, passing both rings
       through unchanged until software sets CONTROL.enable. Stream-table
       accesses fail for 256 core cycles after the release while the tables
       are cleared.
   * - ``rst_rxa_n``
     - 200 ns
     - Clears the ring A receive side. A packet cut by the reset leaves
       ``txa`` closed with an abort word. Ring B and all configuration are
       untouched.
   * - ``rst_rxb_n``
     - 200 ns
     - The same for ring B.
   * - ``rst_pix_n``
     - 216 ns
     - Clears the pixel side of all four cameras. Packets being assembled are
       discarded, and each camera restarts at its next line start.
   * - ``rst_apb_n``
     - 320 ns
     - Clears the APB slave. An access in progress is lost and the registers
       keep their values.

Each minimum is 16 cycles of the slowest clock on either side of the
crossings that the reset touches. The reasons are given in the Ring switch
specification, section Resets.

The block must be configured again after a core reset. The other bridges on
the ring keep running meanwhile, and their packets pass the reset bridge
unchanged once the reset has ended.


Power
-----

The block uses met1 to met4 and leaves met5 to the chip. Its grid is met1
rails and vertical met4 straps 1.6 µm wide, one of each supply every
27.14 µm, and the met4 straps are the block's supply pins
(``VDD`` and ``VSS``). The SRAM rings on met3 and met4 join that grid without
met5. Nothing is drawn over the notch.

The chip's met5 grid must run horizontal straps of both supplies across the
block and via down to the block's met4 straps wherever they cross. The IR analysis assumes a met5
strap of each supply every 200 µm, with VDD straps at 50 µm and VSS straps at
150 µm above the die's south edge (plus multiples of 200 µm), and the block's
static IR drop is computed with feed points at those crossings. The feed
points are generated from the final database by ``scripts/ir_sources.py``. A coarser met5 pitch raises the drop
inside the block and must be checked again.

The specification's limit of 3% static drop per rail covers the whole path
from the chip's supply to our cells, because the drops of the two levels add.
The block's own drop, from the feed points down, is measured by the sign-off
run at the typical corner, with each SRAM at its Liberty power plus 4 mW. In
the sign-off run of commit 3b65584 it was 0.83% on VDD (14.9 mV, at the antenna
diode ANTENNA_6768 at (2,188.22, 541.28) um) and 0.63% on VSS (11.4 mV) at 170.9 mW, so the chip's met5 grid must
keep its own drop to the feed points within 2.1% of the supply on each rail.


Scan
----

The block has eight scan chains of 2,807 or 2,808 flops (22,462 in all),
stitched by placement in the global stage and balanced within one flop. Six
chains stay in clk_core. The other two cross domains through negative-level
lockup latches (``sky130_fd_sc_hd__dlxtn``), one at each crossing, each clocked
from the leaf of the flop that drives it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Ports
     - Domains, in shift order
     - Lockup latches
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - clk_core
     - none
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - clk_core, clk_pix
     - one
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_pix, clk_rxa, clk_rxb, pclk
     - three

The 64 synchronizer first stages are scan flops too, but no chain ends on one.
The chip uses the chains as follows:

* ``test_mode`` high throughout test, which takes the resets straight from
  the reset ports, holds every clock gate open and deselects every SRAM.
* ``scan_en`` high to shift. Shift runs at 25 MHz, with all five clock ports
  driven from one scan clock.
* Data enters on ``scan_in[7:0]`` and leaves on ``scan_out[7:0]``. In shift
  every port but ``scan_en`` and ``test_mode``, resets included, has 40% of
  the 40 ns period outside the block, because the tester drives them in step
  with the scan clock. ``scan_en`` and ``test_mode`` are static in both
  modes and not timed.
* The resets must be held inactive while shifting.
* Chains cross clock domains through lockup latches, so the five clock pins
  must be fed from the one scan clock with the skew the chip's tree gives,
  not from separate sources.

The SRAMs are not covered by scan. Synchronizer first stages capture
asynchronous data in functional use, so a test program should mask them at
capture. In functional use ``test_mode`` and ``scan_en`` must be tied low.


Metal fill
----------

The block is not filled, and the chip adds fill over the whole die before its
own density and DRC runs. OpenROAD's fill, streamed through the flow's layer
map, landed on the drawing layers' datatype 28 rather than on the kit's fill
layers, and the sign-off run then found the database's fill missing from the
GDS. The sign-off DRC runs on the unfilled layout.


Hand-off views
--------------

``make views`` writes the views of the routed database into
``build/flow/views_out``. Each timing view and each SPEF is written in an
OpenROAD session of its own, so that no corner's delays leak into another's.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Use
   * - ``ring_switch.gds``
     - Layout, with the cell and SRAM layouts merged (``build/flow/final``)
   * - ``ring_switch.lef``
     - Abstract of the L for chip placement and routing, with the met4 supply
       pins. Every used layer is covered over the block and the notch is closed
       on met1 to met4; met5 is left free.
   * - ``ring_switch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each with
       the block's own extracted parasitics and propagated clocks
   * - ``ring_switch.v``
     - Netlist for simulation and equivalence, without supply pins and
       physical-only cells
   * - ``ring_switch_pg.v``
     - Netlist with supply pins, taps, decaps and fill cells, for LVS and
       power-aware checks
   * - ``ring_switch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics at maximum, nominal and minimum RC
   * - ``ring_switch_func.sdc``, ``ring_switch_shift.sdc``
     - Constraints of each mode as the sign-off reads them

The Liberty models are OpenROAD's extracted timing models
(``write_timing_model``). They carry setup and hold arcs from each input port
to its clock, clock-to-output arcs, and the combinational arcs through the
block, with the clock insertion delays included in those arcs. They do not
carry power, noise, or the internal register-to-register paths, which the
block closes itself, and they hold only the ``func`` constraints. Shift-mode
timing at the chip must use the netlist and SPEF with the ``shift`` SDC.

The SRAM macros have Liberty models only at the typical corner, and the block's
timing at ss and ff uses them at every corner with a 10% late derate and a 35%
early derate. Every figure on an SRAM pin at the slow or fast corner, in these
views and in our reports, is therefore an estimate.
