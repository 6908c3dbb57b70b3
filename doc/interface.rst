Lynton-C2C interface
====================

This document gives what is seen at the ports and registers of the two
blocks, ``c2c_top`` with six slices and ``c2c_top8`` with eight, and of each
``c2c_slice``, in enough detail to verify either block from. Both blocks place
the same slice and behave alike at their ports, and they differ only in the
slice count. Frame format, clocks and resets are defined in the Lynton-C2C
specification, and this document refers to its sections by name.

Top ports
---------

``<k>`` is the slice number, 0 to 5 in ``c2c_top`` and 0 to 7 in ``c2c_top8``.
Inputs on the core clock are sampled at the rising edge of ``core_clk``, and
outputs change after it.

==========================  =====  =====  ===========  ==================================================
port                        dir    width  clock        function
==========================  =====  =====  ===========  ==================================================
``core_clk``                in     1                   core clock, 1.475 GHz
``core_rst_n``              in     1      async        core reset, active low
``sync_pulse``              in     1      core_clk     loads the schedule counter from ``SYNC_LOAD``
``scan_en``                 in     1                   scan shift enable; 0 in functional mode
``scan_in``                 in     19/25               scan chain inputs (``c2c_top``/``c2c_top8``)
``scan_out``                out    19/25               scan chain outputs (``c2c_top``/``c2c_top8``)
``tx<k>_valid``             in     1      core_clk     transmit beat valid
``tx<k>_first``             in     1      core_clk     first beat of a vector
``tx<k>_reg``               in     1      core_clk     the beat is a register access
``tx<k>_data``              in     256    core_clk     beat data
``rx<k>_valid``             out    1      core_clk     receive beat valid
``rx<k>_first``             out    1      core_clk     first beat of a vector
``rx<k>_last``              out    1      core_clk     last (tenth) beat of a vector
``rx<k>_error``             out    1      core_clk     with ``rx<k>_last``: the frame had a CRC-32 error or an uncorrectable codeword
``rx<k>_reg``               out    1      core_clk     the beat is a register response
``rx<k>_data``              out    256    core_clk     beat data
``phy<k>_rx_clk``           in     1                   receive word clock, forwarded with the data
``phy<k>_rx_rst_n``         in     1      async        receive word reset, active low
``phy<k>_rx_data``          in     512    phy_rx_clk   received PHY word, four lanes
``phy<k>_tx_clk``           in     1                   transmit word clock
``phy<k>_tx_rst_n``         in     1      async        transmit word reset, active low
``phy<k>_tx_data``          out    512    phy_tx_clk   transmitted PHY word, four lanes
==========================  =====  =====  ===========  ==================================================

Each slice has three scan chains, one for each clock domain, and the spine
has one. Slice ``k`` takes ``scan_in[3k+2:3k]`` and drives
``scan_out[3k+2:3k]`` (bit ``3k`` for the core clock, ``3k+1`` for the receive
word clock, ``3k+2`` for the transmit word clock). The spine's chain is on bit
18 in ``c2c_top`` and bit 24 in ``c2c_top8``.

Pins and outline
----------------

Both blocks are a strip 139.32 um tall, with the slices in one row and the
spine in the middle. Every signal pin is on the north or the south edge.

====================  ==============================================  ============================================
edge                  ports                                           place
====================  ==============================================  ============================================
north, at the spine   ``core_clk``, ``core_rst_n``, ``sync_pulse``,   ``core_clk`` at the centre of the spine, the
                      ``scan_en``, ``scan_in``, ``scan_out``          others beside it (42 pins in ``c2c_top``,
                                                                      54 in ``c2c_top8``)
north, over slice k   ``tx<k>_*``, ``rx<k>_*``                        over their slice, in slice order
south, under slice k  ``phy<k>_rx_*``, ``phy<k>_tx_*``                in front of their slice's PHY
====================  ==============================================  ============================================

============  ========================================  ================================================
block         die                                       source
============  ========================================  ================================================
``c2c_top``   1,032.75 x 139.32 um (143,883 um2)        ``top-route-22`` (1,032.80 x 139.32 um in
                                                        release 1.1, ``signoff-top-6``)
``c2c_top8``  1,378.19 x 139.32 um (192,009 um2)        ``top8-route-5``, ``signoff-top8-1``
============  ========================================  ================================================

The slice keeps its outline of 160.812 x 134.460 um with the position strap.
The six-slice block's spine came out one site narrower on the new slice's
netlist, so its die is 0.05 um shorter than in release 1.1.

Slice ports
-----------

The slice has the top's per-slice ports without the number (``tx_valid``,
``rx_data``, ``phy_rx_clk`` and so on), plus ``core_clk``, ``core_rst_n``,
``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]``, and these:

=============================  =====  =====  ====================================================
port                           dir    width  function
=============================  =====  =====  ====================================================
``slice_id``                   in     3      slice number, tied at the top
``slice_position``             in     2      position from the spine (0 nearest), tied at the top
``sched_in``                   in     32     schedule count from the spine side
``sched_out``                  out    32     schedule count to the outer neighbour
``cfg_fwd_in_valid``           in     1      ring, forward direction, from the spine side
``cfg_fwd_in_first``           in     1
``cfg_fwd_in_data``            in     32
``cfg_fwd_out_valid``          out    1      ring, forward direction, to the outer neighbour
``cfg_fwd_out_first``          out    1
``cfg_fwd_out_data``           out    32
``cfg_ret_in_valid``           in     1      ring, return direction, from the outer neighbour
``cfg_ret_in_first``           in     1
``cfg_ret_in_data``            in     32
``cfg_ret_out_valid``          out    1      ring, return direction, to the spine side
``cfg_ret_out_first``          out    1
``cfg_ret_out_data``           out    32
=============================  =====  =====  ====================================================

``sched_in``, ``cfg_fwd_in_*``, ``cfg_ret_out_*``, ``slice_id`` and
``slice_position`` are on the inner edge. ``sched_out``, ``cfg_fwd_out_*`` and
``cfg_ret_in_*`` are on the outer edge, each at the height of its partner. PHY
ports are on the south edge, and streams, clock, reset and scan on the north
edge.

The two straps must stay constant while ``core_clk`` runs. ``slice_position``
selects the counter tap that the slice compares against (see Schedule counter
in the specification), and each top ties it as follows:

=====  ===================  ===================
slice  ``c2c_top``          ``c2c_top8``
=====  ===================  ===================
0      2 (west)             3 (west)
1      1 (west)             2 (west)
2      0 (west)             1 (west)
3      0 (east)             0 (west)
4      1 (east)             0 (east)
5      2 (east)             1 (east)
6                           2 (east)
7                           3 (east)
=====  ===================  ===================

Transmit stream
---------------

A vector is ten beats on ten consecutive core cycles, with ``tx_valid`` high on
all of them and ``tx_first`` high on the first only. Beat ``n`` byte ``q`` is
vector byte ``32*n + q``. A vector whose beats stop before the tenth (``tx_valid``
low, a new ``tx_first``, or ``tx_reg`` high) is discarded and counted in
``TX_DROP``; a beat with ``tx_first`` high then starts a new vector.

A register access is one beat with ``tx_valid`` and ``tx_reg`` high, between
vectors:

==========  ====================================
bits        field
==========  ====================================
31:0        write data
47:32       address
48          1 for a write, 0 for a read
63:56       request identifier, returned in the response
==========  ====================================

Other bits are ignored.

The link carries one frame per six PHY words, 10.66 core cycles. Vectors may
start every 10 cycles for a while, but a sustained rate above one vector every
10.66 cycles fills the transmit buffer (10 frames), after which vectors are dropped
and counted in ``TX_DROP``. Each vector that starts 10 cycles after the one
before adds 0.66 cycles to the link's backlog, which ``TX_OFFSET - RX_OFFSET``
must cover: at every phase of the word clocks against the core clock, 96
cycles cover a run of 39 with lane skew up to three words, and of 47 without
skew.

The tag of a vector is ``S(e0) + TX_OFFSET``, where ``e0`` is the edge that
samples its first beat.

Receive stream
--------------

A released vector is ten beats on ten consecutive core cycles, ``rx_first`` on
the first and ``rx_last`` on the tenth. ``rx_error`` is high on the tenth beat if
the frame failed its CRC-32 or had an uncorrectable codeword; it is low on all
other beats.

The first beat of a frame with tag ``T`` is seen in the core cycle that ends with
edge ``e1``, where

    ``S(e1 - 4) + 4 + RX_OFFSET = T`` (modulo 2^32).

The release is decided at edge ``e1 - 4``. Without a sync pulse or ``RX_OFFSET``
write taking effect between ``e1 - 4`` and ``e1``, this is ``S(e1) + RX_OFFSET = T``.
A vector whose release was decided before a reload or offset write leaves as
decided.

With no sync pulse in between, a vector sampled at edge ``e0`` on one slice's
transmit stream therefore leaves the receiving slice at
``e1 = e0 + TX_OFFSET - RX_OFFSET``, provided it arrives in time. It arrives in
time if ``TX_OFFSET - RX_OFFSET`` is at least 96 cycles, with lane skew up to
three words and idle words as the sender inserts them, unless it ends a longer
run of vectors 10 cycles apart than the Transmit stream section gives.

A register response is one beat with ``rx_valid`` and ``rx_reg`` high, in a cycle
with no vector beat:

==========  ====================================
bits        field
==========  ====================================
31:0        read data; for a write, the data written
47:32       address
48          1 for a write
49          error: the address decodes to no register (a read then returns 0)
63:56       request identifier
255:64      zero
==========  ====================================

PHY ports
---------

``phy_tx_data`` carries one frame word or one idle word per ``phy_tx_clk``
cycle. Frames are whole: six consecutive words. While ``phy_tx_rst_n`` is low,
and until the transmit buffer has reopened, the sender sends idle words.

The PHY changes ``phy_rx_data`` 0 to 420 ps after each rising edge of
``phy_rx_clk`` at the pins, and the slice samples it at each falling edge, in
the middle of the word. The word clock's high phase must last 40% to 60% of
its period, and both blocks are timed at both ends of that range. Each lane may lag
the earliest lane by up to three words. After ``phy_rx_rst_n`` rises the
receiver hunts for lock, and no word is used before the lanes are aligned. A
link that carries only idle words does not lock.

Registers
---------

An address is 16 bits. Bits 15:12 select the target and bits 11:0 the
register.

===========  ==================  ============
target       ``c2c_top``         ``c2c_top8``
===========  ==================  ============
a slice      0 to 5              0 to 7
the spine    8                   8
none         6, 7 and 9 to 15    9 to 15
===========  ==================  ============

An address with a target that is no slice and not the spine, or an offset that
is not listed, decodes to no register: a read returns 0, a write changes
nothing, and the response has its error bit set. The decoder answers a target
that is no slice itself, without sending the access round the ring. The
specification (Configuration ring) gives the cycles from an access beat to its
response in each block.

Slice registers
~~~~~~~~~~~~~~~

=======  ===================  ======  =======  ======================================================
offset   name                 access  reset    function
=======  ===================  ======  =======  ======================================================
0x000    ``RX_OFFSET``        RW      0        receive release offset
0x001    ``TX_OFFSET``        RW      0        transmit tag offset
0x002    ``STATUS``           RO      0        bit 0: receiver locked; bit 1: receive buffer open;
                                               bit 2: transmit buffer open
0x010    ``RX_LATE``          RC      0        frames dropped as late, too close behind the frame
                                               kept before them, or due while a vector is sent
0x011    ``RX_EARLY``         RC      0        frames dropped as more than 231 cycles ahead
0x012    ``RX_BAD_HEADER``    RC      0        frames dropped for a bad header word
0x013    ``RX_FULL``          RC      0        frames dropped because the receive buffer was full
                                               or closed
0x014    ``RX_ABORT``         RC      0        frames cut by an idle word or by lock loss (a frame
                                               cut by a receive reset is not counted)
0x015    ``RX_CORRECTED``     RC      0        frames written with at least one corrected codeword
0x016    ``RX_ERROR``         RC      0        vectors released with ``rx_error``
0x017    ``RX_GAP``           RC      0        good headers whose sequence number skipped
0x018    ``TX_DROP``          RC      0        vectors dropped on transmit
0x019    ``REG_DROP``         RC      0        register access beats dropped, queue full
=======  ===================  ======  =======  ======================================================

Counters (RC) are 16 bits wide and stop at 0xFFFF. A write to a counter clears
it whatever the data; an event in the same cycle as that write is not counted.
Status bits from the word domains are synchronized and lag by up to four core
cycles. Counters of events in a word domain count each event once, up to four
core cycles after it.

Spine registers
~~~~~~~~~~~~~~~

=======  ===============  ======  =======  ======================================================
offset   name             access  reset    function
=======  ===============  ======  =======  ======================================================
0x000    ``SYNC_LOAD``    RW      0        value loaded into the counter by ``sync_pulse``
0x001    ``COUNT``        RO      0        the spine's count when the decoder executed the read
=======  ===============  ======  =======  ======================================================

Where requests meet
-------------------

================================================  ==============================================================
case                                              outcome
================================================  ==============================================================
same register, accesses from two slices            Executed in the order in which the requests reach the decoder,
                                                   which depends on ring position and free slots, so the order is
                                                   free. Each read returns the value left by the last write
                                                   executed before it.
read after write, one slice                        The write's response leaves before the read's request is sent,
                                                   so the read returns the written value.
register response and vector beat, same cycle      The vector beat goes out; the response waits for the first cycle
                                                   without a vector beat. Vectors released back to back hold it
                                                   until the run of beats ends; it is never lost.
access beat with the queue full                    Dropped and counted in ``REG_DROP``; no response.
access beat inside a vector                        The vector is discarded (``TX_DROP``) and the access is taken.
two frames whose tags are equal or closer than     The second frame is dropped at its judgement and counted in
ten cycles                                         ``RX_LATE``, as is a frame whose tag lies before that of the
                                                   frame kept before it while that frame waits or is being sent.
                                                   Frames dropped so cost the frames after
                                                   them nothing: a frame whose tag is ten or more cycles after
                                                   that of the frame kept before it is released on time.
frame that arrives after its release time, or     Dropped and counted in ``RX_LATE``.
too close to it to be judged and placed
frame more than 231 cycles ahead                   Dropped and counted in ``RX_EARLY``.
receive buffer full or closed at word 0            That frame is dropped and counted in ``RX_FULL``.
transmit buffer full or closed at a first beat     That vector is dropped and counted in ``TX_DROP``.
sync pulse or ``RX_OFFSET`` write during traffic   Frames are judged against the new count from the cycle after it
                                                   takes effect, and frames already judged stay dropped or kept. A vector
                                                   already leaving, or decided in the four cycles before, completes.
                                                   Kept frames now behind are dropped as late, and those too far
                                                   ahead as early, as each becomes the head: the two in places
                                                   within four cycles of the change, and each further one within
                                                   four cycles of the one before. A kept frame whose release is
                                                   decided within 4k + 8 cycles of the change, with ``k`` the kept
                                                   frames ahead of it
                                                   that are dropped, may be dropped as late too. Every later frame
                                                   is released on time.
counter write and counted event, same cycle        The counter is cleared; the event is not counted.
``TX_OFFSET`` write during traffic                 Vectors whose first beat is sampled after the write completes
                                                   carry the new offset.
================================================  ==============================================================

Tags of one stream must lie at least ten cycles apart to be released, and at
least eleven apart on average for the link to carry them. The earliest a frame
may arrive is 231 cycles before its release time.
