// Lane spill control
module niu_lane_control #(
  parameter STAGING_BANKS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   lane_id,
  input  wire [1:0]   phase,

  input  wire         dec_valid,
  input  wire [3:0]   dec_queue,
  output wire         dec_take,
  output wire         dec_bypass,

  input  wire         eq_room,
  input  wire         eq_empty,
  input  wire         eq_backlog,
  input  wire         eq_out_valid,
  input  wire [3:0]   eq_out_queue,
  output wire         eq_write,

  input  wire         credit_valid,
  input  wire [3:0]   credit_queue,

  input  wire         sw_room,
  input  wire [3:0]   sw_valid,
  input  wire [15:0]  sw_queue,
  input  wire [19:0]  sw_slot,
  input  wire [3:0]   sw_write,
  output wire         sw_alloc,
  output wire [4:0]   sw_alloc_slot,
  output wire [1:0]   sw_alloc_bank,
  output wire [7:0]   sw_alloc_word,

  input  wire [3:0]   rw_valid,
  input  wire [11:0]  rw_tag,
  output wire         rw_alloc,
  output wire [2:0]   rw_alloc_tag,
  output wire [2:0]   rw_land_tag,
  output wire [1:0]   rw_bank_low,
  output wire [1:0]   rw_bank_high,
  output wire [7:0]   rw_word_low,
  output wire [7:0]   rw_word_high,

  input  wire         refill_beat_valid,
  input  wire [5:0]   refill_beat_ring,
  input  wire         refill_msg_valid,
  input  wire [1:0]   refill_msg_kind,
  input  wire [5:0]   refill_msg_ring,

  output reg          rr_valid,
  output reg  [1:0]   rr_bank,
  output reg  [7:0]   rr_word,
  output reg          rr_done,
  output reg  [1:0]   rr_done_bank,
  output reg  [3:0]   rr_done_queue,

  input  wire         drain_accept,
  input  wire         drain_room,
  input  wire         drain_reading,
  input  wire [3:0]   drain_reading_queue,
  input  wire         drain_read_done,
  output wire         drain_start,
  output wire [3:0]   drain_start_queue,
  output wire [7:0]   drain_start_bank,
  output wire [31:0]  drain_start_word,
  output wire         drain_go,

  input  wire         chain_req_busy,
  output reg          req_valid,
  output reg          req_kind,
  output reg  [3:0]   req_queue,

  output wire         error_event
);

  localparam       LEND         = 4 * STAGING_BANKS >= 8;
  localparam [2:0] BANK_COUNT   = STAGING_BANKS;
  localparam [6:0] REGION       = 8 * STAGING_BANKS;
  localparam [3:0] HOME_BLOCKS  = 2 * STAGING_BANKS;
  localparam [3:0] REFILL_LIMIT = 4'd12;
  localparam [4:0] HALF         = 4 * STAGING_BANKS;
  // Add a step below one region to a slot number
  function automatic [4:0] slot_add;
    input [4:0] slot;
    input [5:0] step;
    reg   [6:0] sum;
    begin
      sum = {2'b00, slot} + {1'b0, step};
      if (sum >= REGION) begin
        sum = sum - REGION;
      end
      slot_add = sum[4:0];
    end
  endfunction

  // Add a step to a tail slot, staying in the own half of T while the other half is lent
  function automatic [4:0] tail_add;
    input [4:0] slot;
    input [5:0] step;
    input       half;
    reg   [4:0] sum;
    begin
      sum      = slot_add(slot, step);
      tail_add = (STAGING_BANKS == 4) ? {half ? slot[4] : sum[4], sum[3:0]} : half ? sum - ((sum >= HALF) ? HALF : 5'd0) + ((slot >= HALF) ? HALF : 5'd0) : sum;
    end
  endfunction

  // Step a head slot, passing through the lent half of T only when the writer went there
  function automatic [5:0] head_step;
    input [5:0] slot;
    input       link;
    begin
      if (slot == REGION[5:0] - 6'd1) begin
        head_step = link ? 6'd32 : 6'd0;
      end else if (slot == 6'd31 + REGION[6:1]) begin
        head_step = 6'd0;
      end else begin
        head_step = slot + 6'd1;
      end
    end
  endfunction

  // Place a head slot in the region, as {tail, slot}
  function automatic [5:0] head_place;
    input [5:0] slot;
    input       kept;
    begin
      head_place = slot[5] ? ((STAGING_BANKS == 4) ? {1'b1, !kept, slot[3:0]} : {1'b1, (kept ? 5'd0 : HALF) + {1'b0, slot[3:0]}}) : {1'b0, slot[4:0]};
    end
  endfunction

  // Map a slot of a queue to its bank and word
  function automatic [1:0] bank_of;
    input [4:0] slot;
    input [3:0] queue;
    reg   [5:0] sum;
    reg   [5:0] remainder;
    begin
      sum       = {1'b0, slot} + {2'b00, queue};
      remainder = sum % {3'd0, BANK_COUNT};
      bank_of   = remainder[1:0];
    end
  endfunction

  function automatic [7:0] word_of;
    input [3:0] queue;
    input       tail;
    input [4:0] slot;
    reg   [4:0] row;
    begin
      row     = slot / {2'd0, BANK_COUNT};
      word_of = {queue, tail, row[2:0]};
    end
  endfunction

  // Pick round robin from a pointer
  function automatic [4:0] round_robin;
    input [15:0] request;
    input [3:0]  pointer;
    reg   [15:0] upper;
    integer      m;
    begin
      upper       = request & ~((16'd1 << pointer) - 16'd1);
      round_robin = 5'd0;
      for (m = 15; m >= 0; m = m - 1) begin
        if (request[m]) begin
          round_robin = {1'b1, m[3:0]};
        end
      end
      for (m = 15; m >= 0; m = m - 1) begin
        if (upper[m]) begin
          round_robin = {1'b1, m[3:0]};
        end
      end
    end
  endfunction

  // Grant round robin from a pointer, one-hot
  function automatic [15:0] round_robin_grant;
    input [15:0] request;
    input [3:0]  pointer;
    reg   [15:0] upper;
    reg   [15:0] pool;
    begin
      upper             = request & ~((16'd1 << pointer) - 16'd1);
      pool              = (upper != 16'd0) ? upper : request;
      round_robin_grant = pool & (~pool + 16'd1);
    end
  endfunction

  genvar q;
  genvar e;

  // Per-queue flags and fields
  wire [15:0] spilled_zero;
  wire [15:0] spilled_one;
  wire [15:0] credit_nonzero;
  wire [15:0] tail_room;
  wire [15:0] requested_nonzero;
  wire [15:0] gone_nonzero;
  wire [15:0] hold_clear;
  wire [15:0] drain_candidate;
  wire [15:0] refill_candidate;
  wire [15:0] head_fits;
  wire [79:0] tail_read_all;
  wire [79:0] tail_write_all;
  wire [95:0] tail_count_all;
  wire [63:0] requested_all;
  wire [95:0] refill_place_all;
  wire [15:0] tail_half_all;
  wire [31:0] write_bank_all;
  wire [15:0] in_drain;

  // Per-queue events
  wire [15:0] ev_spill;
  wire [15:0] ev_direct;
  wire [15:0] ev_direct_done;
  wire [15:0] ev_reinject_done;
  wire [15:0] ev_credit;
  wire [15:0] ev_pick_head;
  wire [15:0] ev_pick_tail;
  wire [15:0] ev_claim;
  wire [15:0] ev_go;
  wire [15:0] ev_retry;
  wire [15:0] ev_commit;
  wire [15:0] ev_free;
  wire [15:0] ev_refill_request;
  wire [15:0] ev_land;

  // Spill decision
  wire spilled_clear;
  wire go_direct;
  wire go_spill;

  // A reinjection completing in this cycle clears the last spilled flit of the queue for the decision.
  assign spilled_clear = spilled_zero[dec_queue] ||
                         (spilled_one[dec_queue] && rr_done && (rr_done_queue == dec_queue));
  assign go_direct     = dec_valid && spilled_clear && credit_nonzero[dec_queue] && eq_room;
  assign go_spill      = dec_valid && !go_direct && tail_room[dec_queue] && sw_room;
  assign dec_take      = go_direct || go_spill;
  assign dec_bypass    = go_direct && eq_empty && !rr_done;
  assign eq_write      = go_direct && !dec_bypass;

  // Assign the next tail slot in arrival order
  assign sw_alloc      = go_spill;
  assign sw_alloc_slot = tail_write_all[dec_queue*5 +: 5];
  assign sw_alloc_bank = write_bank_all[dec_queue*2 +: 2];
  assign sw_alloc_word = (STAGING_BANKS < 4) ? borrow.alloc_word : word_of(dec_queue, 1'b1, sw_alloc_slot);

  assign ev_spill         = go_spill ? (16'd1 << dec_queue) : 16'd0;
  assign ev_direct        = go_direct ? (16'd1 << dec_queue) : 16'd0;
  assign ev_direct_done   = (eq_out_valid ? (16'd1 << eq_out_queue) : 16'd0) |
                            (dec_bypass ? (16'd1 << dec_queue) : 16'd0);
  assign ev_reinject_done = rr_done ? (16'd1 << rr_done_queue) : 16'd0;
  assign ev_credit        = credit_valid ? (16'd1 << credit_queue) : 16'd0;

  // Decode engine messages
  wire       msg_here;
  wire [3:0] msg_queue;
  wire       msg_go;
  wire       msg_retry;
  wire       msg_commit;
  wire       msg_bad;

  assign msg_here   = refill_msg_valid && (refill_msg_ring[5:4] == lane_id);
  assign msg_queue  = refill_msg_ring[3:0];
  assign msg_go     = msg_here && (refill_msg_kind == 2'd0) && requested_nonzero[msg_queue];
  assign msg_retry  = msg_here && (refill_msg_kind == 2'd1) && requested_nonzero[msg_queue];
  assign msg_commit = msg_here && (refill_msg_kind == 2'd2) && gone_nonzero[msg_queue];
  assign msg_bad    = msg_here && !msg_go && !msg_retry && !msg_commit;

  assign ev_go     = msg_go ? (16'd1 << msg_queue) : 16'd0;
  assign ev_retry  = msg_retry ? (16'd1 << msg_queue) : 16'd0;
  assign ev_commit = msg_commit ? (16'd1 << msg_queue) : 16'd0;

  assign drain_go = msg_go;

  // Hold retried queues for two ticks of 64 cycles
  reg  [5:0] epoch;
  wire       epoch_tick;

  assign epoch_tick = epoch == 6'd63;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 6'd0;
    end else begin
      epoch <= epoch + 6'd1;
    end
  end

  // Nominate a queue for drain
  // The nominee is checked a cycle after nomination and requested a cycle after the check passes. This
  // keeps the 16-way selects off the request path.
  reg         nominee_valid;
  reg  [3:0]  nominee;
  reg         nominee_ready;
  reg  [15:0] drain_ready;
  reg  [3:0]  drain_pointer;
  reg  [3:0]  drain_outstanding;
  wire        drain_limit_ok;
  wire [4:0]  drain_choice;
  wire        nominate;
  wire [5:0]  nominee_count;
  wire [5:0]  nominee_claimed;
  wire [4:0]  nominee_block;
  wire [3:0]  nominee_pending;
  wire [5:0]  nominee_least;
  wire        nominee_half;
  wire        nominee_check;
  wire        nominee_retry;
  wire        nominee_ok;
  wire        nominee_issued;

  assign drain_limit_ok = drain_outstanding != 4'd8;
  assign drain_choice   = round_robin((STAGING_BANKS == 3) ? (drain_ready & pair.drain_fit) : drain_ready, drain_pointer);

  // Check the nominee against the spill writer, so no flit of its block is still pending
  assign nominee_count   = tail_count_all[nominee*6 +: 6];
  assign nominee_claimed = (STAGING_BANKS < 4) ? pair.claimed_all[nominee*6 +: 6] : {requested_all[nominee*4 +: 4], 2'b00} + {3'd0, in_drain[nominee], 2'b00};
  assign nominee_half    = tail_half_all[nominee];
  assign nominee_block   = tail_add(tail_read_all[nominee*5 +: 5], nominee_claimed, nominee_half);

  generate
    for (e = 0; e < 4; e = e + 1) begin : nominee_check_entry
      wire [4:0] slot;
      wire [5:0] distance_full;
      wire [4:0] distance_half;
      wire [5:0] distance;

      assign slot          = sw_slot[e*5 +: 5];
      assign distance_full = (slot >= nominee_block) ? ({1'b0, slot} - {1'b0, nominee_block}) :
                                                       ({1'b0, slot} + REGION[5:0] - {1'b0, nominee_block});
      assign distance_half = slot - nominee_block;
      assign distance      = (STAGING_BANKS == 4) ? (nominee_half ? {2'b00, distance_half[3:0]} : distance_full) : nominee_half ? {1'b0, (slot >= nominee_block) ? distance_half : distance_half + HALF} : distance_full;
      assign nominee_pending[e] = sw_valid[e] && (sw_queue[e*4 +: 4] == nominee) && (distance < 6'd4);
    end
  endgenerate

  // Ask for four more flits when a block of the nominee is freed in this cycle
  assign nominee_least = ev_free[nominee] ? 6'd12 : 6'd8;
  assign nominee_check = hold_clear[nominee] && !ev_retry[nominee] &&
                         (nominee_count >= nominee_least) && (nominee_count >= nominee_claimed + 6'd4) &&
                         ((STAGING_BANKS == 3) ? (borrow.nominee_clear && pair.nominee_fit) : (STAGING_BANKS == 2) ? borrow.nominee_clear : (nominee_pending == 4'd0));

  // Hold back on any retry for the nominee, whether or not it is expected
  assign nominee_retry = msg_here && (refill_msg_kind == 2'd1) && (msg_queue == nominee);
  assign nominee_ok    = nominee_valid && nominee_ready && drain_limit_ok && !nominee_retry;

  // Share the request register between drain and refill
  reg         request_turn;
  reg  [3:0]  refill_pointer;
  reg         refill_pick_valid;
  reg  [3:0]  refill_pick;
  reg  [15:0] refill_pick_hot;
  reg  [3:0]  refill_alloc;
  reg  [3:0]  refill_arrive;
  reg  [3:0]  refill_land;
  wire [3:0]  refill_outstanding;
  wire        refill_room;
  wire        refill_fits;
  wire [4:0]  refill_choice;
  wire        refill_want;
  wire [3:0]  refill_queue;
  wire        drain_want;
  wire [3:0]  drain_queue;
  wire        request_free;
  wire        drain_issue;
  wire        refill_issue;

  // Pick the refill queue a cycle ahead, skipping the cycle of an issue
  // The pick may still lack one slot of H room, which a reinjection in the same cycle can free. The room
  // is checked again on the picked queue alone, and a picked queue that does not fit passes the turn on,
  // so a queue whose core takes nothing never holds back the other queues of the lane.
  assign refill_outstanding = refill_alloc - refill_land;
  assign refill_room        = refill_outstanding < REFILL_LIMIT;
  assign refill_choice      = round_robin((STAGING_BANKS == 3) ? (refill_candidate & pair.refill_fit) : refill_candidate, refill_pointer);
  assign refill_fits        = |(refill_pick_hot & head_fits);
  assign refill_want        = refill_pick_valid && refill_room && refill_fits;
  assign refill_queue       = refill_pick;

  assign drain_want   = nominee_ok;
  assign drain_queue  = nominee;
  assign request_free = !req_valid || !chain_req_busy;
  assign drain_issue  = drain_want && request_free && (request_turn || !refill_want);
  assign refill_issue = refill_want && request_free && !drain_issue;

  assign nominee_issued = drain_issue;
  assign nominate       = drain_choice[4] && drain_limit_ok && (!nominee_valid || nominee_issued);

  assign ev_claim          = drain_issue ? (16'd1 << nominee) : 16'd0;
  assign ev_refill_request = refill_issue ? refill_pick_hot : 16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      nominee_valid     <= 1'b0;
      nominee_ready     <= 1'b0;
      nominee           <= 4'd0;
      drain_ready       <= 16'd0;
      drain_pointer     <= 4'd0;
      refill_pointer    <= 4'd0;
      refill_pick_valid <= 1'b0;
      refill_pick       <= 4'd0;
      refill_pick_hot   <= 16'd0;
      drain_outstanding <= 4'd0;
      request_turn      <= 1'b0;
      req_valid         <= 1'b0;
      req_kind          <= 1'b0;
      req_queue         <= 4'd0;
    end else begin
      drain_ready <= drain_candidate & ~ev_claim;

      if (nominate) begin
        nominee_valid <= 1'b1;
        nominee       <= drain_choice[3:0];
        drain_pointer <= drain_choice[3:0] + 4'd1;
      end else if (nominee_valid && (nominee_issued || !nominee_check)) begin
        nominee_valid <= 1'b0;
      end
      nominee_ready <= nominee_valid && nominee_check && !nominee_issued;

      drain_outstanding <= drain_outstanding + {3'd0, drain_issue} - {3'd0, msg_go || msg_retry};

      if (drain_issue) begin
        request_turn <= 1'b0;
      end else if (refill_issue) begin
        request_turn <= 1'b1;
      end

      refill_pick_valid <= refill_choice[4] && !refill_issue;
      refill_pick       <= refill_choice[3:0];
      refill_pick_hot   <= refill_choice[4] ? (16'd1 << refill_choice[3:0]) : 16'd0;
      if (refill_issue || (refill_pick_valid && !refill_fits)) begin
        refill_pointer <= refill_queue + 4'd1;
      end

      if (drain_issue || refill_issue) begin
        req_valid <= 1'b1;
        req_kind  <= refill_issue;
        req_queue <= refill_issue ? refill_queue : drain_queue;
      end else if (!chain_req_busy) begin
        req_valid <= 1'b0;
      end
    end
  end

  // Locate the block that the drain reader fetches
  wire [3:0] start_queue;
  wire [4:0] start_slot;
  wire       start_half;
  wire       go_start;

  assign go_start    = msg_go && drain_accept && drain_room;
  assign start_queue = msg_queue;
  assign start_half  = tail_half_all[start_queue];
  assign start_slot  = (STAGING_BANKS < 4) ? pair.start_slot : tail_add(tail_read_all[msg_queue*5 +: 5], {3'd0, in_drain[msg_queue], 2'b00}, start_half);

  assign drain_start       = go_start;
  assign drain_start_queue = start_queue;

  generate
    for (e = 0; e < 4; e = e + 1) begin : start_flits
      localparam [5:0] OFFSET = e;
      wire       [4:0] slot;

      assign slot                       = tail_add(start_slot, OFFSET, start_half);
      assign drain_start_bank[e*2 +: 2] = bank_of(slot, start_queue);
      assign drain_start_word[e*8 +: 8] = (STAGING_BANKS < 4) ? borrow.start_word[e*8 +: 8] : word_of(start_queue, 1'b1, slot);
    end
  endgenerate

  // Free tail space once the block is read
  assign ev_free  = (STAGING_BANKS < 4) ? pair.free : drain_read_done ? (16'd1 << drain_reading_queue) : 16'd0;
  assign in_drain = (STAGING_BANKS < 4) ? pair.in_reader : drain_reading ? (16'd1 << drain_reading_queue) : 16'd0;

  // Outstanding refills, in request order
  reg  [3:0] fifo_queue [0:15];
  reg  [5:0] fifo_slot [0:15];
  reg        beat_half;
  reg        beat_previous;
  wire       beat_here;
  wire       beat_expected;
  wire       beat_accept;
  wire       beat_bad;
  wire [3:0] arrive_queue;
  wire [5:0] beat_slot;
  wire [5:0] beat_slot_high;
  wire [5:0] refill_slot;
  wire [3:0] land_hit;
  wire       land_now;
  wire [3:0] land_queue;

  assign refill_slot = refill_place_all[refill_queue*6 +: 6];

  assign beat_here      = refill_beat_valid && (refill_beat_ring[5:4] == lane_id);
  assign arrive_queue   = fifo_queue[refill_arrive];
  assign beat_expected  = (refill_arrive != refill_alloc) && (refill_beat_ring[3:0] == arrive_queue);
  assign beat_accept    = beat_here && beat_expected && !beat_previous;
  assign beat_bad       = beat_here && !beat_accept;
  assign beat_slot      = {fifo_slot[refill_arrive][5:2], beat_half, 1'b0};
  assign beat_slot_high = {fifo_slot[refill_arrive][5:2], beat_half, 1'b1};

  assign rw_alloc     = beat_accept;
  assign rw_alloc_tag = (STAGING_BANKS == 4) ? refill_arrive[2:0] : {refill_arrive[1:0], beat_half};
  assign rw_land_tag  = (STAGING_BANKS == 4) ? refill_land[2:0] : {refill_land[1:0], early.first_landed};
  assign rw_bank_low  = bank_of(beat_slot[4:0], arrive_queue);
  assign rw_bank_high = bank_of(beat_slot_high[4:0], arrive_queue);
  assign rw_word_low  = (STAGING_BANKS < 4) ? borrow.beat_word_low : word_of(arrive_queue, beat_slot[5], beat_slot[4:0]);
  assign rw_word_high = (STAGING_BANKS < 4) ? borrow.beat_word_high : word_of(arrive_queue, beat_slot_high[5], beat_slot_high[4:0]);

  // Land a block once both beats are in and the refill writer holds none of its flits
  generate
    for (e = 0; e < 4; e = e + 1) begin : land_check
      assign land_hit[e] = rw_valid[e] && ((STAGING_BANKS == 4) ? (rw_tag[e*3 +: 3] == refill_land[2:0]) : (rw_tag[e*3+1 +: 2] == refill_land[1:0]));
    end
  endgenerate

  assign land_now   = (refill_land != refill_arrive) && (land_hit == 4'd0);
  assign land_queue = fifo_queue[refill_land];
  assign ev_land    = land_now ? (16'd1 << land_queue) : 16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_alloc  <= 4'd0;
      refill_arrive <= 4'd0;
      refill_land   <= 4'd0;
      beat_half     <= 1'b0;
      beat_previous <= 1'b0;
    end else begin
      beat_previous <= beat_here;
      if (refill_issue) begin
        refill_alloc <= refill_alloc + 4'd1;
      end
      if (beat_accept) begin
        beat_half <= !beat_half;
        if (beat_half) begin
          refill_arrive <= refill_arrive + 4'd1;
        end
      end
      if (land_now) begin
        refill_land <= refill_land + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (refill_issue) begin
      fifo_queue[refill_alloc] <= refill_queue;
      fifo_slot[refill_alloc]  <= refill_slot;
    end
  end

  // Reinjection sequencer, alternating with the direct path when both have a flit
  // Readiness is registered a cycle ahead per queue to keep the pick on flops.
  reg         turn_reinject;
  reg  [3:0]  reinject_pointer;
  reg  [15:0] reinject_ready;
  reg  [15:0] reinject_head;
  reg  [3:0]  rr_queue;
  wire [15:0] reinject_next;
  wire [15:0] reinject_next_head;
  wire [15:0] reinject_grant;
  wire [95:0] reinject_place_all;
  wire        pick;
  reg  [3:0]  pick_queue;
  reg  [5:0]  pick_place;
  wire [1:0]  phase_next;
  integer     n;

  assign phase_next     = phase + 2'd1;
  assign reinject_grant = round_robin_grant(reinject_ready, reinject_pointer);
  assign pick           = (reinject_ready != 16'd0) && (turn_reinject || !eq_backlog);
  assign ev_pick_head   = pick ? (reinject_grant & reinject_head) : 16'd0;
  assign ev_pick_tail   = pick ? (reinject_grant & ~reinject_head) : 16'd0;

  always @(*) begin
    pick_queue = 4'd0;
    pick_place = 6'd0;
    for (n = 0; n < 16; n = n + 1) begin
      pick_queue = pick_queue | ({4{reinject_grant[n]}} & n[3:0]);
      pick_place = pick_place | ({6{reinject_grant[n]}} & reinject_place_all[n*6 +: 6]);
    end
  end

  // The reader owns bank (3 + t + 1) mod 4 in the cycle after the pick, which is the current phase.
  always @(posedge clk) begin
    if (!rst_n) begin
      turn_reinject    <= 1'b1;
      reinject_pointer <= 4'd0;
      reinject_ready   <= 16'd0;
      reinject_head    <= 16'd0;
      rr_valid         <= 1'b0;
      rr_done          <= 1'b0;
    end else begin
      if (pick) begin
        turn_reinject    <= 1'b0;
        reinject_pointer <= pick_queue + 4'd1;
      end else if (eq_backlog) begin
        turn_reinject <= 1'b1;
      end
      reinject_ready <= reinject_next;
      reinject_head  <= reinject_next_head;
      rr_valid       <= pick;
      rr_done        <= rr_valid;
    end
  end

  always @(posedge clk) begin
    rr_bank       <= phase;
    rr_word       <= (STAGING_BANKS < 4) ? borrow.pick_word : word_of(pick_queue, pick_place[5], pick_place[4:0]);
    rr_queue      <= pick_queue;
    rr_done_bank  <= rr_bank;
    rr_done_queue <= rr_queue;
  end

  // Mark the nominee of the next cycle
  wire [15:0] nominee_next_hit;

  assign nominee_next_hit = (nominee_valid ? (16'd1 << nominee) : 16'd0) |
                            (nominate ? (16'd1 << drain_choice[3:0]) : 16'd0);

  // Per-queue state
  generate
    for (q = 0; q < 16; q = q + 1) begin : queue_state
      reg  [17:0] spilled;
      reg  [6:0]  direct;
      reg  [6:0]  credit;
      reg  [4:0]  tail_read;
      reg  [4:0]  tail_write;
      reg  [5:0]  tail_count;
      reg  [3:0]  requested;
      reg  [15:0] gone;
      reg  [15:0] committed;
      reg  [5:0]  head_read;
      reg  [5:0]  head_reserved;
      reg  [5:0]  head_landed;
      reg  [3:0]  head_block;
      reg  [1:0]  head_laps;
      reg         tail_half;
      reg  [1:0]  hold;
      wire [17:0] spilled_more;
      wire [17:0] spilled_less;
      wire [5:0]  tail_step;
      wire [5:0]  tail_claimed;
      wire [6:0]  credit_kept;
      wire [6:0]  credit_taken;
      wire [6:0]  direct_new;
      wire [5:0]  tail_kept;
      wire [5:0]  tail_added;

      // Prepare every count step so the decision only selects one
      assign spilled_more = spilled + 18'd1;
      assign spilled_less = spilled - 18'd1;
      assign tail_step    = ev_pick_tail[q] ? 6'd1 : (ev_free[q] ? 6'd4 : 6'd0);

      // Lend one half of T to H while T is quiet and the queue reinjects from memory
      // T keeps the half that holds its flits and works as a ring of 4B slots there. It takes the lent
      // half back once it fills again, after H has left the lent half and while its flits sit clear of
      // the end of the own half, so its pointers need no change. The pointers move in the new mode in
      // the cycle of a change.
      wire       tail_busy;
      wire       tail_clear;
      wire       lend_start;
      wire       lend_end;
      wire       half_next;

      assign tail_busy   = tail_count >= {1'b0, REGION[6:2]};
      assign tail_clear  = (STAGING_BANKS == 4) ? (({2'b00, tail_read[3:0]} + tail_count) < 6'd16) : (({1'b0, tail_read - ((tail_read >= HALF) ? HALF : 5'd0)} + tail_count) < {1'b0, HALF});
      assign lend_start  = LEND && ((STAGING_BANKS < 4) ? !borrow.tail_wide[q] : 1'b1) && !tail_half && tail_clear && (committed != 16'd0) && (credit != 7'd0) &&
                           (tail_count < {1'b0, REGION[6:2]}) && (requested == 4'd0) && !in_drain[q];
      assign lend_end    = tail_half && tail_clear && tail_busy && (head_laps == 2'd0);
      assign half_next   = lend_start || (tail_half && !lend_end);

      // Choose the next head block, entering the lent half only from the end of H
      // The count of laps through the lent half tells the reader at the end of H where the writer went.
      // A first lap starts only while the reader is short of the last slot of H, so it sees the count.
      wire       lend_open;
      wire       block_lent;
      wire [3:0] block_next;
      wire       head_free;
      wire       head_nearly;

      assign lend_open   = LEND && tail_half && !tail_busy &&
                           ((head_laps == 2'd0) ? ((head_reserved != 6'd0) && (head_read != REGION[5:0] - 6'd1)) :
                                                  ((head_laps == 2'd1) && (head_reserved <= REGION[5:0] + REGION[6:1] - 6'd4)));
      assign block_lent  = (head_block == HOME_BLOCKS) && lend_open;
      assign block_next  = ((head_block == HOME_BLOCKS) && !lend_open) ? ((STAGING_BANKS < 4) ? (borrow.wide_next[q] ? {1'b0, BANK_COUNT} : 4'd0) : 4'd0) : head_block;

      // Check that the next head block is free, in a ring of 48 slots while a lap through the lent half is open
      assign head_free   = block_lent ||
                           ((head_laps == 2'd0) && (head_reserved <= ((STAGING_BANKS < 4) ? (borrow.tail_wide[q] ? {1'b0, HALF} : REGION[5:0]) : REGION[5:0]) - 6'd4)) ||
                           ((head_laps != 2'd0) && (head_block != HOME_BLOCKS) && (head_reserved <= REGION[5:0] + REGION[6:1] - 6'd4));
      assign head_nearly = block_lent ||
                           ((head_laps == 2'd0) && (head_reserved <= ((STAGING_BANKS < 4) ? (borrow.tail_wide[q] ? {1'b0, HALF} : REGION[5:0]) : REGION[5:0]) - 6'd3)) ||
                           ((head_laps != 2'd0) && (head_block != HOME_BLOCKS) && (head_reserved <= REGION[5:0] + REGION[6:1] - 6'd3));

      assign refill_place_all[q*6 +: 6] = head_place((STAGING_BANKS == 4) ? {block_next, 2'b00} : (block_next < HOME_BLOCKS) ? {block_next, 2'b00} : 6'd32 + {block_next - HOME_BLOCKS, 2'b00}, (STAGING_BANKS == 4) ? tail_read[4] : tail_read >= HALF);

      assign credit_kept  = (ev_pick_head[q] || ev_pick_tail[q]) ? (ev_credit[q] ? credit : credit - 7'd1) :
                                                                   (ev_credit[q] ? credit + 7'd1 : credit);
      assign credit_taken = (ev_pick_head[q] || ev_pick_tail[q]) ? (ev_credit[q] ? credit - 7'd1 : credit - 7'd2) :
                                                                   (ev_credit[q] ? credit : credit - 7'd1);

      assign direct_new = (ev_direct[q] && !ev_direct_done[q]) ? direct + 7'd1 :
                          (!ev_direct[q] && ev_direct_done[q]) ? direct - 7'd1 : direct;

      assign tail_kept  = ev_pick_tail[q] ? tail_count - 6'd1 : (ev_free[q] ? tail_count - 6'd4 : tail_count);
      assign tail_added = ev_pick_tail[q] ? tail_count : (ev_free[q] ? tail_count - 6'd3 : tail_count + 6'd1);

      always @(posedge clk) begin
        if (!rst_n) begin
          spilled       <= 18'd0;
          direct        <= 7'd0;
          credit        <= 7'd0;
          tail_read     <= 5'd0;
          tail_write    <= 5'd0;
          tail_count    <= 6'd0;
          requested     <= 4'd0;
          gone          <= 16'd0;
          committed     <= 16'd0;
          head_read     <= 6'd0;
          head_reserved <= 6'd0;
          head_landed   <= 6'd0;
          head_block    <= 4'd0;
          head_laps     <= 2'd0;
          tail_half     <= 1'b0;
          hold          <= 2'd0;
        end else begin
          if (ev_spill[q] && !ev_reinject_done[q]) begin
            spilled <= spilled_more;
          end else if (!ev_spill[q] && ev_reinject_done[q]) begin
            spilled <= spilled_less;
          end

          direct <= direct_new;
          credit <= ev_direct[q] ? credit_taken : credit_kept;

          tail_read  <= (STAGING_BANKS < 4) ? borrow.read_next[q*5 +: 5] : tail_add(tail_read, tail_step, half_next);
          tail_count <= ev_spill[q] ? tail_added : tail_kept;
          tail_half  <= half_next;
          if ((STAGING_BANKS < 4) ? (ev_spill[q] || borrow.wide_end[q]) : ev_spill[q]) begin
            tail_write <= (STAGING_BANKS < 4) ? borrow.write_next[q*5 +: 5] : tail_add(tail_write, 6'd1, half_next);
          end

          requested <= requested + {3'd0, ev_claim[q]} - {3'd0, ev_go[q] || ev_retry[q]};
          gone      <= gone + {15'd0, ev_go[q]} - {15'd0, ev_commit[q]};
          committed <= committed + {15'd0, ev_commit[q]} - {15'd0, ev_refill_request[q]};

          if ((STAGING_BANKS < 4) ? (ev_pick_head[q] || borrow.wide_start[q]) : ev_pick_head[q]) begin
            head_read <= (STAGING_BANKS < 4) ? borrow.head_next[q*6 +: 6] : head_step(head_read, head_laps != 2'd0);
          end
          if ((STAGING_BANKS < 4) ? (ev_refill_request[q] || borrow.wide_start[q]) : ev_refill_request[q]) begin
            head_block <= ((STAGING_BANKS < 4) ? borrow.wide_start[q] : 1'b0) ? {1'b0, BANK_COUNT} : (block_next == HOME_BLOCKS + {1'b0, BANK_COUNT} - 4'd1) ? 4'd0 : block_next + 4'd1;
          end
          head_laps <= head_laps + {1'b0, ev_refill_request[q] && block_lent} -
                       {1'b0, ev_pick_head[q] && (head_read == 6'd31 + REGION[6:1])};
          head_reserved <= head_reserved + (ev_refill_request[q] ? 6'd4 : 6'd0) - {5'd0, ev_pick_head[q]};
          head_landed   <= head_landed + ((STAGING_BANKS == 4) ? (ev_land[q] ? 6'd4 : 6'd0) : early.land_step[q*6 +: 6]) - {5'd0, ev_pick_head[q]};

          if (ev_retry[q]) begin
            hold <= 2'd2;
          end else if (epoch_tick && (hold != 2'd0)) begin
            hold <= hold - 2'd1;
          end
        end
      end

      // Predict readiness for the next phase from this cycle's state and events
      // A retry, the end of a drain read and H running empty are seen a cycle late, which only delays a pick.
      // A direct flit is left out because it leaves the queue with no spilled flit to read.
      wire [5:0] head_after;
      wire [4:0] tail_after;
      wire       picked;
      wire       credit_next;
      wire       direct_next;
      wire       landed_next;
      wire       head_bank_next;
      wire       tail_bank_next;
      wire       count_next;
      wire [3:0] stay_hit;
      wire [3:0] after_hit;
      wire       pending_next;
      wire       tail_direct_next;
      wire       head_next;

      assign head_after = (STAGING_BANKS < 4) ? borrow.head_after[q*6 +: 6] : head_step(head_read, head_laps != 2'd0);
      assign tail_after = (STAGING_BANKS < 4) ? borrow.tail_after[q*5 +: 5] : tail_add(tail_read, 6'd1, tail_half);
      assign picked     = ev_pick_head[q] || ev_pick_tail[q];

      assign credit_next    = ev_credit[q] || (picked ? (credit > 7'd1) : (credit != 7'd0));
      assign direct_next    = (direct == 7'd0) || ((direct == 7'd1) && eq_out_valid && (eq_out_queue == q));
      assign landed_next    = ((STAGING_BANKS == 4) ? ev_land[q] : (early.land_step[q*6 +: 6] != 6'd0)) || (ev_pick_head[q] ? (head_landed > 6'd1) : (head_landed != 6'd0));
      assign head_bank_next = ev_pick_head[q] ? (bank_of(head_after[4:0], q) == phase_next) :
                                                (bank_of(head_read[4:0], q) == phase_next);
      assign tail_bank_next = ev_pick_tail[q] ? (bank_of(tail_after, q) == phase_next) :
                                                (bank_of(tail_read, q) == phase_next);
      assign count_next     = ev_pick_tail[q] ? (tail_count > 6'd1) : (tail_count != 6'd0);

      // Find whether the next tail flit still waits in the spill writer after this cycle
      for (e = 0; e < 4; e = e + 1) begin : pending
        wire entry_kept;

        assign entry_kept   = sw_valid[e] && !sw_write[e] && (sw_queue[e*4 +: 4] == q);
        assign stay_hit[e]  = entry_kept && (sw_slot[e*5 +: 5] == tail_read);
        assign after_hit[e] = entry_kept && (sw_slot[e*5 +: 5] == tail_after);
      end

      assign pending_next = ev_pick_tail[q] ? |after_hit : |stay_hit;

      // Read the tail directly only while nothing of the queue is in H, in flight or in memory.
      // A nominated queue is also skipped, so a direct read never takes a flit of the block being requested.
      assign tail_direct_next = (head_reserved == 6'd0) && !ev_refill_request[q] &&
                                (requested == 4'd0) && !ev_claim[q] && !in_drain[q] && !nominee_next_hit[q] &&
                                (gone == 16'd0) && (committed == 16'd0) && count_next && !pending_next;

      assign head_next             = credit_next && direct_next && landed_next && head_bank_next;
      assign reinject_next_head[q] = head_next;
      assign reinject_next[q]      = head_next || (credit_next && direct_next && tail_direct_next && tail_bank_next);

      assign reinject_place_all[q*6 +: 6] = reinject_head[q] ? head_place(head_read, (STAGING_BANKS == 4) ? tail_read[4] : tail_read >= HALF) : {1'b1, tail_read};

      assign spilled_zero[q]      = spilled == 18'd0;
      assign spilled_one[q]       = spilled == 18'd1;
      assign credit_nonzero[q]    = credit != 7'd0;
      assign tail_room[q]         = (STAGING_BANKS < 4) ? borrow.tail_room[q] : (tail_count != (tail_half ? REGION[6:1] : REGION[5:0]));
      assign requested_nonzero[q] = requested != 4'd0;
      assign gone_nonzero[q]      = gone != 16'd0;
      assign hold_clear[q]        = hold == 2'd0;

      // Drain once a full unrequested block sits behind at least one more block
      assign tail_claimed        = (STAGING_BANKS < 4) ? pair.claimed_all[q*6 +: 6] :
                                   {requested, 2'b00} + {3'd0, in_drain[q], 2'b00};
      assign drain_candidate[q]  = hold_clear[q] && (tail_count >= 6'd8) && (tail_count >= tail_claimed + 6'd4);
      assign refill_candidate[q] = (committed != 16'd0) && ((STAGING_BANKS == 3) ? (head_nearly || second_lap.nearly[q]) : head_nearly);
      assign head_fits[q]        = head_free;

      assign tail_read_all[q*5 +: 5]     = tail_read;
      assign tail_write_all[q*5 +: 5]    = tail_write;
      assign tail_count_all[q*6 +: 6]    = tail_count;
      assign requested_all[q*4 +: 4]     = requested;
      assign tail_half_all[q]            = tail_half;
      assign write_bank_all[q*2 +: 2]    = bank_of(tail_write, q);
    end
  endgenerate

  // Follow the blocks in the two-block reader of fewer banks
  // The reader reports its blocks in the order they were granted, so the front one frees T first. A queue
  // can have both blocks in the reader, which then claim 8 of its flits, and its next block starts 8 slots
  // past its read pointer. At four banks the names of this block are constants, and the selects above keep
  // the one-block rules.
  generate
    if (STAGING_BANKS < 4) begin : pair
      reg  [1:0]  job_valid;
      reg  [3:0]  front_queue;
      reg  [3:0]  back_queue;
      wire [15:0] front_hit;
      wire [15:0] back_hit;
      wire [15:0] in_reader;
      wire [15:0] both;
      wire [15:0] free;
      wire [95:0] claimed_all;
      wire [5:0]  start_step;
      wire [4:0]  start_slot;
      wire        shift;
      wire        to_front;
      wire        to_back;

      assign front_hit  = job_valid[0] ? (16'd1 << front_queue) : 16'd0;
      assign back_hit   = job_valid[1] ? (16'd1 << back_queue) : 16'd0;
      assign in_reader  = front_hit | back_hit;
      assign both       = front_hit & back_hit;
      assign free       = drain_read_done ? front_hit : 16'd0;
      assign start_step = {3'd0, in_reader[msg_queue], 2'b00} + {3'd0, both[msg_queue], 2'b00};

      for (q = 0; q < 16; q = q + 1) begin : claim
        assign claimed_all[q*6 +: 6] = {requested_all[q*4 +: 4], 2'b00} + {3'd0, in_reader[q], 2'b00} +
                                       {3'd0, both[q], 2'b00};
      end

      assign start_slot = tail_add(tail_read_all[msg_queue*5 +: 5], start_step, tail_half_all[msg_queue]);

      // Keep the queues of the blocks in grant order
      assign shift    = drain_read_done && job_valid[1];
      assign to_front = go_start && (!job_valid[0] || (drain_read_done && !job_valid[1]));
      assign to_back  = go_start && !to_front;

      always @(posedge clk) begin
        if (!rst_n) begin
          job_valid <= 2'b00;
        end else begin
          job_valid[0] <= (job_valid[0] && !drain_read_done) || shift || to_front;
          job_valid[1] <= (job_valid[1] && !drain_read_done) || to_back;
        end
      end

      always @(posedge clk) begin
        if (to_front) begin
          front_queue <= msg_queue;
        end else if (shift) begin
          front_queue <= back_queue;
        end
        if (to_back) begin
          back_queue <= msg_queue;
        end
      end

      // Keep the lane's drain blocks and refill blocks each in bank order
      // Only a three-bank lane selects these, since every block of two banks holds two flits of each bank.
      // The engine paces every DRAIN_GO and refill beat of this lane as if all were of one ring, so each block
      // must start in the bank after the first bank of the block requested before it, as the next block of one
      // queue does. A block that breaks the order is requested only with nothing of its kind outstanding and
      // 8 cycles after the last GO or beat came in, so that its own GO or beat follows the last one by more
      // than the spacing for blocks out of order, however fast the engine answers. After a DRAIN_RETRY the
      // order starts again in the same way, because the GOs that follow a retry move blocks one place earlier
      // in the retried queue.
      reg  [1:0]  drain_bank;
      reg         drain_restart;
      reg  [2:0]  drain_quiet;
      reg  [1:0]  refill_bank;
      reg  [2:0]  refill_quiet;
      wire [2:0]  drain_quiet_after;
      wire [31:0] drain_first_all;
      wire [31:0] refill_first_all;
      wire [1:0]  nominee_first;
      wire [1:0]  drain_bank_after;
      wire [3:0]  drain_outstanding_after;
      wire        drain_open_after;
      wire        drain_restart_after;
      wire        refill_open;
      wire [15:0] drain_fit;
      wire        nominee_fit;
      wire [15:0] refill_fit;

      for (q = 0; q < 16; q = q + 1) begin : first_bank
        assign drain_first_all[q*2 +: 2]  = bank_of(tail_add(tail_read_all[q*5 +: 5], claimed_all[q*6 +: 6],
                                                             tail_half_all[q]), q[3:0]);
        assign refill_first_all[q*2 +: 2] = bank_of(refill_place_all[q*6 +: 5], q[3:0]);
        assign drain_fit[q]  = drain_open_after || (!drain_restart_after && (ev_claim[q] || (drain_first_all[q*2 +: 2] == drain_bank_after)));
        assign refill_fit[q] = refill_open || (refill_first_all[q*2 +: 2] == refill_bank);
      end

      // Judge the candidates against the order as it stands after this cycle's request and answers
      // The block after the one requested in this cycle continues the order, so its queue stays a candidate.
      assign nominee_first           = bank_of(nominee_block, nominee);
      assign drain_bank_after        = drain_issue ? ((nominee_first == 2'd2) ? 2'd0 : nominee_first + 2'd1) : drain_bank;
      assign drain_outstanding_after = drain_outstanding + {3'd0, drain_issue} - {3'd0, msg_go || msg_retry};
      assign drain_quiet_after       = (msg_go || msg_retry) ? 3'd0 : drain_quiet + {2'd0, drain_quiet != 3'd7};
      assign drain_open_after        = (drain_outstanding_after == 4'd0) && (drain_quiet_after == 3'd7);
      assign drain_restart_after     = msg_retry || (drain_restart && !drain_issue);
      assign nominee_fit             = ((drain_outstanding == 4'd0) && (drain_quiet == 3'd7)) ||
                                       (!drain_restart && (nominee_first == drain_bank));
      assign refill_open             = (refill_arrive == refill_alloc) && (refill_quiet == 3'd7);

      always @(posedge clk) begin
        if (!rst_n) begin
          drain_bank    <= 2'd0;
          drain_restart <= 1'b0;
          drain_quiet   <= 3'd7;
          refill_bank   <= 2'd0;
          refill_quiet  <= 3'd7;
        end else begin
          drain_bank   <= drain_bank_after;
          drain_quiet  <= drain_quiet_after;
          refill_quiet <= beat_accept ? 3'd0 : refill_quiet + {2'd0, refill_quiet != 3'd7};
          if (msg_retry) begin
            drain_restart <= 1'b1;
          end else if (drain_issue) begin
            drain_restart <= 1'b0;
          end
          if (refill_issue) begin
            refill_bank <= (refill_first_all[refill_queue*2 +: 2] == 2'd2) ? 2'd0 : refill_first_all[refill_queue*2 +: 2] + 2'd1;
          end
        end
      end
    end else begin : pair
      localparam [15:0] in_reader   = 16'd0;
      localparam [15:0] free        = 16'd0;
      localparam [95:0] claimed_all = 96'd0;
      localparam [5:0]  start_step  = 6'd0;
      localparam [4:0]  start_slot  = 5'd0;
      localparam [15:0] drain_fit   = 16'hffff;
      localparam        nominee_fit = 1'b1;
      localparam [15:0] refill_fit  = 16'hffff;
    end
  endgenerate

  // Land the first beat of a block on its own with fewer banks
  // The second beat follows the first by 2 to 4 cycles there, and the reader takes the flits of a block in
  // slot order, so the first two slots are released for reading once the first beat is written. The
  // refill writer's tags then name the block by two bits and the beat by the third. Two bits suffice,
  // because a block lands within a few cycles of its second beat, long before four more blocks come in.
  generate
    if (STAGING_BANKS != 4) begin : early
      reg         first_landed;
      wire        first_in;
      wire [3:0]  first_hit;
      wire        first_now;
      wire [95:0] land_step;

      for (e = 0; e < 4; e = e + 1) begin : first_check
        assign first_hit[e] = rw_valid[e] && (rw_tag[e*3 +: 3] == {refill_land[1:0], 1'b0});
      end

      assign first_in  = (refill_land != refill_arrive) || beat_half;
      assign first_now = !first_landed && first_in && (first_hit == 4'd0);

      for (q = 0; q < 16; q = q + 1) begin : step
        assign land_step[q*6 +: 6] = (ev_land[q] && !first_landed) ? 6'd4 :
                                     ((ev_land[q] || first_now) && (land_queue == q)) ? 6'd2 : 6'd0;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          first_landed <= 1'b0;
        end else if (land_now) begin
          first_landed <= 1'b0;
        end else if (first_now) begin
          first_landed <= 1'b1;
        end
      end
    end else begin : early
      localparam        first_landed = 1'b0;
      localparam [95:0] land_step    = 96'd0;
    end
  endgenerate

  // Nominate the queue for a second lap one pick early with three banks
  // The writer enters the lent half for a second lap only once H holds at most 12B - 4 flits and reserved
  // slots, and that test alone would nominate the queue a cycle after the pick that frees the block. The
  // nomination takes 12B - 3 instead, as for the blocks of H, and the request still waits for 12B - 4.
  generate
    if (STAGING_BANKS == 3) begin : second_lap
      wire [15:0] nearly;

      for (q = 0; q < 16; q = q + 1) begin : queue
        assign nearly[q] = queue_state[q].tail_half && !queue_state[q].tail_busy &&
                           (queue_state[q].head_block == HOME_BLOCKS) && (queue_state[q].head_laps == 2'd1) &&
                           (queue_state[q].head_reserved <= REGION[5:0] + REGION[6:1] - 6'd3);
      end
    end else begin : second_lap
      localparam [15:0] nearly = 16'd0;
    end
  endgenerate

  // Add a step to a tail slot with fewer banks, in its own half while T lends (mode 1) or in the ring of 12B
  // slots while it borrows the lower half of H (mode 2)
  function automatic [5:0] borrow_tail_add;
    input [5:0] slot;
    input [5:0] step;
    input [1:0] mode;
    reg   [6:0] sum;
    begin
      sum = {1'b0, slot} + {1'b0, step};
      if (mode[1]) begin
        borrow_tail_add = (sum >= REGION + {2'b00, HALF}) ? sum[5:0] - REGION[5:0] - {1'b0, HALF} : sum[5:0];
      end else begin
        borrow_tail_add = {1'b0, tail_add(slot[4:0], step, mode[0])};
      end
    end
  endfunction

  // Step a head slot with fewer banks, into the lent half of T (mode 1), within the upper half of H (mode 2) or
  // to the start of that half (mode 3)
  function automatic [5:0] borrow_head_step;
    input [5:0] slot;
    input [1:0] mode;
    begin
      if (mode == 2'd3) begin
        borrow_head_step = {1'b0, HALF};
      end else if (mode[1] && (slot == REGION[5:0] - 6'd1)) begin
        borrow_head_step = {1'b0, HALF};
      end else begin
        borrow_head_step = head_step(slot, mode[0]);
      end
    end
  endfunction

  // Map a slot to its word with fewer banks, with the three parts of T placed by the rotation of the queue
  // Part p of T lies in area (p + rotation) mod 3: the lower and upper halves of T and the lower half of H.
  function automatic [7:0] borrow_word_of;
    input [3:0] queue;
    input [1:0] rotation;
    input       tail;
    input [5:0] slot;
    reg   [1:0] part;
    reg   [5:0] offset;
    reg   [5:0] row;
    reg   [2:0] turn;
    reg   [1:0] area;
    begin
      part   = !tail ? 2'd2 : (slot >= REGION[5:0]) ? 2'd2 : (slot >= {1'b0, HALF}) ? 2'd1 : 2'd0;
      offset = !tail ? ((slot >= {1'b0, HALF}) ? slot - {1'b0, HALF} : slot) :
               (part == 2'd2) ? slot - REGION[5:0] : (part == 2'd1) ? slot - {1'b0, HALF} : slot;
      row    = offset / {3'd0, BANK_COUNT};
      turn   = {1'b0, part} + {1'b0, rotation};
      area   = (!tail && (slot >= {1'b0, HALF})) ? 2'd3 : (turn >= 3'd3) ? turn[1:0] + 2'd1 : turn[1:0];
      borrow_word_of = {queue, !area[1], area[0], row[1:0]};
    end
  endfunction

  // Widen a tail slot, kept in five bits as REGION less from slot 32 on
  // Only the ring of 36 slots of three banks reaches slot 32. REGION is a multiple of the bank count, so the kept
  // number still gives the bank, and a spill writer entry that holds it may stand for either slot.
  function automatic [5:0] borrow_wide;
    input [4:0] slot;
    input       high;
    begin
      borrow_wide = high ? {1'b0, slot} + REGION[5:0] : {1'b0, slot};
    end
  endfunction

  function automatic [4:0] borrow_kept;
    input [5:0] slot;
    begin
      borrow_kept = slot[5] ? slot[4:0] - REGION[4:0] : slot[4:0];
    end
  endfunction

  // Lend the lower half of H to T with fewer banks while H is idle and the core takes nothing
  // T then runs as a ring of 12B slots in three parts of 4B and H as a ring of 4B slots in its upper half. At the
  // return the two parts that hold T become its own region, so the rotation moves on and the pointers of T step
  // back by the first of them. Such a return waits for the spill writer to hold no flit of the queue and takes no
  // spill in its cycle, because the writer's entries keep the old slot numbers.
  generate
    if (STAGING_BANKS < 4) begin : borrow
      reg  [15:0] tail_wide;
      reg  [31:0] rotation;
      reg  [15:0] read_high;
      reg  [15:0] write_high;
      wire [95:0] read_wide;
      wire [95:0] write_wide;
      wire [15:0] wide_start;
      wire [15:0] wide_end;
      wire [15:0] wide_next;
      wire [95:0] wide_shift;
      wire [79:0] read_next;
      wire [79:0] write_next;
      wire [95:0] head_next;
      wire [95:0] head_after;
      wire [79:0] tail_after;
      wire [15:0] tail_room;
      wire [7:0]  pick_word;
      wire [7:0]  alloc_word;
      wire [7:0]  beat_word_low;
      wire [7:0]  beat_word_high;
      wire [31:0] start_word;
      wire [5:0]  nominee_block;
      wire [3:0]  pending;
      wire        nominee_clear;
      wire [15:0] tail_used;

      // Place the words of every requester with the rotation of its queue
      // A tail slot picked by the reinjection sequencer is a direct read of T, since T lends no half while it borrows.
      assign pick_word      = borrow_word_of(pick_queue, rotation[pick_queue*2 +: 2], pick_place[5],
                                             borrow_wide(pick_place[4:0], pick_place[5] && read_high[pick_queue]));
      assign alloc_word     = borrow_word_of(dec_queue, rotation[dec_queue*2 +: 2], 1'b1, write_wide[dec_queue*6 +: 6]);
      assign beat_word_low  = borrow_word_of(arrive_queue, rotation[arrive_queue*2 +: 2], beat_slot[5], {1'b0, beat_slot[4:0]});
      assign beat_word_high = borrow_word_of(arrive_queue, rotation[arrive_queue*2 +: 2], beat_slot_high[5], {1'b0, beat_slot_high[4:0]});

      // Locate drain blocks in the ring of 12B slots of a borrowing queue
      wire [5:0] start_first;

      assign start_first = borrow_tail_add(read_wide[msg_queue*6 +: 6], pair.start_step, {tail_wide[start_queue], start_half});

      for (e = 0; e < 4; e = e + 1) begin : start_flits
        localparam [5:0] OFFSET = e;

        assign start_word[e*8 +: 8] = borrow_word_of(start_queue, rotation[start_queue*2 +: 2], 1'b1,
                                                     borrow_tail_add(start_first, OFFSET, {tail_wide[start_queue], start_half}));
      end

      // Check the nominee against the spill writer in the same ring
      // An entry kept as slot 8 to 11 may hold slot 32 to 35 of a three-bank ring, so both are checked.
      assign nominee_block = borrow_tail_add(read_wide[nominee*6 +: 6], nominee_claimed, {tail_wide[nominee], nominee_half});
      assign nominee_clear = pending == 4'd0;

      for (e = 0; e < 4; e = e + 1) begin : nominee_entry
        wire [4:0] slot;
        wire [5:0] other;
        wire       twin;
        wire [5:0] distance;
        wire [5:0] other_distance;

        assign slot           = sw_slot[e*5 +: 5];
        assign other          = {1'b0, slot} + REGION[5:0];
        assign twin           = tail_wide[nominee] && other[5] && (other < REGION[5:0] + {1'b0, HALF});
        assign distance       = nominee_half ? {1'b0, (slot >= nominee_block[4:0]) ? slot - nominee_block[4:0] : slot - nominee_block[4:0] + HALF} :
                                ({1'b0, slot} >= nominee_block) ? {1'b0, slot} - nominee_block :
                                {1'b0, slot} + (tail_wide[nominee] ? REGION[5:0] + {1'b0, HALF} : REGION[5:0]) - nominee_block;
        assign other_distance = (other >= nominee_block) ? other - nominee_block : other + REGION[5:0] + {1'b0, HALF} - nominee_block;
        assign pending[e]     = sw_valid[e] && (sw_queue[e*4 +: 4] == nominee) && ((distance < 6'd4) || (twin && (other_distance < 6'd4)));
      end

      // Lend to one spilling queue alone at three banks
      // Queues that spill by turns each turn their T over in time there, and loans among them only shift flits from
      // one queue's staging to another's while the input waits on the fullest one.
      for (q = 0; q < 16; q = q + 1) begin : used
        assign tail_used[q] = tail_count_all[q*6 +: 6] != 6'd0;
      end

      for (q = 0; q < 16; q = q + 1) begin : queue
        wire [5:0] tail_read;
        wire [5:0] tail_count;
        wire [5:0] read_step;
        wire [5:0] write_step;
        wire [1:0] part;
        wire [4:0] offset;
        wire       writer_idle;
        wire       head_aligned;
        wire       tail_fits;
        wire       memory_clear;
        wire [2:0] rotation_sum;

        assign read_wide[q*6 +: 6]  = borrow_wide(tail_read_all[q*5 +: 5], read_high[q]);
        assign write_wide[q*6 +: 6] = borrow_wide(tail_write_all[q*5 +: 5], write_high[q]);
        assign tail_read            = read_wide[q*6 +: 6];
        assign tail_count           = tail_count_all[q*6 +: 6];

        // Lend once T holds the threshold in its own region without wrapping
        assign wide_start[q] = !tail_wide[q] && !tail_half_all[q] && (queue_state[q].head_laps == 2'd0) &&
                               (queue_state[q].head_reserved == 6'd0) && (queue_state[q].committed == 16'd0) &&
                               (queue_state[q].credit == 7'd0) && queue_state[q].tail_busy &&
                               ((tail_read + tail_count) < REGION[5:0]) &&
                               ((STAGING_BANKS == 2) || ((tail_used & ~(16'd1 << q)) == 16'd0));

        // Find the part of the read pointer and whether T fits in it and the next part
        assign part         = (tail_read >= REGION[5:0]) ? 2'd2 : (tail_read >= {1'b0, HALF}) ? 2'd1 : 2'd0;
        assign offset       = tail_read[4:0] - ((part == 2'd2) ? REGION[4:0] : (part == 2'd1) ? HALF : 5'd0);
        assign tail_fits    = ({1'b0, offset} + tail_count) <= REGION[5:0] - 6'd2;
        assign writer_idle  = (sw_valid & {sw_queue[15:12] == q, sw_queue[11:8] == q, sw_queue[7:4] == q, sw_queue[3:0] == q}) == 4'd0;
        assign head_aligned = ({1'b0, queue_state[q].head_read} + {1'b0, queue_state[q].head_reserved}) ==
                              ((queue_state[q].head_block == HOME_BLOCKS) ? REGION : {1'b0, queue_state[q].head_block, 2'b00});

        // Return once the queue wants refills and both regions fit
        // At three banks a queue whose flits have all come back from memory also returns, so that a loan does not
        // outlast its backlog.
        assign memory_clear  = (queue_state[q].committed == 16'd0) && (queue_state[q].gone == 16'd0) &&
                               (queue_state[q].requested == 4'd0) && (queue_state[q].head_reserved == 6'd0);
        assign wide_end[q]   = tail_wide[q] && (queue_state[q].credit != 7'd0) &&
                               ((queue_state[q].committed != 16'd0) || ((STAGING_BANKS == 3) && memory_clear)) &&
                               head_aligned && tail_fits && ((part == 2'd0) || writer_idle);
        assign wide_next[q]  = wide_start[q] || (tail_wide[q] && !wide_end[q]);
        assign wide_shift[q*6 +: 6] = !wide_end[q] ? 6'd0 : (part == 2'd1) ? REGION[5:0] : (part == 2'd2) ? {1'b0, HALF} : 6'd0;
        assign rotation_sum  = {1'b0, rotation[q*2 +: 2]} + {1'b0, part};

        // Hold spills at 12B flits, and for the cycle of a return that renames the parts
        assign tail_room[q] = (tail_count != (tail_wide[q] ? REGION[5:0] + {1'b0, HALF} : tail_half_all[q] ? REGION[6:1] : REGION[5:0])) &&
                              (wide_shift[q*6 +: 6] == 6'd0);

        // Step the pointers in the mode of the next cycle, T renamed at a return and H sent to its upper half at a loan
        assign read_step  = borrow_tail_add(tail_read, queue_state[q].tail_step + wide_shift[q*6 +: 6],
                                            {tail_wide[q] || wide_start[q], queue_state[q].half_next});
        assign write_step = borrow_tail_add(write_wide[q*6 +: 6], {5'd0, ev_spill[q]} + wide_shift[q*6 +: 6],
                                            {tail_wide[q] || wide_start[q], queue_state[q].half_next});

        assign read_next[q*5 +: 5]  = borrow_kept(read_step);
        assign write_next[q*5 +: 5] = borrow_kept(write_step);
        assign head_next[q*6 +: 6]  = borrow_head_step(queue_state[q].head_read, {wide_start[q] || wide_next[q],
                                                       wide_start[q] || (queue_state[q].head_laps != 2'd0)});
        assign head_after[q*6 +: 6] = borrow_head_step(queue_state[q].head_read, {tail_wide[q], queue_state[q].head_laps != 2'd0});
        assign tail_after[q*5 +: 5] = borrow_kept(borrow_tail_add(tail_read, 6'd1, {tail_wide[q], tail_half_all[q]}));

        always @(posedge clk) begin
          if (!rst_n) begin
            tail_wide[q]       <= 1'b0;
            rotation[q*2 +: 2] <= 2'd0;
            read_high[q]       <= 1'b0;
            write_high[q]      <= 1'b0;
          end else begin
            tail_wide[q] <= wide_next[q];
            read_high[q] <= read_step[5];
            if (ev_spill[q] || wide_end[q]) begin
              write_high[q] <= write_step[5];
            end
            if (wide_end[q]) begin
              rotation[q*2 +: 2] <= (rotation_sum >= 3'd3) ? rotation_sum[1:0] + 2'd1 : rotation_sum[1:0];
            end
          end
        end
      end
    end else begin : borrow
      localparam [15:0] tail_wide      = 16'd0;
      localparam [31:0] rotation       = 32'd0;
      localparam [15:0] wide_start     = 16'd0;
      localparam [15:0] wide_end       = 16'd0;
      localparam [15:0] wide_next      = 16'd0;
      localparam [95:0] wide_shift     = 96'd0;
      localparam [79:0] read_next      = 80'd0;
      localparam [79:0] write_next     = 80'd0;
      localparam [95:0] head_next      = 96'd0;
      localparam [95:0] head_after     = 96'd0;
      localparam [79:0] tail_after     = 80'd0;
      localparam [15:0] tail_room      = 16'd0;
      localparam [7:0]  pick_word      = 8'd0;
      localparam [7:0]  alloc_word     = 8'd0;
      localparam [7:0]  beat_word_low  = 8'd0;
      localparam [7:0]  beat_word_high = 8'd0;
      localparam [31:0] start_word     = 32'd0;
      localparam        nominee_clear  = 1'b0;
    end
  endgenerate

  // Flag anything the lane state does not expect
  assign error_event = msg_bad || beat_bad;

endmodule
