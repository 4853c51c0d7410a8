// Reference model of malambo_top, bit exact at the ports and in the order of results
package malambo_model;

  // ROWS cannot be read from the design, so the model assumes the RTL default of three rows
  localparam int TILES = 4;
  localparam int ROWS = 3;
  localparam int LAST_ROW = ROWS - 1;
  localparam int ALUS = 8;

  // Loop bounds are variables so that Verilator keeps the loops instead of unrolling them
  int tile_count = TILES;
  int row_count = ROWS;
  int alu_count = ALUS;
  int lane_count = 16;
  int frame_width = 32;
  int frame_height = 64;
  int context_words = 128;
  int coefficient_count = 8;
  int local_count = 16;

  // operations
  localparam int OP_HOLD = 0;
  localparam int OP_PASS = 1;
  localparam int OP_ADD = 2;
  localparam int OP_SUB = 3;
  localparam int OP_ABSD = 4;
  localparam int OP_SHL = 5;
  localparam int OP_SHRA = 6;
  localparam int OP_CLIP = 7;
  localparam int OP_MUL = 8;
  localparam int OP_MAC = 9;
  localparam int OP_MACH = 10;
  localparam int OP_RDACC = 11;

  // operand sources
  localparam int SRC_NEAR = 0;
  localparam int SRC_BROADCAST = 1;
  localparam int SRC_OWN = 2;
  localparam int SRC_IMM = 3;
  localparam int SRC_LOCAL = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_LINK = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_CFG_SELECT = 12'h104;
  localparam logic [11:0] REG_CFG_DATA_LO = 12'h108;
  localparam logic [11:0] REG_CFG_DATA_HI = 12'h10C;
  localparam logic [11:0] REG_CFG_READ_LO = 12'h110;
  localparam logic [11:0] REG_CFG_READ_HI = 12'h114;
  localparam logic [11:0] REG_RUN_POSITION = 12'h120;
  localparam logic [11:0] REG_RUN_COUNT = 12'h124;
  localparam logic [11:0] REG_RUN = 12'h128;
  localparam logic [11:0] REG_LOADS = 12'h12C;

  localparam logic [31:0] ID_VALUE = 32'h4D4C4201;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // STATUS bits
  localparam int STATUS_PENDING_WINDOW = 4;
  localparam int STATUS_WINDOW_HALF = 5;
  localparam int STATUS_PENDING_SEARCH = 6;
  localparam int STATUS_LOAD_ABORTED = 8;
  localparam int STATUS_LOAD_ERROR = 9;
  localparam int STATUS_RUN_ERROR = 10;
  localparam int STATUS_RESULT_OVERFLOW = 11;

  // stream beat kinds
  localparam int KIND_REFERENCE = 0;
  localparam int KIND_BLOCK = 1;
  localparam int REFERENCE_BEATS = 256;
  localparam int BLOCK_BEATS = 8;

  localparam int LANE_RECORDS_KEPT = 8;

  typedef struct packed {
    logic         kind;
    logic [1:0]   tile;
    logic         last;
    logic [127:0] data;
  } record_t;

  // context word fields
  function automatic int field_op(logic [63:0] word);
    return int'(word[3:0]);
  endfunction

  function automatic int field_src_a(logic [63:0] word);
    return int'(word[6:4]);
  endfunction

  function automatic int field_off_a(logic [63:0] word);
    return int'(word[10:7]);
  endfunction

  function automatic int field_src_b(logic [63:0] word);
    return int'(word[13:11]);
  endfunction

  function automatic int field_off_b(logic [63:0] word);
    return int'(word[17:14]);
  endfunction

  function automatic int field_lidx(logic [63:0] word);
    return int'(word[21:18]);
  endfunction

  function automatic logic [15:0] field_imm(logic [63:0] word);
    return word[37:22];
  endfunction

  function automatic int field_shift(logic [63:0] word);
    return int'(word[45:41]);
  endfunction

  function automatic logic [63:0] make_word(int op, int src_a, int off_a, int src_b, int off_b,
                                            int lidx, int imm, bit byte_a, bit sign_a, bit sign_b,
                                            int shift, bit mark);
    logic [63:0] word;
    word = 64'd0;
    word[3:0] = 4'(op);
    word[6:4] = 3'(src_a);
    word[10:7] = 4'(off_a);
    word[13:11] = 3'(src_b);
    word[17:14] = 4'(off_b);
    word[21:18] = 4'(lidx);
    word[37:22] = 16'(imm);
    word[38] = byte_a;
    word[39] = sign_a;
    word[40] = sign_b;
    word[45:41] = 5'(shift);
    word[46] = mark;
    return word;
  endfunction

  function automatic logic [63:0] make_control(int loop_start, int loop_end, int end_word);
    logic [63:0] word;
    word = 64'd0;
    word[6:0] = 7'(loop_start);
    word[14:8] = 7'(loop_end);
    word[22:16] = 7'(end_word);
    return word;
  endfunction

  // ALU arithmetic
  function automatic logic [15:0] absolute_difference(logic [15:0] a, logic [15:0] b);
    int high;
    int low;
    high = int'(a[15:8]) - int'(b[15:8]);
    low = int'(a[7:0]) - int'(b[7:0]);
    if (high < 0) high = -high;
    if (low < 0) low = -low;
    return 16'(high + low);
  endfunction

  function automatic logic [15:0] clip(logic [15:0] a, logic [15:0] b);
    if ($signed(a) < 0) return 16'd0;
    if ($signed(a) > $signed(b)) return b;
    return a;
  endfunction

  function automatic logic [31:0] product(logic [15:0] a, logic [15:0] b, bit byte_a, bit sign_a,
                                          bit sign_b);
    logic [7:0] factor_a;
    logic [7:0] factor_b;
    longint value_a;
    longint value_b;
    factor_a = byte_a ? a[15:8] : a[7:0];
    factor_b = b[7:0];
    value_a = sign_a ? longint'($signed(factor_a)) : longint'(factor_a);
    value_b = sign_b ? longint'($signed(factor_b)) : longint'(factor_b);
    return 32'(value_a * value_b);
  endfunction

  // sat16(round(ACC, s)), with the rounding done in 64 bits so that it never overflows
  function automatic logic [15:0] read_accumulator(logic [31:0] accumulator, int shift);
    longint value;
    value = longint'($signed(accumulator));
    if (shift > 0) value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic logic [15:0] sign_extend_byte(logic [7:0] value);
    return {{8{value[7]}}, value};
  endfunction

  // One tile: frame-buffer halves as pixels, row state and the pass timeline
  class tile_model;
    int id;

    logic [7:0] frame [2][64][32];
    bit frame_known [2];
    logic [63:0] context_memory [ROWS][128];
    bit context_known [ROWS][128];
    int loop_start [ROWS];
    int loop_end [ROWS];
    int end_word [ROWS];
    logic [7:0] coefficient [ALUS][8];
    bit coefficient_known [8];
    logic [15:0] local_register [ALUS][16];
    bit local_known [16];
    logic [15:0] result [ROWS][ALUS];
    logic [31:0] accumulator [ALUS];

    // outputs of the last pass
    record_t records [$];
    logic [127:0] search_word;
    int best_score;
    int scores;
    int marks;
    bit overflow;
    int cycles;
    string fault;

    // working state of a pass
    logic [15:0] bus [16];
    bit bus_valid;

    function new(int tile_id);
      id = tile_id;
      frame_known[0] = 0;
      frame_known[1] = 0;
      for (int r = 0; r < row_count; r++) begin
        for (int w = 0; w < context_words; w++) begin
          context_known[r][w] = 0;
          context_memory[r][w] = 64'd0;
        end
      end
      for (int y = 0; y < frame_height; y++) begin
        for (int x = 0; x < frame_width; x++) begin
          frame[0][y][x] = 8'd0;
          frame[1][y][x] = 8'd0;
        end
      end
      for (int i = 0; i < alu_count; i++) begin
        for (int k = 0; k < coefficient_count; k++) coefficient[i][k] = 8'd0;
        for (int k = 0; k < local_count; k++) local_register[i][k] = 16'd0;
      end
      for (int k = 0; k < coefficient_count; k++) coefficient_known[k] = 0;
      for (int k = 0; k < local_count; k++) local_known[k] = 0;
      fault = "";
      reset();
    endfunction

    // core reset: control state and result registers, never the storage
    function void reset();
      for (int r = 0; r < row_count; r++) begin
        loop_start[r] = 0;
        loop_end[r] = 0;
        end_word[r] = 0;
        for (int i = 0; i < alu_count; i++) result[r][i] = 16'd0;
      end
      for (int i = 0; i < alu_count; i++) accumulator[i] = 32'd0;
      records.delete();
    endfunction

    function logic [7:0] pixel(int half, int x, int y);
      return frame[half][y & 63][x & 31];
    endfunction

    // lane l of the window at (wx, wy) holds row wy + l/4, pixels wx + 2(l mod 4) and the next
    function void load_bus(int half, int wx, int wy);
      for (int l = 0; l < lane_count; l++) begin
        bus[l] = {pixel(half, wx + 2 * (l % 4) + 1, wy + l / 4), pixel(half, wx + 2 * (l % 4), wy + l / 4)};
      end
    endfunction

    function void note(string text);
      if (fault == "") fault = text;
    endfunction

    function logic [15:0] operand(int row, int alu, int source, int offset, int lidx, logic [63:0] word,
                                  logic [15:0] held [ROWS][ALUS]);
      if (row == 0) begin
        case (source)
          SRC_NEAR: begin
            if (!bus_valid) note($sformatf("tile %0d row 0 reads the window bus outside the pass", id));
            return bus[(alu + 8 * ((offset >> 1) & 1) + (offset & 1)) % 16];
          end
          SRC_OWN: return held[0][alu];
          SRC_IMM: return field_imm(word);
          SRC_LOCAL: begin
            if (!local_known[lidx]) note($sformatf("tile %0d reads local register %0d before it is loaded", id, lidx));
            return local_register[alu][lidx];
          end
          default: return 16'd0;
        endcase
      end
      case (source)
        SRC_NEAR: return held[row - 1][(alu + (offset & 7)) % 8];
        SRC_BROADCAST: return held[row - 1][offset & 7];
        SRC_OWN: return held[row][alu];
        SRC_IMM: return field_imm(word);
        SRC_LOCAL: begin
          if (row != LAST_ROW) return 16'd0;
          if (!coefficient_known[lidx & 7]) note($sformatf("tile %0d reads coefficient %0d before it is written", id, lidx & 7));
          return sign_extend_byte(coefficient[alu][lidx & 7]);
        end
        default: return 16'd0;
      endcase
    endfunction

    // Runs one pass from its cycle 0 and leaves its records, its search word and its length.
    // Counts and the period arrive decoded (a field of 0 already turned into 64 or 16).
    function void run_pass(bit lane, int half, int x0, int y0, int nx, int ny, int period);
      int count;
      int window_period;
      int windows;
      int pc [ROWS];
      int remaining [ROWS];
      bit done [ROWS];
      bit previous_absd [ROWS];
      logic [15:0] held [ROWS][ALUS];
      bit write_now [ROWS];
      logic [15:0] write_value [ROWS][ALUS];
      // ABSD results issued in a cycle land at the end of the next one
      bit absd_issue [ROWS];
      bit absd_issue_mark [ROWS];
      logic [15:0] absd_issue_value [ROWS][ALUS];
      bit absd_land [ROWS];
      bit absd_land_mark [ROWS];
      logic [15:0] absd_land_value [ROWS][ALUS];
      // multiplier results land two cycles after issue, kept by landing cycle mod 4
      bit mac_due [4];
      int mac_op [4];
      logic [31:0] mac_product [4][ALUS];
      int best_candidate;
      int t;

      count = lane ? nx : nx * ny;
      window_period = lane ? period : 2;
      windows = lane ? count : 8 * count;
      records.delete();
      overflow = 0;
      scores = 0;
      marks = 0;
      best_score = -1;
      best_candidate = 0;
      if (!frame_known[half]) note($sformatf("tile %0d runs a pass on half %0d before it is loaded", id, half));
      for (int r = 0; r < row_count; r++) begin
        pc[r] = 0;
        remaining[r] = count;
        done[r] = 0;
        previous_absd[r] = 0;
        absd_land[r] = 0;
        absd_land_mark[r] = 0;
      end
      foreach (mac_due[s]) mac_due[s] = 0;

      for (t = 0; t < 1000000; t++) begin
        int mark_count;
        bit all_done;
        bit pending;

        // window on the bus
        bus_valid = 0;
        if (t >= 5 && (t - 5) / window_period < windows) begin
          int k;
          int wx;
          int wy;
          k = (t - 5) / window_period;
          if (lane) begin
            wx = x0;
            wy = y0 + k;
          end
          else begin
            wx = x0 + (k / 8) % nx + 8 * ((k % 8) % 2);
            wy = y0 + (k / 8) / nx + 4 * ((k % 8) / 2);
          end
          load_bus(half, wx, wy);
          bus_valid = 1;
        end

        // every row executes one word, from the registers as they stand at the start of the cycle
        held = result;
        mark_count = 0;
        for (int r = 0; r < row_count; r++) begin
          logic [63:0] word;
          int op;
          bit suppressed;
          write_now[r] = 0;
          absd_issue[r] = 0;
          absd_issue_mark[r] = 0;
          if (done[r] || t < 5 + r) begin
            previous_absd[r] = 0;
            continue;
          end
          if (!context_known[r][pc[r]]) note($sformatf("tile %0d row %0d executes word %0d before it is written", id, r, pc[r]));
          word = context_memory[r][pc[r]];
          op = field_op(word);
          if (op >= 12 || (r != LAST_ROW && op >= OP_MUL)) op = OP_HOLD;
          // The word after an ABSD writes no result unless it is an ABSD too. The model lets a
          // multiplier word there still update ACC, a case that the specification leaves open.
          suppressed = previous_absd[r] && op != OP_ABSD;
          for (int i = 0; i < alu_count; i++) begin
            logic [15:0] a;
            logic [15:0] b;
            a = 16'd0;
            b = 16'd0;
            if (op != OP_HOLD && op != OP_RDACC) a = operand(r, i, field_src_a(word), field_off_a(word), field_lidx(word), word, held);
            if (op != OP_HOLD && op != OP_RDACC && op != OP_PASS) b = operand(r, i, field_src_b(word), field_off_b(word), field_lidx(word), word, held);
            write_value[r][i] = held[r][i];
            case (op)
              OP_PASS: write_value[r][i] = a;
              OP_ADD: write_value[r][i] = a + b;
              OP_SUB: write_value[r][i] = a - b;
              OP_SHL: write_value[r][i] = a << b[3:0];
              OP_SHRA: write_value[r][i] = $signed(a) >>> b[3:0];
              OP_CLIP: write_value[r][i] = clip(a, b);
              OP_ABSD: absd_issue_value[r][i] = absolute_difference(a, b);
              OP_MUL, OP_MAC, OP_MACH: mac_product[(t + 2) % 4][i] = product(a, b, word[38], word[39], word[40]);
              OP_RDACC: write_value[r][i] = read_accumulator(accumulator[i], field_shift(word));
              default: ;
            endcase
          end
          case (op)
            OP_ABSD: begin
              absd_issue[r] = 1;
              absd_issue_mark[r] = (r == LAST_ROW) && word[46];
            end
            OP_MUL, OP_MAC, OP_MACH: begin
              mac_due[(t + 2) % 4] = 1;
              mac_op[(t + 2) % 4] = op;
            end
            OP_HOLD: ;
            default: write_now[r] = !suppressed;
          endcase
          // a marked word after an ABSD samples the ABSD's result, in the same cycle as the ABSD's own mark
          if (r == LAST_ROW && word[46] && op != OP_ABSD) mark_count++;
          previous_absd[r] = (op == OP_ABSD);

          // sequencing
          if (pc[r] == loop_end[r] && remaining[r] > 1) begin
            remaining[r] = remaining[r] - 1;
            pc[r] = loop_start[r];
          end
          else if (pc[r] == end_word[r]) begin
            done[r] = 1;
          end
          else begin
            pc[r] = (pc[r] + 1) % 128;
          end
        end

        // end of the cycle; an ABSD lands even when its row has stopped after it
        for (int r = 0; r < row_count; r++) begin
          if (absd_land[r]) begin
            for (int i = 0; i < alu_count; i++) result[r][i] = absd_land_value[r][i];
            if (absd_land_mark[r]) mark_count++;
          end
          if (write_now[r]) begin
            for (int i = 0; i < alu_count; i++) result[r][i] = write_value[r][i];
          end
          absd_land[r] = absd_issue[r];
          absd_land_mark[r] = absd_issue_mark[r];
          absd_land_value[r] = absd_issue_value[r];
        end
        if (mac_due[t % 4]) begin
          for (int i = 0; i < alu_count; i++) begin
            case (mac_op[t % 4])
              OP_MUL: accumulator[i] = mac_product[t % 4][i];
              OP_MAC: accumulator[i] = accumulator[i] + mac_product[t % 4][i];
              default: accumulator[i] = accumulator[i] + (mac_product[t % 4][i] << 8);
            endcase
          end
          mac_due[t % 4] = 0;
        end
        for (int m = 0; m < mark_count; m++) begin
          marks++;
          if (lane) begin
            if (records.size() < LANE_RECORDS_KEPT) begin
              record_t record;
              record.kind = 1;
              record.tile = 2'(id);
              record.last = 0;
              for (int i = 0; i < alu_count; i++) record.data[16 * i +: 16] = result[LAST_ROW][i];
              records.push_back(record);
            end
            else begin
              overflow = 1;
            end
          end
          else begin
            int score;
            score = int'(16'(result[LAST_ROW][0] + result[LAST_ROW][2] + result[LAST_ROW][4] + result[LAST_ROW][6]));
            if (best_score < 0 || score < best_score) begin
              best_score = score;
              best_candidate = scores;
            end
            scores++;
          end
        end

        pending = 0;
        foreach (mac_due[s]) pending |= mac_due[s];
        for (int r = 0; r < row_count; r++) pending |= absd_land[r];
        all_done = 1;
        for (int r = 0; r < row_count; r++) all_done &= done[r];
        if (all_done && t >= (windows - 1) * window_period && !pending) break;
      end
      cycles = t + 1;
      if (t >= 1000000) note($sformatf("tile %0d pass does not end", id));

      if (lane) begin
        if (records.size() > 0) records[records.size() - 1].last = 1;
      end
      else begin
        // A pass without a score reports 0xFFFF at candidate 0, taken as the first position
        search_word = 128'd0;
        if (best_score < 0) begin
          search_word[15:0] = 16'hFFFF;
          best_candidate = 0;
        end
        else begin
          search_word[15:0] = 16'(best_score);
        end
        search_word[20:16] = 5'(x0 + best_candidate % nx);
        search_word[29:24] = 6'(y0 + best_candidate / nx);
        search_word[47:32] = 16'(best_candidate);
      end
    endfunction
  endclass


  // The top: loader, store and broadcast, register map, RUN and the result merger
  class top_model;
    tile_model tiles [TILES];

    logic [31:0] scratch;
    logic [3:0] select_tiles;
    logic [4:0] select_rows;
    logic [1:0] select_target;
    logic [6:0] select_index;
    logic [31:0] data_low;
    logic [31:0] read_high;
    logic [4:0] run_x0;
    logic [5:0] run_y0;
    logic [5:0] run_nx;
    logic [5:0] run_ny;
    logic [3:0] run_period;
    bit load_aborted;
    bit load_error;
    bit run_error;
    bit result_overflow;
    int window_half;
    logic [15:0] reference_loads;
    logic [15:0] block_loads;

    // loader
    bit loader_waiting;
    bit load_active;
    int load_kind;
    int load_beat;
    logic [255:0] store [REFERENCE_BEATS];

    // results still to come out of the port, in the order of each queue
    record_t expected_search [$];
    record_t expected_lane [TILES][$];
    int last_started;
    int last_cycles;
    string fault;

    function new();
      for (int t = 0; t < tile_count; t++) tiles[t] = new(t);
      for (int w = 0; w < 4 * frame_height; w++) store[w] = 256'd0;
      scratch = 32'd0;
      fault = "";
      reset_core();
    endfunction

    function void note(string text);
      if (fault == "") fault = text;
    endfunction

    function string take_fault();
      string text;
      text = fault;
      for (int t = 0; t < tile_count; t++) begin
        if (text == "") text = tiles[t].fault;
        tiles[t].fault = "";
      end
      fault = "";
      return text;
    endfunction

    function void reset_axil();
      scratch = 32'd0;
    endfunction

    // A core reset keeps the SRAM contents, the local registers and the coefficients. We drop
    // every claim on the frame buffer and the current block, since the reset can cut a
    // broadcast or a block load at any beat.
    function void reset_core();
      for (int t = 0; t < tile_count; t++) begin
        tiles[t].reset();
        tiles[t].frame_known[0] = 0;
        tiles[t].frame_known[1] = 0;
        for (int k = 0; k < local_count; k++) tiles[t].local_known[k] = 0;
      end
      select_tiles = 4'd0;
      select_rows = 5'd0;
      select_target = 2'd0;
      select_index = 7'd0;
      data_low = 32'd0;
      read_high = 32'd0;
      run_x0 = 5'd0;
      run_y0 = 6'd0;
      run_nx = 6'd0;
      run_ny = 6'd0;
      run_period = 4'd0;
      load_aborted = 0;
      load_error = 0;
      run_error = 0;
      result_overflow = 0;
      window_half = 0;
      reference_loads = 16'd0;
      block_loads = 16'd0;
      loader_waiting = 1;
      load_active = 0;
      expected_search.delete();
      for (int t = 0; t < tile_count; t++) expected_lane[t].delete();
    endfunction

    // fab_rst_n alone flushes the FIFO, so the loader drops the load under way
    function void reset_fab();
      if (load_active) load_aborted = 1;
      load_active = 0;
      loader_waiting = 1;
    endfunction

    // stream beats, in the order that the port takes them
    function void beat(logic [255:0] data, logic [2:0] user, bit last);
      int kind;
      int expected;
      kind = int'(user[1:0]);
      if (user[2]) begin
        if (load_active) load_aborted = 1;
        load_active = 0;
        loader_waiting = 0;
        if (kind > KIND_BLOCK) begin
          load_error = 1;
          loader_waiting = 1;
          return;
        end
        load_active = 1;
        load_kind = kind;
        load_beat = 0;
      end
      else if (loader_waiting || !load_active) begin
        if (kind > KIND_BLOCK) load_error = 1;
        return;
      end
      else if (kind != load_kind) begin
        load_error = 1;
        load_active = 0;
        loader_waiting = 1;
        return;
      end

      expected = (load_kind == KIND_REFERENCE) ? REFERENCE_BEATS : BLOCK_BEATS;
      if (load_beat >= expected) begin
        load_error = 1;
        load_active = 0;
        loader_waiting = 1;
        return;
      end
      if (load_kind == KIND_REFERENCE) begin
        store[load_beat] = data;
      end
      else begin
        // a block beat is written at once, so a block load that fails later leaves it behind
        for (int t = 0; t < tile_count; t++) begin
          for (int i = 0; i < alu_count; i++) begin
            tiles[t].local_register[i][2 * load_beat] = data[16 * i +: 16];
            tiles[t].local_register[i][2 * load_beat + 1] = data[16 * (i + 8) +: 16];
          end
        end
      end
      load_beat++;
      if (last && load_beat < expected) begin
        load_error = 1;
        load_active = 0;
        loader_waiting = 1;
        return;
      end
      if (last) begin
        load_active = 0;
        if (load_kind == KIND_REFERENCE) begin
          broadcast();
          reference_loads++;
        end
        else begin
          for (int t = 0; t < tile_count; t++) begin
            for (int k = 0; k < local_count; k++) tiles[t].local_known[k] = 1;
          end
          block_loads++;
        end
      end
    endfunction

    // word w holds row w[5:0] of tile w[7:6]; it goes to the half that is not the newest
    function void broadcast();
      int half;
      half = 1 - window_half;
      for (int w = 0; w < 4 * frame_height; w++) begin
        for (int x = 0; x < frame_width; x++) tiles[w / frame_height].frame[half][w % frame_height][x] = store[w][8 * x +: 8];
      end
      for (int t = 0; t < tile_count; t++) tiles[t].frame_known[half] = 1;
      window_half = half;
    endfunction

    function logic [31:0] status(logic [3:0] busy, bit window_pending, bit search_pending);
      logic [31:0] value;
      value = 32'd0;
      value[3:0] = busy;
      value[STATUS_PENDING_WINDOW] = window_pending;
      value[STATUS_WINDOW_HALF] = window_half[0];
      value[STATUS_PENDING_SEARCH] = search_pending;
      value[STATUS_LOAD_ABORTED] = load_aborted;
      value[STATUS_LOAD_ERROR] = load_error;
      value[STATUS_RUN_ERROR] = run_error;
      value[STATUS_RESULT_OVERFLOW] = result_overflow;
      return value;
    endfunction

    function logic [31:0] select_value();
      return {9'd0, select_index, 2'd0, select_target, 3'd0, select_rows, select_tiles};
    endfunction

    function bit core_side(logic [11:0] address);
      return address >= 12'h100 && address < 12'h200;
    endfunction

    function bit mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_SCRATCH, REG_LINK, REG_STATUS, REG_CFG_SELECT, REG_CFG_DATA_LO, REG_CFG_DATA_HI,
        REG_CFG_READ_LO, REG_CFG_READ_HI, REG_RUN_POSITION, REG_RUN_COUNT, REG_RUN, REG_LOADS: return 1;
        default: return 0;
      endcase
    endfunction

    // configuration write of one 64-bit word into every selected tile and row
    function void configure(logic [63:0] word);
      for (int t = 0; t < tile_count; t++) begin
        if (!select_tiles[t]) continue;
        for (int r = 0; r < row_count; r++) begin
          if (!select_rows[r]) continue;
          case (select_target)
            2'd0: begin
              tiles[t].context_memory[r][select_index] = word;
              tiles[t].context_known[r][select_index] = 1;
            end
            2'd1: begin
              if (select_index == 0) begin
                tiles[t].loop_start[r] = int'(word[6:0]);
                tiles[t].loop_end[r] = int'(word[14:8]);
                tiles[t].end_word[r] = int'(word[22:16]);
              end
            end
            2'd2: begin
              // Coefficient word k holds coefficient k of ALU i in byte i, as a block beat
              // holds local register 2b of ALU i in lane i
              if (r == LAST_ROW && select_index < 7'd8) begin
                int k;
                k = int'(select_index);
                for (int i = 0; i < alu_count; i++) tiles[t].coefficient[i][k] = word[8 * i +: 8];
                tiles[t].coefficient_known[k] = 1;
              end
            end
            default: ;
          endcase
        end
      end
      select_index = select_index + 7'd1;
    endfunction

    function logic [63:0] configuration_read();
      for (int t = 0; t < tile_count; t++) begin
        if (!select_tiles[t]) continue;
        for (int r = 0; r < row_count; r++) begin
          if (!select_rows[r]) continue;
          if (select_target != 2'd0) return 64'd0;
          if (!tiles[t].context_known[r][select_index]) note($sformatf("configuration read of tile %0d row %0d word %0d before it is written", t, r, select_index));
          return tiles[t].context_memory[r][select_index];
        end
      end
      return 64'd0;
    endfunction

    // Starts a pass on every tile of the mask that is free. busy and search_pending are what the
    // bench knows of the design at the moment the write acts. A search RUN while a search is
    // pending starts no tile: the specification lets the other tiles start, but a second search
    // record could not then be told from the first, so the bench accepts either outcome there.
    function logic [3:0] run(logic [31:0] data, logic [3:0] busy, bit search_pending);
      logic [3:0] mask;
      logic [3:0] started;
      bit lane;
      int nx;
      int ny;
      int period;
      mask = data[3:0];
      lane = data[4];
      started = mask & ~busy;
      if (mask == 4'd0 || (mask & busy) != 4'd0) run_error = 1;
      if (!lane && search_pending) begin
        run_error = 1;
        started = 4'd0;
      end
      nx = (run_nx == 6'd0) ? 64 : int'(run_nx);
      ny = (run_ny == 6'd0) ? 64 : int'(run_ny);
      period = (run_period == 4'd0) ? 16 : int'(run_period);
      last_started = int'(started);
      last_cycles = 0;
      if (started == 4'd0) return started;
      for (int t = 0; t < tile_count; t++) begin
        if (!started[t]) continue;
        tiles[t].run_pass(lane, window_half, int'(run_x0), int'(run_y0), nx, ny, period);
        if (tiles[t].cycles > last_cycles) last_cycles = tiles[t].cycles;
        if (lane) begin
          if (tiles[t].overflow) result_overflow = 1;
          foreach (tiles[t].records[k]) expected_lane[t].push_back(tiles[t].records[k]);
        end
      end
      if (!lane) begin
        record_t record;
        int best_tile;
        best_tile = -1;
        for (int t = 0; t < tile_count; t++) begin
          if (!started[t]) continue;
          if (best_tile < 0 || tiles[t].search_word[15:0] < tiles[best_tile].search_word[15:0]) best_tile = t;
        end
        record.kind = 0;
        record.tile = 2'(best_tile);
        record.last = 1;
        record.data = tiles[best_tile].search_word;
        expected_search.push_back(record);
      end
      return started;
    endfunction

    // AXI4-Lite write as the slave acts on it; busy and search_pending matter only for RUN
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, bit core_in_reset,
                               logic [3:0] busy, bit search_pending);
      if (!mapped(address)) return RESP_SLVERR;
      if (core_side(address) && core_in_reset) return RESP_SLVERR;
      case (address)
        REG_SCRATCH: scratch = data;
        REG_STATUS: begin
          if (data[STATUS_LOAD_ABORTED]) load_aborted = 0;
          if (data[STATUS_LOAD_ERROR]) load_error = 0;
          if (data[STATUS_RUN_ERROR]) run_error = 0;
          if (data[STATUS_RESULT_OVERFLOW]) result_overflow = 0;
        end
        REG_CFG_SELECT: begin
          select_tiles = data[3:0];
          select_rows = data[8:4];
          select_target = data[13:12];
          select_index = data[22:16];
        end
        REG_CFG_DATA_LO: data_low = data;
        REG_CFG_DATA_HI: configure({data, data_low});
        REG_RUN_POSITION: begin
          run_x0 = data[4:0];
          run_y0 = data[13:8];
        end
        REG_RUN_COUNT: begin
          run_nx = data[5:0];
          run_ny = data[13:8];
          run_period = data[19:16];
        end
        REG_RUN: void'(run(data, busy, search_pending));
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // AXI4-Lite read; STATUS comes back with its busy and pending bits at 0
    function logic [31:0] read(logic [11:0] address, bit core_in_reset, output logic [1:0] response);
      response = RESP_OKAY;
      if (!mapped(address) || (core_side(address) && core_in_reset)) begin
        response = RESP_SLVERR;
        return 32'd0;
      end
      case (address)
        REG_ID: return ID_VALUE;
        REG_SCRATCH: return scratch;
        REG_LINK: return {31'd0, core_in_reset};
        REG_STATUS: return status(4'd0, 0, 0);
        REG_CFG_SELECT: return select_value();
        REG_CFG_DATA_LO: return data_low;
        REG_CFG_READ_LO: begin
          logic [63:0] word;
          word = configuration_read();
          read_high = word[63:32];
          return word[31:0];
        end
        REG_CFG_READ_HI: begin
          select_index = select_index + 7'd1;
          return read_high;
        end
        REG_RUN_POSITION: return {18'd0, run_y0, 3'd0, run_x0};
        REG_RUN_COUNT: return {12'd0, run_period, 2'd0, run_ny, 2'd0, run_nx};
        REG_LOADS: return {block_loads, reference_loads};
        default: return 32'd0;
      endcase
    endfunction
  endclass

endpackage
