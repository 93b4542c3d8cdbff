// Spill engine
// Set the staging bank count of every lane and of the engine alike
`ifndef NIU_STAGING_BANKS
`define NIU_STAGING_BANKS 4
`endif

module niu_engine #(
  parameter STAGING_BANKS = `NIU_STAGING_BANKS
) (
  input  wire         core_clk,
  input  wire         rst_n,
  output wire         rst_done,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,

  input  wire         drain_in_beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]   drain_in_beat_ring,
  input  wire         drain_in_beat_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [255:0] drain_in_beat_data,
  input  wire         drain_in_req_valid,
  input  wire         drain_in_req_kind,
  input  wire [5:0]   drain_in_req_ring,

  output wire         refill_beat_valid,
  output wire [5:0]   refill_beat_ring,
  output wire [255:0] refill_beat_data,
  output wire         refill_msg_valid,
  output wire [1:0]   refill_msg_kind,
  output wire [5:0]   refill_msg_ring,

  input  wire         cfg_valid,
  input  wire [1:0]   cfg_op,
  input  wire [5:0]   cfg_ring,
  input  wire [15:0]  cfg_data,
  output wire         cfg_resp_valid,
  output wire         cfg_resp_error,
  output wire [15:0]  cfg_resp_data,

  output wire         status_write_error,
  output wire         status_read_error,
  output wire         status_ring_refused,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [5:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [5:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [5:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [5:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast
);

  localparam ANSWER_DEPTH = 4;
  localparam AR_DEPTH     = 8;

  // Leave the chains to scan insertion
  assign scan_out = 4'd0;

  // Fix the burst shape
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb   = {32{1'b1}};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // Register the reset and report done
  reg reset_q;
  reg done_first;
  reg done_second;

  always @(posedge core_clk) begin
    reset_q <= rst_n;
  end

  always @(posedge core_clk) begin
    if (!reset_q) begin
      done_first  <= 1'b0;
      done_second <= 1'b0;
    end else begin
      done_first  <= 1'b1;
      done_second <= done_first;
    end
  end

  assign rst_done = done_second;

  // Register the chain and configuration bus at the pins
  // Beats are taken in their reserved cycles, so the beat's valid bit only enables the data register.
  reg         request_valid;
  reg         request_kind;
  reg  [5:0]  request_ring;
  reg  [255:0] chain_data;
  reg         cfg_valid_q;
  reg  [1:0]  cfg_op_q;
  reg  [5:0]  cfg_ring_q;
  reg  [15:0] cfg_data_q;
  wire        chain_clk;

  always @(posedge core_clk) begin
    if (!reset_q) begin
      request_valid <= 1'b0;
      cfg_valid_q   <= 1'b0;
    end else begin
      request_valid <= drain_in_req_valid;
      cfg_valid_q   <= cfg_valid;
    end
  end

  always @(posedge core_clk) begin
    request_kind <= drain_in_req_kind;
    request_ring <= drain_in_req_ring;
    cfg_op_q     <= cfg_op;
    cfg_ring_q   <= cfg_ring;
    cfg_data_q   <= cfg_data;
  end

  niu_clock_gate u_chain_gate (
    .clk         (core_clk),
    .enable      (drain_in_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always @(posedge chain_clk) begin
    chain_data <= drain_in_beat_data;
  end

  // Run the descriptor pipeline
  wire        complete_valid;
  wire [5:0]  complete_ring;
  wire        complete_ready;
  wire [2:0]  answer_count;
  wire [3:0]  ar_count;
  wire        write_error_valid;
  wire [5:0]  write_error_ring;
  wire        read_error_valid;
  wire [5:0]  read_error_ring;
  wire        answer_push;
  wire        answer_retry;
  wire        ar_push;
  wire [5:0]  push_ring;
  wire [33:0] block_address;

  niu_engine_descriptor #(
    .ANSWER_DEPTH (ANSWER_DEPTH),
    .AR_DEPTH     (AR_DEPTH)
  ) u_descriptor (
    .clk                 (core_clk),
    .rst_n               (reset_q),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_kind        (request_kind),
    .request_ring        (request_ring),
    .cfg_valid           (cfg_valid_q),
    .cfg_op              (cfg_op_q),
    .cfg_ring            (cfg_ring_q),
    .cfg_data            (cfg_data_q),
    .cfg_resp_valid      (cfg_resp_valid),
    .cfg_resp_error      (cfg_resp_error),
    .cfg_resp_data       (cfg_resp_data),
    .complete_valid      (complete_valid),
    .complete_ring       (complete_ring),
    .complete_ready      (complete_ready),
    .answer_count        (answer_count),
    .ar_count            (ar_count),
    .write_error_valid   (write_error_valid),
    .write_error_ring    (write_error_ring),
    .read_error_valid    (read_error_valid),
    .read_error_ring     (read_error_ring),
    .answer_push         (answer_push),
    .answer_retry        (answer_retry),
    .ar_push             (ar_push),
    .push_ring           (push_ring),
    .block_address       (block_address),
    .status_ring_refused (status_ring_refused)
  );

  // Schedule drains and write
  wire         store;
  wire [4:0]   arrive_entry;
  wire         arrive_next;
  wire         w_read_request;
  wire [4:0]   w_read_entry;
  wire         w_read_grant;
  wire [255:0] buffer_read_data;

  niu_engine_drain #(
    .STAGING_BANKS (STAGING_BANKS),
    .ANSWER_DEPTH  (ANSWER_DEPTH)
  ) u_drain (
    .clk                (core_clk),
    .rst_n              (reset_q),
    .scan_en            (scan_en),
    .answer_push        (answer_push),
    .answer_retry       (answer_retry),
    .push_ring          (push_ring),
    .block_address      (block_address),
    .answer_count       (answer_count),
    .store              (store),
    .arrive_entry       (arrive_entry),
    .arrive_data        (chain_data),
    .arrive_next        (arrive_next),
    .w_read_request     (w_read_request),
    .w_read_entry       (w_read_entry),
    .w_read_grant       (w_read_grant),
    .buffer_read_data   (buffer_read_data),
    .refill_msg_valid   (refill_msg_valid),
    .refill_msg_kind    (refill_msg_kind),
    .refill_msg_ring    (refill_msg_ring),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .write_error_valid  (write_error_valid),
    .write_error_ring   (write_error_ring),
    .status_write_error (status_write_error),
    .refill_idle        ((STAGING_BANKS < 4) ? watch.idle : 4'd0)
  );

  // Read and deliver refills
  wire         r_write;
  wire [6:0]   r_write_entry;
  wire [255:0] r_write_data;
  wire         refill_read_request;
  wire [6:0]   refill_read_entry;
  wire         refill_read_grant;

  niu_engine_refill #(
    .STAGING_BANKS (STAGING_BANKS),
    .AR_DEPTH      (AR_DEPTH)
  ) u_refill (
    .clk                 (core_clk),
    .rst_n               (reset_q),
    .scan_en             (scan_en),
    .ar_push             (ar_push),
    .push_ring           (push_ring),
    .block_address       (block_address),
    .ar_count            (ar_count),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .store               (store),
    .arrive_next         (arrive_next),
    .r_write             (r_write),
    .r_write_entry       (r_write_entry),
    .r_write_data        (r_write_data),
    .refill_read_request (refill_read_request),
    .refill_read_entry   (refill_read_entry),
    .refill_read_grant   (refill_read_grant),
    .buffer_read_data    (buffer_read_data),
    .complete_valid      (complete_valid),
    .complete_ring       (complete_ring),
    .complete_ready      (complete_ready),
    .refill_beat_valid   (refill_beat_valid),
    .refill_beat_ring    (refill_beat_ring),
    .refill_beat_data    (refill_beat_data),
    .read_error_valid    (read_error_valid),
    .read_error_ring     (read_error_ring),
    .status_read_error   (status_read_error)
  );

  // Share the reorder buffer macros
  niu_engine_buffer u_buffer (
    .clk                 (core_clk),
    .rst_n               (reset_q),
    .store               (store),
    .arrive_entry        (arrive_entry),
    .arrive_data         (chain_data),
    .r_write             (r_write),
    .r_write_entry       (r_write_entry),
    .r_write_data        (r_write_data),
    .refill_read_request ((STAGING_BANKS < 4) ? (refill_read_request & ~watch.held[refill_read_entry[6:5]])
                                              : refill_read_request),
    .refill_read_entry   (refill_read_entry),
    .refill_read_grant   (refill_read_grant),
    .w_read_request      (w_read_request),
    .w_read_entry        (w_read_entry),
    .w_read_grant        (w_read_grant),
    .read_data           (buffer_read_data)
  );

  // Watch the refills of each lane with fewer banks
  // A lane counts as idle from the eighth cycle after the grant of its last refill beat, by which its writer
  // has stored that beat, while no refill of it is issued. A GO sent to an idle lane lets its reader take the
  // refill writer's bank slots, so the lane's next beat is granted no sooner than 7 cycles after the GO is
  // chosen and reaches the writer after the reader is done with the block. The hold stops the shared offer
  // register only when a beat of the lane comes up within those cycles.
  generate
    if (STAGING_BANKS < 4) begin : watch
      genvar     watched;
      wire [3:0] idle;
      wire [3:0] held;

      for (watched = 0; watched < 4; watched = watched + 1) begin : lane_watch
        reg  [3:0] refills;
        reg  [2:0] settle;
        reg        was_idle;
        reg  [2:0] hold_left;
        wire       issued;
        wire       completed;
        wire       fast_go;

        assign issued    = ar_push && (push_ring[5:4] == watched);
        assign completed = complete_valid && (complete_ring[5:4] == watched);
        assign fast_go   = refill_msg_valid && (refill_msg_kind == 2'd0) && (refill_msg_ring[5:4] == watched) && was_idle;

        always @(posedge core_clk) begin
          if (!reset_q) begin
            refills   <= 4'd0;
            settle    <= 3'd0;
            was_idle  <= 1'b0;
            hold_left <= 3'd0;
          end else begin
            refills  <= refills + {3'd0, issued} - {3'd0, completed};
            was_idle <= idle[watched];
            if (completed) begin
              settle <= 3'd7;
            end else if (settle != 3'd0) begin
              settle <= settle - 3'd1;
            end
            if (fast_go) begin
              hold_left <= 3'd5;
            end else if (hold_left != 3'd0) begin
              hold_left <= hold_left - 3'd1;
            end
          end
        end

        assign idle[watched] = (refills == 4'd0) && (settle == 3'd0);
        assign held[watched] = fast_go || (hold_left != 3'd0);
      end
    end else begin : watch
      localparam [3:0] idle = 4'd0;
      localparam [3:0] held = 4'd0;
    end
  endgenerate

endmodule
