004: tile clock tree, SRAM clock lead and input hold
===================================================

The tile's own clock tree stage (``flow/scripts/clock_tree.tcl``) was built up over four trials on
the placed tile of run 002 and then on the placed tile of this run, all at 8 threads with the slow
and fast corners loaded and placement parasitics. Each trial changed one thing that the one before
showed.

SRAM clock pins on the register tree (trials a and b)
-----------------------------------------------------

The SRAM clock pins were first taken off the net before the tree was built and hung afterwards on the
buffered tree net whose arrival came nearest their input registers' arrival less 40 ps. The pins load
25 fF each, so a leaf net with four of them arrived 80 to 244 ps late:

::

    frames/bank_group[0].banks/bank[0].macro/macro/wclk   618.8  374.7  -244.1
    lead at SS: least -244.2 ps, most 23.0 ps

With a BUFx6f of their own beside each SRAM, fed from the latest early-enough net, the leads were -13
to 90 ps, the buffers' outputs had 109 ps of transition at SS, and the wires from the tree to the
buffers 70 to 145 ps. The tree's levels lie 60 to 90 ps apart, so the delay buffers that were to take
up the excess did not converge either.

The tree builder's own SRAM tree (trials c and d)
-------------------------------------------------

The SRAMs now stay on the clock net, so the tree builder gives them a buffered tree of their own with
the clock gates. Each subtree that holds SRAMs alone is then moved up the register tree by the lead,
and delay buffers take up the excess. Three more faults showed in the clock report
(``scripts/clock_report.tcl``) and the hold repair of trial c:

* The wire from the ``core_clk`` pin to the root buffer had 254 ps of transition behind the port's
  BUFx2 driver. A BUFx16f now stands at each clock port.
* The clock gates' branches arrived up to 75 ps apart at the fast corner. Delay buffers in front of the
  early gates now bring each branch's mean within 8 ps of the free registers' mean at SS.
* With 0 ps of minimum input delay, the 5% clock derates on a tree whose paths part at the root asked
  for about 70 ps of hold delay on every input at FF. Hold repair put in about 6,000 buffers and left
  setup at -123 ps on ``bc_data`` paths. The tile's minimum input budget is now 20 ps, the clock to
  output that any top register gives at FF (doc/constraints.rst).

The lead is now set at the slow corner to 70 ps, which leaves about 35 ps at the fast corner, where the
SRAMs' 50 ps input hold binds; 40 ps at SS left 15 to 28 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM lead at SS (ps)
     - setup WNS after hold repair (ps)
     - cells after the stage
   * - a: pins on leaf nets
     - -244 to 23
     - not run
     - not run
   * - b: own buffer per SRAM
     - 27 to 108
     - -94.5
     - 90,295
   * - c: tree builder's SRAM tree, gates balanced
     - 16 to 28 (pins)
     - -123.4
     - 92,393
   * - d: 70 ps lead at SS, 20 ps minimum input budget, 5 ps hold margin
     - 46 to 78 (subtrees), 6 to 104 (pins)
     - +0.1 (hold -0.9 at FF)
     - 89,652

Trial d is the tile of this run (``make tile-cts``, 8 threads, 596 s): core 130.194 x 260.550 um,
48.36% utilization, 3,795 hold buffers (+1.7% of cell area). The SRAM leads differ from pin to pin
because each SRAM's input registers sit on different branches; the leads per subtree are those at
which the delay buffers stopped. Hold repair started from -71 ps at a scan input behind a clock gate.
