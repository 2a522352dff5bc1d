// Register port crossing from clk_reg to the register file on clk_pix, by a four-phase handshake on two levels.
// The register side takes a request into its payload register and raises its request level. The pixel side carries out
// the access once the level has passed its synchroniser, registers the read data and raises its acknowledge level, which the
// register side turns into the reg_ack pulse. After a pixel-domain reset the pixel side stays idle until the register side
// has seen the reset and then seen it end, so an acknowledge from before the reset never meets a new access.
module register_bridge (
  // register side
  input logic clk_reg,
  input logic rst_reg_n,
  input logic reg_req,
  input logic reg_write,
  input logic [7:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // pixel side
  input logic clk,
  input logic rst_n,
  output logic access,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input logic [31:0] access_rdata
);

  logic request_level;
  logic acknowledge_sync;
  logic reset_pending_sync;
  logic take;
  logic complete;
  logic request_sync;
  logic reset_seen;
  logic reset_pending;
  logic running;
  logic acknowledge_level;
  logic [31:0] read_data;

  // register side

  // A pixel reset can clear the acknowledge before reg_ack, and the request still held in the
  // reg_ack cycle must not then start a second transfer.
  assign take = reg_req && !request_level && !acknowledge_sync && !reg_ack;

  assign complete = request_level && acknowledge_sync;

  // The payload has no reset. After a register-side reset the pixel side may still be carrying out
  // the dropped request with it, so it must stay stable until the next request is taken.
  always_ff @(posedge clk_reg) begin
    if (take) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_level <= take || (request_level && !complete);
      reg_ack <= complete;
      if (complete) begin
        reg_rdata <= access_write ? 32'd0 : read_data;
      end
    end
  end

  // Both synchronisers restart with the register side. After rst_reg_n the acknowledge synchroniser
  // first samples more than two clk_reg periods after the reset fell, when the pixel side has long
  // dropped any acknowledge of the dropped request (within three clk_pix periods), so a request
  // taken at once never meets an old acknowledge.
  sync_2ff u_acknowledge_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(acknowledge_level),
    .q(acknowledge_sync)
  );

  sync_2ff u_reset_pending_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(reset_pending),
    .q(reset_pending_sync)
  );

  // pixel side
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_sync)
  );

  sync_2ff u_reset_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reset_pending_sync),
    .q(reset_seen)
  );

  // reset_pending is set by the pixel reset and falls once the register side has seen it. The pixel side
  // runs again only when the register side has seen it fall, so the request level that it then acts on
  // was sampled after the last acknowledge that the register side could take from before the reset.
  assign running = !reset_pending && !reset_seen;
  assign access = request_sync && running && !acknowledge_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      acknowledge_level <= 1'b0;
    end else begin
      reset_pending <= reset_pending && !reset_seen;
      acknowledge_level <= request_sync && running;
    end
  end

  // no reset, so that the data stays stable for a register side that takes it across a pixel reset
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= access_rdata;
    end
  end

endmodule
