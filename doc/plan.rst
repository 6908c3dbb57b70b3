Lynton-C2C specification
========================

Lynton-C2C carries compiler-scheduled vectors between dies. It is a strip of
identical link slices (``c2c_slice``) on both sides of a spine, in ASAP7, and
it is built as two blocks from the same hardened slice: ``c2c_top`` with six
slices, three on each side of the spine, and ``c2c_top8`` with eight, four on
each side. Each slice serves one link of four PHY lanes in each direction. On
receive it locks, deskews and descrambles the lanes, corrects and checks each
frame, drops idle words, buffers the frame in two-clock SRAMs and releases its
320-byte vector on the receive stream in exactly the core cycle that the frame's
schedule tag names. On transmit it takes vectors from the transmit stream,
frames them with a tag taken from the schedule counter, adds CRC and
Reed-Solomon parity, scrambles them and sends them to the PHY with idle words
between frames. Nothing in either path stalls, retries or applies
back-pressure.

The spine (``c2c_spine``) holds the schedule counter, loaded by the chip's sync
pulse, and the configuration decoder. Register accesses arrive as reserved
beats on a slice's transmit stream and travel on a 32-bit configuration ring
that passes through every slice.

Each slice moves one vector each way every 11 core cycles and contains 16
register file macros, so the six-slice block contains 96 and the eight-slice
block 128.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - design description
     - sign-off configuration
   * - slice, hardened
     - ``c2c_slice``
     - receive and transmit paths, 16 SRAM macros, registers, schedule entry and compare registers, two ring hops
     - ``designs/c2c_slice.json``
     - ``signoff/c2c_slice.toml``
   * - six-slice block
     - ``c2c_top``
     - spine, core clock H-tree, six slices, port buffers
     - ``design.json``
     - ``signoff/c2c_top.toml``
   * - eight-slice block
     - ``c2c_top8``
     - spine, core clock H-tree, eight slices, port buffers
     - ``designs/c2c_top8.json``
     - ``signoff/c2c_top8.toml``

Both blocks place one and the same hardened slice, so the slice is built and
signed off once for both. Where this specification says "the top" or "the
block", it means either block unless it names one.

Slices are numbered from west to east, 0 to 5 in ``c2c_top`` and 0 to 7 in
``c2c_top8``. The west half of the slices is placed mirrored about the
vertical axis (MY) and the east half as drawn. In the slice's own frame the
spine side is the inner edge (west) and the far side is the outer edge (east).
Each slice gets two strap inputs, tied at the top: its number on ``slice_id``
and its position from the spine on ``slice_position``. With ``N`` slices, the
position is ``N/2 - 1 - id`` in the west and ``id - N/2`` in the east:

=====  ===================  ===================
slice  ``c2c_top``          ``c2c_top8``
=====  ===================  ===================
0      west, position 2     west, position 3
1      west, position 1     west, position 2
2      west, position 0     west, position 1
3      east, position 0     west, position 0
4      east, position 1     east, position 0
5      east, position 2     east, position 1
6                           east, position 2
7                           east, position 3
=====  ===================  ===================

The slice count is a parameter of each top (``SLICE_COUNT``), which it
passes through the spine to the configuration decoder. No package or slice
file holds a slice count, and the slice's logic depends on the block that it
stands in only through its two straps.

The slice count is the sizing parameter, 4, 6 or 8 in mirrored pairs, planned
at 8. The trial synthesis gave 44,312 cells for one slice and 2,828 for the
top's own logic, so six slices give 268,700 cells and eight give 357,300. Six
is nearest the planned 294,000 cells, and ``c2c_top`` was released with six
slices. ``c2c_top8`` places eight in the strip that the chip floorplan was
drawn for. Every slice is the same hardened block, so the count changes only
the top.

Clocks and modes
----------------

=====================  ===================================  ============================  =========
clock                  SDC name, slice / top                func                          shift
=====================  ===================================  ============================  =========
core clock             ``core_clk`` / ``core_clk``          678 ps (1.475 GHz)            10 ns
receive word clock     ``phy_rx_clk`` / ``phy<k>_rx_clk``   1204.7 ps (830.08 MHz)        10 ns
transmit word clock    ``phy_tx_clk`` / ``phy<k>_tx_clk``   1204.7 ps                     10 ns
=====================  ===================================  ============================  =========

The word clocks are asynchronous to the core clock and to each other. The
receive word clock is forwarded by the PHY with its data, so receive PHY inputs
are timed against the clock at the pin. In ``shift`` mode every clock runs at
100 MHz from its own port and ``scan_en`` is 1.

Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF.

Frame format
------------

A frame is six PHY words of 512 bits (384 bytes). A PHY word has four lanes.
Lane ``l`` of a word is bits ``[128*l+127 : 128*l]``, and byte ``j`` of lane
``l`` (``j`` = 0 to 15) is bits ``[128*l+8*j+7 : 128*l+8*j]``. Word byte ``b``
is bits ``[8*b+7 : 8*b]``, so byte ``j`` of lane ``l`` is word byte ``16*l+j``.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Each word holds four interleaved RS(16,14) codewords over GF(2^8), shortened
from RS(255,253). The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha is 0x02. Byte ``j`` of lane ``l`` belongs to codeword ``c = j mod 4``, as
symbol

    ``i = 4*l + j div 4``   (symbols 0 to 15).

Symbols 0 to 13 carry the message and symbols 14 and 15 the parity. The parity
symbols of every codeword therefore sit in lane 3, bytes 8 to 15, which are word
bits ``[511:448]``. Word bits ``[447:0]`` are the word's 56 message bytes, in
word byte order.

A codeword is the polynomial ``s0*x^15 + s1*x^14 + ... + s15``. It is valid when
both syndromes are zero:

    ``S0 = s0 + s1 + ... + s15``
    ``S1 = s0*a^15 + s1*a^14 + ... + s15``

with ``a`` = alpha. The encoder chooses ``s14`` and ``s15`` so that both are
zero. With ``A`` = the sum of ``s0`` to ``s13`` and ``B`` = the sum of
``s_i*a^(15-i)`` for ``i`` = 0 to 13,

    ``s14 = (A + B) / (a + 1)``, ``s15 = A + s14``.

The decoder corrects one symbol per codeword:

=====================================================  ============================================
syndromes                                              result
=====================================================  ============================================
``S0 = 0`` and ``S1 = 0``                               no error
``S0 != 0``, ``S1 != 0`` and ``S1 = S0*a^k``, k 0..15   symbol ``15-k`` is XORed with ``S0`` (corrected)
any other                                              uncorrectable, symbols left as received
=====================================================  ============================================

A burst of up to four bytes within one lane touches four different codewords
and is corrected. Two bad symbols in one codeword are uncorrectable or, for
about 6% of such pairs, miscorrected into another codeword; the header check
code and the CRC-32 catch that case.

Message
~~~~~~~

The 336 message bytes of a frame are numbered ``m = 56*w + b`` for word ``w``
(0 to 5) and word byte ``b`` (0 to 55).

===========  =========  ==============================================================
bytes        field      content
===========  =========  ==============================================================
0 to 3       tag        schedule tag, little-endian
4            kind       0x01 for a vector frame; any other value is a bad header
5            sequence   frame number of the sending slice, modulo 256
6 to 9       reserved   zero
10 and 11    check      CRC-16 over bytes 0 to 9, little-endian
12 to 331    vector     the 320-byte vector; beat ``n`` carries bytes ``12+32*n`` to ``43+32*n``
332 to 335   CRC        CRC-32 over bytes 0 to 331, little-endian
===========  =========  ==============================================================

Vector beat ``n`` (0 to 9) on a stream is 256 bits, and its byte ``q`` (bits
``[8*q+7 : 8*q]``) is frame byte ``12 + 32*n + q``.

The header check code is CRC-16 with polynomial 0x1021, initial value 0xFFFF,
bits taken most significant first, no reflection and no final XOR (the
CRC-16/CCITT-FALSE form). The frame CRC is the CRC-32 of IEEE 802.3: polynomial
0x04C11DB7, reflected, initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF.

The header check code exists because RS(16,14) miscorrects some double-byte
errors, and a wrong tag that looks good would hold the receive buffer. The
receiver checks it in the header word before the tag is used.

Scrambling
~~~~~~~~~~

Every frame word is scrambled by XOR with a keystream that restarts at the
first word of each frame, so the keystream is the same for every frame. Each
lane has its own 15-bit linear feedback shift register with the polynomial
x^15 + x^14 + 1. The registers of lanes 0 to 3 start at 0x1A2B, 0x2C3D, 0x3E4F
and 0x5061, and each step produces the bit ``t = r[14] ^ r[13]`` and then shifts it in
(``r = (r << 1 | t) & 0x7FFF``). The first step's bit scrambles bit 0 of the
lane in word 0, the 128th bit 127 of the lane in word 0, the 129th bit 0 of the
lane in word 1, and so on to word 5. Parity is computed before scrambling and
checked after descrambling. Idle words are never scrambled.

Idle word
~~~~~~~~~

An idle word carries byte ``0xB4 + l`` in all 16 bytes of lane ``l``. Idle words
stand only between frames. The reference model confirms that the fixed header
bytes (kind and reserved), once scrambled, differ from the idle byte of their
lane, so the first word of a frame can match the idle pattern in at most 59 of
its 64 bytes, whatever the vector.

The receiver makes two decisions on idle patterns:

* A lane marker is set for a lane whose 16 bytes match that lane's idle byte in
  at least 12 places. Markers are used only while hunting, for deskew. Vector
  data can raise a marker in lanes 1 to 3 of a frame word, so a marker in a
  locked stream means nothing by itself.
* A deskewed word is idle when at least 60 of its 64 bytes match the idle
  pattern. This tolerates the same damage that the code corrects in a frame word,
  a burst of four bytes in one lane, so one damaged idle does not shift the frame
  boundary.

Receive path
------------

============  =========  ===============================================================
stage         domain     work
============  =========  ===============================================================
1             rx word    input register at the south pins on the falling edge, held on the
                         rising edge, lane markers
2             rx word    deskew of up to three words per lane in flops, hunt and lane delay
                         search
3             rx word    idle decision, frame tracking, idle drop, descrambling, lock
4 to 6        rx word    RS syndromes, error location, correction
7             rx word    CRC-32 and header check code, frame check for the lock
8             rx word    write one word into the receive buffer
9 and on      core       header judgement, tag compare, read, 448-to-256 gearbox, stream
                         register
============  =========  ===============================================================

The PHY changes its data on the rising edge of the word clock that it
forwards, anywhere from 0 to 420 ps after it, and may hold that clock high for
40% to 60% of its period (482 to 723 ps). The input register therefore samples
on the falling edge, in the middle of the word, and a register on the rising
edge holds the word before any logic, so that every later path has a whole
word period whatever the duty cycle. The half cycle from the input register to
that register is its shortest, 482 ps, at a 60% high phase, and the PHY
inputs have theirs at a 40% high phase, when the falling edge comes 482 ps
after the rising edge. The constraints create the receive word clock with a
60% high phase and charge the PHY inputs 20% of the period as extra setup
uncertainty, so that both are timed at their worst. At SS the falling edge
then reaches the input register 482 ps plus the slice's word clock insertion
after the rising edge at the pin, within which the slice allows 470 ps for
the PHY and the top. A rising-edge capture behind a tree of 130 ps at FF
needed hold delay on each of the 512 inputs (4,770 hold cells in
``route-5``).

Lock and deskew
~~~~~~~~~~~~~~~

After reset the receiver hunts. In each lane it looks for a run, the words from
a falling marker (the lane's first word without a marker after one with) up to
the next rising marker (its first word with a marker again). Vector data can
make a frame word look idle, but an idle word never looks like data, so the run
of a frame that follows an idle word can only be shorter than the frame's six
words and lies inside them. A longer run, from a reset at the far end or from
frames back to back, is taken as a run of six words at its end, which then
need not be one frame's words. After a receive reset, markers count from the
first word that the port accepts, and that word follows none, so it begins no
run. A lane whose first accepted word is a frame word therefore starts with
a long run.

The hunt ends in the word in which every lane has a run whose rising marker
came in the last four words. Vector data can bring the rising marker of a run
of ``n`` words up to ``6 - n`` words early, so the window of such a run is
``6 - n`` words longer. The window is kept that short so that a lane three
words late is not paired with its run of the frame before, which a full run
would otherwise be when frames are one or two idle words apart.

A set of lane delays, 0 to 3 words each with at least one lane at 0, is a
candidate when the four runs, each delayed by its lane's delay, fit in one
window of six words. The true delays are always a candidate when the four runs
belong to one frame. With ordinary data every run
is six words long, and the true delays are the only candidate.

The first hunt after reset, and every hunt after a lock that has seen a good
frame, starts from the delays that line up the rising markers. Each lane is
delayed by the number of words by which its rising marker came before the
latest one, at most 3. When every rising marker came in the last four words
these delays are a candidate, and the hunt takes them at once. Otherwise it
searches from them. A hunt after a lock that was lost before its first good
frame searches from the candidate below the delays of that lock. It keeps the
runs seen during that lock, because the lanes have usually passed the end of
the frame that lost it by then, so it can end at once and lock in the gap
after the next frame.

The search runs through the delay sets in a fixed order. Lane 0's delay is the
low digit, and the delays of lanes 1 to 3 form a six-bit number whose bits are,
from the lowest, bit 0 of the delays of lanes 1, 2 and 3 and then their bit 1.
The order runs downward through lane 0's delay and then through that number,
from 0 back to 63, so one lane's delay falls by a word within four steps. A
step takes two words: the search tests the four delays of lane 0 for one value
of lanes 1 to 3 in the first and moves on in the second, so it ends within 128
words. A search finds no candidate when the runs belong to different frames,
and also after a lock at the true delays that was lost before its first good
frame, because it starts below those delays and does not come back to them
within its 64 steps. The hunt after a search without a candidate clears the
runs, waits for new ones and searches on below the delays that the search last
held, so with ordinary data it takes the true delays on the next frame. Such a
loss costs about 20 vectors at one every 11 cycles. The frames that pass
during a search are not delivered.

Once the delays are set, the receiver waits for a deskewed idle word. The idle
word that locks it is at least the second after the hunt's end, so it is the
third of a gap or one of a later gap, and the frames before it are not
delivered. The receiver is then locked, and the first deskewed word that is not
idle is word 0 of a frame.

While locked the receiver counts words in frame. At a frame boundary an idle
word is dropped, and any other word starts a frame. Inside a frame (words 1 to
5) a deskewed idle word aborts the frame: the frame is discarded, counted in
``RX_ABORT``, and the idle is dropped.

A frame is good when its header is good, every codeword of words 1 to 5 is
correct or corrected, and its CRC-32 passes. Lock is lost when two frames in a
row are bad:

* A frame whose header word is bad (an uncorrectable codeword in word 0, a
  failed header check code or a kind other than 0x01) is always bad.
* Until the lock has seen its first good frame, a frame with a good header is
  also bad when words 1 to 5 hold an uncorrectable codeword or its CRC-32
  fails. Once the lock has seen a good frame, such a frame is released with
  ``rx_error`` and does not count.

A single bad frame, from errors on the link, does not lose lock, and a good
frame between two bad ones ends the count. An aborted frame counts toward the
two only when its word 0 is a bad header. Lock is lost when the second bad
frame has been checked, about five words after its word 0 entered the receiver
for a bad header, or after its word 5 for the rest of the frame. The frame then
in progress is aborted and counted in ``RX_ABORT``, and the receiver hunts
again. Lock state is shown in ``STATUS``. A lane that slips by a word, or an
idle damaged beyond four bytes and taken for a frame's first word, puts every
later frame out of place, so every later header is bad.

Recovery from a wrong alignment
"""""""""""""""""""""""""""""""

Vector data that makes a lane of a frame's first or last word look idle (12 of
its 16 bytes equal to the lane's idle byte after scrambling) shortens that
lane's run, and more than one delay set can then be a candidate. A lane that is
delayed by a word too many or too few takes each of its words from the wrong
word of the frame, under the wrong keystream, so the header, a codeword of
words 1 to 5 or the CRC-32 fails, and the lock is lost before its first good
frame. The next hunt resumes the search below the failed delays. The true
delays are a candidate in every hunt, so the search never passes them, and the
lanes are aligned after at most 174 wrong hunts (there are 175 delay sets with
a lane at 0), for any vector data within the limits below. Each wrong hunt
costs the frame that it sees, the frames that pass during its search and before
its locking idle word, and the two frames that lose its lock.

This bound holds while the runs that a hunt sees belong to one frame. That is
the case when the frame follows at least eleven idle words, or seven when no
lane shows fewer than five of its words as data. A lane whose six words all
look idle shows no run, and a link whose every frame does that cannot lock.
Vector data can also be built under which a frame passes every check at two
alignments. No check can tell them apart, and the receiver keeps the first of
them that it tries. A lock at the true delays that link errors lose before its
first good frame sends the search past them, and it then comes back to them
after at most another 174 wrong hunts.

After a receive reset on an idle link with no lane skew, with vectors 14
cycles apart (one or two idle words between frames), the two cases of such data
cost one wrong hunt. The first lock comes in the gap after the first frame when
that gap holds three or more idle words, and in the gap after the second frame
otherwise. Every vector is then delivered from the frame given below, or one
frame later with a first gap of one or two idle words.

=================================  ==============================================
vector data                        result
=================================  ==============================================
lane ``a`` of word 0 and lane      The first hunt delays lane ``b`` by a word. The
``b`` of word 5 look idle,         next two headers are bad, and lock is lost at
``a`` different from ``b``         the second, whose frame is aborted. Every
                                   vector from the fifth on is delivered.
                                   ``RX_BAD_HEADER`` 1, ``RX_ABORT`` 1,
                                   ``RX_CORRECTED`` 0 or 1.
lane ``a`` of word 0 and of word   The first hunt delays lane ``a`` by a word.
5 looks idle                       Word 0 stays whole, and the next two frames
                                   are released on time with ``rx_error`` and
                                   wrong data in lane ``a``. Lock is lost when
                                   the second has been checked, which aborts the
                                   frame after it. Every vector from the sixth on
                                   is delivered. ``RX_ERROR`` 2, ``RX_ABORT`` 1,
                                   ``RX_CORRECTED`` 0 to 2, no
                                   ``RX_BAD_HEADER``.
only lane ``b`` of word 5 looks    As the first case.
idle
=================================  ==============================================

With lane skew the same data can take a second wrong hunt, and a search can
then last up to 128 words, about 16 frames 14 cycles apart. Over every skew of
0 to 3 words per lane, with vectors 14 cycles apart, each case above took at
most two wrong hunts and delivered every vector from the 25th on at the latest.
Random data meets the idle pattern in a lane with negligible probability.

The hunt can also lock with a lane one or two words off when a frame cut short
by a reset at the far end shortens the lanes' runs. The two-bad-frame rule then
recovers lock, at a cost of up to two ``RX_BAD_HEADER``, one ``RX_ABORT`` and
two ``RX_CORRECTED`` counts for that receive reset.

A lane alignment check on markers at frame boundaries was considered and
rejected: a vector whose bytes 4 to 19 are ``a2847b21e1dacad995986da82f3c1e93``
raises a full marker in lane 1 of its first word, and such a check would lose
lock on a good frame.

Receive buffer
~~~~~~~~~~~~~~

The receive buffer is eight ``fakeregfile_128x64`` macros side by side, macro
``n`` holding bits ``[64*n+63 : 64*n]`` of each word, one word per address. It
is used as 21 frame slots of six words. Slot ``s`` holds words ``6*s`` to
``6*s+5``; addresses 126 and 127 are unused.

The stored word is the corrected message in bits ``[447:0]`` and the word's
status in place of the parity:

===========  ==============================================================
bits         status
===========  ==============================================================
451:448      codeword ``c`` uncorrectable, one bit per codeword
455:452      codeword ``c`` corrected
456          header check code good (word 0 only, else 0)
457          CRC-32 good (word 5 only, else 0)
511:458      zero
===========  ==============================================================

The writer admits a frame at its word 0 only if a slot is free, that is, if
fewer than 21 frames are published and unreleased as far as the writer knows.
Otherwise the whole frame is dropped and counted in ``RX_FULL``. A frame whose
word 0 reaches the writer while the buffer is closed by a reset is dropped and
counted in ``RX_FULL`` too, as the transmit side counts vectors that find its
buffer closed in ``TX_DROP``. The writer and
the reader each keep a frame count modulo 32 and derive their word addresses
locally. Only the counts cross between the clocks, in Gray code, through
two-stage synchronizers. The write count advances once a frame's sixth word is
written, so the reader never sees part of a frame, and each crossing count
changes one bit at a time. A frame that is aborted or cut by a reset is
discarded by returning the local write address to the slot's first word.

Playout
~~~~~~~

Every frame's header word is read and judged once, in frame order, as soon as
the frame is whole in the buffer and the read port is free. A frame that fails
the judgement is dropped there and then, and counted. A frame that passes is
kept. The core side holds the header fields of the kept frames in two places,
the oldest kept frame not yet retired (the head) and the one after it, and a
queue of up to eight further kept frames by slot. A kept frame that finds the
queue empty and a place free enters the place at its judgement. Any other
kept frame waits in the queue, and its header word is read again into the first
place that comes free. Judgement stops while the queue is full.

A frame is judged at edge ``J``, four cycles after its header read, with

    ``d = (tag - RX_OFFSET - 4 - S(J)) mod 2^32``,

where ``S`` is the slice's schedule count defined under Schedule counter, taken
from the cycle before ``J`` and advanced by one. It is dropped, in this order of
priority, when:

=======================================================================  ===================
condition at the judgement                                               counter
=======================================================================  ===================
a codeword of word 0 is uncorrectable, the header check code fails, or   ``RX_BAD_HEADER``
the kind is not 0x01
its release time has passed or is too close (``d`` from 2^31 to          ``RX_LATE``
2^32 - 1, or 0)
its tag is less than ten after the tag of the last kept frame, or        ``RX_LATE``
before it, while that frame is not yet retired, or less than ten after
the tag of a vector whose words are still being read
its release time is more than 229 cycles ahead (``d`` from 230 to        ``RX_EARLY``
2^31 - 1), which puts its first beat more than 233 cycles ahead
=======================================================================  ===================

Tags are compared modulo 2^32 as release times are, and a tag less than ten
after the last kept or released one would come due while that vector is sent. Because the
comparison is between tags, a later sync pulse or ``RX_OFFSET`` write does not
change it. A frame whose sequence number is not one more than that of the
previous good header is still judged as above, and counted in ``RX_GAP``.

The release is decided four cycles ahead of its first beat. At each core edge
``D`` the head's place computes ``d`` as above with ``S(D)``. The head is
released when ``d`` is zero, and its first beat is seen in the cycle that ends
with edge ``e1 = D + 4``. Without a sync pulse or ``RX_OFFSET`` write in those
four cycles, ``S(e1) + RX_OFFSET = tag``. A reload or an offset write that
takes effect within them does not stop a decided release. Its ten beats then
leave on consecutive cycles. A head is still dropped at its decision, and
counted, when:

==============================================================  ===================
condition at the head                                           counter
==============================================================  ===================
its release decision comes while a vector is being sent         ``RX_LATE``
its release time has passed (``d`` from 2^31 to 2^32 - 1)        ``RX_LATE``
its release time is more than 231 cycles ahead (``d + 2`` from   ``RX_EARLY``
232 to 2^31 - 1)
==============================================================  ===================

After the judgement these arise only from a sync pulse or an ``RX_OFFSET``
write, or for a frame kept too close to its time to be placed. The head's late
and early flags are taken from the difference of two cycles before, and are
ignored until the place's release value has been valid for two cycles, so
that a stale difference never drops a new head. A write to ``RX_OFFSET``
reaches the held release values one cycle after the write.

The limit of 231 cycles is the reach of a full buffer: 21 frames at one frame
per 11 cycles. A legal schedule never puts the head further ahead, and a
corrupted tag is either caught by the header check or dropped here, so no head
can hold the buffer for long.

The release decision takes one core cycle: the equality and the read enables of
all eight receive macros are decided in one cycle, with a read-enable and
address register beside each macro. Beside the equality, off that path, a
registered modular difference gives the late and early flags.

A released frame is read again from word 0, in the decision cycle, and words
1 to 5 follow in the first, third, fourth, sixth and eighth cycles after it, so
the gearbox holds no header. A frame with a CRC-32 error or an uncorrectable
codeword in words 1 to 5 is released on time. ``rx_error`` is then high on its
last beat. The gearbox gathers that flag over the vector's own words 1 to 5
and clears it when word 0 of the next released frame arrives, at the
earliest in the cycle of this vector's last beat, so vectors released back
to back keep their own flags.

Counted from the cycle of its header read, a frame is judged in the fourth
cycle, and a kept frame that enters a place at its judgement can be released
from the fifth. A frame read again from the queue can be released from the
fifth cycle after that read. Judgements are at least five cycles apart, and a
frame arrives at most every 10.7 core cycles (six words at 830.08 MHz), so
judgement keeps pace with the link while the port is shared with a vector
being sent. When a head retires at edge ``X``:

==============================  ====================================================
the head at ``X`` was           earliest decision on the next kept frame
==============================  ====================================================
released                        release at ``X + 10``: the last word is read at
                                ``X + 8`` and the decision is armed a cycle after
                                it; a decision before that is a drop as late
dropped as late or early        release or drop at ``X + 1``
==============================  ====================================================

provided that the next kept frame was judged or read again early enough (the
cycles above). The read port serves, in this order, a release decision, the
read-out of a released vector, a read into a freed place and a judgement read,
and a read that meets a release decision loses the port and is made again. A
place freed at ``X`` is read into at ``X + 1`` at the earliest. Frames dropped at their judgement never reach a place, so they
cost the heads after them nothing. A kept frame whose tag is ten or more cycles
after that of the kept frame before it is therefore released on time, whatever
was dropped between them, as long as it was judged before the vector before it
was released.

The read count that crosses to the writer advances over every frame older than
the oldest kept frame not yet retired, one frame a cycle, and never past a
released vector whose last word has not been read, so the writer cannot reuse a
slot that is still being read.

Transmit path
-------------

=======  ========  ===============================================================
stage    domain    work
=======  ========  ===============================================================
1        core      input register at the north pins, register beats split off
2        core      header with the tag, 256-to-448 gearbox, CRC-32
3        core      RS parity for four codewords per word
4        core      scrambling, write into the transmit buffer
5        tx word   at each frame boundary, a whole buffered frame or one idle word
6        tx word   output register at the south pins
=======  ========  ===============================================================

The tag of a vector is ``S + TX_OFFSET`` in the cycle in which its first beat is
taken. The sequence number counts admitted vectors.

The transmit buffer is eight ``fakeregfile_64x64`` macros, used as 10 frame
slots of six words (addresses 60 to 63 unused), with frame counts modulo 16
crossing in Gray code as on receive. A vector is admitted at its first beat only
if a slot is free and the buffer is open; otherwise it is dropped and counted in
``TX_DROP``. A vector whose beats stop before the tenth is discarded and counted
in ``TX_DROP``. The word side starts a frame only when all six words are
published, so an idle never cuts a frame.

Schedule counter
----------------

The spine registers ``sync_pulse`` at its north edge. The counter is kept as two
equal copies, one at each edge of the spine; each is loaded with ``SYNC_LOAD`` in
the cycle after a sync pulse is registered and otherwise counts up by one every
core cycle, modulo 2^32. Each copy drives ``sched_in`` of the neighbouring slice.

Every slice registers ``sched_in`` at its inner edge (the entry register), which
drives ``sched_out``. The entry register of the slice at position ``p`` holds the
count ``p + 1`` cycles late. The compare register takes one of four taps,
through a multiplexer that ``slice_position`` holds static:

==========  ========================================  ==================
position    tap                                       count at the tap
==========  ========================================  ==================
3           ``sched_in``                              3 cycles late
2           entry register                            3 cycles late
1           entry register and one delay register     3 cycles late
0           entry register and two delay registers    3 cycles late
==========  ========================================  ==================

Every slice's compare register therefore holds the spine's count exactly four
cycles late, in both blocks. At position 3 the compare register takes its input
pin, which the entry register of the slice at position 2 drives across one
channel, so that path is timed like every other hop. The six-slice block uses
positions 0 to 2 only.

The slice's schedule count ``S(e)`` is the compare register's value in the core
cycle that ends with rising edge ``e``. When ``sync_pulse`` is sampled high at
edge ``e_s``,

    ``S(e) = SYNC_LOAD + (e - e_s) - 6``  for ``e >= e_s + 6``

until the next sync pulse, with edges counted in core cycles. After reset the
counter starts at 0, but its phase to the edges depends on the reset
synchronizer, so schedules start with a sync pulse.

Configuration ring
------------------

The ring is 32 data bits with a valid and a first-word flag and one register per
hop. Each slice has two hops, forward and return. The ring runs from the
decoder outward through the forward hops of the west slices, turns at the west
end into their return hops back toward the spine, crosses the spine through one
ring register, runs outward through the forward hops of the east slices, turns
at the east end, returns through their return hops and ends at the decoder. The
turn is a wire at the top from the end slice's ``cfg_fwd_out`` to its own
``cfg_ret_in``.

=============  =========================================================  =============
block          order of the hops                                          hop registers
=============  =========================================================  =============
``c2c_top``    forward 2, 1, 0, return 0, 1, 2, spine, forward 3, 4, 5,   13
               return 5, 4, 3
``c2c_top8``   forward 3, 2, 1, 0, return 0, 1, 2, 3, spine, forward 4,   17
               5, 6, 7, return 7, 6, 5, 4
=============  =========================================================  =============

The numbers in the table are slice numbers. A block of ``N`` slices has
``2N + 1`` hop registers.

The decoder frames the ring in slots of two words. It drives the first-word flag
high on every other cycle, on valid and empty slots alike, and every hop keeps
the framing. A message fills one slot:

=====  ======  =====================================================
word   bits    field
=====  ======  =====================================================
0      15:0    register address
0      23:16   request identifier, from the access beat
0      24      write
0      25      error (address decodes to no register)
0      28:26   source slice
0      30:29   kind: 0 request, 1 command, 2 response
0      31      zero
1      31:0    data: write data, or read data once executed
=====  ======  =====================================================

A slice puts a request into an empty slot at its return hop. The decoder takes
requests in the order in which they arrive, into a queue of eight, and executes
them one at a time. Because each slice has at most one access outstanding, the
queue cannot overflow in either block. The decoder sorts each request by the
target in address bits 15:12:

=====================================  ===================================================
target                                 action
=====================================  ===================================================
below the block's slice count          a command round the ring to that slice
8                                      executed in the spine
any other                              a response with the error bit set, from the decoder
=====================================  ===================================================

Slice numbers therefore run 0 to 5 in ``c2c_top`` and 0 to 7 in ``c2c_top8``,
and 8 is the spine's target in both. For a slice register the target slice
executes the command at its forward hop, writes the register or puts the read
data into word 1, and passes the command on. When the command returns, the
decoder sends a response to the source slice, which takes it off the ring at
its forward hop. Every access gets exactly one response, writes included.

A slice has at most one access outstanding, from its request until its response
has left on the receive stream. Further access beats wait in a queue of two. A
beat that finds the queue full is dropped and counted in ``REG_DROP``, because
neither the stream nor the ring can stall. An access stays in the queue until
its request enters a slot, so a third beat sent while the first still waits for
its slot is dropped.

With the ring idle and both queues empty, an access beat sampled at edge
``e0`` on the transmit stream of the slice at position ``p`` has its response
beat on the receive stream in the cycle that ends with edge ``e0 + L``:

=============================================  =====================  =====================
access                                         ``L``, ``c2c_top``     ``L``, ``c2c_top8``
=============================================  =====================  =====================
slice register                                 38 + 2p or 39 + 2p     44 + 2p or 45 + 2p
spine register, or a target that is no slice   20 + 2p or 21 + 2p     22 + 2p or 23 + 2p
=============================================  =====================  =====================

These figures are derived from the RTL as follows, with ``N`` slices and
``H = 2N + 1`` hop registers:

* The request leaves the slice's return hop four edges after ``e0`` (stream
  input register, access register, queue, return hop), or five when it must
  wait for the first word of the next slot. This wait is the one cycle of
  spread in each entry.
* On its way to the decoder the request passes ``n`` hop registers, and the
  response passes ``m`` hop registers from the decoder to the source slice.
  The two skip only the ``N - 2p`` hops of the source slice and of the slices
  outward of it, so ``n + m = H - N + 2p``.
* The decoder takes five cycles from a request's first word at its input to
  its own first word at its output (two input registers, the queue, the state
  register and the output register).
* A command for a slice register adds ``H`` hops round the ring and five
  more decoder cycles. Because ``H`` is odd, the command returns in step with
  the decoder's slots and waits no further.
* At the source slice the forward hop, the response register and the stream's
  output register place the response beat four edges after its first word
  reaches the forward hop.

This gives ``L = 13 + H - N + 2p`` for the spine or an error and
``L = 18 + 2H - N + 2p`` for a slice register, with one cycle more when the
request waits for a slot. The eight-slice block adds six cycles to a slice
access and two to any other. Accesses ahead in the decoder's queue, and vector
beats on the receive stream, delay the response further.

The decoder starts its slot framing when the core reset ends, and the framing
reaches the last return hop ``2N`` cycles later, so an access beat sampled
within ``2N - 3`` cycles of the first edge at which the ports accept transfers
can wait up to that many cycles more (9 in ``c2c_top``, 13 in ``c2c_top8``).

Resets
------

Each clock domain of each slice, and the spine, has its own reset synchronizer
(asynchronous assertion, release two edges after the reset input rises). The
rest of the logic uses synchronous resets, because the kit has no scan flop with
an asynchronous reset.

======================  ==========================================================================
reset alone             effect
======================  ==========================================================================
``core_rst_n``           Clears counters, registers, queues, the playout state and the core side of
                         both buffers. Every buffered frame is lost, in both directions, except that
                         the transmit word side may still send one whole frame that it starts in
                         the two or three word cycles before the reset reaches it. The other side
                         of each buffer finishes the frame it is on, discards its buffer state and
                         reopens at a frame boundary once both sides show reset done. Register
                         values return to their reset values.
``phy<k>_rx_rst_n``      The receiver returns to hunting. A frame in progress is discarded, and every
                         frame in the receive buffer whose release has not been decided is dropped,
                         the playout's places and queue with it. A vector whose release was decided
                         is read out and leaves on the receive stream whole.
``phy<k>_tx_rst_n``      The sender drives idle words. Every frame in the transmit buffer is dropped
                         without a count, including one in progress on the PHY, which is cut. The receiver at the
                         far end aborts that frame. Vectors arriving on the transmit stream are
                         dropped and counted until the buffer reopens. A vector already taken
                         whole but not yet written into the buffer is lost without a count.
======================  ==========================================================================

Each reset must stay low for at least four cycles of its own clock, with its
clock running. A reset that ends while the other clock of a buffer is stopped
takes effect in that buffer when the other clock runs again. A buffer reopens
within 24 core cycles after the later of its two resets ends, with both clocks
running.

The ports accept transfers from the third rising edge of their clock at which
the reset input is high; a beat or access before that is ignored. A vector on
the transmit stream is then admitted once its buffer has reopened.

Test
----

Every flop except the reset synchronizers' is a scan flop. Each slice has one
chain per clock domain (``scan_in[0]``/``scan_out[0]`` for the core clock, ``[1]``
for the receive word clock, ``[2]`` for the transmit word clock) and the spine
has one, so ``c2c_top`` has 19 chains and ``c2c_top8`` 25. Slice ``k``
takes ``scan_in[3k+2:3k]`` and the spine the highest bit (18 or 24). No chain
mixes clock domains, so no lock-up latches are needed. The receive word chain
holds the 512 falling-edge input
registers, which come first, right behind ``scan_in[1]``. The first of them
takes each bit at the falling edge after the rising edge behind which the
tester drives it, so that chain of 5,780 flops shifts in 5,779 rising edges.
No falling-edge flop stands behind a rising-edge one, which would cost one
more edge. No chain ends on the first stage of a synchronizer. Each chain
is stitched by location in vertical strips of about 6 um, down one strip and
up the next; it starts in the strip under its scan pins on the north edge,
runs to the west end, jumps to the east end and comes back, so that its last
flop stands near its scan output pin. A chain that ended in the east strip
put about 130 ps of wire between its last flop and the pin, and the far
slices' scan outputs then missed their functional-mode budget at the spine
by up to 24.5 ps. The jump is a shift path only. Each chain's scan input and scan output pass through a
buffer beside the pin, held there, so that no port meets a flop directly and
the timing views keep the wire between the pin and the chain. Clock
gates are the kit's ICG cells behind a wrapper, with their test enable on
``scan_en``.

Floorplan
---------

The slice is sized from its own synthesized netlist each time the floorplan
runs. The growth to the routed slice is the one measured in ``route-6``,
the first run with the falling-edge capture (7,878 um2 of cells with scan grew
to 8,763 um2, 11.2%), with 1.8 points in hand, because at 11.2% the router
left the CRC logic of the receive link crowded (``route-7``, ``route-8``). The
figures below are from the floorplan of ``route-10``.

Figures measured on a layout in this section and the next come from runs of
the slice and the six-slice block as released in 1.1, before the position
strap, and each names its run. The slice with the strap keeps the same
outline. No run of it or of the eight-slice block is recorded in this
specification yet, so every eight-slice figure here is derived.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells, synthesized
     - measured
     - 7,016 um2
   * - scan swap
     - each DFFHQN against its SDFH twin, each DFFLQN against its SDFL
     - +848 um2
   * - growth to the routed slice
     - clock tree, repair, hold cells and taps, 13%
     - 8,886 um2
   * - macros
     - 8 x 8.36 x 33.6 um plus 8 x 8.36 x 28.0 um
     - 4,120 um2
   * - core
     - (cells + macros) / 0.62, cut at 1.2 to 1
     - 158.65 x 132.30 um
   * - die
     - core plus 1.08 um on each side for pins and rings
     - 160.81 x 134.46 um (21,622 um2, goal 21,700 um2)
   * - receive/transmit boundary
     - synthesized area of the receive units against the transmit unit
     - 64% of the width from the inner edge

The receive macros stand in one row of four facing pairs (MY and R0, pins
toward a shared channel) across the north of the receive part, with 24 um above
the row for the read side, the stream registers and the hop wires. The
transmit macros form a block of two rows of two facing pairs in the south of
the transmit part. Macro x positions lie on a 0.432 um grid that meets the
site and the M3 to M5 pitches, and the R0 macros are offset from it so that
their pins fall between the M5 tracks, as those of the MY macros do.

PHY pins sit on the south edge under their part, stream pins on the north edge
above it, and ``core_clk`` at the middle of the north edge. The neighbour ports
stand on the inner and outer edges in the strip above the receive macros, each
level with its partner. The slice routes on M1 to M5 and brings its supplies up
on M5. The routed slice (``route-10``) uses 61.38% of its core, and hold cells take 1.59% of
its cell area.

The top places its slices in one row, the west half mirrored, with the spine
between the two halves. The spine holds the top's own cells: the two counter
copies at its edges, the configuration decoder, the ring register on the
crossing, the H-tree's root and the buffers that stand in the spine, the spine
branch, and the north pins of the spine, scan and reset. The ring and counter
crossings are about 200 horizontal wires, which the spine's height gives room
for many times over. Its north pins are ``core_clk``, ``core_rst_n``,
``sync_pulse``, ``scan_en`` and the scan ports: 42 pins in ``c2c_top``, which
take 4 um of its edge, and 54 in ``c2c_top8`` (25 of each scan port), which
take about 5 um. The spine's width therefore follows from its cells. The
spine of ``c2c_top8`` is the same module with another slice count, which
changes only a compare in the decoder, so its width is taken to be the same
until the eight-slice block is synthesized. The floorplan computes it from
each block's own netlist.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - ``c2c_top``
     - ``c2c_top8``
   * - spine cells, synthesized
     - measured, every top cell outside the slices
     - 417.6 um2 (416.5 um2 in ``top-route-22``)
     - 416.8 um2 (``top8-route-5``)
   * - spine width
     - cells grown by 50% for scan, leaf tree and hold cells, at 30% density
       over the slice height, at least one channel
     - 15.55 um
     - 15.55 um, derived
   * - die width
     - 2 x 2.43 + ``N`` x 160.81 + (``N`` - 2) x 11.88 + spine, to whole sites
     - 1,032.80 um
     - 1,378.19 um, derived
   * - die height
     - 134.46 + 2 x 2.43, to whole rows
     - 139.32 um
     - 139.32 um
   * - die area
     - width x height
     - 143,890 um2 (goal 152,000 um2)
     - 192,010 um2, derived (goal 200,000 um2)
   * - aspect ratio
     - width / height
     - 7.4:1
     - 9.9:1
   * - channels
     - between neighbouring slices, after snapping to the M5 tracks
     - 11.84 to 11.89 um
     - 11.88 um planned
   * - slice pitch P
     - slice width plus channel
     - 172.7 um
     - 172.7 um

The six-slice figures are those of the release 1.1 floorplan. The eight-slice
die area goal is the six-slice goal carried over to eight slices. The
six-slice goal of 152,000 um2 leaves 13,400 um2 beyond six slices at their
21,700 um2 goal and five 12 um channels over the 139.32 um height, for the
spine and the margins. Eight slices at their goal (173,600 um2), seven
channels (11,700 um2) and the same 13,400 um2 come to about 198,700 um2,
which is rounded up to 200,000 um2.

The requirements ask for a strip of about 11:1. ``c2c_top`` is 7.4:1 because
it holds six slices, and ``c2c_top8`` is 9.9:1. An
11:1 strip as long as the block would be 125.3 um tall, less than the slice
alone. The slice outline is not reshaped to close the gap. With its area kept,
11:1 would need a slice of about 170 x 127 um (1.34:1), which leaves the
shape of about 1.2:1 that the requirements give the slices, and both blocks
would have to take the new slice. The strip is therefore 139.3 um tall, as
the six-slice block is, and the chip floorplan must give the block that height.

In both blocks the stream pins leave north in slice order, the PHY pins leave
south in front of each slice, and the core clock, sync pulse, reset and scan
pins enter at the spine's north edge.

Port budgets
------------

Every slice has one set of port budgets, which holds in every placement in
both blocks, so the budgets are derived on the block whose tree is longer.
Core clock ports count from the mean arrival of ``core_clk`` at the slice's
registers, and PHY ports from the word clock at the pin. A stream budget is
the top's 340 ps plus the top's share: its port buffer and wire as measured
at the top's placement (``top-route-5``: up to 30 ps on the inputs and 79 ps
on the outputs), the H-tree's tap spread (20 ps) and 5% on the clock paths
that the slice's registers and the top's reference do not share. In
``c2c_top`` those paths take about 500 ps (25 ps of variation). The
eight-slice tree is one slice pitch (172.7 um) longer, about 73 ps more at
SS, so its variation is about 29 ps, and the budgets allow 30 ps. That
gives the top 80 ps on the inputs and 130 ps on the outputs. The slice then
keeps 238 ps of the cycle after uncertainty from its input pin to its
register and 188 ps from its register to its output pin. The PHY budgets are
the top's 420 ps plus 50 ps. Release 1.1's slice had 75 ps and 125 ps
(0 to 415 ps and 0 to 465 ps), derived on the six-slice tree alone, which
leaves the eight-slice block short by about 4 ps (Design review, finding
D15).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay (ps)
   * - ``tx_*``
     - input
     - 0 to 420
   * - ``rx_*``
     - output
     - 0 to 470
   * - ``phy_rx_data*``
     - input
     - 0 to 470
   * - ``phy_tx_data*``
     - output
     - 0 to 470
   * - ``sched_in*``, ``cfg_fwd_in_*``, ``cfg_ret_in_*``
     - input
     - -20 to 300
   * - ``sched_out*``, ``cfg_fwd_out_*``, ``cfg_ret_out_*``
     - output
     - -20 to 478
   * - ``scan_in*``, ``scan_out*``
     - both
     - 0 to 20% of the chain's clock period, from its mean arrival

Every port loads 5 fF and is driven by a BUFx4_ASAP7_75t_R.

A neighbour hop takes one core cycle from a register in one slice to a
register in the next. Every slice has the same tree, so neighbours differ only
by the tap spread of the H-tree and its variation. Of the 658 ps left after
uncertainty, the sending slice takes 180 ps to its pin, 60 ps cover the skew
and 10 ps the channel, so the inputs arrive by 250 ps, within the 300 ps that
the receiving slice allows them, and it keeps 358 ps for the path across it.
The 60 ps is an allowance, not a sum of the port rule's terms. Where the two
slices share only the root (the crossing of the spine), that rule gives
20 ps plus 5% on both unshared paths, about 70 ps in ``c2c_top`` and 78 ps in
``c2c_top8``. Setup still closes (180 + 78 + 10 = 268 ps, within 300 ps),
and flat timing of each block checks every hop at SS and FF (Design review,
finding D16). For hold, 40 ps cover the skew at FF, so
outputs change no earlier than 20 ps after the clock and inputs may change
20 ps before it. The register that drives each hop output stands beside its
output pin, because the output side has the smaller share of the cycle.

Core clock tree
---------------

The core clock enters at the middle of the spine's north edge. A scripted tree
on M6 and M7 with a double-width, double-spacing rule drives one tap per slice,
the slice's ``core_clk`` pin at the middle of its north edge, which is the same
place in mirrored copies. The tree runs 5 um below the taps, its buffers stand
only in the spine and the channels, and they are SLVT. In both blocks the
insertion delay must stay within 650 ps and the arrival spread at the taps
within 20 ps.

With four taps a side, ``c2c_top8`` has a full binary tree in one dimension.
The root stands in the middle of the spine. On each side a first branch buffer
stands in the channel between positions 1 and 2, and it drives two second
branch buffers, in the channels between positions 0 and 1 and between
positions 2 and 3. Each second branch buffer drives the taps of the two slices
beside it. Every root-to-tap path passes three buffers and has the same wire:

.. list-table::
   :header-rows: 1

   * - segment
     - derivation
     - length
   * - root to first branch
     - half the spine, two slices and one and a half channels
       (7.78 + 2 x 160.81 + 1.5 x 11.88)
     - 347.2 um
   * - first to second branch
     - one slice pitch
     - 172.7 um
   * - second branch to tap
     - half a slice pitch, and 5 um up to the tap
     - 91.3 um
   * - root to tap
     - sum, derived
     - 611.3 um

By the same count the longest path of the six-slice tree is 438.6 um, so every
eight-slice path is one slice pitch longer than that. The slice's own tree takes
220.0 ps (``route-10``, as released in 1.1), which leaves about 430 ps of the
650 ps for the H-tree.

With three taps a side, ``c2c_top`` cannot have a binary tree of equal lengths,
so each side has an outer buffer in the channel between positions 1 and 2,
driven from the root, for the tap at position 2, and an inner buffer in the
channel between positions 0 and 1 for the taps at positions 0 and 1. The root
reaches the inner buffer through a turn buffer placed in the spine half a slice
pitch below it, so both paths are equally long, 437.0 to 440.0 um as placed in
``top-route-12``.

Each slice builds its own trees from LVT buffers and hangs each register
file's clock pin, through its port's clock gate and a buffer of its own, on
the tree net that arrives 30 to 40 ps ahead of the macro's interface
registers after the gate and the buffer. The gate stands beside the buffer,
on its far side from the macro. Hanging the gates moves the trees, so each
pin is placed twice more against its registers as they then arrive, and a
new net is kept only where the pin lands nearer 35 ps ahead. Where the tree
offers no net that does, the pin arrives earlier or later: in ``route-26``
the receive write clocks lead their registers by 11.4 to 123.9 ps and every
other pin by 23.2 to 56.1 ps, as the clock tree step reports them, and the
flow's hold repair covers the macros' inputs. The tree builder builds each gated bank's own
tree below its gate and balances it against the ungated registers, so the
gates set the depth of the slice's trees: the core clock's mean insertion
at SS is 337.8 ps in ``route-21`` against 252.5 ps in ``route-17``. The slice hand-off states
the mean arrival of its core clock at its registers, 220.0 ps from the slice
pin at SS on its extracted wires in ``route-10``.

Port budgets count from the register nearest the mean arrival, and the
sign-off holds every register on a port path within 5% of the period (33.9
ps) of it. After the tree is built, a leaf buffer that drives mostly port
registers that arrive 8 ps or more after the mean takes its input from the
net ahead of its parent buffer, and each port register still late (outputs
6 ps, inputs 18 ps after the mean) moves alone onto the net ahead of its
leaf, always a net that a tree buffer drives. In an earlier layout of this
receive path the tree had left the stream and return ring outputs 13 and 24
ps after the mean, and rx_data missed setup by 19 ps once routed. A lift
that brings its registers more than 10 ps ahead of the mean is taken back:
in ``route-24`` two lifted leaves came 23 and 38 ps ahead, which spread the
slice's flops past the 60 ps allowed. Each lift step also takes back all
its moves onto one tree net when a register below that net then arrives
later than the slice's latest register before the step, because a tree
buffer slows with every load hung on it, and so does every branch below it.
In ``route-26`` this took back every lift: moved alone, 128 stream output
registers on one net would have brought the leaves beside them 69 ps after
the mean. Every core port register there arrives 11.7 ps before to 14.9 ps
after the mean at SS as the tree step estimates it. The spine's own registers hang on an LVT leaf tree
below a branch that copies a tap's path and then the slice's own tree. From
the root it runs to a tree buffer in the east inner channel and back into the
spine over about the wire of a root-to-tap path of its block, then through LVT delay
cells (BUFx2 stages of about 12 ps), and the routing step hangs the leaf
tree, once the global routes exist, on the delay stage that brings the
spine's registers nearest the slices' mean register arrival, the tap arrival
plus the slice's own, at SS and FF together: the stage whose larger offset of
the two corners is the smallest. Chosen at SS alone (``top-route-12``), the
spine arrived about 16 ps before the slices at FF. Each stage's offset is
predicted from the chain's delays, but the prediction missed the arrival
after the move by 5 to 8 ps against stages about 18 ps apart at SS, so the
step hangs the tree on each of the two best predicted stages in turn and
keeps the one whose measured offsets are smaller. No timing repair runs
before the stage is chosen: repaired while the tree still hung on the
chain's last stage, about 170 ps late, the top took about 3,900 hold buffers
that stayed once the spine moved to its stage (``runs/closure-3.rst``).
The routed top repairs hold to 10 ps, the slice views agreeing with flat
timing within 8 ps. The port buffer of each of the top's scan outputs
stands beside its pin at the spine and is held there, so that the block
views' output arcs hold the wire from the slices. Because the H-tree's wire scales less from
SS to FF than cells do, a branch of delay cells alone arrived 27 ps after the
slices' registers at SS and 24 ps before them at FF (``flat-4``), and the
spine's scan output missed hold at FF against the block's mean arrival.

Flat timing of the routed six-slice block of release 1.1 (``flat-8``) gave
these figures at SS. Flat timing of both blocks on the new slice (``flat-14``,
``flat8-1``) is given in the integration notes, section Clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - core clock arrival spread at the slice taps
     - 6.9 ps
     - 20 ps
   * - flop skew within a slice
     - 32.7 ps
     - 60 ps
   * - flop skew across the block
     - 42.3 ps
     - 120 ps
   * - insertion delay
     - 405.1 ps
     - 650 ps
   * - spine registers against the slices' registers
     - 374 to 378 ps against 363 to 405 ps
     - the slices' mean

These are estimates, because the register files have a typical view only.

Power
-----

The 3% static drop per rail is split between the levels, since their drops add:
0.5% inside the slice and 2.5% from the bumps to the slice pins, with 1.5 mW per
SRAM macro. The slice builds its grid from M1 and M2 rails and M5 straps every
2.7 um, which are its supply pins and cross the macros to join their M4 supply
pins. Straps every 5.4 um gave 1.1% of drop at the register files. The
register files' clock buffers stand in the open strip above their macros'
halo wherever no other macro lies within 10 um above (the receive row and
the upper transmit row), and else in the strip below (the lower transmit
row), because a channel row between facing macros ends up to 2.2 um past
its last supply via, the straps inside the macros' halo getting none, and a
clock buffer there switches every cycle: buffers in the channels gave 0.73%
(receive row, ``signoff-slice-2``), 0.563% (upper transmit row,
``signoff-slice-3``) and 0.539% (lower transmit row, ``signoff-slice-4``).
Where a strap crosses a
register file's pin edge, its M4-M5 vias onto the macro's supply pins would
stand 27 nm from the ends of the signal pins on the same tracks, against the
deck's 40 nm (M4.S.2); the floorplan step takes those vias out (44 in one
receive register file), and the strap keeps its vias on the rails. The top adds M5 straps every 2.7 um in the spine, channels and
margins, M8 pairs of 0.6 um straps about 2.6 um apart and M9 straps of 1.6 um
every 10.8 um, with via stacks to the slices' M5 pins. Each M8 pair halves
the sideways path from the M9 straps that a bump covers to those between
bumps, which carried most of the drop over slice 0. Both blocks have the same grid,
which the eight-slice block extends over its longer strip at the same pitches.

The drop figures assume that the chip feeds each rail through bumps above the
block: 16 um pads in five rows at 1/10, 3/10, 5/10, 7/10 and 9/10 of the
block's height, 25 um apart along a row, alternating between VDD and VSS and
shifted by one pad from row to row, so that each rail has a pad every 50 um in
a row. Each pad is an ideal source on its rail's M9 straps under it. The chip
must feed every rail at least this densely. A row holds a pad every 25 um
along the block, 41 over ``c2c_top`` and 55 over ``c2c_top8`` (205 and 275
pads). Four rows at 1/8 to 7/8 served while each slice counted at its power
over the whole workload run. At the sustained rate the slices' centre
height, midway between the two middle rows, would have dropped about 3% on
VDD in the sign-off command's analysis, against 2.5%, and the middle row of
five stands at that height.
Two rows at 1/4 and 3/4 of the height with
a pad of each rail every 50 um gave 1.2% in the own check, and two rows with
a pad every 100 um reached 2.5%.

The drop is judged at the requirements' power, and its limits are the same in
both blocks: 0.5% in the slice, 2.5% at the top and 3% for both levels flat.
The sustained workload, one vector each way every 11 cycles, gives the
activity: every level's power and drop are taken over the workload run's
window in which vectors stream both ways at that rate (``make duty``, window
B). At the top each slice draws its logic power over that window in the
slice's own sign-off run plus 16 x 1.5 mW for its register files. The top's
sign-off configuration sets that figure (``macro_mw.c2c_slice``), which
replaces the slice run's power because the slice's Liberty views carry none.
In ``signoff-slice-12`` the slice draws 127.35 mW, of which 77.93 mW are in
the 16 register files at their Liberty power, so its logic draws 49.42 mW and
the slice 73.42 mW at the top. The blocks' configurations count each slice
at 73.20 mW, the figure of an earlier slice (``signoff-slice-10``:
121.63 mW, 49.20 mW of it logic), which is 0.22 mW a slice low. The slice's
own drop at its Liberty register file power is 0.4997% (``signoff-slice-12``).
The slices then draw 439.20 mW in ``c2c_top`` and 585.60 mW in ``c2c_top8``
by the configurations' figure. The command reads 1.875% on VDD and 1.845% on VSS on the eight-slice
block (``signoff-top8-6``) and 1.875% and 1.839% on the six-slice block
(``signoff-top-11``).

The slice's own run keeps the power of the kit's register file Liberty,
1.345 pJ on each edge of each clock pin, which is 6.20 mW per macro at
1.475 GHz and 830 MHz. The command's power report counts 6.345 mW per macro
(101.52 mW in 16 macros, ``signoff-slice-5``). The 0.15 mW above the edge
energy was not broken down. The slice meets its 0.5% under it (0.368% on VDD,
0.372% on VSS, ``signoff-slice-5``). At the top of release 1.1 the same power
gives 5.30% and 4.46% (``signoff-top-5``), and 3.215% on VDD in the flat
analysis below (``drop-4``), so the block meets the requirements only with
register files near their 1.5 mW.

The command's analysis draws each slice's current at one node on each of
its M5 pin straps, at the height of the slice's centre, and that current
runs along the 0.12 um strap to the nearest M5-M6 vias. This accounts for
about three times the drop of an analysis that spreads the current over the
straps. The project's own check (``make ir-slice``, ``make ir-top``) uses the
command's layer resistances (the platform's per-length values at each
layer's minimum width, 0.401 ohm per square on M8 and M9, which the platform
leaves out) and judges both levels flat: every cell draws its current at its
own rails, every slice cell at the sign-off workload's power and every
register file at 1.5 mW. The level figures show the split, on the six-slice
block of release 1.1.

=======================  ===========  ===========  =======  ============
analysis (``drop-2``)    VDD          VSS          limit    worst
=======================  ===========  ===========  =======  ============
both levels flat         0.963%       0.919%       3%       slice 0, left of the first VDD bump column
top, slices as blocks    0.647%       0.594%       2.5%     slice 0's terminal at its centre
slice alone              0.339%       0.304%       0.5%     a word clock buffer
=======================  ===========  ===========  =======  ============

Clock gating
------------

Release 2.0 had one clock gate in each slice, for the offset registers. At
the sign-off workload its slice drew 130.68 mW (``release-slice-3``), and
most of it went to clock pins that switched in cycles that did nothing.
Each register file charges 1.345 pJ on each edge of each of its two clock
pins whether or not the port is used, and the 11,639 flops took 17.07 mW,
a median of 1.8 uW each on the core clock and 1.1 uW on a word clock,
nearly all of it in their clock pins. The parts of the slice's power, from the
command's power report and its instance list:

=================================  ===================  ==================
part                               ``release-slice-3``  ``power-1``
=================================  ===================  ==================
register files (16)                101.52 mW            101.46 mW
flops (11,639)                     17.07 mW             16.63 mW
clock tree buffers (410)           7.12 mW              7.12 mW
register file clock buffers (32)   0.60 mW              0.60 mW
hold cells and other logic         4.37 mW              3.19 mW
slice                              130.68 mW            129.00 mW
logic (slice less register files)  29.16 mW             27.54 mW
=================================  ===================  ==================

``release-slice-3`` ran the slice in ``c2c_top`` at position 2, as release
2.0 did. ``power-1`` is the same layout with the slice in ``c2c_top8`` at
position 3, where the sign-off bench now hosts it (see Verification). Its
workload run is 2,370 ns long against 1,697 ns, with the same 48 vectors, so
the logic draws 1.62 mW less on average. Every figure below is compared with
``power-1``. By unit, the flops of the lane deskew draw 2.39 mW, the
gearbox 2.17 mW, the decoder 1.73 mW, the transmit framer 1.68 mW and the
transmit input 1.51 mW (``release-slice-3``).

The workload releases 48 vectors in 2,493 core cycles after reset, so a
register file port is in use in 11.55% of core cycles and 20.60% of word
cycles (``make duty``, run ``duty-1``, window from reset to the end of the
run). Gating each port to its use gives about 2.69 pJ x (1.475 GHz x 11.55%
+ 0.830 GHz x 20.60%) = 0.92 mW per macro, and about 17 mW for the 16
register files with the 0.15 mW per macro that the report counts above the
edge energy.

The workload run spends most of its time bringing the links up and
draining them, so its whole-run figure is a light load, about one vector in
52 core cycles. While vectors stream both ways, one every 11 cycles, each
register file port is in use in 6 of 11 core cycles and in 6 of about 6.19
word cycles, which gives 2.69 pJ x (1.475 GHz x 54.5% + 0.830 GHz x
96.9%) + 0.15 mW = 4.5 mW per macro and about 72 mW for the 16. The power
section of the sign-off configuration keeps the whole run, so that the
figures compare with release 2.0's and with the targets, and the own power
runs add the streaming window and an idle window (see Measurements below).
Each block counts each slice at its whole-run logic power, as release 2.0
did. While vectors stream, release 2.0's slice drew 153.67 mW, of which
51.06 mW were logic (``stream-1``), so a block whose slices all stream at
the stated rate draws more than its sign-off figure, and its static drop
rises with it (see Measurements).

Register file ports
~~~~~~~~~~~~~~~~~~~

Every port of every macro has a gate of its own beside the macro: the
receive buffer's write port (receive word clock) and read port (core
clock), and the transmit buffer's write port (core clock) and read port
(transmit word clock), 32 gates in a slice. A gate's enable is the port's
registered enable beside the macro (``we_q`` and ``re_q``, ``write_enable``
and ``read_enable``), which is decided one cycle ahead, and its output drives
the macro's clock pin through one buffer. The macro's own enables are tied
high, so the gates alone decide every write and read, and a wrong gate
enable is a functional fault. The transmit buffer's write address and data registers (70 flops a macro)
load only in the cycle before a write, through a gate of their own that the
buffer's write enable opens. The receive buffer's (71 flops a macro) and the
read address registers of both buffers (7 and 6 flops) are left
free-running.

At the workload a vector takes eight reads of the receive buffer: word 0 at
its judgement, word 0 again into a place, because at the workload's offset
every kept frame waits in the queue behind two placed ones, word 0 once more
in its release decision cycle, and words 1 to 5 in release steps 1, 3, 4, 6
and 8 (``duty-3``: 382 reads for 48 vectors, 48 of them judgements and 46
into places). The gearbox holds no header word. The two reads beyond the six
that a release needs cost about 1.2 mW at the workload (2.69 pJ x 1.475 GHz x
96 reads in 3,486 cycles x 8 macros) and about 5.8 mW while vectors stream.
Holding the tags of the queued frames would save the read into a place for
256 more flops. Each frame takes six writes of each buffer and six reads of
the transmit buffer.

Register banks
~~~~~~~~~~~~~~

A bank is a group of flops with one clock and one load condition. Every
bank of at least 8 flops whose load is off in a useful share of the
workload's cycles has a gate in place of its hold multiplexers. The gate's
enable is the OR of every synchronous load of the bank, its reset and clear
included, so that a gated bank still takes its reset and clear. An enable
comes straight from registers or from a few gates of logic on registers,
because the gate's clock arrives ahead of the flops' by the delay of the
gate and its tree. Where the exact load of a bank passes through a deep
compare, the gate takes a wider enable made of registers and the flops keep
their load condition inside. The duty is the share of cycles in which the
bank's load is on at the workload (``duty-3``).

===============  ============================  ======  =====  ========================================================================  ==============
unit             registers                     flops   clock  gate enable                                                               duty
===============  ============================  ======  =====  ========================================================================  ==============
receive buffer   write port of each macro (8)  macro   rx     ``we_q``                                                                  14.73%
receive buffer   read port of each macro (8)   macro   core   ``re_q``                                                                  10.96%
transmit buffer  write port of each macro (8)  macro   core   ``write_enable``                                                          8.26%
transmit buffer  read port of each macro (8)   macro   tx     ``read_enable``                                                           14.72%
transmit buffer  write address and data (8)    70      core   ``we``                                                                    8.26%
gearbox          ``newest`` and ``older_n``    896     core   ``capture``                                                               8.26%
playout          judged header fields          53      core   ``judge_reading``                                                         1.38%
playout          tag of each place (2)         32      core   a read into that place, or a kept frame placed at its judgement           0.69%
playout          release count, base and tag   44      core   ``armed`` (covers ``release_now``)                                        1.38%
transmit framer  ``partial``, seven segments   416     core   a beat that writes the segment                                            2.75 to 8.26%
transmit framer  ``crc``                       32      core   ``beat_valid``                                                            13.77%
transmit framer  message word and index        451     core   ``emit`` or ``tail``                                                      8.26%
transmit input   beat tag and sequence         40      core   ``admit``                                                                 1.38%
transmit input   ``sequence_number``           8       core   reset or ``admit``                                                        1.38%
check            ``crc``                       32      rx     ``in_valid``                                                              14.73%
ring node        response data                 58      core   ``response_data``                                                         0.40%
ring node        queue head, queue tail        57, 57  core   a pop or a push into that entry                                           0.80%, 0
registers        event counters (10)           16      core   reset, a clearing write, or an event below 0xFFFF                         0
registers        offsets                       64      core   reset or a write to either offset                                         0.06%
===============  ============================  ======  =====  ========================================================================  ==============

The playout's queue entries (8 of 12 flops) and its last sequence number
load through enables without gates of their own: gated banks this small came
up to 46 ps after the slice's mean clock, against the 60 ps that the slice's
flops may spread.

The release bank's enable is ``armed``, a register set while the head's
release value is held and no read is under way, and a release is
``release_now = due && armed``, where ``due`` is the equality of the count
and the release value. A busy drop is ``due && blocked``, with ``blocked``
the register set in the same cycle as ``armed`` would be but with a read
under way. So every load of the release bank happens with its gate open.
The gate is open in every cycle in which an armed head waits, not only in the
cycle of its release, so the duty of its enable is higher than that of the
loads in the table.

The message word and index of the transmit framer have no reset, before
this change as after it, and load on ``emit`` or ``tail``. Their reader
takes them only with ``message_valid``, which the core reset clears.

The event counters stop at 0xFFFF through their gates, which stay shut on a
full counter. Each event is a one-bit register, so a counter rises by at
most one in a cycle and cannot pass 0xFFFF.

These banks stay ungated:

- the read address and enable registers of the buffers, and the playout's
  read and header read counts and each place's age, all under 8 flops;
- the write and read pointers beside the buffers' Gray-coded crossings (12
  and 14 flops), which load about once a frame and would save about 20 uW
  each, left as signed off so that the crossings' sources do not change;
- the receive buffer's write address and data registers (71 flops a
  macro, on the receive word clock). They load in 97% of word cycles while
  vectors stream, so their gates would save about 0.45 mW over the whole run
  and nothing at the stated rate. Each gate also pulled its 71 registers
  into a tight cluster in the channel between its pair of macros, where the
  placement's routability check failed and global routing overflowed by a
  few tracks (``route-18`` and ``route-20``);
- the stream output register ``rx_data`` (256 flops). It is zero in every
  cycle without ``rx_valid``, so a gate could keep its value exactly, but its
  registers drive the stream output ports, whose budget counts from the
  slice's mean clock arrival. Behind a gate they arrived 20 to 25 ps after
  the mean, and the routed slice missed setup on ``rx_data`` by 18 ps
  (``route-19``). The gate would save about 0.3 mW over the whole run and
  nothing while vectors stream, since it is open in 11 of 11 cycles then;
- the transmit output register ``phy_tx_data`` (512 flops), a port register
  that loads a frame word or the idle word in every word cycle. Idle words
  are constant, so a gate open for frame words and the first idle word after
  a frame would keep its value in every cycle and save about 0.4 mW at the
  workload. It was not built in this release;
- registers without a hold multiplexer, which load every cycle (the
  transmit beat and CRC pipelines, the encoder, the counter taps, the
  playout's arithmetic and the gearbox selects);
- the receive word pipeline (lane input, deskew, framer and decoder, about
  4,600 flops on the receive word clock). Its stages carry a frame word in 20.60%
  of word cycles (``duty-1``), but idle words carry the lane markers that
  lock and deskew depend on, and the deskew's taps shift every word. A
  deskew written once per word into three entries per lane, read through a
  pointer set at lock, would save up to about 1.5 mW and was not built in
  this release. The decoder's stages after the idle drop (1,527 flops, 1.73
  mW in ``release-slice-3``) see frame words only and could load on their
  stage's valid bit, saving up to about 1.4 mW at the workload. This was not
  built either.

No gate adds a cycle to a load. The gate's latch is open in the low phase
before each edge, so an enable seen in a cycle passes the edge that ends it,
the edge at which the multiplexer would have loaded. Every gated bank with
a reset is on the core clock and has the core reset synchronizer's output in
its enable, so one cycle of reset with the clock running clears it, and
each reset's minimum of four cycles of its own clock (see Resets) stands.
The playout's head bank clears while the buffer is not open, which holds
throughout a clear. The port gates follow the registered port enables,
which clear on the first edge of their domain's reset, as the macros' own
enables did.

Every gate is the kit's ICG behind ``c2c_clock_gate`` and stands beside the
bank or macro that it drives. Its test enable is ``scan_en``, so shift
clocks every flop and every macro, and every gated flop stays on its own
domain's chain.

Measurements
~~~~~~~~~~~~

The table below was measured on the gated slice before the receive repairs
(``route-22``). Its sign-off run then gave the power over the whole workload
run, and two own runs of the command's power check gave it over the
streaming window (582.4 to 851.6 ns, one vector every 11 cycles each way)
and the idle window (150 to 480 ns, links up, no vector). The slice's
sign-off now judges the streaming window itself (``signoff-slice-10``:
121.63 mW, 72.43 mW in the register files), and the idle window keeps its
own configuration (``signoff/c2c_slice_idle.toml``). The table was not
measured again after the receive repairs; ``signoff-slice-12`` gives the
present slice 127.35 mW while streaming, 77.93 mW of it in the register
files, since the release reads word 0 of a frame again (see Register file
ports).

=================  ==================  ==================  ==================  ==================
slice (mW)         release 2.0         gated, whole run    gated, streaming    gated, idle
=================  ==================  ==================  ==================  ==================
whole              129.00 (power-1)    34.01               120.82              18.72
register files     101.46              12.68               72.41               2.06
logic              27.54               21.33               48.41               16.66
=================  ==================  ==================  ==================  ==================

The gated figures are those of ``signoff-slice-9``, ``stream-2`` and
``idle-2`` on ``route-22``; release 2.0 draws 153.67 mW while streaming,
51.06 mW of it logic (``stream-1``), and 125.01 mW with the links idle
(``idle-1``). Each block counts each slice at its whole-run logic
power plus 16 x 1.5 mW, 21.33 + 24.00 = 45.33 mW, in both configurations
(``macro_mw.c2c_slice``). The own flat drop check stays at 1.5 mW per
register file, the requirements' case.

Verification
------------

The top-level testbench is written from this specification and the interface
document by an author other than the RTL's. It loops each slice's PHY transmit
port back to its receive port through a channel model with its own word clock,
drift, lane skew and byte damage, and checks exact release cycles, beat data,
flags, counters and register responses. The reference model in ``model/``
generates its case files, and the protocol models in ``model/`` check the ring
and the playout pipeline; their findings are part of this specification.

The testbench and the reference model take the slice count from the block
under test and run on either block. In each block a case writes and reads back
a register of the last slice and expects the error response from the first
slice number beyond it (6 in ``c2c_top``, 9 in ``c2c_top8``, since 8 is the
spine). The workload run streams on every slice of the block.

The slice's own sign-off run hosts the slice in ``c2c_top8`` as
``u_slice0``, at position 3, with the eight-slice block's runs, so that
every tap of the schedule counter is reached. Hosted in ``c2c_top`` at
position 2, as up to release 2.0, its run never reached the position-3 tap
and covered 99.89% of lines and 99.68% of branches. The power of the
slice's sign-off run is that of ``u_slice0`` in this host.

RTL freeze
----------

The RTL was frozen at commit ``b902ec5``. Both levels had been routed,
streamed to GDS and run through the whole sign-off from that RTL, and the
bench covered 100% of its lines and branches. From there on an RTL change
needs a reason from a report, a review finding or a failing test.

Eleven changes have been made since. Commit ``522343c`` samples the receive word
at the pins on the falling edge of the word clock (see Receive path). Its
reason is the routed run ``route-5``, which carried 4,770 hold cells, almost
all on the 512 receive inputs, behind the rising-edge capture. ``route-6``,
the same RTL with the falling-edge capture, has 1,744, and ``route-10``
2,168.

The second change, commit ``bc8f07b``, lets one hardened slice serve both
blocks. It adds the strap input ``slice_position[1:0]`` and a fourth counter
tap, so that the compare register takes ``sched_in`` at position 3 (see
Schedule counter), and it moves the slice count from the package to a
parameter that each top passes through the spine to the decoder. Its reasons
are review findings D13 and D14 (Design review, section Eight-slice
derivative). The released slice derived its position from
``slice_id`` and a slice count in the package, and its taps served positions 0
to 2 only, so it could not stand at position 3. A slice count held in one
package constant also gives one of the two blocks a wrong decoder. With the
count at 6 in the eight-slice block, a write to slice 7 (address 0x7000) gets
the error response, and slices 6 and 7 can never be configured. With the count
at 8 in the six-slice block, an access to slice 6 goes round the ring, no
slice executes it, and its response carries no error bit.

The six-slice block ties the positions 2, 1, 0 and 0, 1, 2 and behaves exactly
as before at its ports in functional mode. The scan chains are stitched by
location in every layout run, so the order of flops in each chain, and every
scan pattern, changes with the new layout (Design review, finding D18). Its
slice's pins, logic and layout change, though, and
so does every figure measured on it (tap spread, skew, insertion delay, drop
and utilization). The six-slice block is therefore released again with the
eight-slice block, with a whole sign-off and its figures measured afresh.
Release 1.1 stays buildable from its commit, ``8f4922e``.

The third change, commit ``68aca68``, gates the clocks of the register
file ports and of the register banks (see Clock gating). Its reason is the
power report of release 2.0, in which the 16 register files drew 101.52 mW
of the slice's 130.68 mW with their ports in use in 11.55% of core cycles
and 20.60% of word cycles, and the flops 17.07 mW, mostly in their clock
pins (``release-slice-3``, ``duty-1``). The change keeps every port of both
blocks cycle for cycle as before in functional mode: the locked bench of
release 2.0 passes unchanged on the slice, ``c2c_top`` and ``c2c_top8``.
The scan chains, their lengths and the shift patterns change with the new
layout, as after every layout run.

Commits ``8afb143`` and ``c4f7657`` repaired the receive path. The first kept
the headers of two frames in the playout, because a vector on time behind a
dropped head was lost. The second holds the falling-edge input word on the
rising edge before any logic, because a receive word clock whose high phase
lasts 40% of its period left the paths from the input register less than half
a period, and it made a hunt whose lock was lost before its first good header
take the lanes' falling markers, because vector data that looks idle in a lane
of a frame's last word kept a link from locking.

Three changes follow them. Commit ``5ff88e9`` judges every frame once, at its
header read (see Playout), because behind three or more dropped heads a vector
on time was still lost, and a ``TX_OFFSET`` lowered during traffic lost the
first vector ten or more cycles after the last one with the old offset.
Commit ``e8ab16d`` aligns the lanes by a search over the delays that fit every
lane's run of frame words and counts a frame with a bad body as bad until the
lock's first good frame (see Lock and deskew), because vector data that looks
idle in lanes of both the first and the last word of every frame kept a link
from locking, or held it with a lane a word late and every vector damaged.
Commit ``0486f51`` lets flop-to-flop banks hold alternate polarities, so that
each register takes the one before it from the scan flops' only, inverted,
output, because the receive repairs had taken the routed slice to 63.15% of
its core against the requirements' 62% (``route-23``). It removes 3,171
inverters from the slice and changes no port. The bench as it stood before
these three passes unchanged on them, and so does the bench with its new cases
for the first two.

Commit ``934516e`` loads the playout's queue entries and last sequence number
through enables instead of clock gates of their own (see Clock gating),
because such small gated banks arrived up to 49 ps after the slice's mean
core clock in ``route-24`` and spread the slice's flops past the 60 ps
allowed. It changes no port.

The last two repair the receive path once more. Commit ``fce5f38`` clears the
gearbox's error flag at the capture of word 0 instead of at the release's
start, because a release decided ten cycles after another cleared the flag a
cycle before that vector's last beat, which then left without ``rx_error``.
Commit ``c4ac731`` counts the hunt's marker edges from the second word that
the port accepts after a receive reset, because the first word taken after
the reset counted as a falling marker. A reset released inside a frame then
made that frame's tail a short run, and with a lane three words late and
frames one idle word apart the hunt took delays six words off and the
receiver never locked.

The outlines at freeze, which miss the die-area goals of 21,700 um2 and
152,000 um2, were:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - ``c2c_slice``
     - 162.324 x 135.540 um (22,001 um2)
     - 160.164 x 133.380 um (21,363 um2)
   * - ``c2c_top``
     - 1126.332 x 140.400 um (158,137 um2)
     - six slices, the spine and 2.43 um margins

The Floorplan section gives the present ones.

Still open at freeze, with their figures in the open items of the sign-off
configuration: the slice's static drop, the top's static drop with the new
bump rows, setup on the top's stream inputs on the slices' views, and two
flat timing misses (a far stream output at SS and the spine's scan output at
FF).
