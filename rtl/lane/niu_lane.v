// Receive lane
// Set the staging bank count of every lane and of the engine alike
`ifndef NIU_STAGING_BANKS
`define NIU_STAGING_BANKS 4
`endif

module niu_lane #(
  parameter STAGING_BANKS = `NIU_STAGING_BANKS
) (
  input  wire         core_clk,
  input  wire         rst_n,
  output reg          rst_done,
  output reg          error,
  input  wire [1:0]   lane_id,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         ej_valid,
  input  wire [127:0] ej_flit,
  input  wire [3:0]   ej_queue,
  output reg          ej_credit,

  output reg          rx_valid,
  output reg  [127:0] rx_flit,
  output reg  [3:0]   rx_queue,
  input  wire         rx_credit,
  input  wire [3:0]   rx_credit_queue,

  input  wire         drain_in_beat_valid,
  input  wire [5:0]   drain_in_beat_ring,
  input  wire         drain_in_beat_last,
  input  wire [255:0] drain_in_beat_data,
  input  wire         drain_in_req_valid,
  input  wire         drain_in_req_kind,
  input  wire [5:0]   drain_in_req_ring,

  output reg          drain_out_beat_valid,
  output reg  [5:0]   drain_out_beat_ring,
  output reg          drain_out_beat_last,
  output reg  [255:0] drain_out_beat_data,
  output reg          drain_out_req_valid,
  output reg          drain_out_req_kind,
  output reg  [5:0]   drain_out_req_ring,

  input  wire         refill_in_beat_valid,
  input  wire [5:0]   refill_in_beat_ring,
  input  wire [255:0] refill_in_beat_data,
  input  wire         refill_in_msg_valid,
  input  wire [1:0]   refill_in_msg_kind,
  input  wire [5:0]   refill_in_msg_ring,

  output wire         refill_out_beat_valid,
  output wire [5:0]   refill_out_beat_ring,
  output wire [255:0] refill_out_beat_data,
  output wire         refill_out_msg_valid,
  output wire [1:0]   refill_out_msg_kind,
  output wire [5:0]   refill_out_msg_ring
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Register the reset and the strap
  reg        lane_rst_n;
  reg  [1:0] lane;

  always @(posedge core_clk) begin
    lane_rst_n <= rst_n;
    lane       <= lane_id;
  end

  // Register the inputs at the pins
  reg         ej_valid_in;
  reg [127:0] ej_flit_in;
  reg [3:0]   ej_queue_in;
  reg         credit_valid_in;
  reg [3:0]   credit_queue_in;
  reg         chain_beat_valid_in;
  reg [5:0]   chain_beat_ring_in;
  reg         chain_beat_last_in;
  reg [255:0] chain_beat_data_in;
  reg         chain_req_valid_in;
  reg         chain_req_kind_in;
  reg [5:0]   chain_req_ring_in;
  reg         refill_beat_valid_in;
  reg [5:0]   refill_beat_ring_in;
  reg [255:0] refill_beat_data_in;
  reg         refill_msg_valid_in;
  reg [1:0]   refill_msg_kind_in;
  reg [5:0]   refill_msg_ring_in;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      ej_valid_in          <= 1'b0;
      credit_valid_in      <= 1'b0;
      chain_beat_valid_in  <= 1'b0;
      chain_req_valid_in   <= 1'b0;
      refill_beat_valid_in <= 1'b0;
      refill_msg_valid_in  <= 1'b0;
    end else begin
      ej_valid_in          <= ej_valid;
      credit_valid_in      <= rx_credit;
      chain_beat_valid_in  <= drain_in_beat_valid;
      chain_req_valid_in   <= drain_in_req_valid;
      refill_beat_valid_in <= refill_in_beat_valid;
      refill_msg_valid_in  <= refill_in_msg_valid;
    end
  end

  always @(posedge core_clk) begin
    ej_flit_in          <= ej_flit;
    ej_queue_in         <= ej_queue;
    credit_queue_in     <= rx_credit_queue;
    chain_beat_ring_in  <= drain_in_beat_ring;
    chain_beat_last_in  <= drain_in_beat_last;
    chain_beat_data_in  <= drain_in_beat_data;
    chain_req_kind_in   <= drain_in_req_kind;
    chain_req_ring_in   <= drain_in_req_ring;
    refill_beat_ring_in <= refill_in_beat_ring;
    refill_beat_data_in <= refill_in_beat_data;
    refill_msg_kind_in  <= refill_in_msg_kind;
    refill_msg_ring_in  <= refill_in_msg_ring;
  end

  // Forward the refill bus to the next lane west
  // The outputs come straight from the input registers at the east pins, so their path crosses the
  // lane and is held only by the output budget.
  assign refill_out_beat_valid = refill_beat_valid_in;
  assign refill_out_beat_ring  = refill_beat_ring_in;
  assign refill_out_beat_data  = refill_beat_data_in;
  assign refill_out_msg_valid  = refill_msg_valid_in;
  assign refill_out_msg_kind   = refill_msg_kind_in;
  assign refill_out_msg_ring   = refill_msg_ring_in;

  // Report reset done two cycles after release
  reg done_early;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      done_early <= 1'b0;
      rst_done   <= 1'b0;
    end else begin
      done_early <= 1'b1;
      rst_done   <= done_early;
    end
  end

  // Count the bank rotation phase
  reg [1:0] phase;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Lane input buffer and decision register
  wire         dec_valid;
  wire [127:0] dec_flit;
  wire [3:0]   dec_queue;
  wire         dec_take;
  wire         dec_bypass;
  wire         dec_load;
  wire         ingress_overflow;

  niu_lane_ingress u_ingress (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ej_valid_in),
    .in_flit   (ej_flit_in),
    .in_queue  (ej_queue_in),
    .take      (dec_take),
    .load      (dec_load),
    .overflow  (ingress_overflow),
    .dec_valid (dec_valid),
    .dec_flit  (dec_flit),
    .dec_queue (dec_queue)
  );

  // Grant the input buffer depth 16 cycles after reset done, then one credit per flit leaving the buffer
  reg [4:0] grant_wait;
  reg       granted;
  reg [2:0] grant_left;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      grant_wait <= 5'd0;
      granted    <= 1'b0;
      grant_left <= 3'd0;
      ej_credit  <= 1'b0;
    end else begin
      if (rst_done && !granted) begin
        grant_wait <= grant_wait + 5'd1;
      end
      if ((grant_wait == 5'd16) && !granted) begin
        granted    <= 1'b1;
        grant_left <= 3'd4;
      end else if (!dec_load && (grant_left != 3'd0)) begin
        grant_left <= grant_left - 3'd1;
      end
      ej_credit <= dec_load || (grant_left != 3'd0);
    end
  end

  // Ejection queue
  wire         eq_room;
  wire         eq_empty;
  wire         eq_backlog;
  wire         eq_write;
  wire         eq_out_valid;
  wire [3:0]   eq_out_queue;
  wire [127:0] eq_out_flit;
  wire         rr_valid;

  niu_lane_eject_queue u_eject_queue (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .write       (eq_write),
    .write_flit  (dec_flit),
    .write_queue (dec_queue),
    .read_block  (rr_valid),
    .room        (eq_room),
    .empty       (eq_empty),
    .backlog     (eq_backlog),
    .out_valid   (eq_out_valid),
    .out_queue   (eq_out_queue),
    .out_flit    (eq_out_flit)
  );

  // Spill control
  wire                         sw_room;
  wire [3:0]                   sw_valid;
  wire [15:0]                  sw_queue;
  wire [19:0]                  sw_slot;
  wire [3:0]                   sw_write;
  wire                         sw_alloc;
  wire [4:0]                   sw_alloc_slot;
  wire [1:0]                   sw_alloc_bank;
  wire [7:0]                   sw_alloc_word;
  wire [3:0]                   rw_valid;
  wire [11:0]                  rw_tag;
  wire                         rw_alloc;
  wire [2:0]                   rw_alloc_tag;
  wire [2:0]                   rw_land_tag;
  wire [1:0]                   rw_bank_low;
  wire [1:0]                   rw_bank_high;
  wire [7:0]                   rw_word_low;
  wire [7:0]                   rw_word_high;
  wire                         rw_overflow;
  wire                         rw_writing;
  wire [1:0]                   rr_bank;
  wire [7:0]                   rr_word;
  wire                         rr_done;
  wire [1:0]                   rr_done_bank;
  wire [3:0]                   rr_done_queue;
  wire                         drain_accept;
  wire                         drain_room;
  wire                         drain_reading;
  wire [3:0]                   drain_reading_queue;
  wire                         drain_read_done;
  wire                         drain_start;
  wire [3:0]                   drain_start_queue;
  wire [7:0]                   drain_start_bank;
  wire [31:0]                  drain_start_word;
  wire                         drain_go;
  wire                         drain_error;
  wire                         req_valid;
  wire                         req_kind;
  wire [3:0]                   req_queue;
  wire                         control_error;
  wire                         dr_valid;
  wire [1:0]                   dr_bank;
  wire [7:0]                   dr_word;
  wire [STAGING_BANKS*128-1:0] bank_data;
  wire                         beat_valid;
  wire                         beat_last;
  wire [3:0]                   beat_queue;
  wire [255:0]                 beat_data;

  niu_lane_control #(
    .STAGING_BANKS (STAGING_BANKS)
  ) u_control (
    .clk                  (core_clk),
    .rst_n                (lane_rst_n),
    .lane_id              (lane),
    .phase                (phase),
    .dec_valid            (dec_valid),
    .dec_queue            (dec_queue),
    .dec_take             (dec_take),
    .dec_bypass           (dec_bypass),
    .eq_room              (eq_room),
    .eq_empty             (eq_empty),
    .eq_backlog           (eq_backlog),
    .eq_out_valid         (eq_out_valid),
    .eq_out_queue         (eq_out_queue),
    .eq_write             (eq_write),
    .credit_valid         (credit_valid_in),
    .credit_queue         (credit_queue_in),
    .sw_room              (sw_room),
    .sw_valid             (sw_valid),
    .sw_queue             (sw_queue),
    .sw_slot              (sw_slot),
    .sw_write             (sw_write),
    .sw_alloc             (sw_alloc),
    .sw_alloc_slot        (sw_alloc_slot),
    .sw_alloc_bank        (sw_alloc_bank),
    .sw_alloc_word        (sw_alloc_word),
    .rw_valid             (rw_valid),
    .rw_tag               (rw_tag),
    .rw_alloc             (rw_alloc),
    .rw_alloc_tag         (rw_alloc_tag),
    .rw_land_tag          (rw_land_tag),
    .rw_bank_low          (rw_bank_low),
    .rw_bank_high         (rw_bank_high),
    .rw_word_low          (rw_word_low),
    .rw_word_high         (rw_word_high),
    .refill_beat_valid    (refill_beat_valid_in),
    .refill_beat_ring     (refill_beat_ring_in),
    .refill_msg_valid     (refill_msg_valid_in),
    .refill_msg_kind      (refill_msg_kind_in),
    .refill_msg_ring      (refill_msg_ring_in),
    .rr_valid             (rr_valid),
    .rr_bank              (rr_bank),
    .rr_word              (rr_word),
    .rr_done              (rr_done),
    .rr_done_bank         (rr_done_bank),
    .rr_done_queue        (rr_done_queue),
    .drain_accept         (drain_accept),
    .drain_room           (drain_room),
    .drain_reading        (drain_reading),
    .drain_reading_queue  (drain_reading_queue),
    .drain_read_done      (drain_read_done),
    .drain_start          (drain_start),
    .drain_start_queue    (drain_start_queue),
    .drain_start_bank     (drain_start_bank),
    .drain_start_word     (drain_start_word),
    .drain_go             (drain_go),
    .chain_req_busy       (chain_req_valid_in),
    .req_valid            (req_valid),
    .req_kind             (req_kind),
    .req_queue            (req_queue),
    .error_event          (control_error)
  );

  // Staging banks
  niu_lane_staging #(
    .STAGING_BANKS (STAGING_BANKS)
  ) u_staging (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .sw_alloc       (sw_alloc),
    .sw_flit        (dec_flit),
    .sw_alloc_queue (dec_queue),
    .sw_alloc_slot  (sw_alloc_slot),
    .sw_alloc_bank  (sw_alloc_bank),
    .sw_alloc_word  (sw_alloc_word),
    .sw_room        (sw_room),
    .sw_valid_list  (sw_valid),
    .sw_queue_list  (sw_queue),
    .sw_slot_list   (sw_slot),
    .sw_write_list  (sw_write),
    .rw_alloc       (rw_alloc),
    .rw_data        (refill_beat_data_in),
    .rw_alloc_tag   (rw_alloc_tag),
    .rw_land_tag    (rw_land_tag),
    .rw_bank_low    (rw_bank_low),
    .rw_bank_high   (rw_bank_high),
    .rw_word_low    (rw_word_low),
    .rw_word_high   (rw_word_high),
    .rw_valid_list  (rw_valid),
    .rw_tag_list    (rw_tag),
    .rw_overflow    (rw_overflow),
    .rw_writing     (rw_writing),
    .rr_valid       (rr_valid),
    .rr_bank        (rr_bank),
    .rr_word        (rr_word),
    .dr_valid       (dr_valid),
    .dr_bank        (dr_bank),
    .dr_word        (dr_word),
    .bank_data      (bank_data)
  );

  // Drain reader and beat buffers
  niu_lane_drain #(
    .STAGING_BANKS (STAGING_BANKS)
  ) u_drain (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .start          (drain_start),
    .start_queue    (drain_start_queue),
    .start_bank     (drain_start_bank),
    .start_word     (drain_start_word),
    .accept         (drain_accept),
    .room           (drain_room),
    .reading        (drain_reading),
    .reading_queue  (drain_reading_queue),
    .read_done      (drain_read_done),
    .go             (drain_go),
    .rw_writing     (rw_writing),
    .read_valid     (dr_valid),
    .read_bank      (dr_bank),
    .read_word      (dr_word),
    .bank_data      (bank_data),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_queue     (beat_queue),
    .beat_data      (beat_data),
    .error_event    (drain_error)
  );

  // Load the receive output register from reinjection, the ejection queue or the bypass
  wire         rx_load;
  wire         rx_clk;
  reg  [127:0] reinject_flit;
  integer      b;

  always @(*) begin
    reinject_flit = 128'd0;
    for (b = 0; b < STAGING_BANKS; b = b + 1) begin
      if (rr_done_bank == b[1:0]) begin
        reinject_flit = bank_data[b*128 +: 128];
      end
    end
  end

  assign rx_load = rr_done || eq_out_valid || dec_bypass;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      rx_valid <= 1'b0;
      rx_queue <= 4'd0;
    end else begin
      rx_valid <= rx_load;
      if (rr_done) begin
        rx_queue <= rr_done_queue;
      end else if (eq_out_valid) begin
        rx_queue <= eq_out_queue;
      end else if (dec_bypass) begin
        rx_queue <= dec_queue;
      end
    end
  end

  niu_clock_gate u_rx_gate (
    .clk         (core_clk),
    .enable      (rx_load),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always @(posedge rx_clk) begin
    if (rr_done) begin
      rx_flit <= reinject_flit;
    end else if (eq_out_valid) begin
      rx_flit <= eq_out_flit;
    end else begin
      rx_flit <= dec_flit;
    end
  end

  // Forward the drain chain, inserting own beats and requests only into empty slots
  wire chain_beat_load;
  wire chain_clk;

  assign chain_beat_load = chain_beat_valid_in || beat_valid;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      drain_out_beat_valid <= 1'b0;
      drain_out_beat_ring  <= 6'd0;
      drain_out_beat_last  <= 1'b0;
      drain_out_req_valid  <= 1'b0;
      drain_out_req_kind   <= 1'b0;
      drain_out_req_ring   <= 6'd0;
    end else begin
      drain_out_beat_valid <= chain_beat_load;
      if (chain_beat_valid_in) begin
        drain_out_beat_ring <= chain_beat_ring_in;
        drain_out_beat_last <= chain_beat_last_in;
      end else begin
        drain_out_beat_ring <= {lane, beat_queue};
        drain_out_beat_last <= beat_last;
      end
      drain_out_req_valid <= chain_req_valid_in || req_valid;
      if (chain_req_valid_in) begin
        drain_out_req_kind <= chain_req_kind_in;
        drain_out_req_ring <= chain_req_ring_in;
      end else begin
        drain_out_req_kind <= req_kind;
        drain_out_req_ring <= {lane, req_queue};
      end
    end
  end

  niu_clock_gate u_chain_gate (
    .clk         (core_clk),
    .enable      (chain_beat_load),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always @(posedge chain_clk) begin
    if (chain_beat_valid_in) begin
      drain_out_beat_data <= chain_beat_data_in;
    end else begin
      drain_out_beat_data <= beat_data;
    end
  end

  // Hold every error until reset
  wire chain_collision;

  assign chain_collision = chain_beat_valid_in && beat_valid;

  always @(posedge core_clk) begin
    if (!lane_rst_n) begin
      error <= 1'b0;
    end else if (control_error || drain_error || rw_overflow || ingress_overflow || chain_collision) begin
      error <= 1'b1;
    end
  end

endmodule
