Ring switch interface
=====================

This is what the ring switch shows at its ports and registers. Every port
belongs to one clock and is registered at the boundary, except ``egN_ready``,
which goes straight to the skid buffer's register, and the APB address and
control, which reach registers through one level of decode. All
configuration and counters live in the core domain.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 13 47

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - Core clock, 80 MHz from the chip PLL
   * - ``clk_rxa``, ``clk_rxb``
     - 1
     - in
     - 
     - Receive clocks recovered by the ring PHYs, 80 MHz ±100 ppm
   * - ``clk_pix``
     - 1
     - in
     - 
     - Camera pixel clock, 74.25 MHz
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 50 MHz
   * - ``rst_core_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``rst_pix_n``,
       ``rst_apb_n``
     - 1
     - in
     - asynchronous
     - Active-low reset of each domain
   * - ``rxa_data``
     - 64
     - in
     - ``clk_rxa``
     - Ring A receive word
   * - ``rxa_start``, ``rxa_end``, ``rxa_valid``, ``rxa_idle``
     - 1
     - in
     - ``clk_rxa``
     - Ring A word flags
   * - ``rxb_*``
     - as ``rxa_*``
     - in
     - ``clk_rxb``
     - Ring B receive word and flags
   * - ``txa_data``
     - 64
     - out
     - ``clk_core``
     - Ring A transmit word
   * - ``txa_start``, ``txa_end``, ``txa_valid``, ``txa_idle``
     - 1
     - out
     - ``clk_core``
     - Ring A transmit flags
   * - ``txb_*``
     - as ``txa_*``
     - out
     - ``clk_core``
     - Ring B transmit word and flags
   * - ``camN_pixel`` (N = 0 to 3)
     - 32
     - in
     - ``clk_pix``
     - Pixel of camera N
   * - ``camN_valid``
     - 1
     - in
     - ``clk_pix``
     - Pixel present in this cycle
   * - ``camN_frame_start``, ``camN_frame_end``
     - 1
     - in
     - ``clk_pix``
     - Marks the first and the last pixel of a frame
   * - ``camN_line_start``, ``camN_line_end``
     - 1
     - in
     - ``clk_pix``
     - Marks the first and the last pixel of a line
   * - ``camN_channel``
     - 2
     - in
     - ``clk_pix``
     - Channel of the line, sampled with its first pixel
   * - ``egN_data`` (N = 0, 1)
     - 64
     - out
     - ``clk_core``
     - Egress word
   * - ``egN_start``, ``egN_end``
     - 1
     - out
     - ``clk_core``
     - Header and last word of a packet
   * - ``egN_valid``
     - 1
     - out
     - ``clk_core``
     - Word offered
   * - ``egN_ready``
     - 1
     - in
     - ``clk_core``
     - Image processor takes the word
   * - ``apb_addr``
     - 12
     - in
     - ``pclk``
     - Byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1
     - in
     - ``pclk``
     - APB select, access phase, write
   * - ``apb_wdata``
     - 32
     - in
     - ``pclk``
     - Write data
   * - ``apb_rdata``
     - 32
     - out
     - ``pclk``
     - Read data
   * - ``apb_ready``, ``apb_slverr``
     - 1
     - out
     - ``pclk``
     - End of access and its error flag
   * - ``scan_in``
     - 8
     - in
     - scan clock
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan clock
     - Scan chain outputs
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static
     - Scan shift enable and test mode, low in functional use

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Budget
     - Side
   * - Ring A receive and transmit
     - ``clk_rxa``, ``clk_core``
     - input 5.0 ns, output 5.6 ns
     - notch west
   * - Ring B receive and transmit
     - ``clk_rxb``, ``clk_core``
     - input 5.0 ns, output 5.6 ns
     - notch south
   * - Cameras
     - ``clk_pix``
     - input 6.7 ns
     - west
   * - Egress
     - ``clk_core``
     - 6.25 ns both ways
     - south
   * - APB
     - ``pclk``
     - 9.0 ns both ways
     - south
   * - Scan
     - ``clk_core``, scan clock in ``shift``
     - 40% of the period both ways
     - south
   * - Resets
     - asynchronous
     - path to the reset synchronizers within 12.4 ns
     - south

A budget is the delay outside the block, counted from the mean clock arrival
at the port registers, with a minimum of zero. In ``shift`` every port but
``scan_en`` and ``test_mode``, which are static in both modes and not timed,
has 40% of the 40 ns scan clock period. Inputs are driven by
``sky130_fd_sc_hd__buf_4``, clock inputs by ``sky130_fd_sc_hd__clkbuf_8``,
and every output carries 10 fF.


Ring words
----------

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 22 46

   * - valid
     - idle
     - end
     - start
     - Word
     - Receiver
   * - 0
     - x
     - x
     - x
     - none
     - Ignored
   * - 1
     - 0
     - 0 or 1
     - 0 or 1
     - packet word
     - Stored. ``start`` marks the header, ``end`` the last word.
   * - 1
     - 1
     - 0
     - 0
     - idle
     - Deleted on FIFO write
   * - 1
     - 1
     - 1
     - 0
     - abort
     - Voids the packet in progress and is forwarded like a packet word.
       Deleted like an idle when no packet is open.

Idle and abort words carry zero data. A packet is 2 to 8 words, a header and 1
to 7 payload words, sent on consecutive cycles. A receiver still deletes an
idle inside a packet and keeps the packet open. The switch sends one only if
the next word of a through packet is late. A start word that arrives while a
packet is still open closes the open packet as aborted (the receiver emits an
abort word first) and opens the new one. Each start inside an open packet
needs an idle from upstream before the next such start, and one after the
packet it opens. A transmitter sends valid idle words
whenever nothing is eligible, so ``txa_valid`` and ``txb_valid`` are low only
while the core is in reset. The transmitter's forced-idle and hop rules are in
the Ring switch specification, section Ring path.


Packet header
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:61]
     - dest
     - Destination bridge
   * - [60:58]
     - source
     - Source bridge (CONTROL.bridge of the inserting switch)
   * - [57:55]
     - hop
     - Hop count, HOP_INIT at insertion, decremented by every enabled switch
       that forwards the packet
   * - [54]
     - egress
     - Egress port at the destination
   * - [53]
     - split
     - Stream alternates between the rings
   * - [52:45]
     - stream
     - Stream number
   * - [44:37]
     - sequence
     - Sequence number, per stream, modulo 256
   * - [36:34]
     - length
     - Payload words, 1 to 7
   * - [33]
     - frame_start
     - Packet holds the first pixel of a frame
   * - [32]
     - frame_end
     - Packet holds the last pixel of a frame
   * - [31]
     - line_start
     - Packet holds the first pixel of a line
   * - [30]
     - line_end
     - Packet holds the last pixel of a line
   * - [29]
     - odd
     - The last payload word holds one pixel
   * - [28:0]
     - 
     - Zero

A payload word holds the first pixel in [31:0] and the second in [63:32]. When
``odd`` is set, [63:32] of the last payload word is zero. A packet never
spans a line end.


Egress
------

Each egress port delivers whole packets, header first, exactly as they arrived
from the ring, with the hop count as received. ``egN_start`` is high on the
header and ``egN_end`` on the last word. A word moves at a rising edge of
``clk_core`` where ``egN_valid`` and ``egN_ready`` are both high. While
``egN_valid`` is high and ``egN_ready`` low, data and flags hold.
``egN_ready`` may change in any cycle. ``egN_valid`` may fall between the
words of a packet, for example while the other port reads the same bank. The
packets of one port never interleave, and the packets of each stream leave in
sequence order, with the gaps that the reorder rules allow (SKIP, LATE,
SLOT_DROP). A stream leaves on the port named in its stream-table word.
Outputs are low after a core reset.


APB
---

The slave follows the APB protocol with wait states and error response. An
access starts with a setup cycle (``apb_sel`` high, ``apb_enable`` low) and
holds the access phase (``apb_enable`` high, address, control and write data
stable) until ``apb_ready`` is high. ``apb_ready`` is high for one ``pclk``
cycle per access, and ``apb_rdata`` and ``apb_slverr`` are valid in that
cycle. Write responses carry zero read data.

The ``pclk`` side passes each access to ``clk_core`` by a request and
acknowledge handshake, so a register access takes several ``pclk`` cycles
and a stream-table access longer. Software must not rely on the number of
wait states. While the core reset is asserted, as seen through a
synchronizer in ``pclk``, every access completes in its first access cycle
with ``apb_slverr`` high and read data zero.


Registers
---------

Addresses are byte addresses on ``apb_addr``. Every register is 32 bits.
Unlisted bits read zero and are ignored on write. Only word-aligned addresses
are mapped.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52535701
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] enable, [3:1] bridge (local bridge number)
   * - 0x008
     - STATUS
     - RO
     - 0x1
     - [0] clear_busy, [1] enabled (CONTROL.enable)
   * - 0x00C
     - HOP_INIT
     - RW
     - 7
     - [2:0] hop count of inserted packets
   * - 0x010
     - AGE_LIMIT
     - RW
     - 1024
     - [15:0] core cycles a split stream waits before it skips
   * - 0x014
     - SLOT_LIMIT
     - RW
     - 8
     - [5:0] slots one stream may hold, 0 accepts no packet
   * - 0x020 + 4c
     - CAMERA_MAP0 to 3
     - RW
     - 0
     - Byte k: stream number of channel k of camera c
   * - 0x040
     - STREAM_INDEX
     - RW
     - 0
     - [7:0] stream-table index
   * - 0x044
     - STREAM_DATA
     - RW
     - 0 after the clear
     - Stream-table word at STREAM_INDEX
   * - 0x100 + 4k
     - counters, k = 0 to 21
     - RO
     - 0
     - Event counters, see below

These accesses end with ``apb_slverr`` high and change nothing:

* any address not in the table, including 0x158 to 0x1FC and unaligned
  addresses (reads return zero),
* a write to a read-only register,
* a STREAM_DATA read or write while STATUS.clear_busy is 1,
* a CONTROL write with enable set while STATUS.clear_busy is 1. The whole
  write is ignored, bridge included.

STATUS.clear_busy is 1 from the core reset until the 256-cycle clear of the
stream table, buckets and descriptors has ended.

Stream-table word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31]
     - enable
     - Stream admitted. A clear enable drops every packet.
   * - [30:29]
     - mode
     - 0 ring A, 1 ring B, 2 split (even numbers on A, odd on B), 3
       reserved and treated as disabled
   * - [28]
     - egress
     - Egress port at the destination
   * - [27:25]
     - dest
     - Destination bridge
   * - [24:16]
     - burst
     - Bucket size in words
   * - [15:0]
     - rate
     - Reserved rate in words per core cycle times 65,536

The rule for choosing rate and burst is in the Ring switch specification,
section Admission rule.

Counters
~~~~~~~~

Every counter is 32 bits, wraps and is cleared only by the core reset. A read
returns a whole value, never one torn by a carry.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - k
     - Address
     - Name
     - Counts
   * - 0 to 3
     - 0x100 to 0x10C
     - RATE_DROP cam0 to cam3
     - Packets dropped by the policer for lack of tokens, or because their
       stream is disabled
   * - 4 to 7
     - 0x110 to 0x11C
     - FULL_DROP cam0 to cam3
     - Packets dropped whole because the insertion buffer had no room
   * - 8 to 11
     - 0x120 to 0x12C
     - OVERRUN cam0 to cam3
     - Lines that lost words to a full crossing FIFO, one count per line
   * - 12
     - 0x130
     - REMOVED_A
     - Ring A packets removed at hop count zero
   * - 13
     - 0x134
     - REMOVED_B
     - Ring B packets removed at hop count zero
   * - 14
     - 0x138
     - SLOT_DROP eg0
     - Packets for egress 0 dropped at arrival, for lack of a free slot,
       with the stream at SLOT_LIMIT, or with the arrival queue full
   * - 15
     - 0x13C
     - SLOT_DROP eg1
     - The same for egress 1
   * - 16
     - 0x140
     - SKIP
     - Expected numbers given up, one count per number
   * - 17
     - 0x144
     - LATE
     - Packets discarded behind the expected number, at arrival or at a
       queue head, and packets still queued when their stream's expected
       number reloads
   * - 18
     - 0x148
     - DELIVERED eg0
     - Packets delivered on egress 0, counted when the last word leaves the
       bank
   * - 19
     - 0x14C
     - DELIVERED eg1
     - The same for egress 1
   * - 20
     - 0x150
     - ABORT_A
     - Abort words leaving the ring A receive FIFO, received or made for a
       cut packet
   * - 21
     - 0x154
     - ABORT_B
     - The same for ring B


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB write and policer read of one stream-table word
     - APB writes use port 0, and the policer reads on port 1. A write to the
       word that port 1 reads in that cycle waits one cycle. A packet
       therefore sees the whole old entry or the whole new one, and which one
       is free. An APB read takes a read slot of the policer ahead of the
       next packet.
   * - APB write of CONTROL.bridge, HOP_INIT, CAMERA_MAP or a limit with
       packets in flight
     - A packet uses the value present when it reaches the stage that reads
       it. Whether a packet in flight sees the old or the new value is free.
   * - Two packets of one stream, or a packet and the scrubber, on one bucket
     - Each takes the bucket from the youngest stage still holding it. The
       outcome equals handling them one at a time in arrival order.
   * - Two egress ports wanting one bank
     - Both ports are scheduled together, on different banks whenever the
       ready packets allow, the fuller ready list first. When both must read
       one bank, a port starting a packet waits for the other's packet to
       end, and otherwise they take turns word by word. Each port's words keep
       their order.
   * - Two packets of one stream that end on both rings about together
     - They enter the merge in the order in which their last words arrive,
       ring A first when both end in one cycle.
   * - Arrival and departure on one descriptor
     - Both pass the one read-modify-write pipeline in turn, and each sees the
       other's result. A queue drained of its last packet and then given an
       arrival holds exactly that arrival, whatever the cycle distance.
   * - Local insertion against through traffic
     - Through words are never stalled or lost. A whole local packet goes at
       a packet boundary when the transit buffer has room for its length plus
       3 words, ahead of queued and bypassing through words. Otherwise
       through words go first.
   * - APB access during a core reset
     - Completes in its first access cycle with ``apb_slverr`` high and no
       effect. A request pending when the reset asserts is dropped.
   * - APB access in the first cycles after a core reset
     - Until the ``pclk`` side sees the reset end, accesses end with
       ``apb_slverr`` and no effect. After that they complete normally. The
       changeover falls within five ``pclk`` cycles of the release of
       ``rst_core_n``. An access that ends without error has taken effect,
       and one that ends with an error has not.
   * - CONTROL write setting enable during the clear
     - Ignored with ``apb_slverr`` while STATUS.clear_busy is 1. A write that
       the core executes in the cycle after the clear ends is accepted.
   * - Counter read and counter event
     - The read returns the value before or after that event, never a torn
       value. The order is free.
   * - Port transfer while the logic behind it is in reset
     - Not accepted. Receive words, pixels and APB accesses are discarded or
       answered with an error, and ``txa_valid``, ``txb_valid`` and
       ``egN_valid`` are low.
