007: top clock tree and routing with the routed tile's views
============================================================

The top of run 005 was placed again with the early views of the tile of run 004 (``make top-place``,
6 threads; die 334.708 x 555.526 um) and then clocked with the views of the routed tile of run 006
(``make top-cts``, 8 threads, 649 s):

::

    clock_tree: core_clk_buffered, blocks' registers 410.4 ps after the top's
    clock_tree: core_clk_buffered, 20 delay buffers, blocks' registers 8.4 ps after the top's
    clock_tree: axil_clock_gate/gate_cell moved up the tree, 194.9 ps late
    setup WNS (slow)       -36.3 ps
    hold WNS (fast)        4.8 ps

Global route overflowed in the channel between the two west tiles (x 20 to 130 um, y 260 to 290 um),
where the stream FIFO, the AXI4-Lite slave and the registers sit between the tiles' pin edges and the
west pins. A trial with two congestion iterations left 1,048 overflows in all, at 11% average use:

::

    M2             1399673        138932            9.93%             5 /  0 / 707
    M4             1304579        130989           10.04%             3 /  1 / 169
    M6             1086357         51904            4.78%             2 /  0 / 148
    Total          7264048        823455           11.34%            10 /  4 / 1048

A run with 100 iterations at 25% derating, and one with 30 at 10%, had not converged after 35 and 10
minutes. The top now routes globally at 10% derating with the congestion allowed after two
iterations (362 s), and leaves it to the detailed router. Repair at global route reached -10.1 ps
of setup, and the stage's report after the last incremental route shows -42.4 ps (TNS -2,202 ps)
and +4.7 ps of hold at FF on estimates. Detailed route started with 29,636 violations after its first pass, and its first
optimization pass took about 15 minutes at 8 threads.

The cause is the floorplan: the west channel carries the stream and AXI4-Lite buses from the west
edge to the spine and also holds their logic. Wider channels there, or the stream FIFO moved into
the spine, are the next floorplan change.
