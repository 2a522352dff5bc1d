// Potoroo-SEG top level: resets, units and the streams between them
module potoroo_seg
  import potoroo_pkg::*;
(
  input logic clk_pix,
  input logic rst_pix_n,
  input logic clk_reg,
  input logic rst_reg_n,

  input logic scan_en,
  input logic test_mode,
  input logic [8:0] scan_in,
  output logic [8:0] scan_out,

  input logic pix_in_valid,
  output logic pix_in_ready,
  input logic [15:0] pix_in_data,
  input logic pix_in_line_start,
  input logic pix_in_line_end,
  input logic pix_in_strip_start,
  input logic pix_in_strip_end,

  output logic pix_out_valid,
  input logic pix_out_ready,
  output logic [15:0] pix_out_data,
  output logic [3:0] pix_out_class,
  output logic pix_out_line_start,
  output logic pix_out_line_end,
  output logic pix_out_strip_start,
  output logic pix_out_strip_end,

  input logic reg_req,
  input logic reg_write,
  input logic [7:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

  // resets
  logic rst_n;
  logic rst_reg_sync_n;

  reset_sync u_reset_pix (
    .clk(clk_pix),
    .rst_n_in(rst_pix_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  reset_sync u_reset_reg (
    .clk(clk_reg),
    .rst_n_in(rst_reg_n),
    .test_mode(test_mode),
    .rst_n_out(rst_reg_sync_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // position stream
  logic advance;
  logic pos_first;
  logic [15:0] pos_line;
  logic [9:0] pos_col;
  logic [15:0] pos_pixel;
  logic pos_store;
  logic strip_ended;
  logic [15:0] last_line;

  // status and configuration
  logic enable;
  config_t cfg;
  logic strip_start_event;
  logic busy;
  logic draining;
  logic [15:0] line_count;
  logic [15:0] strip_count;
  logic [5:0] error_events;

  // output handshake
  logic output_room;
  logic output_last;
  logic strip_done;

  pixel_input u_pixel_input (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_line_start(pix_in_line_start),
    .pix_in_line_end(pix_in_line_end),
    .pix_in_strip_start(pix_in_strip_start),
    .pix_in_strip_end(pix_in_strip_end),
    .enable(enable),
    .strip_start_event(strip_start_event),
    .busy(busy),
    .draining(draining),
    .line_count(line_count),
    .strip_count(strip_count),
    .error_events(error_events),
    .output_room(output_room),
    .output_last(output_last),
    .strip_done(strip_done),
    .advance(advance),
    .pos_first(pos_first),
    .pos_line(pos_line),
    .pos_col(pos_col),
    .pos_pixel(pos_pixel),
    .pos_store(pos_store),
    .strip_ended(strip_ended),
    .last_line(last_line)
  );

  // windows
  logic front_valid;
  logic [15:0] front_row;
  logic [9:0] front_col;
  logic [8:0][15:0] front_window;
  logic filter_valid;
  logic [15:0] filter_row;
  logic [9:0] filter_col;
  logic [24:0][15:0] filter_window;

  line_store u_line_store (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .advance(advance),
    .pos_first(pos_first),
    .pos_line(pos_line),
    .pos_col(pos_col),
    .pos_pixel(pos_pixel),
    .pos_store(pos_store),
    .strip_ended(strip_ended),
    .last_line(last_line),
    .front_valid(front_valid),
    .front_row(front_row),
    .front_col(front_col),
    .front_window(front_window),
    .filter_valid(filter_valid),
    .filter_row(filter_row),
    .filter_col(filter_col),
    .filter_window(filter_window)
  );

  // features
  logic feature_shift;
  logic [13:0] feature_row;
  logic [2:0] feature_edges;
  logic feature_colour;

  edge_detect u_edge_detect (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg(cfg),
    .front_valid(front_valid),
    .front_row(front_row),
    .front_col(front_col),
    .front_window(front_window),
    .feature_shift(feature_shift),
    .feature_row(feature_row),
    .feature_edges(feature_edges),
    .feature_colour(feature_colour)
  );

  // peaks
  logic peak_write;
  logic [15:0] peak_row;
  logic [3:0] peak_word;
  logic [63:0] peak_bits;

  peak_detect u_peak_detect (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .pos_first(pos_first),
    .strip_ended(strip_ended),
    .last_line(last_line),
    .front_valid(front_valid),
    .front_row(front_row),
    .front_col(front_col),
    .front_window(front_window),
    .peak_write(peak_write),
    .peak_row(peak_row),
    .peak_word(peak_word),
    .peak_bits(peak_bits)
  );

  // period estimate
  logic estimate_valid;
  logic [13:0] estimate_row;
  logic [7:0] estimate_col;
  logic [4:0] hbest;
  logic [7:0] hpeak;
  logic [4:0] vbest;
  logic [7:0] vpeak;

  period_estimator u_period_estimator (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .advance(advance),
    .pos_first(pos_first),
    .pos_line(pos_line),
    .peak_write(peak_write),
    .peak_row(peak_row),
    .peak_word(peak_word),
    .peak_bits(peak_bits),
    .estimate_valid(estimate_valid),
    .estimate_row(estimate_row),
    .estimate_col(estimate_col),
    .hbest(hbest),
    .hpeak(hpeak),
    .vbest(vbest),
    .vpeak(vpeak)
  );

  // initial labels
  logic label_write;
  logic [13:0] label_write_row;
  logic [7:0] label_write_col;
  label_t label_write_value;

  block_classifier u_block_classifier (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .pos_first(pos_first),
    .pos_line(pos_line),
    .pos_col(pos_col),
    .strip_ended(strip_ended),
    .last_line(last_line),
    .cfg(cfg),
    .estimate_valid(estimate_valid),
    .estimate_row(estimate_row),
    .estimate_col(estimate_col),
    .hbest(hbest),
    .hpeak(hpeak),
    .vbest(vbest),
    .vpeak(vpeak),
    .feature_row(feature_row),
    .feature_edges(feature_edges),
    .feature_colour(feature_colour),
    .feature_shift(feature_shift),
    .label_write(label_write),
    .label_write_row(label_write_row),
    .label_write_col(label_write_col),
    .label_write_value(label_write_value)
  );

  // final labels
  logic label_valid;
  logic [15:0] label_row;
  logic [7:0] label_col;
  label_t label_value;

  label_regularizer u_label_regularizer (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .advance(advance),
    .pos_first(pos_first),
    .pos_line(pos_line),
    .pos_col(pos_col),
    .strip_ended(strip_ended),
    .last_line(last_line),
    .label_write(label_write),
    .label_write_row(label_write_row),
    .label_write_col(label_write_col),
    .label_write_value(label_write_value),
    .label_valid(label_valid),
    .label_row(label_row),
    .label_col(label_col),
    .label_value(label_value)
  );

  // filter
  logic out_valid;
  logic [15:0] out_pixel;
  label_t out_class;
  logic [15:0] out_row;
  logic [9:0] out_col;

  descreen_filter u_descreen_filter (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg(cfg),
    .filter_valid(filter_valid),
    .filter_row(filter_row),
    .filter_col(filter_col),
    .filter_window(filter_window),
    .label_valid(label_valid),
    .label_row(label_row),
    .label_col(label_col),
    .label_value(label_value),
    .out_valid(out_valid),
    .out_pixel(out_pixel),
    .out_class(out_class),
    .out_row(out_row),
    .out_col(out_col)
  );

  pixel_output u_pixel_output (
    .clk(clk_pix),
    .rst_n(rst_n),
    .advance(advance),
    .pos_first(pos_first),
    .out_valid(out_valid),
    .out_pixel(out_pixel),
    .out_class(out_class),
    .out_row(out_row),
    .out_col(out_col),
    .strip_ended(strip_ended),
    .last_line(last_line),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_class(pix_out_class),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_line_end(pix_out_line_end),
    .pix_out_strip_start(pix_out_strip_start),
    .pix_out_strip_end(pix_out_strip_end),
    .output_room(output_room),
    .output_last(output_last),
    .strip_done(strip_done)
  );

  // register port
  logic access;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_bridge u_register_bridge (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk_pix),
    .rst_n(rst_n),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  register_file u_register_file (
    .clk(clk_pix),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .strip_start_event(strip_start_event),
    .busy(busy),
    .draining(draining),
    .line_count(line_count),
    .strip_count(strip_count),
    .error_events(error_events),
    .enable(enable),
    .cfg(cfg)
  );

endmodule
