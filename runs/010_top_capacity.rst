010: the top's capacity over the tiles, and its cells at the edges
================================================================

Run 009 left the top's global route overflowing by 177,536 on its placed database, with no horizontal
capacity over the tiles. This run finds three causes and changes the flow for each. Flow of the
commit that adds this record; the tile is that of run 008 (``build/malambo_tile/eco``).

Global router and the tile's M6 obstructions
--------------------------------------------

The tile's abstract closes 2,652 of its M6 tracks, one wire-wide obstruction a track, and leaves
1,092 open between them (360 more lie under its 72 M6 strap pins). The global router widens each
obstruction by the layer's spacing, so that an open track between two closed ones counts as closed
as well. Global routes of one placed database (``build/malambo_top/3_place.odb`` of run 009, written
out as DEF and read with each abstract; 10% derating, two congestion iterations, 3 threads):

::

    abstract                                   M6 resource  M7 resource  overflow
    A  without M6 obstructions, M6 over the      1,499,572*   3,436,636    66,744
       tiles lowered by 0.70 (region adjustment)
    B  as run 009 (M6 obstructions)               1,087,536      877,384   177,421

    * the router reports 4,120,932: 40 edges under the tile's supply straps had no capacity left to
      lower and underflowed to 65,534 (GRT-0113); the figure above leaves them out (4,120,932 less 40 x 65,534).

With the obstructions, the router also counted a quarter of the M7 capacity over the tiles. The flow
now writes two abstracts (``flow/scripts/abstract.tcl``): ``malambo_tile.lef``, the hand-off abstract,
with the M6 obstructions, and ``malambo_tile_pnr.lef`` without them, which the top's own stages read.
The top's global route lowers M6 over each tile copy by the closed share (0.708, written with the
list of closed tracks in ``malambo_tile_m6.obs``), and its detailed route puts every closed track
back as a routing obstruction over each copy, mirrored with it (``block_m6_obstructions``). The
detailed route of the top with these obstructions has not been run yet.

The edge pins follow the same list: ``floorplan_top.tcl`` read the closed tracks from the abstract's
obstructions, and now reads them from ``malambo_tile_m6.obs``, since the place-and-route abstract has
none.

Cells at the edges
------------------

Of the 66,744 left in A, 11,937 were horizontal over the west tiles, on nets of the stream FIFO.
The placed database had 641 FIFO cells, 617 of them its entry flops, in the rows beside the west
tiles: the fence's test for a port buffer (a cell on a net with a port outside the spine) took the
``fab_clk`` port at the west edge for such a port, so every ``fab_clk`` flop stayed outside the fence.
The same database had all 509 port buffers in the spine, none at the edges: unfenced, the global
placer left them over the tiles and the legalizer moved them across into the spine, so that
``res_ready``'s own driver drove 27 fF across the east tile (136 ps) before its buffer. (Run 009's
record says the port buffers stood in the edge rows; they did not.)

Now a port buffer is a cell that is alone on a port's net, and global placement fences each port
buffer into the rows at its own edge (``edge_fence_west``, ``edge_fence_east``) and every other cell
into the spine. The port buffers are BUFx4f (``PORT_BUFFER``), since each drives about 140 um across
a tile. With the FIFO in the spine, a global route of that placement (the place-and-route abstract,
the region adjustment, 6 threads):

::

    Layer   Resource   Demand    Usage   Overflow
    M2      1405644    110426    7.9%        41
    M3      1509124    291338   19.3%     2,681
    M4      1305388    157212   12.0%       107
    M5      1114194    200848   18.0%     1,546
    M6      4120932**  108660    2.6%     1,673
    M7      3436636    109162    3.2%       833
    Total                                 6,881

    ** with the 40 underflowed edges, as above

The horizontal overflow left over the west tiles (824 gcells) lay at x 120 to 142 um and y 225 to
300 um, on ``s_axis_tdata`` and ``s_axil_*`` nets, where the edge pins had been put on every second
track of the whole grid, closed tracks included, because ``floorplan_top.tcl`` found no obstructions
in the new abstract; that is fixed as above. In the next placement, whose legalization then failed (below), setup was -62.6 ps before the
placement stage's repair_timing and +1.4 ps after it (-144.8 ps in run 009).

Placement around the store
--------------------------

repair_design at global placement inserted 7,355 buffers, and left them where it made them, over the
tiles too; the incremental placement then skips the design, since every cell is placed (GPL-0156),
and with those cells taken off the die it diverged (GPL-0304). Global placement now runs again in
full when cells lie outside their fence.

The legalizer then failed on 2, 49 and 23 cells of the stream FIFO and the core registers next to
the reference store's SRAMs in the spine: the global placer reads a fence as its bounding box and
counted no fixed cell inside it, so it put 6,082 cells over the four SRAMs. A fence made of the
pieces between the SRAMs changed nothing (the same placement to the unit), and moving the cells off
the SRAMs first still left 23 that found no site. The SRAMs are now members of the spine's fence,
so that the placer counts them.
