Integration notes
=================

``malambo_top`` is the block that the SoC instantiates. It holds four copies of the hardened tile
``malambo_tile`` (``tile_0`` to ``tile_3``) around a central spine with the reference-window store, the
stream FIFO, the AXI4-Lite slave and the result merger. It is built in ASAP7, routes M1 to M7, and its
die is 334.708 x 555.526 um (run 007). The stream and AXI4-Lite pins are on the west edge on M6, the
result port is on the east edge on M6, and ``core_clk``, ``core_rst_n`` and the scan pins are on the
south edge under the spine on M5. ``fab_clk`` enters on the west edge in the channel between the two
west tiles. The behaviour at the ports is specified in :doc:`interface`, and the derivation of the
budgets in :doc:`constraints`. The design is not signed off yet, and the open items are listed at the
end of this page.

Ports
-----

The budget is the share of the cycle outside the block, as the functional SDC
(``constraints/malambo_top.func.sdc``) writes it. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 7 8 13 38

   * - port
     - dir
     - width
     - clock
     - budget (``func``)
   * - ``core_clk``, ``fab_clk``
     - in
     - 1 each
     -
     - clocks (see Clocks)
   * - ``core_rst_n``, ``axil_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - async
     - 800 ps to their synchronizers
   * - ``axil_phase``
     - in
     - 1
     - ``core_clk``
     - 380 ps
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 256, 3, 1, 1
     - ``fab_clk``
     - 625 ps
   * - ``s_axis_tready``
     - out
     - 1
     - ``fab_clk``
     - 560 ps
   * - ``s_axil_awaddr``, ``awvalid``, ``wdata``, ``wstrb``, ``wvalid``, ``bready``, ``araddr``,
       ``arvalid``, ``rready``
     - in
     - 12, 1, 32, 4, 1, 1, 12, 1, 1
     - ``axil_clk``
     - 675 ps
   * - ``s_axil_awready``, ``wready``, ``bresp``, ``bvalid``, ``arready``, ``rdata``, ``rresp``,
       ``rvalid``
     - out
     - 1, 1, 2, 1, 1, 32, 2, 1
     - ``axil_clk``
     - 675 ps
   * - ``res_data``, ``res_kind``, ``res_tile``, ``res_last``, ``res_valid``
     - out
     - 128, 1, 2, 1, 1
     - ``core_clk``
     - 380 ps
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - 380 ps
   * - ``scan_en``
     - in
     - 1
     -
     - held by case analysis
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9, 9
     - ``core_clk`` (0 to 7), ``fab_clk`` (8)
     - 337 ps (0 to 7), 500 ps (8), 2000 ps in ``shift``

The SoC's own path from its launching register to an input pin must fit in the input budget, and its
path from an output pin to its capturing register, setup included, in the output budget. The block
takes the rest of the cycle less 25 ps of uncertainty (for example 841.7 - 380 = 461.7 ps on the result
port). The functional ports keep these budgets in ``shift``. The SDC assumes a ``BUFx2_ASAP7_75t_R``
driving every input and 4 fF on every output, so a larger load or a weaker driver on the SoC side
takes from the budget.

Each delay counts from the mean clock arrival at the block's port registers, not from the clock pin.
The SoC's clock tree must therefore balance its boundary registers against the block's insertion
delay, which measured 740.9 ps at SS and 488.1 ps at FF on the routed top of run 016
(``scripts/clock_report.tcl``). The port registers must stay within 30 ps of their mean.

The ``res_`` outputs and the AXI4-Lite outputs come from registers. ``s_axis_tready`` is the AND of the
``fab_clk`` ready register, two synchronizer outputs and the ``core_clk`` level ``tready_block``, which
holds the port low after a core reset that timed out on a stopped ``fab_clk``. Its path from
``tready_block`` is bounded to 800 ps, so 240 ps remain inside after the 560 ps outside.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port
     - 841.7 ps (1.188 GHz)
     - 5000 ps
   * - ``axil_clk``
     - clock gate ``axil_clock_gate`` on ``core_clk``
     - edges 1, 2, 5 of ``core_clk`` (1683.4 ps)
     - edges 1, 2, 3 (equals ``core_clk``)
   * - ``fab_clk``
     - port
     - 1250 ps (800 MHz)
     - 5000 ps

Every clock has 25 ps of setup and 5 ps of hold uncertainty in A0. ``axil_clk`` is not a
port. It is a generated clock on the output of one ICG on the ``core_clk`` tree, so paths between
``core_clk`` and ``axil_clk`` are ordinary single-cycle synchronous paths. ``fab_clk`` is asynchronous
to both and meets ``core_clk`` only in two-flop synchronizers, the FIFO entries and the
``tready_block`` level, each bounded to 800 ps by ``set_max_delay``. There is no clock group or false path between whole clocks.

The SoC's AXI clock runs at 594 MHz, half the core clock, and must be derived from ``core_clk`` so that
its rising edges fall on core edges. ``axil_phase`` tells the block which core edges those are. The SoC
drives it from a ``core_clk`` register, high in every core cycle that begins with a rising edge of its
AXI clock and low in the other cycles, so it toggles every core cycle. The block samples it into
``axil_phase_q``, which enables the gate in the following cycle, and the gated pulse then comes on the
next AXI edge. For example, with AXI edges at the start of core cycles 0, 2 and 4, ``axil_phase`` is high
in cycles 0, 2 and 4, ``axil_phase_q`` in cycles 1, 3 and 5, and ``axil_clk`` rises at the start of
cycles 2, 4 and 6. ``axil_phase`` is timed for setup and hold with the result port's 380 ps, because a
late sample would pulse ``axil_clk`` between AXI edges.

``axil_phase_q`` has no reset, and the AXI4-Lite reset synchronizer is clocked by ``axil_clk``. So
``axil_phase`` must toggle whenever ``axil_rst_n`` is asserted or released, including at power-up. In
``shift`` every clock gate is held open through its test enable, ``axil_clk`` equals ``core_clk``, and
``axil_phase`` has no effect.

Resets
------

Each domain has its own active-low reset pin, and each pin passes a two-flop synchronizer in its own
clock. Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one, so the
clock of a domain must run while its reset is asserted. The synchronizers do not stretch a pulse, so a
reset pin must stay low for at least two rising edges of its own clock (the specification asks for a
synchronized reset of at least two cycles). While the logic behind a port is in reset, its ready
outputs are low in the same cycle, so no transfer completes on the edge where the reset arrives.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - reset alone
     - what it does
     - what keeps working
   * - ``axil_rst_n``
     - Resets the AXI4-Lite slave and ``SCRATCH``. An access under way is lost. A configuration write
       that the core has already taken completes in the core.
     - Searches, loads and the result port.
   * - ``fab_rst_n``
     - Resets the write side of the FIFO. The core side flushes the read side, and the loader drops
       the load under way and sets ``load_aborted``.
     - A search or broadcast under way finishes. The AXI4-Lite port works.
   * - ``core_rst_n``
     - First raises a hold request to the ``fab_clk`` side, which drops ``s_axis_tready`` and answers.
       The tiles, store, broadcast, loader, merger and core-side registers then enter reset, or after
       16 core cycles if ``fab_clk`` has stopped. The FIFO is flushed on both sides, and records not
       yet sent are dropped.
     - The AXI4-Lite slave. Its own registers answer OKAY, and core-side registers answer SLVERR with
       no effect and read 0.

No order between the three resets is required. At power-up we assert all three with ``core_clk``,
``fab_clk`` and ``axil_phase`` running, and release them in any order. Software can then read ``LINK``
bit 0 over AXI4-Lite until the core has left reset. ``s_axis_tready`` rises only when both sides of the
FIFO are out of reset and the flush is complete, and after any reset the loader drops beats until it
sees a start-of-load code in ``s_axis_tuser[2]``. The exact edges at which each port stops taking
transfers are given in :doc:`interface`.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which are its M7 straps, and no power switch. The
grid is built by ``flow/scripts/pdn_tile.tcl`` and ``flow/scripts/pdn_top.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 50

   * - level
     - layer
     - width and pitch
     - role
   * - both
     - M1, M2
     - 0.018 um, 0.54 um
     - rails along the cell rows, joined M1 to M2, at the top stacked straight up to M7 (at most three
       cut columns a strap)
   * - tile
     - M5
     - 0.12 um, 5.4 um
     - straps over the rows and macros, joined to M2 and to the SRAMs' M4 rails
   * - tile
     - M6
     - 0.032 um, a VDD and VSS pair every 4.608 um
     - the tile's supply pins, on closed tracks, one VIA56 to each M5 strap of the same net
   * - top
     - M7
     - 0.544 um, 5.4 um
     - the block's supply pins, to the boundary, joined to the tiles' M6 straps and the store SRAMs'
       M4 rails

The static drop limit of 3% per rail is shared between the levels, since their drops add: 2% inside
the tile (``signoff/malambo_tile.limits.toml``) and 1% in the top (``signoff/malambo_top.limits.toml``).
``scripts/ir_sum.tcl`` adds the worst drops of the two sign-off runs and holds the sum to 3%. SRAM power
is taken as the specification's estimates (1.8 mW for a 64 x 64, 1.2 mW for a 128 x 64, 1.5 mW for a
256 x 64), so every IR and power figure below is an estimate. The top of run 024 draws 261.46 mW in
sign-off's power check (estimate), 59.59 mW of it in each tile.

The sign-off command loads a hardened tile's power at the centre of each of its M6 supply pin shapes,
so at the top it measures the M6 segment between each strap's centre and the nearest V6 via (1.333 um
on the west tiles, 0.087 um on the east ones) rather than the grid. ``scripts/ir_tile_load.tcl`` runs
the same solver with the tile's straps split into 0.9 um pieces, so that the tile's power enters
evenly along them; it stands in for the top's figure at the tiles.

Scan
----

Every flop is an SDFH scan flop. The chains are swapped in after floorplanning and stitched by location
after global placement, so they exist only in the netlist. In the RTL ``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - chain
     - clock
     - contents, in order
     - flops (run 016)
   * - 0 to 7
     - ``core_clk``
     - the top's own ``core_clk`` and ``axil_clk`` flops, then chain k of ``tile_0`` to ``tile_3``
     - 4,816 to 4,821
   * - 8
     - ``fab_clk``
     - the ``fab_clk`` flops (the FIFO's write side and the ``fab_clk`` synchronizers)
     - 1,322

To shift, ``scan_en`` is held at 1, which selects the scan input of every flop and forces every clock
gate open. ``core_clk`` and ``fab_clk`` may each run at up to 200 MHz (5 ns). A scan input is launched
at most 2000 ps after its clock edge and a scan output is valid 2000 ps before the next edge (40% of
the shift period each way). The functional inputs are held. An SDFH has only an inverted output, so
each hop inverts, and a chain inverts its pattern when its flops and inverters add up to an odd number.
Global placement writes the chain order to ``3_gpl.chains.txt`` in each level's build folder, and
``scripts/scan_shift/trace_chains.tcl`` traces each chain's length and inversion from the netlist. No
chain ends on the first stage of a synchronizer.

The shift SDC (``constraints/malambo_top.shift.sdc``) sets ``set_case_analysis 1`` on ``scan_en``, gives
every clock a 5000 ps period and keeps the functional exceptions. There is no capture mode of its own,
so a capture cycle (``scan_en`` at 0) is timed by the functional SDC, which also times the scan ports at
40% of their clock period. ``scripts/scan_shift/scan_shift.sh`` shifts a
random pattern through all nine chains of the routed netlist, and it passed on the routed top of run
016 with the tiles of run 015.

Tile timing abstract
--------------------

``flow/scripts/abstract.tcl`` writes the tile's Liberty views at slow (SS), typical (TT) and fast (FF),
each corner in a session of its own, so that no view takes another corner's delays. Each session loads
the routed tile after its repair stage with its extracted SPEF, the propagated clock tree and the
functional SDC (``constraints/malambo_tile.func.sdc``), and calls ``write_timing_model``. The SDC leaves
out ``set_driving_cell`` for this view (``::timing_model_view``), because the clock port's driver would
otherwise enter every arc. The 4 fF output load stays. The slow session also writes the LEF abstract
``malambo_tile.lef``, which closes M1 to M5 (M4 up to the pins on the east edge) and every closed M6
track, and leaves the free third of the M6 tracks and the M6 supply straps open.

The views leave out the following:

- Crosstalk. The flow has no SI analysis.
- Variation beyond the SDC's flat derates (5% on cells and nets, 10% on the SRAMs).
- Corner-accurate SRAM timing. The kit has only a typical Liberty view of each SRAM, and the same view is
  read at all three corners with the 10% derate, so arcs through an SRAM are estimates.
- Corner-accurate wires. The tile is extracted once, with one RC rule set, and the three views share
  that SPEF.
- Shift mode. They are written with ``scan_en`` held at 0.

Flat timing (``scripts/flat_timing.tcl``) reads the tiles as netlists with their own SPEF and checks
what the views leave out across the hierarchy. Note that it also moves the port budgets of
``core_clk``. The SDC takes the register nearest the clock's mean arrival as the reference of every
budget, and flat timing counts the tiles' registers into that mean, so it picks a tile register. In
run 023 that register's early arrival lay 18.8 ps before the top's own reference at FF, so every
hold path from a ``core_clk`` input read 18.8 ps worse flat than in sign-off, and the output paths
read worse for setup in the same way. The top's repair stage therefore gives the hold paths from
the ``core_clk`` inputs 20 ps beyond its own margin (``TOP_FLAT_REFERENCE_OFFSET``).

Steppings and hand-off
----------------------

A0 is built at the base limits given above. B0 is an ECO on each level's routed A0 database that
tightens the hold uncertainty to 10 ps and the data-net transition to 80 ps, with the RTL, floorplan,
macros, pins, clock tree and grid frozen. The patches
``eco/malambo_tile.*.sdc.patch`` and ``eco/malambo_top.*.sdc.patch`` change only those two lines of each
SDC, and make applies them to copies in ``build/b0/constraints``. ``flow/scripts/eco_b0.tcl`` sizes for
transition on the extracted parasitics, puts hold delay on short branches rather than on setup-critical
endpoints, and reroutes the nets it touches. At the top it then repairs hold to and from ``axil_clk``
in a second pass that loads the fast corner alone, on the first pass's routed database and extracted
parasitics, with 10 ps of uncertainty. This is the top's A0 hold stage again, needed because with both
corners loaded the divided clock takes the slow corner's latency up to its gate. The nets that pass
touches are routed again, and its cells count in the ECO's totals below. ``scripts/eco_changes.tcl`` holds the cells added,
removed, resized or moved to 6% of the level's standard cells and the hold buffers to 10% of the cell
area, with the macros and the grid as in A0. ``signoff/malambo_tile_b0.toml`` and
``signoff/malambo_top_b0.toml`` sign B0 off with its own limits ahead of the locked ones, and their
``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree and logic of A0. A B0 part
therefore has the same footprint, pins and function as A0.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - target
     - builds
     - contents
   * - ``make handoff``
     - A0, in ``build/handoff``
     - GDS, netlist (``.v``), SPEF and both SDC files of ``malambo_top`` and ``malambo_tile``, with
       ``malambo_tile.lef`` and ``malambo_tile_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - ``make tile-b0``, ``make tile-b0-abstract``
     - B0 tile, in ``build/malambo_tile/b0``
     - database, GDS, SPEF, netlist, LEF and the three Liberty views
   * - ``make top-b0``
     - B0 top, in ``build/malambo_top/b0``
     - database, GDS with the B0 tile, SPEF and netlist

``make handoff`` collects only A0. The B0 files stay in their build folders with the patched SDC in
``build/b0/constraints``. Neither target writes a LEF or Liberty view of ``malambo_top`` itself, and the
chain files are not copied.

Results
-------

A0 is the stepping built so far. Timing through the SRAMs rests on typical-only views, and the top's
sign-off timing on the tile's Liberty views, so those figures are estimates. The tile's final database
is its fourth repair round (run 020, ``build/malambo_tile/eco4/6_final``), signed off with
``signoff run signoff/malambo_tile.toml --record``: SIGNOFF PASS.
The top of run 024 (``build/malambo_top/eco/6_final``, its repair stage, on the RTL of commit c4998d3)
passes setup, hold, clock transition, port skew, routing, LVS and the kit's DRC deck in sign-off, and is
open on data transition and IR drop (below).

.. list-table::
   :header-rows: 1
   :widths: 30 22 38 10

   * - figure
     - target
     - A0 measured
     - run
   * - tile setup WNS at SS
     - at least 0
     - +1.5 ps (sign-off)
     - 020
   * - tile hold at FF
     - at least 0
     - +7.6 ps (sign-off)
     - 020
   * - tile transition at SS
     - data 120 ps, clock 60 ps
     - data: no pin over, worst 119.5 ps at ``cfg_rdata[21]`` (sign-off); clock 87.0 ps on 16 of
       10,460 clock pins (``scripts/clock_report.tcl``)
     - 020
   * - tile IR drop, DRC and LVS
     - 2% per rail; clean
     - VDD 1.47%, VSS 1.25%; DRC and LVS pass (sign-off)
     - 020
   * - top setup WNS at SS
     - at least 0
     - +8.8 ps (sign-off; +0.4 ps in run 023)
     - 024
   * - top hold at FF
     - at least 0
     - +4.6 ps (sign-off)
     - 024
   * - top routing, LVS, DRC
     - clean
     - routing, LVS and the kit's deck pass (sign-off)
     - 024
   * - top transition at SS
     - data 120 ps, clock 60 ps
     - 43 pins over, worst 181.4 ps at a west crossing's landing buffer (sign-off); clock: sign-off
       passes, 86.2 ps at SS at ``port_split_0_repeater/A`` on the ``fab_clk`` wire
       (``scripts/clock_report.tcl``)
     - 024
   * - top port registers
     - within 42.1 ps of the mean
     - 23.3 ps at ``merger/buffer[3].in_word[25]`` (sign-off and ``scripts/clock_report.tcl``), within
       the specification's 30 ps at SS and FF
     - 024
   * - static IR drop per rail (estimates)
     - tile 2%, top 1%, both 3%
     - tile VDD 1.47%, VSS 1.25%; top, sign-off: VDD 2.745%, VSS 3.490% at the west tiles (the
       command's load model), 0.417% and 0.816% elsewhere; top at the tiles with their power spread
       (``scripts/ir_tile_load.tcl``): 0.032% and 0.034%
     - 024
   * - flat timing
     - at least 0
     - setup +1.5 ps at SS, hold +4.6 ps at FF (estimate)
     - 024

``make tile-b0`` and ``make top-b0`` have not been run to their end, so the B0 sign-off of both
levels, the cells touched and the hold-buffer area of each ECO are pending. The B0 top's second pass,
run alone on the A0 top of run 022 (not again on runs 023 and 024) with the B0 SDC (``make top-b0-hold-a0``), takes the worst hold to
and from ``axil_clk`` at FF with 10 ps of uncertainty from -1.4 ps to +5.2 ps with 5 hold buffers. Two checks on the A0 databases with B0's 10 ps hold uncertainty
(``scripts/sram_hold.tcl``) point to a small ECO at the SRAMs. In the tile, 4 of 2,491 SRAM input pins
fall short at FF by at most 1.0 ps (run 015). At the top, all 296 store SRAM inputs hold, the least by
2.7 ps (run 016).

Open items
----------

``signoff/pending`` lists each check that does not pass yet, with its figure:

- Tile (run 020, signed off): the project's clock-net transition (87.0 ps at SS, 88.0 ps at FF) and the
  SRAM clock lead at one frame-buffer bank (least -4.0 ps at SS and -18.0 ps at FF against 30 ps).
- Top (run 024): data transition (43 pins at SS) and IR drop (the command's figure at the tiles as
  'tool:', with ``scripts/ir_tile_load.tcl`` standing in) in sign-off, and the project's clock
  transition at one pin on the ``fab_clk`` wire at SS and FF.
- Both levels: the IR sum on both rails (from sign-off's top figure at the tiles). Flat timing passes.
- B0: neither level has been built or signed off, so nothing is listed yet.
