// Spill engine model for one lane
module niu_lane_engine_model #(
  parameter int LANE = 1,
  parameter int STAGING_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic         drain_beat_valid,
  input  logic [5:0]   drain_beat_ring,
  input  logic         drain_beat_last,
  input  logic [255:0] drain_beat_data,
  input  logic         drain_req_valid,
  input  logic         drain_req_kind,
  input  logic [5:0]   drain_req_ring,

  output logic         refill_beat_valid,
  output logic [5:0]   refill_beat_ring,
  output logic [255:0] refill_beat_data,
  output logic         refill_msg_valid,
  output logic [1:0]   refill_msg_kind,
  output logic [5:0]   refill_msg_ring
);

  localparam logic [1:0] MSG_GO = 2'd0;
  localparam logic [1:0] MSG_RETRY = 2'd1;
  localparam logic [1:0] MSG_COMMIT = 2'd2;
  localparam int RETRY_WAIT = 64;
  localparam int DRAIN_LIMIT = 8;
  localparam int REFILL_LIMIT = 12;

  typedef struct {
    int          ring;
    int unsigned cycle;
  } event_t;

  // Pacing for the bank count
  // A DRAIN_GO sent in cycle c is in the lane's refill input register in c+1, so the expected offsets of beat 0
  // (g+6 with four banks, g+10 with fewer) are one cycle longer here. A three-bank lane keeps its blocks in bank
  // order, so its DRAIN_GOs may follow 5 cycles apart and its refill beats 2, but no more than 3 of them in any
  // 16 or 8 cycles. The 7 DRAIN_GOs after a DRAIN_RETRY keep the spacing of 8.
  //
  // With fewer banks a lane with no refill outstanding, whose last refill beat was sent 7 cycles before or
  // earlier, is idle, and its drain reader also takes the refill writer's bank slots. A DRAIN_GO sent while the
  // lane is idle is fast: with two banks the next fast DRAIN_GO may follow it after 5 cycles, at most 3 in
  // any 16, and with three the limit of 3 in 16 is dropped for it. No refill beat is sent within 8 cycles
  // of a fast DRAIN_GO.
  localparam bit FEWER_BANKS = STAGING_BANKS < 4;
  localparam bit THREE_BANKS = STAGING_BANKS == 3;
  localparam int GO_SPACING = FEWER_BANKS ? 8 : 4;
  localparam int GO_SPACING_ORDER = THREE_BANKS ? 5 : GO_SPACING;
  localparam int GO_SPACING_FAST = 5;
  localparam int IDLE_AFTER_BEAT = 7;
  localparam int HOLD_AFTER_GO = 8;
  localparam int GO_WINDOW = 16;
  localparam int GOS_AFTER_RETRY = 7;
  localparam int BEAT_SPACING = (STAGING_BANKS == 2) ? 4 : 2;
  localparam int BEAT_WINDOW = 8;
  localparam int PLAN_GO_TO_BEAT = FEWER_BANKS ? 11 : 7;
  int go_to_beat;
  bit go_windowless;
  bit beat_windowless;
  bit fast_windowless;
  bit hold_off;
  bit idle_always;
  int go_after_retry;
  int retry_wait;
  bit expect_youngest;

  // Controls
  bit answer_drains;
  bit answer_refills;
  int drain_delay;
  int refill_delay;
  int commit_delay;
  int commit_limit [64];
  int retry_count [64];
  int unsigned oldest_seq [64];

  // Requests, answers and blocks
  event_t drain_waiting [$];
  event_t refill_waiting [$];
  event_t beats_due [$];
  event_t commits_due [$];
  logic [255:0] ring_data [64][$];
  logic [255:0] first_beat;
  bit beat_open;
  int refill_beat;
  int unsigned go_times [$];
  int unsigned beat_times [$];
  int last_go_ring;
  int last_beat_ring;
  bit last_go_fast;
  int unsigned last_fast_go;
  int unsigned last_beat;
  bit beat_sent;
  bit fast_sent;

  // Pacing met since reset
  // A gap of -1 means that no such pair has been sent.
  int go_ring_changes;
  int beat_ring_changes;
  int least_go_gap_same;
  int least_go_gap_other;
  int least_beat_gap_same;
  int least_beat_gap_other;
  int request_queues [$];

  // Retries
  // retry_cycle is the cycle in which the last DRAIN_RETRY of a ring is in the lane's refill input register.
  int unsigned retries_sent;
  int unsigned retry_cycle [64];
  bit retry_open [64];
  bit retry_block [64];
  int retry_gap [64];

  // Counts since reset
  int unsigned drain_requests;
  int unsigned refill_requests;
  int unsigned drained_blocks;
  int unsigned refilled_blocks;
  int unsigned written [64];
  int unsigned committed [64];
  int unsigned refill_asked [64];
  int unsigned last_seq [16];
  int unsigned drain_peak;
  int unsigned refill_peak;
  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: engine model: %s", cycle, text);
    end
  endfunction

  function automatic void clear();
    answer_drains = 1;
    answer_refills = 1;
    drain_delay = 2;
    refill_delay = 2;
    commit_delay = 4;
    drain_waiting.delete();
    refill_waiting.delete();
    beats_due.delete();
    commits_due.delete();
    beat_open = 0;
    refill_beat = 0;
    go_times.delete();
    beat_times.delete();
    last_go_ring = -1;
    last_beat_ring = -1;
    last_go_fast = 0;
    last_fast_go = 0;
    last_beat = 0;
    beat_sent = 0;
    fast_sent = 0;
    go_after_retry = 0;
    go_ring_changes = 0;
    beat_ring_changes = 0;
    least_go_gap_same = -1;
    least_go_gap_other = -1;
    least_beat_gap_same = -1;
    least_beat_gap_other = -1;
    request_queues.delete();
    drain_requests = 0;
    refill_requests = 0;
    drained_blocks = 0;
    refilled_blocks = 0;
    drain_peak = 0;
    refill_peak = 0;
    retries_sent = 0;
    for (int ring = 0; ring < 64; ring++) begin
      ring_data[ring].delete();
      commit_limit[ring] = -1;
      retry_count[ring] = 0;
      oldest_seq[ring] = 0;
      retry_cycle[ring] = 0;
      retry_open[ring] = 0;
      retry_block[ring] = 0;
      retry_gap[ring] = -1;
      written[ring] = 0;
      committed[ring] = 0;
      refill_asked[ring] = 0;
    end
    for (int queue = 0; queue < 16; queue++) begin
      last_seq[queue] = 0;
    end
  endfunction

  initial begin
    errors = 0;
    go_to_beat = PLAN_GO_TO_BEAT;
    if (THREE_BANKS) begin
      $display("lane-bench: engine model at %0d banks: DRAIN_GOs %0d cycles apart, %0d for the %0d after a DRAIN_RETRY, at most 3 in %0d unless the lane is idle, refill beats %0d apart, at most 3 in %0d, drain beat 0 in g+%0d",
               STAGING_BANKS, GO_SPACING_ORDER, GO_SPACING, GOS_AFTER_RETRY, GO_WINDOW, BEAT_SPACING, BEAT_WINDOW,
               PLAN_GO_TO_BEAT - 1);
    end else if (FEWER_BANKS) begin
      $display("lane-bench: engine model at %0d banks: DRAIN_GOs %0d cycles apart, %0d while the lane is idle, at most 3 in %0d, refill beats %0d apart, drain beat 0 in g+%0d",
               STAGING_BANKS, GO_SPACING, GO_SPACING_FAST, GO_WINDOW, BEAT_SPACING, PLAN_GO_TO_BEAT - 1);
    end else begin
      $display("lane-bench: engine model at %0d banks: DRAIN_GOs %0d cycles apart, refill beats %0d apart, drain beat 0 in g+%0d",
               STAGING_BANKS, GO_SPACING, BEAT_SPACING, PLAN_GO_TO_BEAT - 1);
    end

    // Expect the four-bank offset whatever the bank count, to show that the beat check fails
    if ($test$plusargs("four_bank_offset")) begin
      go_to_beat = 7;
      $display("lane-bench: engine model expects drain beat 0 in g+%0d, the four-bank offset", go_to_beat - 1);
    end

    // Drop the limit of 3 DRAIN_GOs in 16 cycles, or of 3 refill beats in 8, at three banks, to show that the lane
    // fails when the engine sends faster than its reader or writer can take
    go_windowless = $test$plusargs("no_go_window");
    if (go_windowless) begin
      $display("lane-bench: engine model sends DRAIN_GOs without the limit of 3 in %0d cycles", GO_WINDOW);
    end
    beat_windowless = $test$plusargs("no_beat_window");
    if (beat_windowless) begin
      $display("lane-bench: engine model sends refill beats without the limit of 3 in %0d cycles", BEAT_WINDOW);
    end

    // Break the rules of the idle lane, to show that the lane or the model's own checks fail
    fast_windowless = $test$plusargs("no_fast_window");
    if (fast_windowless) begin
      $display("lane-bench: engine model sends fast DRAIN_GOs without the limit of 3 in %0d cycles", GO_WINDOW);
    end
    hold_off = $test$plusargs("no_refill_hold");
    if (hold_off) begin
      $display("lane-bench: engine model sends refill beats within %0d cycles of a fast DRAIN_GO", HOLD_AFTER_GO);
    end
    idle_always = $test$plusargs("always_idle");
    if (idle_always) begin
      $display("lane-bench: engine model takes the lane as idle while it refills");
    end

    // Expect the youngest requested block after a DRAIN_RETRY, to show that the oldest-block check fails
    expect_youngest = $test$plusargs("expect_youngest_block");
    if (expect_youngest) begin
      $display("lane-bench: engine model expects the youngest block of a queue after its DRAIN_RETRY");
    end

    // Demand a longer wait after a DRAIN_RETRY, to show that the hold-off check fails
    retry_wait = RETRY_WAIT;
    if ($value$plusargs("retry_wait=%d", retry_wait)) begin
      $display("lane-bench: engine model expects no drain request of a queue within %0d cycles of its DRAIN_RETRY",
               retry_wait);
    end

    clear();
    refill_beat_valid = 0;
    refill_beat_ring = 0;
    refill_beat_data = 0;
    refill_msg_valid = 0;
    refill_msg_kind = 0;
    refill_msg_ring = 0;
  end

  function automatic int unsigned drain_outstanding();
    return drain_waiting.size();
  endfunction

  function automatic int unsigned refill_outstanding();
    return refill_requests - refilled_blocks;
  endfunction

  // Committed blocks of a ring that no refill request has asked for yet
  function automatic int unsigned committed_free(int ring);
    return committed[ring] - refill_asked[ring];
  endfunction

  function automatic void restart_peaks();
    drain_peak = drain_outstanding();
    refill_peak = refill_outstanding();
  endfunction

  // Take a request from the chain
  function automatic void take_request();
    event_t request;
    request.ring = drain_req_ring;
    request.cycle = cycle;
    if (drain_req_ring[5:4] != LANE[1:0]) begin
      fail($sformatf("request for ring %0d from lane %0d", drain_req_ring, LANE));
    end
    if (!drain_req_kind) begin
      drain_requests++;
      request_queues.push_back(drain_req_ring[3:0]);
      if (retry_open[request.ring]) begin
        retry_open[request.ring] = 0;
        retry_gap[request.ring] = cycle - retry_cycle[request.ring];
        if (retry_gap[request.ring] < retry_wait) begin
          fail($sformatf("drain request for ring %0d, %0d cycles after its DRAIN_RETRY, expected at least %0d",
                         request.ring, retry_gap[request.ring], retry_wait));
        end
      end
      drain_waiting.push_back(request);
      if (drain_outstanding() > DRAIN_LIMIT) begin
        fail($sformatf("%0d drain requests outstanding, limit %0d", drain_outstanding(), DRAIN_LIMIT));
      end
      if (drain_outstanding() > drain_peak) begin
        drain_peak = drain_outstanding();
      end
    end else begin
      refill_requests++;
      if (committed_free(request.ring) == 0) begin
        fail($sformatf("refill request for ring %0d, which has no committed block left to read", request.ring));
      end
      refill_asked[request.ring]++;
      refill_waiting.push_back(request);
      if (refill_outstanding() > REFILL_LIMIT) begin
        fail($sformatf("%0d refill requests outstanding, limit %0d", refill_outstanding(), REFILL_LIMIT));
      end
      if (refill_outstanding() > refill_peak) begin
        refill_peak = refill_outstanding();
      end
    end
  endfunction

  // Check that a drained block holds four consecutive flits of its queue, later than the last block
  function automatic void check_block(int ring, logic [255:0] beat0, logic [255:0] beat1);
    logic [127:0] flits [4];
    int unsigned seq;
    int unsigned want;
    flits = '{beat0[127:0], beat0[255:128], beat1[127:0], beat1[255:128]};

    // Check the start against the oldest flit not yet drained, where the bench has given it
    if (oldest_seq[ring] != 0) begin
      seq = flits[0][95:64];
      want = oldest_seq[ring] + ((expect_youngest && retry_block[ring]) ? 4 : 0);
      if (seq != want) begin
        fail($sformatf("ring %0d block %0d starts at seq %0d, expected seq %0d%s", ring, written[ring], seq, want,
                       retry_block[ring] ? " after a DRAIN_RETRY" : ""));
      end
      oldest_seq[ring] = seq + 4;
    end
    retry_block[ring] = 0;

    for (int index = 0; index < 4; index++) begin
      seq = flits[index][95:64];
      if (flits[index][123:120] != ring[3:0]) begin
        fail($sformatf("ring %0d block %0d flit %0d belongs to queue %0d", ring, written[ring], index, flits[index][123:120]));
      end else if (seq <= last_seq[ring % 16]) begin
        fail($sformatf("ring %0d block %0d flit %0d has seq %0d after seq %0d", ring, written[ring], index, seq,
                       last_seq[ring % 16]));
      end else if (index > 0 && seq != last_seq[ring % 16] + 1) begin
        fail($sformatf("ring %0d block %0d flit %0d has seq %0d, expected %0d", ring, written[ring], index, seq,
                       last_seq[ring % 16] + 1));
      end
      last_seq[ring % 16] = seq;
    end
  endfunction

  // Take a drain beat, which must follow its DRAIN_GO by the offset for the bank count
  function automatic void take_beat();
    event_t expected;
    event_t commit;
    if (beats_due.size() == 0) begin
      fail($sformatf("drain beat of ring %0d with no DRAIN_GO", drain_beat_ring));
      return;
    end
    expected = beats_due[0];
    if (drain_beat_ring != expected.ring) begin
      fail($sformatf("drain beat of ring %0d, expected ring %0d", drain_beat_ring, expected.ring));
    end
    if (cycle != expected.cycle + (beat_open ? 1 : 0)) begin
      fail($sformatf("drain beat %0d of ring %0d in cycle %0d, expected %0d", beat_open, drain_beat_ring, cycle,
                     expected.cycle + (beat_open ? 1 : 0)));
    end
    if (drain_beat_last != beat_open) begin
      fail($sformatf("drain beat %0d of ring %0d has last %0d", beat_open, drain_beat_ring, drain_beat_last));
    end
    if (!beat_open) begin
      first_beat = drain_beat_data;
      beat_open = 1;
      return;
    end
    beat_open = 0;
    void'(beats_due.pop_front());
    check_block(expected.ring, first_beat, drain_beat_data);
    ring_data[expected.ring].push_back(first_beat);
    ring_data[expected.ring].push_back(drain_beat_data);
    written[expected.ring]++;
    drained_blocks++;
    commit.ring = expected.ring;
    commit.cycle = cycle + commit_delay;
    commits_due.push_back(commit);
  endfunction

  // Check the spacing of a DRAIN_GO or refill beat against the ones sent before it
  function automatic bit paced(int unsigned times [$], bit in_order, int spacing_order, int spacing, int window,
                               bit windowed);
    int gap;
    if (times.size() == 0) begin
      return 1;
    end
    gap = in_order ? spacing_order : spacing;
    if (cycle < times[$] + gap) begin
      return 0;
    end
    return !windowed || times.size() < 3 || cycle >= times[times.size() - 3] + window;
  endfunction

  // Find whether the lane is idle: no refill outstanding and no refill beat in the last cycles
  function automatic bit really_idle();
    return FEWER_BANKS && refill_waiting.size() == 0 && (!beat_sent || cycle >= last_beat + IDLE_AFTER_BEAT);
  endfunction

  function automatic bit lane_idle();
    return FEWER_BANKS && (idle_always || really_idle());
  endfunction

  // Space a DRAIN_GO by the rule of the bank count and of the lane's state
  function automatic bit go_paced(bit idle);
    bit in_order;
    in_order = go_after_retry == 0;
    if (STAGING_BANKS == 2 && idle && last_go_fast) begin
      return paced(go_times, 1, GO_SPACING_FAST, GO_SPACING_FAST, GO_WINDOW, !fast_windowless);
    end
    if (THREE_BANKS && idle) begin
      return paced(go_times, in_order, GO_SPACING_ORDER, GO_SPACING, GO_WINDOW, 0);
    end
    return paced(go_times, in_order, GO_SPACING_ORDER, GO_SPACING, GO_WINDOW, THREE_BANKS && !go_windowless);
  endfunction

  // Check that only an idle lane gets a DRAIN_GO sooner than the rule of a busy lane allows
  function automatic void check_go(int ring);
    if (!FEWER_BANKS || really_idle()) begin
      return;
    end
    if (!paced(go_times, go_after_retry == 0, GO_SPACING_ORDER, GO_SPACING, GO_WINDOW, THREE_BANKS && !go_windowless)) begin
      fail($sformatf("fast DRAIN_GO of ring %0d with %0d refill requests outstanding", ring, refill_waiting.size()));
    end
  endfunction

  // Keep the least gap and the changes of ring since reset
  function automatic void note_gap(int unsigned times [$], int ring, int last_ring, ref int least_same,
                                  ref int least_other, ref int changes);
    int gap;
    if (times.size() == 0) begin
      return;
    end
    gap = cycle - times[$];
    if (ring == last_ring) begin
      if (least_same < 0 || gap < least_same) begin
        least_same = gap;
      end
    end else begin
      changes++;
      if (least_other < 0 || gap < least_other) begin
        least_other = gap;
      end
    end
  endfunction

  function automatic void note_sent(ref int unsigned times [$], int ring, ref int last_ring);
    times.push_back(cycle);
    if (times.size() > 3) begin
      void'(times.pop_front());
    end
    last_ring = ring;
  endfunction

  // Send at most one message: a DRAIN_RETRY or DRAIN_GO when one is due, else the oldest COMMIT allowed
  function automatic void send_message();
    event_t beat;
    int ring;
    bit idle;
    refill_msg_valid = 0;
    refill_msg_kind = 2'($urandom);
    refill_msg_ring = 6'($urandom);
    if (answer_drains && drain_waiting.size() > 0 && cycle >= drain_waiting[0].cycle + drain_delay) begin
      ring = drain_waiting[0].ring;

      // Retry the request when the bench has asked for it
      if (retry_count[ring] > 0) begin
        void'(drain_waiting.pop_front());
        retry_count[ring]--;
        retries_sent++;
        retry_cycle[ring] = cycle + 1;
        retry_open[ring] = 1;
        retry_block[ring] = 1;
        retry_gap[ring] = -1;
        go_after_retry = GOS_AFTER_RETRY;
        refill_msg_valid = 1;
        refill_msg_kind = MSG_RETRY;
        refill_msg_ring = ring[5:0];
        return;
      end

      // Grant the request
      idle = lane_idle();
      if (go_paced(idle)) begin
        check_go(ring);
        void'(drain_waiting.pop_front());
        if (go_after_retry > 0) begin
          go_after_retry--;
        end
        last_go_fast = idle;
        if (idle) begin
          last_fast_go = cycle;
          fast_sent = 1;
        end
        refill_msg_valid = 1;
        refill_msg_kind = MSG_GO;
        refill_msg_ring = ring[5:0];
        note_gap(go_times, ring, last_go_ring, least_go_gap_same, least_go_gap_other, go_ring_changes);
        note_sent(go_times, ring, last_go_ring);
        beat.ring = ring;
        beat.cycle = cycle + go_to_beat;
        beats_due.push_back(beat);
        return;
      end
    end
    for (int index = 0; index < commits_due.size(); index++) begin
      ring = commits_due[index].ring;
      if (commits_due[index].cycle <= cycle && (commit_limit[ring] < 0 || committed[ring] < commit_limit[ring])) begin
        commits_due.delete(index);
        committed[ring]++;
        refill_msg_valid = 1;
        refill_msg_kind = MSG_COMMIT;
        refill_msg_ring = ring[5:0];
        return;
      end
    end
  endfunction

  // Send the next refill beat, the oldest request first, as the pacing allows
  function automatic void send_refill_beat();
    event_t request;
    int ring;
    int unsigned due;
    refill_beat_valid = 0;
    refill_beat_ring = 6'($urandom);
    refill_beat_data = {8{$urandom}};
    if (!answer_refills || refill_waiting.size() == 0) begin
      return;
    end
    request = refill_waiting[0];
    ring = request.ring;
    due = request.cycle + refill_delay + (refill_beat == 1 ? BEAT_SPACING : 0);
    if (cycle < due ||
        !paced(beat_times, 1, BEAT_SPACING, BEAT_SPACING, BEAT_WINDOW, THREE_BANKS && !beat_windowless)) begin
      return;
    end
    if (fast_sent && cycle < last_fast_go + HOLD_AFTER_GO) begin
      if (!hold_off) begin
        return;
      end
      fail($sformatf("refill beat of ring %0d %0d cycles after a fast DRAIN_GO, expected at least %0d", ring,
                     cycle - last_fast_go, HOLD_AFTER_GO));
    end
    last_beat = cycle;
    beat_sent = 1;
    refill_beat_valid = 1;
    refill_beat_ring = ring[5:0];
    refill_beat_data = ring_data[ring][refill_beat];
    note_gap(beat_times, ring, last_beat_ring, least_beat_gap_same, least_beat_gap_other, beat_ring_changes);
    note_sent(beat_times, ring, last_beat_ring);
    if (refill_beat == 0) begin
      refill_beat = 1;
    end else begin
      refill_beat = 0;
      void'(ring_data[ring].pop_front());
      void'(ring_data[ring].pop_front());
      void'(refill_waiting.pop_front());
      refilled_blocks++;
    end
  endfunction

  // Watch the chain and drive the refill bus between clock edges
  always @(negedge clk) begin
    if (!rst_n) begin
      refill_beat_valid = 0;
      refill_msg_valid = 0;
    end else begin
      if (drain_req_valid) begin
        take_request();
      end
      if (drain_beat_valid) begin
        take_beat();
      end
      send_message();
      send_refill_beat();
    end
  end

endmodule
