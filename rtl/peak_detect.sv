// Luma extrema of the front window, packed 64 to a peak word.
// A pixel is a minimum when it lies strictly below its neighbours earlier in raster order and not above
// the later ones, and a maximum the other way round, so a flat dot gives one peak, at its top-left pixel.
// The window sum decides which of the two is looked for. The strip's last row and column 1023 are cleared
// here, while row 0 and column 0 never pass the strict test, because their replicated N and W neighbours
// equal the centre.
module peak_detect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             pos_first,
  input  logic             strip_ended,
  input  logic [15:0]      last_line,
  input  logic             front_valid,
  input  logic [15:0]      front_row,
  input  logic [9:0]       front_col,
  input  logic [8:0][15:0] front_window,
  output logic             peak_write,
  output logic [15:0]      peak_row,
  output logic [3:0]       peak_word,
  output logic [63:0]      peak_bits
);

  logic clk_advance;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(clk_advance)
  );

  logic [8:0][7:0] luma;

  for (genvar k = 0; k < 9; k++) begin : g_luma
    assign luma[k] = front_window[k][7:0];
  end

  // Stage 1: neighbour comparisons and row sums

  logic [7:0] below;
  logic [7:0] above;

  // Neighbours 0 to 3 are NW, N, NE and W, and 4 to 7 are E, SW, S and SE
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      below[k] = luma[4] < luma[k < 4 ? k : k + 1];
      above[k] = luma[4] > luma[k < 4 ? k : k + 1];
    end
  end

  // The strip's last row is the one that matches last_line while strip_ended is set. That flag rises
  // with the strip end position, when the front row is at least last_line - 2, and rows below the
  // strip repeat the row above and fail the strict test anyway. Two bits of the row are therefore
  // enough to tell the last row from the two before it.
  logic last_column;
  logic last_row;
  logic border;

  assign last_column = &front_col;
  assign last_row = strip_ended && front_row[1:0] == last_line[1:0];
  assign border = last_column || last_row;

  logic            stage1_valid;
  logic [15:0]     stage1_row;
  logic [9:0]      stage1_col;
  logic            stage1_minimum;
  logic            stage1_maximum;
  logic [2:0][9:0] stage1_row_sum;

  // Only the strip's own row 0 has a replicated N neighbour, because the row number wraps in very long strips
  logic stage1_past_top;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_past_top <= 1'b0;
    end else begin
      stage1_valid <= front_valid;
      stage1_past_top <= !pos_first && (stage1_past_top || (front_valid && front_row[15:4] != 12'd0));
    end
  end

  always_ff @(posedge clk_advance) begin
    stage1_row <= front_row;
    stage1_col <= front_col;
    stage1_minimum <= !border && &below[3:0] && !(|above[7:4]);
    stage1_maximum <= !border && &above[3:0] && !(|below[7:4]);
    for (int r = 0; r < 3; r++) begin
      stage1_row_sum[r] <= {2'd0, luma[3 * r]} + {2'd0, luma[3 * r + 1]} + {2'd0, luma[3 * r + 2]};
    end
  end

  // Stage 2: polarity and peak word

  logic [11:0] window_sum;
  logic        light;
  logic        peak;

  // A light area (mean 128 or more) looks for dark dots, a dark one for light holes
  assign window_sum = {2'd0, stage1_row_sum[0]} + {2'd0, stage1_row_sum[1]} + {2'd0, stage1_row_sum[2]};
  assign light = window_sum >= 12'd1152;
  assign peak = light ? stage1_minimum : stage1_maximum;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      peak_write <= 1'b0;
    end else begin
      peak_write <= stage1_valid && stage1_col[5:0] == 6'd63;
      if (stage1_valid && ((stage1_row == 16'd0 && !stage1_past_top) || stage1_col == 10'd0)) begin
        assert (!stage1_minimum && !stage1_maximum) else $error("extremum found on row 0 or column 0");
      end
    end
  end

  always_ff @(posedge clk_advance) begin
    peak_row <= stage1_row;
    peak_word <= stage1_col[9:6];
    peak_bits <= {peak, peak_bits[63:1]};
  end

endmodule
