// Drain: per-tile shift and mask, eight normalizers and the result beats
// At the edge after a tile's last accumulate the elements copy their sums into their drain registers
// and the drain latches the tile's shift and mask. From the next edge on the drain registers move east
// one column a cycle, and the east column is masked, normalized and registered, then sent.
module pea_drain #(
  parameter COLUMNS = 8
) (
  input  wire                 clk,
  input  wire                 core_rst,
  input  wire                 test_mode,

  input  wire                 tile_end,
  input  wire [4:0]           tile_shift,
  input  wire                 tile_mask_enable,
  input  wire                 tile_done,

  input  wire [8*COLUMNS-1:0] roi_mask,
  output wire                 roi_pop,

  input  wire [8*24-1:0]      east_drain,
  output wire                 drain_shift_next,

  output wire                 tree_start,
  output wire [8*COLUMNS-1:0] tree_mask,
  output wire [4:0]           tree_shift,
  output wire                 tree_done,

  output wire [127:0]         res_data,
  output reg                  res_valid,
  output wire                 busy
);

  // Local copy of the core reset
  // The east band is far from the reset synchronizer, so this unit takes the reset one cycle late
  // from a register of its own. Every register of the unit uses the copy, so they stay in step.
  reg unit_rst;

  always @(posedge clk) begin
    unit_rst <= core_rst;
  end

  localparam ELEMENTS = 8 * COLUMNS;
  localparam [3:0] COLUMN_COUNT = COLUMNS[3:0];
  localparam [2:0] LAST_BEAT = COLUMN_COUNT[2:0] - 3'd1;
  localparam [2:0] LAST_SHIFT = COLUMN_COUNT[2:0] - 3'd3;

  // Beat counter
  reg       draining;
  reg [2:0] beat;

  always @(posedge clk) begin
    if (unit_rst) begin
      draining <= 1'b0;
      beat <= 3'd0;
    end else if (tile_end) begin
      draining <= 1'b1;
      beat <= 3'd0;
    end else if (draining) begin
      if (beat == LAST_BEAT) begin
        draining <= 1'b0;
        beat <= 3'd0;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  assign drain_shift_next = tile_end | (draining & (beat <= LAST_SHIFT));
  assign tree_start = draining & (beat == 3'd0);
  assign roi_pop = tile_end & tile_mask_enable;

  // Tile parameters
  wire                parameter_clk;
  reg  [4:0]          shift_q;
  reg                 done_q;
  wire [ELEMENTS-1:0] mask_q;
  wire [ELEMENTS-1:0] mask_next = tile_mask_enable ? roi_mask : {ELEMENTS{1'b1}};

  pea_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (tile_end | unit_rst),
    .test_mode (test_mode),
    .gclk      (parameter_clk)
  );

  always @(posedge parameter_clk) begin
    shift_q <= tile_shift;
    done_q <= tile_done;
  end

  // Mask, two element rows a gate
  genvar pair;

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : mask
      wire                   mask_clk;
      reg  [2*COLUMNS-1:0]   bits;

      pea_clock_gate u_gate (
        .clk       (clk),
        .enable    (tile_end | unit_rst),
        .test_mode (test_mode),
        .gclk      (mask_clk)
      );

      always @(posedge mask_clk) begin
        bits <= mask_next[2*COLUMNS*pair +: 2*COLUMNS];
      end

      assign mask_q[2*COLUMNS*pair +: 2*COLUMNS] = bits;
    end
  endgenerate

  assign tree_mask = mask_q;
  assign tree_shift = shift_q;
  assign tree_done = done_q;

  // Normalizers
  function automatic [15:0] normalize;
    input [23:0] sum;
    input [4:0]  shift;
    reg signed [23:0] sum_signed;
    reg signed [23:0] shifted;
    begin
      sum_signed = sum;
      shifted = sum_signed >>> shift;
      if (shifted[23:15] == {9{shifted[23]}})
        normalize = shifted[15:0];
      else if (shifted[23])
        normalize = 16'h8000;
      else
        normalize = 16'h7fff;
    end
  endfunction

  wire [2:0] column = LAST_BEAT - beat;
  reg        normal_valid;

  always @(posedge clk) begin
    if (unit_rst)
      normal_valid <= 1'b0;
    else
      normal_valid <= draining;
  end

  genvar r;

  generate
    for (r = 0; r < 8; r = r + 1) begin : normalizer
      wire [COLUMNS-1:0] row_mask = mask_q[r*COLUMNS +: COLUMNS];
      wire               normal_clk;
      wire               output_clk;
      reg  [15:0]        normal_q;
      reg  [15:0]        result_q;

      pea_clock_gate u_normal_gate (
        .clk       (clk),
        .enable    (draining | unit_rst),
        .test_mode (test_mode),
        .gclk      (normal_clk)
      );

      always @(posedge normal_clk) begin
        if (row_mask[column])
          normal_q <= normalize(east_drain[24*r +: 24], shift_q);
        else
          normal_q <= 16'd0;
      end

      // Result register, zero between beats
      pea_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (normal_valid | res_valid | unit_rst),
        .test_mode (test_mode),
        .gclk      (output_clk)
      );

      always @(posedge output_clk) begin
        if (unit_rst | ~normal_valid)
          result_q <= 16'd0;
        else
          result_q <= normal_q;
      end

      assign res_data[16*r +: 16] = result_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (unit_rst)
      res_valid <= 1'b0;
    else
      res_valid <= normal_valid;
  end

  assign busy = draining | normal_valid | res_valid;

endmodule
