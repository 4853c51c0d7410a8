015: the tile with the new clock tree, rebuilt and signed off; the top's grid, clock trunk and hold stage
=========================================================================================================

The machine's build folder was gone at the start, so the tile was rebuilt from a clean checkout with
the clock tree stage of runs/014 (``make tile-eco THREADS=8``, flow of commit a7a0ab2 for synthesis
to the final stage; the stage scripts' later edits touch only the top). The top was taken again from
its floorplan to its hold stage on the tile's early views (``TOP_TILE_VIEWS=early``, 6 threads) to
judge three changes before its next detailed route.

Tile
----

Stage times at 8 threads: synthesis 228 s, floorplan to placement 12 minutes, clock tree 1,330 s,
global route 965 s, detailed route 4,853 s (0 violations), final stage 411 s, repair stage 6,115 s
(190 cells added, resized or moved, every signal net routed again, 0 violations, 32 GB). The global
route repeats run 014's trial (setup -0.6 ps, hold +4.9 ps at FF, 88,655 cells); the final stage's
own report gave setup -5.9 ps and hold -1.7 ps at FF, the repair stage's -16.4 ps and +2.9 ps.

``signoff run signoff/malambo_tile.toml -j 8 --record`` (41 minutes): SIGNOFF FAIL, 23 checks pass;
ir and slack fail, clocks and electrical are open. Slack fails on setup and on two rows of
``signoff/pending`` under which nothing failed any more (output setup and hold, both met now), which
are removed. Against run 011, the tile of the earlier clock tree:

::

    sign-off                          run 011                      run 015
    setup (SS)                        -6.6 ps, 3 endpoints         -16.4 ps, 41 endpoints (last_row result)
    output setup (SS)                 -3.8 ps at cfg_rdata[35]     met
    hold (FF)                         -4.6 ps, 2 endpoints         +2.9 ps, met
    data transition over 120 ps (SS)  96 pins, worst 259 ps        86 pins, worst 306 ps (frames/wire4737/A)
    port skew (SS)                    47.9 ps                      49.1 ps, same register (limit 42.1)
    IR drop VDD / VSS                 2.05% / 2.16%                2.18% / 1.95% (limit 2%)
    power                             59.51 mW                     59.56 mW
    cell area                         11,537.9 um2                 11,384.8 um2
    routing, DRC, LVS                 pass                         pass

    scripts/clock_report.tcl on sign-off's parasitics (SS / FF)
    clock transition, worst           141.7 / 124.3 ps             93.8 / 90.1 ps at clkbuf_leaf_4
    clock pins over 60 ps             81 / -                       14 / 7 of 10,452
    SRAM clock lead, least            -2.4 / -23.7 ps              30.9 / 14.0 ps
    SRAM clock lead, mean             47.2 / 13.0 ps               58.3 / 33.9 ps
    port registers from the mean      47.9 / 38.3 ps               49.1 / 34.6 ps
    insertion delay, most             -                            457.4 / 292.0 ps

The VDD drop now peaks at ``sram_clock_buffer_28`` (85.6, 3.5 um), one of the BUFx12f buffers that
the clock tree stage puts at each SRAM clock pin, in a channel of the frame buffer. The repair
stage's setup repair and full reroute left setup worse than the final stage before it (-16.4 against
-5.9 ps), on the last row's result registers. This tile is the tile of record from this run on; the
routed-tile picture in ``runs/`` stays run 006's, since the routed database with its filler cells
draws as one block at that size.

Top: the grid beside the store SRAMs
------------------------------------

Run 013's IR drop peaked at (189.6, 330.8 um) on VDD and (190.4, 181.4 um) on VSS, right under the
lower edges of ``store/bank[1]`` and ``store/bank[3]``. The top's grid leaves out the core's M2-to-M7
stacks inside the SRAM grid's halo, which was 1 um on every side, while the placement halo is 0.54 um
above and below an SRAM. So the rails of the two rows next to an SRAM's lower and upper edges had no
stack along the SRAM's whole width: the row below ``bank[1]`` took its VDD from a rail fed 25 um
away, at the west side of the SRAM. The SRAM grid's halo is now the placement halo
(``pdn_top.tcl``); on the same floorplan, the stacks at those rails are there (28 more on VDD, 21
more on VSS).

The stacks' pads on M3 to M6 were as wide as the 0.544 um strap (0.496 um on M3), about 14 M3 tracks
under each strap at every rail, and run 013's detailed route left 430 M3 shorts against VDD and VSS
beside the store. The stacks now take at most three cuts across a strap (``TOP_STACK_COLUMNS``):
their M3 pads are 0.184 um wide, about 5 tracks. Each stack feeds a few to some tens of
microamperes, so the fewer cuts add well under a millivolt. Neither change has been through a
detailed route or an IR run yet; the global route after them overflows by 2,545 (run 013's input:
2,360), 2,313 of it on M6 over the tiles and 232 on M2, none on M3.

Top: the clock trunk
--------------------

The clock tree stage was first run unchanged on the new placement. Its late clock-net split took the
``core_clk`` port buffer as a net driver and moved it 128 um from the pin, so the port's own wire,
driven only by the outside driver, had 673.7 ps of transition. The stage now hangs the tiles' clock
buffers on a trunk of BUFx16f repeaters every 50 um from the port buffer to their centre, keeps the
trunk ahead of the delay chain that balances the top's registers against the tiles', and never moves
a port's buffer away from its pin. ``scripts/clock_report.tcl`` on the clock tree stage's database,
slow corner, placement estimates:

::

    4_cts, slow corner                before          trunk
    worst clock transition            673.7 ps        124.7 ps at sram_split_1_0_repeater/A
    clock pins over 60 ps             7               3
    insertion delay, most             1,078.3 ps      736.2 ps
    core_clk registers, mean          1,019.9 ps      677.8 ps
    delay chain ahead of the top      14 buffers      13 buffers (tiles' registers 0.7 ps from the top's)
    port registers from the mean      -50.5 to +41.5 ps (unchanged)

The lower insertion delay matters for the port budgets: sign-off counts an input from the late
arrival of a reference register and the capture at the early one, so the 5% derates take about a
tenth of the insertion delay from every port path.

A trial that put delay buffers in front of each port register more than 20 ps early changed 137, 103, 46 and 43
registers' chains in four passes without settling, and the hold repair after it ran out of buffers (RSZ-0060,
-284 ps at ``tile_3/bc_data[21]``); it was dropped. The port registers' spread stays open.

Top: hold at the fast corner alone
----------------------------------

``make top-hold`` (``flow/scripts/hold_fast.tcl``) loads the fast corner alone after the global route,
takes the route's guides from the database and repairs hold on every endpoint, since with both
corners loaded the divided ``axil_clk`` gets the slow corner's latency at the fast corner. Its first
version routed globally again and so repaired on other wires (``s_axis_tready``'s wire to its port
202 ps at FF against 123 ps at SS in the stage before). On the global route with the trunk: hold at
FF -58.6 ps before, +5.2 ps after, with 132 cells, in 62 s; the worst misses before were scan hops
from ``axil_clk`` registers into ``core_clk`` ones (``registers/data_low[27]/SI``), as in run 013's
sign-off.

Top: setup at global route
--------------------------

With both corners loaded, the global route stage reports -108.4 ps at
``slave/s_axil_rresp[1]/SI`` (from ``scan_in[7]``); with the slow corner alone the same path has
+79.3 ps, since the mixed latency of ``axil_clk`` reaches setup at the slow corner too. The slow
corner alone (global route with the trunk, after the hold stage): WNS -44.4 ps, TNS -638.6 ps, at
``res_ready`` to ``merger/res_data[21]`` (-44.4 ps), the outputs ``res_data[2]`` (-38.2 ps) and
``res_data[47]`` (-34.5 ps), and ``s_axis_tready`` (-10.6 ps). Each of these paths ends in a wire
across a tile with no buffer over the tile: 101 ps from the ``res_ready`` buffer to the merger, and
91 ps with 276 ps of transition at ``output398``. 330 pins stay over the transition limit after the
stage, up to 329 ps, most of them such wires.

A trial that sized up the drivers of those pins for four rounds inside the global route stage left
311, 448, 408 and 290 pins over after the rounds (each larger driver loads the net ahead of it), and
the estimate after it stopped with EST-0104; it was dropped.

Top on the routed tile's views
------------------------------

After the tile's views were written (``make tile-abstract``, 353 s, one corner a session), the top was
clocked, routed globally and hold-repaired again on them (``make top-hold``, 6 threads): the delay
chain ahead of the top's tree took 14 buffers (tiles' registers 3.6 ps from the top's), the global
route overflows by 2,566, and the hold stage took FF hold from -61.1 ps to within its margin with 144
cells. Setup with the slow corner alone on the hold stage's database: WNS -97.7 ps at
``slave/s_axil_rresp[1]/SI`` from ``scan_in[7]`` (a scan input's 337 ps budget and a wire from the
south edge into the ``axil_clk`` domain), TNS -669.6 ps, the result outputs down to -48.7 ps
(``res_data[51]``) and ``s_axis_tready`` -20.3 ps. This database (``build/malambo_top/5_hold.odb``) is
the input of the top's next detailed route.

Not run
-------

The top's detailed route, finish and sign-off with these changes and the routed tile's views: the
detailed route takes about 2.8 hours at 12 threads and could not share the machine with the tile's
repair stage (33 GB). The flow's stamps were written again by hand for stages whose scripts changed
only for the top (``clock_tree.tcl``) or gained a procedure (``common.tcl``) after they had run.

R8 on this tile (``scripts/sram_hold.tcl`` with sign-off's FF parasitics, 151 s): 4 of 2,491 SRAM
input pins short at FF with 10 ps of uncertainty, worst -1.0 ps at
``frames/bank_group[2].banks/bank[2]`` ``ren_in``, about 4 cells for the B0 ECO (17 pins and -3.4 ps
in run 008). R9 and R11 were not run again on this tile.
