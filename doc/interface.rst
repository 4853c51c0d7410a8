Interface
=========

This document gives everything that can be seen at the ports of ``malambo_top`` and of the hardened tile
``malambo_tile``: the ports, the stream and result record formats, the AXI4-Lite register map, the context
word that programs the ALU rows, and the order in which requests are served where they can meet. A
testbench and a reference model are written from this page alone.

Pixels are unsigned 8-bit values. Row results are 16-bit two's complement values, and all 16-bit
arithmetic wraps unless saturation is stated. Bit ranges are written high to low, and bit 0 of a bus is
its least significant bit. A cycle is a ``core_clk`` cycle unless another clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.188 GHz (841.7 ps)
   * - ``fab_clk``
     - in
     -
     - stream clock, 800 MHz (1250 ps), asynchronous to ``core_clk``; it may stop
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``fab_rst_n``
     - in
     - async
     - stream reset, active low
   * - ``axil_phase``
     - in
     - ``core_clk``
     - high in each core cycle that begins with a rising edge of the SoC's 594 MHz AXI clock
   * - ``s_axis_tdata[255:0]``
     - in
     - ``fab_clk``
     - stream beat, 32 pixels (pixel ``k`` in bits ``8k+7:8k``)
   * - ``s_axis_tuser[2:0]``
     - in
     - ``fab_clk``
     - ``[1:0]`` beat kind (0 reference window, 1 current block, 2 and 3 reserved), ``[2]`` start of load
   * - ``s_axis_tlast``
     - in
     - ``fab_clk``
     - last beat of a load
   * - ``s_axis_tvalid``
     - in
     - ``fab_clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - ``fab_clk``
     - beat accepted on a rising edge where valid and ready are both high
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/out
     - ``axil_clk``
     - write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in/out
     - ``axil_clk``
     - write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/in
     - ``axil_clk``
     - write response channel
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/out
     - ``axil_clk``
     - read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out/in
     - ``axil_clk``
     - read data channel
   * - ``res_data[127:0]``
     - out
     - ``core_clk``
     - result record
   * - ``res_kind``
     - out
     - ``core_clk``
     - 0 search record, 1 lane record
   * - ``res_tile[1:0]``
     - out
     - ``core_clk``
     - tile that produced the record (for a search record, the tile with the best score)
   * - ``res_last``
     - out
     - ``core_clk``
     - last record of a tile's pass (always 1 on a search record)
   * - ``res_valid``, ``res_ready``
     - out/in
     - ``core_clk``
     - a record is transferred on a rising edge where both are high
   * - ``scan_en``
     - in
     - shift clocks
     - scan shift enable; also forces every clock gate open
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in/out
     - shift clocks
     - scan chains 0 to 7 (core clock) and 8 (``fab_clk``)

``axil_clk`` is not a port. It is ``core_clk`` divided by two inside the block, with its rising edge on
the core edge that follows a cycle in which ``axil_phase_q``, the register that samples
``axil_phase`` in every core cycle, was high. The SoC must drive
``axil_phase`` from ``core_clk`` so that it is high in every second cycle. The AXI4-Lite inputs are
then sampled on the rising edges of the SoC's AXI clock, and the outputs change only on those edges.

The ``res_`` outputs, ``s_axis_tready`` and every AXI4-Lite output come from a register. The AXI4-Lite
readies and valids are those registers gated with the slave's synchronized reset. ``res_valid``
follows the usual valid/ready rules: once high it stays high, with the record unchanged, until
``res_ready`` is seen high.

Tile ports
----------

Every tile input and output is registered inside the tile. ``ROWS`` (3 to 5) is the number of ALU rows.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and its reset, already synchronized at the top (active low)
   * - ``tile_id[1:0]``
     - in
     - the tile's number, tied at the top
   * - ``bc_valid``
     - in
     - broadcast word valid
   * - ``bc_kind``
     - in
     - 0 reference-window word for the frame buffer, 1 current-block beat for the row 0 local registers
   * - ``bc_half``
     - in
     - frame-buffer half that a reference word is written into
   * - ``bc_addr[7:0]``
     - in
     - store word number (reference) or beat number in ``[2:0]`` (current block)
   * - ``bc_data[255:0]``
     - in
     - the word
   * - ``cfg_valid``
     - in
     - one-cycle configuration request for this tile
   * - ``cfg_write``
     - in
     - 1 write, 0 read
   * - ``cfg_rows[4:0]``
     - in
     - row mask (bit r selects row r; bits at ``ROWS`` and above are ignored)
   * - ``cfg_target[1:0]``
     - in
     - 0 context memory, 1 row control, 2 coefficients
   * - ``cfg_index[6:0]``
     - in
     - word index within the target
   * - ``cfg_wdata[63:0]``
     - in
     - write data
   * - ``cfg_rvalid``, ``cfg_rdata[63:0]``
     - out
     - read data of a read request, one pulse
   * - ``cfg_done``
     - out
     - one pulse when a write request has been carried out
   * - ``ctl_start``
     - in
     - one-cycle pulse that starts a pass with the fields below
   * - ``ctl_kind``
     - in
     - 0 search pass, 1 lane pass
   * - ``ctl_half``
     - in
     - frame-buffer half that the pass reads
   * - ``ctl_x0[4:0]``, ``ctl_y0[5:0]``
     - in
     - first candidate or window position
   * - ``ctl_nx[5:0]``, ``ctl_ny[5:0]``
     - in
     - candidates across and down (search), or ``ctl_nx`` windows (lane); 0 stands for 64
   * - ``ctl_period[3:0]``
     - in
     - cycles per window of a lane pass (1 to 15, 0 stands for 16)
   * - ``ctl_busy``
     - out
     - a pass is running, or its results are not all sent
   * - ``ctl_overflow``
     - out
     - one pulse for each lane record that the tile drops
   * - ``out_valid``
     - out
     - a result word is sent
   * - ``out_kind``, ``out_last``
     - out
     - 0 search result, 1 lane record, and the last word of the pass
   * - ``out_data[127:0]``
     - out
     - the word (formats as for the result port)
   * - ``out_credit``
     - in
     - one pulse for each result word that the top has passed on
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - scan enable and eight chains

The tile holds two credits after reset and sends a word only while it holds one. ``ctl_busy`` rises
within three cycles of ``ctl_start``. The top issues ``ctl_start`` only to a tile whose ``ctl_busy`` has
been low for three cycles, sends ``cfg_valid`` only to a tile that is not busy, and sends a request only
after the previous one has answered with ``cfg_done`` or ``cfg_rvalid``. A read returns the context word
of the lowest selected row, and 0 with no row selected or for a target other than 0.

Frame buffer
------------

The frame buffer holds two halves of 32 x 64 pixels (x = 0 to 31, y = 0 to 63). Every coordinate is
taken modulo the half's size, so a window that runs past the right or bottom edge reads columns or rows
from the left or top edge of the same half.

Each pixel is stored twice. Bank ``(x mod 4, y mod 4)`` holds the pair ``(x, x+4)`` at address
``{half, y[5:2], x[4]}`` in lane ``x[3:2]``, with pixel ``x`` in the low byte and ``x+4`` in the high
byte of the lane's 16 bits. A 4 x 8 window at any offset then reads one pair from each of the sixteen
banks. This is the interleave of the ReMAP-2 frame buffer (Design of Reconfigurable Processor Memory
System for Video Codec, section 2), widened from 4 x 4 to 4 x 8 windows by the pair storage.

Fill
~~~~

A reference word ``w`` of the store (see Stream input) holds row ``y = w[5:0]`` of tile ``w[7:6]``,
pixels x = 0 to 31. A tile writes the words whose ``bc_addr[7:6]`` equals its ``tile_id`` into half
``bc_half`` and ignores the others. A tile must accept one word every cycle. A pass whose ``ctl_start``
comes in the cycle after a word's ``bc_valid`` already reads that word.

Window bus
~~~~~~~~~~

A window at ``(wx, wy)`` is delivered on a 256-bit bus as sixteen 16-bit lanes. Lane ``l`` holds row
``wy + l/4`` (integer division), pixels ``wx + 2(l mod 4)`` in its low byte and ``wx + 2(l mod 4) + 1``
in its high byte. Lanes 0 to 3 are the window's first row, lanes 4 to 7 its second, and so on.

ALU rows
--------

A tile has ``ROWS`` rows of eight ALUs. Row ``r`` runs from its own 128-word context memory. In each
cycle of a pass the row executes one 64-bit context word, and its eight ALUs apply that word at once,
each with its own operands. ALU ``i`` (i = 0 to 7) of each row has a 16-bit result register ``R[i]``.

Operands
~~~~~~~~

Each ALU takes two operands, A and B, each chosen by a 3-bit source and a 4-bit offset in the context
word. ``L[k]`` is lane ``k`` of the window bus, ``P[k]`` the result register of ALU ``k`` of the previous
row.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - code
     - source
     - row 0
     - rows 1 and above
   * - 0
     - near
     - ``L[(i + 8 off[1] + off[0]) mod 16]``
     - ``P[(i + off[2:0]) mod 8]``
   * - 1
     - broadcast
     - 0
     - ``P[off[2:0]]``, the same for every ALU
   * - 2
     - own
     - ``R[i]``
     - ``R[i]``
   * - 3
     - immediate
     - the word's ``imm``
     - the word's ``imm``
   * - 4
     - local
     - local register ``lidx`` of ALU ``i``
     - last row: coefficient ``lidx[2:0]`` of ALU ``i``, sign-extended; other rows 0
   * - 5 to 7
     -
     - 0
     - 0

Row 0 sees only lanes ``i``, ``i+1``, ``i+8`` and ``i+9``, which the search and filter kernels need. Each
row 0 ALU holds sixteen 16-bit local registers, which keep the current block during a search. Each ALU
of the last row holds eight 8-bit coefficients for its multiplier. Coefficient word ``k`` (target 2,
index 0 to 7) holds coefficient ``k`` of every ALU of the last row, with ALU ``i`` in bits ``[8i+7:8i]``.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - op
     - name
     - effect on ``R[i]`` (end of the cycle unless stated)
   * - 0
     - HOLD
     - unchanged
   * - 1
     - PASS
     - ``A``
   * - 2
     - ADD
     - ``A + B``
   * - 3
     - SUB
     - ``A - B``
   * - 4
     - ABSD
     - ``|A[15:8] - B[15:8]| + |A[7:0] - B[7:0]|`` (bytes unsigned), written at the end of the next cycle
   * - 5
     - SHL
     - ``A << B[3:0]``
   * - 6
     - SHRA
     - ``A >>> B[3:0]`` (arithmetic)
   * - 7
     - CLIP
     - 0 if ``A < 0``, else ``B`` if ``A > B``, else ``A`` (signed compares)
   * - 8
     - MUL
     - last row only: ``ACC = p``
   * - 9
     - MAC
     - last row only: ``ACC = ACC + p``
   * - 10
     - MACH
     - last row only: ``ACC = ACC + (p << 8)``
   * - 11
     - RDACC
     - last row only: ``R[i] = sat16(round(ACC, shift))``
   * - 12 to 15
     -
     - as HOLD; 8 to 11 are HOLD on rows other than the last

ABSD issues every cycle and has two cycles of latency: a word executed in cycle ``t`` writes ``R[i]``
at the end of cycle ``t+1``. When the word executed in cycle ``t`` is ABSD, the word executed in cycle
``t+1`` does not write ``R[i]`` unless it is itself ABSD, which writes at the end of ``t+2``. This is the
absolute-difference operation of the VORC cell (Design of a Coarse-grain Reconfigurable Cell for Video
Processing, section 2.2), applied to two pixel pairs.

The last row adds an 8 x 8 multiplier and a 32-bit accumulator ``ACC`` to each ALU, following the
multiply-add of the same cell. The product is ``p = a x b`` with ``a = A[15:8]`` if ``byte_a`` is set,
else ``A[7:0]``, and ``b = B[7:0]``. Each factor is signed if its ``sign_a`` or ``sign_b`` bit is set and
unsigned otherwise. MUL, MAC and MACH take three cycles: a word executed in cycle ``t`` updates ``ACC``
at the end of cycle ``t+2``. RDACC reads ``ACC`` as it is at the start of its cycle, so it sees a MAC
executed three or more cycles earlier. A 16-bit by 8-bit product, such as the column pass of a
transform, takes two words: MAC on the low byte (unsigned) and MACH on the high byte (signed).

``round(ACC, s)`` is ``ACC`` for ``s = 0`` and ``(ACC + 2^(s-1)) >> s`` (arithmetic, without overflow)
for ``s`` of 1 to 31. ``sat16`` clamps to -32768 and 32767. A MUL, MAC or MACH does not change ``R[i]``,
and a word that writes ``R[i]`` does not change ``ACC``.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - ``op``
     - operation
   * - ``[6:4]``
     - ``src_a``
     - source of A
   * - ``[10:7]``
     - ``off_a``
     - offset of A
   * - ``[13:11]``
     - ``src_b``
     - source of B
   * - ``[17:14]``
     - ``off_b``
     - offset of B
   * - ``[21:18]``
     - ``lidx``
     - local register or coefficient index
   * - ``[37:22]``
     - ``imm``
     - immediate
   * - ``[38]``
     - ``byte_a``
     - multiplier takes ``A[15:8]``
   * - ``[39]``
     - ``sign_a``
     - multiplier factor a is signed
   * - ``[40]``
     - ``sign_b``
     - multiplier factor b is signed
   * - ``[45:41]``
     - ``shift``
     - RDACC shift
   * - ``[46]``
     - ``mark``
     - last row: score (search pass) or emit (lane pass) the results written by this word
   * - ``[63:47]``
     -
     - reserved, written as 0 and ignored

Sequencing
~~~~~~~~~~

Each row has a row control word (target 1, index 0) with ``loop_start`` in ``[6:0]``, ``loop_end`` in
``[14:8]`` and ``end`` in ``[22:16]``, all 0 after reset. A write to target 1 at an index other than 0,
or to target 2 at an index above 7 or without the last row selected, changes nothing. At the start of a
pass every row sets ``pc = 0`` and ``n`` to the pass's count (``nx * ny`` candidates for a search pass,
``nx`` windows for a lane pass). In each step the row executes word ``pc`` and then moves on: if
``pc = loop_end`` and ``n > 1``, it sets ``n = n - 1`` and ``pc = loop_start``; otherwise, if
``pc = end``, the row stops; otherwise ``pc = pc + 1``. A row whose ``end`` lies before ``loop_end``
stops at ``end``.

A stopped row holds its result registers and accumulators, which keep their values into the next
pass. Reset clears the result registers and accumulators to 0. The local registers, the coefficients
and the context memories are not reset, and read as undefined until written.

Pass timeline
~~~~~~~~~~~~~

Cycles are counted from the first cycle of a pass (cycle 0), which lies a fixed number of cycles after
``ctl_start``. The window address generator issues window ``k`` (k = 0, 1, ...) in cycle ``k P``,
where ``P`` is 2 for a search pass and the period for a lane pass, and the window bus shows it in cycles
``5 + k P`` to ``5 + k P + P - 1``. Row ``r`` executes its ``j``-th step (j = 0, 1, ...) in cycle
``5 + r + j``. A result that row ``r-1`` writes at the end of cycle ``t`` is therefore its ``P``
operand in cycle ``t+1``.

A search pass has ``nx * ny`` candidates, in raster order: candidate ``m`` lies at
``(x0 + m mod nx, y0 + m / nx)``. Each candidate takes eight windows, window ``j`` of the candidate
at ``(cx + 8 (j mod 2), cy + 4 (j / 2))``, so that one candidate is issued every 16 cycles and the eight
windows cover its 16 x 16 block. A lane pass issues ``nx`` windows, window ``k`` at ``(x0, y0 + k)``.

The pass ends when every row has stopped and every window has been issued.

Search scoring
~~~~~~~~~~~~~~

In a search pass, each word of the last row with ``mark`` set scores a candidate: the score is
``R[0] + R[2] + R[4] + R[6]`` of the last row (16-bit wrap) as written by that word. The ``m``-th score of
the pass belongs to candidate ``m``. The tile keeps the lowest score and its candidate, and keeps the
first on a tie. At the end of the pass the tile sends one search result word. A pass with no score sends
score ``0xFFFF`` and candidate 0.

Lane records
~~~~~~~~~~~~

In a lane pass, each word of the last row with ``mark`` set emits a lane record: the eight result
registers of the last row as written by that word. A tile keeps at most eight records of a pass, and
drops the rest with status bit ``result_overflow``. At the end of the pass the tile sends its records in
order, the last with ``out_last``. A lane pass with no marked word sends nothing.

Kernels
~~~~~~~

The search kernel for ``ROWS`` = 3 runs 16 words a candidate in row 0. In step ``j`` of each candidate
row 0 executes ABSD with ``A = L[i + 8 (j mod 2)]`` and ``B`` from local register ``j``, so that it
compares the current block with the window half on the bus. Row 1 adds neighbouring results
(``P[i] + P[i+1]``), and the last row accumulates the sixteen partial sums of each candidate and scores
on the last. Since the ABSD result lands a step late, rows 1 and 2 see row 0's step ``j - 1`` in their
step ``j``: they run one word first and then loop over words 1 to 16, so that they take ``1 + 16 n``
steps. Rows between row 1 and the last row, where ``ROWS`` is larger, pass the sums on. The current
block must be loaded so that beat ``j`` holds window ``j`` of the block in bus order (see Current
block). The bench holds the exact programs.

A word with ``mark`` that writes no result register (HOLD, a multiplier word, or the word after an
ABSD) scores or emits ``R`` as it stands at the end of its cycle. A marked ABSD scores what it writes,
one cycle later, so a marked ABSD followed by a marked word gives two scores of the same value in that
cycle, in that order.

Stream input
------------

A load is a run of beats that begins with ``s_axis_tuser[2] = 1`` and ends with ``s_axis_tlast``. Every
beat of a load has the same kind.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - kind
     - beats
     - effect
   * - 0 reference window
     - 256
     - beat ``b`` is written to store word ``b``; at the end the window is broadcast to every tile
   * - 1 current block
     - 8
     - beat ``b`` is broadcast at once into every tile's row 0 local registers

A beat of a reserved kind, a beat whose kind differs from the first beat's, a ``tlast`` before the
load's count and a last counted beat without ``tlast`` are errors at that beat, and so is a beat without
start of load after a completed load. On an error the loader sets ``load_error``, drops the load and then
drops beats until the next start of load. While it drops beats it checks only starts of load, so the
beats in between are dropped without ``load_error``. A start of load in the middle of a load drops the
load under way, sets ``load_aborted`` and starts the new one. After a fab or core reset the loader drops
beats until it sees a start of load, and sets ``load_aborted`` if a fab reset cut a load.

Current block
~~~~~~~~~~~~~

Beat ``b`` of a current-block load writes local register ``2b`` of row 0 ALU ``i`` with lane ``i`` of the
beat and local register ``2b + 1`` with lane ``i + 8``, where lane ``l`` is bits ``16l+15:16l``. The
beats are written in every tile.

Reference window and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store holds one window of 256 words. A top register ``window_half`` names the half that holds the
newest complete window; it is 0 after reset. When a reference load completes, the broadcast sequencer
sends the 256 words in order to every tile, to be written into half ``1 - window_half``, and then flips
``window_half``. A pass reads the half that ``window_half`` names at its start.

Order
~~~~~

The stream is taken in order, and beats wait in the FIFO, with ``s_axis_tready`` falling once it is
full, in these cases:

- A reference beat waits while the store holds a window that has not been broadcast, or is being
  broadcast.
- A broadcast waits until no running pass reads half ``1 - window_half``.
- A current-block beat waits until no tile is running a pass, and a pass (RUN) waits until no
  current-block load is under way.

So a new load can follow a search in the stream at any time and never changes the data of a pass that
is running.

Result port
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - record
     - ``res_data`` bits
     - field
   * - search (``res_kind = 0``)
     - ``[15:0]``
     - best score over the tiles of the pass
   * -
     - ``[20:16]``, ``[29:24]``
     - candidate x and y
   * -
     - ``[47:32]``
     - candidate number in the pass
   * -
     - others
     - 0
   * - lane (``res_kind = 1``)
     - ``[16i+15:16i]``
     - ``R[i]`` of the last row

A search pass over several tiles gives one search record, sent once every tile of the pass has sent its
result: the lowest score, on a tie the lowest tile, and within a tile the first candidate. A lane pass
gives each tile's records in order, with ``res_last`` on the last of each tile's. Records of one tile's
pass leave together. Where several tiles have records waiting, a search record goes first and then the
lowest tile's. Results wait inside the block while ``res_ready`` is low, and a tile does not start a pass
while results of its previous pass are still in the tile, so the rows never stop for ``res_ready``.

AXI4-Lite
---------

The slave takes a write when both its address and data are valid, and answers one response for each.
It takes one access at a time, so a read waits for a write under way and the other way round; when a read
and a write are valid in the same ``axil_clk`` cycle, the write goes first. ``wstrb`` is taken as all
ones. An address outside the map answers SLVERR, with no effect, and reads 0.

Addresses ``0x000`` to ``0x0FF`` hold the slave's own registers, in the ``axil_clk`` domain, and ``ID``,
``SCRATCH`` and ``LINK`` always answer OKAY. Addresses ``0x100`` to ``0x1FF`` hold the core-side
registers: while the core is in reset they answer SLVERR with no effect and read 0, and otherwise OKAY.
Any other address in either range, and any address whose bits ``[1:0]`` are not 0, is outside the map.
A core-side write acts exactly once, in the first core cycle after the ``axil_clk`` edge at which it is
taken.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - register
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - R
     - ``0x4D4C4201``
   * - ``0x004``
     - ``SCRATCH``
     - RW
     - 32 bits, 0 after an AXI4-Lite reset
   * - ``0x008``
     - ``LINK``
     - R
     - ``[0]`` the core is in reset
   * - ``0x100``
     - ``STATUS``
     - R, W1C
     - ``[3:0]`` tile busy, ``[4]`` window pending (loaded or broadcasting), ``[5]`` ``window_half``,
       ``[6]`` search pending, ``[8]`` ``load_aborted``, ``[9]`` ``load_error``, ``[10]`` ``run_error``,
       ``[11]`` ``result_overflow``. Writing 1 clears a bit of ``[11:8]``, and a bit that is set in the
       cycle of that write stays set.
   * - ``0x104``
     - ``CFG_SELECT``
     - RW
     - ``[3:0]`` tile mask, ``[8:4]`` row mask, ``[13:12]`` target, ``[22:16]`` index
   * - ``0x108``
     - ``CFG_DATA_LO``
     - RW
     - low half of the word to write
   * - ``0x10C``
     - ``CFG_DATA_HI``
     - W
     - writes ``{CFG_DATA_HI, CFG_DATA_LO}`` to the index in every selected tile and row, then adds 1 to
       the index (modulo 128); reads 0
   * - ``0x110``
     - ``CFG_READ_LO``
     - R
     - reads the word at the index of the lowest selected tile and row, returns its low half, and keeps its
       high half for ``CFG_READ_HI``
   * - ``0x114``
     - ``CFG_READ_HI``
     - R
     - returns the kept high half, then adds 1 to the index
   * - ``0x120``
     - ``RUN_POSITION``
     - RW
     - ``[4:0]`` x0, ``[13:8]`` y0
   * - ``0x124``
     - ``RUN_COUNT``
     - RW
     - ``[5:0]`` nx, ``[13:8]`` ny, ``[19:16]`` lane period
   * - ``0x128``
     - ``RUN``
     - W
     - ``[3:0]`` tile mask, ``[4]`` kind (0 search, 1 lane): starts a pass on every tile of the mask
   * - ``0x12C``
     - ``LOADS``
     - R
     - ``[15:0]`` reference loads completed, ``[31:16]`` current-block loads completed (both wrap)

A write to a register marked R, or a read of one marked W, answers OKAY with no effect, and such a read
returns 0. Bits outside the listed fields are not stored and read 0. ``STATUS``, ``CFG_SELECT``,
``CFG_DATA_LO``, ``RUN_POSITION``, ``RUN_COUNT`` and ``LOADS`` read 0 after a core reset.

A tile is busy in ``STATUS`` from the start of its pass until the pass has ended and its results have
left the tile. RUN and configuration use this busy. Outside the tile the block holds three records of
each tile besides the record on the result port, so while ``res_ready`` is low a tile whose pass left
more records stays busy until the rest have left it. A search record that waits for other tiles does
not keep a tile busy.

The write response of ``CFG_DATA_HI`` comes once the word is written in every selected tile, and the read
data of ``CFG_READ_LO`` once it has been read, so configuration accesses never overtake each other.
Configuration of a tile waits while the tile is busy. Reads of targets 1 and 2 return 0. With no tile or
no row selected in ``CFG_SELECT`` (rows at ``ROWS`` and above count as unselected), ``CFG_DATA_HI``
writes nothing and ``CFG_READ_LO`` reads a word of 0. Both answer OKAY, and the index advances as usual.

The write response of ``RUN`` comes once the pass has started, or once ``run_error`` is set. A RUN taken
while a current-block load is under way is answered when the load ends, and until then the slave takes
no other access, its own registers included. A RUN to a tile that is busy, a search RUN while a search
is pending, and a RUN with an empty mask set ``run_error``. A search RUN while a search is pending
starts no tile. Otherwise the busy tiles are left alone and the others start, all in the same cycle.

Resets
------

Each reset input passes a two-flop synchronizer in its own clock domain. While a domain's synchronized
reset is asserted, its ready outputs are low, and so are the AXI4-Lite response valids. The delays
below count rising edges of the named clock after the reset pin falls, with the reset pin meeting the
synchronizer's setup at the first of them. Transfers at earlier edges may still complete, since the
logic behind the port is not yet in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - what it resets
     - ready outputs
   * - ``axil_rst_n``
     - the AXI4-Lite slave and ``SCRATCH``; the core side goes on, and an access under way is lost. A
       core-side access after the reset waits until the core has finished an access that it took
       before the reset.
     - no address or data taken, and no response offered, from the 3rd ``axil_clk`` edge on
   * - ``fab_rst_n``
     - the write side of the FIFO; the read side is flushed and the loader drops the load under way
     - no beat taken from the 3rd ``fab_clk`` edge on
   * - ``core_rst_n``
     - tiles, store, broadcast, loader, merger, core-side registers; the FIFO is flushed
     - no beat taken from the 4th ``fab_clk`` edge after the 3rd ``core_clk`` edge on; no record
       transferred from the 3rd ``core_clk`` edge on

A core reset is first passed to the ``fab_clk`` side, which drops ``s_axis_tready`` and answers. The
core logic enters reset on that answer, or after 16 core cycles if ``fab_clk`` has stopped. In the
second case ``s_axis_tready`` is held low from the core side until the ``fab_clk`` side has answered,
so no beat is taken while the loader is in reset, even when ``fab_clk`` starts again. After any reset
``s_axis_tready`` stays low until both sides are out of reset and the FIFO is empty on both sides.

During a core reset the AXI4-Lite slave keeps working: its own registers answer OKAY and core-side
registers SLVERR. A reset of one domain leaves the others working, and beats taken before a reset may
be lost. A core reset also drops records that were not sent; a record already on the port is dropped
with ``res_valid``.

In ``shift`` mode (``scan_en = 1``) every clock gate is open and ``axil_clk`` equals ``core_clk``.
