// Refill reads and delivery
module niu_engine_refill #(
  parameter STAGING_BANKS = 4,
  parameter AR_DEPTH      = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         ar_push,
  input  wire [5:0]   push_ring,
  input  wire [33:0]  block_address,
  output wire [3:0]   ar_count,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [5:0]   axi_arid,
  output wire [39:0]  axi_araddr,

  input  wire         axi_rvalid,
  output reg          axi_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]   axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  input  wire         store,
  input  wire         arrive_next,

  output wire         r_write,
  output wire [6:0]   r_write_entry,
  output wire [255:0] r_write_data,

  output wire         refill_read_request,
  output wire [6:0]   refill_read_entry,
  input  wire         refill_read_grant,
  input  wire [255:0] buffer_read_data,

  output wire         complete_valid,
  output wire [5:0]   complete_ring,
  input  wire         complete_ready,

  output reg          refill_beat_valid,
  output reg  [5:0]   refill_beat_ring,
  output reg  [255:0] refill_beat_data,

  output wire         read_error_valid,
  output wire [5:0]   read_error_ring,
  output reg          status_read_error
);

  // Allocate the lane's next block slot and queue the read
  // Lane n owns slots 16n to 16n+11, and the slot number is the ARID. A lane keeps at most 12 refills
  // outstanding, so its slots cannot run out.
  localparam [3:0] LANE_SLOTS = 4'd12;

  reg  [3:0]   allocate_pointer [0:3];
  reg  [255:0] slot_queue;
  wire [1:0]   push_lane;
  wire [5:0]   push_slot;
  wire         ar_head_valid;
  wire [39:0]  ar_head;
  integer      lane;
  integer      slot;

  assign push_lane = push_ring[5:4];
  assign push_slot = {push_lane, allocate_pointer[push_lane]};

  niu_engine_queue #(
    .WIDTH         (40),
    .DEPTH         (AR_DEPTH),
    .COUNT_WIDTH   (4),
    .DELAYED_COUNT (1)
  ) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ar_push),
    .push_data  ({push_slot, block_address}),
    .pop        (ar_head_valid & axi_arready),
    .head_valid (ar_head_valid),
    .head_data  (ar_head),
    .count      (ar_count)
  );

  assign axi_arvalid = ar_head_valid;
  assign axi_arid    = ar_head[39:34];
  assign axi_araddr  = {ar_head[33:0], 6'd0};

  // Store the ring per slot
  // Write each slot through a constant slice. Yosys writes a variable
  // part-select store back as a select at a negative offset, and the
  // simulator of the testbench then reads it without the offset.
  always @(posedge clk) begin
    for (slot = 0; slot < 64; slot = slot + 1) begin
      if (ar_push & (push_slot == slot[5:0]) & (slot[3:0] < LANE_SLOTS)) begin
        slot_queue[slot*4 +: 4] <= push_ring[3:0];
      end
    end
  end

  // Capture R beats at the pin and park one behind a stored drain beat
  // A drain beat that goes straight to W leaves the buffer write port free, so R beats are taken
  // in every cycle. A captured beat that meets a stored drain beat waits in the hold register, and
  // rready drops only when both registers may be full at a drain arrival.
  reg          r_valid;
  reg  [5:0]   r_slot;
  reg          r_last;
  reg          r_error;
  reg  [255:0] r_data;
  reg          hold_valid;
  reg  [5:0]   hold_slot;
  reg          hold_last;
  reg          hold_error;
  reg  [255:0] hold_data;
  wire         r_take;
  wire         port_free;
  wire         write_hold;
  wire         write_capture;
  wire         stuck;
  wire         park;
  wire         hold_next;
  wire         capture_next;
  wire         r_clk;
  wire         hold_clk;

  assign r_take        = axi_rvalid & axi_rready;
  assign port_free     = ~store;
  assign write_hold    = hold_valid & port_free;
  assign write_capture = r_valid & port_free & ~hold_valid;
  assign stuck         = hold_valid & r_valid & ~port_free;
  assign park          = r_valid & ~stuck & ~write_capture;
  assign hold_next     = (hold_valid & ~write_hold) | park;
  assign capture_next  = r_take | stuck;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rready        <= 1'b0;
      r_valid           <= 1'b0;
      hold_valid        <= 1'b0;
      status_read_error <= 1'b0;
    end else begin
      axi_rready        <= ~(hold_next & capture_next & arrive_next);
      r_valid           <= capture_next;
      hold_valid        <= hold_next;
      status_read_error <= read_error_valid;
    end
  end

  niu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_slot  <= axi_rid;
    r_last  <= axi_rlast;
    r_error <= (axi_rresp != 2'b00);
    r_data  <= axi_rdata;
  end

  niu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_slot  <= r_slot;
    hold_last  <= r_last;
    hold_error <= r_error;
    hold_data  <= r_data;
  end

  // Write each beat at its entry, the parked one first
  // Beats of one burst return in order and rlast marks the second entry of the slot.
  wire [5:0] write_slot;
  wire       write_error;

  assign r_write       = write_hold | write_capture;
  assign write_slot    = write_hold ? hold_slot : r_slot;
  assign write_error   = write_hold ? hold_error : r_error;
  assign r_write_entry = {write_slot, write_hold ? hold_last : r_last};
  assign r_write_data  = write_hold ? hold_data : r_data;

  assign read_error_valid = r_write & write_error;
  assign read_error_ring  = {write_slot[5:4], slot_queue[write_slot*4 +: 4]};

  // Offer each lane's oldest beat in allocation order
  // Order is kept within a lane only. A lane takes at most one beat in two cycles, or in four with fewer banks.
  reg  [127:0] arrived;
  reg  [3:0]  deliver_pointer [0:3];
  reg  [3:0]  deliver_beat;
  reg  [1:0]  round_robin;
  reg  [6:0]  lane_entry [0:3];
  reg  [3:0]  lane_ready;
  wire [3:0]  lane_open;
  reg         offer_valid;
  reg  [1:0]  offer_lane;
  reg  [6:0]  offer_entry;
  reg         offer_last;
  reg  [5:0]  offer_ring;

  integer candidate;

  // Skip the lane of the waiting offer
  // The offer can be granted in this cycle, so a second beat of its lane
  // would otherwise be read in the next one. A beat being written in this
  // cycle can already be picked, because the offer reads it a cycle later.
  always @(*) begin
    for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
      lane_entry[candidate] = {candidate[1:0], deliver_pointer[candidate], deliver_beat[candidate]};
      lane_ready[candidate] = (arrived[lane_entry[candidate]] | (r_write & (r_write_entry == lane_entry[candidate])))
                            & ~(offer_valid & (offer_lane == candidate[1:0]))
                            & (~deliver_beat[candidate] | complete_ready)
                            & lane_open[candidate];
    end
  end

  // Keep a lane with fewer banks closed for two cycles after each of its beats is read
  // Its refill writer owns a bank in only B of every 4 cycles and holds two beats. A pick waits a cycle
  // in the offer register at the least, so reads of one lane's beats are then 4 cycles apart. A lane of
  // three banks is paced by ring instead, as below.
  genvar spaced;

  generate
    if (STAGING_BANKS == 2) begin : spacing
      reg [1:0] lane_wait [0:3];
      integer   waiting;

      always @(posedge clk) begin
        if (!rst_n) begin
          for (waiting = 0; waiting < 4; waiting = waiting + 1) begin
            lane_wait[waiting] <= 2'd0;
          end
        end else begin
          for (waiting = 0; waiting < 4; waiting = waiting + 1) begin
            if (refill_read_grant & (offer_lane == waiting[1:0])) begin
              lane_wait[waiting] <= 2'd2;
            end else if (lane_wait[waiting] != 2'd0) begin
              lane_wait[waiting] <= lane_wait[waiting] - 2'd1;
            end
          end
        end
      end

      for (spaced = 0; spaced < 4; spaced = spaced + 1) begin : open
        assign lane_open[spaced] = (lane_wait[spaced] == 2'd0);
      end
    end else if (STAGING_BANKS == 3) begin : ring_spacing
      // Open a three-bank lane for up to 3 beats in any 8 cycles
      // The lane requests its refill blocks in bank order, each starting in the bank after the one before, as
      // consecutive blocks of one queue do, and its writer takes their flits at 3 in 4 cycles. Its beats may
      // therefore be read 2 cycles apart, whatever their rings. A block out of that order is requested only
      // once every beat before it has reached the lane. A pick is read a cycle later at the earliest, so the
      // pick looks at the grants of the last 6 cycles, at most 2 of them.
      for (spaced = 0; spaced < 4; spaced = spaced + 1) begin : lane_pace
        reg  [5:0] granted;
        wire       grant_here;
        wire [2:0] recent;

        assign grant_here = refill_read_grant & (offer_lane == spaced);
        assign recent     = {2'd0, granted[0]} + {2'd0, granted[1]} + {2'd0, granted[2]} +
                            {2'd0, granted[3]} + {2'd0, granted[4]} + {2'd0, granted[5]};

        always @(posedge clk) begin
          if (!rst_n) begin
            granted <= 6'd0;
          end else begin
            granted <= {granted[4:0], grant_here};
          end
        end

        assign lane_open[spaced] = recent <= 3'd2;
      end
    end else begin : every_other
      assign lane_open = 4'b1111;
    end
  endgenerate

  // Pick round robin
  reg  [3:0] ready_rotated;
  reg  [1:0] pick_offset;
  wire [1:0] pick;
  wire [5:0] pick_slot;
  wire       pick_valid;
  wire       offer_load;
  wire       pick_take;

  always @(*) begin
    case (round_robin)
      2'd0:    ready_rotated = lane_ready;
      2'd1:    ready_rotated = {lane_ready[0], lane_ready[3:1]};
      2'd2:    ready_rotated = {lane_ready[1:0], lane_ready[3:2]};
      default: ready_rotated = {lane_ready[2:0], lane_ready[3]};
    endcase
  end

  always @(*) begin
    casez (ready_rotated)
      4'b???1: pick_offset = 2'd0;
      4'b??10: pick_offset = 2'd1;
      4'b?100: pick_offset = 2'd2;
      default: pick_offset = 2'd3;
    endcase
  end

  assign pick       = round_robin + pick_offset;
  assign pick_slot  = {pick, deliver_pointer[pick]};
  assign pick_valid = |lane_ready;
  assign offer_load = ~offer_valid | refill_read_grant;
  assign pick_take  = offer_load & pick_valid;

  // Hold the pick in the offer register
  // The buffer read port sees only this register, so the pick never reaches
  // the macro address. The pick is committed when it enters the offer.
  always @(posedge clk) begin
    if (pick_take) begin
      offer_lane  <= pick;
      offer_entry <= lane_entry[pick];
      offer_last  <= deliver_beat[pick];
      offer_ring  <= {pick, slot_queue[pick_slot*4 +: 4]};
    end
  end

  assign refill_read_request = offer_valid;
  assign refill_read_entry   = offer_entry;
  assign complete_valid      = refill_read_grant & offer_last;
  assign complete_ring       = offer_ring;

  // Step the pointers
  wire [127:0] arrive_select;
  wire [127:0] leave_select;
  wire [3:0]  lane_select;

  assign arrive_select = r_write ? (128'd1 << r_write_entry) : 128'd0;
  assign leave_select  = pick_take ? (128'd1 << lane_entry[pick]) : 128'd0;

  // Keep arrival flags only for the entries of real slots
  wire [127:0] slot_entries;

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : slot_entry
      assign slot_entries[entry] = (entry % 32) < 2 * LANE_SLOTS;
    end
  endgenerate
  assign lane_select   = {3'd0, pick_take} << pick;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrived      <= 128'd0;
      deliver_beat <= 4'd0;
      offer_valid  <= 1'b0;
      round_robin  <= 2'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        allocate_pointer[lane] <= 4'd0;
        deliver_pointer[lane]  <= 4'd0;
      end
    end else begin
      arrived <= (arrived | arrive_select) & ~leave_select & slot_entries;
      if (offer_load) begin
        offer_valid <= pick_valid;
      end
      if (pick_take) begin
        round_robin <= pick + 2'd1;
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (ar_push & (push_lane == lane[1:0])) begin
          allocate_pointer[lane] <= (allocate_pointer[lane] == LANE_SLOTS - 4'd1) ? 4'd0 : allocate_pointer[lane] + 4'd1;
        end
        if (lane_select[lane]) begin
          deliver_beat[lane] <= ~deliver_beat[lane];
          if (deliver_beat[lane]) begin
            deliver_pointer[lane] <= (deliver_pointer[lane] == LANE_SLOTS - 4'd1) ? 4'd0 : deliver_pointer[lane] + 4'd1;
          end
        end
      end
    end
  end

  // Register the beat onto the refill bus
  reg       read_valid;
  reg [5:0] read_ring;
  wire      beat_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      refill_beat_valid <= 1'b0;
    end else begin
      read_valid        <= refill_read_grant;
      refill_beat_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (refill_read_grant) begin
      read_ring <= offer_ring;
    end
  end

  niu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    refill_beat_ring <= read_ring;
    refill_beat_data <= buffer_read_data;
  end

endmodule
