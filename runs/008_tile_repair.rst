008: two repair rounds on the routed tile, and its rail vias
============================================================

The routed tile of run 006 (``build/malambo_tile/6_final.odb``) went through the repair stage on the
routed database twice (``make tile-eco`` and ``make tile-eco2``, flow of commit 04b7c0e, 8 threads).
The second round's database is the tile's final one: its views, the top's GDS and the tile's sign-off
take ``build/malambo_tile/eco2/6_final``.

Detailed route in the repair stage
----------------------------------

Three attempts that routed again only the nets that the repair touched (1,075, 2,556 and 2,599
nets) stopped at 60 to 70% of the router's first pass with DRT-1231 on one pin,
``first_row/lane[4].unit/absd_low[3]$_DFFE_PP_/SI``. The cell, its neighbours within 1.5 um and the
pin's net were the same before and after the repair (the database before detailed route was written
and compared), so the pin lost its access to the wires that stayed. The session also had not set the
level's routing layers, so the router and the incremental global route took every layer; the
stage now sets them as the routing stages do, and the third attempt stopped on the same pin all the
same. Routing every signal net again from the stored guides (``ECO_REROUTE = all``, the default)
finished with no violations: 92,471 nets in 39 minutes at 8 threads, 33 GB at peak.

Rail vias
---------

The tile's IR drop of run 006 (3.75% on VDD) sat on the first row above the frame buffer: the M2 rail
at y = 58.05 um lies within the SRAMs' grid halo, so the grid gave it no via stack, and it was fed
along 24 um of 18 nm rail from the next stack. ``flow/scripts/rail_vias.py`` adds the grid's own stack
(VIA23, M3 pad, VIA34, VIA45) wherever an M5 strap crosses a rail of its net more than 0.3 um from a
macro and has none: 74 stacks (39 on VDD, 35 on VSS), and 128 signal nets within 60 nm of them lost
their wires before the reroute.

First round
-----------

``repair_design`` found 120 transition misses on its own estimates and added 81 buffers,
``repair_timing -hold`` added 473 buffers, and one cell was sized for setup. Sign-off of that
database (``signoff run signoff/malambo_tile.toml``, 6 jobs, 21 minutes) ended SIGNOFF FAIL with 24
checks passed:

::

    electrical  slew/func/SS     94 pins over; worst frames/wire4672/A 279 ps, cfg_rdata[26] 186 ps
    slack       setup/func/SS    -2.3 ps, frames/layer/rotated[186] to first_row/lane[3].unit/result[3]; 6 endpoints
    slack       output_setup     -13.8 ps at cfg_rdata[35]; 2 endpoints
    slack       hold/FF          -3.9 ps, cfg_wdata[30] to configuration/data[30]; 2 endpoints
    clocks      port_skew        47.5 ps from the mean at frames/bank_group[1].banks/write_pixels[13] (42.1 allowed)
    ir          drop/VDD         2.04%, drop/VSS 2.16% (2% allowed), at clkbuf_leaf_4_core_clk_buffered (85.9, 16.5 um)

The rail vias took the drop from 3.75% to 2.04% on VDD and from 2.94% to 2.16% on VSS. Hold on the
scan inputs is met. The transition misses are left where they were: ``repair_design`` does not read
the extracted parasitics that the session loads (EST-0027), and most of them are output ports whose
buffers drive the wire to the pin.

Second round (trial, not taken)
-------------------------------

A second round (``make tile-eco2`` at commit 04b7c0e) read STA's transition misses with the first
round's extracted parasitics and gave each driver the next larger buffer or inverter of its
threshold flavour, six times over; in that version the sizing came after the hold repair (margin
10 ps):

::

    eco: slew round 1: 84 pins over, 60 drivers sized up
    eco: slew round 6: 16 pins over, 6 drivers sized up
    eco: 771 cells added, resized or moved, 93139 nets routed again

Detailed route again ended with no violations (40 minutes). Sign-off of that database (5 jobs):
SIGNOFF FAIL with 24 checks passed.

::

    electrical  slew/func/SS     37 pins over; worst the SRAM clock pin frames/bank_group[2].banks/bank[0] wclk 166 ps, cfg_rdata[13] 157 ps
    slack       setup/func/SS    -4.2 ps, 3 endpoints; output setup met
    slack       hold/FF          -18.9 ps, write_pixels[136] to an SRAM's wdata_in[56]; 289 endpoints, 1.87 ns in all
    clocks      port_skew        48.5 ps from the mean at the same register
    ir          drop/VDD         2.08%, drop/VSS 2.20%

The larger drivers took the transition misses from 94 to 37 and met the output budget, but the
faster paths into the SRAMs lost their hold: the SRAM clock lead at FF is short (R8), and the hold
repair had run before the sizing. The tile keeps the first round's database; the stage now sizes
before its hold repair, and a second round in that order is the next run.
