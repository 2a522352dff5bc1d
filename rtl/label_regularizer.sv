// Holds the label map and grows halftone labels through the non-text blocks in three alternating passes a line.
// Each read slot carries one block column through read, capture, align, propagate and write-back, and the
// write-back lands four advance cycles after its read. Inside a column the eight rows are resolved by a
// segmented prefix, while the phase-3 slot of every word period reads the frozen row for the filter.
module label_regularizer
  import potoroo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        pos_first,
  input  logic [15:0] pos_line,
  input  logic [9:0]  pos_col,
  input  logic        strip_ended,
  input  logic [15:0] last_line,
  input  logic        label_write,
  input  logic [13:0] label_write_row,
  input  logic [7:0]  label_write_col,
  input  label_t      label_write_value,
  output logic        label_valid,
  output logic [15:0] label_row,
  output logic [7:0]  label_col,
  output label_t      label_value
);

  // Row vectors are indexed by rank t (row r-7+t of the pass, oldest first) until the align
  // stage, and by pass order i (first row in the pass's vertical order first) after it.
  typedef struct packed {
    logic [7:0] pending;
    logic [7:0] seeds;
    logic [2:0] top_slot;
    logic       backward;
  } pass_state_t;

  typedef struct packed {
    logic [7:0] column;
    logic       turn_first;   // first column of a pass
    logic       turn_second;  // second column of a pass
    logic       turn_source;  // second-to-last column of a pass
    logic       rows_moved;   // row set one lower than in the previous pass
  } step_t;

  // Word of eight labels from slot order to pass order
  function automatic logic [31:0] to_pass_order(input logic [31:0] word, input logic [2:0] top_slot,
                                                input logic backward);
    logic [31:0] ordered;
    logic [2:0] source;
    for (int i = 0; i < 8; i++) begin
      source = backward ? top_slot + 3'(7 - i) : top_slot + 3'(i);
      ordered[4*i +: 4] = word[4*source +: 4];
    end
    return ordered;
  endfunction

  // Word of eight labels from pass order back to slot order
  function automatic logic [31:0] to_slot_order(input logic [31:0] ordered, input logic [2:0] top_slot,
                                                input logic backward);
    logic [31:0] word;
    logic [2:0] rank;
    logic [2:0] index;
    for (int q = 0; q < 8; q++) begin
      rank = 3'(q) - top_slot;
      index = backward ? 3'd7 - rank : rank;
      word[4*q +: 4] = ordered[4*index +: 4];
    end
    return word;
  endfunction

  function automatic logic [7:0] to_pass_rows(input logic [7:0] ranked, input logic backward);
    logic [7:0] ordered;
    for (int i = 0; i < 8; i++) begin
      ordered[i] = backward ? ranked[7-i] : ranked[i];
    end
    return ordered;
  endfunction

  function automatic logic [31:0] widen_rows(input logic [7:0] rows);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word[4*i +: 4] = {4{rows[i]}};
    end
    return word;
  endfunction

  // Position decode
  logic        filter_phase;
  logic [9:0]  slot;
  logic [1:0]  pass_index;
  logic [7:0]  pass_step;
  logic        backward;
  logic        pass_start;
  logic [7:0]  filter_column;
  logic [15:0] filter_row_next;
  logic        filter_in_strip;
  step_t       step_next;

  assign filter_phase = pos_col[1:0] == 2'd3;
  assign slot = 10'(pos_col[9:2]) * 10'd3 + 10'(pos_col[1:0]);
  assign pass_index = slot[9:8];
  assign pass_step = slot[7:0];
  assign backward = pos_line[0] ^ pass_index[0];
  assign pass_start = !filter_phase && pass_step == 8'd0;

  // A strip is past its top once it has reached line 64. The tests for the strip's first lines use
  // this flag instead of the line number, which wraps in very long strips, and the tests for its end
  // take differences modulo 2^16.
  logic        past_top;
  logic        past_top_next;
  logic [15:0] drain_distance;

  assign past_top_next = !pos_first && (past_top || pos_line[15:6] != 10'd0);
  assign drain_distance = pos_line - last_line;

  assign filter_column = 8'((pos_col - 10'(LABEL_READ_OFFSET)) >> 2);
  assign filter_row_next = pos_line - 16'd13;
  assign filter_in_strip = (past_top_next || pos_line >= 16'd13) && !(strip_ended && drain_distance > 16'd13);

  // The row set moves down by one at the first pass of lines 4m+2, whose previous pass ran backward.
  always_comb begin
    step_next.column = filter_phase ? filter_column : (backward ? ~pass_step : pass_step);
    step_next.turn_first = pass_step == 8'd0;
    step_next.turn_second = pass_step == 8'd1;
    step_next.turn_source = pass_step == 8'd254;
    step_next.rows_moved = pass_index == 2'd0 && pos_line[1:0] == 2'd2;
  end

  // Row states of the pass that starts here
  logic [15:0] lines_past_end;
  logic [1:0]  row_phase;
  logic [4:0]  top_line;
  pass_state_t pass_next;

  assign lines_past_end = pos_line - {last_line[15:2], 2'b00};
  assign row_phase = pos_line[1:0] + 2'd2;
  assign top_line = pos_line[4:0] - 5'd2;

  always_comb begin
    logic [4:0] age;
    logic       started;
    logic       ended;
    logic       incoming;
    logic [7:0] seeds;
    logic [7:0] pending;
    for (int t = 0; t < 8; t++) begin
      age = 5'(4 * (7 - t)) + 5'(row_phase);
      started = past_top_next || pos_line >= 16'(4 * (7 - t) + 6);
      ended = strip_ended && lines_past_end >= 16'(4 * (7 - t) + 10);
      incoming = age == 5'd0 || (age == 5'd1 && pass_index == 2'd0);
      seeds[t] = started && !ended && !incoming;
      pending[t] = started && !ended && !incoming && age <= 5'd6;
    end
    pass_next.pending = pending;
    pass_next.seeds = seeds;
    pass_next.top_slot = top_line[4:2];
    pass_next.backward = backward;
  end

  // Gated clocks
  logic clk_advance;
  logic clk_pass;
  logic clk_filter_phase;
  logic clk_step;
  logic clk_turn;
  logic clk_label;
  logic regularize_propagate;
  logic regularize_write;
  logic filter_align;
  step_t step_write;

  clock_gate u_gate (.clk(clk), .enable(advance), .test_enable(scan_en), .gated_clk(clk_advance));
  clock_gate u_pass_gate (.clk(clk), .enable(advance && pass_start), .test_enable(scan_en), .gated_clk(clk_pass));
  clock_gate u_filter_phase_gate (.clk(clk), .enable(advance && filter_phase), .test_enable(scan_en),
                                  .gated_clk(clk_filter_phase));
  clock_gate u_step_gate (.clk(clk), .enable(advance && regularize_propagate), .test_enable(scan_en),
                          .gated_clk(clk_step));
  clock_gate u_turn_gate (.clk(clk), .enable(advance && regularize_write && step_write.turn_source),
                          .test_enable(scan_en), .gated_clk(clk_turn));
  clock_gate u_label_gate (.clk(clk), .enable(advance && filter_align), .test_enable(scan_en),
                           .gated_clk(clk_label));

  // Pass registers
  pass_state_t pass_current;

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass_current <= '0;
    end else begin
      pass_current <= pass_next;
    end
  end

  // Phase-3 requests, held for a word period
  logic [15:0] filter_row;
  logic [7:0]  write_column;
  logic [2:0]  write_slot;
  label_t      write_value;

  always_ff @(posedge clk_filter_phase) begin
    filter_row <= filter_row_next;
    write_column <= label_write_col;
    write_slot <= label_write_row[2:0];
    write_value <= label_write_value;
  end

  // Pipeline control
  logic regularize_read;
  logic filter_read;
  logic classifier_write;
  logic regularize_capture;
  logic filter_capture;
  logic regularize_align;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      past_top <= 1'b0;
      regularize_read <= 1'b0;
      filter_read <= 1'b0;
      classifier_write <= 1'b0;
      regularize_capture <= 1'b0;
      filter_capture <= 1'b0;
      regularize_align <= 1'b0;
      filter_align <= 1'b0;
      regularize_propagate <= 1'b0;
      regularize_write <= 1'b0;
      label_valid <= 1'b0;
    end else begin
      past_top <= past_top_next;
      regularize_read <= !filter_phase;
      filter_read <= filter_phase && filter_in_strip;
      classifier_write <= label_write;
      regularize_capture <= regularize_read;
      filter_capture <= filter_read;
      regularize_align <= regularize_capture;
      filter_align <= filter_capture;
      regularize_propagate <= regularize_align;
      regularize_write <= regularize_propagate;
      label_valid <= filter_align;
    end
  end

  // Column pipeline
  step_t       step_read;
  step_t       step_capture;
  step_t       step_align;
  step_t       step_propagate;
  pass_state_t pass_capture;
  pass_state_t pass_align;
  pass_state_t pass_propagate;
  pass_state_t pass_write;
  logic [31:0] read_data;
  logic [31:0] read_word;
  logic [31:0] aligned_word;
  logic [31:0] labels_propagate;
  logic [31:0] turn_word;

  // The second column of a pass is written back by the previous pass in the cycle it would be read,
  // so it is taken from the turnaround register and the memory is not read.
  assign aligned_word = to_pass_order(step_align.turn_second ? turn_word : read_word, pass_align.top_slot,
                                      pass_align.backward);

  always_ff @(posedge clk_advance) begin
    step_read <= step_next;
    step_capture <= step_read;
    pass_capture <= pass_current;
    read_word <= read_data;
    step_align <= step_capture;
    pass_align <= pass_capture;
    step_propagate <= step_align;
    pass_propagate.pending <= to_pass_rows(pass_align.pending, pass_align.backward);
    pass_propagate.seeds <= to_pass_rows(pass_align.seeds, pass_align.backward);
    pass_propagate.top_slot <= pass_align.top_slot;
    pass_propagate.backward <= pass_align.backward;
    labels_propagate <= aligned_word;
    step_write <= step_propagate;
    pass_write <= pass_propagate;
  end

  // Label to the filter
  always_ff @(posedge clk_label) begin
    label_row <= filter_row;
    label_col <= step_align.column;
    label_value <= read_word[4*filter_row[4:2] +: 4];
  end

  // Column step
  logic [31:0] last_column;
  logic [31:0] column_labels;
  logic [31:0] left_values;
  logic [7:0]  pending_rows;
  logic [7:0]  seed_rows;
  logic [7:0]  open_rows;
  logic [7:0]  through_rows;
  logic [31:0] own_values;
  logic [31:0] values_1;
  logic [31:0] values_2;
  logic [31:0] values_4;
  logic [7:0]  through_1;
  logic [7:0]  through_2;
  logic [31:0] column_values;

  // The first column of a pass is the column just stepped, whose write-back has not landed yet,
  // so its labels are the previous step's result mirrored into the new vertical order.
  always_comb begin
    logic [2:0] source;
    for (int i = 0; i < 8; i++) begin
      source = step_propagate.rows_moved ? 3'(6 - i) : 3'(7 - i);
      column_labels[4*i +: 4] = step_propagate.turn_first ? last_column[4*source +: 4] : labels_propagate[4*i +: 4];
    end
  end

  assign pending_rows = pass_propagate.pending;
  assign seed_rows = pass_propagate.seeds;

  // own label and open rows
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      left_values[4*i +: 4] = step_propagate.turn_first ? LABEL_CONTONE : last_column[4*i +: 4];
      open_rows[i] = pending_rows[i] && column_labels[4*i +: 4] == LABEL_CONTONE;
      through_rows[i] = open_rows[i] && !left_values[4*i+3];
      if (seed_rows[i] && column_labels[4*i+3]) begin
        own_values[4*i +: 4] = column_labels[4*i +: 4];
      end else if (open_rows[i] && left_values[4*i+3]) begin
        own_values[4*i +: 4] = left_values[4*i +: 4];
      end else begin
        own_values[4*i +: 4] = LABEL_CONTONE;
      end
    end
  end

  // segmented prefix down the column
  always_comb begin
    values_1 = own_values;
    through_1 = through_rows;
    for (int i = 1; i < 8; i++) begin
      if (through_rows[i]) begin
        values_1[4*i +: 4] = own_values[4*(i-1) +: 4];
      end
      through_1[i] = through_rows[i] && through_rows[i-1];
    end

    values_2 = values_1;
    through_2 = through_1;
    for (int i = 2; i < 8; i++) begin
      if (through_1[i]) begin
        values_2[4*i +: 4] = values_1[4*(i-2) +: 4];
      end
      through_2[i] = through_1[i] && through_1[i-2];
    end

    values_4 = values_2;
    for (int i = 4; i < 8; i++) begin
      if (through_2[i]) begin
        values_4[4*i +: 4] = values_2[4*(i-4) +: 4];
      end
    end

    for (int i = 0; i < 8; i++) begin
      column_values[4*i +: 4] = open_rows[i] ? values_4[4*i +: 4] : column_labels[4*i +: 4];
    end
  end

  always_ff @(posedge clk_step) begin
    last_column <= column_values;
  end

  // Write-back
  logic [31:0] write_word;
  logic [31:0] pending_mask;
  logic        write_back;

  assign write_word = to_slot_order(last_column, pass_write.top_slot, pass_write.backward);
  assign pending_mask = to_slot_order(widen_rows(pass_write.pending), pass_write.top_slot, pass_write.backward);
  assign write_back = regularize_write && pass_write.pending != 8'd0;

  always_ff @(posedge clk_turn) begin
    turn_word <= write_word;
  end

  // Label map
  logic        map_write_enable;
  logic [7:0]  map_write_addr;
  logic [31:0] map_write_data;
  logic [31:0] map_write_mask;
  logic        map_read_enable;

  assign map_write_enable = advance && (classifier_write || write_back);
  assign map_write_addr = classifier_write ? write_column : step_write.column;
  assign map_write_data = classifier_write ? {8{write_value}} : write_word;
  assign map_write_mask = classifier_write ? 32'hF << {write_slot, 2'b00} : pending_mask;
  assign map_read_enable = advance && (filter_read || (regularize_read && !step_read.turn_first &&
                                                       !step_read.turn_second));

  sram_label_map u_map (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (map_write_enable),
    .write_addr   (map_write_addr),
    .write_data   (map_write_data),
    .write_mask   (map_write_mask),
    .read_enable  (map_read_enable),
    .read_addr    (step_read.column),
    .read_data    (read_data)
  );

  // Classifier writes share port A with the write-backs only because they come in phase 3, and the
  // incoming state covers them only at their fixed positions.
  always @(posedge clk) begin
    if (advance && label_write) begin
      assert ({pos_line, pos_col} == {16'({label_write_row, 2'b00}) + 16'd6, 10'd0} + 26'({label_write_col, 2'b00})
                                     + 26'(LABEL_WRITE_OFFSET))
        else $error("label write off its position");
    end
  end

endmodule
