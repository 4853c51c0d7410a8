011: the top placed with the store in its fence, clocked and routed
===================================================================

Every result of this run was rebuilt from a clean checkout (the build folder of runs 001 to 010 was
lost with its machine). The tile was rebuilt with ``make tile-eco`` (8 threads); its die is again
132.354 x 262.710 um, and its placement matches run 008's (setup +2.1 ps at SS after placement, 78,222
synthesized cells). The top takes the flow of the commit that adds this record.

Placement (8 threads; ideal clocks, the platform's signal-wire estimate)
------------------------------------------------------------------------

With the reference store's four SRAMs made members of the spine's fence, the global placer kept the
cells off them, and legalization succeeded where run 010's had failed. Two ways of bringing the
repair buffers of global placement back into their fences were compared on the same database:

::

    after repair_design at global placement   3_gpl WNS   3_place WNS   TNS          cells
    A  the whole global placement again         -365.1 ps   -96.1 ps      -10,707 ps   29,898
    B  each cell moved to the nearest place     -74.3 ps    -124.2 ps     -10,475 ps   27,409
       inside its fence (move_into_fences)

A placed the 7,161 repair buffers again as if they were logic, so that the nets they had buffered
came out long (-365 ps at global placement), and the placement stage's repair then added 3,533
buffers more. B keeps the repair where it was made and moves 875 cells across into the spine and 17
off the store's SRAMs at legalization. Its worst path is ``res_ready`` again: the port buffer at the
east edge drives 27 fF across the east tile (103 ps on the platform's 32 ohm/um estimate, where the
top routes over the tiles on M6 and M7 at about 12 ohm/um), then four wire buffers that the
legalizer stacked at the spine's edge, and the merger's skid-enable tree. The flow takes B, with
2,489 fewer cells and the same TNS within 2%; the crossing paths are judged at global route, where the
wires have their layers.

A third trial (``EDGE_CONES``, not kept) fenced ``res_ready``'s fanout up to its first registers
(440 cells, the 135 port and skid registers of the merger among them) and ``tready_block``'s path to
``s_axis_tready`` (5 cells) into the rows at their edges. The merger's own logic then crossed the east
tile into those registers (-151 ps at ``res_data[127]``), and ``tready_block``, whose other loads stay in
the spine, drove 26 fF across the west tile (-183 ps at ``s_axis_tready``), both worse than in the
spine.

Clock tree
----------

The first clock tree run on placement B (with the tile's early views) stopped in legalization: 10
wire buffers at the spine's edges found no site within the legalizer's default reach of about 27 um
(DPL-0036). ``legalize`` now tries once more with a reach of 200 x 60 um when the first pass fails.

The second run (8 threads, 526 s, the tile's early views) built the tree and legalized in the second
pass. Its report showed ``axil_rst_n`` 94 ps over its 800 ps bound to the ``axil_clk`` reset
synchronizer with only two buffers on the path: the input delay was given on ``axil_clk``, and OpenSTA
adds a generated clock's source latency (743 ps of the top's tree up to the ``axil_clk`` gate) to the
input's arrival, which ``set_max_delay -ignore_clock_latency`` does not take off. Both top SDC files
now give ``axil_rst_n`` its input delay on ``core_clk``, the master clock. The clock tree stage again
with that SDC:

::

    4_cts   setup WNS (SS) -47.8 ps, TNS -3,090 ps (merger/res_data behind res_ready);
            s_axis_tready -26.7 ps against its 240 ps; hold WNS (FF) +4.2 ps, (SS) +8.7 ps
            29,711 cells, 4,575.2 um2

Global route
------------

The first global route (10% derating, M6 over the tiles lowered by 0.708, two congestion iterations)
overflowed by 12,074, 8,446 of it horizontal, nearly all over the west tiles between y = 200 and
350 um and at the spine's west side, and 3,634 vertical in the spine between y = 250 and 300 um:

::

    Layer   Resource   Demand    Usage   Overflow
    M2      1405120    130289    9.27%      554
    M3      1509124    294846   19.54%    1,663
    M4      1305388    152998   11.72%      778
    M5      1114194    198952   17.86%    1,259
    M6      4120932    154347    3.75%    7,116
    M7      3436636    119225    3.47%      704

The west edge's pins (about 400) stood on every second free M6 track across the west tiles, a band of
about 150 um in the edge's middle, so each global-route cell there had one or two free tracks for
about two crossing nets. On those routes, the repair at global route started from -335.9 ps (the
crossings detoured), and the stage was stopped. The west pins now stand on every fifth free track
(``WEST_PIN_TRACK_STEP``), about 390 um of the edge, and the top's global route runs ten congestion
iterations instead of two.

With the west pins spread, placement and the clock tree came out as before (3_place -122.8 ps at
``res_data``, ``s_axis_tready`` -0.8 ps; 4_cts -77.8 ps, TNS -2,892 ps), but the worst path after the
tree was now a stream input, ``s_axis_tdata[47]``, at -77.8 ps: its port buffer stood in the west
edge's fence 60 um or more from its pin, where the global placer had put it between the pin and its
loads, so the net crossed the west tile three times (33 fF and 32 fF legs at 134 and 127 ps). The
port buffers now move level with their pins right after the global placement
(``pull_port_buffers``), before the repair. A global route trial on the earlier placement with 30
congestion iterations in place of 2 had reached its 20th iteration after 20 minutes and was stopped.

With the port buffers at their pins, the clock tree stage (8 threads, 644 s) ended at -73.2 ps
(``res_data`` behind ``res_ready``), ``s_axis_tready`` -18.6 ps, hold +5.0 ps at FF; the stream
inputs have 180 ps to spare. Ten congestion iterations in the global route did not remove the
overflow, and the router then took the non-default rule off one clock net at a time, ten iterations
each; after 15 minutes that run was stopped, and the global route keeps two iterations. Its first
pass on this placement (3 minutes) overflowed by 6,082, half that of the narrow pin band:

::

    Layer   Resource   Demand    Usage   Overflow
    M2      1404922    121614    8.66%      946
    M3      1509124    301299   19.97%      820
    M4      1305388    137781   10.55%      309
    M5      1114194    204968   18.40%      544
    M6      4120932    166075    4.03%    3,001
    M7      3436636    112984    3.29%      462

The horizontal overflow (4,268) is now spread thinly over the whole 350 um of the west tiles, two or
three nets a 40 um column, and is highest at the spine's west side at y = 200 to 300 um; the vertical
overflow (1,815) sits in the spine's middle, y = 250 to 300 um, where the store's SRAMs, the tiles'
pin edges and both edges' crossings meet.

The global route stage (8 threads, 2,061 s) repaired on the global-route parasitics from -241.7 ps
to -188.3 ps in its ten setup passes and ended at:

::

    5_grt   setup WNS (SS) -169.9 ps, TNS -18,239 ps; s_axis_tready -15.5 ps; hold WNS (FF) +5.3 ps
            31,385 cells, 4,832.4 um2; 247 hold buffers (0.37% of cell area); SLVT 25.7% of cells
            (scripts/vt_share.tcl, before the SLVT recovery of the final stage)

The worst path is ``res_ready`` into ``merger/res_data[70]``: the port's budget of 380 ps counts from
the mean clock arrival at the port registers (908.8 ps at SS), while ``res_data[70]`` is clocked at
784.4 ps, 124 ps earlier, and the crossing of the east tile takes 138 ps on one BUFx16f. The
``res_data`` registers are themselves port registers, so the top's tree leaves them far from the mean.

Detailed route
--------------

The detailed route (8 threads, the closed M6 tracks of each tile copy as obstructions) ended its first
pass after 54 minutes with 170,375 violations, nearly all on M2 to M5:

::

    Viol/Layer      M2      V2     M3      V3     M4      V4     M5     V5    M6     V6    M7
    Short        15255    1631  28430     430   9277     517   5310    160  2698    143   740
    eolKeepOut   13431       0  12909       0  19097       0  10162      0  3738      0   621
    Metal Spc.    2754       0   5527       0   2129       0   3924      0  2982      0   321
    EOL           3148       0   4362       0   2962       0   1929      0   628      0   192
    CutSpcTbl        0       0      0    4777      0    4370      0   1161     0    718      0
    peak memory 21.7 GB; wire 654,324 um

The second pass stood at 169,178 after its first 10% when it was stopped. At about 50 minutes a
pass, the router could not finish in this session, so the top has no routed
database, GDS or sign-off run. The placement picture of the global-route database
(``top_011_grt.png``) shows why the lower layers crowd: the spine's 4,832 um2 of cells sit at the
placement density of 0.60 in about 120 um of its height around the store's SRAMs, where the four
tiles' pin edges (M4 pins at 0.096 um) and both edges' crossings also arrive, while the rest of the
spine's 27,660 um2 is nearly empty. A lower density at the top, so that the spine's cells spread
along its length, is the next change; it has not been tried.

Tile, rebuilt (signoff run signoff/malambo_tile.toml --record, 5 jobs)
----------------------------------------------------------------------

The rebuilt tile's repair stage (``make tile-eco``, 6,357 s with the top's stages beside it) rerouted
92,458 nets to no violations. Sign-off: SIGNOFF OPEN, 23 checks pass, open ir, slack, clocks and
electrical, all close to run 008:

::

    check        run 011                                         run 008
    setup SS     -6.6 ps, 3 endpoints                            -2.3 ps, 6 endpoints
    output SS    -3.8 ps at cfg_rdata[35]                        -13.8 ps
    hold FF      -4.6 ps at cfg_wdata[30], 2 endpoints           -3.9 ps, 2 endpoints
    port skew    47.9 ps against 42.1 (1 of 594)                 47.5 ps
    slew         96 pins over 120 ps at SS, worst 259 ps         94 pins, worst 279 ps
    ir           VDD 2.05%, VSS 2.16% against 2%                 2.04%, 2.16%

The project's own figures (``scripts/project_checks.sh``): utilization 48.69%, hold buffers 2.96%
of cell area, SLVT 5.0%, insertion delay 481.3 / 300.0 ps (SS / FF), clock-pin transition 141.7 /
124.3 ps against 60 ps, SRAM clock lead mean 47.2 / 13.0 ps with least -0.4 / -22.7 ps against 30 ps,
port-register spread 47.9 / 38.3 ps against 30 ps. The top's rows of that script fail, since the top
has no routed database.

Placement density at the top (trial, 6 threads, the tile's early views)
-----------------------------------------------------------------------

The same floorplan placed at a density of 0.30 instead of 0.60 spread the spine's cells along its
length. Setup came out worse at global placement but better once the placement stage had repaired
it, and the first global route overflowed by 2,383 instead of 6,082, with the lower layers nearly
clear:

::

    density   3_gpl WNS / TNS        3_place WNS / TNS     4_cts WNS      first global route
    0.60      -115.2 / -282 ps       -132.3 / -8,183 ps    -73.2 ps       6,082 (M2-M5 2,619; M6 3,001)
    0.30      -254.4 / -90,981 ps    -92.3 / -1,019 ps     -383.6 ps*     2,383 (M2-M5 260; M6 2,122)

    * a scan hop into slave/s_axil_rresp[1]/SI, which the flow times with scan_en free; the worst
      functional path was res_data[21] at -44.2 ps (-73.2 ps at 0.60), s_axis_tready -26.4 ps

The flow now places the top at 0.30 (``TOP_PLACE_DENSITY``). No detailed route has been run at that
density yet, and the scan hop needs a look at the chain order across the longer spine.
