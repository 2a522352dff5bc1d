// The classifier labels each block from its estimate and features as soon as the estimate arrives,
// and queues the label until its fixed slot at position (4j+6, 4c+259), phase 3 of the label map's
// schedule. Estimates arrive at least about 120 positions ahead of their slots, and with the smallest
// front-window lag of 12 positions the queue reaches 47 labels.
module block_classifier
  import potoroo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic advance,
  input logic pos_first,
  input logic [15:0] pos_line,
  input logic [9:0] pos_col,
  input logic strip_ended,
  input logic [15:0] last_line,
  input config_t cfg,
  input logic estimate_valid,
  input logic [13:0] estimate_row,
  input logic [7:0] estimate_col,
  input logic [4:0] hbest,
  input logic [7:0] hpeak,
  input logic [4:0] vbest,
  input logic [7:0] vpeak,
  input logic [13:0] feature_row,
  input logic [2:0] feature_edges,
  input logic feature_colour,
  output logic feature_shift,
  output logic label_write,
  output logic [13:0] label_write_row,
  output logic [7:0] label_write_col,
  output logic [3:0] label_write_value
);

  localparam int DEPTH = 48;

  // initial label
  period_entry_t [CANDIDATES-1:0] period_class;
  period_entry_t entry;
  logic [2:0] class_index;
  logic spacing_agrees;
  logic halftone;
  logic text;
  label_t label;

  assign period_class = cfg.period_class;
  assign entry = period_class[hbest - 5'd2];
  assign spacing_agrees = (vbest == hbest) || (vbest == hbest + 5'd1) || (vbest + 5'd1 == hbest);
  assign halftone = (hpeak >= cfg.ht_min_h) && entry.enable && ((hbest > 5'd15) || ((vpeak >= cfg.ht_min_v) && spacing_agrees));
  assign text = feature_edges >= cfg.text_min_edges;
  assign class_index = entry.class_index;

  always_comb begin
    if (halftone) begin
      label = {1'b1, class_index};
    end else if (text && feature_colour) begin
      label = LABEL_TEXT;
    end else if (text) begin
      label = LABEL_NEUTRAL_TEXT;
    end else begin
      label = LABEL_CONTONE;
    end
  end

  // label queue, oldest entry at count-1
  logic push;
  logic pop;
  logic label_write_q;
  logic past_top;
  logic [10:0] sweep_position;
  logic [11:0] slot_offset;
  logic due_next;
  logic [7:0] due_col;
  logic [13:0] due_row;
  logic [5:0] count;
  label_t queue [DEPTH];
  logic clk_queue;
  logic clk_control;
  logic clk_label;

  // An estimate or a label still in flight when a drain cuts a sweep short is dropped at the strip start.
  assign push = estimate_valid && !pos_first;
  assign feature_shift = push;
  assign label_write = label_write_q && !pos_first;

  // label slot at the next position, counted from (4j+6, 0) through line 4j+7
  assign sweep_position = {pos_line[0], pos_col};
  assign slot_offset = {1'b0, sweep_position} + 12'd1 - 12'(LABEL_WRITE_OFFSET);
  assign due_next = pos_line[1] && (past_top || (pos_line[15:2] != 14'd0)) && (slot_offset[11:10] == 2'd0) && (slot_offset[1:0] == 2'd0);
  assign due_col = slot_offset[9:2];
  assign due_row = pos_line[15:2] - 14'd1;
  assign pop = due_next && (count != 6'd0);

  clock_gate u_gate_queue (.clk(clk), .enable(advance && push), .test_enable(scan_en), .gated_clk(clk_queue));
  clock_gate u_gate_control (.clk(clk), .enable(advance && (push || due_next || label_write_q || pos_first)), .test_enable(scan_en), .gated_clk(clk_control));
  clock_gate u_gate_label (.clk(clk), .enable(advance && pop), .test_enable(scan_en), .gated_clk(clk_label));

  always_ff @(posedge clk_queue) begin
    queue[0] <= label;
    for (int i = 1; i < DEPTH; i++) begin
      queue[i] <= queue[i-1];
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      label_write_q <= 1'b0;
      past_top <= 1'b0;
    end else begin
      if (pos_first) begin
        count <= 6'd0;
      end else if (push && !pop) begin
        count <= count + 6'd1;
      end else if (pop && !push) begin
        count <= count - 6'd1;
      end
      label_write_q <= pop;

      // line numbers wrap in very long strips
      if (pos_first) begin
        past_top <= 1'b0;
      end else if (pos_line[15:4] != 12'd0) begin
        past_top <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_label) begin
    label_write_row <= due_row;
    label_write_col <= due_col;
    label_write_value <= queue[count - 6'd1];
  end

  // schedule checks
  logic estimate_in_strip;
  logic due_in_strip;

  // Rows are compared with the strip's last line modulo 2^16, because line numbers wrap in very long strips
  logic [15:0] estimate_to_end;
  logic [15:0] due_to_end;

  assign estimate_to_end = last_line - {estimate_row, 2'b00};
  assign due_to_end = last_line - {due_row, 2'b00};
  assign estimate_in_strip = !strip_ended || !estimate_to_end[15];
  assign due_in_strip = !strip_ended || !due_to_end[15];

  always @(posedge clk) begin
    if (advance && push && estimate_in_strip) begin
      assert (estimate_row == feature_row) else $error("estimate of block row %0d met features of block row %0d", estimate_row, feature_row);
    end
    if (advance && push) begin
      assert (pop || (count != 6'(DEPTH))) else $error("label queue overflow at block (%0d, %0d)", estimate_row, estimate_col);
    end
    if (advance && due_next && due_in_strip) begin
      assert (count != 6'd0) else $error("label of block (%0d, %0d) not ready at its write position", due_row, due_col);
    end
  end

endmodule
