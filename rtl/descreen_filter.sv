// Filters every pixel of the 5x5 window stream by the final label of its block, in three pipeline stages.
// Halftone luma is folded into six distance-class sums that are weighted by the class's kernel and added up,
// and halftone chroma goes through the fixed lowpass. Text luma is sharpened by unsharp masking, and neutral
// text also has its chroma set to 128. Labels arrive ahead of the window and wait in eight slots.
module descreen_filter
  import potoroo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic advance,
  input config_t cfg,

  input logic filter_valid,
  input logic [15:0] filter_row,
  input logic [9:0] filter_col,
  input logic [24:0][15:0] filter_window,

  input logic label_valid,
  input logic [15:0] label_row,
  input logic [7:0] label_col,
  input label_t label_value,

  output logic out_valid,
  output logic [15:0] out_pixel,
  output label_t out_class,
  output logic [15:0] out_row,
  output logic [9:0] out_col
);

  logic clk_advance;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(clk_advance)
  );

  // Window samples by [dy + 2][dx + 2]
  logic [7:0] luma [5][5];
  logic [7:0] chroma [5][5];

  for (genvar i = 0; i < 5; i++) begin : g_window_row
    for (genvar j = 0; j < 5; j++) begin : g_window_col
      assign luma[i][j] = filter_window[5 * i + j][7:0];
      assign chroma[i][j] = filter_window[5 * i + j][15:8];
    end
  end

  // Label slots
  // Labels come every four advance cycles, and one is in use until the window leaves its block, at most 24
  // cycles after it arrived, so eight slots indexed by the low column bits are never overwritten too early.
  // The row and column tags feed only the assertion and are removed by synthesis.
  label_t slot_value [8];
  logic [15:0] slot_row [8];
  logic [4:0] slot_col_high [8];
  logic [2:0] window_slot;

  always_ff @(posedge clk_advance) begin
    if (label_valid) begin
      slot_value[label_col[2:0]] <= label_value;
      slot_row[label_col[2:0]] <= label_row;
      slot_col_high[label_col[2:0]] <= label_col[7:3];
    end
  end

  assign window_slot = filter_col[4:2];

  // Label match check
  always_ff @(posedge clk) begin
    if (advance && filter_valid) begin
      assert (slot_row[window_slot] == filter_row && slot_col_high[window_slot] == filter_col[9:5])
        else $error("descreen_filter: no label for row %0d block column %0d", filter_row, filter_col[9:2]);
    end
  end

  // Stage 1: fold symmetric positions
  logic fold_valid;
  logic [15:0] fold_row;
  logic [9:0] fold_col;
  label_t fold_label;
  kernel_t fold_kernel;
  logic [7:0] fold_c0;
  logic [9:0] fold_c1;
  logic [9:0] fold_c2;
  logic [9:0] fold_c3;
  logic [10:0] fold_c4;
  logic [9:0] fold_c5;
  logic signed [8:0] fold_blur_offset;
  logic [7:0] fold_chroma;
  logic [9:0] fold_chroma_left;
  logic [9:0] fold_chroma_middle;
  logic [9:0] fold_chroma_right;

  logic [12:0] blur_excess;
  logic left_inside;
  logic right_inside;
  logic [7:0] chroma_left [3];
  logic [7:0] chroma_right [3];
  kernel_t [7:0] kernels;
  label_t window_label;

  // The kernels are copied out of cfg first, because Icarus cannot index a packed array member of a struct
  // with a variable.
  assign kernels = cfg.kernel;
  assign window_label = slot_value[window_slot];

  // The sum is the 3x3 binomial blur times 16 plus rounding, minus 16 Y(0, 0). Bits 12:4 are then exactly
  // blur - Y(0, 0), which is -diff, because the subtracted term is a multiple of 16. This saves a second
  // carry chain after the blur.
  assign blur_excess = {luma[1][2], 1'b0} + {luma[3][2], 1'b0} + {luma[2][1], 1'b0} + {luma[2][3], 1'b0}
                     + luma[1][1] + luma[1][3] + luma[3][1] + luma[3][3]
                     + 13'd8 - {luma[2][2], 3'b000} - {luma[2][2], 2'b00};

  // The border-replicated column 0 or 1023 has the wrong chroma component for columns 1 and 1022, so an
  // outer column outside the strip is replaced by the centre column.
  assign left_inside = filter_col[9:1] != 9'd0;
  assign right_inside = filter_col[9:1] != 9'd511;

  for (genvar i = 0; i < 3; i++) begin : g_chroma
    assign chroma_left[i] = left_inside ? chroma[i + 1][0] : chroma[i + 1][2];
    assign chroma_right[i] = right_inside ? chroma[i + 1][4] : chroma[i + 1][2];
  end

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    fold_row <= filter_row;
    fold_col <= filter_col;
    fold_label <= window_label;
    fold_kernel <= kernels[window_label[2:0]];

    fold_c0 <= luma[2][2];
    fold_c1 <= luma[1][2] + luma[3][2] + luma[2][1] + luma[2][3];
    fold_c2 <= luma[1][1] + luma[1][3] + luma[3][1] + luma[3][3];
    fold_c3 <= luma[0][2] + luma[4][2] + luma[2][0] + luma[2][4];
    fold_c4 <= luma[0][1] + luma[0][3] + luma[4][1] + luma[4][3] + luma[1][0] + luma[3][0] + luma[1][4] + luma[3][4];
    fold_c5 <= luma[0][0] + luma[0][4] + luma[4][0] + luma[4][4];
    fold_blur_offset <= blur_excess[12:4];

    fold_chroma <= chroma[2][2];
    fold_chroma_left <= chroma_left[0] + {chroma_left[1], 1'b0} + chroma_left[2];
    fold_chroma_middle <= chroma[1][2] + {chroma[2][2], 1'b0} + chroma[3][2];
    fold_chroma_right <= chroma_right[0] + {chroma_right[1], 1'b0} + chroma_right[2];
  end

  // Stage 2: kernel and unsharp products, chroma lowpass
  logic product_valid;
  logic [15:0] product_row;
  logic [9:0] product_col;
  label_t product_label;
  logic [7:0] product_luma;
  logic [7:0] product_chroma;
  logic [15:0] product_c0;
  logic [17:0] product_c1;
  logic [17:0] product_c2;
  logic [17:0] product_c3;
  logic [18:0] product_c4;
  logic [17:0] product_c5;
  logic signed [16:0] product_sharpen;
  logic [7:0] product_chroma_lowpass;

  logic [11:0] chroma_sum;

  assign chroma_sum = fold_chroma_left + {fold_chroma_middle, 1'b0} + fold_chroma_right + 12'd8;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    product_row <= fold_row;
    product_col <= fold_col;
    product_label <= fold_label;
    product_luma <= fold_c0;
    product_chroma <= fold_chroma;

    product_c0 <= fold_kernel.c0 * fold_c0;
    product_c1 <= fold_kernel.c1 * fold_c1;
    product_c2 <= fold_kernel.c2 * fold_c2;
    product_c3 <= fold_kernel.c3 * fold_c3;
    product_c4 <= fold_kernel.c4 * fold_c4;
    product_c5 <= fold_kernel.c5 * fold_c5;
    product_sharpen <= $signed({1'b0, cfg.gain}) * fold_blur_offset;

    product_chroma_lowpass <= chroma_sum[11:4];
  end

  // Stage 3: accumulate, round, clamp and select
  logic [20:0] kernel_sum;
  logic [7:0] kernel_luma;
  logic signed [16:0] sharpen_sum;
  logic [7:0] sharpen_luma;
  logic [7:0] next_luma;
  logic [7:0] next_chroma;

  assign kernel_sum = product_c0 + product_c1 + product_c2 + product_c3 + product_c4 + product_c5 + 21'd128;
  assign kernel_luma = (kernel_sum[20:16] != 5'd0) ? 8'd255 : kernel_sum[15:8];

  // Sharpened luma times 16
  assign sharpen_sum = $signed({5'd0, product_luma, 4'd0}) - product_sharpen;

  always_comb begin
    if (sharpen_sum[16]) begin
      sharpen_luma = 8'd0;
    end else if (sharpen_sum[15:12] != 4'd0) begin
      sharpen_luma = 8'd255;
    end else begin
      sharpen_luma = sharpen_sum[11:4];
    end
  end

  // Output select
  always_comb begin
    next_luma = product_luma;
    next_chroma = product_chroma;
    if (!cfg.bypass) begin
      if (product_label[3]) begin
        next_luma = kernel_luma;
        next_chroma = product_chroma_lowpass;
      end else if (product_label == LABEL_TEXT) begin
        next_luma = sharpen_luma;
      end else if (product_label == LABEL_NEUTRAL_TEXT) begin
        next_luma = sharpen_luma;
        next_chroma = 8'd128;
      end
    end
  end

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    out_row <= product_row;
    out_col <= product_col;
    out_class <= product_label;
    out_pixel <= {next_chroma, next_luma};
  end

endmodule
