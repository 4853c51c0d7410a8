003: top placement with the four tiles from the placed tile's abstract
======================================================================

The top was synthesized with the tile as a black box, and placed from the LEF abstract and the slow
and fast Liberty views of the placed tile (``make top-place``; each view written in a session of its
own, from the SDC without a driving cell). The floorplan script places ``tile_0`` R0 (north-west),
``tile_1`` MX, ``tile_2`` MY and ``tile_3`` R180 with their pin edges facing a 50 um spine, the four
reference-store SRAMs in pairs near the middle of the spine with their pin edges facing each other, and
channels of 10 um. The die is 326.716 x 539.362 um, set by the tile (128.358 x 254.610 um). The top has
nine chains: chain k (k = 0 to 7) has 440 or 441 of the top's core-clock flops before the tiles' chain
k, and chain 8 holds the 1,322 ``fab_clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - global placement
     - detailed placement
   * - standard cells
     - 26,080 (4,068.8 um\ :sup:`2`)
     - 26,253 (4,088.7 um\ :sup:`2`)
   * - setup WNS at SS
     - -271.1 ps
     - -18.9 ps
   * - setup TNS at SS
     - -29,411 ps
     - -122.6 ps
   * - utilization (tiles counted as macros)
     - 79.19%
     - 79.20%

At global placement the worst paths were the result merger's output data (-271 ps) and
``s_axis_tready`` against its 560 ps outside budget (-41.5 ps on the bound of the core-side mask);
repair at placement closed both. What is left at detailed placement is the stream FIFO's read side:

::

    fifo/beat[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  793.77  812.67  -18.90 (VIOLATED)

from the FIFO output register through the loader's accept decision back to the read multiplexer and into
the output register, with 170 ps of wire buffers because the 260-bit register is spread along the
west channel, next to the stream pins. This is within the -42 ps of the target for placement.

37.1% of the tile's and 30.6% of the top's placed cells are SLVT (``scripts/vt_share.tcl``), above the
25% of the specification; both are open in ``signoff/pending``.

Not judged here: the tile's paths (the top is timed with the tile's Liberty view, so slack inside the
tile is left out), hold, and anything after placement.

Run 003b placed the top again with the abstract of the tile after the row-stage rewrite (run 002c,
commit bdfba14, 127.386 x 252.720 um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 003 (tile of 002b)
     - 003b (tile of 002c)
   * - die
     - 326.716 x 539.362 um
     - 324.772 x 535.552 um
   * - setup WNS / TNS at SS after global placement
     - -271.1 ps / -29,411 ps
     - -234.2 ps / -26,465 ps
   * - setup WNS / TNS at SS after detailed placement
     - -18.9 ps / -122.6 ps
     - -7.4 ps / -39.7 ps
   * - placed cells, utilization
     - 26,253, 79.20%
     - 25,992, 79.09%
   * - SLVT share
     - 30.6%
     - 28.7%

In 003b the worst endpoints are the result merger's output data register:

::

    merger/res_data[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  783.18  790.57  -7.39 (VIOLATED)
