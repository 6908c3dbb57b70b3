Lynton-C2C integration notes
============================

Lynton-C2C comes as two hardened blocks built from one hardened link slice
(``c2c_slice``). ``c2c_top8`` holds eight slices, four on each side of a
spine (``c2c_spine``), and ``c2c_top`` holds six, three on each side. You
place the block in the chip between the PHY row to the south and the core's
memory slices to the north. Each slice serves one link of four PHY lanes in
each direction and moves one 320-byte vector each way every 11 core cycles.
The spine holds the schedule counter, loaded by ``sync_pulse``, and the
configuration decoder. Each slice contains 16 register file macros, so
``c2c_top8`` contains 128 and ``c2c_top`` 96.

Take ``c2c_top8`` for a subsystem of eight links. The accelerator has two
such subsystems, so its chip takes two ``c2c_top8``. ``c2c_top`` serves a
subsystem of six links. Both blocks place the same slice layout, and each
slice learns its place in the row from two straps (``slice_id`` and
``slice_position[1:0]``) that are tied inside the block. The blocks behave
alike at their ports and differ in the slice count, the die width and the
width of the scan ports.

The ports, the register map and what is seen at them are defined in the
Lynton-C2C interface document, and the frame format, the data paths and the
derivation of the sizes in the Lynton-C2C specification.

These notes describe the present layouts: the routed slice ``route-26`` and
the routed blocks ``top8-route-11`` (``c2c_top8``) and ``top-route-29``
(``c2c_top``), timed flat in ``flat8-6`` and ``flat-18``. Each measured figure
names the run that produced it. The slice and both blocks give SIGNOFF PASS
on these layouts (``signoff-slice-12``, ``signoff-top8-6`` and
``signoff-top-11``). Release 2.0 (commit ``a5a4122``) holds the earlier
layouts ``route-17``, ``top8-route-5`` and ``top-route-22``, each signed off
under the release bars from one clean checkout that rebuilt them byte for
byte (``release-slice-3``, ``release-top-3``, ``release-top8-1``). Where no
present figure exists, the figure of release 1.1 (commit ``8f4922e``,
six-slice block only) is given and marked as such. Figures that rest on the
register files' typical-only timing view are estimates.

Outline and orientation
-----------------------

Both blocks are a strip 139.32 um tall, as the specification derives in its
Floorplan section, and the chip floorplan must give the block that height.
The strip is 9.89:1 for ``c2c_top8``, not the requirements' about 11:1,
because the slice keeps its own shape (the specification, section
Floorplan). A margin of nine rows (2.43 um) on each side holds the port
buffers and the ring's turns at the two ends.

=====================  ======================================  ======================================
item                   ``c2c_top8`` (``top8-route-11``)        ``c2c_top`` (``top-route-29``)
=====================  ======================================  ======================================
block (die)            1,378.188 x 139.320 um (192,009 um2)    1,032.750 x 139.320 um (143,883 um2)
slice                  160.812 x 134.460 um (21,623 um2)       the same slice
spine, planned         15.552 um, between slices 3 and 4       15.498 um, between slices 2 and 3
channel, planned       11.880 um between neighbouring slices   11.880 um
margin, planned        2.43 um on each side                    2.43 um
cells without fill     491,627                                 368,653
=====================  ======================================  ======================================

Slices are numbered from west to east. The west half is placed mirrored about
the vertical axis (``FN`` in the DEF), so that the inner edge of each slice
faces the spine, and the east half unmirrored (``N``). The floorplan snaps
each slice to the routing tracks, which moves it by a few hundredths of a
micron. The channels therefore come out 11.844 to 11.892 um wide in both
blocks, the spine 15.576 um in ``c2c_top8`` and 15.528 um in ``c2c_top``, and
the margins 2.400 to 2.460 um. Every slice is 160.812 um wide and spans
y = 2.448 to 136.908 um. The slices' left edges in the routed DEFs are:

=========  ==========================  ==========================
instance   ``c2c_top8``: x, position   ``c2c_top``: x, position
=========  ==========================  ==========================
u_slice0   2.460 um, 3 (``FN``)        2.460 um, 2 (``FN``)
u_slice1   175.164 um, 2 (``FN``)      175.164 um, 1 (``FN``)
u_slice2   347.820 um, 1 (``FN``)      347.820 um, 0 (``FN``)
u_slice3   520.524 um, 0 (``FN``)      524.160 um, 0 (``N``)
u_slice4   696.912 um, 0 (``N``)       696.816 um, 1 (``N``)
u_slice5   869.568 um, 1 (``N``)       869.520 um, 2 (``N``)
u_slice6   1,042.272 um, 2 (``N``)
u_slice7   1,214.976 um, 3 (``N``)
spine      681.336 to 696.912 um       508.632 to 524.160 um
=========  ==========================  ==========================

Within a slice, the receive path occupies the inner 64% of the width and the
transmit path the outer 36%, so in the west half the receive part of a slice
lies on its east side.

Pin map
~~~~~~~

Signal pins are on M5, 0.024 um wide and 0.3 um deep, on the M5 tracks
(0.048 um pitch) that the top's M5 supply straps leave free. The stream pins
leave north over their slices in slice order, and the PHY pins leave south in
front of each slice. Each stream and PHY port stands on the free track
nearest the slice pin that it serves, in the same order, so the block's pins
repeat the slice's pin order over each slice.

=========  ===============================  ==========================================================
edge       ports                            place along the edge
=========  ===============================  ==========================================================
north      ``core_clk``                     centre of the spine, x = 689.148 um in ``top8-route-11``
                                            and 516.396 um in ``top-route-29``
north      ``core_rst_n``, ``sync_pulse``,  beside ``core_clk`` within the spine. The slices' chains
           ``scan_en``, ``scan_in``,        are ordered west to east by slice, with the reset,
           ``scan_out``                     ``scan_en``, the clock, the spine's chain and the sync
                                            pulse in the middle. With ``core_clk`` there are 54 pins
                                            on about 5 um in ``c2c_top8`` and 42 on about 4 um in
                                            ``c2c_top``.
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
every slice, and data bits ascend away from the spine on both sides. The
block has no pins on its east and west edges other than the supply stubs
described under Power. The project's port check (``make check-ports``, and
``make check-ports8`` for ``c2c_top8``) fails when a stream or PHY port of
the routed block lies more than 2 um from the slice pin that it reaches. In
``top8-route-11`` and ``top-route-29`` every stream and PHY port lies within
0.48 um of its slice pin.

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
The specification (section Power) splits the 3% static drop per rail into
0.5% inside the slice and 2.5% from the bumps to the slice pins, with 1.5 mW
per register file.

Each slice has M1 and M2 rails and M5 straps (0.12 um wide, 0.072 um between
VDD and VSS) every 2.7 um. The straps cross the register files, join their M4
supply pins and are the slice's supply pins. The top builds the rest, with the
same pitches in both blocks:

===========  ========  =========================================================================
layer        run       strap
===========  ========  =========================================================================
M1, M2       along     rails in the spine, channels and margins, 0.018 um, following the rows
             rows
M5           vertical  straps in the spine, channels and margins, 0.12 um wide, 0.072 um
                       between VDD and VSS, every 2.7 um from 1.5 um, cut by the slices
M8           east to   VDD and VSS pairs over the full length, 0.6 um wide and 0.5 um apart,
             west      one pair over each of the north and south margins and the rest evenly
                       between, at the pitch nearest 2.6 um (2.583 um in ``top8-route-11`` and
                       ``top-route-29``)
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
  drop figures in these notes rest on it.

The drop analysis models the bumps as 16 um pads on the M9 straps, in five
rows at 1/10, 3/10, 5/10, 7/10 and 9/10 of the block's height (y = 13.9, 41.8,
69.7, 97.5 and 125.4 um). Along a row the bumps stand every 25 um from x = 25
um and alternate between VDD and VSS, and each row starts with the other rail,
so each rail has a pad every 50 um in a row. That gives 55 bumps a row and 275
in all over ``c2c_top8``, and 41 a row and 205 in all over ``c2c_top``. Each M9 strap of
the pad's rail under a pad gets four source points, 2 um and 6 um on either
side of the row's centre line. The kit gives M8 and M9 no resistance, so the
grid step sets a resistance on each for the analysis. A sparser feed does not
meet the block's share. Two rows with a pad of each rail every 100 um reached
2.5% in an earlier form of the project's own check.

Power and drop are judged while vectors stream both ways at the sustained
rate of one every 11 cycles. Each slice then draws 127.35 mW, 77.93 mW of it
in its register files at their Liberty power, which leaves 49.42 mW of logic
power over that window (``signoff-slice-12``). At the top a slice counts at
its logic power plus the requirements' 16 x 1.5 mW, which is 73.42 mW. The
top's sign-off configuration of each block gives the slice 73.20 mW
(``macro_mw.c2c_slice``), taken from the earlier slice ``route-23``
(``signoff-slice-10``: 121.63 mW, 49.20 mW of it logic), so the blocks'
sign-off figures below count 0.22 mW a slice less than the present slice
draws. With four bump rows the drop at the slices' centre height, midway
between two rows, would have been about 3% on VDD at 73.20 mW, so the fifth
row stands at that height.

The project's own check (``make ir-top8`` and ``make ir-top``) analyses the
top part with the slices as blocks, and both levels flat with every cell at
its own rails, using the same layer resistances as the sign-off command, with
each slice at its own power (73.42 mW in ``route-26``). The figures are VDD and then VSS:

=============================  ======================  ======================  ==========================
level (share)                  ``c2c_top8``            ``c2c_top``             run
=============================  ======================  ======================  ==========================
slice (0.5%), sign-off         0.500%, 0.402%          the same slice          ``signoff-slice-12``
slice (0.5%), own check        0.587%, 0.448%          the same slice          ``drop-10``
top part (2.5%), own check     0.600%, 0.657%          0.600%, 0.657%          ``drop8-5``, ``drop-10``
both levels flat (3%)          1.315%, 1.148%          1.315%, 1.148%          ``drop8-5``, ``drop-10``
top part (2.5%), sign-off      1.875%, 1.845%          1.875%, 1.839%          ``signoff-top8-6``,
                                                                               ``signoff-top-11``
=============================  ======================  ======================  ==========================

The command draws each slice's current at one node on each M5 pin strap at
the slice's centre height, which overstates the block's figure against the
flat analysis. The slice's own check misses its 0.5% share on VDD at a clock
buffer in the transmit part (x = 143 um), where the sign-off reads 0.4997%;
both levels flat stay well within the 3%.

The slice's own sign-off run keeps the kit's register file Liberty, which the
command's report counts at 6.345 mW per macro, and the slice meets its share
under it. At that power the six-slice block of release 1.1 read 5.30% on VDD
in the sign-off command (``signoff-top-5``) and 3.215% in the flat analysis
(``drop-4``), over the 3%. If your register files draw more than the
requirements assume, the drop must be checked again.

Clocks
------

Core clock
~~~~~~~~~~

Drive ``core_clk`` at 1.475 GHz (678 ps) into its pin at the centre of the
spine's north edge. The block builds its tree from there to all its
registers, and its timing views count their arcs from that pin.

=================================================  ===========  ================  ================
figure at SS                                       target       ``c2c_top8``      ``c2c_top``
                                                                (``flat8-6``)     (``flat-18``)
=================================================  ===========  ================  ================
clock arrival spread at the slice taps             20 ps        1.5 ps            6.2 ps
flop skew within a slice                           60 ps        53.0 ps           53.0 ps
flop skew across the block                         120 ps       54.6 ps           62.4 ps
insertion delay, pin to registers                  650 ps       611.3 ps          571.9 ps
=================================================  ===========  ================  ================

In ``flat8-6`` the spine's registers see the core clock 565.6 to 569.0 ps
after the pin and the slices' registers 556.7 to 611.3 ps after it. In
``flat-18`` the figures are 524.8 to 527.1 ps and 509.5 to 571.9 ps. The mean
arrival of the core clock at a slice's registers, from the slice pin on
extracted wires, is written by each of the slice's view sessions
(``build/c2c_slice/core_clk_latency_slow.txt`` and ``_fast.txt``).

The port budgets below count from the mean arrival of ``core_clk`` at the
block's registers, not from the pin. Balance your clock tree so that the core
registers that drive and capture the stream ports see the edge at that time,
because any offset between them comes out of the 340 ps on one side.

H-tree
~~~~~~

A scripted tree on M6 and M7 drives one tap per slice, the slice's
``core_clk`` pin at the middle of its north edge, which is the same place in
a mirrored slice. Its root stands in the middle of the spine, 5 um below the
slices' north edges, and all horizontal runs are at that height.

In ``c2c_top8`` the tree is a full binary tree on each side:

==============  ===========================================  ======================================
buffer          place                                        drives
==============  ===========================================  ======================================
middle          channel between positions 1 and 2            the inner and outer buffers
inner           channel between positions 0 and 1            the taps at positions 0 and 1
outer           channel between positions 2 and 3            the taps at positions 2 and 3
==============  ===========================================  ======================================

The root drives the middle buffer of each side. Every path from the root to a
tap passes three buffers and has the same wire by construction, 609.6 to
612.6 um as planned in ``top8-route-11``.

In ``c2c_top``, with three taps a side, a binary tree cannot give equal
lengths, so each side has three buffers of another kind:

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
from the root to a tap have the same wire, 437.0 to 440.0 um as planned in
``top-route-29``. The specification (section Core clock tree) derives the
lengths of both trees.

The tree's buffers are SLVT, because in RVT its stages and wire take far more
than the 250 ps that the clock budget gives the tree. The tree step sweeps the
buffers over seven SLVT sizes from BUFx4 to BUFx24, both sides alike, keeps
the set with the least tap spread and prints it. The tree's buffers and nets
are marked don't-touch. The script is handed off with each block as
``htree.tcl``.

The spine's registers hang on a branch from the root. It runs out to a tree
buffer in an east channel and back into the spine over about the wire of a
root-to-tap path, so that the wire's share of its delay scales from SS to FF
as a tap's does. The channel is the one between positions 1 and 2 in
``c2c_top8`` (about 694 um out and back) and the one between positions 0 and
1 in ``c2c_top`` (about 348 um). A chain of LVT delay buffers (BUFx2, about
18 ps a stage at SS and 10 ps at FF in ``top8-route-11`` and
``top-route-29``) follows, standing in for the slice's LVT tree. The routing
step hangs the spine's LVT leaf tree (10 ps skew target) on the stage that
brings the spine's registers nearest the slices' mean register arrival at SS
and FF together. At FF the spine's registers arrive 1.2 ps after the slices'
mean register in ``top8-route-11`` and 4.2 ps after it in ``top-route-29``.
The top level of ``c2c_top8`` carries 3,279 hold cells and that of
``c2c_top`` 1,518, nearly all of them (3,160 and 1,398) on the transmit
stream inputs. Hold cells take 3.49% and 3.33% of the two blocks' cell area,
slices included.

Word clocks
~~~~~~~~~~~

Each slice has a receive and a transmit word clock at 830.08 MHz
(1,204.7 ps), asynchronous to the core clock and to each other. Both enter on
the south edge in the middle of their word. The top drives each through a
BUFx4 port buffer to the slice pin, and the slice builds an LVT tree
(BUFx12 buffers, 25 ps skew target).

=================  ===============================  ================================================
clock              edge at the registers            insertion from the block's pin at SS
=================  ===============================  ================================================
``phy<k>_rx_clk``  falling edge at the 512 input    321.3 to 321.4 ps in both blocks (``flat8-6``,
                   registers, rising edge           ``flat-18``)
                   everywhere else
``phy<k>_tx_clk``  rising edge                      237.8 to 238.1 ps in both blocks
=================  ===============================  ================================================

The PHY forwards the receive word clock with its data and changes
``phy<k>_rx_data`` 0 to 420 ps after each rising edge at the pin. The input
register samples on the falling edge, in the middle of the word, so the high
phase of ``phy<k>_rx_clk`` must last 40% to 60% of its period (482 to 723 ps),
as the Lynton-C2C interface document states in its section PHY ports. The
constraints time the PHY inputs with a 482 ps high phase and the paths from
the falling-edge input register with a 723 ps one (specification, section
Receive path).

Port budgets
------------

The constraints of both blocks set the same budget for each port group, in
functional mode, at SS with 5% on-chip variation and hold also at FF. Setup
uncertainty is 20 ps and hold uncertainty 8 ps. Each input is driven by a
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
   * - ``scan_in`` and ``scan_out``, bits ``3k`` and the spine's bit (24 or 18)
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

The slice budgets follow from the block's and hold for the slice in every
position of both blocks. A stream budget is the block's 340 ps plus the top's
share, which covers its port buffer and wire as measured at the top's
placement (``top-route-5``: up to 30 ps on the inputs and 79 ps on the
outputs), the tap spread (20 ps) and 5% on the clock paths that the slice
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

Flat timing of ``c2c_top`` meets setup at SS and hold at FF in functional
and shift mode. That of ``c2c_top8`` meets all but one transmit stream input,
which misses setup at SS by 1.0 ps. The worst slack of each group in
functional mode is:

==================================  ==========================  ==========================
paths                               ``c2c_top8`` (``flat8-6``)  ``c2c_top`` (``flat-18``)
                                    setup SS, hold FF           setup SS, hold FF
==================================  ==========================  ==========================
core clock, all paths               -1.0 ps, +6.1 ps            +11.1 ps, +10.3 ps
receive word clock, all paths       +45.4 ps, +10.5 ps          +74.7 ps, +10.5 ps
``tx<k>_*`` inputs                  -1.0 ps, +7.2 ps            +16.0 ps, +16.1 ps
``rx<k>_*`` outputs                 +51.1 ps, +6.3 ps           +77.5 ps, +12.4 ps
``phy<k>_rx_data`` inputs           +260.9 ps, +282.7 ps        +261.1 ps, +282.7 ps
``phy<k>_tx_data`` outputs          +291.9 ps, +181.3 ps        +296.3 ps, +181.3 ps
==================================  ==========================  ==========================

The worst setup path of ``c2c_top8`` runs from ``tx5_data[183]`` through two
top-level hold buffers and the slice's own hold cell to the input register
``pin_data[183]`` of slice 5, which its leaf clocks 88 ps before the block's
reference arrival for the stream inputs. On the slices' timing views the
routed blocks meet setup by +6.3 ps (``top8-route-11``) and +20.0 ps
(``top-route-29``), and hold at FF by +5.5 ps and +10.0 ps, the router's own
figures on extracted wires. The views may differ from flat timing by up to
8 ps on an arc, which the 7.3 ps between the two figures of ``c2c_top8``
stays within.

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
                                                                     frame in progress is discarded, and every
                                                                     frame in the receive buffer whose release
                                                                     has not been decided is dropped, the
                                                                     playout's places and queue with it. A
                                                                     vector whose release was decided is read
                                                                     out and leaves on the receive stream whole.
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
#. Send one vector on every transmit stream once ``STATUS`` shows its transmit
   buffer open. The receiver aligns its lanes on the idle word after the first
   frame that it sees and does not deliver that frame. Start traffic once
   ``STATUS`` shows the receiver locked.

Scan
----

All flops except those of the reset synchronizers are scan flops. Each slice
has one chain per clock domain and the spine has one, so ``c2c_top8`` has 25
chains and ``c2c_top`` 19. Slice ``k`` is on bits ``3k`` to ``3k+2``, and the
spine is on bit 24 in ``c2c_top8`` and bit 18 in ``c2c_top``. No chain mixes
clock domains, so there are no lock-up latches. The chain lengths below are
those of the present layouts (slices ``route-26``, spine ``top8-route-11`` and
``top-route-29``):

==============  ==================  ========================================================
chain bits      clock               flops
==============  ==================  ========================================================
``3k``          ``core_clk``        5,126 in slice ``k``
``3k+1``        ``phy<k>_rx_clk``   6,354 in slice ``k``, the 512 falling-edge input
                                    registers first, right behind ``scan_in[3k+1]``
``3k+2``        ``phy<k>_tx_clk``   606 in slice ``k``
24 or 18        ``core_clk``        805, the spine's flops
==============  ==================  ========================================================

The slice's placement stage and the top's placement stage print each chain's
length as they stitch it, and ``make scan-shift-top8`` and ``make
scan-shift-top`` simulate a shift through every chain of the block and print
each chain's inversion. The data inverts from flop to flop, because the scan
flop has only an inverted output, so take each chain's inversion from that
run. On ``top8-route-11`` and ``top-route-29`` all 25 and all 19 chains pass.
The spine's chain inverts, while every slice chain does not. The chains are stitched by location in every layout run, so scan
patterns made for the release 1.1 layout do not apply to the present one.

In shift mode hold ``scan_en`` at 1 and run all clocks at 100 MHz, each from
its port. The receive and transmit word chains of slice ``k`` shift on
``phy<k>_rx_clk`` and ``phy<k>_tx_clk``, so your PHY or test logic must pass a
100 MHz shift clock on those ports. Drive each ``scan_in`` after the rising
edge of its chain's clock, within the first 20% of the shift period (2 ns), as
the constraints have it. The falling-edge flops lead their chain because a
falling-edge flop behind a rising-edge one would take its bit in the same
cycle. The head of the receive word chain takes ``scan_in`` at the falling
edge, so that chain of 6,351 flops loads in 6,350 rising edges. At 100 MHz the
longest chain takes 63.5 us to load. Clock gates take their test enable from
``scan_en``. In functional mode hold ``scan_en`` at 0.

Registers
---------

Registers are reached by one-beat accesses on a slice's transmit stream
(``tx<k>_reg`` high), and each answer comes back as one beat on the same
slice's receive stream (``rx<k>_reg`` high). Bits 15:12 of the 16-bit address
select the target and bits 11:0 the register. Targets 0 to 7 are the slices
in ``c2c_top8`` and 0 to 5 in ``c2c_top``, and target 8 is the spine in both.
Any other target gets the error response. The Lynton-C2C interface document
(section Registers) gives the beat formats, the full map and the outcome
where requests meet.

=======  ========  ===================  ======  ==================================================
target   offset    register             access  use
=======  ========  ===================  ======  ==================================================
slice    0x000     ``RX_OFFSET``        RW      receive release offset of slice ``k``
slice    0x001     ``TX_OFFSET``        RW      transmit tag offset of slice ``k``
slice    0x002     ``STATUS``           RO      receiver locked, receive and transmit buffer open
slice    0x010 to  ``RX_LATE`` to       RC      event counters of slice ``k``
         0x019     ``REG_DROP``
8        0x000     ``SYNC_LOAD``        RW      value loaded into the counter by ``sync_pulse``
8        0x001     ``COUNT``            RO      the spine's count when the read executed
=======  ========  ===================  ======  ==================================================

For example, ``RX_OFFSET`` of slice 3 is at 0x3000 and ``SYNC_LOAD`` at
0x8000. Keep ``TX_OFFSET - RX_OFFSET`` between 96 and 231 cycles, so that
frames arrive in time and no more than 231 cycles ahead of their release.

Other slice counts
------------------

The slice serves positions 0 to 3 from the spine, and each top passes its
slice count through the spine to the decoder, so the same slice layout serves
any row of up to four slices a side. The project builds the two blocks
above, and for another count its parts stand as follows:

.. list-table::
   :header-rows: 1

   * - item
     - for another count
   * - top RTL, constraints
     - ``c2c_top`` and ``c2c_top8`` are written out for their counts, with
       ``3N + 1`` scan chains. Another count needs its own top module and
       mode files, which share ``constraints/c2c_top_common.sdc``.
   * - ring, decoder, ``slice_id``
     - A 3-bit slice number and a queue of eight, enough for eight slices.
   * - floorplan, pins and power grid
     - Find the slices and the spine by query, and accept 4, 6 or 8 slices.
   * - H-tree
     - Takes three or four taps a side only. Two taps a side need a new tree
       layout in the script.
   * - slice budgets
     - Derived on the eight-slice tree, the longest that the H-tree script
       builds.
   * - testbench, reference model
     - Take the slice count from the block under test.

The hand-off
------------

``make handoff8`` gathers the views of the slice and ``c2c_top8`` into
``build/handoff8``, and ``make handoff`` those of the slice and ``c2c_top``
into ``build/handoff``, and each checks its folder. They read the routed slice
and the routed block from the build folder and change nothing there, so run
them after the flow has written both levels' final stages (``make
slice-final`` and ``make top8-final`` or ``make top-final``). ``BUILD=DIR``
points them at another build folder. Below, ``BLOCK`` stands for
``c2c_top8`` or ``c2c_top``.

===============================================  ========================================================
file                                             contents
===============================================  ========================================================
``c2c_slice/c2c_slice.gds``, ``.lef``            routed slice and its abstract
``c2c_slice/c2c_slice.v``, ``.spef``             slice netlist and parasitics
``c2c_slice/c2c_slice_{slow,typical,fast}.lib``  slice timing views at SS, TT and FF
``c2c_slice/c2c_slice_budgets.toml``             slice port budgets with their derivation
``BLOCK/BLOCK.gds``, ``.lef``                    block with its slices merged (eight or six), and its
                                                 abstract
``BLOCK/BLOCK.v``, ``.spef``                     block netlist (each slice one instance) and the
                                                 parasitics of the top's wires
``BLOCK/BLOCK_{slow,typical,fast}.lib``          block timing views at SS, TT and FF
``BLOCK/htree.tcl``                              the core clock H-tree script, the same for both blocks
``constraints/*.sdc``                            constraints of the slice and the block in both modes,
                                                 with ``c2c_top_common.sdc``, which both blocks source
``README.rst``                                   guide to the folder
``MANIFEST.txt``                                 each file with its size, SHA-256 sum and the stage
                                                 that made it
``logs/``                                        logs of the run, outside the manifest
===============================================  ========================================================

The block views are written in a flat session, with both netlists, the
block's parasitics and each slice's parasitics at its instance, one corner a
session and without a port driving cell, so each arc includes the slices'
insides. The derates are 1 in them, since on-chip variation is left to the
level that reads a view. Only the register files keep their 10%, which
stands in for the corners that these macros lack. The slice views come from
the slice flow, written the same way.

A Liberty arc cannot hold the bound that the block's constraints put on each
reset input, one clock period from the pin to the reset synchronizers with
the clock latency left out. The block views carry the synchronizers'
recovery checks against the clock pin in its place. Bound the reset wires in
the chip's constraints as the block's own constraints do: one period of the
clock that each reset serves, without clock latency, and no hold.

ASAP7 has one RC corner. The kit's extraction rules hold one density model,
so each level has one SPEF, which serves both minimum and maximum RC, and no
scaled SPEF is written. For flat timing, read ``BLOCK.spef`` and then
``c2c_slice.spef`` at each slice instance, ``u_slice0`` to ``u_slice7`` or
``u_slice5``.

The hand-off ends with ``make handoff-check`` (``make handoff-check8`` for
``c2c_top8``), which runs all its checks and fails if any fails:

==============================  ===============================================================
check                           passes when
==============================  ===============================================================
GDS against LEF                 each GDS has one top cell named as its level, its extent
                                matches the LEF, and the block holds eight or six slice
                                instances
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

``make handoff-selftest`` and ``make handoff-selftest8`` feed each check a
bad input and pass only when each of them fails with its own message.

On the present layouts ``make handoff-check`` and ``make handoff-check8``
pass: every arc of both blocks' views and of the slice's views agrees with
flat timing within 8 ps, and the sources are as the build read them. They
passed on the release 2.0 layouts (``top-route-22``, ``top8-route-5`` and
``route-17``) as well. In the release 1.1 build every check passed, and every
arc of the six-slice block's views agreed with flat timing within 8 ps, the
scan outputs within 1.25 ps (``make handoff`` on ``top-route-20``).
