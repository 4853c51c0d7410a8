001: first synthesis of the tile, and the choice of ROWS
========================================================

The first ORFS synthesis of ``malambo_tile`` at ``ROWS`` = 4 (``make tile-synth``, team settings in
``flow/malambo_tile/config.mk``: slow-corner mapping, hierarchical, no stock adder map, LVT, RVT and
SLVT) gave 91,843 cells, 8,182 of them flip-flops and about 8,000 buffers. Cells per unit, with each
unit's submodules counted in:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - ROWS = 4
     - ROWS = 3
     - area at ROWS = 3 (um\ :sup:`2`)
   * - last row (8 ALUs, 8 multiply-accumulates, coefficients)
     - 28,353
     - 28,938
     - 3,627.9
   * - row 0 (8 ALUs, 128 local registers)
     - 22,937
     - 23,183
     - 3,057.8
   * - middle rows
     - 23,638 (two)
     - 11,663 (one)
     - 1,656.9
   * - frame buffer (16 SRAMs, lane selects, switch, address generator)
     - 9,372
     - 9,382
     - 4,853.7 (3,668.8 of it SRAM)
   * - result unit
     - 6,987
     - 6,987
     - 879.9
   * - configuration port and pass control
     - 1,345
     - 1,228
     - 154.6
   * - tile
     - 93,773
     - 82,522
     - 14,380.1

The ``ROWS`` = 4 column is from the second synthesis of the same day (the row RTL had changed
slightly since the first, which gave 91,843). The sign-off size check allows 1.5 times the locked 54,000
cells in the synthesized netlist, buffers and ties aside: 81,000 logic cells. ``ROWS`` = 4 gave 84,440
and fails it; ``ROWS`` = 3 gives 75,423 (82,522 less 7,099 buffers) and comes nearest the 27,000-cell
estimate of the plan, so ``ROWS`` = 3 is the RTL default from here on. A tile then has 19 SRAMs, and the
design 80.

The estimate of 27,000 cells was not reached. Most of the gap is in the ALUs (about 940 ASAP7 cells
each, with the shifter, clip and the shared adder) and the multiply-accumulates (about 1,800 each with
the 32-bit accumulator and the rounding shifter). It is listed as open in the README.

The rewrite of the row stage (runs/002, commit bdfba14) brought the tile to 78,222 synthesized cells, of
which 7,255 are buffers (70,967 logic cells).
