// Self-checking testbench of pea_tile, run by the scripts in tests/cases

`timescale 1ns/1ps

module pea_tile_tb;

  // Script operations, as in model/gen_cases.py
  localparam int OP_END = 'h00;
  localparam int OP_COLUMNS = 'h01;
  localparam int OP_WRITE = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_POLL = 'h04;
  localparam int OP_FILL = 'h05;
  localparam int OP_SEND_HELD = 'h06;
  localparam int OP_WAIT_FILLS = 'h07;
  localparam int OP_WAIT_TILES = 'h08;
  localparam int OP_WAIT_CYCLES = 'h09;
  localparam int OP_CORE_RESET_ASSERT = 'h0A;
  localparam int OP_CORE_RESET_RELEASE = 'h0B;
  localparam int OP_CTRL_RESET_ASSERT = 'h0C;
  localparam int OP_CTRL_RESET_RELEASE = 'h0D;
  localparam int OP_PHASE_GLITCH = 'h0E;
  localparam int OP_PHASE_SHIFT = 'h0F;
  localparam int OP_GAPS = 'h10;
  localparam int OP_NOTE = 'h11;
  localparam int OP_MARK = 'h12;
  localparam int OP_CHECK_AFTER = 'h13;
  localparam int OP_LATENCY = 'h14;
  localparam int OP_CHECK_IRQ = 'h15;
  localparam int OP_READ_EITHER = 'h16;
  localparam int OP_WAIT_DONE = 'h17;
  localparam int OP_CHECK_BACKPRESSURE = 'h18;
  localparam int OP_CHECK_BEFORE = 'h19;
  localparam int OP_FIGURE_TILES = 'h1A;
  localparam int OP_WRITE_BEGIN = 'h1B;
  localparam int OP_WRITE_END = 'h1C;
  localparam int OP_READ_BEGIN = 'h1D;
  localparam int OP_READ_END = 'h1E;
  localparam int OP_BAND_LATENCY = 'h1F;
  localparam int OP_PHASE_HOLD = 'h20;
  localparam int OP_PHASE_RESUME = 'h21;

  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] ID_BASE = 32'h5045_4100;

  // Band latency of 1 x 1 kernels in the tile interface (section Latency) is COLUMNS plus this
  localparam int BAND_LATENCY_BEYOND_COLUMNS = 10;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int FILL_DEPTH = 16384;
  localparam int BEAT_DEPTH = 8192;
  localparam int TILE_DEPTH = 1024;
  localparam int WATCHDOG_EDGES = 60000;
  localparam int AXI_TIMEOUT_EDGES = 20000;

  // Reset timing at the ports, counted from the last edge before the port
  // changes (edge 0 of the interface's table is the next one)
  localparam int CORE_READY_LOW = 4;
  localparam int CORE_READY_HIGH = 4;
  localparam int CTRL_FIRST_TRANSFER = 8;

  // Edges after the core reset is asserted by which no beat may leave
  localparam int RESET_ACTS = 6;

  // DUT ports
  logic clk;
  logic ctrl_phase;
  logic rst_n;
  logic s_axi_aresetn;
  logic [63:0] pix_data;
  logic pix_valid;
  logic pix_roi;
  logic pix_ready;
  logic [127:0] res_data;
  logic res_valid;
  logic [15:0] match_sum;
  logic [5:0] match_pos;
  logic match_none;
  logic match_valid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pea_tile dut (
    .clk(clk),
    .ctrl_phase(ctrl_phase),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_roi(pix_roi),
    .pix_ready(pix_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .match_sum(match_sum),
    .match_pos(match_pos),
    .match_none(match_none),
    .match_valid(match_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [159:0] script [0:SCRIPT_DEPTH-1];
  logic [67:0] fill_mem [0:FILL_DEPTH-1];
  logic [127:0] exp_beats [0:BEAT_DEPTH-1];
  logic [63:0] exp_tiles [0:TILE_DEPTH-1];

  string test;
  real period_ns;
  int columns;
  int total_tiles;

  // Failure

  // The first failure ends the run. Processes go on until they block after
  // $finish, so later failures and the verdict are suppressed.
  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, edge %0d, %0t)", message, test, edge_count, $time);
    end
    $finish;
  endtask

  // Clock and control phase
  //
  // phase_nominal is the bench's own copy of the control clock: high in a
  // cycle that ends with a control edge. ctrl_phase is driven from it, with
  // a glitch or a shift where a script asks for one. While ctrl_phase is
  // held static, phase_nominal keeps toggling, because the tile's control
  // clock must run on in the phase it had.

  logic phase_nominal;
  logic phase_glitch;
  bit shift_request;
  int glitch_delay;
  int glitch_kind;
  bit phase_held;
  logic phase_held_level;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    phase_nominal = 1'b0;
    phase_glitch = 1'b0;
    shift_request = 0;
    glitch_delay = -1;
    glitch_kind = 0;
    phase_held = 0;
    phase_held_level = 1'b0;
    ctrl_phase = 1'b0;
    forever begin
      @(negedge clk);
      if (shift_request && !phase_nominal) begin
        shift_request = 0;
      end else begin
        phase_nominal = ~phase_nominal;
      end
      phase_glitch = 1'b0;
      if (glitch_delay > 0) begin
        glitch_delay--;
      end else if (glitch_delay == 0 && phase_nominal == (glitch_kind == 1)) begin
        phase_glitch = 1'b1;
        glitch_delay = -1;
      end
      ctrl_phase = phase_held ? phase_held_level : phase_nominal ^ phase_glitch;
    end
  end

  // Sampled state, written at every rising edge

  int edge_count;
  bit last_edge_ctrl;
  bit hs_aw;
  bit hs_w;
  bit hs_b;
  bit hs_ar;
  bit hs_r;
  logic [1:0] snap_bresp;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;
  logic snap_irq;
  bit hs_pix;
  int pix_accept_edge;
  int backpressure_edges;

  // AXI outputs and irq belong to clk_ctrl, so they may change only at
  // control edges
  logic [41:0] axi_outputs;
  logic [41:0] axi_outputs_last;
  bit previous_edge_ctrl;

  // AXI master state seen by the monitor
  int write_phase;
  int read_phase;

  // Reset state seen by the monitor
  bit checking;
  int core_reset_edge;
  int core_release_edge;
  int core_skip_to;
  bit core_cut;
  int ctrl_reset_edge;
  int ctrl_release_edge;
  bit loader_restart_armed;

  // East stream state
  int tile_ptr;
  int beat_ptr;
  int last_beat_edge;
  int tiles_started;
  int match_ptr;
  int first_beat_edge [0:TILE_DEPTH-1];
  int match_edge [0:TILE_DEPTH-1];

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // Outputs are read at the rising edge of clk, before the edge takes effect,
  // and inputs change at the falling edge, so the bench holds on zero-delay
  // gate netlists too.
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    last_edge_ctrl = phase_nominal;

    hs_pix = pix_valid && pix_ready;
    if (hs_pix) begin
      pix_accept_edge = edge_count;
    end
    if (pix_valid && !pix_ready && rst_n) begin
      backpressure_edges++;
    end

    if (phase_nominal) begin
      hs_aw = s_axi_awvalid && s_axi_awready;
      hs_w = s_axi_wvalid && s_axi_wready;
      hs_b = s_axi_bvalid && s_axi_bready;
      hs_ar = s_axi_arvalid && s_axi_arready;
      hs_r = s_axi_rvalid && s_axi_rready;
      snap_bresp = s_axi_bresp;
      snap_rdata = s_axi_rdata;
      snap_rresp = s_axi_rresp;
      snap_irq = irq;
    end

    if (edge_count > WATCHDOG_EDGES) begin
      fail("watchdog: the run did not finish");
    end

    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bvalid ? s_axi_bresp : 2'b00,
                   s_axi_arready, s_axi_rvalid, s_axi_rvalid ? {s_axi_rresp, s_axi_rdata} : 34'd0, irq};
    if (checking) begin
      check_east();
      check_axi();
      check_resets();
      check_control_clock();
    end
    axi_outputs_last = axi_outputs;
    previous_edge_ctrl = last_edge_ctrl;
  end

  // A change seen at this edge was made at the previous one
  task automatic check_control_clock();
    if (axi_outputs !== axi_outputs_last && !previous_edge_ctrl) begin
      fail($sformatf("AXI outputs or irq changed at a clk edge that is not a control edge (%h to %h)",
                     axi_outputs_last, axi_outputs));
    end
  endtask

  task automatic check_east();
    bit in_cut;
    logic [127:0] expected;
    logic [63:0] tile_word;
    int interval;

    in_cut = core_cut && (edge_count - core_reset_edge) <= RESET_ACTS;

    // Outputs are zero while their valid is low
    if (!res_valid && res_data != '0) begin
      fail($sformatf("res_data %s while res_valid is low", hex128(res_data)));
    end
    if (!match_valid && (match_sum != '0 || match_pos != '0 || match_none != 1'b0)) begin
      fail($sformatf("match_sum %h match_pos %0d match_none %b while match_valid is low",
                     match_sum, match_pos, match_none));
    end

    // Result beats
    if (res_valid) begin
      if (tile_ptr >= total_tiles) begin
        fail($sformatf("unexpected result beat %s after all %0d tiles", hex128(res_data), total_tiles));
      end
      if (beat_ptr == 0) begin
        first_beat_edge[tile_ptr] = edge_count;
        tiles_started = tile_ptr + 1;
        tile_word = exp_tiles[tile_ptr];
        interval = int'(tile_word[39:24]);
        if (interval != 0 && !in_cut) begin
          if (edge_count - first_beat_edge[tile_ptr - 1] != interval) begin
            fail($sformatf("tile %0d starts %0d cycles after tile %0d, the tile time is %0d",
                           tile_ptr, edge_count - first_beat_edge[tile_ptr - 1], tile_ptr - 1, interval));
          end
        end
      end else if (last_beat_edge != edge_count - 1) begin
        fail($sformatf("tile %0d beat %0d is not on the cycle after beat %0d", tile_ptr, beat_ptr, beat_ptr - 1));
      end
      expected = exp_beats[tile_ptr * columns + beat_ptr];
      if (res_data !== expected) begin
        fail($sformatf("tile %0d beat %0d res_data %s, expected %s", tile_ptr, beat_ptr,
                       hex128(res_data), hex128(expected)));
      end
      last_beat_edge = edge_count;
      beat_ptr++;
      if (beat_ptr == columns) begin
        beat_ptr = 0;
        tile_ptr++;
      end
    end else if (beat_ptr != 0 && !in_cut) begin
      fail($sformatf("tile %0d stopped after %0d of %0d beats", tile_ptr, beat_ptr, columns));
    end

    // Match beats, 2 cycles after the tile's first result beat
    if (match_valid) begin
      if (match_ptr >= tiles_started) begin
        fail($sformatf("match beat (sum %h pos %0d none %b) without its tile's result beats",
                       match_sum, match_pos, match_none));
      end
      if (edge_count != first_beat_edge[match_ptr] + 2) begin
        fail($sformatf("match beat of tile %0d %0d cycles after its first result beat, expected 2",
                       match_ptr, edge_count - first_beat_edge[match_ptr]));
      end
      match_edge[match_ptr] = edge_count;
      tile_word = exp_tiles[match_ptr];
      if (match_sum !== tile_word[15:0] || match_pos !== tile_word[21:16] || match_none !== tile_word[22]) begin
        fail($sformatf("tile %0d match sum %h pos %0d none %b, expected sum %h pos %0d none %b",
                       match_ptr, match_sum, match_pos, match_none,
                       tile_word[15:0], tile_word[21:16], tile_word[22]));
      end
      match_ptr++;
    end else if (match_ptr < tiles_started && edge_count >= first_beat_edge[match_ptr] + 2 && !in_cut) begin
      fail($sformatf("match beat of tile %0d missing", match_ptr));
    end

    // The in-flight tiles of a core reset are dropped once it has acted
    if (core_cut && edge_count - core_reset_edge == RESET_ACTS) begin
      tile_ptr = core_skip_to;
      tiles_started = core_skip_to;
      match_ptr = core_skip_to;
      beat_ptr = 0;
      core_cut = 0;
    end
  endtask

  task automatic check_axi();
    if (!last_edge_ctrl) begin
      return;
    end
    if (s_axi_bvalid && write_phase != 2) begin
      fail("bvalid without a write waiting for its response");
    end
    if (s_axi_rvalid && read_phase != 2) begin
      fail("rvalid without a read waiting for its data");
    end
  endtask

  task automatic check_resets();
    if (!rst_n && edge_count - core_reset_edge >= CORE_READY_LOW && pix_ready) begin
      fail("pix_ready high during the core reset");
    end
    if (!rst_n && edge_count - core_reset_edge >= RESET_ACTS && (res_valid || match_valid)) begin
      fail("a beat during the core reset");
    end
    if (rst_n && core_release_edge > 0) begin
      if (edge_count - core_release_edge < CORE_READY_HIGH && pix_ready) begin
        fail("pix_ready high before the core reset has ended");
      end
      if (edge_count - core_release_edge == CORE_READY_HIGH && !pix_ready) begin
        fail("pix_ready low in the first cycle after the core reset");
      end
    end
    if (loader_restart_armed && rst_n && edge_count - core_release_edge == CORE_READY_HIGH) begin
      loader_restart_armed = 0;
      if (!hs_pix) begin
        fail("the word offered through the core reset was not taken in the first cycle after it");
      end
    end
  endtask

  // West port

  typedef struct {
    int start;
    int count;
    bit hold;
  } fill_request_t;

  fill_request_t fill_queue [$];
  int fill_gap_percent;
  bit fill_flush;
  bit held_release;
  int fill_word;
  int fills_done;
  int fills_queued;
  int probe_edge;
  bit sending_held;

  initial begin
    bit last_of_held;
    pix_valid = 1'b0;
    pix_roi = 1'b0;
    pix_data = '0;
    fill_word = 0;
    fills_done = 0;
    fills_queued = 0;
    fill_gap_percent = 0;
    fill_flush = 0;
    held_release = 0;
    sending_held = 0;
    probe_edge = -1;
    forever begin
      @(negedge clk);
      if (pix_valid && hs_pix) begin
        pix_valid = 1'b0;
        if (sending_held) begin
          probe_edge = pix_accept_edge;
          sending_held = 0;
        end
        fill_word++;
        if (fill_word == fill_queue[0].count) begin
          void'(fill_queue.pop_front());
          fill_word = 0;
          fills_done++;
        end
      end
      if (fill_flush) begin
        fill_flush = 0;
        pix_valid = 1'b0;
        fill_queue.delete();
        fill_word = 0;
        fills_done = fills_queued;
      end
      if (!pix_valid && fill_queue.size() > 0) begin
        last_of_held = fill_queue[0].hold && fill_word == fill_queue[0].count - 1;
        if ((!last_of_held || held_release) && $urandom_range(99) >= fill_gap_percent) begin
          pix_data = fill_mem[fill_queue[0].start + fill_word][63:0];
          pix_roi = fill_mem[fill_queue[0].start + fill_word][64];
          pix_valid = 1'b1;
          if (last_of_held) begin
            sending_held = 1;
            held_release = 0;
          end
        end
      end
    end
  end

  function automatic bit waiting_on_held_word();
    return fill_queue.size() == 1 && fill_queue[0].hold && !held_release && fill_word == fill_queue[0].count - 1;
  endfunction

  // AXI4-Lite master on the bench's control clock

  bit first_access_after_reset;

  task automatic ctrl_step();
    do begin
      @(negedge clk);
    end while (!last_edge_ctrl);
  endtask

  task automatic first_access_check();
    if (first_access_after_reset) begin
      first_access_after_reset = 0;
      if (edge_count != ctrl_release_edge + CTRL_FIRST_TRANSFER) begin
        fail($sformatf("first access after the control reset taken %0d edges after the release, expected %0d",
                       edge_count - ctrl_release_edge, CTRL_FIRST_TRANSFER));
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int response_within, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    if (!last_edge_ctrl) begin
      ctrl_step();
    end
    address_done = 0;
    data_done = 0;
    waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    s_axi_awvalid = (order != ORDER_DATA_FIRST);
    s_axi_wvalid = (order != ORDER_ADDRESS_FIRST);
    write_phase = 1;
    while (!(address_done && data_done)) begin
      ctrl_step();
      waited++;
      if (s_axi_awvalid && hs_aw) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
        first_access_check();
        if (!data_done && !s_axi_wvalid) begin
          s_axi_wvalid = 1'b1;
        end
      end
      if (s_axi_wvalid && hs_w) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
        if (!address_done && !s_axi_awvalid) begin
          s_axi_awvalid = 1'b1;
        end
      end
      if (waited > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("write to 0x%03h not accepted", address));
      end
    end
    write_phase = 2;
    waited = 0;
    do begin
      ctrl_step();
      waited++;
      if (waited > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("no response to the write to 0x%03h", address));
      end
    end while (!hs_b);
    resp = snap_bresp;
    s_axi_bready = 1'b0;
    write_phase = 0;
    if (response_within > 0 && waited > response_within) begin
      fail($sformatf("write to 0x%03h answered after %0d control cycles, expected at once", address, waited));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    if (!last_edge_ctrl) begin
      ctrl_step();
    end
    waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    read_phase = 1;
    do begin
      ctrl_step();
      waited++;
      if (waited > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("read of 0x%03h not accepted", address));
      end
    end while (!hs_ar);
    s_axi_arvalid = 1'b0;
    first_access_check();
    read_phase = 2;
    waited = 0;
    do begin
      ctrl_step();
      waited++;
      if (waited > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("no data for the read of 0x%03h", address));
      end
    end while (!hs_r);
    data = snap_rdata;
    resp = snap_rresp;
    s_axi_rready = 1'b0;
    read_phase = 0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_tiles(input int count, input string what);
    int start;
    start = edge_count;
    while (match_ptr < count) begin
      @(negedge clk);
      if (edge_count - start > 50000) begin
        fail($sformatf("%s: %0d of %0d match beats seen", what, match_ptr, count));
      end
    end
  endtask

  // Background transfers, one a channel, so that the other channel can go on

  bit background_write_busy;
  logic [1:0] background_write_resp;
  logic [31:0] background_write_expect;
  bit background_read_busy;
  logic [31:0] background_read_data;
  logic [1:0] background_read_resp;
  logic [31:0] background_read_expect [0:2];

  task automatic background_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    background_write_busy = 1;
    axi_write(address, data, strobe, 0, 0, resp);
    background_write_resp = resp;
    background_write_busy = 0;
  endtask

  task automatic background_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    background_read_busy = 1;
    axi_read(address, data, resp);
    background_read_data = data;
    background_read_resp = resp;
    background_read_busy = 0;
  endtask

  // Script interpreter

  int marks [0:63];
  int tile_figure;

  initial begin
    logic [159:0] entry;
    int code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    logic [1:0] resp;
    int pc;
    int start;
    bit matched;
    fill_request_t request;

    edge_count = 0;
    last_edge_ctrl = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    hs_pix = 0;
    pix_accept_edge = 0;
    axi_outputs_last = '0;
    previous_edge_ctrl = 0;
    backpressure_edges = 0;
    write_phase = 0;
    read_phase = 0;
    checking = 0;
    core_reset_edge = 0;
    core_release_edge = 0;
    core_skip_to = 0;
    core_cut = 0;
    ctrl_reset_edge = 0;
    ctrl_release_edge = 0;
    loader_restart_armed = 0;
    tile_ptr = 0;
    beat_ptr = 0;
    last_beat_edge = 0;
    tiles_started = 0;
    match_ptr = 0;
    first_access_after_reset = 0;
    background_write_busy = 0;
    background_read_busy = 0;
    tile_figure = 0;
    columns = 8;
    total_tiles = 0;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    // Case files from model/gen_cases.py
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    script[0] = '1;
    $readmemh($sformatf("tests/cases/%s.script.hex", test), script);
    $readmemh($sformatf("tests/cases/%s.fill.hex", test), fill_mem);
    $readmemh($sformatf("tests/cases/%s.beats.hex", test), exp_beats);
    $readmemh($sformatf("tests/cases/%s.tiles.hex", test), exp_tiles);
    if (script[0][159:128] != OP_COLUMNS) begin
      fail($sformatf("cannot read tests/cases/%s.script.hex", test));
    end
    columns = int'(script[0][127:96]);
    total_tiles = int'(script[0][95:64]);
    if (total_tiles > TILE_DEPTH || total_tiles * columns > BEAT_DEPTH) begin
      fail("the expected stream does not fit the bench's arrays");
    end

    // Both resets from the start; outputs are judged once they have acted
    repeat (RESET_ACTS + 2) @(negedge clk);
    checking = 1;
    repeat (10) @(negedge clk);
    ctrl_step();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_release_edge = edge_count;
    repeat (4) ctrl_step();

    pc = 0;
    forever begin
      if (pc >= SCRIPT_DEPTH) begin
        fail("script runs past its end");
      end
      entry = script[pc];
      code = int'(entry[159:128]);
      a = entry[127:96];
      b = entry[95:64];
      c = entry[63:32];
      d = entry[31:0];
      pc++;
      case (code)
        OP_COLUMNS: begin
          axi_read(REG_ID, data, resp);
          if (resp != RESP_OKAY || data[31:8] != ID_BASE[31:8]) begin
            fail($sformatf("ID reads 0x%08h with response %0d", data, resp));
          end
          if (int'(data[7:0]) != columns) begin
            fail($sformatf("the design has %0d columns and the cases were generated for %0d",
                           data[7:0], columns));
          end
        end

        OP_WRITE: begin
          axi_write(a[11:0], b, c[3:0], int'(c[5:4]), int'(c[15:8]), resp);
          if (resp != d[1:0]) begin
            fail($sformatf("write 0x%08h to 0x%03h strobe %b answered %0d, expected %0d",
                           b, a[11:0], c[3:0], resp, d[1:0]));
          end
        end

        OP_READ: begin
          axi_read(a[11:0], data, resp);
          if (resp != d[1:0] || (data & c) != b) begin
            fail($sformatf("read 0x%03h gave 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
                           a[11:0], data, resp, b, c, d[1:0]));
          end
        end

        OP_WRITE_BEGIN: begin
          if (background_write_busy) begin
            fail("a background write is still open");
          end
          background_write_expect = d;
          background_write_busy = 1;
          fork
            background_write(a[11:0], b, c[3:0]);
          join_none
          @(negedge clk);
        end

        OP_WRITE_END: begin
          start = edge_count;
          while (background_write_busy) begin
            @(negedge clk);
            if (edge_count - start > AXI_TIMEOUT_EDGES) begin
              fail("the background write did not finish");
            end
          end
          if (background_write_resp != background_write_expect[1:0]) begin
            fail($sformatf("background write answered %0d, expected %0d",
                           background_write_resp, background_write_expect[1:0]));
          end
        end

        OP_READ_BEGIN: begin
          if (background_read_busy) begin
            fail("a background read is still open");
          end
          background_read_expect[0] = b;
          background_read_expect[1] = c;
          background_read_expect[2] = d;
          background_read_busy = 1;
          fork
            background_read(a[11:0]);
          join_none
          @(negedge clk);
        end

        OP_READ_END: begin
          start = edge_count;
          while (background_read_busy) begin
            @(negedge clk);
            if (edge_count - start > AXI_TIMEOUT_EDGES) begin
              fail("the background read did not finish");
            end
          end
          if (background_read_resp != background_read_expect[2][1:0]
              || (background_read_data & background_read_expect[1]) != background_read_expect[0]) begin
            fail($sformatf("background read gave 0x%08h response %0d, expected 0x%08h response %0d",
                           background_read_data, background_read_resp,
                           background_read_expect[0], background_read_expect[2][1:0]));
          end
        end

        OP_READ_EITHER: begin
          axi_read(a[11:0], data, resp);
          if (!((resp == RESP_OKAY && data == b) || (resp == RESP_SLVERR && data == 0))) begin
            fail($sformatf("read 0x%03h gave 0x%08h response %0d, expected 0x%08h or SLVERR",
                           a[11:0], data, resp, b));
          end
        end

        OP_POLL: begin
          start = edge_count;
          matched = 0;
          while (!matched) begin
            axi_read(a[11:0], data, resp);
            matched = resp == RESP_OKAY && (data & c) == b;
            if (!matched && edge_count - start > int'(d)) begin
              fail($sformatf("0x%03h reads 0x%08h, waited for 0x%08h (mask 0x%08h)", a[11:0], data, b, c));
            end
          end
        end

        OP_FILL: begin
          request.start = int'(a);
          request.count = int'(b);
          request.hold = c[0];
          fill_queue.push_back(request);
          fills_queued++;
        end

        OP_SEND_HELD: begin
          probe_edge = -1;
          held_release = 1;
          start = edge_count;
          while (probe_edge < 0) begin
            @(negedge clk);
            if (edge_count - start > 1000) begin
              fail("the held west word was not accepted");
            end
          end
        end

        OP_WAIT_FILLS: begin
          start = edge_count;
          while (fills_done < fills_queued && !waiting_on_held_word()) begin
            @(negedge clk);
            if (edge_count - start > 50000) begin
              fail($sformatf("%0d of %0d fills accepted", fills_done, fills_queued));
            end
          end
        end

        OP_WAIT_TILES: begin
          wait_for_tiles(int'(a), "wait");
        end

        OP_WAIT_CYCLES: begin
          wait_edges(int'(a));
        end

        OP_WAIT_DONE: begin
          wait_for_tiles(int'(a), "all tiles");
          start = edge_count;
          matched = 0;
          while (!matched) begin
            axi_read(REG_STATUS, data, resp);
            matched = resp == RESP_OKAY && data[0] == 1'b0;
            if (!matched && edge_count - start > 2000) begin
              fail($sformatf("STATUS.busy still set (0x%08h) after all tiles", data));
            end
          end
        end

        OP_CORE_RESET_ASSERT: begin
          @(negedge clk);
          rst_n = 1'b0;
          fill_flush = 1;
          core_reset_edge = edge_count;
          core_skip_to = int'(a);
          core_cut = 1;
        end

        OP_CORE_RESET_RELEASE: begin
          while (edge_count - core_reset_edge < 16) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
          core_release_edge = edge_count;
          loader_restart_armed = pix_valid || fill_queue.size() > 0;
        end

        OP_CTRL_RESET_ASSERT: begin
          ctrl_step();
          s_axi_aresetn = 1'b0;
          ctrl_reset_edge = edge_count;
        end

        OP_CTRL_RESET_RELEASE: begin
          while (edge_count - ctrl_reset_edge < 16) begin
            @(negedge clk);
          end
          ctrl_step();
          s_axi_aresetn = 1'b1;
          ctrl_release_edge = edge_count;
          first_access_after_reset = 1;
        end

        OP_PHASE_GLITCH: begin
          glitch_kind = int'(b);
          glitch_delay = int'(a);
        end

        OP_PHASE_SHIFT: begin
          shift_request = 1;
        end

        OP_PHASE_HOLD: begin
          phase_held_level = a[0];
          phase_held = 1;
        end

        // A resume with a shift makes the first transitions that the tile sees
        // those of the new phase
        OP_PHASE_RESUME: begin
          shift_request = a[0];
          phase_held = 0;
        end

        OP_GAPS: begin
          fill_gap_percent = int'(a);
        end

        OP_NOTE: begin
          if (!failed) begin
            $display("CHECK %0s ok", {a, b, c, d});
          end
        end

        OP_MARK: begin
          marks[a] = edge_count;
        end

        OP_CHECK_AFTER, OP_CHECK_BEFORE: begin
          wait_for_tiles(int'(b) + 1, "check");
          if (code == OP_CHECK_AFTER && marks[a] < first_beat_edge[b] + int'(c)) begin
            fail($sformatf("mark %0d at edge %0d, before tile %0d's first beat (edge %0d) %0d",
                           a, marks[a], b, first_beat_edge[b], int'(c)));
          end
          if (code == OP_CHECK_BEFORE && marks[a] >= first_beat_edge[b] + int'(c)) begin
            fail($sformatf("mark %0d at edge %0d, not before tile %0d's first beat (edge %0d) %0d",
                           a, marks[a], b, first_beat_edge[b], int'(c)));
          end
        end

        OP_LATENCY: begin
          latency_figures(int'(a));
        end

        OP_BAND_LATENCY: begin
          wait_for_tiles(int'(a) + 1, "band latency");
          band_latency_check(int'(a), int'(b));
        end

        OP_FIGURE_TILES: begin
          for (int tile = int'(a) + 1; tile <= int'(b); tile++) begin
            if (exp_tiles[tile][39:24] != 0 && first_beat_edge[tile] - first_beat_edge[tile - 1] > tile_figure) begin
              tile_figure = first_beat_edge[tile] - first_beat_edge[tile - 1];
            end
          end
          $display("FIGURE tile_cycles %0d", tile_figure);
        end

        OP_CHECK_IRQ: begin
          start = 0;
          ctrl_step();
          while (snap_irq !== a[0]) begin
            ctrl_step();
            start++;
            if (start > 3) begin
              fail($sformatf("irq is %b, expected %0d", snap_irq, a[0]));
            end
          end
        end

        OP_CHECK_BACKPRESSURE: begin
          if (backpressure_edges == 0) begin
            fail("pix_ready was never low under a valid word");
          end
          $display("west back-pressure in %0d cycles", backpressure_edges);
        end

        OP_END: begin
          wait_for_tiles(total_tiles, "end");
          wait_edges(300);
          if (tile_ptr != total_tiles || match_ptr != total_tiles) begin
            fail($sformatf("%0d tiles and %0d match beats seen, expected %0d", tile_ptr, match_ptr, total_tiles));
          end
          if (!failed) begin
            $display("%0d tiles compared in %0d cycles", total_tiles, edge_count);
            $display("BENCH PASS");
          end
          $finish;
        end

        default: begin
          fail($sformatf("unknown script operation 0x%0h at line %0d", code, pc - 1));
        end
      endcase
    end
  end

  // Latency at the ports
  //
  // The bench cannot see the coefficient and drain pipelines, so it measures
  // the band latency of a 1 x 1 kernel: from the edge at which the last word
  // of the band's last group is accepted, with the descriptor already taken
  // and waiting, to the first result beat and to the first match beat. Any
  // excess over the interface's figures (COLUMNS + 10 and 2 cycles more)
  // could lie in either fixed path, so it is added to both: coef_latency is 5
  // plus the excess, and drain_latency is the later drain stage (the match
  // beat at 5) plus the excess.

  task automatic latency_figures(input int tile);
    int result_latency;
    int match_latency;
    int excess;
    int specified;
    specified = columns + BAND_LATENCY_BEYOND_COLUMNS;
    if (probe_edge < 0) begin
      fail("no latency probe word was sent");
      return;
    end

    // A beat sampled at edge n was written at edge n - 1
    result_latency = first_beat_edge[tile] - 1 - probe_edge;
    match_latency = match_edge[tile] - 1 - probe_edge;
    $display("band latency: first result beat %0d cycles, first match beat %0d cycles, specified %0d and %0d",
             result_latency, match_latency, specified, specified + 2);
    excess = result_latency - specified;
    if (match_latency - (specified + 2) > excess) begin
      excess = match_latency - (specified + 2);
    end
    $display("FIGURE coef_latency %0d", 5 + excess);
    $display("FIGURE drain_latency %0d", 5 + excess);
    if (excess != 0) begin
      fail($sformatf("band latency differs from the interface by %0d cycles", excess));
    end
  endtask

  // Band latency of a waiting 1 x 1 band, with or without mask_en, against
  // the figure in the script. The east monitor already holds its match beat
  // to 2 cycles after the first result beat.

  task automatic band_latency_check(input int tile, input int specified);
    int result_latency;
    if (probe_edge < 0) begin
      fail("no latency probe word was sent");
      return;
    end
    result_latency = first_beat_edge[tile] - 1 - probe_edge;
    $display("band latency of tile %0d: first result beat %0d cycles, specified %0d",
             tile, result_latency, specified);
    if (result_latency != specified) begin
      fail($sformatf("tile %0d leaves %0d cycles after its group's last word, specified %0d",
                     tile, result_latency, specified));
    end
  endtask

endmodule
