// Checks the reference model and the kernel programs against direct computations
`timescale 1ns/1ps
import malambo_model::*;
import malambo_programs::*;

class model_checker;
  int failures;

  function void check(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("MODEL FAIL %s", text);
    end
  endfunction

  function void check_fault(string where, string text);
    if (text != "") begin
      failures++;
      $display("MODEL FAIL %s: %s", where, text);
    end
  endfunction

  // loads a reference window and a block through the stream model
  function void stream(top_model model, beat_t beats [$]);
    foreach (beats[k]) model.beat(beats[k].data, beats[k].user, beats[k].last);
  endfunction

  function void write_register(top_model model, logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    response = model.write(address, data, 0, 4'd0, 0);
    if (response != RESP_OKAY) $display("MODEL FAIL write of %h answered %0d", address, response);
  endfunction

  function void configure_word(top_model model, logic [3:0] tiles, logic [4:0] rows, int target, int index,
                              logic [63:0] word);
    write_register(model, REG_CFG_SELECT, {9'd0, 7'(index), 2'd0, 2'(target), 3'd0, rows, tiles});
    write_register(model, REG_CFG_DATA_LO, word[31:0]);
    write_register(model, REG_CFG_DATA_HI, word[63:32]);
  endfunction

  function void install(top_model model, kernel code, logic [3:0] tiles);
    for (int r = 0; r < ROWS; r++) begin
      write_register(model, REG_CFG_SELECT, {9'd0, 7'd0, 2'd0, 2'd0, 3'd0, 5'(1 << r), tiles});
      for (int w = 0; w < code.length[r]; w++) begin
        write_register(model, REG_CFG_DATA_LO, code.words[r][w][31:0]);
        write_register(model, REG_CFG_DATA_HI, code.words[r][w][63:32]);
      end
      configure_word(model, tiles, 5'(1 << r), 1, 0, code.control[r]);
    end
  endfunction

  function void run(top_model model, bit lane, logic [3:0] tiles, int x0, int y0, int nx, int ny, int period);
    write_register(model, REG_RUN_POSITION, {18'd0, 6'(y0), 3'd0, 5'(x0)});
    write_register(model, REG_RUN_COUNT, {12'd0, 4'(period), 2'd0, 6'(ny), 2'd0, 6'(nx)});
    write_register(model, REG_RUN, {27'd0, lane, tiles});
  endfunction

  // search kernel against brute-force SAD, through the stream and register models
  function void check_search(int x0, int y0, int nx, int ny, bit planted);
    top_model model;
    window_image window;
    block_image block;
    beat_t beats [$];
    int best_tile;
    int best_score;
    int best_candidate;
    record_t record;

    model = new();
    window = new();
    block = new();
    // a copy of a candidate of tile 2 gives a known best of 0
    if (planted) begin
      int m;
      m = $urandom_range(0, nx * ny - 1);
      block.copy_from(window, 2, x0 + m % nx, y0 + m / nx);
    end
    window.make_beats();
    block.make_beats();
    beats = window.beats;
    foreach (block.beats[k]) beats.push_back(block.beats[k]);
    stream(model, beats);
    install(model, search_kernel(), 4'hF);
    run(model, 0, 4'hF, x0, y0, nx, ny, 0);
    check_fault($sformatf("search at (%0d, %0d)", x0, y0), model.take_fault());

    best_tile = -1;
    best_score = 0;
    best_candidate = 0;
    for (int t = 0; t < TILES; t++) begin
      int score;
      int candidate;
      direct_search(window, t, block, x0, y0, nx, ny, score, candidate);
      check(model.tiles[t].scores == nx * ny, $sformatf("tile %0d gives %0d scores for %0d candidates", t, model.tiles[t].scores, nx * ny));
      check(model.tiles[t].search_word == search_data(score, candidate, x0, y0, nx),
            $sformatf("tile %0d search word %h, brute force %0d at %0d", t, model.tiles[t].search_word, score, candidate));
      if (best_tile < 0 || score < best_score) begin
        best_tile = t;
        best_score = score;
        best_candidate = candidate;
      end
    end
    check(model.expected_search.size() == 1, "one search record");
    record = model.expected_search.pop_front();
    check(record.tile == 2'(best_tile) && record.data == search_data(best_score, best_candidate, x0, y0, nx) && record.last,
          $sformatf("merged record tile %0d %h, expected tile %0d score %0d", record.tile, record.data, best_tile, best_score));
    check(!planted || best_score == 0, "the planted block scores 0");
    // one candidate every 16 cycles after a fixed start
    check(model.last_cycles == 16 * nx * ny + 5 + ROWS, $sformatf("search of %0d candidates takes %0d cycles", nx * ny, model.last_cycles));
  endfunction

  function void check_halfpel(int x0, int y0, int pattern);
    top_model model;
    window_image window;
    beat_t beats [$];

    model = new();
    window = new();
    // rows of 0 and 255 drive the filter past both ends of the pixel range
    for (int t = 0; t < tile_count && pattern != 0; t++) begin
      for (int y = 0; y < frame_height; y++) begin
        for (int x = 0; x < frame_width; x++) begin
          if (pattern == 1) window.set(t, x, y, ((y + t) % 2 == 0) ? 8'd0 : 8'd255);
          else window.set(t, x, y, (((y + t) / 2) % 2 == 0) ? 8'd0 : 8'd255);
        end
      end
    end
    window.make_beats();
    stream(model, window.beats);
    install(model, halfpel_kernel(), 4'hF);
    for (int k = 0; k < 8; k++) configure_word(model, 4'hF, 5'(1 << LAST_ROW), 2, k, halfpel_coefficient_word(k));
    run(model, 1, 4'hF, x0, y0, 8, 0, HALFPEL_PERIOD);
    check_fault("half-pel", model.take_fault());
    for (int t = 0; t < TILES; t++) begin
      check(model.expected_lane[t].size() == 8, $sformatf("half-pel tile %0d gives %0d records", t, model.expected_lane[t].size()));
      for (int k = 0; k < 8; k++) begin
        record_t record;
        record = model.expected_lane[t].pop_front();
        check(record.data == direct_halfpel(window, t, x0, y0 + k) && record.kind && record.tile == 2'(t) && record.last == (k == 7),
              $sformatf("half-pel tile %0d window %0d: %h, direct %h", t, k, record.data, direct_halfpel(window, t, x0, y0 + k)));
      end
    end
    check(!model.result_overflow, "no overflow in the half-pel pass");
  endfunction

  // row pass, the intermediate written back as a window, then two column passes
  function void check_transform(int x0, int y0, bit flat);
    top_model model;
    window_image window;
    window_image columns;
    matrix intermediate [TILES];
    beat_t beats [$];

    model = new();
    window = new();
    if (flat) begin
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) window.set(0, x0 + x, y0 + y, 8'd255);
      end
    end
    window.make_beats();
    stream(model, window.beats);
    install(model, row_pass_kernel(), 4'hF);
    for (int k = 0; k < 8; k++) configure_word(model, 4'hF, 5'(1 << LAST_ROW), 2, k, transform_coefficient_word(k));
    run(model, 1, 4'hF, x0, y0, 8, 0, ROW_PASS_PERIOD);
    check_fault("row pass", model.take_fault());
    for (int t = 0; t < TILES; t++) begin
      matrix direct;
      direct = direct_row_pass(window, t, x0, y0);
      intermediate[t] = new();
      check(model.expected_lane[t].size() == 8, "row pass gives 8 records");
      for (int r = 0; r < 8; r++) begin
        record_t record;
        record = model.expected_lane[t].pop_front();
        for (int u = 0; u < 8; u++) begin
          intermediate[t].value[r][u] = int'($signed(record.data[16 * u +: 16]));
          check(intermediate[t].value[r][u] == direct.value[r][u],
                $sformatf("row pass tile %0d [%0d][%0d] %0d, direct %0d", t, r, u, intermediate[t].value[r][u], direct.value[r][u]));
        end
      end
    end
    if (flat) check(intermediate[0].value[3][0] == 32640, "flat row pass gives 32640");

    columns = new();
    for (int t = 0; t < TILES; t++) column_layout(intermediate[t], columns, t, x0, y0);
    columns.make_beats();
    stream(model, columns.beats);
    install(model, column_pass_kernel(), 4'hF);
    for (int pass = 0; pass < 2; pass++) begin
      run(model, 1, 4'hF, x0, y0 + 8 * pass, 2 * COLUMNS_PER_PASS, 0, COLUMN_PASS_PERIOD);
      check_fault("column pass", model.take_fault());
      for (int t = 0; t < TILES; t++) begin
        matrix direct;
        longint peak;
        direct = direct_column_pass(intermediate[t], peak);
        if (flat && t == 0) check(peak == 64'd16711680, $sformatf("flat column pass peaks at %0d", peak));
        if (flat && t == 0) check(direct.value[0][0] == 32640, $sformatf("flat DC %0d", direct.value[0][0]));
        check(model.expected_lane[t].size() == COLUMNS_PER_PASS, "column pass gives 4 records");
        for (int v = 0; v < COLUMNS_PER_PASS; v++) begin
          record_t record;
          int u;
          u = COLUMNS_PER_PASS * pass + v;
          record = model.expected_lane[t].pop_front();
          for (int w = 0; w < 8; w++) begin
            int value;
            value = int'($signed(record.data[16 * w +: 16]));
            check(value == direct.value[w][u], $sformatf("column pass tile %0d [%0d][%0d] %0d, direct %0d", t, w, u, value, direct.value[w][u]));
          end
        end
      end
    end
  endfunction

  // loader rules on short sequences
  function void check_loader();
    top_model model;
    beat_t good [$];
    block_image block;
    model = new();
    block = new();
    block.make_beats();
    good = block.beats;

    // beats before a start are dropped
    model.beat(good[3].data, good[3].user, good[3].last);
    check(!model.load_error && !model.load_aborted && model.block_loads == 0, "beats before a start are dropped");
    stream(model, good);
    check(model.block_loads == 1 && !model.load_error, "a block load completes");

    // an early tlast
    model.beat(good[0].data, good[0].user, 0);
    model.beat(good[1].data, good[1].user, 1);
    check(model.load_error && model.block_loads == 1, "an early tlast is an error");
    model.load_error = 0;

    // a start in the middle
    model.beat(good[0].data, good[0].user, 0);
    model.beat(good[1].data, good[1].user, 0);
    stream(model, good);
    check(model.load_aborted && !model.load_error && model.block_loads == 2, "a start in the middle aborts");
    model.load_aborted = 0;

    // a kind that changes
    model.beat(good[0].data, good[0].user, 0);
    model.beat(good[1].data, 3'b000, 0);
    model.beat(good[2].data, good[2].user, 0);
    check(model.load_error && model.block_loads == 2, "a kind that changes is an error");
    model.load_error = 0;

    // too long
    foreach (good[k]) model.beat(good[k].data, good[k].user, 0);
    model.beat(good[0].data, 3'b001, 1);
    check(model.load_error && model.block_loads == 2, "a load past its count is an error");
  endfunction

  function new();
    failures = 0;
  endfunction

  function void run_all();
    check_loader();
    check_search(0, 0, 4, 2, 1);
    check_search(25, 58, 10, 3, 1);
    check_search(7, 13, 3, 3, 0);
    check_search(31, 63, 1, 1, 0);
    check_halfpel(3, 5, 0);
    check_halfpel(28, 60, 1);
    check_halfpel(16, 0, 2);
    check_transform(0, 0, 1);
    check_transform(27, 50, 0);
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d checks", failures);
  endfunction
endclass

module malambo_model_check;
  initial begin
    model_checker suite;
    suite = new();
    suite.run_all();
    $finish;
  end
endmodule
