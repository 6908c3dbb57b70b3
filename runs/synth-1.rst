Trial synthesis and the slice count
===================================

The first synthesis of the full RTL at SS, with registers kept as written and
three thresholds, gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
   * - ``c2c_slice``
     - 44,312
     - 11,634
     - 11,073 (4,120 of it macros)
   * - ``c2c_spine``
     - 2,777
     - 807
     - 414
   * - ``c2c_top``, slices as black boxes
     - 2,828
     - 807
     - 420

The plan estimated 34,000 cells a slice and about 294,000 in all. Eight slices
give 8 x 44,312 + 2,828 = 357,324 cells, six give 268,700 and four 180,076.
Six is nearest the planned size, so the block has six slices, three on each
side of the spine. The slice has 11,634 registers against the plan's 9,000:
the receive word domain alone holds 5,153 (deskew lines, the three RS stages and
the CRC stage are 512 bits wide each).

After the six-slice change and the new lock rule the slice synthesizes to 44,350
cells and the top to 2,648 (run ``place-6``).

The synthesis estimate before any buffering showed -87.7 ps on ``core_clk``,
from ``cfg_ret_in_valid`` through the ring's slot-injection select (fanout 32);
placement repair takes it out (see ``place.rst``).
