// Registers of the pixel domain: control, status, sticky framing errors and the configuration. Configuration writes go
// to the programmed copy, and a commit loads all of it into the active copy at the next strip start, which the pixel
// path sees as cfg. Both copies change rarely and are wide, so each programmed word and the active copy have their own clock gate.
module register_file
  import potoroo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // access from register_bridge
  input logic access,
  input logic access_write,
  input logic [7:0] access_addr,
  input logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // pixel path events and status
  input logic strip_start_event,
  input logic busy,
  input logic draining,
  input logic [15:0] line_count,
  input logic [15:0] strip_count,
  input logic [5:0] error_events,

  output logic enable,
  output config_t cfg
);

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

  // PERIOD_CLASS words 0x0C to 0x0E, of which those holding an entry have flops
  localparam int PERIOD_WORDS = (CANDIDATES + 7) / 8;
  localparam int PERIOD_BITS = 3 * 32;

  // entry i allows halftone with class min(7, i div 2)
  function automatic logic [4*CANDIDATES-1:0] default_period_class();
    logic [4*CANDIDATES-1:0] entries;
    for (int i = 0; i < CANDIDATES; i++) begin
      entries[4*i +: 4] = {1'b1, (i / 2 < 7) ? 3'(i / 2) : 3'd7};
    end
    return entries;
  endfunction

  localparam logic [4*CANDIDATES-1:0] PERIOD_RESET = default_period_class();

  // the 5x5 binomial
  localparam kernel_t KERNEL_RESET = {8'd1, 8'd4, 8'd6, 8'd16, 8'd24, 8'd36};

  localparam logic BYPASS_RESET = 1'b0;
  localparam logic [18:0] THRESHOLDS_RESET = 19'h3_1830;
  localparam logic [15:0] HALFTONE_RESET = 16'h0102;
  localparam logic [7:0] GAIN_RESET = 8'h10;

  function automatic config_t default_config();
    config_t value;
    value.bypass = BYPASS_RESET;
    {value.text_min_edges, value.chroma_threshold, value.edge_threshold} = THRESHOLDS_RESET;
    {value.ht_min_v, value.ht_min_h} = HALFTONE_RESET;
    value.gain = GAIN_RESET;
    value.period_class = PERIOD_RESET;
    value.kernel = {8{KERNEL_RESET}};
    return value;
  endfunction

  localparam config_t CONFIG_RESET = default_config();

  config_t programmed;
  logic write;
  logic commit_pending;
  logic commit_write;
  logic configuration_write;
  logic load;
  logic [5:0] errors;
  logic [5:0] errors_clear;
  logic bypass;
  logic [18:0] thresholds;
  logic [15:0] halftone;
  logic [7:0] gain;
  logic [4*CANDIDATES-1:0] period_entries;
  logic [PERIOD_BITS-1:0] period_flat;
  logic [8*48-1:0] kernel_words;
  logic clk_thresholds;
  logic clk_halftone;
  logic clk_unsharp;
  logic clk_active;

  assign write = access && access_write;

  // control, errors and commit
  assign commit_write = write && access_addr == ADDRESS_COMMIT && access_wdata[0];
  assign load = strip_start_event && commit_pending;
  assign errors_clear = (write && access_addr == ADDRESS_ERRORS) ? access_wdata[5:0] : 6'd0;

  // every register of the programmed copy, 0x08 to 0x0E and 0x10 to 0x1F
  assign configuration_write = write && ((access_addr >= ADDRESS_MODE && access_addr <= ADDRESS_PERIOD_CLASS + 8'd2)
                                         || access_addr[7:4] == ADDRESS_KERNEL[7:4]);

  // A new error event wins over a clear in the same cycle. A write to the programmed copy cancels a
  // pending commit, so that a half-written set never loads, and a commit written in the cycle of a
  // load stays pending for the next strip start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      errors <= '0;
      commit_pending <= 1'b0;
      bypass <= BYPASS_RESET;
    end else begin
      if (write && access_addr == ADDRESS_CONTROL) begin
        enable <= access_wdata[0];
      end
      if (write && access_addr == ADDRESS_MODE) begin
        bypass <= access_wdata[0];
      end
      errors <= (errors & ~errors_clear) | error_events;
      commit_pending <= commit_write || (commit_pending && !load && !configuration_write);
    end
  end

  // programmed copy
  clock_gate u_gate_thresholds (
    .clk(clk),
    .enable(write && access_addr == ADDRESS_THRESHOLDS),
    .test_enable(scan_en),
    .gated_clk(clk_thresholds)
  );

  always_ff @(posedge clk_thresholds or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= THRESHOLDS_RESET;
    end else begin
      thresholds <= access_wdata[18:0];
    end
  end

  clock_gate u_gate_halftone (
    .clk(clk),
    .enable(write && access_addr == ADDRESS_HALFTONE),
    .test_enable(scan_en),
    .gated_clk(clk_halftone)
  );

  always_ff @(posedge clk_halftone or negedge rst_n) begin
    if (!rst_n) begin
      halftone <= HALFTONE_RESET;
    end else begin
      halftone <= access_wdata[15:0];
    end
  end

  clock_gate u_gate_unsharp (
    .clk(clk),
    .enable(write && access_addr == ADDRESS_UNSHARP),
    .test_enable(scan_en),
    .gated_clk(clk_unsharp)
  );

  always_ff @(posedge clk_unsharp or negedge rst_n) begin
    if (!rst_n) begin
      gain <= GAIN_RESET;
    end else begin
      gain <= access_wdata[7:0];
    end
  end

  assign programmed.bypass = bypass;
  assign {programmed.text_min_edges, programmed.chroma_threshold, programmed.edge_threshold} = thresholds;
  assign {programmed.ht_min_v, programmed.ht_min_h} = halftone;
  assign programmed.gain = gain;

  // period-to-class table, eight entries a word
  for (genvar w = 0; w < PERIOD_WORDS; w++) begin : g_period
    localparam int FIRST = 8 * w;
    localparam int ENTRIES = (CANDIDATES - FIRST < 8) ? CANDIDATES - FIRST : 8;
    logic [4*ENTRIES-1:0] entries;
    logic clk_period;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && access_addr == ADDRESS_PERIOD_CLASS + 8'(w)),
      .test_enable(scan_en),
      .gated_clk(clk_period)
    );

    always_ff @(posedge clk_period or negedge rst_n) begin
      if (!rst_n) begin
        entries <= PERIOD_RESET[4*FIRST +: 4*ENTRIES];
      end else begin
        entries <= access_wdata[4*ENTRIES-1:0];
      end
    end

    assign period_entries[4*FIRST +: 4*ENTRIES] = entries;
  end

  // kernels, two words each
  for (genvar k = 0; k < 8; k++) begin : g_kernel
    logic [31:0] word_a;
    logic [15:0] word_b;
    logic clk_word_a;
    logic clk_word_b;

    clock_gate u_gate_a (
      .clk(clk),
      .enable(write && access_addr == ADDRESS_KERNEL + 8'(2 * k)),
      .test_enable(scan_en),
      .gated_clk(clk_word_a)
    );

    clock_gate u_gate_b (
      .clk(clk),
      .enable(write && access_addr == ADDRESS_KERNEL + 8'(2 * k + 1)),
      .test_enable(scan_en),
      .gated_clk(clk_word_b)
    );

    always_ff @(posedge clk_word_a or negedge rst_n) begin
      if (!rst_n) begin
        word_a <= KERNEL_RESET[31:0];
      end else begin
        word_a <= access_wdata;
      end
    end

    always_ff @(posedge clk_word_b or negedge rst_n) begin
      if (!rst_n) begin
        word_b <= KERNEL_RESET[47:32];
      end else begin
        word_b <= access_wdata[15:0];
      end
    end

    assign kernel_words[48*k +: 48] = {word_b, word_a};
  end

  assign programmed.period_class = period_entries;
  assign programmed.kernel = kernel_words;

  // active copy
  clock_gate u_gate_active (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CONFIG_RESET;
    end else begin
      cfg <= programmed;
    end
  end

  // read
  assign period_flat = PERIOD_BITS'(period_entries);

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDRESS_ID: access_rdata = ID_VALUE;
      ADDRESS_CONTROL: access_rdata[0] = enable;
      ADDRESS_STATUS: access_rdata[2:0] = {commit_pending, draining, busy};
      ADDRESS_ERRORS: access_rdata[5:0] = errors;
      ADDRESS_COUNTS: access_rdata = {strip_count, line_count};
      ADDRESS_COMMIT: access_rdata[0] = commit_pending;
      ADDRESS_MODE: access_rdata[0] = bypass;
      ADDRESS_THRESHOLDS: access_rdata[18:0] = thresholds;
      ADDRESS_HALFTONE: access_rdata[15:0] = halftone;
      ADDRESS_UNSHARP: access_rdata[7:0] = gain;
      ADDRESS_PERIOD_CLASS, ADDRESS_PERIOD_CLASS + 8'd1, ADDRESS_PERIOD_CLASS + 8'd2: begin
        access_rdata = period_flat[32 * access_addr[1:0] +: 32];
      end
      default: begin
        if (access_addr[7:4] == ADDRESS_KERNEL[7:4]) begin
          access_rdata = access_addr[0] ? 32'(kernel_words[48*access_addr[3:1] + 32 +: 16]) : kernel_words[48*access_addr[3:1] +: 32];
        end
      end
    endcase
  end

endmodule
