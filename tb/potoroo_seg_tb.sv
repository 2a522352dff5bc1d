// Top-level testbench of potoroo_seg, checked against the reference model's cases in tests/cases.
module potoroo_seg_tb;
  import potoroo_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_MAX = 1 << 17;
  localparam int OUTPUTS_MAX = 1 << 17;
  localparam int WRITES_MAX = 256;
  localparam int SEGMENTS_MAX = 64;
  localparam int LATENCY_BOUND = 13 * LINE_PIXELS + 100;
  localparam int LATENCY_LIMIT = 16 * LINE_PIXELS + 40;
  localparam int PROGRESS_LIMIT = 20000;
  localparam realtime TEST_LIMIT = 4000000.0;
  localparam int READY_RETURN_LIMIT = 8;
  localparam longint REG_HALF_PS = 10000;
  localparam longint REG_FIRST_EDGE_PS = 3002;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTS = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_MODE = 8'h08;
  localparam logic [7:0] ADDRESS_THRESHOLDS = 8'h09;
  localparam logic [7:0] ADDRESS_HALFTONE = 8'h0A;
  localparam logic [7:0] ADDRESS_UNSHARP = 8'h0B;
  localparam logic [7:0] ADDRESS_PERIOD_CLASS = 8'h0C;
  localparam logic [7:0] ADDRESS_KERNEL = 8'h10;

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h01, 8'(CANDIDATES)};
  localparam logic [31:0] THRESHOLDS_RESET = 32'h0003_1830;
  localparam logic [31:0] HALFTONE_RESET = 32'h0000_0102;
  localparam logic [31:0] UNSHARP_RESET = 32'h0000_0010;
  localparam logic [31:0] KERNEL_A_RESET = 32'h0610_1824;
  localparam logic [31:0] KERNEL_B_RESET = 32'h0000_0104;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DRAINING = 32'h2;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h4;
  localparam logic [31:0] ERRORS_NO_STRIP = 32'h20;

  // source and sink behaviour
  localparam int FLOW_ALWAYS = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_PATTERN = 2;
  localparam int FLOW_OFF = 3;

  // ports
  logic clk_pix = 1'b0;
  logic rst_pix_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [15:0] pix_in_data = '0;
  logic pix_in_line_start = 1'b0;
  logic pix_in_line_end = 1'b0;
  logic pix_in_strip_start = 1'b0;
  logic pix_in_strip_end = 1'b0;
  logic pix_out_valid;
  logic pix_out_ready = 1'b0;
  logic [15:0] pix_out_data;
  logic [3:0] pix_out_class;
  logic pix_out_line_start;
  logic pix_out_line_end;
  logic pix_out_strip_start;
  logic pix_out_strip_end;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  potoroo_seg dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_line_start(pix_in_line_start),
    .pix_in_line_end(pix_in_line_end),
    .pix_in_strip_start(pix_in_strip_start),
    .pix_in_strip_end(pix_in_strip_end),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_class(pix_out_class),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_line_end(pix_out_line_end),
    .pix_out_strip_start(pix_out_strip_start),
    .pix_out_strip_end(pix_out_strip_end),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // clocks
  real period_ns = 8.474;
  longint pix_half_ps = 4237;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pix_half_ps = longint'(period_ns * 500.0);
    forever begin
      #(real'(pix_half_ps) / 1000.0);
      clk_pix = ~clk_pix;
    end
  end

  // clk_reg edges fall on even picoseconds and, at 8.474 ns, clk_pix edges on odd ones, so the
  // two never coincide
  initial begin
    #(real'(REG_FIRST_EDGE_PS) / 1000.0);
    forever begin
      clk_reg = ~clk_reg;
      #(real'(REG_HALF_PS) / 1000.0);
    end
  end

  always @(negedge clk_pix) begin
    cycle <= cycle + 1;
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // In Verilator a task that resumes at a clock edge may run before or after the design's flops
  // of that edge. Tasks therefore drive inputs a little after the edge, and read outputs from
  // what the always blocks below sampled at the edge.
  localparam real DRIVE_SKEW_NS = 1.0;

  logic ready_sample = 1'b0;
  logic taken_sample = 1'b0;
  logic ack_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  realtime last_ack_time = 0.0;

  always @(posedge clk_pix) begin
    ready_sample = pix_in_ready;
    taken_sample = pix_in_valid && pix_in_ready;
  end

  always @(posedge clk_reg) begin
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    if (reg_ack) begin
      last_ack_time = $realtime;
    end
  end

  task automatic pixel_edge();
    @(posedge clk_pix);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic register_edge();
    @(posedge clk_reg);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic leave_edge();
    longint t;
    t = now_ps();
    if (t % pix_half_ps == 0 || (t - REG_FIRST_EDGE_PS) % REG_HALF_PS == 0) begin
      #(DRIVE_SKEW_NS);
    end
  endtask

  function automatic longint pixel_edge_after(longint time_ps);
    longint k;
    k = (time_ps < pix_half_ps) ? 0 : (time_ps - pix_half_ps) / (2 * pix_half_ps) + 1;
    return (2 * k + 1) * pix_half_ps;
  endfunction

  // verdict
  int error_count = 0;
  string test_name = "";
  realtime test_limit = TEST_LIMIT;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL after %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      finish_run();
    end
  endfunction

  // Every random choice comes from our own generators, so that a run repeats whatever the
  // simulator does with $urandom.
  logic [31:0] random_state [3] = '{32'h1234_5678, 32'h9ABC_DEF1, 32'h2468_ACE1};
  localparam int RANDOM_SOURCE = 0;
  localparam int RANDOM_SINK = 1;
  localparam int RANDOM_HOST = 2;

  function automatic int unsigned random_below(int stream, int unsigned limit);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return (limit == 0) ? 0 : state % limit;
  endfunction

  // case data
  logic [31:0] beats [BEATS_MAX];
  logic [23:0] expected [OUTPUTS_MAX];
  logic [47:0] writes [WRITES_MAX];
  int beat_count = 0;
  int expected_count = 0;
  int write_count = 0;
  int segment_first [SEGMENTS_MAX + 1];
  int segment_count = 0;
  int strip_first [SEGMENTS_MAX + 1];
  int strip_count = 0;

  function automatic logic [31:0] beat(int index);
    return beats[index + 1];
  endfunction

  // A tall strip is generated by the bench, and its output lines are found in the case's short
  // strip (see the tall strips below). Outputs after it are the case's own.
  localparam int TALL_TOP = 32;
  localparam int TALL_PERIOD = 8;

  int tall_outputs = 0;
  int tall_bottom = 0;
  longint tall_worst_latency = 0;

  // Input cycles of the tall strip's pixels, modulo the array size, which is far more than the
  // block holds
  longint tall_in_cycle [BEATS_MAX];

  function automatic int tall_row(input int line);
    if (line < TALL_TOP) begin
      return line;
    end
    if (line >= tall_bottom) begin
      return line - tall_bottom + TALL_TOP;
    end
    return TALL_TOP - TALL_PERIOD + (line - TALL_TOP) % TALL_PERIOD;
  endfunction

  function automatic logic [23:0] expected_word(int index);
    if (index >= tall_outputs) begin
      return expected[index - tall_outputs + 1];
    end
    return expected[tall_row(index / LINE_PIXELS) * LINE_PIXELS + index % LINE_PIXELS + 1];
  endfunction

  function automatic int strip_lines(int strip);
    return (strip_first[strip + 1] - strip_first[strip]) / LINE_PIXELS;
  endfunction

  function automatic int segment_end(int segment);
    return segment_first[segment + 1];
  endfunction

  task automatic load_case(string case_name);
    beats[0] = '1;
    expected[0] = '1;
    writes[0] = '1;
    $readmemh($sformatf("tests/cases/%s_input.hex", case_name), beats);
    $readmemh($sformatf("tests/cases/%s_expected.hex", case_name), expected);
    $readmemh($sformatf("tests/cases/%s_writes.hex", case_name), writes);
    if (beats[0] >= BEATS_MAX || expected[0] >= 24'(OUTPUTS_MAX) || writes[0] >= 48'(WRITES_MAX)) begin
      fail($sformatf("cannot read the data of case %s", case_name));
      finish_run();
    end
    beat_count = int'(beats[0]);
    expected_count = int'(expected[0]);
    write_count = int'(writes[0]);

    for (int i = 0; i < beat_count; i++) begin
      if (beat(i)[27] && segment_count < SEGMENTS_MAX) begin
        segment_first[segment_count] = i;
        segment_count++;
      end
    end
    segment_first[segment_count] = beat_count;

    for (int i = 0; i < expected_count; i++) begin
      if (expected[i + 1][22] && strip_count < SEGMENTS_MAX) begin
        strip_first[strip_count] = i;
        strip_count++;
      end
    end
    strip_first[strip_count] = expected_count;
    $display("case %s: %0d beats in %0d segments, %0d outputs in %0d strips, %0d register writes",
             case_name, beat_count, segment_count, expected_count, strip_count, write_count);
  endtask

  // monitors are quiet until the first reset has acted
  logic checking = 1'b0;
  longint last_progress = 0;

  // Output sink and pixel-side monitor

  int ready_mode = FLOW_ALWAYS;
  int ready_percent = 100;
  logic [15:0] ready_pattern = 16'h0003;
  int ready_pattern_length = 3;
  int ready_pattern_position = 0;
  int hold_on_strip_end = 0;
  int hold_left = 0;
  int hold_index = -1;

  int out_next = 0;
  int out_stop = 0;
  int out_strip_base = 0;
  longint out_cycle [OUTPUTS_MAX];
  logic [3:0] out_label [OUTPUTS_MAX];
  logic shown_valid = 1'b0;
  logic [23:0] shown_payload = '0;
  logic in_drain = 1'b0;
  int ready_return = -1;
  logic enable_expected = 1'b1;
  logic beat_ends_strip = 1'b0;

  function automatic logic [23:0] output_payload();
    return {pix_out_strip_end, pix_out_strip_start, pix_out_line_end, pix_out_line_start, pix_out_class, pix_out_data};
  endfunction

  function automatic logic flow(int mode, int percent, logic [15:0] pattern, int length, ref int position,
                                input int stream);
    logic value;
    case (mode)
      FLOW_ALWAYS: value = 1'b1;
      FLOW_RANDOM: value = random_below(stream, 100) < percent;
      FLOW_PATTERN: begin
        value = pattern[position];
        position = (position + 1 >= length) ? 0 : position + 1;
      end
      default: value = 1'b0;
    endcase
    return value;
  endfunction

  function automatic logic sink_ready();
    if (hold_on_strip_end > 0 && out_next < out_stop && expected[out_next + 1][23] && hold_index != out_next) begin
      hold_index = out_next;
      hold_left = hold_on_strip_end;
    end
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    return flow(ready_mode, ready_percent, ready_pattern, ready_pattern_length, ready_pattern_position, RANDOM_SINK);
  endfunction

  // In test mode only the framing is defined. The class must stay the same along a line, and away
  // from the line ends the pixels repeat every four columns, since every bank gives one word.
  logic framing_only = 1'b0;
  logic [3:0] line_class = '0;
  logic [15:0] line_pixels [LINE_PIXELS];

  function automatic void check_output();
    logic [23:0] got;
    logic [23:0] want;
    int index;
    longint latency;
    got = output_payload();
    if (out_next >= out_stop) begin
      fail($sformatf("output pixel %06h where none is expected", got));
      return;
    end
    want = expected_word(out_next);
    if (want[22]) begin
      out_strip_base = out_next;
    end
    index = out_next - out_strip_base;
    if (framing_only) begin
      if (got[23:20] !== want[23:20]) begin
        fail($sformatf("output %0d, line %0d column %0d in test mode: flags %04b, expected %04b", out_next,
                       index / LINE_PIXELS, index % LINE_PIXELS, got[23:20], want[23:20]));
      end
      if (index % LINE_PIXELS == 0) begin
        line_class = got[19:16];
      end else if (got[19:16] !== line_class) begin
        fail($sformatf("output %0d, line %0d column %0d in test mode: class %0d after class %0d at column 0",
                       out_next, index / LINE_PIXELS, index % LINE_PIXELS, got[19:16], line_class));
      end
      line_pixels[index % LINE_PIXELS] = got[15:0];
      if (index % LINE_PIXELS >= 6 && index % LINE_PIXELS <= LINE_PIXELS - 3
          && got[15:0] !== line_pixels[index % LINE_PIXELS - 4]) begin
        fail($sformatf("output %0d, line %0d column %0d in test mode: pixel %04h, four columns before %04h",
                       out_next, index / LINE_PIXELS, index % LINE_PIXELS, got[15:0],
                       line_pixels[index % LINE_PIXELS - 4]));
      end
    end else if (got !== want) begin
      fail($sformatf("output %0d, line %0d column %0d: flags %04b class %0d data %04h, expected flags %04b class %0d data %04h",
                     out_next, index / LINE_PIXELS, index % LINE_PIXELS, got[23:20], got[19:16], got[15:0],
                     want[23:20], want[19:16], want[15:0]));
    end
    if (out_next < tall_outputs) begin
      latency = cycle - tall_in_cycle[out_next % BEATS_MAX];
      if (latency > tall_worst_latency) begin
        tall_worst_latency = latency;
      end
    end else if (out_next < OUTPUTS_MAX) begin
      out_cycle[out_next] = cycle;
      out_label[out_next] = got[19:16];
    end
    out_next++;
    last_progress = cycle;
  endfunction

  always @(posedge clk_pix) begin
    if (checking) begin
      if (!rst_pix_n) begin
        if (pix_out_valid !== 1'b0) begin
          fail("pix_out_valid is not low during the pixel reset");
        end
        if (pix_in_ready !== 1'b0) begin
          fail("pix_in_ready is not low during the pixel reset");
        end
        shown_valid = 1'b0;
        in_drain = 1'b0;
        ready_return = -1;
      end else begin
        if ($isunknown({pix_in_ready, pix_out_valid})) begin
          fail("pix_in_ready or pix_out_valid unknown");
        end
        if (pix_out_valid && $isunknown(output_payload())) begin
          fail("unknown bits in a valid output pixel");
        end

        // handshake rules
        if (shown_valid && (!pix_out_valid || output_payload() != shown_payload)) begin
          fail("output pixel changed or withdrawn before it was taken");
        end
        if (in_drain && pix_in_ready) begin
          fail("pix_in_ready high while the strip drains");
        end
        if (pix_in_valid && pix_in_ready && beat_ends_strip) begin
          in_drain = 1'b1;
        end

        if (pix_out_valid && pix_out_ready) begin
          if (pix_out_strip_end && !in_drain) begin
            fail("strip end left the block before the strip end was taken");
          end
          check_output();
          if (pix_out_strip_end) begin
            in_drain = 1'b0;
            ready_return = 0;
          end
        end

        // after the drain the block takes the next strip
        if (ready_return >= 0) begin
          if (pix_in_ready || !enable_expected) begin
            ready_return = -1;
          end else if (ready_return >= READY_RETURN_LIMIT) begin
            fail("pix_in_ready stays low after the drain");
            ready_return = -1;
          end else begin
            ready_return++;
          end
        end

        shown_valid = pix_out_valid && !pix_out_ready;
        shown_payload = output_payload();
      end

      if (cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail("no pixel or register transfer for too long");
        finish_run();
      end
    end
    pix_out_ready <= sink_ready();
  end

  // Register-side monitor

  logic ack_seen = 1'b0;
  int pixel_reset_edges = 0;

  always @(posedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack) begin
        if (ack_seen) begin
          fail("reg_ack high for more than one cycle");
        end
        if (!reg_req) begin
          fail("reg_ack without a request");
        end
        // The register side sees the pixel reset through its own synchroniser, so an
        // acknowledge may still end in the first three clk_reg edges of that reset.
        if (!rst_reg_n || pixel_reset_edges >= 3) begin
          fail("reg_ack during a reset");
        end
        if ($isunknown(reg_rdata)) begin
          fail("reg_rdata unknown at reg_ack");
        end
      end
    end
    ack_seen = reg_ack;
    pixel_reset_edges = rst_pix_n ? 0 : pixel_reset_edges + 1;
  end

  // reg_rdata holds from one reg_ack to the next
  logic [31:0] rdata_held = '0;

  // rst_reg_n clears reg_rdata as soon as it asserts, even between two clk_reg edges
  always @(negedge rst_reg_n) begin
    rdata_held = '0;
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      if (!rst_reg_n && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata is %08h during the register reset", reg_rdata));
      end else if (rst_reg_n && !reg_ack && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", rdata_held, reg_rdata));
      end
    end
    rdata_held = rst_reg_n ? reg_rdata : '0;
  end

  // reg_ack moves only on a clk_reg edge, or when rst_reg_n asserts
  logic ack_timing = 1'b0;
  int ack_rises = 0;

  function automatic logic register_edge_now();
    return clk_reg && (now_ps() - REG_FIRST_EDGE_PS) % (2 * REG_HALF_PS) == 0;
  endfunction

  always @(reg_ack) begin
    if (checking && ack_timing && rst_reg_n && !register_edge_now()) begin
      fail($sformatf("reg_ack went to %b between clk_reg edges", reg_ack));
    end
  end

  always @(posedge reg_ack) begin
    ack_rises++;
  end

  // Register host

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          input logic align, output logic [31:0] rdata, output logic acked);
    int waited;
    waited = 0;
    acked = 1'b0;
    rdata = '0;
    if (align) begin
      register_edge();
    end
    leave_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      register_edge();
      if (ack_sample) begin
        acked = 1'b1;
        break;
      end
      if (!rst_reg_n) begin
        break;
      end
      if (rst_pix_n) begin
        waited++;
      end
      if (waited > 200) begin
        fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
        break;
      end
    end
    if (acked) begin
      rdata = rdata_sample;
      last_progress = cycle;
      if (write && rdata != 0) begin
        fail($sformatf("write of 0x%02h returned %08h", address, rdata));
      end
    end
    reg_req = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic acked;
    transfer(1'b0, address, '0, 1'b1, value, acked);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic acked;
    transfer(1'b1, address, value, 1'b1, rdata, acked);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, rdata, value));
    end
  endtask

  task automatic apply_writes(input int group);
    for (int i = 0; i < write_count; i++) begin
      if (int'(writes[i + 1][47:40]) == group) begin
        write_register(writes[i + 1][39:32], writes[i + 1][31:0]);
      end
    end
  endtask

  function automatic logic [31:0] group_write(input int group, input logic [7:0] address);
    for (int i = 0; i < write_count; i++) begin
      if (int'(writes[i + 1][47:40]) == group && writes[i + 1][39:32] == address) begin
        return writes[i + 1][31:0];
      end
    end
    fail($sformatf("case has no write to 0x%02h in group %0d", address, group));
    return '0;
  endfunction

  // Pixel source

  int valid_mode = FLOW_ALWAYS;
  int valid_percent = 100;
  logic [15:0] valid_pattern = 16'h0001;
  int valid_pattern_length = 1;
  int valid_pattern_position = 0;
  int taken = 0;
  longint in_cycle [BEATS_MAX];

  task automatic drive_word(input logic [31:0] word, input logic offer);
    leave_edge();
    pix_in_valid = offer;
    pix_in_data = word[15:0];
    pix_in_line_start = word[16];
    pix_in_line_end = word[17];
    pix_in_strip_start = word[18];
    pix_in_strip_end = word[19];
    beat_ends_strip = word[28];
  endtask

  task automatic drive_beat(input int index, input logic offer);
    drive_word((index < beat_count) ? beat(index) : '0, offer && index < beat_count);
  endtask

  task automatic check_errors(input logic [5:0] events);
    logic [31:0] remaining;
    wait_cycles(16);
    remaining = {26'b0, events};
    expect_register(ADDRESS_ERRORS, remaining, "ERRORS after a framing error");
    for (int b = 0; b < 6; b++) begin
      if (events[b]) begin
        write_register(ADDRESS_ERRORS, 32'(1) << b);
        remaining[b] = 1'b0;
        expect_register(ADDRESS_ERRORS, remaining, "ERRORS after clearing one bit");
      end
    end
  endtask

  task automatic feed(input int first, input int last);
    int index;
    index = first;
    while (index < last) begin
      drive_beat(index, flow(valid_mode, valid_percent, valid_pattern, valid_pattern_length, valid_pattern_position,
                             RANDOM_SOURCE));
      pixel_edge();
      if (taken_sample) begin
        in_cycle[index] = cycle;
        last_progress = cycle;
        taken++;
        if (beat(index)[26]) begin
          drive_beat(index + 1, 1'b0);
          check_errors(beat(index)[25:20]);
        end
        index++;
      end
    end
    drive_beat(last, 1'b0);
  endtask

  task automatic feed_segment(input int segment);
    feed(segment_first[segment], segment_end(segment));
  endtask

  task automatic wait_outputs(input int count);
    wait (out_next >= count);
  endtask

  task automatic wait_strip(input int strip);
    wait (out_next >= strip_first[strip + 1]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) pixel_edge();
  endtask

  task automatic wait_taken(input int count);
    wait (taken >= count);
  endtask

  // Resets

  // A two-state simulator starts the block's synchronised resets at 0, so flops that only see
  // their asynchronous reset would never be reset. We therefore pulse each reset twice, and the
  // second pulse gives every synchronised reset a falling edge.
  task automatic power_on();
    #0.5;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #50.0;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    #100.0;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #50.0;
    checking = 1'b1;
    #50.0;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_cycles(8);
  endtask

  // After rst_pix_n rises the block leaves reset two edges later and is ready from the cycle
  // after that, so the fourth edge after the release must see pix_in_ready high. In test mode
  // the reset reaches the flops at once, and the second edge must see it.
  task automatic expect_ready_after_release(input int edges = 4);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      pixel_edge();
      if (edge_index == edges && ready_sample !== 1'b1) begin
        fail("pix_in_ready is not high in the cycle after the pixel domain leaves reset");
      end
    end
  endtask

  task automatic pixel_reset_between();
    @(posedge clk_reg);
    #5.5;
    rst_pix_n = 1'b0;
    #40.0;
    rst_pix_n = 1'b1;
    wait_cycles(6);
  endtask

  // Same-cycle probes

  // Offers beat index so that its handshake falls on the clk_pix edge offset edges after the
  // clk_reg edge that samples the request (1 is the first clk_pix edge after it, 0 the last
  // one before it), and carries out the transfer.
  task automatic timed_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                input int index, input int offset, output logic [31:0] rdata);
    longint sample_ps;
    longint handshake_ps;
    logic acked;
    @(posedge clk_reg);
    sample_ps = now_ps() + 6 * REG_HALF_PS;
    handshake_ps = pixel_edge_after(sample_ps) + (longint'(offset) - 1) * 2 * pix_half_ps;
    fork
      begin
        repeat (2) @(posedge clk_reg);
        transfer(write, address, data, 1'b0, rdata, acked);
      end
      begin
        #(real'(handshake_ps - 2 * pix_half_ps - now_ps()) / 1000.0);
        drive_beat(index, 1'b1);
        pixel_edge();
        if (now_ps() - longint'(DRIVE_SKEW_NS * 1000.0) != handshake_ps || !taken_sample) begin
          fail($sformatf("timed pixel was not taken at its edge (offset %0d)", offset));
        end else begin
          taken++;
          last_progress = cycle;
        end
        drive_beat(index, 1'b0);
      end
    join
  endtask

  // Register accesses that meet a pixel event in one cycle. We sweep the event across the access
  // and accept either answer for a read in the event's cycle, but reads and writes at the same
  // offset must then agree with the outcomes that the interface page fixes for writes.
  localparam int PROBE_FIRST = -3;
  localparam int PROBE_LAST = 16;
  localparam int PROBES = PROBE_LAST - PROBE_FIRST + 1;

  int load_offset = 0;

  task automatic probe_same_cycle(input int idle_beat, input int start_beat);
    logic [31:0] value;
    logic errors_read [PROBES];
    logic errors_write [PROBES];
    logic commit_read [PROBES];
    logic commit_write [PROBES];
    int errors_overlap;
    int commit_overlap;
    int d;

    // sticky error bit against its write-1-to-clear
    for (int i = 0; i < PROBES; i++) begin
      d = PROBE_FIRST + i;
      write_register(ADDRESS_ERRORS, 32'h3F);
      timed_transfer(1'b0, ADDRESS_ERRORS, '0, idle_beat, d, value);
      errors_read[i] = value[5];
      wait_cycles(8);
      write_register(ADDRESS_ERRORS, 32'h3F);
      timed_transfer(1'b1, ADDRESS_ERRORS, ERRORS_NO_STRIP, idle_beat, d, value);
      wait_cycles(8);
      read_register(ADDRESS_ERRORS, value);
      errors_write[i] = value[5];
    end
    write_register(ADDRESS_ERRORS, 32'h3F);

    // pending commit against the load at a strip start
    for (int i = 0; i < PROBES; i++) begin
      d = PROBE_FIRST + i;
      pixel_reset_between();
      write_register(ADDRESS_COMMIT, 32'h1);
      timed_transfer(1'b0, ADDRESS_COMMIT, '0, start_beat, d, value);
      commit_read[i] = value[0];
      pixel_reset_between();
      write_register(ADDRESS_COMMIT, 32'h1);
      timed_transfer(1'b1, ADDRESS_COMMIT, 32'h1, start_beat, d, value);
      wait_cycles(8);
      read_register(ADDRESS_COMMIT, value);
      commit_write[i] = value[0];
    end
    pixel_reset_between();

    errors_overlap = 0;
    commit_overlap = 0;
    load_offset = PROBE_FIRST - 1;
    for (int i = 0; i < PROBES; i++) begin
      $display("probe offset %0d: ERRORS read %0d write %0d, COMMIT read %0d write %0d", PROBE_FIRST + i,
               errors_read[i], errors_write[i], commit_read[i], commit_write[i]);
      if (!errors_read[i] && !errors_write[i]) begin
        fail($sformatf("NO_STRIP event lost to its clear at offset %0d", PROBE_FIRST + i));
      end
      if (!commit_read[i] && !commit_write[i]) begin
        fail($sformatf("commit written in the load cycle was lost at offset %0d", PROBE_FIRST + i));
      end
      errors_overlap += int'(errors_read[i] && errors_write[i]);
      commit_overlap += int'(commit_read[i] && commit_write[i]);
      if (i > 0 && (errors_read[i] > errors_read[i - 1] || errors_write[i] < errors_write[i - 1]
                    || commit_read[i] < commit_read[i - 1] || commit_write[i] > commit_write[i - 1])) begin
        fail($sformatf("same-cycle outcome not monotonic at offset %0d", PROBE_FIRST + i));
      end
      if (commit_write[i]) begin
        load_offset = PROBE_FIRST + i;
      end
    end
    if (!errors_read[0] || errors_read[PROBES - 1] || !commit_write[0] || commit_write[PROBES - 1]) begin
      fail("same-cycle probes did not reach both sides of the boundary");
    end
    if (errors_overlap > 1 || commit_overlap > 1 || errors_overlap + commit_overlap != 1) begin
      fail($sformatf("same-cycle outcomes inconsistent: read and write both set at %0d ERRORS and %0d COMMIT offsets",
                     errors_overlap, commit_overlap));
    end
  endtask

  // Register map

  function automatic logic [31:0] period_class_reset(int word);
    logic [31:0] value;
    int entry;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      entry = 8 * word + slot;
      if (entry < CANDIDATES) begin
        value[4 * slot +: 4] = 4'(8 + ((entry / 2 < 7) ? entry / 2 : 7));
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] period_class_mask(int word);
    logic [31:0] value;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (8 * word + slot < CANDIDATES) begin
        value[4 * slot +: 4] = 4'hF;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == ADDRESS_ID) return ID_VALUE;
    if (address == ADDRESS_CONTROL) return 32'h1;
    if (address == ADDRESS_THRESHOLDS) return THRESHOLDS_RESET;
    if (address == ADDRESS_HALFTONE) return HALFTONE_RESET;
    if (address == ADDRESS_UNSHARP) return UNSHARP_RESET;
    if (address >= ADDRESS_PERIOD_CLASS && address <= ADDRESS_PERIOD_CLASS + 2) begin
      return period_class_reset(int'(address) - int'(ADDRESS_PERIOD_CLASS));
    end
    if (address >= ADDRESS_KERNEL && address < ADDRESS_KERNEL + 16) begin
      return address[0] ? KERNEL_B_RESET : KERNEL_A_RESET;
    end
    return '0;
  endfunction

  // bits that a write stores, in registers that read back what was written
  function automatic logic [31:0] write_mask(logic [7:0] address);
    if (address == ADDRESS_CONTROL) return 32'h1;
    if (address == ADDRESS_MODE) return 32'h1;
    if (address == ADDRESS_THRESHOLDS) return 32'h0007_FFFF;
    if (address == ADDRESS_HALFTONE) return 32'h0000_FFFF;
    if (address == ADDRESS_UNSHARP) return 32'h0000_00FF;
    if (address >= ADDRESS_PERIOD_CLASS && address <= ADDRESS_PERIOD_CLASS + 2) begin
      return period_class_mask(int'(address) - int'(ADDRESS_PERIOD_CLASS));
    end
    if (address >= ADDRESS_KERNEL && address < ADDRESS_KERNEL + 16) begin
      return address[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    end
    return '0;
  endfunction

  // registers of the programmed copy, whose writes cancel a pending commit
  function automatic logic programmed_address(logic [7:0] address);
    return (address >= ADDRESS_MODE && address <= ADDRESS_PERIOD_CLASS + 2)
           || (address >= ADDRESS_KERNEL && address < ADDRESS_KERNEL + 16);
  endfunction

  logic [31:0] value_patterns [3] = '{32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  logic [31:0] shadow [256];
  logic commit_pending = 1'b0;

  task automatic shadow_reset();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(8'(a));
    end
    commit_pending = 1'b0;
  endtask

  // the block is idle here, so STATUS shows only a pending commit
  task automatic shadow_write(input logic [7:0] address, input logic [31:0] value);
    write_register(address, value);
    if (address == ADDRESS_COMMIT) begin
      commit_pending = commit_pending | value[0];
    end else if (address == ADDRESS_ERRORS) begin
      shadow[address] = shadow[address] & ~value;
    end else begin
      shadow[address] = (shadow[address] & ~write_mask(address)) | (value & write_mask(address));
      commit_pending = commit_pending && !programmed_address(address);
    end
    shadow[ADDRESS_COMMIT] = {31'b0, commit_pending};
    shadow[ADDRESS_STATUS] = commit_pending ? STATUS_COMMIT_PENDING : '0;
  endtask

  task automatic shadow_check(input int first, input int last, input string what);
    for (int a = first; a <= last; a++) begin
      expect_register(8'(a), shadow[a], what);
    end
  endtask

  task automatic expect_ready_level(input logic level, input string what);
    wait_cycles(4);
    repeat (8) begin
      pixel_edge();
      if (ready_sample !== level) begin
        fail($sformatf("pix_in_ready is %b %s", ready_sample, what));
        break;
      end
    end
  endtask

  task automatic expect_counts(input int strips, input int lines, input string what);
    expect_register(ADDRESS_COUNTS, {16'(strips), 16'(lines)}, what);
  endtask

  // Tests

  task automatic run_workload();
    longint first;
    longint last;
    longint rate;
    longint worst_rate;
    longint latency;
    longint worst_latency;
    int pixels;

    power_on();
    apply_writes(0);
    out_stop = expected_count;
    for (int s = 0; s < segment_count; s++) begin
      feed_segment(s);
    end
    wait_outputs(expected_count);

    if (beat_count != expected_count) begin
      fail("workload case has dropped or filled pixels");
    end
    worst_rate = 1000000;
    for (int s = 0; s < segment_count; s++) begin
      first = in_cycle[segment_first[s]];
      last = in_cycle[segment_end(s) - 1];
      pixels = segment_end(s) - segment_first[s];
      rate = 1000 * longint'(pixels) / (last - first + 1);
      if (rate < worst_rate) begin
        worst_rate = rate;
      end
    end
    worst_latency = 0;
    for (int i = 0; i < expected_count; i++) begin
      latency = out_cycle[i] - in_cycle[i];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("FIGURE pixels_per_kcycle %0d", worst_rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_rate < 1000) begin
      fail("the block does not take one pixel every cycle inside a strip");
    end
    if (worst_latency > longint'(LATENCY_BOUND)) begin
      fail($sformatf("latency above 13 lines plus 100 cycles (%0d)", LATENCY_BOUND));
    end
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the workload");
    expect_counts(strip_count, strip_lines(strip_count - 1), "COUNTS after the workload");
  endtask

  logic background = 1'b0;

  task automatic vary_flow();
    while (background) begin
      case (random_below(RANDOM_HOST, 6))
        0: valid_mode = FLOW_ALWAYS;
        1, 2: begin
          valid_mode = FLOW_RANDOM;
          valid_percent = 20 + 20 * int'(random_below(RANDOM_HOST, 4));
        end
        3: begin
          valid_mode = FLOW_PATTERN;
          valid_pattern = 16'h0005;
          valid_pattern_length = 2 + int'(random_below(RANDOM_HOST, 3));
        end
        default: valid_mode = FLOW_OFF;
      endcase
      case (random_below(RANDOM_HOST, 7))
        0: ready_mode = FLOW_ALWAYS;
        1, 2: begin
          ready_mode = FLOW_RANDOM;
          ready_percent = 10 + 20 * int'(random_below(RANDOM_HOST, 5));
        end
        3: begin
          // one-cycle drops after two takes, the case of an output buffer one entry short
          ready_mode = FLOW_PATTERN;
          ready_pattern = 16'h0003;
          ready_pattern_length = 3;
        end
        4: begin
          ready_mode = FLOW_PATTERN;
          ready_pattern = 16'h0001;
          ready_pattern_length = 2 + int'(random_below(RANDOM_HOST, 3));
        end
        default: ready_mode = FLOW_OFF;
      endcase
      wait_cycles(20 + int'(random_below(RANDOM_HOST, (valid_mode == FLOW_OFF || ready_mode == FLOW_OFF) ? 200 : 1500)));
    end
    valid_mode = FLOW_ALWAYS;
    ready_mode = FLOW_ALWAYS;
  endtask

  // Register traffic beside the pixel streams. It writes the programmed copy without a commit,
  // which must leave the pixel path alone.
  task automatic register_traffic();
    logic [31:0] value;
    logic [7:0] address;

    // A write to the programmed copy would cancel the case's commit before the first strip loads it
    wait_taken(segment_first[0] + 1);
    while (background) begin
      case (random_below(RANDOM_HOST, 4))
        0: expect_register(ADDRESS_ID, ID_VALUE, "ID beside pixel traffic");
        1: expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL beside pixel traffic");
        2: begin
          read_register(ADDRESS_STATUS, value);
          if (value[31:2] != 0) begin
            fail($sformatf("STATUS reads %08h beside pixel traffic", value));
          end
        end
        default: begin
          address = ADDRESS_THRESHOLDS + 8'(random_below(RANDOM_HOST, 23));
          if (address >= ADDRESS_PERIOD_CLASS + 3 && address < ADDRESS_KERNEL) begin
            address = ADDRESS_HALFTONE;
          end
          value = random_below(RANDOM_HOST, 32'hFFFF_FFFF);
          write_register(address, value);
          expect_register(address, value & write_mask(address), "programmed copy beside pixel traffic");
        end
      endcase
      repeat (int'(random_below(RANDOM_HOST, 40))) @(posedge clk_reg);
    end
  endtask

  task automatic run_stalls();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 3; i++) begin
      random_state[i] = random_state[i] ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state[i] == 0) begin
        random_state[i] = 32'h1;
      end
    end

    power_on();
    apply_writes(0);
    out_stop = expected_count;
    background = 1'b1;
    fork
      begin
        for (int s = 0; s < segment_count; s++) begin
          feed_segment(s);
        end
        wait_outputs(expected_count);
        background = 1'b0;
      end
      vary_flow();
      register_traffic();
    join
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the stalls");
    expect_counts(strip_count, strip_lines(strip_count - 1), "COUNTS after the stalls");
  endtask

  task automatic run_classes();
    power_on();
    apply_writes(0);
    out_stop = expected_count;
    fork
      feed_segment(0);
      begin
        wait_taken(4 * LINE_PIXELS);
        expect_register(ADDRESS_COMMIT, '0, "COMMIT once the strip has loaded it");
        expect_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS while a strip comes in");
      end
    join

    // the bypass configuration goes in while the first strip drains
    apply_writes(1);
    expect_register(ADDRESS_COMMIT, 32'h1, "COMMIT before the next strip");
    expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_DRAINING | STATUS_COMMIT_PENDING, "STATUS in the drain");
    fork
      feed_segment(1);
      begin
        wait_taken(segment_end(1) - 8);
        expect_register(ADDRESS_COMMIT, '0, "COMMIT after the strip start");
      end
    join
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_register(ADDRESS_STATUS, '0, "STATUS when idle");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the classes");
    expect_counts(2, strip_lines(1), "COUNTS after the classes");
  endtask

  task automatic run_edges();
    power_on();
    apply_writes(0);
    out_stop = expected_count;

    // one line, backpressure through the drain and on the strip end itself
    feed_segment(0);
    ready_mode = FLOW_RANDOM;
    ready_percent = 60;
    hold_on_strip_end = 40;
    wait_cycles(200);
    expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_DRAINING, "STATUS in the drain of a one-line strip");
    wait_strip(0);
    wait_cycles(8);
    expect_register(ADDRESS_STATUS, '0, "STATUS after a one-line strip");
    expect_counts(1, 1, "COUNTS after a one-line strip");

    // two strips back to back, so the next one waits through the drain
    hold_on_strip_end = 0;
    fork
      begin
        feed_segment(1);
        feed_segment(2);
      end
      begin
        wait_strip(1);
        ready_mode = FLOW_ALWAYS;
        wait_taken(segment_first[2] + 2 * LINE_PIXELS);
        expect_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS while a strip comes in");
        wait_taken(segment_end(2));
        ready_mode = FLOW_PATTERN;
        ready_pattern = 16'h0003;
        ready_pattern_length = 3;
        hold_on_strip_end = 25;
      end
    join
    wait_strip(2);
    ready_mode = FLOW_ALWAYS;
    hold_on_strip_end = 0;
    wait_cycles(8);
    expect_counts(3, strip_lines(2), "COUNTS after back-to-back strips");

    // a short strip after a gap, with nothing after it
    wait_cycles(50);
    feed_segment(3);
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(4, strip_lines(3), "COUNTS after the last strip");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after well-framed strips");
  endtask

  task automatic run_framing();
    power_on();
    out_stop = expected_count;
    feed_segment(0);
    feed_segment(1);
    wait_strip(0);
    wait_cycles(8);
    expect_counts(1, strip_lines(0), "COUNTS after a strip with framing errors");
    feed_segment(2);
    feed_segment(3);
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(2, strip_lines(1), "COUNTS after a strip of one pixel");
    expect_register(ADDRESS_STATUS, '0, "STATUS after the framing errors");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after every check cleared its bits");
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    int base;

    power_on();
    shadow_reset();
    shadow_check(0, 255, "reset value");

    // every address, all ones
    for (int a = 0; a < 256; a++) begin
      shadow_write(8'(a), 32'hFFFF_FFFF);
    end
    shadow_check(0, 255, "after writing all ones");

    // the mapped range with patterns, ENABLE seen at pix_in_ready
    foreach (value_patterns[p]) begin
      for (int a = 0; a < 32; a++) begin
        shadow_write(8'(a), value_patterns[p]);
      end
      shadow_check(0, 31, "after a pattern");
      expect_ready_level(shadow[ADDRESS_CONTROL][0], "against ENABLE while idle");
    end

    // the pixel reset returns every register to its reset value
    pixel_reset_between();
    shadow_reset();
    shadow_check(0, 40, "after a pixel reset");

    probe_same_cycle(segment_first[0] + 1, segment_first[0]);
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the probes");

    // a kernel written across a strip start, and ENABLE low holding off the strip
    out_stop = expected_count;
    apply_writes(0);
    write_register(ADDRESS_CONTROL, 32'h0);
    base = taken;
    fork
      feed_segment(0);
      begin
        wait_cycles(100);
        if (taken != base) begin
          fail("a strip started with ENABLE low");
        end
        expect_register(ADDRESS_STATUS, '0, "STATUS with ENABLE low");
        expect_register(ADDRESS_ERRORS, '0, "ERRORS with ENABLE low");
        write_register(ADDRESS_CONTROL, 32'h1);
        wait_taken(base + 2 * LINE_PIXELS);
        apply_writes(1);
        expect_register(ADDRESS_COMMIT, 32'h1, "COMMIT inside a strip");
        expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_COMMIT_PENDING, "STATUS inside a strip");
        enable_expected = 1'b0;
        write_register(ADDRESS_CONTROL, 32'h0);
      end
    join
    wait_cycles(500);
    expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_DRAINING | STATUS_COMMIT_PENDING, "STATUS in the drain");
    wait_strip(0);
    expect_ready_level(1'b0, "after the drain with ENABLE low");
    expect_register(ADDRESS_STATUS, STATUS_COMMIT_PENDING, "STATUS idle with a commit pending");
    expect_counts(1, strip_lines(0), "COUNTS after the first strip");
    write_register(ADDRESS_CONTROL, 32'h1);
    enable_expected = 1'b1;
    expect_ready_level(1'b1, "once ENABLE is set again");

    // MODE written in the cycle of the load, so it must wait for the next commit
    timed_transfer(1'b1, ADDRESS_MODE, group_write(2, ADDRESS_MODE), segment_first[1], load_offset, rdata);
    expect_register(ADDRESS_COMMIT, '0, "COMMIT after a load that met a MODE write");
    expect_register(ADDRESS_MODE, 32'h1, "MODE after the load");
    fork
      feed(segment_first[1] + 1, segment_end(1));
      begin
        wait_taken(taken + LINE_PIXELS);
        apply_writes(3);
        expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_COMMIT_PENDING, "STATUS with the bypass pending");
      end
    join
    wait_strip(1);
    wait_cycles(8);
    expect_counts(2, strip_lines(1), "COUNTS after the second strip");

    fork
      feed_segment(2);
      begin
        wait_taken(segment_first[2] + 16);
        expect_register(ADDRESS_COMMIT, '0, "COMMIT after the bypass loaded");
      end
    join
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(3, strip_lines(2), "COUNTS after the bypass strip");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the register tests");
  endtask

  localparam int RESET_OFFSETS = 16;

  // Offsets from the clk_reg edge that samples a request. They step through the transfer, which
  // is acknowledged about 90 ns after that edge, and two fall after it. The half nanosecond keeps
  // every reset edge off both clocks' edges.
  function automatic real reset_offset(int i);
    case (i)
      RESET_OFFSETS - 2: return 110.5;
      RESET_OFFSETS - 1: return 150.5;
      default: return 3.5 + 7.0 * real'(i);
    endcase
  endfunction

  function automatic real reset_width(int i);
    case (i % 3)
      0: return 40.0;
      1: return 90.0;
      default: return 300.0;
    endcase
  endfunction

  localparam logic [31:0] THRESHOLDS_PRESET = 32'h0002_2A33;

  task automatic pixel_reset_in_traffic(input int i);
    logic [31:0] value;
    logic [31:0] rdata;
    logic acked;
    logic read_acked;
    logic acked_before;
    logic write;
    logic [31:0] wdata;
    realtime request_time;
    realtime reset_time;
    realtime acked_time;
    int first;

    write = (i % 2) == 0;
    wdata = 32'h0001_0000 | 32'(i * 32'h111);
    first = segment_first[0];
    write_register(ADDRESS_THRESHOLDS, THRESHOLDS_PRESET);
    write_register(ADDRESS_ERRORS, 32'h3F);
    fork
      feed(first, first + 400);
      begin
        wait_taken(taken + 150);
        @(posedge clk_reg);
        request_time = $realtime;
        fork
          begin
            transfer(write, ADDRESS_THRESHOLDS, wdata, 1'b0, rdata, acked);
            acked_time = $realtime;
          end
          begin
            #(20.0 + reset_offset(i));
            reset_time = $realtime;
            rst_pix_n = 1'b0;
            #(reset_width(i));
            rst_pix_n = 1'b1;
            acked_before = last_ack_time > request_time;
            fork
              expect_ready_after_release();
              if (acked_before) begin
                transfer(1'b0, ADDRESS_THRESHOLDS, '0, 1'b0, value, read_acked);
                if (value !== THRESHOLDS_RESET) begin
                  fail($sformatf("first read after a pixel reset gives %08h", value));
                end
              end
            join
          end
        join
      end
    join

    // The register side sees the pixel reset through its synchroniser, so a transfer whose
    // acknowledge ends by the third clk_reg edge of the reset was carried out before it.
    acked_before = acked && acked_time <= reset_time + 6.0 * real'(REG_HALF_PS) / 1000.0 + DRIVE_SKEW_NS;

    // an acknowledged write is lost with the reset, one still open is carried out afterwards
    if (acked_before) begin
      if (!write && rdata !== THRESHOLDS_PRESET) begin
        fail($sformatf("read acknowledged before a pixel reset gives %08h (offset %0.1f ns)", rdata, reset_offset(i)));
      end
      expect_register(ADDRESS_THRESHOLDS, THRESHOLDS_RESET, "register after a pixel reset that followed the write");
    end else begin
      if (!write && rdata !== THRESHOLDS_RESET) begin
        fail($sformatf("read carried across a pixel reset gives %08h (offset %0.1f ns)", rdata, reset_offset(i)));
      end
      expect_register(ADDRESS_THRESHOLDS, write ? wdata : THRESHOLDS_RESET, "register after a transfer across a pixel reset");
    end
    $display("pixel reset at offset %0.1f ns: %s %s the reset", reset_offset(i), write ? "write" : "read",
             acked_before ? "acknowledged before" : "carried out after");
    expect_register(ADDRESS_ERRORS, ERRORS_NO_STRIP, "ERRORS after pixels of an interrupted strip");
    write_register(ADDRESS_ERRORS, ERRORS_NO_STRIP);
  endtask

  task automatic register_reset_in_traffic(input int i);
    logic [31:0] value;
    logic [31:0] rdata;
    logic acked;
    logic write;
    logic [31:0] wdata;
    logic [31:0] known;
    logic read_acked;

    write = (i % 2) == 0;
    wdata = 32'h0000_3000 | 32'(i);
    known = 32'h0000_0040 | 32'(i);
    write_register(ADDRESS_UNSHARP, known);
    @(posedge clk_reg);
    fork
      transfer(write, write ? ADDRESS_HALFTONE : ADDRESS_UNSHARP, wdata, 1'b0, rdata, acked);
      begin
        #(20.0 + reset_offset(i));
        rst_reg_n = 1'b0;
        #(reset_width(i));
        rst_reg_n = 1'b1;
      end
    join

    // a request in the first cycle after the reset must not be ended by the old acknowledge
    transfer(1'b0, ADDRESS_UNSHARP, '0, 1'b0, value, read_acked);
    if (value !== known) begin
      fail($sformatf("first read after a register reset gives %08h, expected %08h (offset %0.1f ns)", value, known,
                     reset_offset(i)));
    end
    if (acked) begin
      if (!write && rdata !== known) begin
        fail($sformatf("read before a register reset gives %08h", rdata));
      end
    end else if (write) begin
      write_register(ADDRESS_HALFTONE, wdata);
    end
    if (write) begin
      expect_register(ADDRESS_HALFTONE, wdata, "register after a repeated write");
    end
    $display("register reset at offset %0.1f ns: %s %s", reset_offset(i), write ? "write" : "read",
             acked ? "acknowledged before the reset" : "repeated");
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic acked;
    logic id_done;

    power_on();
    out_stop = expected_count;

    for (int i = 0; i < RESET_OFFSETS; i++) begin
      pixel_reset_in_traffic(i);
    end

    // a pixel reset while the outputs flow, and a new strip in the first cycle after it
    feed_segment(1);
    wait_outputs(strip_first[0] + 300);
    id_done = 1'b0;
    @(posedge clk_reg);
    fork
      begin
        transfer(1'b0, ADDRESS_ID, '0, 1'b0, value, acked);
        id_done = 1'b1;
      end
      begin
        #(20.0 + 60.5);
        rst_pix_n = 1'b0;
        out_next = strip_first[1];
        #150.0;
        rst_pix_n = 1'b1;
        fork
          expect_ready_after_release();
          begin
            fork
              feed_segment(2);
              for (int i = 0; i < RESET_OFFSETS; i++) begin
                wait (id_done);
                wait_cycles(200 + int'(random_below(RANDOM_HOST, 1200)));
                register_reset_in_traffic(i);
              end
            join
          end
        join
      end
    join
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read across a pixel reset gives %08h", value));
    end
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(1, strip_lines(1), "COUNTS after the strip that followed the reset");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the strip that followed the reset");
  endtask

  // strips in a row on one configuration, with both streams at full rate
  task automatic run_images();
    power_on();
    apply_writes(0);
    out_stop = expected_count;
    for (int s = 0; s < segment_count; s++) begin
      feed_segment(s);
    end
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(strip_count, strip_lines(strip_count - 1), "COUNTS after the last image");
  endtask

  // Commits across strips

  // Group 0 goes in before the first strip, group 1 in the middle of it, and group s+2 while
  // strip s drains, before the next strip start has been taken.
  logic pending_expected = 1'b0;

  // A write to the programmed copy cancels a pending commit
  task automatic apply_group_checked(input int group);
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    for (int i = 0; i < write_count; i++) begin
      if (int'(writes[i + 1][47:40]) == group) begin
        address = writes[i + 1][39:32];
        data = writes[i + 1][31:0];
        write_register(address, data);
        if (address == ADDRESS_COMMIT) begin
          pending_expected = pending_expected | data[0];
        end else if (programmed_address(address)) begin
          pending_expected = 1'b0;
        end
        read_register(ADDRESS_COMMIT, value);
        if (value !== {31'b0, pending_expected}) begin
          fail($sformatf("COMMIT reads %08h after the write of %08h to 0x%02h in group %0d, expected %0d", value, data,
                         address, group, pending_expected));
        end
        read_register(ADDRESS_STATUS, value);
        if (value[2] !== pending_expected) begin
          fail($sformatf("STATUS reads %08h after the write of %08h to 0x%02h in group %0d, expected pending %0d",
                         value, data, address, group, pending_expected));
        end
      end
    end
  endtask

  function automatic logic group_has_writes(input int group);
    for (int i = 0; i < write_count; i++) begin
      if (int'(writes[i + 1][47:40]) == group) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_commit_strips();
    logic [31:0] value;
    longint latency;
    longint worst_latency;

    power_on();
    pending_expected = 1'b0;
    apply_group_checked(0);
    out_stop = expected_count;
    fork
      for (int s = 0; s < segment_count; s++) begin
        feed_segment(s);
      end
      for (int s = 0; s < segment_count; s++) begin
        wait_taken(segment_first[s] + 16);
        pending_expected = 1'b0;
        expect_register(ADDRESS_COMMIT, '0, "COMMIT once a strip has started");
        if (s == 0) begin
          wait_taken((segment_first[0] + segment_end(0)) / 2);
          apply_group_checked(1);
          if (taken >= segment_end(0)) begin
            fail("the commit in mid-strip ended after the strip");
          end
        end
        wait_taken(segment_end(s));
        if (group_has_writes(s + 2)) begin
          apply_group_checked(s + 2);
          read_register(ADDRESS_STATUS, value);
          if (value[1:0] != 2'b11 || taken != segment_end(s)) begin
            fail($sformatf("the writes after strip %0d did not end inside its drain", s));
          end
        end
      end
    join
    wait_outputs(expected_count);
    wait_cycles(8);

    // the next strip waits for the whole drain, and no pixel waits long
    if (beat_count != expected_count || segment_count != strip_count) begin
      fail("case has dropped or filled pixels");
      return;
    end
    for (int s = 1; s < segment_count; s++) begin
      if (in_cycle[segment_first[s]] <= out_cycle[strip_first[s] - 1]) begin
        fail($sformatf("strip %0d was taken %0d cycles before strip %0d had left", s,
                       out_cycle[strip_first[s] - 1] - in_cycle[segment_first[s]] + 1, s - 1));
      end
    end
    worst_latency = 0;
    for (int i = 0; i < expected_count; i++) begin
      latency = out_cycle[i] - in_cycle[i];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("worst latency %0d cycles", worst_latency);
    if (worst_latency > longint'(LATENCY_LIMIT)) begin
      fail($sformatf("latency %0d cycles, above the limit of %0d", worst_latency, LATENCY_LIMIT));
    end
    expect_counts(strip_count, strip_lines(strip_count - 1), "COUNTS after the committed strips");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the committed strips");
  endtask

  // Flat dots

  function automatic logic [7:0] input_luma(input int strip, input int row, input int column);
    return beat(segment_first[strip] + row * LINE_PIXELS + column)[7:0];
  endfunction

  // An 18x18 area of luma 0 and 255 only, with dots in it, that repeats every 8 pixels both ways
  function automatic logic flat_screen(input int strip, input int top, input int left);
    logic [7:0] luma;
    logic dark;
    dark = 1'b0;
    for (int y = top; y < top + 18; y++) begin
      for (int x = left; x < left + 18; x++) begin
        luma = input_luma(strip, y, x);
        if (luma != 8'd0 && luma != 8'd255) begin
          return 1'b0;
        end
        dark = dark || luma == 8'd0;
        if (y + 8 < top + 18 && input_luma(strip, y + 8, x) != luma) begin
          return 1'b0;
        end
        if (x + 8 < left + 18 && input_luma(strip, y, x + 8) != luma) begin
          return 1'b0;
        end
      end
    end
    return dark;
  endfunction

  // Blocks whose estimator window and its 3x3 margin lie inside the screen must be halftone
  task automatic check_screen_labels(input int strip);
    int lines;
    int screened;
    int wrong;
    logic [3:0] label;
    logic halftone;
    lines = strip_lines(strip);
    screened = 0;
    wrong = 0;
    for (int j = 3; 4 * j + 6 < lines; j++) begin
      for (int c = 3; c < BLOCK_COLUMNS - 2; c++) begin
        if (flat_screen(strip, 4 * j - 11, 4 * c - 9)) begin
          screened++;
          halftone = 1'b1;
          for (int y = 4 * j; y < 4 * j + 4; y++) begin
            for (int x = 4 * c; x < 4 * c + 4; x++) begin
              label = out_label[strip_first[strip] + y * LINE_PIXELS + x];
              halftone = halftone && label >= 4'd8;
            end
          end
          if (!halftone && wrong == 0) begin
            $display("first block of the screen that is not halftone: (%0d, %0d) of strip %0d, label %0d", j, c,
                     strip, out_label[strip_first[strip] + 4 * j * LINE_PIXELS + 4 * c]);
          end
          wrong += int'(!halftone);
        end
      end
    end
    $display("strip %0d: %0d blocks inside a flat-dot screen", strip, screened);
    if (screened == 0) begin
      fail($sformatf("strip %0d holds no block inside a flat-dot screen", strip));
    end else if (wrong > 0) begin
      fail($sformatf("strip %0d: %0d of %0d blocks inside the flat-dot screen are not halftone", strip, wrong,
                     screened));
    end
  endtask

  task automatic run_flat_dots();
    run_images();
    for (int s = 0; s < strip_count; s++) begin
      check_screen_labels(s);
    end
  endtask

  // Label map turnarounds

  // The label map's wrapper asserts that its ports never meet on one word. The first strip runs
  // at full rate, and the rest under stalls on both streams that fall on every phase of the word period.
  task automatic run_turnaround();
    power_on();
    apply_writes(0);
    out_stop = expected_count;
    feed_segment(0);
    valid_mode = FLOW_PATTERN;
    valid_pattern = 16'h001B;
    valid_pattern_length = 5;
    ready_mode = FLOW_PATTERN;
    ready_pattern = 16'h006D;
    ready_pattern_length = 7;
    for (int s = 1; s < segment_count; s++) begin
      feed_segment(s);
    end
    wait_outputs(expected_count);
    valid_mode = FLOW_ALWAYS;
    ready_mode = FLOW_ALWAYS;
    wait_cycles(8);
    expect_counts(strip_count, strip_lines(strip_count - 1), "COUNTS after the turnarounds");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the turnarounds");
  endtask

  // Pixel reset against the register port

  localparam int ACK_DELAYS = 5;
  localparam int FLIGHT_OFFSETS = 9;

  // After the edge that raised reg_ack, so the reset falls inside the acknowledge cycle
  function automatic real ack_delay(int i);
    return 0.5 + 4.0 * real'(i);
  endfunction

  // After the clk_reg edge that samples the request, through the whole transfer
  function automatic real flight_offset(int i);
    return 3.5 + 11.0 * real'(i);
  endfunction

  // Each transfer must end with exactly one reg_ack, and the port must answer the next one
  task automatic finish_round(input logic write, input logic [31:0] wdata, input logic acked, input int rises,
                              input string when);
    logic [31:0] value;
    string kind;
    kind = write ? "write" : "read";
    repeat (12) @(posedge clk_reg);
    if (!acked) begin
      fail($sformatf("no reg_ack for a %s with a pixel reset %s", kind, when));
    end
    if (ack_rises - rises != 1) begin
      fail($sformatf("%0d reg_ack pulses for one %s with a pixel reset %s", ack_rises - rises, kind, when));
    end
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a pixel reset against a transfer");
    read_register(ADDRESS_THRESHOLDS, value);
    if (value !== THRESHOLDS_RESET && !(write && value === wdata)) begin
      fail($sformatf("THRESHOLDS reads %08h after a pixel reset %s", value, when));
    end
  endtask

  task automatic pixel_reset_at_ack(input int i, input logic write);
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic acked;
    logic seen;
    int rises;
    string when;

    wdata = 32'h0002_0000 | 32'(i * 32'h0101);
    write_register(ADDRESS_THRESHOLDS, THRESHOLDS_PRESET);
    rises = ack_rises;
    seen = 1'b0;
    when = $sformatf("%0.1f ns into reg_ack", ack_delay(i));
    fork
      transfer(write, ADDRESS_THRESHOLDS, wdata, 1'b1, rdata, acked);
      begin
        for (int k = 0; k < 300 && !seen; k++) begin
          @(posedge clk_reg);
          #(ack_delay(i));
          seen = reg_ack;
        end
        if (!seen) begin
          fail("no reg_ack to reset against");
        end else begin
          leave_edge();
          rst_pix_n = 1'b0;
          #(reset_width(i));
          rst_pix_n = 1'b1;
        end
      end
    join
    finish_round(write, wdata, acked, rises, when);
  endtask

  task automatic pixel_reset_in_flight(input int i, input logic write);
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic acked;
    int rises;
    string when;

    wdata = 32'h0001_0000 | 32'(i * 32'h0111);
    write_register(ADDRESS_THRESHOLDS, THRESHOLDS_PRESET);
    rises = ack_rises;
    when = $sformatf("%0.1f ns after the request was sampled", flight_offset(i));
    @(posedge clk_reg);
    fork
      transfer(write, ADDRESS_THRESHOLDS, wdata, 1'b0, rdata, acked);
      begin
        #(2.0 * real'(REG_HALF_PS) / 1000.0 + flight_offset(i));
        leave_edge();
        rst_pix_n = 1'b0;
        #(reset_width(i + 1));
        rst_pix_n = 1'b1;
      end
    join
    finish_round(write, wdata, acked, rises, when);
  endtask

  task automatic run_resetack();
    power_on();
    ack_timing = 1'b1;
    for (int i = 0; i < ACK_DELAYS; i++) begin
      pixel_reset_at_ack(i, 1'b0);
      pixel_reset_at_ack(i, 1'b1);
    end
    for (int i = 0; i < FLIGHT_OFFSETS; i++) begin
      pixel_reset_in_flight(i, i % 2 == 0);
    end
    ack_timing = 1'b0;
    expect_register(ADDRESS_STATUS, '0, "STATUS after the pixel resets");
  endtask

  // Test mode

  // Both resets are held while test_mode changes, so that the reset synchronisers are not bypassed
  // in the middle of a release
  task automatic switch_test_mode(input logic level);
    leave_edge();
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #50.0;
    test_mode = level;
    #50.0;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    expect_ready_after_release(level ? 2 : 4);
    wait_cycles(8);
  endtask

  // With test_mode high every SRAM is disabled, so the label map cannot give a class that follows
  // the block column. The first strip leaves different labels along every row of the map.
  task automatic run_test_mode();
    power_on();
    out_stop = expected_count;
    feed_segment(0);
    wait_strip(0);
    wait_cycles(8);

    switch_test_mode(1'b1);
    expect_register(ADDRESS_ID, ID_VALUE, "ID in test mode");
    framing_only = 1'b1;
    feed_segment(1);
    wait_strip(1);
    wait_cycles(8);
    framing_only = 1'b0;
    expect_counts(1, strip_lines(1), "COUNTS after a strip in test mode");

    switch_test_mode(1'b0);
    feed_segment(2);
    wait_outputs(expected_count);
    wait_cycles(8);
    expect_counts(1, strip_lines(2), "COUNTS after leaving test mode");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after test mode");
  endtask

  // Tall strips

  // Flat 4x4 dots of luma 0 on 255 at a period of 8, with a blank patch of 16 lines and 64
  // columns. The case's short strip is the same screen cut down to the tall strip's first 32
  // lines and its last ones, in step with the period. Any line in between leaves like the line of
  // the same phase in the short strip's last period before its bottom part, which the case
  // generator checks with the model on a longer strip.
  localparam int TALL_PATCH_LINES = 16;
  localparam int TALL_PATCH_LEFT = 400;
  localparam int TALL_PATCH_RIGHT = 463;
  localparam logic [7:0] TALL_CHROMA = 8'h63;
  localparam int WRAP_LINE = 65536;

  function automatic logic [31:0] screen_beat(input int index, input int lines, input int patch_top);
    int line;
    int column;
    logic dark;
    logic [31:0] word;
    line = index / LINE_PIXELS;
    column = index % LINE_PIXELS;
    dark = line % TALL_PERIOD < 4 && column % TALL_PERIOD < 4;
    if (line >= patch_top && line < patch_top + TALL_PATCH_LINES && column >= TALL_PATCH_LEFT
        && column <= TALL_PATCH_RIGHT) begin
      dark = 1'b0;
    end
    word = {16'b0, TALL_CHROMA, dark ? 8'd0 : 8'd255};
    word[16] = column == 0;
    word[17] = column == LINE_PIXELS - 1;
    word[18] = index == 0;
    word[19] = index == lines * LINE_PIXELS - 1;
    word[27] = word[18];
    word[28] = word[19];
    return word;
  endfunction

  task automatic feed_screen(input int lines, input int patch_top, output longint first, output longint last);
    int index;
    index = 0;
    first = 0;
    while (index < lines * LINE_PIXELS) begin
      drive_word(screen_beat(index, lines, patch_top), 1'b1);
      pixel_edge();
      if (taken_sample) begin
        if (index == 0) begin
          first = cycle;
        end
        tall_in_cycle[index % BEATS_MAX] = cycle;
        last_progress = cycle;
        taken++;
        index++;
      end
    end
    last = cycle;
    drive_word('0, 1'b0);
  endtask

  // COUNTS is read during line 65,540 of a strip taller than that, and during the drain of one
  // that ends before the wrap, once the drain's line numbers have passed 65,535. Its line count
  // wraps, and expect_counts compares the low 16 bits of the lines taken.
  task automatic run_tall(input int lines, input int patch_top);
    int short_lines;
    int short_patch;
    longint first;
    longint last;

    // the case must be the bench's own screen
    short_lines = strip_lines(0);
    tall_bottom = lines - (short_lines - TALL_TOP);
    short_patch = patch_top - tall_bottom + TALL_TOP;
    if (segment_count != 1 || strip_count != 1 || beat_count != expected_count
        || (tall_bottom - TALL_TOP) % TALL_PERIOD != 0 || short_patch < TALL_TOP) begin
      fail($sformatf("case %s is not a short strip of the tall screen", test_name));
      return;
    end
    for (int i = 0; i < beat_count; i++) begin
      if (beat(i) !== screen_beat(i, short_lines, short_patch)) begin
        fail($sformatf("beat %0d of case %s is %08h, the screen gives %08h", i, test_name, beat(i),
                       screen_beat(i, short_lines, short_patch)));
        return;
      end
    end

    tall_outputs = lines * LINE_PIXELS;
    test_limit = TEST_LIMIT + 1.25 * real'(tall_outputs + 16 * LINE_PIXELS) * period_ns;
    power_on();
    out_stop = tall_outputs + expected_count;
    fork
      feed_screen(lines, patch_top, first, last);
      if (lines > WRAP_LINE + 4) begin
        wait_taken((WRAP_LINE + 4) * LINE_PIXELS + 300);
        expect_counts(0, WRAP_LINE + 4, "COUNTS once the line count has wrapped");
        expect_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS once the line count has wrapped");
      end else begin
        wait_outputs((WRAP_LINE - 12) * LINE_PIXELS);
        expect_counts(0, lines, "COUNTS once the drain's line numbers have wrapped");
        expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_DRAINING,
                        "STATUS once the drain's line numbers have wrapped");
      end
    join
    wait_outputs(tall_outputs);
    wait_cycles(8);
    $display("worst latency %0d cycles", tall_worst_latency);
    if (last - first + 1 != longint'(tall_outputs)) begin
      fail($sformatf("the tall strip took %0d cycles for %0d pixels", last - first + 1, tall_outputs));
    end
    if (tall_worst_latency > longint'(LATENCY_BOUND)) begin
      fail($sformatf("latency above 13 lines plus 100 cycles (%0d)", LATENCY_BOUND));
    end
    expect_counts(1, lines, "COUNTS after the tall strip");
    expect_register(ADDRESS_STATUS, '0, "STATUS after the tall strip");

    // the short strip on its own, after the wrap
    feed_segment(0);
    wait_outputs(out_stop);
    wait_cycles(8);
    expect_counts(2, short_lines, "COUNTS after the short strip");
    expect_register(ADDRESS_ERRORS, '0, "ERRORS after the tall strip");
  endtask

  // Run

  // Several tests may share a run (+test=first,second). Each starts from a power-on reset and
  // has its own watchdog, of 4 ms unless the test sets a longer one.
  realtime test_start = 0.0;
  string tests [$];

  initial begin
    forever begin
      #100000.0;
      if ($realtime - test_start > test_limit) begin
        fail($sformatf("test %s longer than %0.1f ms", test_name, test_limit / 1000000.0));
        finish_run();
      end
    end
  end

  function automatic string case_of(string name);
    case (name)
      "resetack": return "";
      "turnaround": return "regions";
      default: return name;
    endcase
  endfunction

  task automatic start_test(input string name);
    test_name = name;
    test_start = $realtime;
    test_limit = TEST_LIMIT;
    tall_outputs = 0;
    tall_bottom = 0;
    tall_worst_latency = 0;
    beat_count = 0;
    expected_count = 0;
    write_count = 0;
    segment_count = 0;
    strip_count = 0;
    segment_first[0] = 0;
    strip_first[0] = 0;
    out_next = 0;
    out_stop = 0;
    out_strip_base = 0;
    taken = 0;
    valid_mode = FLOW_ALWAYS;
    ready_mode = FLOW_ALWAYS;
    hold_on_strip_end = 0;
    hold_left = 0;
    hold_index = -1;
    enable_expected = 1'b1;
    if (case_of(name) != "") begin
      load_case(case_of(name));
    end
  endtask

  initial begin
    string list;
    int first;
    if (!$value$plusargs("test=%s", list)) begin
      fail("no +test given");
      finish_run();
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (tests[t]) begin
      start_test(tests[t]);
      case (test_name)
        "workload": run_workload();
        "stalls": run_stalls();
        "classes": run_classes();
        "edges": run_edges();
        "framing": run_framing();
        "registers": run_registers();
        "resets": run_resets();
        "regions", "estimator": run_images();
        "backtoback", "commitwrites", "ties": run_commit_strips();
        "flatdots": run_flat_dots();
        "turnaround": run_turnaround();
        "resetack": run_resetack();
        "testmode": run_test_mode();
        "wrap": run_tall(65560, 65528);
        "wrapend": run_tall(65527, 65504);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(20);
      if (out_next != out_stop) begin
        fail($sformatf("%0d of %0d output pixels arrived", out_next, out_stop));
      end
      if (pix_out_valid) begin
        fail("an output pixel is left over");
      end
      $display("test %s done, %0d errors so far", test_name, error_count);
    end
    finish_run();
  end

endmodule
