014: the tile's clock nets under the transition target
=======================================================

Run 011's routed tile missed the specification's 60 ps clock-net transition at SS on 81 of 10,360
clock pins (``scripts/clock_report.tcl`` on the sign-off parasitics, 141.7 ps at worst). Listing
the pins over the target on that database gave three causes:

- The RTL's ``ICGx1`` gates drive the wire to their tree's root buffer, which the tree builder put
  among the registers 28 to 51 um away: 92 to 141 ps at the root's input.
- The tree builder's SRAM leaves drive four to six 25 fF clock pins spread over the frame buffer:
  80 to 140 ps at the SRAM clock pins.
- Its upper levels drive up to 19 leaf buffers: 60 to 79 ps at the leaves' inputs.

The clock tree stage (``flow/scripts/clock_tree.tcl``) now swaps the gates to ``ICGx4`` before the
tree is built, gives each tree net whose loads see more than 55 ps (``CLOCK_NET_SLEW``) a twin of
its driver for half its loads, or a repeater where it has fewer than four, puts each gate's roots
beside the gate ahead of the gate balancing, and gives each SRAM clock pin a BUFx12f of its own
outside the macro's halo before the SRAM trees are moved ahead of their input registers.

The stage was run on run 011's placed tile (``build/malambo_tile/3_place.odb``) at 3 threads in a
build folder of its own, and judged with placement estimates only (``scripts/clock_report.tcl``
with no SPEF; the routed figures of run 011 came out lower than these estimates):

::

    4_cts, placement estimates        run 011            this run
    cells                             89,652             87,879
    cell area                         11,425.8 um2       11,303.7 um2
    hold buffers inserted             3,795              1,969
    setup WNS (SS)                    +0.1 ps            +0.1 ps
    hold WNS (FF)                     -0.9 ps            +1.8 ps
    clock transition (SS / FF)        174.6 / 103.9 ps   54.9 / 46.8 ps
    clock pins over 60 ps (SS / FF)   85 / 29            0 / 0
    skew (SS / FF)                    53.8 / 37.2 ps     36.9 / 30.3 ps
    SRAM clock lead, mean (SS / FF)   55.9 / 15.3 ps     60.0 / 34.4 ps
    SRAM clock lead, least (SS / FF)  1.1 / -22.5 ps     24.0 / 10.8 ps
    port registers from mean (SS/FF)  14.5 / 22.6 ps     16.2 / 13.7 ps

The setup repair after the tree started from -58.2 ps instead of -100.5 ps. The least SRAM lead is
still at one pin, ``frames/bank_group[0].banks/bank[2]`` ``wclk``, whose write and read clocks hang
on different SRAM trees; the lead target of 30 ps stays open there. A first version that put the
gates' roots beside them after the gate balancing left first-row registers 31.3 ps early at SS.

The same tile was then taken on in a build folder of its own (``make TILE=build/tile015 ... tile-eco``,
8 threads): global route setup -0.6 ps and hold +4.9 ps at FF on 88,655 cells (run 011: -8.4 ps,
+4.7 ps, 90,455 cells); detailed route 0 violations in 88 minutes; the final stage's own report
setup -3.8 ps and hold -2.1 ps at FF (run 011: -0.9 ps, -10.2 ps). Its repair stage was running when
this record was written.

Not run: the repair stage's result, the clock figures on routed parasitics and sign-off of a tile
with this tree. The
tile's sign-off figures in the README remain run 011's, made with the earlier stage. The same stage
builds the top's tree, which was not rebuilt either.
