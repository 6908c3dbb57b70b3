Lynton-C2C integration notes
============================

Lynton-C2C is a hardened block, ``c2c_top``, that you place in the chip
between the PHY row to the south and the core's memory slices to the north.
It holds six identical link slices (``c2c_slice``) in one row, three on each
side of a spine (``c2c_spine``). Each slice serves one link of four PHY lanes
in each direction and moves one 320-byte vector each way every 11 core
cycles. The spine holds the schedule counter, loaded by ``sync_pulse``, and
the configuration decoder. Each slice contains 16 register file macros, so the
block contains 96.

The ports, the register map and what is seen at them are defined in the
Lynton-C2C interface document, and the frame format, the data paths and the
derivation of the sizes in the Lynton-C2C specification.

These notes go with release 1.0 (see the Lynton-C2C release 1.0 notes for
its sign-off verdicts and open items). Each measured figure here names the
run that produced it.
Figures that rest on the register files' typical-only timing view are
estimates.

Outline and orientation
-----------------------

The outline is the one that the specification derives in its Floorplan
section. A margin of nine rows (2.43 um) on each side holds the port buffers
and the ring's turns at the two ends. The figures below are those of the
routed slice (``route-10``) and the routed block (``top-route-12``).

=====================  ====================================================
item                   size
=====================  ====================================================
block (die)            1,032.804 x 139.320 um (143,890 um2)
slice                  160.812 x 134.460 um (21,623 um2)
spine                  15.552 um planned, between slices 2 and 3
channel                11.880 um planned between neighbouring slices
margin                 2.43 um planned on each side
=====================  ====================================================

Slices are numbered 0 to 5 from west to east. Slices 0 to 2 are placed
mirrored about the vertical axis (``FN`` in the DEF), so that the inner edge
of each slice faces the spine, and slices 3 to 5 unmirrored (``N``). The
floorplan snaps each slice to the routing tracks, which moves it by a few
hundredths of a micron, so the channels come out 11.844 to 11.892 um wide, the
spine 15.576 um and the margins 2.412 to 2.460 um. The positions below are the
slices' placements in the routed block's DEF (``top-route-12``).

=========  ===========  ===========  ===========  ===================
instance   x from (um)  x to (um)    orientation  position from spine
=========  ===========  ===========  ===========  ===================
u_slice0   2.460        163.272      FN           2
u_slice1   175.164      335.976      FN           1
u_slice2   347.820      508.632      FN           0
spine      508.632      524.208
u_slice3   524.208      685.020      N            0
u_slice4   696.912      857.724      N            1
u_slice5   869.568      1,030.380    N            2
=========  ===========  ===========  ===========  ===================

All slices span y = 2.448 to 136.908 um. Within a slice, the receive path
occupies the inner 64% of the width and the transmit path the outer 36%,
so in the west half the receive part of a slice lies on its east side.

Pin map
~~~~~~~

Signal pins are on M5, 0.024 um wide and 0.3 um deep, on the M5 tracks
(0.048 um pitch) that the top's M5 supply straps leave free. The top places
each stream and PHY port on the free track nearest the slice pin that it
serves, in the same order, so the block's pins repeat the slice's pin order
over each slice.

=========  ===============================  ==========================================================
edge       ports                            place along the edge
=========  ===============================  ==========================================================
north      ``core_clk``                     centre of the spine (x = 516.444 um)
north      ``core_rst_n``, ``sync_pulse``,  beside ``core_clk`` within the spine, 41 pins on about
           ``scan_en``, ``scan_in[18:0]``,  4 um, the slices' chains ordered west to east by slice,
           ``scan_out[18:0]``               the reset, sync pulse, ``scan_en`` and the spine's
                                            chain in the middle
north      ``rx<k>_*`` (261 pins)           over the receive part of slice ``k``, control bits
                                            nearest the inner edge, then ``rx<k>_data`` ascending
                                            outward, with a gap of 6 um at the middle of the slice
north      ``tx<k>_*`` (259 pins)           over the transmit part of slice ``k``, ``tx<k>_valid``,
                                            ``_first`` and ``_reg`` first, then ``tx<k>_data``
                                            ascending outward
south      ``phy<k>_rx_data``,              under the receive part of slice ``k``, about 100 um of
           ``phy<k>_rx_clk``,               edge, bit 0 nearest the inner edge, clock and reset
           ``phy<k>_rx_rst_n`` (514 pins)   between bits 255 and 256
south      ``phy<k>_tx_data``,              under the transmit part of slice ``k``, about 55 um of
           ``phy<k>_tx_clk``,               edge, bit 0 nearest the receive part, clock and reset
           ``phy<k>_tx_rst_n`` (514 pins)   between bits 255 and 256
=========  ===============================  ==========================================================

Because the west slices are mirrored, "inner" means toward the spine in
all six, and data bits ascend away from the spine on both sides. The
block has no pins on its east and west edges other than the supply stubs
described under Power. The project's port check (``make check-ports``) fails
when a stream or PHY port of the routed block lies more than 2 um from the
slice pin that it reaches. In ``top-route-12`` every stream and PHY port lies
within 0.48 um of its slice pin.

Layers
~~~~~~

=======================  =========================================================
use                      layers
=======================  =========================================================
slice signals and clock  M1 to M5 (routed on M2 to M5), pins on M4 and M5
top signals              M2 to M7, pins on M5
core clock H-tree        M6 and M7, double width and double spacing (0.064 um)
supply                   M1 and M2 rails, M5 straps, M8 and M9 grid
=======================  =========================================================

The block's abstract blocks M1 to M9 over the whole outline, so you cannot
route chip signals across the block on any layer. Keep your cells and wires
outside the outline, and reach the block's ports at its north and south edges.
The register files have no layout in the kit and stay empty cells in the
block's GDS, so the chip's layout checks must supply their layout or treat them
as black boxes.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
The specification (section Power) shares the 3% static drop per rail between
the levels: 0.5% inside the slice and 2.5% from the bumps to the slice pins,
with 1.5 mW per register file.

Each slice has M1 and M2 rails and M5 straps (0.12 um wide, 0.072 um between
VDD and VSS) every 2.7 um. The straps cross the register files, join their M4
supply pins and are the slice's supply pins. The top builds the rest:

===========  ========  =========================================================================
layer        run       strap
===========  ========  =========================================================================
M1, M2       along     rails in the spine, channels and margins, 0.018 um, following the rows
             rows
M5           vertical  straps in the spine, channels and margins, 0.12 um wide, 0.072 um
                       between VDD and VSS, every 2.7 um from 1.5 um, cut by the slices
M8           east to   VDD and VSS pairs over the full length, 0.6 um wide and 0.5 um apart,
             west      one pair over each of the north and south margins and the rest evenly
                       between, at the pitch nearest 2.6 um (2.583 um in ``top-route-12``)
M9           north to  VDD and VSS over the full height, 1.6 um wide and 1.0 um apart, every
             south     10.8 um from 2.0 um at the grid's west edge
===========  ========  =========================================================================

Via stacks drop from the M8 straps onto the slices' M5 supply pins and onto
the top's M5 straps. The stacks through V6 and the M8 to M9 vias use a cut
pitch of 0.114 um, because the default via arrays break the cut spacing there.
The M8 straps stay at 0.6 um because the M6 pad that a stack leaves is as wide
as the strap, and M6 allows 640 nm at most. The power grid step prints the M8
pitch that it used.

Connect your grid as follows:

* ASAP7 has no metal above M9, so your bumps, or your supply straps from
  them, must land on the block's M9 straps. The block's abstract shows the
  M8 pairs as pin stubs at its east and west edges and covers M9 with its
  blockage, so take the M9 strap positions from the block's DEF or GDS.
* Continue the block's M8 pairs and its M9 pitch in your grid where it
  meets the block at the east and west edges.
* Feed every rail at least as densely as the bump model below, because the
  drop figures in this guide rest on it.

The drop analysis models the bumps as 16 um pads on the M9 straps, in four
rows at 1/8, 3/8, 5/8 and 7/8 of the block's height (y = 17.4, 52.2, 87.1 and
121.9 um). Along a row the bumps stand every 25 um from x = 25 um and alternate
between VDD and VSS, and each row starts with the other rail, so each rail has
a pad every 50 um in a row. That gives 41 bumps a row and 164 in all. Each M9
strap of the pad's rail under a pad gets four source points, 2 um and 6 um on
either side of the row's centre line. The kit gives M8 and M9 no resistance,
so the grid step sets a resistance on each for the analysis. A sparser feed
does not meet the block's share: in an earlier form of the project's own
check, with lower M8 and M9 resistances, two rows at 1/4 and 3/4 of the
height with a pad of each rail every 50 um gave 1.2%, and two rows with a
pad every 100 um reached 2.5%.

The block's drop figures assume the requirements' 1.5 mW per register file.
Each slice then draws 52.80 mW: its logic power in its own sign-off run
(28.80 mW in ``signoff-slice-5``) plus 16 x 1.5 mW. The top's sign-off
configuration gives the slice that power (``macro_mw.c2c_slice``). The
project's own check (``make ir-slice``, ``make ir-top``) analyses both levels
flat, every cell at its own rails, with the same layer resistances as the
command:

========================  ===========  ===========  ==========================
level (share)             VDD          VSS          run
========================  ===========  ===========  ==========================
slice (0.5%)              0.368%       0.372%       ``signoff-slice-5``
slice, own check          0.339%       0.304%       ``drop-2``
block (2.5%)              2.149%       1.808%       ``drop-1``
block, own check          0.647%       0.594%       ``drop-2``
both levels flat (3%)     0.963%       0.919%       ``drop-2``
========================  ===========  ===========  ==========================

The slice's own sign-off run keeps the kit's register file Liberty, 6.33 mW
per macro (1.345 pJ per clock edge), and meets its share under it. At that
power the block would read 5.30% on VDD in the sign-off command and 3.215% in
the flat analysis, over the 3%: if your register files draw more than the
requirements assume, the drop must be checked again. The command draws each
slice's current at one node on each M5 pin strap at the slice's centre
height, which overstates the block's figure against the flat analysis.

Clocks
------

Core clock
~~~~~~~~~~

Drive ``core_clk`` at 1.475 GHz (678 ps) into its pin at the centre of the
spine's north edge. The block builds its tree from there to all its
registers, and its timing views count their arcs from that pin.

=================================================  ===========  =============
figure at SS                                       target       ``flat-12``
=================================================  ===========  =============
clock arrival spread at the slice taps             20 ps        5.3 ps
flop skew within a slice                           60 ps        23.4 ps
flop skew across the block                         120 ps       41.5 ps
insertion delay, pin to registers                  650 ps       409.7 ps
=================================================  ===========  =============

``flat-12`` is the flat timing of the routed block ``top-route-20``. In it the
spine's registers see the core clock 368 to 372 ps after the pin, about
3 ps later than in ``flat-11``, where they were 13 ps before the mean of the
slices' registers; the slices' registers see it 378 to 410 ps after the
pin. The mean arrival of the core clock at a slice's registers, from the
slice pin on extracted wires, is written by each of the slice's view
sessions (``build/c2c_slice/core_clk_latency_slow.txt`` and ``_fast.txt``).

The port budgets below count from the mean arrival of ``core_clk`` at the
block's registers, not from the pin. Balance your clock tree so that the core
registers that drive and capture the stream ports see the edge at that time,
because any offset between them comes out of the 340 ps on one side.

H-tree
~~~~~~

A scripted tree on M6 and M7 drives one tap per slice, the slice's
``core_clk`` pin at the middle of its north edge, which is the same place in
a mirrored slice. Its root stands in the middle of the spine, 5 um below the
slices' north edges, and all horizontal runs are at that height. With three
taps a side a binary tree cannot give equal lengths, so each side has three
buffers:

==============  ===========================================  ======================================
buffer          place                                        drives
==============  ===========================================  ======================================
outer           channel between positions 1 and 2            the tap at position 2
turn            in the spine, half a slice pitch below the   the inner buffer
                root
inner           channel between positions 0 and 1            the taps at positions 0 and 1
==============  ===========================================  ======================================

The root drives the outer and turn buffers. The turn's detour down and back
makes up the slice pitch by which the inner channel is nearer, so all paths
from the root to a tap have the same wire. With ``d`` the distance from the
root to the inner channel (half the spine, one slice and half a channel,
174.53 um) and ``P`` the slice pitch (172.69 um), each path is
``d + P + P/2`` plus the 5 um rise to the tap, 438.6 um on the planned
outline. As placed in ``top-route-12`` the paths are 437.0 to 440.0 um.

The tree's buffers are SLVT, because in RVT its stages and wire take far more
than the 250 ps that the clock budget gives the tree. The tree step sweeps the
outer, inner and turn buffers over seven SLVT sizes from BUFx4 to BUFx24, both
sides alike, keeps the set with the least tap spread and prints it. The tree's
buffers and nets are marked don't-touch. The script is handed off as
``c2c_top/htree.tcl``.

The spine's registers hang on a branch from the root. It runs to a tree buffer
in the east inner channel and back into the spine over about the wire of a
root-to-tap path, so that the wire's share of its delay scales from SS to FF
as a tap's does. A chain of LVT delay buffers follows, standing in for the
slice's LVT tree, and the routing step hangs the spine's LVT leaf tree (10 ps
skew target) on the delay stage that brings the spine's registers nearest the
slices' mean register arrival at SS. The chain is built from BUFx2 stages of
about 12 ps. A branch of delay cells alone, without the copy of a tap's path,
arrived 27 ps after the slices' registers at SS and 24 ps before them at FF
(``flat-4``).

Word clocks
~~~~~~~~~~~

Each slice has a receive and a transmit word clock at 830.08 MHz
(1,204.7 ps), asynchronous to the core clock and to each other. Both enter on
the south edge in the middle of their word. The top drives each through a
BUFx4 port buffer to the slice pin, and the slice builds an LVT tree
(BUFx12 buffers, 25 ps skew target).

=================  ===============================  ================================================
clock              edge at the registers            insertion
=================  ===============================  ================================================
``phy<k>_rx_clk``  falling edge at the 512 input    falling edge at the input registers about 200 ps
                   registers, rising edge           after the slice pin at SS and 120 ps at FF
                   everywhere else                  (``route-6``), 278.9 ps from the block's pin at
                                                    SS (``flat-8``)
``phy<k>_tx_clk``  rising edge                      188 ps from the block's pin at SS (``flat-8``)
=================  ===============================  ================================================

The PHY forwards the receive word clock with its data and changes
``phy<k>_rx_data`` 0 to 420 ps after each rising edge at the pin. The input
register samples on the falling edge, in the middle of the word, so the high
phase of ``phy<k>_rx_clk`` must last 40% to 60% of its period (482 to 723 ps),
as the Lynton-C2C interface document states in its section PHY ports. The specification (section
Receive path) gives about 300 ps of setup margin at SS behind this capture.

Port budgets
------------

The block's constraints set one budget for each port group, in functional
mode, at SS with 5% on-chip variation and hold also at FF. Setup uncertainty
is 20 ps and hold uncertainty 8 ps. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output loads 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - counted from
     - delay (ps)
   * - ``tx<k>_*``
     - in
     - ``core_clk``
     - mean register arrival
     - 0 to 340
   * - ``rx<k>_*``
     - out
     - ``core_clk``
     - mean register arrival
     - 0 to 340
   * - ``sync_pulse``
     - in
     - ``core_clk``
     - mean register arrival
     - 0 to 370
   * - ``phy<k>_rx_data``
     - in
     - ``phy<k>_rx_clk``
     - clock at the pin
     - 0 to 420
   * - ``phy<k>_tx_data``
     - out
     - ``phy<k>_tx_clk``
     - clock at the pin
     - 0 to 420
   * - ``scan_in`` and ``scan_out``, bits ``3k`` and 18
     - both
     - ``core_clk``
     - mean register arrival
     - 0 to 135.6
   * - ``scan_in`` and ``scan_out``, bits ``3k+1`` and ``3k+2``
     - both
     - ``phy<k>_rx_clk``, ``phy<k>_tx_clk``
     - clock at the pin
     - 0 to 240.9
   * - ``core_rst_n``
     - in
     -
     - wire bound
     - at most 678
   * - ``phy<k>_rx_rst_n``, ``phy<k>_tx_rst_n``
     - in
     -
     - wire bound
     - at most 1,204.7

What the budgets assume of you:

* The core launches ``tx<k>_*`` and ``sync_pulse`` so that they reach the pin
  no later than 340 ps (370 ps) after the core clock edge, counted at the mean
  arrival of the block's registers, and changes them no earlier than that edge.
* The core captures ``rx<k>_*`` with 340 ps from the pin to its registers,
  including setup, and may ask for no hold time at the pin.
* The PHY changes ``phy<k>_rx_data`` 0 to 420 ps after the rising edge of the
  clock that it forwards, and captures ``phy<k>_tx_data`` at its next rising
  edge of ``phy<k>_tx_clk`` with 420 ps from the pin to its registers.
* Scan ports take a fifth of the chain's clock period each way. In shift mode
  the same fifth applies to the 10 ns period, 2 ns each way. In functional
  mode the setup from the scan inputs is not timed, because ``scan_en`` is 0.
* Resets assert asynchronously and are resynchronized inside, so their wire
  keeps only a bound of one period of the clock that it resets, and no hold.
* ``scan_en`` is static in each mode, 0 in functional mode and 1 in shift
  mode, and is not timed.

The constraints find the mean register arrival through a procedure that comes
with the sign-off command and is not handed off. It takes as reference the
register clock pin whose arrival, midway between early and late, lies nearest
the mean of all the block's registers. Give your timer an equivalent, or a clock
latency equal to that mean.

Slice budgets
~~~~~~~~~~~~~

The slice budgets follow from the block's. A stream budget is the block's 340
ps plus the top's share, which covers its port buffer and wire as measured at
the top's placement (``top-route-5``: up to 30 ps on the inputs and 79 ps on
the outputs), the tap spread (20 ps) and 5% on the clock paths that the slice
and the block's reference do not share, taken on the eight-slice block's
longer tree (30 ps). That gives the top 80 ps on the inputs and 130 ps on the
outputs in both blocks, so the slice's ``tx_*`` inputs have 0 to 420 ps and
its ``rx_*`` outputs 0 to 470 ps. The PHY budgets are the block's 420 ps plus
50 ps, 0 to 470 ps. The neighbour hops (schedule count and ring) are derived
from one core cycle and have no block port. Their inputs have -20 to 300 ps
and their outputs -20 to 478 ps. The specification gives the whole derivation
in its section Port budgets, and the hand-off's
``c2c_slice/c2c_slice_budgets.toml`` lists each window with its derivation.

Results at the ports
~~~~~~~~~~~~~~~~~~~~

Flat timing of the routed block (``flat-12`` on ``top-route-20``) meets setup
at SS and hold at FF in functional and shift mode. The worst slack of each
group in functional mode is:

==================================  =============  =============
paths                               setup (SS)     hold (FF)
==================================  =============  =============
core clock, all paths               +21.0 ps       +10.2 ps
``tx<k>_*`` inputs                  +26.0 ps       +17.9 ps
``rx<k>_*`` outputs                 +48.8 ps       +23.5 ps
``phy<k>_rx_data`` inputs           +313.2 ps      +447.1 ps
``phy<k>_tx_data`` outputs          +278.6 ps      +172.1 ps
==================================  =============  =============

On the slices' timing views the routed top meets setup by +21.0 ps and hold
by +14.0 ps (``top-route-20``, the router's own figures), and by +26.9 ps and
+12.7 ps in the sign-off run ``signoff-top-5``.

Resets
------

Resets are active low and assert asynchronously. Each clock domain of
each slice, and the spine, has a synchronizer of its own, which releases two edges
after the reset input rises.

=====================  =================  =========================  ==========================================
reset                  clock              pin                        traffic while and after it is low
=====================  =================  =========================  ==========================================
``core_rst_n``         ``core_clk``       north, spine               Registers, counters, queues and the core
                                                                     side of each buffer are cleared. All
                                                                     buffered frame is lost in both directions,
                                                                     except one whole frame that a transmit
                                                                     word side starts in the two or three word
                                                                     cycles before the reset reaches it.
``phy<k>_rx_rst_n``    ``phy<k>_rx_clk``  south, mid receive word    The receiver hunts for lock again. The
                                                                     frame in progress and all frames that have
                                                                     not started to leave are dropped. A vector
                                                                     already leaving completes.
``phy<k>_tx_rst_n``    ``phy<k>_tx_clk``  south, mid transmit word   The sender drives idle words. All frames
                                                                     in the transmit buffer are dropped, and one
                                                                     in progress on the PHY is cut. Vectors on
                                                                     the transmit stream are dropped and
                                                                     counted until the buffer reopens.
=====================  =================  =========================  ==========================================

Hold each reset low for at least four cycles of its own clock with that clock
running, that is 2.7 ns for ``core_rst_n`` and 4.8 ns for a word reset in
functional mode. The specification sets no order between the resets. A
buffer reopens within 24 core cycles after the later of its two resets ends,
with both clocks running, and a reset that ends while the other clock of a
buffer is stopped takes effect in that buffer when that clock runs again. A
frame that reaches the receive buffer while a reset keeps it closed is
dropped and counted in ``RX_FULL``, as the specification states in its
section Receive buffer, so expect such counts after a reset. The
ports accept transfers from the third rising edge of their clock at which the
reset input is high, and ignore a beat or access before it. The
specification's section Resets gives the full effect of each reset.

Bring the block up in this order:

#. Start all clocks, and hold all resets low for at least four cycles.
#. Release the resets, in any order.
#. From the third core clock edge after ``core_rst_n`` rises, write
   ``SYNC_LOAD`` and each slice's ``RX_OFFSET`` and ``TX_OFFSET`` (see
   Registers).
#. Pulse ``sync_pulse``. The counter's phase after reset depends on the
   synchronizer, so schedules must start with a sync pulse.
#. Start traffic once ``STATUS`` shows the receiver locked and both buffers
   open.

Scan
----

All flops except those of the reset synchronizers are scan flops. Each slice
has one chain per clock domain and the spine has one, so the block has 19
chains. No chain mixes clock domains, so there are no lock-up latches.

==============  ==================  ========================================================
chain bits      clock               flops
==============  ==================  ========================================================
``3k``          ``core_clk``        5,247 in slice ``k`` (``route-10``)
``3k+1``        ``phy<k>_rx_clk``   5,780 in slice ``k`` (``route-10``), the 512 falling-edge
                                    input registers first, right behind ``scan_in[3k+1]``
``3k+2``        ``phy<k>_tx_clk``   606 in slice ``k`` (``route-10``)
``18``          ``core_clk``        805, the spine's flops (``top-route-12``)
==============  ==================  ========================================================

The slice's placement stage and the top's placement stage print each chain's
length as they stitch it, and ``make scan-shift`` prints it again with the
chain's inversion. The data inverts from flop to flop, because the scan flop
has only an inverted output, so take each chain's inversion from that run. On
the ``route-10`` slice it passes all three chains, and chain 0 inverts while
chains 1 and 2 do not. The spine's chain is not part of that simulation.

In shift mode hold ``scan_en`` at 1 and run all clocks at 100 MHz, each from
its port. The receive and transmit word chains of slice ``k`` shift on
``phy<k>_rx_clk`` and ``phy<k>_tx_clk``, so your PHY or test logic must pass a
100 MHz shift clock on those ports. Drive each ``scan_in`` after the rising
edge of its chain's clock, within the first 20% of the shift period (2 ns), as
the constraints have it. The falling-edge flops lead their chain because a
falling-edge flop behind a rising-edge one would take its bit in the same
cycle. The head of the receive word chain takes ``scan_in`` at the falling
edge, so that chain of 5,780 flops loads in 5,779 rising edges. At 100 MHz the
longest chain takes 57.8 us to load. Clock gates take their test enable from
``scan_en``. In functional mode hold ``scan_en`` at 0.

Registers
---------

Registers are reached by one-beat accesses on a slice's transmit stream
(``tx<k>_reg`` high), and each answer comes back as one beat on the same
slice's receive stream (``rx<k>_reg`` high). Bits 15:12 of the 16-bit address
select the target and bits 11:0 the register. The Lynton-C2C interface
document (section Registers) gives the beat formats, the full map and the
outcome where requests meet.

=======  ========  ===================  ======  ==================================================
target   offset    register             access  use
=======  ========  ===================  ======  ==================================================
0 to 5   0x000     ``RX_OFFSET``        RW      receive release offset of slice ``k``
0 to 5   0x001     ``TX_OFFSET``        RW      transmit tag offset of slice ``k``
0 to 5   0x002     ``STATUS``           RO      receiver locked, receive and transmit buffer open
0 to 5   0x010 to  ``RX_LATE`` to       RC      event counters of slice ``k``
         0x019     ``REG_DROP``
8        0x000     ``SYNC_LOAD``        RW      value loaded into the counter by ``sync_pulse``
8        0x001     ``COUNT``            RO      the spine's count when the read executed
=======  ========  ===================  ======  ==================================================

For example, ``RX_OFFSET`` of slice 3 is at 0x3000 and ``SYNC_LOAD`` at
0x8000. Keep ``TX_OFFSET - RX_OFFSET`` between 96 and 231 cycles, so that
frames arrive in time and no more than 231 cycles ahead of their release.

Another slice count
-------------------

The slice count is the sizing parameter, 4, 6 or 8 in mirrored pairs, and
this block has six. The slice is the same hardened block in all positions,
but it reads the count, so another count needs a new slice as well as a new
top. What the project supports today:

.. list-table::
   :header-rows: 1

   * - item
     - with 4 or 8 slices
   * - ``SLICE_COUNT`` in the RTL package
     - A parameter. The slice derives its position from ``slice_id`` and the count, and
       the decoder answers slice addresses below the count, so the slice must be
       synthesized and hardened again.
   * - top RTL (``c2c_top``)
     - Written out for six slices, with 19 scan bits. It must be rewritten for
       ``3N + 1`` chains and the new instances.
   * - schedule counter
     - Four slices keep the four-cycle compare. With eight, the entry register at
       position 3 already holds the count four cycles late, so its compare register
       would see it five cycles late, past the four that the specification sets
       (section Schedule counter). The counter's taps
       need a change and a review.
   * - ring, decoder, ``slice_id``
     - A 3-bit slice number and a queue of eight, enough for eight slices.
   * - block constraints
     - The slice list is written out for six and must be edited.
   * - floorplan
     - Accepts 4, 6 or 8.
   * - pins and power grid
     - Find the slices and the spine by query, for any count.
   * - H-tree
     - Three taps a side only, and stops with an error on any other count. Two or four
       taps a side need a new tree layout in the script.
   * - top placement
     - The spine's chain is bit 18, which must become bit ``3N``.
   * - flat timing, block views, counter latency
     - A slice count setting, 6 by default.
   * - hand-off
     - Expects six slice instances in the block GDS.
   * - slice budgets
     - The top's share was measured on six slices and must be measured again.
   * - testbench
     - Six slices.

The specification (section Levels) gives the trial synthesis: 44,312 cells a
slice and 2,828 for the top's logic, so eight slices would give 357,300
cells and four about 180,000.

The hand-off
------------

``make handoff`` gathers the views of both levels into ``build/handoff`` and
checks them. It reads the routed slice and the routed block from the build
folder and changes nothing there, so run it after the flow has written both
levels' final stages (``make slice-final`` and ``make top-final``).
``BUILD=DIR`` points it at another build folder.

===============================================  ========================================================
file                                             contents
===============================================  ========================================================
``c2c_slice/c2c_slice.gds``, ``.lef``            routed slice and its abstract
``c2c_slice/c2c_slice.v``, ``.spef``             slice netlist and parasitics
``c2c_slice/c2c_slice_{slow,typical,fast}.lib``  slice timing views at SS, TT and FF
``c2c_slice/c2c_slice_budgets.toml``             slice port budgets with their derivation
``c2c_top/c2c_top.gds``, ``.lef``                block with the six slices merged, and its abstract
``c2c_top/c2c_top.v``, ``.spef``                 block netlist (each slice one instance) and the
                                                 parasitics of the top's wires
``c2c_top/c2c_top_{slow,typical,fast}.lib``      block timing views at SS, TT and FF
``c2c_top/htree.tcl``                            the core clock H-tree script
``constraints/*.sdc``                            constraints of both levels in both modes
``README.rst``                                   guide to the folder
``MANIFEST.txt``                                 each file with its size, SHA-256 sum and the stage
                                                 that made it
``logs/``                                        logs of the run, outside the manifest
===============================================  ========================================================

The block views are written in a flat session, with both netlists, the
block's parasitics and each slice's parasitics at its instance, one corner a
session and without a port driving cell, so each arc includes the slices'
insides. The derates are 1 in them, since on-chip variation is left to the
level that reads a view; only the register files keep their 10%, which
stands in for the corners that these macros lack. The slice views come from
the slice flow, written the same way.

A Liberty arc cannot hold the bound that the block's constraints put on each
reset input, one clock period from the pin to the reset synchronizers with
the clock latency left out. The block views carry the synchronizers'
recovery checks against the clock pin in its place. Bound the reset wires in
the chip's constraints as the block's own constraints do: one period of the
clock that each reset serves, without clock latency, and no hold.

Every arc of the block views agrees with flat timing of the block within
8 ps, the scan outputs within 1.25 ps (``make handoff`` on ``top-route-20``):
the top's output buffer of each scan output stands beside its pin, so the
wire from the slices lies inside the arc.

ASAP7 has one RC corner. The kit's extraction rules hold one density model,
so each level has one SPEF, which serves both minimum and maximum RC, and no
scaled SPEF is written. For flat timing, read ``c2c_top.spef`` and then
``c2c_slice.spef`` at each slice instance, ``u_slice0`` to ``u_slice5``.

``make handoff`` ends with ``make handoff-check``, which runs all its checks
and fails if any fails:

==============================  ===============================================================
check                           passes when
==============================  ===============================================================
GDS against LEF                 each GDS has one top cell named as its level, its extent
                                matches the LEF, and the block holds six slice instances
port drivers                    no block view session read a port driving cell
manifest                        every listed file exists, is not empty and matches its sum, and
                                every file outside ``logs/`` is listed
constraints as built            no constraint file, nor the H-tree script, changed after the
                                stage that read it
slice views                     ``make check-views`` passes on the handed-off slice files
block views                     ``make check-views`` passes on the handed-off block files, with
                                each slice's netlist and parasitics at its instance, the
                                register files derated as in the slice, and the reset inputs'
                                bounds taken out of the flat run so that it gives the recovery
                                checks that the views carry
==============================  ===============================================================

``make handoff-selftest`` feeds each check a bad input and passes only when
each of them fails with its own message.
