// Window feed: strip bank reads for each window move and the new column or row at the array edge
// For every step the feed works out which word each bank must give and reads only the banks whose
// cached word differs. One cycle after the read it picks byte x mod 8 from every bank word and
// rotates the bytes into row order (horizontal move), or picks the new row's bytes from one bank's one
// or two words (vertical move), and registers them at the array edge. A two-word vertical move is
// preceded by a fetch step that reads the lower word into the cache.
module pea_window_feed #(
  parameter COLUMNS = 8
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         test_mode,

  input  wire [3:0]   step_move,
  input  wire         step_fetch,
  input  wire         step_band_start,
  input  wire [8:0]   step_x,
  input  wire [4:0]   step_y,

  output reg  [7:0]   read_enable,
  output wire [63:0]  read_address,
  input  wire [511:0] read_data,

  output wire [3:0]   array_move,
  output wire [63:0]  edge_pixels
);

  // Words needed by the step
  // step_x and step_y are the window origin after the move. A fetch step carries the vertical move
  // that follows it and asks for the lower of its two words.
  wire step_east = step_move[0];
  wire step_west = step_move[1];
  wire step_south = step_move[2];
  wire step_north = step_move[3];
  wire step_horizontal = step_east | step_west;
  wire step_vertical = step_south | step_north;

  wire [8:0] east_column = step_x + COLUMNS[8:0] - 9'd1;
  wire [8:0] column_x = step_east ? east_column : step_x;
  wire [4:0] row_y = step_south ? step_y + 5'd7 : step_y;
  wire [5:0] row_word = step_fetch ? step_x[8:3] : east_column[8:3];
  wire       two_words = step_x[8:3] != east_column[8:3];

  reg  [63:0] bank_address;
  reg  [7:0]  bank_need;
  reg  [7:0]  bank_read;
  wire [7:0]  read_address_q [0:7];
  wire [7:0]  tag_q [0:7];

  // A bank read in the previous step is still on its way to the tag, so the request register stands in.
  always @(*) begin : bank_requests
    integer bank;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (step_horizontal) begin
        bank_address[8*bank +: 8] = {step_y[4:3] + {1'b0, bank[2:0] < step_y[2:0]}, column_x[8:3]};
        bank_need[bank] = 1'b1;
      end else begin
        bank_address[8*bank +: 8] = {row_y[4:3], row_word};
        bank_need[bank] = step_vertical & (row_y[2:0] == bank[2:0]);
      end

      if (step_band_start)
        bank_read[bank] = bank_need[bank];
      else if (read_enable[bank])
        bank_read[bank] = bank_need[bank] & (read_address_q[bank] != bank_address[8*bank +: 8]);
      else
        bank_read[bank] = bank_need[bank] & (tag_q[bank] != bank_address[8*bank +: 8]);
    end
  end

  // Bank requests
  always @(posedge clk) begin
    if (core_rst)
      read_enable <= 8'd0;
    else
      read_enable <= bank_read;
  end

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : address_out
      reg [7:0] address;

      always @(posedge clk) begin
        address <= bank_address[8*b +: 8];
      end

      assign read_address_q[b] = address;
      assign read_address[8*b +: 8] = address;
    end
  endgenerate

  // Select controls, request stage and select stage
  reg [3:0] request_move;
  reg       request_vertical;
  reg [2:0] request_byte;
  reg [2:0] request_rotation;
  reg [2:0] request_row_bank;
  reg [2:0] request_offset;
  reg       request_two_words;

  always @(posedge clk) begin
    if (core_rst)
      request_move <= 4'd0;
    else
      request_move <= step_fetch ? 4'd0 : step_move;
  end

  always @(posedge clk) begin
    request_vertical <= step_vertical;
    request_byte <= column_x[2:0];
    request_rotation <= step_y[2:0];
    request_row_bank <= row_y[2:0];
    request_offset <= step_x[2:0];
    request_two_words <= two_words;
  end

  reg [3:0] select_move;
  reg       select_vertical;
  reg [2:0] select_byte;
  reg [2:0] select_rotation;
  reg [2:0] select_row_bank;
  reg [2:0] select_offset;
  reg       select_two_words;
  reg [7:0] select_read;

  always @(posedge clk) begin
    if (core_rst) begin
      select_move <= 4'd0;
      select_read <= 8'd0;
    end else begin
      select_move <= request_move;
      select_read <= read_enable;
    end
  end

  always @(posedge clk) begin
    select_vertical <= request_vertical;
    select_byte <= request_byte;
    select_rotation <= request_rotation;
    select_row_bank <= request_row_bank;
    select_offset <= request_offset;
    select_two_words <= request_two_words;
  end

  assign array_move = select_move;

  // Tags and word caches
  wire [63:0] cache_q [0:7];
  wire [63:0] bank_word [0:7];

  generate
    for (b = 0; b < 8; b = b + 1) begin : cache
      wire [63:0] data = read_data[64*b +: 64];
      wire        tag_clk;
      wire        low_clk;
      wire        middle_clk;
      wire        high_clk;
      reg  [7:0]  tag;
      reg  [23:0] word_low;
      reg  [23:0] word_middle;
      reg  [15:0] word_high;

      pea_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (read_enable[b] | core_rst),
        .test_mode (test_mode),
        .gclk      (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= read_address_q[b];
      end

      assign tag_q[b] = tag;

      pea_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (select_read[b] | core_rst),
        .test_mode (test_mode),
        .gclk      (low_clk)
      );

      pea_clock_gate u_middle_gate (
        .clk       (clk),
        .enable    (select_read[b] | core_rst),
        .test_mode (test_mode),
        .gclk      (middle_clk)
      );

      pea_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (select_read[b] | core_rst),
        .test_mode (test_mode),
        .gclk      (high_clk)
      );

      always @(posedge low_clk) begin
        word_low <= data[23:0];
      end

      always @(posedge middle_clk) begin
        word_middle <= data[47:24];
      end

      always @(posedge high_clk) begin
        word_high <= data[63:48];
      end

      assign cache_q[b] = {word_high, word_middle, word_low};

      assign bank_word[b] = select_read[b] ? data : cache_q[b];
    end
  endgenerate

  // Horizontal move: byte x mod 8 of every bank, rotated into row order
  reg [63:0] bank_byte;
  reg [2:0]  row_bank;
  reg [63:0] column_pixels;

  always @(*) begin : column_select
    integer bank;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_byte[8*bank +: 8] = bank_word[bank][8*select_byte +: 8];
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
      row_bank = select_rotation + bank[2:0];
      column_pixels[8*bank +: 8] = bank_byte[8*row_bank +: 8];
    end
  end

  // Vertical move: the new row from one bank
  // For a two-word row the lower word sits in the cache and the upper word comes from the bank, and
  // bytes below the start offset belong to the upper word.
  wire [63:0] upper_word = bank_word[select_row_bank];
  wire [63:0] lower_word = select_two_words ? cache_q[select_row_bank] : upper_word;
  reg  [63:0] row_merged;
  reg  [2:0]  row_byte;
  reg  [63:0] row_pixels;

  always @(*) begin : row_select
    integer bank;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (bank[2:0] < select_offset)
        row_merged[8*bank +: 8] = upper_word[8*bank +: 8];
      else
        row_merged[8*bank +: 8] = lower_word[8*bank +: 8];
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
      row_byte = select_offset + bank[2:0];
      row_pixels[8*bank +: 8] = row_merged[8*row_byte +: 8];
    end
  end

  // Edge register
  wire [63:0] edge_next = select_vertical ? row_pixels : column_pixels;
  wire        edge_load = |select_move;
  wire        edge_low_clk;
  wire        edge_middle_clk;
  wire        edge_high_clk;
  reg  [23:0] edge_low;
  reg  [23:0] edge_middle;
  reg  [15:0] edge_high;

  pea_clock_gate u_edge_low_gate (
    .clk       (clk),
    .enable    (edge_load | core_rst),
    .test_mode (test_mode),
    .gclk      (edge_low_clk)
  );

  pea_clock_gate u_edge_middle_gate (
    .clk       (clk),
    .enable    (edge_load | core_rst),
    .test_mode (test_mode),
    .gclk      (edge_middle_clk)
  );

  pea_clock_gate u_edge_high_gate (
    .clk       (clk),
    .enable    (edge_load | core_rst),
    .test_mode (test_mode),
    .gclk      (edge_high_clk)
  );

  always @(posedge edge_low_clk) begin
    edge_low <= edge_next[23:0];
  end

  always @(posedge edge_middle_clk) begin
    edge_middle <= edge_next[47:24];
  end

  always @(posedge edge_high_clk) begin
    edge_high <= edge_next[63:48];
  end

  assign edge_pixels = {edge_high, edge_middle, edge_low};

endmodule
