Timing constraints
==================

Each level has one SDC per sign-off mode, in ps and fF as the ASAP7 Liberty files are. The flow reads
the functional file of its level, and sign-off reads both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - ``func``
     - ``shift``
   * - tile
     - ``constraints/malambo_tile.func.sdc``
     - ``constraints/malambo_tile.shift.sdc``
   * - top
     - ``constraints/malambo_top.func.sdc``
     - ``constraints/malambo_top.shift.sdc``

The crossings between ``fab_clk`` and ``core_clk`` and the raw resets are the same in both modes and
close both of the top's files. Each file stands alone, because ORFS reads a copy of the SDC from its own
results folder.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - clock
     - source
     - ``func``
     - ``shift``
     - level
   * - ``core_clk``
     - port
     - 841.7 ps
     - 5000 ps
     - tile and top
   * - ``axil_clk``
     - output of ``axil_clock_gate``, generated from ``core_clk``
     - edges 1, 2, 5 (1683.4 ps)
     - edges 1, 2, 3 (5000 ps)
     - top
   * - ``fab_clk``
     - port
     - 1250 ps
     - 5000 ps
     - top

Every clock has 25 ps of setup and 5 ps of hold uncertainty. ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift`` by case analysis. In ``shift`` every clock gate is open through its test enable, so
``axil_clk`` is created with the edges of ``core_clk`` itself.

The generated clock is found by query, as the output pin of the ICG cell whose name holds
``axil_clock_gate``, so the same line serves the hierarchical netlist of synthesis and the flat
database. Its rising edges fall on every second core edge. Whichever core edge the SoC picks for its
AXI clock, a path between ``core_clk`` and ``axil_clk`` has one core period, and STA times it so.

Design rules and derates
------------------------

Data nets are held to 120 ps of transition and clock nets to 60 ps. Cells and nets are derated by 5%
early and late. The SRAMs have only a typical view, so their cells get 10% each way instead
(``fakeregfile_64x64`` and ``fakeram7_128x64`` in the tile, ``fakeram_256x64`` at the top). Slack
through an SRAM is therefore an estimate.

Port budgets
------------

A port delay is the share of the cycle outside the level. Every delay is written against
``at_mean_arrival`` of its clock, which gives ``-clock`` alone before the clock tree and adds the
reference pin of the register nearest the mean clock arrival once ``::clock_tree_built`` is 1. The
flow sources the SDC again after clock tree synthesis with that variable set. The register is chosen
when the SDC is read, so the top's global-route, hold and repair stages read it again once they have
their parasitics, as sign-off does. Tree latency therefore
does not eat into a budget, but the port registers must stay within 30 ps of their mean.

Every input of the top is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF. The flow can set
``::timing_model_view`` to 1 to leave the driving cells out while it writes the tile's Liberty view,
because ``write_timing_model`` would count the clock port's driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - in
     - out
     - ``shift``
   * - ``s_axis_t*``
     - ``fab_clk``
     - 0 to 625 ps
     - 0 to 560 ps
     - as ``func``
   * - ``s_axil_*``
     - ``axil_clk``
     - 0 to 675 ps
     - 0 to 675 ps
     - as ``func``
   * - ``res_*``
     - ``core_clk``
     - 0 to 380 ps
     - 0 to 380 ps
     - as ``func``
   * - ``axil_phase``
     - ``core_clk``
     - 0 to 380 ps
     -
     - as ``func``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 0 to 337 ps
     - 0 to 337 ps
     - 0 to 2000 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``fab_clk``
     - 0 to 500 ps
     - 0 to 500 ps
     - 0 to 2000 ps
   * - tile signal ports
     - ``core_clk``
     - 0 to 500 ps
     - 0 to 500 ps
     - as ``func``
   * - tile ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0 to 500 ps
     - 0 to 500 ps
     - 0 to 2000 ps

The scan ports get 40% of the period of their chain's clock. In ``shift`` the functional ports keep
their functional budgets, since the tester holds them and only the scan ports move.

``axil_phase`` has a budget of its own because it sets the phase of ``axil_clk``. The SoC launches it
from ``core_clk``, and ``axil_phase_q`` must capture it in the next core cycle, or the gate would pulse
between AXI edges. Without a budget the SoC could take 400 ps and the top 500 ps, and each side would
pass alone while the two together miss the period. It therefore gets the result port's 380 ps, which
leaves 436.7 ps after uncertainty for the pin-to-register path inside.

Tile budgets
~~~~~~~~~~~~

Every tile input and output meets a register at the tile's edge, and the top drives and samples the
tile ports from its own registers across a channel of at most 12 um. The figures below are at SS from
the kit's Liberty, with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path part
     - tile input
     - tile output
   * - top register, clock to output
     - about 70 ps
     -
   * - broadcast bus across the spine to four tiles, one repeater
     - about 60 ps
     -
   * - channel wire and buffer into the top register
     -
     - about 50 ps
   * - top register setup
     -
     - about 40 ps
   * - port register spread at the top
     - 30 ps
     - 30 ps
   * - **outside, needed**
     - **about 160 ps**
     - **about 120 ps**
   * - tile port buffer and wire to the register
     - about 35 ps
     - about 55 ps (driving 4 fF)
   * - tile register setup or clock to output
     - about 40 ps
     - about 70 ps
   * - setup uncertainty
     - 25 ps
     - 25 ps
   * - **inside, needed**
     - **about 100 ps**
     - **about 150 ps**

Both sides together need at most 310 ps of the 841.7 ps cycle. We give the top 500 ps each way and
the tile the remaining 341.7 ps (316.7 ps after uncertainty). The top gets the larger share because its
paths cross the spine and fan out to four tiles, and it is timed only once the tiles are placed,
while the tile's port paths are short and fixed by the floorplan now. The split still leaves the tile
twice what it needs, so the placer can keep the port registers next to the pins without forcing them.

The minimum output budget is 0 ps. The minimum input budget is 20 ps, because every tile input is
launched by a top register or by the previous tile's chain end at the same mean arrival, and the
fastest scan flop (``SDFHx4_ASAP7_75t_SL``) needs 25 ps from clock to output at the fast corner. With
0 ps, the 5% clock derates on the 250 ps fast-corner tree and the hold margin asked for about 70 ps of
hold buffers on every input, which the 341.7 ps setup side could not carry (run 004).

The tile's inputs are driven by ``BUFx2_ASAP7_75t_R``, the weakest buffer that repair places on a
channel net and the top's own port driver. Its outputs see 4 fF, which covers 12 um of M4 (2.3 fF) and
the input of a top register or buffer (about 0.6 fF).

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC. There is no multicycle path, and
no false path or clock group between whole clocks.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - exception
     - where
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - every file
     - 0 in ``func`` and 1 in ``shift``. It also opens every clock gate in ``shift``.
   * - generated clock ``axil_clk`` on the gate output
     - top, both modes
     - The divided AXI clock comes from a clock gate inside the top, not from a port.
   * - reset inputs: input delay 0, ``set_max_delay -ignore_clock_latency 800`` to the synchronizer
       first stages, hold cut
     - top
     - The resets are asynchronous and reach only their own two-flop synchronizers. A reset edge lands
       within one core cycle at every first stage. ``axil_rst_n`` takes its input delay from
       ``core_clk``, the master of ``axil_clk``: from the generated clock, OpenSTA adds the clock's
       source latency (743 ps after the top's clock tree in run 011) to the input's arrival, which
       ``-ignore_clock_latency`` does not remove.
   * - ``core_clk`` and ``fab_clk`` to every synchronizer first stage: maximum delay 800 ps, hold cut
     - top
     - The FIFO's Gray pointers, its write-hold and flush-done levels, and the core reset's hold
       request to the ``fab_clk`` side with its echo cross in two-flop synchronizers. 800 ps is below
       the core period, so the bits of a Gray pointer arrive in order.
   * - FIFO entries to ``core_clk``: maximum delay 800 ps, hold cut
     - top
     - An entry is read two core cycles after its write pointer has passed the synchronizer, so it
       has settled well before it is used.
   * - ``tready_block`` to ``s_axis_tready``: maximum delay 800 ps, hold cut
     - top
     - After a core reset that timed out on a stopped ``fab_clk``, this core level holds the ready
       output low behind the ``fab_clk`` ready register. It rises while ``fab_clk`` is stopped and falls
       only while that register is low. On the port the 800 ps include the 560 ps outside, so 240 ps
       remain inside.

Every maximum delay is the specification's 0.80 ns bound on a crossing. The reset inputs and the
crossings are listed again as ``[[crossing]]`` entries in ``signoff/malambo_top.toml``, and sign-off
checks that each one has a synchronizer's structure in the netlist.

What was run
------------

The tile's files were read by the early sign-off run on the tile's floorplan database (about 92,000
cells, 20 SRAMs), and the sdc, constrained and exceptions checks passed in both modes at all three
corners. ``check_setup`` in OpenSTA on the synthesized tile was clean in ``func``. In ``shift`` it was
clean once the ICG view was mended the way sign-off mends it, since an ICG whose test enable is held at
1 otherwise passes no rising edge in OpenSTA.

The top's files were read the same way on a synthesized netlist of the top's RTL with the tiles as
black boxes: the early run passed sdc, constrained and exceptions in both modes, every synchronizer
first stage (15 of them) was bounded, and sign-off's crossings check found each listed scheme in the
netlist. That check still failed on the tiles' scan outputs, which the stand-in tile view built from
the unstitched tile gives no clock. The tiles' own paths were not judged, because their Liberty views
are not built yet. Timing
figures of the placed levels are in ``runs/``, and open items in ``signoff/pending``.
