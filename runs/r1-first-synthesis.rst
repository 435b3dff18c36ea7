R1: first synthesis of both levels
==================================

The first synthesis ran on the full RTL with ``EYE_LANES = 4``, for 833 ps at
the slow corner, with an empty adder map, ``-noabc`` and the LVT, RVT and SLVT
libraries.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - SLVT share
   * - ``ldb_nibble``
     - 18,208 and 2 SRAMs
     - 3,384
     - 2,383
     - 27.3%
   * - ``ldb_core`` (own logic)
     - about 4,796
     - 1,226
     -
     -

The partition came out 27.3% SLVT, over our 25% cap. We took SLVT out of
synthesis and left it to timing repair. The second synthesis gave 18,208
cells and 2,379 um2 (7,494 LVT, 10,716 RVT, no SLVT), and the current RTL gives
18,131.

Sizing. With four lanes, the most that the package allows, the partition is
projected at about 18,000 placed cells and 19,200 with taps, against the
estimate of 20,000. No setting of ``EYE_LANES`` comes nearer, so it stays at
4, and we neither pad nor cut function. The training block alone gives 7,991,
9,585 and 11,430 cells at 2, 3 and 4 lanes (yosys, RVT).

The top's own logic is 4,747 cells against an estimate of 12,000. The
estimate assumed a larger command pipe and training sequencer than the
interface needs; we record the figure and leave the function as specified.

The trial partition floorplan was sized from this run: 2,379 um2 plus 15% at
56% is 4,886 um2 beside the SRAMs' 3,112 um2, which gives a core of
63.18 x 126.63 um.
