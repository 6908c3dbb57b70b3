Receive repairs: playout, hunt, word clock duty cycle and drop at the sustained load
====================================================================================

Four defects of the receive path were repaired in one RTL change and laid
out once: a dropped head held up the next one, vector data could mislead the
lane hunt, the receive word clock's documented duty cycle range was not
timed, and the static drop was judged at a light load. The slice was laid
out again at its released outline, and both blocks on it.

RTL and bench
-------------

The playout now keeps the headers of two frames, the head and the next one,
each with its own release value and late and early flags, and the gearbox
keeps the header word of each place. A head ten or more cycles after the
last released vector is released whatever was dropped between them, and a
run of heads behind a count change is dropped two in consecutive cycles and
then one every four cycles. The input register's word is held on the rising
edge before any logic. A hunt whose lock was lost before its first good header
is followed by one on the lanes' falling markers.

The bench cases were written from the specification by another author than
the RTL. On the RTL of ``99073b3`` they fail in both blocks:

=======================================  ==============================  ==============================
case                                     ``99073b3``                     repaired RTL
=======================================  ==============================  ==============================
C 10 to 13 cycles after a late, early    14 of 30 cases drop C           30 of 30 release C on time
or busy B, 10 after a bad header
fourteen heads, RX_OFFSET +60 or +80     all 14 dropped                  4 to 7 dropped, the rest on
                                                                         time
lane 1 or 2 of word 5 idle in every      0 of 30 delivered               every vector from the sixth
vector                                                                   on (one or two idle words
                                                                         after the first frame)
=======================================  ==============================  ==============================

The three cases run at the end of ``frames``, ``sync`` and ``lockloss``,
because the sign-off command allows twelve runs, and the bench reads nothing
inside the block: the offset write's effect is bounded from its access and
response beats.

Slice layout
------------

The repair added about 1,000 registers (12,681 against about 11,640): 512 for
the held input word, 352 for the gearbox's second header and about 150 for
the playout's second place.

``route-23a``: the derived core (21,442 um2 at 62%) no longer fit the
released outline. The core is now sized at 63.5%. The receive part, split
by area, moved the boundary to x = 104.11 um, which left the transmit macros
channels of 9.45 um, and global routing overflowed at their pins' sides (4
edges).

``route-23b``: with the boundary held for channels of 10.8 um, the slice
routed clean but missed setup by 19.5 ps on ``rx_data``. The stream
registers arrived up to 77 ps after the register that the output budget
counts from: the tree builder had left the stream and return ring outputs
13 and 24 ps after the mean at SS, and routing added more.

``route-23c`` to ``route-23f``: the clock tree step lifts leaves of late port
registers by one level, then single late port registers. The flow then met
setup, but the sign-off's timing found ``tx_data`` 8 ps short (the routed
repair padded the stream inputs 15 ps past their budget for hold), the port
registers 34.5 ps from the mean against 33.9 ps, and, in ``route-23f``, 14
router shorts and the receive part 63.9% used against 62%. Moving the
stream registers beside their pins (``route-23e``) made it worse (-16.7 ps
on the stream inputs, crowding the north edge) and was reverted.

``route-23``: the register block stands in the transmit part and the
transmit channels are 9.45 um, so both parts stay within 62% when placed
(61.8% and 61.4%), and global routing has no overflow. The stream inputs'
hold repair counts from a bound 15 ps short of their budget, since the
sign-off's fast corner gave them at least 30.5 ps of hold where the flow had
padded to 15 ps, at 11.9 ps of setup.

What was not run, and what failed, is listed in the README.
