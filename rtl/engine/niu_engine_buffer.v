// Reorder and write data buffer
module niu_engine_buffer (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         store,
  input  wire [4:0]   arrive_entry,
  input  wire [255:0] arrive_data,
  input  wire         r_write,
  input  wire [6:0]   r_write_entry,
  input  wire [255:0] r_write_data,

  input  wire         refill_read_request,
  input  wire [6:0]   refill_read_entry,
  output wire         refill_read_grant,
  input  wire         w_read_request,
  input  wire [4:0]   w_read_entry,
  output wire         w_read_grant,
  output wire [255:0] read_data
);

  // Steer the write port
  // Each lane owns 32 entries. Block slots 0 to 11 of a lane fill its first 24 entries, and the write
  // data buffer takes the last 8 entries of every lane.
  wire         write_enable;
  wire [6:0]   write_address;
  wire [255:0] write_data;
  wire [6:0]   arrive_address;
  wire [6:0]   w_read_address;

  assign arrive_address = {arrive_entry[4:3], 2'b11, arrive_entry[2:0]};
  assign w_read_address = {w_read_entry[4:3], 2'b11, w_read_entry[2:0]};
  assign write_enable   = store | r_write;
  assign write_address  = store ? arrive_address : r_write_entry;
  assign write_data     = store ? arrive_data : r_write_data;

  // Share the read port, alternating when both ask
  reg        w_first;
  wire       both;
  wire       read_enable;
  wire [6:0] read_address;

  assign both              = refill_read_request & w_read_request;
  assign w_read_grant      = w_read_request & (~refill_read_request | w_first);
  assign refill_read_grant = refill_read_request & ~w_read_grant;
  assign read_enable       = refill_read_request | w_read_request;
  assign read_address      = w_read_grant ? w_read_address : refill_read_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_first <= 1'b0;
    end else if (both) begin
      w_first <= ~w_first;
    end
  end

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      niu_sram_2p_128x64 u_slice (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[slice*64 +: 64]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[slice*64 +: 64])
      );
    end
  endgenerate

endmodule
