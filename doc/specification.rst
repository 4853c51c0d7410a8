Malambo-CGRA specification
==========================

Malambo-CGRA is the motion-search and filter array of a 4K camera encoder. Four identical tiles each
score one 16 x 16 candidate block every 16 core cycles, and the top keeps the best sum of absolute
differences (SAD) across the tiles. Each tile holds a ping-pong frame buffer of sixteen 64 x 64 1R1W
SRAMs, a two-layer barrel-shift switch, and ``ROWS`` rows of eight 16-bit ALUs (``ROWS`` = 4 was
planned and 3 to 5 are accepted; the first synthesis set ``ROWS`` = 3, runs/001). Every row runs from
its own 128 x 64 single-port context SRAM, and the
last row adds an 8 x 8 multiply-accumulate for half-pel filters and transforms. The top holds the
reference-window store (four 256 x 64 single-port SRAMs), the configuration loader, the AXI4-Lite slave,
the AXI4-Stream pixel input and the result port. The process is ASAP7 and the core clock is 1.188 GHz,
twice the 4K60 pixel clock.

The ports, registers, record formats and the program model are given in :doc:`interface`. This page
describes the structure, the clocking, the floorplan and the margins behind them.

Levels
------

``malambo_tile`` is hardened once and placed four times. ``malambo_top`` is the block delivered to the
SoC and instantiates the tiles as ``tile_0`` to ``tile_3``. Both names are used for the Verilog modules,
the sign-off configurations and the build folders.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - value
     - from
   * - core period
     - 841.7 ps
     - 1 / 1.188 GHz
   * - candidate rate per tile
     - 74.25 M/s
     - 1.188 GHz / 16 cycles
   * - candidate rate of the array
     - 297 M/s
     - four tiles
   * - SAD of one candidate
     - at most 65,280
     - 256 pixels x 255, fits 16 bits
   * - frame-buffer half
     - 32 x 64 pixels
     - 16 banks x 32 words x 4 pairs, each pixel stored twice
   * - window bus
     - 256 bits, about 4 loads a bit
     - 32 pixels of a 4 x 8 window, lanes ``i, i+1, i+8, i+9`` per row 0 ALU
   * - reference window
     - 256 words of 256 bits
     - 4 tiles x 64 rows x 32 pixels
   * - stream peak rate
     - 25.6 GB/s
     - 256 bits at 800 MHz
   * - broadcast of a window
     - 256 core cycles
     - one store word a cycle
   * - SRAMs
     - 80
     - 4 x (16 + ``ROWS``) + 4 at ``ROWS`` = 3
   * - tile macro area
     - 4,828.7 um\ :sup:`2`
     - 16 x 8.36 x 28.0 + 3 x 16.72 x 21.6
   * - top macro area
     - 2,809.0 um\ :sup:`2`
     - 4 x 16.72 x 42.0

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - top and tile port
     - 841.7 ps
     - the tiles and the top's datapath
   * - ``axil_clk``
     - clock gate ``axil_clock_gate`` on ``core_clk``, divide by 2
     - 1683.4 ps
     - AXI4-Lite slave and its own registers
   * - ``fab_clk``
     - top port, asynchronous
     - 1250 ps
     - write side of the stream FIFO

``axil_clk`` comes from one clock-gate cell on the ``core_clk`` tree. Its enable is the register
``axil_phase_q``, which samples ``axil_phase`` in every core cycle and has no reset, so ``axil_clk``
keeps running through any reset. The gated pulse therefore comes on the core edge that follows a cycle
in which ``axil_phase_q`` was high, which is the next edge of the SoC's AXI clock. The AXI4-Lite port gets
its phase at the boundary this way, and the design keeps one clock root. The SDC creates ``axil_clk`` as
a generated clock on the gate output with edges 1, 2 and 5 of ``core_clk``, and paths between the two
are ordinary synchronous paths. This gate is the divider rather than a power-saving gate, so its enable
is not combined with a reset.

The SoC launches ``axil_phase`` from ``core_clk``, and it must be captured in the next core cycle, or
``axil_clk`` would pulse between AXI edges. It therefore has a core-clock input budget of 0 to 380 ps,
like the result port, and is timed for setup and hold.

``fab_clk`` meets ``core_clk`` only in the stream FIFO's Gray pointers, the reset synchronizers and the
reset handshake levels. Every such path is bounded by a maximum delay of one core period (0.80 ns).

Resets
------

Each domain has its own active-low reset input, and each passes a two-flop synchronizer in its own
clock. Every flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Every
clock gate in the core domain is held open while the core reset is asserted, so gated flops see the
reset edges, and the synchronized reset lasts at least two cycles. While the logic behind a port is in
reset, the port accepts nothing: each ready output is masked by its own domain's synchronized reset in
the same cycle.

A reset of one domain leaves the other domains working:

- ``axil_rst_n`` alone resets the AXI4-Lite slave and ``SCRATCH``. An access under way is lost, and a
  configuration write that the core has already taken completes in the core. The core keeps
  searching and the stream keeps loading.
- ``fab_rst_n`` alone resets the FIFO's write side. The core side sees it through a synchronizer,
  flushes the read side, and the loader drops the load under way and sets ``load_aborted``. A search
  under way and a broadcast under way finish normally, and the AXI4-Lite port keeps working.
- ``core_rst_n`` alone first goes to the ``fab_clk`` side, which drops ``s_axis_tready`` and answers.
  The core logic (tiles, store, broadcast, loader, merger, core-side registers) enters reset on the
  answer, or after 16 core cycles when ``fab_clk`` has stopped. In that case a core-side level holds
  ``s_axis_tready`` low until the restarted ``fab_clk`` side has answered. The FIFO is flushed on both
  sides. The AXI4-Lite slave keeps working: its own registers answer OKAY and core-side registers
  answer SLVERR with no effect.

After any reset ``s_axis_tready`` stays low until both sides are out of reset and the flush is complete.
A load that a reset cuts is lost, and the loader then waits for a start-of-load code in
``s_axis_tuser`` before it writes anything, so a reload is written from word 0.

Modes
-----

There are two sign-off modes. In ``func`` the clocks run at their periods and ``scan_en`` is 0. In
``shift`` ``scan_en`` is 1, every clock runs at 5 ns (200 MHz), and every clock gate is forced open
through its test-enable pin, so ``axil_clk`` equals ``core_clk``. There is no separate capture mode.

Tile
----

The tile pipeline, with the cycle at whose end each stage registers its result, counted from the
frame-buffer address register:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - window address generator registers the sixteen bank addresses and lane selects
   * - 1
     - frame-buffer SRAMs capture the addresses
   * - 2
     - SRAM data (64 bits per bank) passes a 4:1 lane select to one pixel pair per bank, registered at
       the macro
   * - 3
     - switch layer 1 rotates each bank row by ``x[1:0]``, registered
   * - 4
     - switch layer 2 rotates the four bank rows by ``y[1:0]``, registered; this register drives the
       256-bit bus into row 0
   * - 5
     - row 0 result register
   * - 5 + r
     - row r result register

The frame-buffer address reaches the row 0 operand in five cycles, and an ALU result is the next row's
operand one cycle later: the row mux, a 16-bit adder and the result select fit in one cycle.

The frame buffer stores each pixel twice, in pairs four columns apart, so a 4 x 8 window at any offset
reads exactly one pair from each bank. One address bit selects the ping or pong half, so the stream can
fill one half while the array searches the other. The interleave and the switch follow the ReMAP-2
frame buffer (Design of Reconfigurable Processor Memory System for Video Codec, section 2). The frame
buffer has one clock gate for each bank group (the four banks of one y residue).

Row 0 takes the sixteen lanes of the switch, and each of its operand muxes sees only lanes ``i``,
``i+1``, ``i+8`` and ``i+9``, so each bus bit has about four loads. Row 0 ALUs hold sixteen local
registers, which keep the current block during a search. For the SAD kernel the window bus changes every
other cycle. In each cycle row 0 compares one half of the window on the bus (two rows, sixteen pixels)
with the matching current pixels from its local registers, so eight windows (one candidate) take 16
cycles. Row 1 adds pairs of row 0 results, the last row accumulates the partial sums over the 16 cycles
and scores, and the tile result unit keeps the best score with its candidate. This mapping holds the
rate with three rows.

The absolute difference and the multiply-add follow the VORC cell (Design of a Coarse-grain
Reconfigurable Cell for Video Processing, section 2.2). The last row's accumulator is 32 bits wide:
eight products of a 16-bit row result and an 8-bit coefficient need 27 bits at full scale
(8 x 32,768 x 128). A flat residual of 255 with a DC coefficient of 64 already gives 16,711,680
(8 x 64 x 32,640), which a 24-bit accumulator would wrap.

Each row has a sequencer that reads one context word per cycle from its context SRAM. The loop bounds
are held in the row control word rather than in the context words, so the sequencer's next address never
waits for the SRAM. The configuration loader writes a row's SRAM only while the tile is idle. Each row
has a clock gate.

The result unit sends its results to the top's merger under credit-based flow control, and a tile
starts a pass only when its output buffer is empty, so the result port never stalls the rows.

Top
---

The stream input writes 256-bit beats into an asynchronous FIFO with Gray-coded pointers. On the core
side the loader writes reference beats into the store and sends current-block beats straight to the
tiles. The broadcast sequencer reads the store and sends each word to all four tiles on one bus, and each
tile writes the quarter of the window that its candidates need into the free half of its frame buffer.
The configuration loader takes 64-bit context words from AXI4-Lite registers and writes them into the
rows that a tile and row mask selects. The result merger keeps the best search result across the tiles
and forwards lane records.

A new load can follow a search in the stream at any time. The loader holds reference beats while the
store's window has not been broadcast, the broadcast waits until no pass reads its target half, and
current-block beats wait until no tile runs a pass. So a load never changes the data of a pass that is
running, and the stream stalls instead.

Floorplan
---------

The tile outline is 1:2 (width to height) with all pins on its east edge on M4. Its size is derived from
the first synthesis at 48% utilization (standard cells, taps and macros over the core), with the height
rounded to whole rows (0.27 um in ASAP7). The flow computes it from the synthesized area, with the flops
counted as scan flops and a growth of 12% for the port buffers, repair, clock tree and hold buffers that
come later, so the 48% holds for the routed tile before fill, within a point. After global placement the
tile is about two points below it. The figures and the run behind them are in the README.

The data flows from south to north. The sixteen frame-buffer macros sit across the south end in two rows
of eight, mirrored in pairs so that their pin edges face four shared channels of about 7 um, which hold
the lane selects and switch layer 1. Switch layer 2 runs along the north side of the array. Row 0 is an
east-west band just north of it with its eight ALUs side by side, so the 256-bit bus fans out along the
band on M6. Rows 1 to ``ROWS`` - 1 follow as bands further north, each with its context SRAM at the
band's west end (pins facing east), and the result unit sits at the north end. The broadcast,
configuration and command pins are on the south part of the east edge, next to the frame buffer, and the
result pins are on the north part.

The tile routes M1 to M6. Every third M6 track across the whole tile is kept free of the tile's own
routing, so the switch fans out on the other two thirds and the top's buses cross any tile in any
orientation on the free tracks.

The top places two tiles west of a central spine and two east of it, pin edges facing the spine: tile 0
(north-west) R0, tile 1 (south-west) MX, tile 2 (north-east) MY and tile 3 (south-east) R180. The four
frame buffers and their broadcast pins then meet near the middle of the spine, and the result pins sit at
the spine's north and south ends. Channels between tiles, and between tiles and the die edge, are at most
12 um. The spine holds the reference-window store near its middle, the stream FIFO and AXI4-Lite slave at
its west side, and the result merger at its east side with a pipeline stage toward each tile. The stream
and AXI4-Lite pins are on the west edge and the result pins on the east edge, and they cross the tiles on
the free M6 tracks. A wire over a tile can carry no buffer, so every net that crosses a tile is driven by
a BUFx12f (or the strongest inverter) on its own side and lands on a BUFx12f at the far side, level
with its driver. The result port's registers stay in the spine, since the merger's record logic leaves
too little of the cycle for a crossing in front of them, and the register that masks ``s_axis_tready``
sits at the west edge with the gates behind it. ``fab_clk`` enters on the west edge in the channel between the two
west tiles, where its root wire can keep the clock tree's double spacing. The top routes M1 to M7.

Power
-----

The tile grid has M1 and M2 rails, M5 straps over the rows and macros, and M6 straps, which are its
supply pins. Each M6 strap is a minimum-width wire on one of the tile's own tracks: VDD and VSS take the
two closed tracks between a pair of free ones, every 2.304 um, and join the M5 straps with one VIA56 cut
at each crossing. So no strap covers a free track, and a third of all M6 tracks stays open to the top.
The top grid adds M7 straps, which are its supply pins, and connects them to the tiles' M6
straps. The 3% static drop per rail is shared as 2% inside the tile and 1% in the top, since the drops
of the two levels add.

SRAM power is taken as the estimates of the requirements: 1.8 mW for a 64 x 64, 1.2 mW for a 128 x 64
and 1.5 mW for a 256 x 64, so 32.4 mW for the SRAMs of a tile at ``ROWS`` = 3 and 6 mW for the top's
own. The kit's SRAM
Liberty views state about 3.2 mW for each running clock pin, and sign-off adds the estimate to what
Liberty states, so sign-off gets run-time copies of the SRAM views without internal and leakage power and
the estimate alone counts.

Timing and margins
------------------

All targets hold at SS 0.63 V 100 C with 5% OCV and 25 ps setup uncertainty. Hold is also checked at FF
with 5 ps uncertainty for A0 and 10 ps for the B0 stepping, which also tightens the data transition from
120 ps to 80 ps. Clock nets stay under 60 ps. At most 25% of the cells of a level may be SLVT, and hold
buffers may take at most 10% of the cell area. SRAM timing has only a typical view, so a 10% derate
applies to the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - budget
     - inside share
   * - result port, each way
     - 380 ps outside
     - 461.7 ps less 25 ps uncertainty
   * - ``axil_phase`` in
     - 380 ps outside
     - 461.7 ps less 25 ps uncertainty
   * - AXI4-Lite, each way
     - 675 ps outside
     - 1,008.4 ps less 25 ps uncertainty
   * - stream data in
     - 625 ps outside
     - 625 ps less 25 ps uncertainty
   * - ``s_axis_tready`` out
     - 560 ps outside
     - 690 ps less 25 ps uncertainty
   * - SRAM read to lane register
     - 218 ps clock to output, 240 ps with the 10% derate
     - about 550 ps for the lane select and setup

Output budgets count from the mean clock arrival at the port registers, so tree latency does not eat
into them, but those registers must stay within 30 ps of their mean.

Each SRAM has 50 ps of hold on every input pin (16 x 142 + 3 x 74 = 2,494 pins, clocks included, in a
tile at ``ROWS`` = 3). The SRAMs therefore get their clock earlier than the registers that feed them,
about 70 ps at SS, which is about 35 ps at FF, where the hold binds. The tree builder gives the SRAMs
subtrees of their own, and the clock tree stage moves each subtree that holds only SRAMs up the
register tree until it leads by that much, with small delay buffers for the rest. That covers the SRAM
input hold with no cell per pin and gives the same time back to the SRAM read paths. The registers
and buffers that drive SRAM inputs are sized so those nets stay under 80 ps of transition.

Clock tree
----------

The clock tree stage (``flow/scripts/clock_tree.tcl``) puts a BUFx16f at each clock port, because the
port's outside driver cannot carry the wire to the middle of the block (254 ps of transition at the
root without it). The tree builder then builds the register trees and the SRAM and clock-gate tree.
Its balance between a clock gate's branch and the free registers is coarse (up to 75 ps at FF in
run 004), so delay buffers go in front of each gate whose registers arrive early, until each branch's
mean lies within 8 ps of the free registers' mean at SS. The SDC is read again once the tree is built,
so that the port budgets count from the mean arrival, and setup and hold are repaired with both
corners loaded and a hold margin of 5 ps. The tile's inputs keep 20 ps of minimum input delay
(doc/constraints.rst), because a tree whose paths part at the root gives the 5% clock derates about
25 ps to work on at FF.

Test
----

Every flop is a scan flop (SDFH, which has only an inverted output, so chains invert). Flops are
swapped to scan flops after floorplanning and chains are stitched by location after global placement.
The tile has eight chains. At the top, chain k (k = 0 to 7) runs through the top's own core-side flops
and then the four tiles' chain k in order, and chain 8 holds the ``fab_clk`` flops. The top's scan pins
are on the south edge under the spine, so its chains run along the spine from south to north, each in
a strip of about an eighth of its width. No chain ends on a
synchronizer's first stage.
