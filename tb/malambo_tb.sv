// Top-level testbench of malambo_top, checked against malambo_model
`timescale 1ns/1ps
import malambo_model::*;
import malambo_programs::*;

// AXI4-Lite accesses waiting for the master, and the configuration sequences that fill it.
// They sit in a class so that Verilator keeps one copy of each instead of inlining every call.
typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [11:0] read_address;
    bit          checked;
    int          address_delay;
    int          data_delay;
    logic [3:0]  strobe;
    logic [31:0] mask;
    logic [3:0]  busy;
} axi_request_t;

// STATUS bits that a checked read compares: busy, pending and window_half move with timing,
// so settle() checks window_half on its own
localparam logic [31:0] STATUS_COMPARED = ~32'h7F;

localparam logic [4:0] LAST_ROW_MASK = 5'(1 << LAST_ROW);

class access_queue;
  axi_request_t pending [$];
  int issued;
  // tiles that the bench knows to be busy when a RUN acts
  logic [3:0] run_busy;

  function new();
    issued = 0;
    run_busy = 4'd0;
  endfunction

  function axi_request_t request(bit write, bit read, logic [11:0] address, logic [31:0] data, bit checked);
    axi_request_t value;
    value.write = write;
    value.read = read;
    value.write_address = address;
    value.write_data = data;
    value.read_address = address;
    value.checked = checked;
    value.address_delay = 0;
    value.data_delay = 0;
    value.strobe = 4'hF;
    value.mask = (address == REG_STATUS) ? STATUS_COMPARED : 32'hFFFFFFFF;
    value.busy = run_busy;
    return value;
  endfunction

  function int submit(axi_request_t value);
    pending.push_back(value);
    issued++;
    return issued - 1;
  endfunction

  // checked accesses: the model acts when the slave takes them and predicts the answer
  function int write(logic [11:0] address, logic [31:0] data);
    return submit(request(1, 0, address, data, 1));
  endfunction

  function void check(logic [11:0] address);
    void'(submit(request(0, 1, address, 32'd0, 1)));
  endfunction

  function void check_bits(logic [11:0] address, logic [31:0] bits);
    axi_request_t value;
    value = request(0, 1, address, 32'd0, 1);
    value.mask = bits;
    void'(submit(value));
  endfunction

  // a sticky STATUS bit is set, and clears when written with 1
  function void check_sticky(int bit_number);
    check(REG_STATUS);
    void'(write(REG_STATUS, 32'd1 << bit_number));
    check(REG_STATUS);
  endfunction

  function void select(logic [3:0] tiles, logic [4:0] rows, int target, int index);
    void'(write(REG_CFG_SELECT, {9'd0, 7'(index), 2'd0, 2'(target), 3'd0, rows, tiles}));
  endfunction

  function void configure_word(logic [3:0] tiles, logic [4:0] rows, int target, int index, logic [63:0] word);
    select(tiles, rows, target, index);
    void'(write(REG_CFG_DATA_LO, word[31:0]));
    void'(write(REG_CFG_DATA_HI, word[63:32]));
  endfunction

  function void install_controls(kernel code, logic [3:0] tiles);
    for (int r = 0; r < row_count; r++) configure_word(tiles, 5'(1 << r), 1, 0, code.control[r]);
  endfunction

  // rows with the same words are written together
  function void install(kernel code, logic [3:0] tiles);
    bit written [ROWS];
    for (int r = 0; r < row_count; r++) written[r] = 0;
    for (int r = 0; r < row_count; r++) begin
      logic [4:0] rows;
      if (written[r]) continue;
      rows = 5'(1 << r);
      for (int other = r + 1; other < row_count; other++) begin
        if (code.same_words(other, r)) begin
          rows[other] = 1;
          written[other] = 1;
        end
      end
      select(tiles, rows, 0, 0);
      for (int w = 0; w < code.length[r]; w++) begin
        void'(write(REG_CFG_DATA_LO, code.words[r][w][31:0]));
        void'(write(REG_CFG_DATA_HI, code.words[r][w][63:32]));
      end
    end
    install_controls(code, tiles);
  endfunction

  function void install_coefficients(logic [3:0] tiles, bit transform);
    select(tiles, LAST_ROW_MASK, 2, 0);
    for (int k = 0; k < coefficient_count; k++) begin
      logic [63:0] word;
      word = transform ? transform_coefficient_word(k) : halfpel_coefficient_word(k);
      void'(write(REG_CFG_DATA_LO, word[31:0]));
      void'(write(REG_CFG_DATA_HI, word[63:32]));
    end
  endfunction

  function void set_pass(int x0, int y0, int nx, int ny, int period);
    void'(write(REG_RUN_POSITION, {18'd0, 6'(y0), 3'd0, 5'(x0)}));
    void'(write(REG_RUN_COUNT, {12'd0, 4'(period), 2'd0, 6'(ny), 2'd0, 6'(nx)}));
  endfunction

  function int run(bit lane, logic [3:0] tiles);
    return write(REG_RUN, {27'd0, lane, tiles});
  endfunction

  function void search(logic [3:0] tiles, int x0, int y0, int nx, int ny);
    set_pass(x0, y0, nx, ny, 0);
    void'(run(0, tiles));
  endfunction

  function void lane_pass(logic [3:0] tiles, int x0, int y0, int nx, int period);
    set_pass(x0, y0, nx, 0, period);
    void'(run(1, tiles));
  endfunction

  // configuration writes back to back with auto-increment, and their read-back
  function void fill_words(logic [3:0] tiles, logic [4:0] rows, int first, int count);
    select(tiles, rows, 0, first);
    for (int w = 0; w < count; w++) begin
      void'(write(REG_CFG_DATA_LO, $urandom()));
      void'(write(REG_CFG_DATA_HI, $urandom()));
    end
    check(REG_CFG_SELECT);
  endfunction

  function void read_words(int tile, int row, int first, int count);
    select(4'(1 << tile), 5'(1 << row), 0, first);
    for (int w = 0; w < count; w++) begin
      check(REG_CFG_READ_LO);
      check(REG_CFG_READ_HI);
    end
    check(REG_CFG_SELECT);
  endfunction
endclass

module malambo_tb;

  // ports
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         axil_rst_n;
  logic         fab_rst_n;
  logic         axil_phase;
  logic [255:0] s_axis_tdata;
  logic [2:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [127:0] res_data;
  wire          res_kind;
  wire  [1:0]   res_tile;
  wire          res_last;
  wire          res_valid;
  logic         res_ready;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  malambo_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .fab_rst_n     (fab_rst_n),
    .axil_phase    (axil_phase),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .res_data      (res_data),
    .res_kind      (res_kind),
    .res_tile      (res_tile),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string test_name;
  real core_period;
  real core_half;
  int seed;
  top_model model;
  bit monitors_on;
  longint core_cycle;
  bit verbose;

  // $finish ends the run at the end of the time step, so only the first failure is printed
  bit failed;

  function void fail(string text);
    if (!failed) $display("BENCH FAIL at %0.3f ns (core cycle %0d), test %s: %s", $realtime, core_cycle, test_name, text);
    failed = 1;
    $finish;
  endfunction

  function void report(string text);
    $display("%0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  function string describe(record_t record);
    return $sformatf("%s record tile %0d last %0d data %h", record.kind ? "lane" : "search", record.tile, record.last, record.data);
  endfunction

  // Clocks
  initial begin
    core_period = 0.8417;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_clk = 0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // fab_clk stops after a falling edge when fab_enable is cleared
  bit fab_enable;
  initial begin
    fab_clk = 0;
    fab_enable = 1;
    #0.3;
    forever begin
      #0.625;
      if (fab_clk) fab_clk = 0;
      else if (fab_enable) fab_clk = 1;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // The SoC drives axil_phase high in every second core cycle. The cycle in which it is high
  // begins with a rising edge of the AXI clock, so those core edges are the AXI4-Lite edges.
  always @(posedge core_clk) axil_phase <= !axil_phase;

  // ---------------------------------------------------------------------------------------
  // AXI4-Lite master, one access at a time, driven and sampled on the AXI edges only

  axi_request_t axi_current;
  bit axi_active;
  int axi_finished;
  bit aw_taken;
  bit w_taken;
  bit ar_taken;
  bit b_seen;
  bit r_seen;
  bit write_noted;
  bit read_noted;
  int address_wait;
  int data_wait;
  logic [1:0] expected_bresp;
  logic [1:0] expected_rresp;
  logic [31:0] expected_rdata;
  logic [31:0] compare_mask;
  logic [1:0] seen_bresp;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  realtime take_time;
  logic [1:0] done_bresp [int];
  logic [1:0] done_rresp [int];
  logic [31:0] done_rdata [int];
  bit done_lost [int];
  realtime done_take_time [int];
  realtime done_response_time [int];
  int axi_ready_percent;
  int axil_low_count;
  int axil_release_count;
  int axil_epoch;
  bit previous_bvalid;
  bit previous_bready;
  logic [1:0] previous_bresp;
  bit previous_rvalid;
  bit previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;

  function void axi_finish(bit lost);
    done_bresp[axi_finished] = seen_bresp;
    done_rresp[axi_finished] = seen_rresp;
    done_rdata[axi_finished] = seen_rdata;
    done_lost[axi_finished] = lost;
    done_take_time[axi_finished] = take_time;
    done_response_time[axi_finished] = $realtime;
    axi_finished++;
    axi_active = 0;
  endfunction

  // a search is pending from its RUN until its record has left the port
  function bit search_pending();
    return model.expected_search.size() > 0;
  endfunction

  function void model_after_write();
    string text;
    if (verbose && axi_current.write_address == REG_RUN) begin
      $display("%0.3f ns: RUN %s on tiles %b taken, started %b", $realtime, axi_current.write_data[4] ? "lane" : "search",
               axi_current.write_data[3:0], 4'(model.last_started));
    end
    text = model.take_fault();
    if (text != "") fail($sformatf("the bench drove the model outside its rules: %s", text));
  endfunction

  task automatic axi_edge();
    bit blocked;

    // reset window of the slave: no address or data from the 3rd edge after the pin falls
    // until the synchronizer has let go, two edges after the pin rises
    if (!axil_rst_n) begin
      axil_low_count++;
      axil_release_count = 0;
    end
    else if (axil_low_count > 0) begin
      axil_release_count++;
      if (axil_release_count > 2) axil_low_count = 0;
    end
    blocked = axil_low_count >= 3;
    if (axil_low_count == 3 && !axil_rst_n) model.reset_axil();

    if (monitors_on) begin
      if (blocked && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))) begin
        fail($sformatf("AXI4-Lite address or data taken %0d edges after axil_rst_n fell (aw %b%b w %b%b ar %b%b)",
                       axil_low_count, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid, s_axil_arready));
      end
      if (axil_low_count >= 4 && (s_axil_bvalid || s_axil_rvalid)) fail("AXI4-Lite response valid while the slave is in reset");

      // a response stays up, unchanged, until it is taken
      if (axil_low_count == 0 && axil_release_count == 0) begin
        if (previous_bvalid && !previous_bready && (!s_axil_bvalid || s_axil_bresp != previous_bresp)) fail("bvalid or bresp changed before bready");
        if (previous_rvalid && !previous_rready && (!s_axil_rvalid || s_axil_rresp != previous_rresp || s_axil_rdata != previous_rdata)) begin
          fail("rvalid, rresp or rdata changed before rready");
        end
      end
    end
    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_bresp = s_axil_bresp;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_rresp = s_axil_rresp;
    previous_rdata = s_axil_rdata;

    // responses, from the state of earlier edges
    if (s_axil_rvalid && s_axil_rready && monitors_on) begin
      if (!axi_active || !axi_current.read || !ar_taken || r_seen) fail($sformatf("read response (rresp %0d, rdata %h) without a read", s_axil_rresp, s_axil_rdata));
      if (axi_current.write && !b_seen) fail("the read was answered before the write that was valid in the same cycle");
      r_seen = 1;
      seen_rresp = s_axil_rresp;
      seen_rdata = s_axil_rdata;
    end
    if (s_axil_bvalid && s_axil_bready && monitors_on) begin
      if (!axi_active || !axi_current.write || !(aw_taken && w_taken) || b_seen) fail($sformatf("write response (bresp %0d) without a write", s_axil_bresp));
      b_seen = 1;
      seen_bresp = s_axil_bresp;
    end

    // address and data
    if (axi_active) begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_taken = 1;
        s_axil_awvalid <= 0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_taken = 1;
        s_axil_wvalid <= 0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_taken = 1;
        s_axil_arvalid <= 0;
      end
      if (address_wait > 0) begin
        address_wait--;
        if (address_wait == 0) begin
          s_axil_awaddr <= axi_current.write_address;
          s_axil_awvalid <= 1;
        end
      end
      if (data_wait > 0) begin
        data_wait--;
        if (data_wait == 0) begin
          s_axil_wdata <= axi_current.write_data;
          s_axil_wvalid <= 1;
        end
      end
      if (axi_current.write && aw_taken && w_taken && !write_noted) begin
        write_noted = 1;
        take_time = $realtime;
        if (axi_current.checked) begin
          expected_bresp = model.write(axi_current.write_address, axi_current.write_data, 0, axi_current.busy, search_pending());
          model_after_write();
        end
      end
      if (axi_current.read && ar_taken && !read_noted) begin
        read_noted = 1;
        if (!axi_current.write) take_time = $realtime;
        if (axi_current.checked) begin
          expected_rdata = model.read(axi_current.read_address, 0, expected_rresp);
          compare_mask = axi_current.mask;
        end
      end

      // an access that the reset cuts is lost
      if (axil_low_count == 3 && !axil_rst_n && (aw_taken || w_taken || ar_taken)) begin
        s_axil_awvalid <= 0;
        s_axil_wvalid <= 0;
        s_axil_arvalid <= 0;
        axi_finish(1);
      end
      else if ((!axi_current.write || b_seen) && (!axi_current.read || r_seen)) begin
        if (axi_current.checked) begin
          if (axi_current.write && seen_bresp != expected_bresp) begin
            fail($sformatf("write of %h to %h answered %0d, expected %0d", axi_current.write_data, axi_current.write_address, seen_bresp, expected_bresp));
          end
          if (axi_current.read && (seen_rresp != expected_rresp || (seen_rdata & compare_mask) != (expected_rdata & compare_mask))) begin
            fail($sformatf("read of %h returned %h (rresp %0d), expected %h (rresp %0d, compared bits %h)", axi_current.read_address,
                           seen_rdata, seen_rresp, expected_rdata, expected_rresp, compare_mask));
          end
        end
        axi_finish(0);
      end
    end

    // next access, in the same edge
    if (!axi_active && axi.pending.size() > 0) begin
      axi_current = axi.pending.pop_front();
      axi_active = 1;
      aw_taken = 0;
      w_taken = 0;
      ar_taken = 0;
      b_seen = 0;
      r_seen = 0;
      write_noted = 0;
      read_noted = 0;
      seen_bresp = 2'bxx;
      seen_rresp = 2'bxx;
      seen_rdata = 32'hx;
      // an address or data that comes late shows another value until its valid rises
      address_wait = 0;
      data_wait = 0;
      if (axi_current.write) begin
        address_wait = axi_current.address_delay;
        data_wait = axi_current.data_delay;
        s_axil_awaddr <= (address_wait == 0) ? axi_current.write_address : REG_RUN_POSITION;
        s_axil_awvalid <= (address_wait == 0);
        s_axil_wdata <= (data_wait == 0) ? axi_current.write_data : ~axi_current.write_data;
        s_axil_wvalid <= (data_wait == 0);
        s_axil_wstrb <= axi_current.strobe;
      end
      if (axi_current.read) begin
        s_axil_araddr <= axi_current.read_address;
        s_axil_arvalid <= 1;
      end
      // a read and a write in the same cycle: the write goes first
      if (axi_current.checked && axi_current.write && axi_current.read) begin
        expected_bresp = model.write(axi_current.write_address, axi_current.write_data, 0, axi_current.busy, search_pending());
        expected_rdata = model.read(axi_current.read_address, 0, expected_rresp);
        compare_mask = 32'hFFFFFFFF;
        write_noted = 1;
        read_noted = 1;
      end
    end

    s_axil_bready <= ($urandom_range(0, 99) < axi_ready_percent);
    s_axil_rready <= ($urandom_range(0, 99) < axi_ready_percent);
  endtask

  always @(posedge core_clk) begin
    if (!axil_phase) axi_edge();
  end

  access_queue axi;

  task automatic axi_await(int number);
    longint limit;
    limit = core_cycle + 200000;
    while (axi_finished <= number) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail($sformatf("AXI4-Lite access %0d never answered", number));
    end
  endtask

  // waits for every access queued so far
  task automatic sync();
    axi_await(axi.issued - 1);
  endtask

  // unchecked accesses, for the resets
  task automatic raw_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response, output bit lost);
    int number;
    number = axi.submit(axi.request(1, 0, address, data, 0));
    axi_await(number);
    response = done_bresp[number];
    lost = done_lost[number];
  endtask

  task automatic raw_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit lost);
    int number;
    number = axi.submit(axi.request(0, 1, address, 32'd0, 0));
    axi_await(number);
    data = done_rdata[number];
    response = done_rresp[number];
    lost = done_lost[number];
  endtask

  // ---------------------------------------------------------------------------------------
  // Result port

  int ready_percent;
  bit ready_hold_low;
  int core_low_count;
  int core_release_count;
  bit core_third_edge;
  realtime core_third_edge_time;
  bit previous_valid;
  bit previous_ready;
  record_t previous_record;
  int open_lane_tile;
  int search_records;
  int lane_records;
  realtime search_record_time;
  int lane_block_log [$];
  int duplicate_allowed;
  record_t duplicate_record;

  function void take_record(record_t got);
    record_t expected;
    if (verbose) $display("%0.3f ns: %s", $realtime, describe(got));
    if (open_lane_tile >= 0 && !(got.kind && got.tile == 2'(open_lane_tile))) begin
      fail($sformatf("%s arrived inside the records of tile %0d's lane pass", describe(got), open_lane_tile));
    end
    if (!got.kind) begin
      if (!got.last) fail($sformatf("%s has res_last low", describe(got)));
      if (model.expected_search.size() > 0 && got == model.expected_search[0]) begin
        void'(model.expected_search.pop_front());
      end
      else if (duplicate_allowed > 0 && got == duplicate_record) begin
        duplicate_allowed--;
      end
      else if (model.expected_search.size() == 0) begin
        fail($sformatf("unexpected %s", describe(got)));
      end
      else begin
        expected = model.expected_search[0];
        fail($sformatf("%s, expected %s", describe(got), describe(expected)));
      end
      search_records++;
      search_record_time = $realtime;
    end
    else begin
      int tile;
      tile = int'(got.tile);
      if (model.expected_lane[tile].size() == 0) fail($sformatf("unexpected %s", describe(got)));
      expected = model.expected_lane[tile].pop_front();
      if (got != expected) fail($sformatf("%s, expected %s", describe(got), describe(expected)));
      if (open_lane_tile < 0) lane_block_log.push_back(tile);
      open_lane_tile = got.last ? -1 : tile;
      lane_records++;
    end
  endfunction

  always @(posedge core_clk) begin
    record_t now;
    now.kind = res_kind;
    now.tile = res_tile;
    now.last = res_last;
    now.data = res_data;

    // core reset window: res_valid is low from the 3rd edge after the pin falls until the
    // synchronizer lets go, and records not yet taken are dropped at that edge
    if (!core_rst_n) begin
      core_low_count++;
      core_release_count = 0;
      if (core_low_count == 3) begin
        core_third_edge = 1;
        core_third_edge_time = $realtime;
        model.expected_search.delete();
        for (int t = 0; t < TILES; t++) model.expected_lane[t].delete();
        open_lane_tile = -1;
        duplicate_allowed = 0;
      end
    end
    else if (core_low_count > 0) begin
      core_release_count++;
      if (core_release_count > 2) begin
        core_low_count = 0;
        core_third_edge = 0;
      end
    end

    if (monitors_on) begin
      if (core_low_count >= 3 && res_valid) fail($sformatf("res_valid high %0d core edges into a core reset", core_low_count));
      if (previous_valid && !previous_ready && core_low_count == 0 && (!res_valid || now != previous_record)) begin
        fail($sformatf("%s was withdrawn or changed before res_ready", describe(previous_record)));
      end
      if (res_valid && res_ready) take_record(now);
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_record = now;
    res_ready <= !ready_hold_low && ($urandom_range(0, 99) < ready_percent);
  end

  // ---------------------------------------------------------------------------------------
  // Stream input

  beat_t stream_queue [$];
  beat_t stream_beat;
  int stream_gap_percent;
  int stream_taken;
  realtime stream_take_time;
  int fab_low_count;
  int fab_release_count;
  int fab_edges_after_core;
  bit stream_hold_check;
  bit core_reset_applied;

  always @(posedge fab_clk) begin
    bit blocked;
    string reason;

    if (!fab_rst_n) begin
      fab_low_count++;
      fab_release_count = 0;
      if (fab_low_count == 3) model.reset_fab();
    end
    else if (fab_low_count > 0) begin
      fab_release_count++;
      if (fab_release_count > 2) fab_low_count = 0;
    end

    // a core reset closes the port from the 4th fab_clk edge after its 3rd core_clk edge
    if (core_third_edge && $realtime > core_third_edge_time) begin
      fab_edges_after_core++;
      if (fab_edges_after_core == 4 && !core_reset_applied) begin
        model.reset_core();
        core_reset_applied = 1;
      end
    end
    else if (!core_third_edge) begin
      fab_edges_after_core = 0;
      core_reset_applied = 0;
    end

    blocked = 0;
    reason = "";
    if (fab_low_count >= 3) begin
      blocked = 1;
      reason = $sformatf("%0d fab_clk edges after fab_rst_n fell", fab_low_count);
    end
    if (fab_edges_after_core >= 4) begin
      blocked = 1;
      reason = $sformatf("%0d fab_clk edges after the 3rd core_clk edge of a core reset", fab_edges_after_core);
    end
    if (stream_hold_check) begin
      blocked = 1;
      reason = "the loader is in reset";
    end

    if (s_axis_tvalid && s_axis_tready) begin
      if (monitors_on && blocked) fail($sformatf("stream beat taken while %s", reason));
      model.beat(stream_beat.data, stream_beat.user, stream_beat.last);
      stream_taken++;
      stream_take_time = $realtime;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (stream_queue.size() > 0 && $urandom_range(0, 99) >= stream_gap_percent) begin
        stream_beat = stream_queue.pop_front();
        s_axis_tdata <= stream_beat.data;
        s_axis_tuser <= stream_beat.user;
        s_axis_tlast <= stream_beat.last;
        s_axis_tvalid <= 1;
      end
      else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  task automatic load_window(window_image window);
    window.make_beats();
    foreach (window.beats[k]) stream_queue.push_back(window.beats[k]);
  endtask

  task automatic load_block(block_image block);
    block.make_beats();
    foreach (block.beats[k]) stream_queue.push_back(block.beats[k]);
  endtask

  // ---------------------------------------------------------------------------------------
  // Helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_stream_empty();
    longint limit;
    limit = core_cycle + 100000;
    while (stream_queue.size() > 0 || s_axis_tvalid) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail($sformatf("the stream port took no beat for too long (%0d beats waiting)", stream_queue.size()));
    end
  endtask

  // Every load that the model has seen is complete in the design, and the broadcast is done.
  // settle, wait_idle and wait_link run in one helper process, so that their code exists once.
  task automatic settle_now();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int tries;
    wait_stream_empty();
    tries = 0;
    forever begin
      raw_read(REG_LOADS, data, response, lost);
      if (response == RESP_OKAY && data == {model.block_loads, model.reference_loads}) break;
      tries++;
      if (tries > 400) fail($sformatf("LOADS reads %h (rresp %0d), expected %h", data, response, {model.block_loads, model.reference_loads}));
      cycles(8);
    end
    tries = 0;
    forever begin
      raw_read(REG_STATUS, data, response, lost);
      if (response == RESP_OKAY && data[STATUS_WINDOW_HALF] == model.window_half[0] && !data[STATUS_PENDING_WINDOW]) break;
      tries++;
      if (tries > 400) fail($sformatf("STATUS reads %h, expected window_half %0d and no window pending", data, model.window_half));
      cycles(8);
    end
  endtask

  // every result of the model has left the port, and no tile is busy
  task automatic wait_idle_now();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    longint limit;
    bit waiting;
    sync();
    limit = core_cycle + 30000;
    forever begin
      waiting = model.expected_search.size() > 0;
      for (int t = 0; t < TILES; t++) waiting |= model.expected_lane[t].size() > 0;
      if (!waiting) begin
        raw_read(REG_STATUS, data, response, lost);
        if (response == RESP_OKAY && data[3:0] == 4'd0 && !data[STATUS_PENDING_SEARCH]) break;
      end
      else begin
        cycles(16);
      end
      if (core_cycle > limit) begin
        fail($sformatf("results never left the port (%0d search, %0d %0d %0d %0d lane records due, STATUS %h)", model.expected_search.size(),
                       model.expected_lane[0].size(), model.expected_lane[1].size(), model.expected_lane[2].size(),
                       model.expected_lane[3].size(), data));
      end
    end
    axi.check(REG_STATUS);
    sync();
  endtask

  task automatic wait_link_now(bit value);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int tries;
    tries = 0;
    forever begin
      raw_read(REG_LINK, data, response, lost);
      if (!lost && response == RESP_OKAY && data == {31'd0, value}) break;
      tries++;
      if (tries > 200) fail($sformatf("LINK reads %h, expected %0d", data, value));
    end
  endtask

  int helper_command;
  bit helper_argument;
  int helper_requests;
  int helper_done;

  initial begin
    helper_requests = 0;
    helper_done = 0;
    forever begin
      @(posedge core_clk);
      if (helper_done != helper_requests) begin
        case (helper_command)
          1: settle_now();
          2: wait_idle_now();
          default: wait_link_now(helper_argument);
        endcase
        helper_done = helper_requests;
      end
    end
  end

  task automatic helper(int command, bit argument);
    helper_command = command;
    helper_argument = argument;
    helper_requests++;
    while (helper_done != helper_requests) @(posedge core_clk);
  endtask

  task automatic settle();
    helper(1, 0);
  endtask

  task automatic wait_idle();
    helper(2, 0);
  endtask

  task automatic wait_link(bit value);
    helper(3, value);
  endtask

  task automatic wait_search_record(int records_before);
    longint limit;
    limit = core_cycle + 200000;
    while (search_records <= records_before) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail("the search record never came");
    end
  endtask

  // poll the slave during a reset; a core-side read between two LINK reads that both say the
  // core is in reset must answer SLVERR, and between two that say it is not, OKAY
  bit poll_enable;
  bit poll_running;
  int poll_rounds;
  bit link_seen_high;

  task automatic poll_loop();
    logic [31:0] link_before;
    logic [31:0] link_after;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] link_response;
    bit lost;
    bit lost_link;
    int epoch;
    poll_running = 1;
    while (poll_enable) begin
      epoch = axil_epoch;
      raw_read(REG_LINK, link_before, link_response, lost_link);
      raw_read(REG_STATUS, data, response, lost);
      lost |= lost_link;
      raw_read(REG_LINK, link_after, link_response, lost_link);
      lost |= lost_link;
      if (!lost && epoch == axil_epoch) begin
        if (link_response != RESP_OKAY) fail("LINK answered SLVERR");
        if (response == RESP_SLVERR && data != 32'd0) fail($sformatf("a core-side read answered SLVERR with data %h", data));
        if (link_before[0] && link_after[0] && response != RESP_SLVERR) fail("STATUS answered OKAY while LINK says the core is in reset");
        if (!link_before[0] && !link_after[0] && response != RESP_OKAY) fail("STATUS answered SLVERR while LINK says the core is out of reset");
        if (link_after[0]) link_seen_high = 1;
      end
      raw_read(REG_ID, data, response, lost);
      if (!lost && epoch == axil_epoch && (response != RESP_OKAY || data != ID_VALUE)) fail($sformatf("ID read %h (rresp %0d) during a reset", data, response));
      raw_read(REG_SCRATCH, data, response, lost);
      if (!lost && epoch == axil_epoch && (response != RESP_OKAY || data != model.scratch)) begin
        fail($sformatf("SCRATCH read %h (rresp %0d), expected %h", data, response, model.scratch));
      end
      poll_rounds++;
    end
    poll_running = 0;
  endtask

  task automatic start_polling();
    poll_enable = 1;
    link_seen_high = 0;
    fork
      poll_loop();
    join_none
  endtask

  task automatic stop_polling();
    poll_enable = 0;
    while (poll_running) @(posedge core_clk);
  endtask

  task automatic wait_beats(int count);
    longint limit;
    limit = core_cycle + 100000;
    while (stream_taken < count) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail("the stream stopped taking beats");
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Start-up: all three resets together, then every port idle

  task automatic start_up();
    core_rst_n = 0;
    axil_rst_n = 0;
    fab_rst_n = 0;
    cycles(24);
    core_rst_n <= 1;
    axil_rst_n <= 1;
    @(posedge fab_clk);
    fab_rst_n <= 1;
    cycles(16);
    monitors_on = 1;
    wait_link(0);
    axi.check(REG_ID);
    axi.check_bits(REG_STATUS, 32'hFFFFFFFF);
    axi.check(REG_LOADS);
    axi.check(REG_CFG_SELECT);
    axi.check(REG_CFG_DATA_LO);
    axi.check(REG_RUN_POSITION);
    axi.check(REG_RUN_COUNT);
  endtask

  // the rows' results and accumulators as they stand, through the state program
  task automatic dump_state(logic [3:0] tiles);
    axi.install(state_kernel(), tiles);
    axi.lane_pass(tiles, 0, 0, 1, 1);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------
  // Runs

  // Sustained search on all tiles with fresh loads streamed during every search. The bench
  // cannot see the scores inside, so it times each search from the edge at which the slave
  // takes RUN to the search record. Searches of C and 2C candidates differ by C candidates of
  // steady state, which gives cycles per candidate as the difference of the times over C.
  task automatic test_workload();
    localparam int SHORT = 32;
    realtime elapsed [4];
    window_image window;
    block_image block;
    int x0 [5];
    int y0 [5];
    real per_candidate;
    real worst;

    axi.install(search_kernel(), 4'hF);
    for (int i = 0; i < 5; i++) begin
      x0[i] = $urandom_range(0, 31);
      y0[i] = $urandom_range(0, 63);
    end
    window = new();
    block = new();
    block.copy_from(window, 1, x0[0] + 3, y0[0] + 1);
    load_window(window);
    load_block(block);
    settle();

    for (int i = 0; i < 4; i++) begin
      int count;
      int records_before;
      int number;
      realtime taken;
      window_image next_window;
      block_image next_block;
      count = (i % 2 == 0) ? SHORT : 2 * SHORT;
      next_window = new();
      next_block = new();
      next_block.copy_from(next_window, (i + 2) % 4, x0[i + 1] + 5, y0[i + 1] + 2);
      axi.set_pass(x0[i], y0[i], 8, count / 8, 0);
      records_before = search_records;
      number = axi.run(0, 4'hF);
      axi_await(number);
      taken = done_take_time[number];
      load_window(next_window);
      load_block(next_block);
      wait_search_record(records_before);
      elapsed[i] = search_record_time - taken;
      settle();
      wait_idle();
    end

    worst = 0.0;
    for (int i = 0; i < 4; i += 2) begin
      per_candidate = (elapsed[i + 1] - elapsed[i]) / (SHORT * core_half * 2.0);
      if (per_candidate > worst) worst = per_candidate;
    end
    $display("workload: RUN to record %0.1f, %0.1f, %0.1f, %0.1f core cycles", elapsed[0] / (2.0 * core_half),
             elapsed[1] / (2.0 * core_half), elapsed[2] / (2.0 * core_half), elapsed[3] / (2.0 * core_half));
    $display("FIGURE cycles_per_candidate %0.2f", worst);
  endtask

  // The traffic that every reset cuts: a long search, a full-rate load and AXI polling. The
  // reset comes once the bench has taken the number of beats of the new window that it waits for.
  task automatic traffic_setup();
    window_image window;
    block_image block;
    window = new();
    block = new();
    block.copy_from(window, 3, 9, 20);
    load_window(window);
    load_block(block);
    settle();
  endtask

  task automatic traffic_start(logic [3:0] searching, ref window_image next_window, ref block_image next_block, input int beats);
    int start;
    axi.search(searching, 5, 16, 8, 6);
    sync();
    next_window = new();
    next_block = new();
    start = stream_taken;
    load_window(next_window);
    load_block(next_block);
    start_polling();
    wait_beats(start + beats);
  endtask

  task automatic test_reset_core();
    window_image window;
    block_image block;
    window_image fresh;
    block_image fresh_block;
    int start;
    logic [1:0] response;
    bit lost;
    logic [31:0] select_value;
    int number;

    axi.install(search_kernel(), 4'b0111);
    axi.install(halfpel_kernel(), 4'b1000);
    axi.install_coefficients(4'b1000, 0);
    traffic_setup();

    // tile 3 leaves its records waiting on the port while tiles 0 to 2 search
    ready_hold_low = 1;
    axi.lane_pass(4'b1000, 2, 7, 8, HALFPEL_PERIOD);
    start = stream_taken;
    traffic_start(4'b0111, fresh, fresh_block, 100);

    @(posedge core_clk);
    core_rst_n <= 0;
    report($sformatf("core_rst_n falls with %0d of 256 window beats taken, %0d search records out, res_valid %b",
                     stream_taken - start, search_records, res_valid));
    ready_hold_low = 0;
    ready_percent = 100;
    while (!link_seen_high) @(posedge core_clk);
    raw_write(REG_RUN_POSITION, 32'h00001F1F, response, lost);
    if (response != RESP_SLVERR) fail("a core-side write answered OKAY while LINK says the core is in reset");
    cycles(120);
    if (!core_reset_applied) fail("the core reset never reached the stream side");
    stop_polling();

    // the first access after the reset, valid from the edge at which the pin rises: an OKAY
    // write acts and a SLVERR one has none
    select_value = {9'd0, 7'd33, 2'd0, 2'd0, 3'd0, 5'b00101, 4'b1001};
    @(posedge core_clk iff axil_phase);
    number = axi.submit(axi.request(1, 0, REG_CFG_SELECT, select_value, 0));
    @(posedge core_clk iff !axil_phase);
    core_rst_n <= 1;
    axi_await(number);
    response = done_bresp[number];
    report($sformatf("core_rst_n rises; the write in the next AXI cycle answers %s", response == RESP_OKAY ? "OKAY" : "SLVERR"));
    if (response == RESP_OKAY) void'(model.write(REG_CFG_SELECT, select_value, 0, 4'd0, 0));
    else if (response != RESP_SLVERR) fail($sformatf("CFG_SELECT write after the core reset answered %0d", response));
    wait_link(0);
    axi.check(REG_CFG_SELECT);
    axi.check(REG_RUN_POSITION);
    // whether a core reset leaves load_aborted set is left open
    axi.check_bits(REG_STATUS, ~32'h130);

    // the tail of the cut load is dropped, the block behind it loads, then a fresh window
    window = new();
    load_window(window);
    settle();
    void'(axi.write(REG_STATUS, 32'hF00));
    axi.check(REG_STATUS);
    axi.install_controls(search_kernel(), 4'b0111);
    axi.install_controls(halfpel_kernel(), 4'b1000);
    axi.lane_pass(4'b1000, 30, 60, 8, HALFPEL_PERIOD);
    axi.search(4'b0111, 20, 50, 4, 3);
    wait_idle();
  endtask

  task automatic test_reset_fab();
    window_image fresh;
    block_image fresh_block;
    int start;
    int records_before;
    int taken_in_reset;

    axi.install(search_kernel(), 4'hF);
    traffic_setup();
    records_before = search_records;
    start = stream_taken;
    traffic_start(4'hF, fresh, fresh_block, 100);

    @(posedge fab_clk);
    fab_rst_n <= 0;
    report($sformatf("fab_rst_n falls with %0d of 256 window beats taken (the last %0.3f ns ago), %0d search records out",
                     stream_taken - start, $realtime - stream_take_time, search_records - records_before));
    taken_in_reset = stream_taken;
    repeat (40) @(posedge fab_clk);
    fab_rst_n <= 1;
    report($sformatf("fab_rst_n rises, %0d beats taken in the two edges the reset allows", stream_taken - taken_in_reset));

    // the running search finishes on the core side; the tail of the cut window is dropped, the
    // block behind it loads, and the window comes again
    wait_search_record(records_before);
    load_window(fresh);
    settle();
    stop_polling();
    report($sformatf("%0d polling rounds answered during the reset", poll_rounds));
    if (!model.load_aborted) fail("the model lost the aborted load");
    axi.check(REG_STATUS);
    void'(axi.write(REG_STATUS, 32'd1 << STATUS_LOAD_ABORTED));
    axi.check(REG_STATUS);
    axi.check(REG_LOADS);
    axi.search(4'hF, 28, 61, 6, 2);
    wait_idle();
  endtask

  task automatic test_reset_axil();
    window_image fresh;
    block_image fresh_block;
    int records_before;
    int probe;
    int cut;

    axi.install(search_kernel(), 4'hF);
    void'(axi.write(REG_SCRATCH, 32'hA5A5F00F));
    traffic_setup();
    records_before = search_records;
    traffic_start(4'hF, fresh, fresh_block, 60);

    // The reset cuts a read of a busy tile's context memory, which waits for the search to end.
    // The read changes nothing that the bench looks at later.
    axi.select(4'b0010, 5'b00001, 0, 5);
    cut = axi.submit(axi.request(0, 1, REG_CFG_READ_LO, 32'd0, 0));
    while (!(axi_active && axi_finished == cut && ar_taken)) @(posedge core_clk);
    cycles(6);
    @(posedge core_clk iff !axil_phase);
    axil_rst_n <= 0;
    axil_epoch++;
    while (axil_low_count < 3) @(posedge core_clk);
    probe = axi.submit(axi.request(0, 1, REG_SCRATCH, 32'd0, 1));
    repeat (30) @(posedge core_clk iff !axil_phase);
    axil_rst_n <= 1;
    axi_await(probe);
    axil_epoch++;
    if (!done_lost[cut]) fail("the CFG_READ_LO that the reset cut was answered");
    report($sformatf("a CFG_READ_LO waiting on a busy tile was lost; SCRATCH read in the reset answered after it with %h", done_rdata[probe]));

    // the core side went on: the search ends and the load completes
    wait_search_record(records_before);
    settle();
    stop_polling();
    axi.check(REG_CFG_SELECT);
    axi.check(REG_SCRATCH);
    void'(axi.write(REG_SCRATCH, 32'h0BADF00D));
    axi.check(REG_SCRATCH);
    axi.check(REG_LOADS);
    axi.check(REG_STATUS);
    axi.read_words(2, 1, 3, 4);
    axi.search(4'hF, 0, 0, 5, 5);
    wait_idle();
  endtask

  // two tiles filter and one searches while res_ready is random
  task automatic test_backpressure();
    window_image window;
    block_image block;
    int first_block;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int tries;

    axi.install(search_kernel(), 4'b1001);
    axi.install(halfpel_kernel(), 4'b0110);
    axi.install_coefficients(4'b0110, 0);
    window = new();
    block = new();
    block.copy_from(window, 0, 12, 40);
    load_window(window);
    load_block(block);
    settle();

    ready_percent = 30;
    axi_ready_percent = 60;
    for (int i = 0; i < 6; i++) begin
      int windows;
      windows = (i == 3) ? 11 : 8;
      wait_idle();
      // odd rounds start the filters while the search runs
      if (i % 2 == 0) axi.lane_pass(4'b0110, $urandom_range(0, 31), $urandom_range(0, 63), windows, HALFPEL_PERIOD);
      axi.search(i == 2 ? 4'b1001 : 4'b0001, 8 + i, 36 + i, 4, 2 + i);
      if (i % 2 == 1) axi.lane_pass(4'b0110, $urandom_range(0, 31), $urandom_range(0, 63), windows, HALFPEL_PERIOD);
    end
    wait_idle();
    if (!model.result_overflow) fail("the model saw no overflow");
    axi.check_sticky(STATUS_RESULT_OVERFLOW);

    // everything waits, then leaves in the stated order
    ready_hold_low = 1;
    first_block = lane_block_log.size();
    axi.lane_pass(4'b0110, 4, 9, 8, HALFPEL_PERIOD);
    axi.search(4'b0001, 10, 38, 4, 4);
    cycles(600);

    // a RUN to a tile whose results wait and a free one, an empty mask, and a search while one
    // is pending; tile 3 runs its search program as a lane pass
    axi.run_busy = 4'b0110;
    axi.lane_pass(4'b1010, 6, 11, 2, 16);
    axi.run_busy = 4'd0;
    axi.check_sticky(STATUS_RUN_ERROR);
    void'(axi.write(REG_RUN, 32'd0));
    axi.check_sticky(STATUS_RUN_ERROR);
    tries = 0;
    forever begin
      raw_read(REG_STATUS, data, response, lost);
      if (!data[0] && data[STATUS_PENDING_SEARCH]) break;
      tries++;
      if (tries > 100) fail($sformatf("STATUS %h: tile 0 never freed while its search record waits", data));
    end
    if (data[2:1] != 2'b11) fail($sformatf("STATUS %h: tiles 1 and 2 are not busy while their records wait", data));
    duplicate_allowed = 1;
    duplicate_record = model.expected_search[model.expected_search.size() - 1];
    axi.search(4'b0001, 10, 38, 4, 4);
    sync();
    if (!model.run_error) fail("the model saw no run error");
    axi.check_sticky(STATUS_RUN_ERROR);

    ready_hold_low = 0;
    ready_percent = 100;
    wait_idle();
    cycles(400);
    if (lane_block_log.size() < first_block + 2) fail("the lane records of tiles 1 and 2 are missing");
    if (lane_block_log[first_block] != 1 || lane_block_log[first_block + 1] != 2) begin
      fail($sformatf("waiting lane records left tile %0d first, then tile %0d", lane_block_log[first_block], lane_block_log[first_block + 1]));
    end

    // a search RUN on a filtering tile and a free one: the free one searches alone
    axi.lane_pass(4'b0010, 1, 2, 8, HALFPEL_PERIOD);
    axi.run_busy = 4'b0010;
    axi.search(4'b1010, 3, 4, 3, 2);
    axi.run_busy = 4'd0;
    wait_idle();
    if (!model.run_error) fail("the model saw no run error");
    axi.check_sticky(STATUS_RUN_ERROR);
    sync();
  endtask

  // configuration writes back to back with auto-increment, read back
  task automatic test_config();
    axi_request_t split;
    window_image window;
    block_image block;
    logic [63:0] word;
    int records_before;

    // own registers, unmapped addresses and a read with a write in the same cycle
    axi.check(REG_ID);
    axi.check(REG_LINK);
    axi.check(REG_SCRATCH);
    void'(axi.write(REG_SCRATCH, 32'h12345678));
    axi.check(REG_SCRATCH);
    void'(axi.submit(axi.request(1, 1, REG_SCRATCH, 32'hCAFE0001, 1)));
    void'(axi.submit(axi.request(1, 1, REG_CFG_DATA_LO, 32'h5EED0002, 1)));
    void'(axi.write(12'h200, 32'hFFFFFFFF));
    axi.check(12'h200);
    axi.check(12'hFFC);
    axi.check(REG_CFG_DATA_HI);
    void'(axi.write(REG_RUN_POSITION, 32'h00000101));
    split = axi.request(1, 0, REG_SCRATCH, 32'h0F0F0F0F, 1);
    split.address_delay = 3;
    void'(axi.submit(split));
    axi.check(REG_SCRATCH);
    axi.check(REG_RUN_POSITION);
    split = axi.request(1, 0, REG_SCRATCH, 32'h3C3C5A5A, 1);
    split.data_delay = 2;
    void'(axi.submit(split));
    axi.check(REG_SCRATCH);
    // wstrb is taken as all ones
    split = axi.request(1, 0, REG_SCRATCH, 32'h76543210, 1);
    split.strobe = 4'b0010;
    void'(axi.submit(split));
    axi.check(REG_SCRATCH);
    void'(axi.write(REG_RUN_POSITION, 32'hFFFFFFFF));
    axi.check(REG_RUN_POSITION);
    void'(axi.write(REG_RUN_COUNT, 32'hFFFFFFFF));
    axi.check(REG_RUN_COUNT);
    void'(axi.write(REG_CFG_SELECT, 32'hFFFFFFFF));
    axi.check(REG_CFG_SELECT);

    // every word of every row, then ranges on single tiles and several rows at once, with the
    // responses taken late at random
    axi_ready_percent = 40;
    axi.fill_words(4'hF, 5'b11111, 0, 128);
    axi.fill_words(4'b0100, 5'b01010, 40, 20);
    axi.fill_words(4'b1001, 5'b00101, 120, 16);
    axi.fill_words(4'b0010, 5'b10000, 0, 4);
    axi.read_words(0, 0, 0, 128);
    axi.read_words(3, LAST_ROW, 0, 128);
    for (int t = 0; t < TILES; t++) begin
      for (int r = 0; r < ROWS; r++) axi.read_words(t, r, 36, 28);
    end
    axi.read_words(1, 2, 118, 14);
    axi.read_words(3, 0, 120, 10);
    sync();
    axi_ready_percent = 100;

    // targets 1 and 2 read 0 and still step the index
    axi.select(4'b0001, 5'b00001, 1, 0);
    axi.check(REG_CFG_READ_LO);
    axi.check(REG_CFG_READ_HI);
    axi.check(REG_CFG_SELECT);
    axi.select(4'b0001, LAST_ROW_MASK, 2, 3);
    axi.check(REG_CFG_READ_LO);
    axi.check(REG_CFG_READ_HI);
    axi.check(REG_CFG_SELECT);
    axi.select(4'b0000, 5'b00001, 0, 9);
    void'(axi.write(REG_CFG_DATA_HI, 32'h1));
    axi.check(REG_CFG_SELECT);

    // a configuration write to a busy tile waits for its pass; the pass runs the old program
    axi.install(search_kernel(), 4'hF);
    window = new();
    block = new();
    block.copy_from(window, 0, 2, 3);
    load_window(window);
    load_block(block);
    settle();
    records_before = search_records;
    axi.search(4'b0001, 0, 0, 8, 8);
    // the read of CFG_SELECT in the same cycle waits for the write under way
    word = make_word(OP_ADD, SRC_OWN, 0, SRC_NEAR, 1, 0, 0, 0, 0, 0, 0, 1);
    axi.select(4'b0001, LAST_ROW_MASK, 0, 16);
    void'(axi.write(REG_CFG_DATA_LO, word[31:0]));
    split = axi.request(1, 1, REG_CFG_DATA_HI, word[63:32], 1);
    split.read_address = REG_CFG_SELECT;
    void'(axi.submit(split));
    sync();
    if (search_records == records_before) fail("the configuration write to a busy tile was answered before its search record");
    axi.read_words(0, 3, 15, 3);
    axi.configure_word(4'b0001, LAST_ROW_MASK, 0, 16, make_word(OP_ADD, SRC_OWN, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, 1));
    wait_idle();
    axi.search(4'b0011, 1, 2, 3, 4);
    wait_idle();
    void'(axi.write(REG_RUN, 32'd0));
    axi.check(REG_STATUS);
    void'(axi.write(REG_STATUS, 32'hFFFFFFFF));
    axi.check(REG_STATUS);
  endtask

  // loads during a search go to the other half or wait, and never change the running pass
  task automatic test_pingpong();
    window_image first;
    window_image second;
    window_image third;
    window_image fourth;
    block_image block;
    block_image next_block;
    realtime block_done;
    int number;
    int start;
    int records_before;
    int tries;
    longint run_cycle;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;

    axi.install(search_kernel(), 4'hF);
    first = new();
    block = new();
    block.copy_from(first, 2, 14, 30);
    load_window(first);
    load_block(block);
    settle();

    // The second window fills the other half at once. The third waits in the store for the
    // pass on this half, and the beats of the fourth wait in the FIFO behind it.
    records_before = search_records;
    axi.search(4'hF, 10, 26, 8, 10);
    sync();
    run_cycle = core_cycle;
    raw_read(REG_STATUS, data, response, lost);
    if (data[3:0] != 4'hF || !data[STATUS_PENDING_SEARCH]) fail($sformatf("STATUS reads %h while all tiles search", data));
    second = new();
    third = new();
    fourth = new();
    next_block = new();
    next_block.copy_from(fourth, 1, 3, 3);
    start = stream_taken;
    load_window(second);
    load_window(third);
    load_block(next_block);
    load_window(fourth);
    tries = 0;
    forever begin
      raw_read(REG_STATUS, data, response, lost);
      if (data[STATUS_WINDOW_HALF] == 1'b0) break;
      if (search_records != records_before) fail("the second window waited for a pass on the other half");
      tries++;
      if (tries > 2000) fail("the second window was never broadcast");
      cycles(4);
    end
    report($sformatf("the second window was broadcast %0d core cycles after RUN, during the search", core_cycle - run_cycle));
    wait_beats(start + 2 * REFERENCE_BEATS);
    cycles(40);
    raw_read(REG_STATUS, data, response, lost);
    if (search_records == records_before && !data[STATUS_PENDING_WINDOW]) fail($sformatf("STATUS reads %h while a loaded window waits for the pass", data));
    wait_search_record(records_before);
    if (stream_taken >= start + 3 * REFERENCE_BEATS + BLOCK_BEATS) fail("the fourth window was taken while the third waited for its broadcast");
    wait_idle();
    settle();
    axi.search(4'hF, 0, 0, 6, 6);
    wait_idle();

    // a RUN waits for a block load that is under way, and the pass sees the new block
    block = new();
    block.copy_from(fourth, 0, 20, 45);
    axi.set_pass(17, 42, 6, 6, 0);
    sync();
    stream_gap_percent = 90;
    start = stream_taken;
    load_block(block);
    wait_beats(start + 2);
    number = axi.submit(axi.request(1, 0, REG_RUN, 32'h0000000F, 0));
    wait_beats(start + 8);
    block_done = stream_take_time;
    void'(model.write(REG_RUN, 32'h0000000F, 0, 4'd0, 0));
    axi_await(number);
    if (done_bresp[number] != RESP_OKAY) fail("RUN behind a block load answered SLVERR");
    if (done_response_time[number] < block_done) fail("RUN was answered before the block load under way had ended");
    stream_gap_percent = 0;
    wait_idle();
    settle();

    // and back to the first half, with counts of 0 that stand for 64
    load_window(first);
    settle();
    axi.search(4'b1010, 31, 63, 2, 2);
    axi.search(4'b0100, 7, 7, 0, 1);
    wait_idle();
    axi.search(4'b1000, 3, 60, 1, 0);
    wait_idle();

    // ties: tiles 1 and 3 hold the same pixels, and the block sits at candidates 1 and 17 of
    // both, so the record names tile 1 and candidate 1
    second = new();
    block = new();
    block.copy_from(second, 1, 21, 5);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 32; x++) second.set(3, x, y, second.at(1, x, y));
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        second.set(1, 37 + x, 5 + y, block.pixel[y][x]);
        second.set(3, 37 + x, 5 + y, block.pixel[y][x]);
      end
    end
    load_window(second);
    load_block(block);
    settle();
    axi.search(4'b1110, 20, 5, 18, 1);
    sync();
    if (model.expected_search[0].tile != 2'd1 || model.expected_search[0].data[47:32] != 16'd1) fail("the model breaks the tie the wrong way");
    wait_idle();

    // Tiles 1 and 2 lose the mark on their last word and give no score. The pass starts at
    // (0, 0) so that candidate 0 has the same fields whichever way its position is read.
    axi.configure_word(4'b0110, LAST_ROW_MASK, 0, 16, make_word(OP_ADD, SRC_OWN, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, 0));
    axi.search(4'b0110, 0, 0, 2, 2);
    sync();
    if (model.expected_search[0].data != 128'hFFFF) fail("the model gives a score to a pass without marks");
    wait_idle();
    axi.search(4'b0011, 0, 0, 3, 1);
    wait_idle();

    // candidate numbers past 255
    axi.configure_word(4'b0110, LAST_ROW_MASK, 0, 16, make_word(OP_ADD, SRC_OWN, 0, SRC_NEAR, 0, 0, 0, 0, 0, 0, 0, 1));
    block.copy_from(second, 1, 17, 41);
    load_block(block);
    settle();
    axi.search(4'b0010, 5, 37, 0, 8);
    wait_idle();
  endtask

  // half-pel filter and 8x8 transform, against the model and against a direct computation
  task automatic test_kernels();
    window_image window;
    window_image columns;
    matrix intermediate [TILES];
    int x0;
    int y0;

    // half-pel on all tiles, one of them with 0 and 255 in alternate rows
    axi.install(halfpel_kernel(), 4'hF);
    axi.install_coefficients(4'hF, 0);
    window = new();
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 32; x++) window.set(2, x, y, (y % 2 == 0) ? 8'd0 : 8'd255);
    end
    load_window(window);
    settle();
    x0 = 27;
    y0 = 58;
    axi.lane_pass(4'hF, x0, y0, 8, HALFPEL_PERIOD);
    sync();
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (model.expected_lane[t][k].data != direct_halfpel(window, t, x0, y0 + k)) fail("the model differs from the direct half-pel filter");
      end
    end
    wait_idle();

    // row pass, tile 0 on a flat block of 255
    axi.install(row_pass_kernel(), 4'hF);
    axi.install_coefficients(4'hF, 1);
    window = new();
    x0 = 6;
    y0 = 60;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) window.set(0, x0 + x, y0 + y, 8'd255);
    end
    load_window(window);
    settle();
    axi.lane_pass(4'hF, x0, y0, 8, ROW_PASS_PERIOD);
    sync();
    for (int t = 0; t < TILES; t++) begin
      matrix direct;
      direct = direct_row_pass(window, t, x0, y0);
      intermediate[t] = new();
      for (int r = 0; r < 8; r++) begin
        for (int u = 0; u < 8; u++) begin
          intermediate[t].value[r][u] = int'($signed(model.expected_lane[t][r].data[16 * u +: 16]));
          if (intermediate[t].value[r][u] != direct.value[r][u]) fail("the model differs from the direct row pass");
        end
      end
    end
    wait_idle();

    // column pass on the intermediate, written back as a window
    axi.install(column_pass_kernel(), 4'hF);
    columns = new();
    for (int t = 0; t < TILES; t++) column_layout(intermediate[t], columns, t, 3, 17);
    load_window(columns);
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      axi.lane_pass(4'hF, 3, 17 + 8 * pass, 2 * COLUMNS_PER_PASS, COLUMN_PASS_PERIOD);
      sync();
      for (int t = 0; t < TILES; t++) begin
        matrix direct;
        longint peak;
        direct = direct_column_pass(intermediate[t], peak);
        if (t == 0 && peak != 64'd16711680) fail($sformatf("the flat block peaks at %0d in the direct column pass", peak));
        for (int v = 0; v < COLUMNS_PER_PASS; v++) begin
          for (int w = 0; w < 8; w++) begin
            if (int'($signed(model.expected_lane[t][v].data[16 * w +: 16])) != direct.value[w][COLUMNS_PER_PASS * pass + v]) begin
              fail("the model differs from the direct column pass");
            end
          end
        end
      end
      if (model.expected_lane[0][0].data[15:0] != 16'd32640 && pass == 0) fail("the flat block does not give a DC of 32640");
      wait_idle();
    end

    // more marks than a tile keeps
    axi.install(halfpel_kernel(), 4'b0100);
    axi.install_coefficients(4'b0100, 0);
    axi.lane_pass(4'b0100, 0, 0, 13, HALFPEL_PERIOD);
    wait_idle();
    axi.check(REG_STATUS);
  endtask

  // fab_clk stops with the FIFO empty, a core reset comes, and fab_clk starts with tvalid high
  task automatic test_fab_stop();
    window_image window;
    block_image block;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;

    axi.install(search_kernel(), 4'hF);
    window = new();
    block = new();
    load_window(window);
    load_block(block);
    settle();

    // The rows hold results from a search and are idle when the reset comes, so only the reset
    // opens their clock gates.
    axi.search(4'hF, 3, 5, 2, 2);
    wait_idle();
    while (!s_axis_tready) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_enable = 0;
    cycles(20);

    @(posedge core_clk);
    core_rst_n <= 0;
    cycles(60);
    wait_link(1);
    raw_read(REG_STATUS, data, response, lost);
    if (response != RESP_SLVERR || data != 32'd0) fail($sformatf("STATUS in a core reset answered %0d with %h", response, data));
    model.reset_core();
    core_reset_applied = 1;
    stream_hold_check = 1;

    window = new();
    block = new();
    block.copy_from(window, 2, 11, 11);
    load_window(window);
    load_block(block);
    cycles(4);
    fab_enable = 1;
    repeat (80) @(posedge fab_clk);

    @(posedge core_clk);
    core_rst_n <= 1;
    stream_hold_check = 0;
    wait_link(0);
    axi.check_bits(REG_STATUS, ~32'h130);
    settle();
    dump_state(4'hF);
    axi.install(search_kernel(), 4'hF);
    axi.search(4'hF, 9, 9, 4, 4);
    wait_idle();
  endtask

  // random programs on every ALU operation and operand source
  task automatic test_alu();
    window_image window;
    block_image block;
    logic [63:0] coefficients;
    logic [127:0] earlier_record;
    window = new();
    block = new();
    load_window(window);
    load_block(block);
    for (int k = 0; k < 8; k++) axi.configure_word(4'hF, LAST_ROW_MASK, 2, k, {$urandom(), $urandom()});
    settle();

    // the reset left every result and accumulator at 0
    dump_state(4'hF);
    for (int round = 0; round < 6; round++) begin
      kernel first;
      kernel second;
      int period;
      int windows;
      period = 1 + 3 * round;
      if (period > 15) period = 15;
      first = random_kernel(period, 2, seed * 10 + round);
      second = random_kernel(period + 1, 1, seed * 10 + round + 5);
      axi.install(first, 4'b0011);
      axi.install(second, 4'b1100);
      windows = (round == 1) ? 3 : 4;
      axi.set_pass($urandom_range(0, 31), $urandom_range(0, 63), windows, 0, period);
      void'(axi.write(REG_RUN, {27'd0, 1'b1, 4'b0011}));
      windows = (round == 2) ? 12 : 8;
      axi.set_pass($urandom_range(0, 31), $urandom_range(0, 63), windows, 0, period + 1);
      void'(axi.write(REG_RUN, {27'd0, 1'b1, 4'b1100}));
      wait_idle();

      // a stopped row keeps its results and accumulators into the next pass
      if (round % 2 == 1) dump_state(4'hF);
    end

    // random programs in search passes, one score a candidate from any results, so that the
    // score wraps at 16 bits and ties are rare
    for (int round = 0; round < 2; round++) begin
      kernel first;
      kernel second;
      first = random_kernel(16, 1, seed * 10 + 20 + round);
      second = random_kernel(16, 1, seed * 10 + 30 + round);
      axi.install(first, 4'b0011);
      axi.install(second, 4'b1100);
      axi.search(4'hF, $urandom_range(0, 31), $urandom_range(0, 63), 3, 2);
      wait_idle();
    end

    // row 0 clips on lanes of both signs
    axi.install(clip_kernel(), 4'hF);
    axi.lane_pass(4'hF, $urandom_range(0, 31), $urandom_range(0, 63), 4, 2);
    wait_idle();

    // Coefficients read back through a program. The program's own words and a context word of
    // row 0 share indices with them, and the last request before the pass is that context word.
    // Coefficient 5 of ALU 0 differs from 0x41, the low byte of the program's word 5.
    for (int k = 0; k < 8; k++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      if (k == 5 && word[7:0] == 8'h41) word[7:0] = 8'h14;
      axi.configure_word(4'hF, LAST_ROW_MASK, 2, k, word);
      if (k == 5) coefficients = word;
    end
    axi.install(coefficient_kernel(), 4'hF);
    axi.configure_word(4'hF, 5'b00001, 0, 5, ~coefficients & 64'h00007FFFFFFFFFFF);
    axi.lane_pass(4'hF, 0, 0, 1, 1);
    wait_idle();

    // Two samples in one cycle. After the double score at candidates 0 and 1 the candidate
    // position steps by two, and candidate 3 at x = 3 scores lowest on every tile.
    axi.install(double_mark_kernel(16'h3C64, 0), 4'hF);
    for (int t = 0; t < TILES; t++) begin
      axi.search(4'(1 << t), 0, $urandom_range(0, 63), 4, 1);
      wait_idle();
    end
    axi.lane_pass(4'hF, 0, 0, 1, 1);
    wait_idle();

    // Two samples in one cycle that fill records 3 and 4. The second pass writes record 4 with
    // another value than the first, so a tile that keeps the old record 4 is seen at the port.
    axi.install(double_mark_kernel(16'h1208, 3), 4'hF);
    axi.lane_pass(4'hF, 0, 0, 1, 1);
    sync();
    earlier_record = model.expected_lane[0][4].data;
    wait_idle();
    axi.install(double_mark_kernel(16'h3C64, 3), 4'hF);
    axi.lane_pass(4'hF, 0, 0, 1, 1);
    sync();
    for (int t = 0; t < TILES; t++) begin
      if (model.expected_lane[t].size() != 7) fail($sformatf("the model gives tile %0d %0d records", t, model.expected_lane[t].size()));
    end
    if (model.expected_lane[0][4].data == earlier_record) fail("record 4 of the double-mark pass does not change");
    wait_idle();
  endtask

  // The loader acts on a beat a few cycles after the port takes it, so the status is read
  // only some cycles after the stream has gone quiet.
  task automatic stream_settle();
    settle();
    cycles(40);
  endtask

  // loads that break the stream rules
  task automatic test_loader();
    window_image window;
    block_image block;
    beat_t beat;

    axi.install(search_kernel(), 4'hF);
    window = new();
    block = new();
    load_window(window);
    load_block(block);
    settle();

    // a block that ends early
    block = new();
    block.make_beats();
    for (int k = 0; k < 3; k++) stream_queue.push_back(block.beats[k]);
    stream_queue[stream_queue.size() - 1].last = 1;
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ERROR);

    // a block whose kind changes
    for (int k = 0; k < 5; k++) begin
      beat = block.beats[k];
      if (k == 4) beat.user[1:0] = 2'(KIND_REFERENCE);
      stream_queue.push_back(beat);
    end
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ERROR);

    // a reference load that a new start cuts
    window = new();
    window.make_beats();
    for (int k = 0; k < 40; k++) stream_queue.push_back(window.beats[k]);
    load_block(block);
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ABORTED);

    // a block that runs past its count
    block = new();
    block.make_beats();
    for (int k = 0; k < 8; k++) begin
      beat = block.beats[k];
      beat.last = 0;
      stream_queue.push_back(beat);
    end
    beat.user = 3'b001;
    beat.last = 1;
    stream_queue.push_back(beat);
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ERROR);

    // a reference load that ends early
    window.make_beats();
    for (int k = 0; k < 100; k++) stream_queue.push_back(window.beats[k]);
    stream_queue[stream_queue.size() - 1].last = 1;
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ERROR);

    // a reserved kind, beats without a start, then good loads and a search
    beat.user = 3'b110;
    beat.last = 0;
    stream_queue.push_back(beat);
    stream_settle();
    axi.check_sticky(STATUS_LOAD_ERROR);
    beat.user = 3'b001;
    stream_queue.push_back(beat);
    window = new();
    block = new();
    block.copy_from(window, 3, 25, 3);
    load_window(window);
    load_block(block);
    settle();
    axi.check(REG_STATUS);
    axi.check(REG_LOADS);
    axi.search(4'hF, 22, 1, 6, 4);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------

  initial begin
    realtime limit;
    model = new();
    axi = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    monitors_on = 0;
    failed = 0;
    core_cycle = 0;
    axil_phase = 0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    res_ready = 0;
    scan_en = 0;
    scan_in = '0;
    axi_active = 0;
    axi_finished = 0;
    axi_ready_percent = 100;
    axil_low_count = 0;
    axil_release_count = 0;
    axil_epoch = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    core_low_count = 0;
    core_release_count = 0;
    core_third_edge = 0;
    previous_valid = 0;
    previous_ready = 0;
    open_lane_tile = -1;
    search_records = 0;
    lane_records = 0;
    duplicate_allowed = 0;
    stream_gap_percent = 0;
    stream_taken = 0;
    fab_low_count = 0;
    fab_release_count = 0;
    fab_edges_after_core = 0;
    stream_hold_check = 0;
    core_reset_applied = 0;
    poll_enable = 0;
    poll_running = 0;
    poll_rounds = 0;
    link_seen_high = 0;

    // watchdog
    limit = 200000.0;
    fork
      begin
        #(limit);
        fail("watchdog: the run did not end");
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_axil": test_reset_axil();
      "backpressure": test_backpressure();
      "config": test_config();
      "pingpong": test_pingpong();
      "kernels": test_kernels();
      "fab_stop": test_fab_stop();
      "alu": test_alu();
      "loader": test_loader();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // nothing may be left over: every load done, every result out, the tiles idle
    settle();
    wait_idle();
    $display("%s: %0d search and %0d lane records checked, %0d AXI4-Lite accesses, %0d stream beats, %0d core cycles",
             test_name, search_records, lane_records, axi_finished, stream_taken, core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
