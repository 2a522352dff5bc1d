// Output side of the pixel path. Filter pixels are taken in advance cycles into the output register on the port,
// or into a two-entry skid buffer behind it while the port holds, and leave in order. The occupancy is reported to
// pixel_input, which starts an advance cycle only while the buffer can still take every push already committed.
module pixel_output (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic pos_first,

  // filter output stream
  input logic out_valid,
  input logic [15:0] out_pixel,
  input logic [3:0] out_class,
  input logic [15:0] out_row,
  input logic [9:0] out_col,
  input logic strip_ended,
  input logic [15:0] last_line,

  // pixel output port
  output logic pix_out_valid,
  input logic pix_out_ready,
  output logic [15:0] pix_out_data,
  output logic [3:0] pix_out_class,
  output logic pix_out_line_start,
  output logic pix_out_line_end,
  output logic pix_out_strip_start,
  output logic pix_out_strip_end,

  // Handshake with pixel_input. output_room allows the next cycle to be an advance cycle: the pixels held
  // plus this cycle's push leave room for one more. output_last marks the push of the pixel that carries
  // the strip end, and strip_done pulses in the cycle after that pixel is taken at the port.
  output logic output_room,
  output logic output_last,
  output logic strip_done
);

  typedef struct packed {
    logic [15:0] data;
    logic [3:0] label;
    logic line_start;
    logic line_end;
    logic strip_start;
    logic strip_end;
  } output_entry_t;

  output_entry_t incoming;
  output_entry_t port;
  output_entry_t skid [2];
  logic [1:0] skid_valid;
  logic skid_write_select;
  logic skid_read_select;
  logic push;
  logic port_free;
  logic skid_empty;
  logic skid_write;
  logic skid_read;
  logic [2:0] occupancy;
  logic past_top;

  // output flags
  assign incoming.data = out_pixel;
  assign incoming.label = out_class;
  assign incoming.line_start = out_col == 10'd0;
  assign incoming.line_end = out_col == 10'd1023;
  assign incoming.strip_start = !past_top && out_row == 16'd0 && out_col == 10'd0;
  assign incoming.strip_end = strip_ended && out_row == last_line && out_col == 10'd1023;

  // buffer control
  assign push = advance && out_valid;
  assign port_free = !pix_out_valid || pix_out_ready;
  assign skid_empty = skid_valid == 2'b00;
  assign skid_read = port_free && !skid_empty;
  assign skid_write = push && !(port_free && skid_empty);

  // Row 0 starts the strip only before the strip's rows have reached 16, because the row number
  // wraps in very long strips. The previous strip has left the port before the next one starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_top <= 1'b0;
    end else if (advance && pos_first) begin
      past_top <= 1'b0;
    end else if (push && out_row[15:4] != 12'd0) begin
      past_top <= 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      port <= '0;
    end else if (port_free) begin
      pix_out_valid <= push || !skid_empty;
      port <= skid_empty ? incoming : skid[skid_read_select];
    end
  end

  assign pix_out_data = port.data;
  assign pix_out_class = port.label;
  assign pix_out_line_start = port.line_start;
  assign pix_out_line_end = port.line_end;
  assign pix_out_strip_start = port.strip_start;
  assign pix_out_strip_end = port.strip_end;

  // Every push is written to the free skid entry, also when it goes straight to the port and the entry
  // stays invalid. This keeps pix_out_ready off the load enable of the skid data.
  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_write_select] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_write_select <= 1'b0;
      skid_read_select <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        skid_valid[i] <= (skid_valid[i] && !(skid_read && skid_read_select == 1'(i))) || (skid_write && skid_write_select == 1'(i));
      end
      if (skid_write) begin
        skid_write_select <= !skid_write_select;
      end
      if (skid_read) begin
        skid_read_select <= !skid_read_select;
      end
      if (skid_write && !(skid_read && skid_read_select == skid_write_select)) begin
        assert (!skid_valid[skid_write_select]) else $error("output buffer overflow");
      end
    end
  end

  // handshake with pixel_input
  assign occupancy = 3'(pix_out_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]);
  assign output_room = occupancy + 3'(push) <= 3'd2;
  assign output_last = push && incoming.strip_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_done <= 1'b0;
    end else begin
      strip_done <= pix_out_valid && pix_out_ready && pix_out_strip_end;
    end
  end

endmodule
