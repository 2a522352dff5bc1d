// The line store keeps the last 16 rows of the strip in eight banks and builds the front 3x3 window
// (centre row L-1) and the filter 5x5 window (centre row L-13) while line L arrives.
// Each bank is read once per word period in the phase equal to its index mod 4, and the captured word
// leaves the macro one pixel a cycle on the bank's own 16-bit lane of the channel bus.
// Short delays line the four phases up before the crossbar picks each window row's bank.
// Drain lines store a copy of the row above them, so rows below the strip are read like any other row.
module line_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              advance,
  input  logic              pos_first,
  input  logic [15:0]       pos_line,
  input  logic [9:0]        pos_col,
  input  logic [15:0]       pos_pixel,
  input  logic              pos_store,
  input  logic              strip_ended,
  input  logic [15:0]       last_line,
  output logic              front_valid,
  output logic [15:0]       front_row,
  output logic [9:0]        front_col,
  output logic [8:0][15:0]  front_window,
  output logic              filter_valid,
  output logic [15:0]       filter_row,
  output logic [9:0]        filter_col,
  output logic [24:0][15:0] filter_window
);

  // Position decode shared by the copies below
  // It depends on the position stream alone, so synthesis would build it once for all of them anyway.

  logic [15:0] drain_distance;
  logic        filter_before_end;

  assign drain_distance = pos_line - last_line;
  assign filter_before_end = !strip_ended || drain_distance <= 16'd13;

  // Channel rows
  // Banks 4c to 4c+3 face channel row c. Each row keeps its own copy of stages 1 and 2 and its own bank
  // controls, fed from the position stream, so that nothing but the crossbar joins the two rows across
  // the banks. Every copy runs on its own clock gate, and the stage 1 copies also carry the keep
  // attribute, so that synthesis never merges the equal registers back into one.

  logic [1:0]       clk_channel;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [7:0]       read_done;
  logic [1:0][63:0] write_data;
  logic [63:0]      write_word_data;
  logic [1:0]       write_load;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    clock_gate u_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(clk_channel[channel])
    );

    // Stage 1: position and row validity

    logic       past_top_next;
    logic       front_valid_next;
    logic       filter_valid_next;

    logic       stage1_active;
    logic       stage1_past_top;
    logic       stage1_front_valid;
    logic       stage1_filter_valid;
    logic [3:0] stage1_line;
    logic [9:0] stage1_col;

    // A strip is past its top once it has reached line 16. The tests for rows above the strip use this
    // flag instead of the line number, which wraps in very long strips.
    assign past_top_next = !pos_first && (stage1_past_top || pos_line[15:4] != 12'd0);
    assign front_valid_next = past_top_next || pos_line[3:0] != 4'd0;
    assign filter_valid_next = (past_top_next || pos_line[3:0] >= 4'd13) && filter_before_end;

    (* keep *)
    always_ff @(posedge clk_channel[channel] or negedge rst_n) begin
      if (!rst_n) begin
        stage1_active <= 1'b0;
        stage1_past_top <= 1'b0;
        stage1_front_valid <= 1'b0;
        stage1_filter_valid <= 1'b0;
      end else begin
        stage1_active <= 1'b1;
        stage1_past_top <= past_top_next;
        stage1_front_valid <= front_valid_next;
        stage1_filter_valid <= filter_valid_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk_channel[channel]) begin
      stage1_line <= pos_line[3:0];
      stage1_col <= pos_col;
    end

    // Stage 2: bank roles (write L, filter L-15 to L-11, front L-2 and L-1)

    logic [3:0] read_role_next;
    logic [3:0] slot_high_next;
    logic [2:0] role_offset [4];
    logic [3:0] role_slot [4];

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        role_offset[i] = 3'(4 * channel + i) - stage1_line[2:0];
        role_slot[i] = stage1_line + {1'b0, role_offset[i]};
        read_role_next[i] = 1'b0;
        slot_high_next[i] = role_slot[i][3];
        if (role_offset[i] == 3'd6) begin
          read_role_next[i] = stage1_past_top || stage1_line >= 4'd2;
          slot_high_next[i] = !role_slot[i][3];
        end else if (role_offset[i] == 3'd7) begin
          read_role_next[i] = stage1_front_valid;
          slot_high_next[i] = !role_slot[i][3];
        end else if (role_offset[i] != 3'd0) begin
          read_role_next[i] = stage1_filter_valid && (stage1_past_top || {1'b0, stage1_line} + {2'b0, role_offset[i]} >= 5'd16);
        end
      end
    end

    logic       stage2_active;
    logic       stage2_past_top;
    logic [3:0] stage2_line;
    logic [9:0] stage2_col;
    logic [3:0] read_role;
    logic [3:0] slot_high;

    always_ff @(posedge clk_channel[channel] or negedge rst_n) begin
      if (!rst_n) begin
        stage2_active <= 1'b0;
        stage2_past_top <= 1'b0;
        read_role <= 4'd0;
      end else begin
        stage2_active <= stage1_active;
        stage2_past_top <= stage1_past_top;
        read_role <= read_role_next;
      end
    end

    always_ff @(posedge clk_channel[channel]) begin
      stage2_line <= stage1_line;
      stage2_col <= stage1_col;
      slot_high <= slot_high_next;
    end

    // Access decisions for stage 3

    logic [1:0] phase;
    logic [7:0] word;
    logic [7:0] write_lag;
    logic [7:0] write_word;
    logic       write_borrow;
    logic [3:0] write_row;
    logic       write_request;

    assign phase = stage2_col[1:0];
    assign word = stage2_col[9:2];

    // The word whose last pixel left the crossbar 8 to 11 positions ago is written now, in its
    // bank's write phase. Before the first word of a strip there is nothing to write.
    assign write_lag = (phase == 2'd3) ? 8'd2 : 8'd3;
    assign write_word = word - write_lag;
    assign write_borrow = word < write_lag;
    assign write_row = stage2_line - {3'd0, write_borrow};
    assign write_request = stage2_active
                        && !(write_borrow && !stage2_past_top && stage2_line == 4'd0)
                        && write_row[1:0] + 2'd2 == phase;

    logic [3:0]      enable_next;
    logic [3:0]      write_next;
    logic [3:0][8:0] addr_next;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        write_next[i] = write_request && write_row[2:0] == 3'(4 * channel + i);
        enable_next[i] = write_next[i] || (stage2_active && read_role[i] && phase == 2'(i));
        addr_next[i] = write_next[i] ? {write_row[3], write_word} : {slot_high[i], word};
      end
    end

    // Stage 3: bank ports

    logic [3:0]      enable;
    logic [3:0]      write;
    logic [3:0][8:0] addr;
    logic [3:0]      done;

    always_ff @(posedge clk_channel[channel] or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 4'd0;
        write <= 4'd0;
        done <= 4'd0;
      end else begin
        enable <= enable_next;
        write <= write_next;
        done <= enable & ~write;
      end
    end

    always_ff @(posedge clk_channel[channel]) begin
      addr <= addr_next;
    end

    assign bank_enable[4 * channel +: 4] = enable;
    assign bank_write[4 * channel +: 4] = write;
    assign bank_addr[4 * channel +: 4] = addr;
    assign read_done[4 * channel +: 4] = done;

    // Write word
    logic clk_write;

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load[channel]),
      .test_enable(scan_en),
      .gated_clk(clk_write)
    );

    always_ff @(posedge clk_write) begin
      write_data[channel] <= write_word_data;
    end
  end

  // Banks, read capture and lanes

  logic [7:0][15:0] lane;
  logic [7:0][15:0] aligned;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int DELAY = 3 - (b % 4);

    logic        clk_capture;
    logic [63:0] read_data;
    logic [63:0] capture;
    logic [1:0]  lane_index;
    logic [15:0] bus;

    sram_line_bank u_bank (
      .clk(clk),
      .test_mode(test_mode),
      .enable(advance & bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_addr[b]),
      .wdata(write_data[b / 4]),
      .rdata(read_data)
    );

    // Capture straight at the macro pins
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(advance & read_done[b]),
      .test_enable(scan_en),
      .gated_clk(clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      capture <= read_data;
    end

    // Pixel i of the word goes out i cycles after the capture. Counting from the capture rather than
    // from the column keeps the last words of a strip intact when the next strip follows at once.
    always_ff @(posedge clk_channel[b / 4]) begin
      lane_index <= read_done[b] ? 2'd0 : lane_index + 2'd1;
    end

    assign lane[b] = capture[16 * lane_index +: 16];

    always_ff @(posedge clk_channel[b / 4]) begin
      bus <= lane[b];
    end

    // Phase alignment
    if (DELAY == 0) begin : g_direct
      assign aligned[b] = bus;
    end else begin : g_delay
      logic [15:0] delay [DELAY];

      always_ff @(posedge clk_channel[b / 4]) begin
        delay[0] <= bus;
        for (int d = 1; d < DELAY; d++) begin
          delay[d] <= delay[d - 1];
        end
      end

      assign aligned[b] = delay[DELAY - 1];
    end
  end

  // Window side
  // From here on the registers belong to the windows and the crossbar, east of the banks. They keep
  // their own copy of stage 1 as well, so that they do not hang off either channel row.

  logic clk_advance;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(clk_advance)
  );

  // Stages 1 and 2: pixel and flags

  logic        past_top_next;
  logic        front_valid_next;
  logic        filter_valid_next;

  logic        stage1_first;
  logic        stage1_past_top;
  logic        stage1_front_valid;
  logic        stage1_filter_valid;
  logic        stage1_store;
  logic [15:0] stage1_pixel;

  assign past_top_next = !pos_first && (stage1_past_top || pos_line[15:4] != 12'd0);
  assign front_valid_next = past_top_next || pos_line[3:0] != 4'd0;
  assign filter_valid_next = (past_top_next || pos_line[3:0] >= 4'd13) && filter_before_end;

  (* keep *)
  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      stage1_first <= 1'b0;
      stage1_past_top <= 1'b0;
      stage1_front_valid <= 1'b0;
      stage1_filter_valid <= 1'b0;
    end else begin
      stage1_first <= pos_first;
      stage1_past_top <= past_top_next;
      stage1_front_valid <= front_valid_next;
      stage1_filter_valid <= filter_valid_next;
    end
  end

  always_ff @(posedge clk_advance) begin
    stage1_store <= pos_store;
    stage1_pixel <= pos_pixel;
  end

  logic        stage2_first;
  logic        stage2_past_top;
  logic        stage2_front_valid;
  logic        stage2_filter_valid;
  logic        stage2_store;
  logic [15:0] stage2_pixel;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      stage2_first <= 1'b0;
      stage2_past_top <= 1'b0;
      stage2_front_valid <= 1'b0;
      stage2_filter_valid <= 1'b0;
    end else begin
      stage2_first <= stage1_first;
      stage2_past_top <= stage1_past_top;
      stage2_front_valid <= stage1_front_valid;
      stage2_filter_valid <= stage1_filter_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    stage2_store <= stage1_store;
    stage2_pixel <= stage1_pixel;
  end

  // Stages 3 to 9: pixel and flags

  logic [15:0] pixel_delay [3:9];
  logic        store_delay [3:9];
  logic        past_top_delay [3:9];
  logic        first_delay [3:8];
  logic        front_valid_delay [3:11];
  logic        filter_valid_delay [3:12];

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 3; s <= 8; s++) begin
        first_delay[s] <= 1'b0;
      end
      for (int s = 3; s <= 11; s++) begin
        front_valid_delay[s] <= 1'b0;
      end
      for (int s = 3; s <= 12; s++) begin
        filter_valid_delay[s] <= 1'b0;
      end
    end else begin
      first_delay[3] <= stage2_first;
      front_valid_delay[3] <= stage2_front_valid;
      filter_valid_delay[3] <= stage2_filter_valid;
      for (int s = 4; s <= 8; s++) begin
        first_delay[s] <= first_delay[s - 1];
      end
      for (int s = 4; s <= 11; s++) begin
        front_valid_delay[s] <= front_valid_delay[s - 1];
      end
      for (int s = 4; s <= 12; s++) begin
        filter_valid_delay[s] <= filter_valid_delay[s - 1];
      end
    end
  end

  always_ff @(posedge clk_advance) begin
    pixel_delay[3] <= stage2_pixel;
    store_delay[3] <= stage2_store;
    past_top_delay[3] <= stage2_past_top;
    for (int s = 4; s <= 9; s++) begin
      pixel_delay[s] <= pixel_delay[s - 1];
      store_delay[s] <= store_delay[s - 1];
      past_top_delay[s] <= past_top_delay[s - 1];
    end
  end

  // Stage 9: position and crossbar select

  logic [15:0] stage9_line;
  logic [9:0]  stage9_col;

  // Positions of a strip are consecutive, so stage 9 counts them instead of carrying them
  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      stage9_line <= 16'd0;
      stage9_col <= 10'd0;
    end else if (first_delay[8]) begin
      stage9_line <= 16'd0;
      stage9_col <= 10'd0;
    end else begin
      stage9_col <= stage9_col + 10'd1;
      if (stage9_col == 10'd1023) begin
        stage9_line <= stage9_line + 16'd1;
      end
    end
  end

  logic [2:0]      top_bank;
  logic [2:0]      middle_bank;
  logic [4:0][2:0] filter_bank;

  // Rows above the strip read row 0
  always_comb begin
    middle_bank = stage9_line[2:0] - 3'd1;
    top_bank = stage9_line[2:0] - 3'd2;
    if (!past_top_delay[9] && stage9_line[3:0] < 4'd2) begin
      top_bank = 3'd0;
    end
    for (int i = 0; i < 5; i++) begin
      filter_bank[i] = stage9_line[2:0] + 3'(i + 1);
      if (!past_top_delay[9] && stage9_line[3:0] < 4'(15 - i)) begin
        filter_bank[i] = 3'd0;
      end
    end
  end

  // Stage 10: crossbar

  logic [2:0][15:0] front_pixel;
  logic [4:0][15:0] filter_pixel;
  logic [15:0]      stage10_line;
  logic [9:0]       stage10_col;

  // On drain lines the bottom row repeats row L-1, which makes the stored copy as well
  always_ff @(posedge clk_advance) begin
    front_pixel[0] <= aligned[top_bank];
    front_pixel[1] <= aligned[middle_bank];
    front_pixel[2] <= store_delay[9] ? pixel_delay[9] : aligned[middle_bank];
    for (int i = 0; i < 5; i++) begin
      filter_pixel[i] <= aligned[filter_bank[i]];
    end
    stage10_line <= stage9_line;
    stage10_col <= stage9_col;
  end

  // Stage 11: windows
  // The column entering is the front window's right edge and two right of the filter's centre.
  // While column 1023 is replicated, the first pixels of the next line wait in the edge registers.

  // Front window

  for (genvar r = 0; r < 3; r++) begin : g_front_row
    logic [15:0]      edge_pixel;
    logic [2:0][15:0] columns;

    always_ff @(posedge clk_advance) begin
      if (stage10_col == 10'd0) begin
        edge_pixel <= front_pixel[r];
        columns[0] <= columns[1];
        columns[1] <= columns[2];
      end else if (stage10_col == 10'd1) begin
        columns[0] <= edge_pixel;
        columns[1] <= edge_pixel;
        columns[2] <= front_pixel[r];
      end else begin
        columns[0] <= columns[1];
        columns[1] <= columns[2];
        columns[2] <= front_pixel[r];
      end
    end

    assign front_window[3 * r] = columns[0];
    assign front_window[3 * r + 1] = columns[1];
    assign front_window[3 * r + 2] = columns[2];
  end

  // Filter window

  for (genvar i = 0; i < 5; i++) begin : g_filter_row
    logic [1:0][15:0] edge_pixel;
    logic [4:0][15:0] columns;

    always_ff @(posedge clk_advance) begin
      if (stage10_col == 10'd0) begin
        edge_pixel[0] <= filter_pixel[i];
        columns[3:0] <= columns[4:1];
      end else if (stage10_col == 10'd1) begin
        edge_pixel[1] <= filter_pixel[i];
        columns[3:0] <= columns[4:1];
      end else if (stage10_col == 10'd2) begin
        columns[0] <= edge_pixel[0];
        columns[1] <= edge_pixel[0];
        columns[2] <= edge_pixel[0];
        columns[3] <= edge_pixel[1];
        columns[4] <= filter_pixel[i];
      end else begin
        columns <= {filter_pixel[i], columns[4:1]};
      end
    end

    for (genvar c = 0; c < 5; c++) begin : g_column
      assign filter_window[5 * i + c] = columns[c];
    end
  end

  // Write words
  // When pixel 3 of a word is at the crossbar, pixels 0 to 2 sit in the bottom row of the front
  // window. The word then stays put for the four cycles in which its bank's write phase falls.

  assign write_word_data = {front_pixel[2], front_window[8], front_window[7], front_window[6]};
  assign write_load[0] = advance && stage10_col[1:0] == 2'd3 && !stage10_line[2];
  assign write_load[1] = advance && stage10_col[1:0] == 2'd3 && stage10_line[2];

  // Stages 11 and 12: window tags

  logic [15:0] stage11_line;
  logic [9:0]  stage11_col;
  logic [15:0] stage12_line;
  logic [9:0]  stage12_col;

  always_ff @(posedge clk_advance) begin
    stage11_line <= stage10_line;
    stage11_col <= stage10_col;
    stage12_line <= stage11_line;
    stage12_col <= stage11_col;
  end

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_row <= 16'd0;
      front_col <= 10'd0;
      filter_valid <= 1'b0;
      filter_row <= 16'd0;
      filter_col <= 10'd0;
    end else begin
      front_valid <= front_valid_delay[11];
      front_row <= stage11_line - 16'd1;
      front_col <= stage11_col;
      filter_valid <= filter_valid_delay[12];
      filter_row <= stage12_line - 16'd13;
      filter_col <= stage12_col;
    end
  end

endmodule
