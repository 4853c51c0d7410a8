005: top clock tree with the hardened tiles
===========================================

The top's clock tree stage runs the same script as the tile's (``flow/scripts/clock_tree.tcl``),
on the top placed with the early views of the tile of run 004 (``make top-place``, 6 threads; die
334.708 x 555.526 um, setup WNS -18.2 ps after placement). Four trials at 5 threads, each on that
placed top, decided how the tiles are clocked.

Trial a: the tree builder's own balance
---------------------------------------

The tree builder put the four tile clock pins on the SRAMs' tree and balanced them against the top's
registers with 19 delay buffers in front of them, so the tiles' registers (pin arrival plus the
tile's own 490 ps of insertion delay that its Liberty view states) arrived about 800 ps after the
top's:

::

    562.4 ^ clkbuf_0_core_clk_buffered/Y (BUFx16f_ASAP7_75t_L)
    703.1 ^ tile_3/core_clk (malambo_tile)
   1470.0 v tile_3/scan_out[5] (malambo_tile)
   -821.9   slack (VIOLATED)

Trials b to d: tiles from the root, the top's tree delayed
----------------------------------------------------------

The tile clock pins now come off the net before the tree is built, and each gets a BUFx16f beside its
pin, fed from the clock port's buffer. The rest of the root net moves behind a chain of BUFx16f delay
buffers until the top's registers meet the tiles' registers. In trial b the tree builder's latency
balancing still put 20 delay buffers ahead of its register tree and clocked the ``axil_clk`` gate's
registers 435 ps after the others. Trial c turned the tree builder's balancing off
(``-no_insertion_delay``), which left the ``axil_clk`` branch 195 ps late; the gate now moves up the
tree by its lateness. In trial c the delay chain stood at the first tile's pin and drove the whole
tree from there (about 480 ps for one buffer); it now stands by the loads it drives. Trial d:

::

    clock_tree: core_clk_buffered, blocks' registers 419.8 ps after the top's
    clock_tree: core_clk_buffered, 21 delay buffers, blocks' registers -2.1 ps after the top's
    clock_tree: axil_clock_gate/gate_cell moved up the tree, 194.9 ps late
    axil_clock_gate/gate_cell                           909.0    902.9      0

So the top's registers sit about 900 ps into the tree at SS, because the tile's own tree is 490 ps
deep.

Hold at the divided clock
-------------------------

Trial d reported 230 ps of hold misses at ``axil_clk`` registers at the fast corner after repair. The
path shows the capture clock with the slow corner's delays up to the gate (52.0 ps for the first delay
buffer, against 33.3 ps on the launch side), which is OpenSTA's handling of a divided clock with
several corners loaded. With the fast corner alone the same database has no hold miss (worst
+2.9 ps at ``slave/wdata_q[10]``). The flow therefore leaves hold at ``axil_clk`` registers to
sign-off, which loads one corner at a time (``HOLD_UNREPAIRED_CLOCKS``).
