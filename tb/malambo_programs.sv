// Kernel programs as context words, stream beats and direct computations for the checks
package malambo_programs;
  import malambo_model::*;

  localparam int HALFPEL_PERIOD = 12;
  localparam int ROW_PASS_PERIOD = 12;
  localparam int COLUMN_PASS_PERIOD = 10;
  localparam int ROW_PASS_SHIFT = 2;
  localparam int COLUMN_PASS_SHIFT = 9;
  localparam int COLUMNS_PER_PASS = 4;
  localparam int SRC_ZERO = 5;

  int block_size = 16;
  int block_beat_count = BLOCK_BEATS;

  // 8x8 integer DCT basis
  localparam int DCT [8][8] = '{
    '{64, 64, 64, 64, 64, 64, 64, 64},
    '{89, 75, 50, 18, -18, -50, -75, -89},
    '{83, 36, -36, -83, -83, -36, 36, 83},
    '{75, -18, -89, -50, 50, 89, 18, -75},
    '{64, -64, -64, 64, 64, -64, -64, 64},
    '{50, -89, 18, 75, -75, -18, 89, -50},
    '{36, -83, 83, -36, -36, 83, -83, 36},
    '{18, -50, 75, -89, 89, -75, 50, -18}
  };

  // vertical half-pel taps over window rows 0 to 3
  localparam int HALFPEL_TAPS [4] = '{-1, 9, 9, -1};

  // One program: the words of every row and its control word. The words sit in fixed arrays,
  // since Verilator 5.046 loses pushes to an element of an array of queues.
  class kernel;
    logic [63:0] words [ROWS][128];
    int length [ROWS];
    logic [63:0] control [ROWS];

    function new();
      for (int r = 0; r < row_count; r++) begin
        control[r] = 64'd0;
        length[r] = 0;
      end
    endfunction

    function void add(int row, logic [63:0] word);
      words[row][length[row]] = word;
      length[row]++;
    endfunction

    function void repeat_word(int row, logic [63:0] word, int times);
      for (int k = 0; k < times; k++) add(row, word);
    endfunction

    function void set_control(int row, int loop_start, int loop_end, int end_word);
      control[row] = make_control(loop_start, loop_end, end_word);
    endfunction

    function bit same_words(int row, int other);
      if (length[row] != length[other]) return 0;
      for (int w = 0; w < length[row]; w++) begin
        if (words[row][w] != words[other][w]) return 0;
      end
      return 1;
    endfunction
  endclass

  function automatic logic [63:0] alu_word(int op, int src_a, int off_a, int src_b, int off_b);
    return make_word(op, src_a, off_a, src_b, off_b, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [63:0] hold_word();
    return 64'd0;
  endfunction

  function automatic logic [63:0] mac_word(int op, int src_a, int off_a, int lidx, bit byte_a, bit sign_a);
    return make_word(op, src_a, off_a, SRC_LOCAL, 0, lidx, 0, byte_a, sign_a, 1, 0, 0);
  endfunction

  // SAD search, one candidate every 16 cycles. Row 0 compares the window half on the bus with
  // local register j in step j, row 1 adds neighbours, the rows between pass them on and the
  // last row sums the sixteen partial results of a candidate. Rows from 1 on run one step more
  // than row 0 because the ABSD result lands a cycle late, so their loop starts at word 1.
  function automatic kernel search_kernel();
    kernel code;
    code = new();
    for (int j = 0; j < 16; j++) begin
      code.add(0, make_word(OP_ABSD, SRC_NEAR, 2 * (j % 2), SRC_LOCAL, 0, j, 0, 0, 0, 0, 0, 0));
    end
    code.set_control(0, 0, 15, 15);
    code.repeat_word(1, alu_word(OP_ADD, SRC_NEAR, 0, SRC_NEAR, 1), 17);
    code.set_control(1, 1, 16, 16);
    for (int r = 2; r < LAST_ROW; r++) begin
      code.repeat_word(r, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0), 17);
      code.set_control(r, 1, 16, 16);
    end
    code.add(LAST_ROW, hold_word());
    code.add(LAST_ROW, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0));
    for (int j = 2; j < 17; j++) begin
      code.add(LAST_ROW, make_word(OP_ADD, SRC_OWN, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, j == 16));
    end
    code.set_control(LAST_ROW, 1, 16, 16);
    return code;
  endfunction

  // Vertical four-tap half-pel filter, one output row per window. ALU i (i < 4) filters the
  // low byte of lane i and ALU i + 4 its high byte. Both see window rows 0 and 1 through
  // offsets 0 and 4 of the row before the last, then rows 2 and 3, and the coefficients that
  // belong to the other byte are 0. The result is the half-row between window rows 1 and 2.
  function automatic kernel halfpel_kernel();
    kernel code;
    code = new();
    code.add(0, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0));
    code.repeat_word(0, hold_word(), 3);
    code.add(0, alu_word(OP_PASS, SRC_NEAR, 2, SRC_NEAR, 0));
    code.repeat_word(0, hold_word(), 7);
    code.set_control(0, 0, 11, 11);
    for (int r = 1; r < LAST_ROW; r++) begin
      code.repeat_word(r, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0), 12);
      code.set_control(r, 0, 11, 11);
    end
    for (int k = 0; k < alu_count; k++) begin
      code.add(LAST_ROW, mac_word(k == 0 ? OP_MUL : OP_MAC, SRC_NEAR, 4 * (k % 2), k, (k / 2) % 2, 0));
    end
    code.repeat_word(LAST_ROW, hold_word(), 2);
    code.add(LAST_ROW, make_word(OP_RDACC, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, 4, 0));
    code.add(LAST_ROW, make_word(OP_CLIP, SRC_OWN, 0, SRC_IMM, 0, 0, 255, 0, 0, 0, 0, 1));
    code.set_control(LAST_ROW, 0, 11, 11);
    return code;
  endfunction

  function automatic int halfpel_coefficient(int alu, int index);
    if (alu < 4) begin
      case (index)
        0: return HALFPEL_TAPS[0];
        1: return HALFPEL_TAPS[1];
        4: return HALFPEL_TAPS[2];
        5: return HALFPEL_TAPS[3];
        default: return 0;
      endcase
    end
    case (index)
      2: return HALFPEL_TAPS[1];
      3: return HALFPEL_TAPS[0];
      6: return HALFPEL_TAPS[3];
      7: return HALFPEL_TAPS[2];
      default: return 0;
    endcase
  endfunction

  // Transform row pass: one input row per window, ALU u multiplies pixel k (lane k/2, byte k%2)
  // by coefficient k, which is DCT[u][k]. The pixels are unsigned.
  function automatic kernel row_pass_kernel();
    kernel code;
    code = new();
    code.add(0, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0));
    code.repeat_word(0, hold_word(), 11);
    code.set_control(0, 0, 11, 11);
    for (int r = 1; r < LAST_ROW; r++) begin
      code.repeat_word(r, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0), 12);
      code.set_control(r, 0, 11, 11);
    end
    for (int k = 0; k < alu_count; k++) begin
      code.add(LAST_ROW, mac_word(k == 0 ? OP_MUL : OP_MAC, SRC_BROADCAST, k / 2, k, k % 2, 0));
    end
    code.repeat_word(LAST_ROW, hold_word(), 2);
    code.add(LAST_ROW, make_word(OP_RDACC, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, ROW_PASS_SHIFT, 1));
    code.add(LAST_ROW, hold_word());
    code.set_control(LAST_ROW, 0, 11, 11);
    return code;
  endfunction

  // Transform column pass over four columns: column u is read from windows 2v (lanes 0 to 7
  // hold its eight 16-bit inputs), and every input takes a MAC on its low byte (unsigned) and a
  // MACH on its high byte (signed). Sixteen products and the RDACC need more than one window,
  // so row 0 and the last row run straight through two windows a column.
  function automatic kernel column_pass_kernel();
    kernel code;
    int length;
    code = new();
    length = 2 * COLUMN_PASS_PERIOD * COLUMNS_PER_PASS;
    for (int v = 0; v < COLUMNS_PER_PASS; v++) begin
      code.add(0, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0));
      code.repeat_word(0, hold_word(), 2 * COLUMN_PASS_PERIOD - 1);
      for (int r = 0; r < alu_count; r++) begin
        code.add(LAST_ROW, mac_word(r == 0 ? OP_MUL : OP_MAC, SRC_BROADCAST, r, r, 0, 0));
        code.add(LAST_ROW, mac_word(OP_MACH, SRC_BROADCAST, r, r, 1, 1));
      end
      code.repeat_word(LAST_ROW, hold_word(), 2);
      code.add(LAST_ROW, make_word(OP_RDACC, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, COLUMN_PASS_SHIFT, 1));
      code.repeat_word(LAST_ROW, hold_word(), 2 * COLUMN_PASS_PERIOD - 19);
    end
    code.set_control(0, 0, 127, length - 1);
    code.set_control(LAST_ROW, 0, 127, length - 1);
    for (int r = 1; r < LAST_ROW; r++) begin
      code.repeat_word(r, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0), COLUMN_PASS_PERIOD);
      code.set_control(r, 0, COLUMN_PASS_PERIOD - 1, COLUMN_PASS_PERIOD - 1);
    end
    return code;
  endfunction

  // Lane pass of one window that shows what the rows hold from before it: the last row's
  // results, its accumulators, then the results of every other row from the last but one down
  // to row 0, each as one record. Row r passes its neighbour on from step LAST_ROW - r + 2, so
  // that the last row sees every held row in turn. No row reads the window bus.
  function automatic kernel state_kernel();
    kernel code;
    code = new();
    code.repeat_word(0, hold_word(), ROWS + 1);
    for (int r = 1; r < LAST_ROW; r++) begin
      code.repeat_word(r, hold_word(), LAST_ROW - r + 2);
      code.repeat_word(r, alu_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0), r);
    end
    code.add(LAST_ROW, make_word(OP_PASS, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, 0, 1));
    code.add(LAST_ROW, make_word(OP_RDACC, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, 0, 1));
    for (int k = 0; k < LAST_ROW; k++) code.add(LAST_ROW, make_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, 1));
    for (int r = 0; r < row_count; r++) code.set_control(r, 0, 127, ROWS);
    return code;
  endfunction

  // rows before the last that only hold
  function automatic void idle_rows(kernel code);
    for (int r = 0; r < LAST_ROW; r++) begin
      code.add(r, hold_word());
      code.set_control(r, 0, 127, 0);
    end
  endfunction

  // Last row: a marked ABSD of an immediate and the marked HOLD after it, which sample the ABSD
  // result twice in one cycle, then two marked subtractions. The four samples fall, so a search
  // pass scores candidates 0 and 1 alike and candidate 3 lowest. Marked PASS words of 0, 1 and so
  // on go ahead of the ABSD, so that in a lane pass its two samples land in records
  // earlier_marks and earlier_marks + 1.
  function automatic kernel double_mark_kernel(int value, int earlier_marks);
    kernel code;
    code = new();
    idle_rows(code);
    for (int k = 0; k < earlier_marks; k++) code.add(LAST_ROW, make_word(OP_PASS, SRC_IMM, 0, SRC_IMM, 0, 0, k, 0, 0, 0, 0, 1));
    code.add(LAST_ROW, make_word(OP_ABSD, SRC_IMM, 0, SRC_ZERO, 0, 0, value, 0, 0, 0, 0, 1));
    code.add(LAST_ROW, make_word(OP_HOLD, SRC_OWN, 0, SRC_OWN, 0, 0, 0, 0, 0, 0, 0, 1));
    code.add(LAST_ROW, make_word(OP_SUB, SRC_OWN, 0, SRC_IMM, 0, 0, 1, 0, 0, 0, 0, 1));
    code.add(LAST_ROW, make_word(OP_SUB, SRC_OWN, 0, SRC_IMM, 0, 0, 3, 0, 0, 0, 0, 1));
    code.set_control(LAST_ROW, 0, 127, earlier_marks + 3);
    return code;
  endfunction

  // Row 0 clips window lanes, negative ones among them, against a high and a low bound, two
  // steps a window; the other rows pass the results on and the last row emits each step.
  function automatic kernel clip_kernel();
    kernel code;
    code = new();
    code.add(0, make_word(OP_CLIP, SRC_NEAR, 0, SRC_IMM, 0, 0, 16'h7FFF, 0, 0, 0, 0, 0));
    code.add(0, make_word(OP_CLIP, SRC_NEAR, 1, SRC_IMM, 0, 0, 16'h2000, 0, 0, 0, 0, 0));
    for (int r = 1; r <= LAST_ROW; r++) begin
      code.repeat_word(r, make_word(OP_PASS, SRC_NEAR, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, r == LAST_ROW), 2);
    end
    for (int r = 0; r < row_count; r++) code.set_control(r, 0, 1, 1);
    return code;
  endfunction

  // Last row: one marked PASS of each coefficient, so record k holds coefficient k of every ALU
  function automatic kernel coefficient_kernel();
    kernel code;
    code = new();
    idle_rows(code);
    for (int k = 0; k < 8; k++) code.add(LAST_ROW, make_word(OP_PASS, SRC_LOCAL, 0, SRC_LOCAL, 0, k, 0, 0, 0, 0, 0, 1));
    code.set_control(LAST_ROW, 0, 127, 7);
    return code;
  endfunction

  // coefficient word k: coefficient k of ALU i in byte i
  function automatic logic [63:0] halfpel_coefficient_word(int index);
    logic [63:0] word;
    for (int i = 0; i < alu_count; i++) word[8 * i +: 8] = 8'(halfpel_coefficient(i, index));
    return word;
  endfunction

  function automatic logic [63:0] transform_coefficient_word(int index);
    logic [63:0] word;
    for (int i = 0; i < alu_count; i++) word[8 * i +: 8] = 8'(DCT[i][index]);
    return word;
  endfunction

  // Random program for the ALU checks. Row 0 keeps one window per loop body, so that it reads
  // the bus only while the pass shows a window. Operands come mostly from the previous row, so
  // that every row shows in the records.
  function automatic int random_source();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) return SRC_NEAR;
    if (pick < 55) return SRC_BROADCAST;
    if (pick < 70) return SRC_OWN;
    if (pick < 82) return SRC_IMM;
    if (pick < 95) return SRC_LOCAL;
    return $urandom_range(5, 7);
  endfunction

  function automatic int random_op(int row);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 6) return (row == LAST_ROW) ? OP_HOLD : $urandom_range(8, 15);
    if (pick < 10) return (row == LAST_ROW) ? $urandom_range(12, 15) : OP_HOLD;
    if (row == LAST_ROW && pick < 45) return $urandom_range(OP_MUL, OP_RDACC);
    return $urandom_range(OP_PASS, OP_CLIP);
  endfunction

  function automatic kernel random_kernel(int period, int marks_per_window, int seed_value);
    kernel code;
    int loop_start;
    int loop_end;
    int end_word;
    code = new();
    void'($urandom(seed_value));
    for (int r = 0; r < row_count; r++) begin
      int length;
      int marked;
      if (r == 0) begin
        loop_start = 0;
        loop_end = period - 1;
        end_word = period - 1;
      end
      else begin
        loop_start = $urandom_range(0, 2);
        loop_end = loop_start + period - 1;
        end_word = loop_end + $urandom_range(0, 3);
        if (r == 2 && loop_end > loop_start && $urandom_range(0, 3) == 0) end_word = loop_end - 1;
      end
      length = (end_word > loop_end ? end_word : loop_end) + 1;
      marked = 0;
      for (int w = 0; w < length; w++) begin
        logic [63:0] word;
        int op;
        word = {$urandom(), $urandom()};
        word[63:46] = 18'd0;
        op = random_op(r);
        word[3:0] = 4'(op);
        word[6:4] = 3'(random_source());
        word[13:11] = 3'(random_source());
        if (r == LAST_ROW && w >= loop_start && w <= loop_end && marked < marks_per_window && $urandom_range(0, 1) == 0) begin
          if ((op >= OP_PASS && op <= OP_CLIP && op != OP_ABSD) || op == OP_RDACC) begin
            word[46] = 1;
            marked++;
          end
        end
        code.add(r, word);
      end
      code.set_control(r, loop_start, loop_end, end_word);
      // a last-row PASS from the previous row writes and can always carry a mark
      if (r == LAST_ROW && marked < marks_per_window) begin
        code.words[r][loop_end] = make_word(OP_PASS, SRC_NEAR, $urandom_range(0, 7), SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, 1);
      end
    end

    // A marked word or a multiplier word must not follow an ABSD, where the specification
    // gives no result, so such an ABSD becomes a shift. The first word of the loop body also
    // follows the last one.
    for (int w = 0; w < code.length[LAST_ROW]; w++) begin
      int op;
      op = int'(code.words[LAST_ROW][w][3:0]);
      if (code.words[LAST_ROW][w][46] || (op >= OP_MUL && op <= OP_RDACC)) begin
        if (w > 0 && code.words[LAST_ROW][w - 1][3:0] == 4'(OP_ABSD)) code.words[LAST_ROW][w - 1][3:0] = 4'(OP_SHRA);
        if (w == loop_start && code.words[LAST_ROW][loop_end][3:0] == 4'(OP_ABSD)) code.words[LAST_ROW][loop_end][3:0] = 4'(OP_SHRA);
      end
    end
    return code;
  endfunction

  // Stream beats
  typedef struct packed {
    logic [255:0] data;
    logic [2:0]   user;
    logic         last;
  } beat_t;

  // Pixels of a reference window, 32 x 64 for each tile, held by handle so that no copy is made
  class window_image;
    logic [7:0] pixel [TILES][64][32];

    function new();
      fill_random();
    endfunction

    function void fill_random();
      for (int t = 0; t < tile_count; t++) begin
        for (int y = 0; y < frame_height; y++) begin
          for (int x = 0; x < frame_width; x++) pixel[t][y][x] = 8'($urandom());
        end
      end
    endfunction

    function logic [7:0] at(int tile, int x, int y);
      return pixel[tile][y & 63][x & 31];
    endfunction

    function void set(int tile, int x, int y, logic [7:0] value);
      pixel[tile][y & 63][x & 31] = value;
    endfunction

    // word w is row w[5:0] of tile w[7:6]
    beat_t beats [$];

    function void make_beats();
      beats.delete();
      for (int w = 0; w < 4 * frame_height; w++) begin
        beat_t beat;
        for (int x = 0; x < frame_width; x++) beat.data[8 * x +: 8] = pixel[w / frame_height][w % frame_height][x];
        beat.user = {w == 0, 2'(KIND_REFERENCE)};
        beat.last = (w == REFERENCE_BEATS - 1);
        beats.push_back(beat);
      end
    endfunction
  endclass

  // A 16 x 16 current block
  class block_image;
    logic [7:0] pixel [16][16];

    function new();
      for (int y = 0; y < block_size; y++) begin
        for (int x = 0; x < block_size; x++) pixel[y][x] = 8'($urandom());
      end
    endfunction

    // the block as it stands at a candidate position of a window, so that its score is 0
    function void copy_from(window_image window, int tile, int cx, int cy);
      for (int y = 0; y < block_size; y++) begin
        for (int x = 0; x < block_size; x++) pixel[y][x] = window.at(tile, cx + x, cy + y);
      end
    endfunction

    // beat j is window j of the block in bus order
    beat_t beats [$];

    function void make_beats();
      beats.delete();
      for (int j = 0; j < block_beat_count; j++) begin
        beat_t beat;
        for (int l = 0; l < lane_count; l++) begin
          int row;
          int column;
          row = 4 * (j / 2) + l / 4;
          column = 8 * (j % 2) + 2 * (l % 4);
          beat.data[16 * l +: 16] = {pixel[row][column + 1], pixel[row][column]};
        end
        beat.user = {j == 0, 2'(KIND_BLOCK)};
        beat.last = (j == BLOCK_BEATS - 1);
        beats.push_back(beat);
      end
    endfunction
  endclass

  // An 8 x 8 matrix of the transform
  class matrix;
    int value [8][8];
  endclass

  // Direct computations
  function automatic int direct_sad(window_image window, int tile, block_image block, int cx, int cy);
    int sum;
    sum = 0;
    for (int y = 0; y < block_size; y++) begin
      for (int x = 0; x < block_size; x++) begin
        int difference;
        difference = int'(window.at(tile, cx + x, cy + y)) - int'(block.pixel[y][x]);
        sum += (difference < 0) ? -difference : difference;
      end
    end
    return sum;
  endfunction

  // best candidate by brute force, the first one on a tie
  function automatic void direct_search(window_image window, int tile, block_image block, int x0, int y0,
                                        int nx, int ny, output int score, output int candidate);
    score = -1;
    candidate = 0;
    for (int m = 0; m < nx * ny; m++) begin
      int sad;
      sad = direct_sad(window, tile, block, x0 + m % nx, y0 + m / nx);
      if (score < 0 || sad < score) begin
        score = sad;
        candidate = m;
      end
    end
  endfunction

  function automatic logic [127:0] search_data(int score, int candidate, int x0, int y0, int nx);
    logic [127:0] data;
    data = 128'd0;
    data[15:0] = 16'(score);
    data[20:16] = 5'(x0 + candidate % nx);
    data[29:24] = 6'(y0 + candidate / nx);
    data[47:32] = 16'(candidate);
    return data;
  endfunction

  function automatic int clip_pixel(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  // half-pel row between rows wy + 1 and wy + 2, in the lane order of the kernel
  function automatic logic [127:0] direct_halfpel(window_image window, int tile, int x0, int wy);
    logic [127:0] data;
    for (int i = 0; i < alu_count; i++) begin
      int x;
      int sum;
      x = (i < 4) ? x0 + 2 * i : x0 + 2 * (i - 4) + 1;
      sum = 0;
      for (int k = 0; k < 4; k++) sum += HALFPEL_TAPS[k] * int'(window.at(tile, x, wy + k));
      data[16 * i +: 16] = 16'(clip_pixel((sum + 8) >>> 4));
    end
    return data;
  endfunction

  function automatic int round_saturate(longint sum, int shift);
    longint value;
    value = sum;
    if (shift > 0) value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return int'(value);
  endfunction

  // row pass of the 8 x 8 block at (x0, y0): value[r][u]
  function automatic matrix direct_row_pass(window_image window, int tile, int x0, int y0);
    matrix result;
    result = new();
    for (int r = 0; r < alu_count; r++) begin
      for (int u = 0; u < alu_count; u++) begin
        longint sum;
        sum = 0;
        for (int k = 0; k < alu_count; k++) sum += longint'(DCT[u][k]) * longint'(window.at(tile, x0 + k, y0 + r));
        result.value[r][u] = round_saturate(sum, ROW_PASS_SHIFT);
      end
    end
    return result;
  endfunction

  // column pass: value[w][u] from intermediate[r][u], and the largest sum on the way
  function automatic matrix direct_column_pass(matrix intermediate, output longint peak);
    matrix result;
    result = new();
    peak = 0;
    for (int u = 0; u < alu_count; u++) begin
      for (int w = 0; w < alu_count; w++) begin
        longint sum;
        sum = 0;
        for (int r = 0; r < alu_count; r++) sum += longint'(DCT[w][r]) * longint'(intermediate.value[r][u]);
        if (sum > peak) peak = sum;
        result.value[w][u] = round_saturate(sum, COLUMN_PASS_SHIFT);
      end
    end
    return result;
  endfunction

  // Column u of the intermediate sits in rows 2u and 2u + 1 (u mod 4) of its pass, values 0 to 3
  // in the first row and 4 to 7 in the second, with the low byte at the even pixel
  function automatic void column_layout(matrix intermediate, window_image window, int tile, int x0, int y0);
    for (int u = 0; u < alu_count; u++) begin
      int row;
      row = y0 + 8 * (u / COLUMNS_PER_PASS) + 2 * (u % COLUMNS_PER_PASS);
      for (int r = 0; r < alu_count; r++) begin
        logic [15:0] value;
        value = 16'(intermediate.value[r][u]);
        window.set(tile, x0 + 2 * (r % 4), row + r / 4, value[7:0]);
        window.set(tile, x0 + 2 * (r % 4) + 1, row + r / 4, value[15:8]);
      end
    end
  endfunction

endpackage
