// Receive lane testbench
module niu_lane_tb #(
  parameter int STAGING_BANKS = 4
);

  localparam int LANE = 1;
  localparam int INPUT_DEPTH = 4;
  localparam int CORE_DEPTH = 127;
  localparam int HEAD_BLOCKS = 2 * STAGING_BANKS;
  localparam int LENT_BLOCKS = STAGING_BANKS;
  localparam int HALF_SLOTS = 4 * STAGING_BANKS;
  localparam int LEND_THRESHOLD = 2 * STAGING_BANKS;

  // Head blocks that a queue refills while its core takes nothing
  // With fewer banks T borrows the lower half of H from such a queue, which keeps the B blocks of its upper half.
  localparam int KEPT_BLOCKS = (STAGING_BANKS < 4) ? STAGING_BANKS : HEAD_BLOCKS;
  localparam int REFILL_LIMIT = 12;
  localparam int DRAIN_LIMIT = 8;
  localparam int RETRY_PHASES = 64;
  localparam int ROTATION_PHASES = 4;

  // Drain, refill and reinjection reach B/4 of a flit per cycle
  localparam int RATE_BAR = 250 * STAGING_BANKS;

  // Rate span in cycles
  // The span is a whole number of the engine's pacing periods at every bank
  // count (4, 8 and 16 cycles), so a lane at exactly its bar reads the bar.
  localparam int MEASURE_CYCLES = 3200;

  // Kinds of figure
  localparam bit EXACT = 0;
  localparam bit AT_LEAST = 1;

  // Clock, reset and cycle count
  logic clk;
  logic rst_n;
  int unsigned cycle;
  int unsigned watchdog_limit;

  initial begin
    clk = 0;
    forever begin
      #0.5ns;
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    watchdog_limit = 400000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      $display("lane-bench: banks %0d: watchdog after %0d cycles", STAGING_BANKS, cycle);
      $display("LANE BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Lane ports
  logic         rst_done;
  logic         error;
  logic [3:0]   scan_out;
  logic         ej_valid;
  logic [127:0] ej_flit;
  logic [3:0]   ej_queue;
  logic         ej_credit;
  logic         rx_valid;
  logic [127:0] rx_flit;
  logic [3:0]   rx_queue;
  logic         rx_credit;
  logic [3:0]   rx_credit_queue;
  logic         drain_out_beat_valid;
  logic [5:0]   drain_out_beat_ring;
  logic         drain_out_beat_last;
  logic [255:0] drain_out_beat_data;
  logic         drain_out_req_valid;
  logic         drain_out_req_kind;
  logic [5:0]   drain_out_req_ring;
  logic         refill_in_beat_valid;
  logic [5:0]   refill_in_beat_ring;
  logic [255:0] refill_in_beat_data;
  logic         refill_in_msg_valid;
  logic [1:0]   refill_in_msg_kind;
  logic [5:0]   refill_in_msg_ring;
  logic         refill_out_beat_valid;
  logic [5:0]   refill_out_beat_ring;
  logic [255:0] refill_out_beat_data;
  logic         refill_out_msg_valid;
  logic [1:0]   refill_out_msg_kind;
  logic [5:0]   refill_out_msg_ring;

  niu_lane #(
    .STAGING_BANKS (STAGING_BANKS)
  ) dut (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .rst_done              (rst_done),
    .error                 (error),
    .lane_id               (2'(LANE)),
    .scan_en               (1'b0),
    .scan_in               (4'd0),
    .scan_out              (scan_out),
    .ej_valid              (ej_valid),
    .ej_flit               (ej_flit),
    .ej_queue              (ej_queue),
    .ej_credit             (ej_credit),
    .rx_valid              (rx_valid),
    .rx_flit               (rx_flit),
    .rx_queue              (rx_queue),
    .rx_credit             (rx_credit),
    .rx_credit_queue       (rx_credit_queue),
    .drain_in_beat_valid   (1'b0),
    .drain_in_beat_ring    (6'd0),
    .drain_in_beat_last    (1'b0),
    .drain_in_beat_data    (256'd0),
    .drain_in_req_valid    (1'b0),
    .drain_in_req_kind     (1'b0),
    .drain_in_req_ring     (6'd0),
    .drain_out_beat_valid  (drain_out_beat_valid),
    .drain_out_beat_ring   (drain_out_beat_ring),
    .drain_out_beat_last   (drain_out_beat_last),
    .drain_out_beat_data   (drain_out_beat_data),
    .drain_out_req_valid   (drain_out_req_valid),
    .drain_out_req_kind    (drain_out_req_kind),
    .drain_out_req_ring    (drain_out_req_ring),
    .refill_in_beat_valid  (refill_in_beat_valid),
    .refill_in_beat_ring   (refill_in_beat_ring),
    .refill_in_beat_data   (refill_in_beat_data),
    .refill_in_msg_valid   (refill_in_msg_valid),
    .refill_in_msg_kind    (refill_in_msg_kind),
    .refill_in_msg_ring    (refill_in_msg_ring),
    .refill_out_beat_valid (refill_out_beat_valid),
    .refill_out_beat_ring  (refill_out_beat_ring),
    .refill_out_beat_data  (refill_out_beat_data),
    .refill_out_msg_valid  (refill_out_msg_valid),
    .refill_out_msg_kind   (refill_out_msg_kind),
    .refill_out_msg_ring   (refill_out_msg_ring)
  );

  niu_lane_engine_model #(
    .LANE          (LANE),
    .STAGING_BANKS (STAGING_BANKS)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .drain_beat_valid  (drain_out_beat_valid),
    .drain_beat_ring   (drain_out_beat_ring),
    .drain_beat_last   (drain_out_beat_last),
    .drain_beat_data   (drain_out_beat_data),
    .drain_req_valid   (drain_out_req_valid),
    .drain_req_kind    (drain_out_req_kind),
    .drain_req_ring    (drain_out_req_ring),
    .refill_beat_valid (refill_in_beat_valid),
    .refill_beat_ring  (refill_in_beat_ring),
    .refill_beat_data  (refill_in_beat_data),
    .refill_msg_valid  (refill_in_msg_valid),
    .refill_msg_kind   (refill_in_msg_kind),
    .refill_msg_ring   (refill_in_msg_ring)
  );

  // Ejection side, as the top drives it
  int ej_credits;
  int send_queue [$];
  int stream_queue;
  int unsigned next_seq [16];
  logic [127:0] expected [16][$];
  int unsigned accepted [16];
  int unsigned accepted_total;

  // Core side
  int to_grant [16];
  int core_credits [16];
  bit give_back [16];
  int unsigned delivered [16];
  int unsigned delivered_total;
  int grant_pointer;

  // Results
  int errors;
  int case_errors;
  int failed_cases;
  int passed_cases;
  string case_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [127:0] make_flit(int queue, int unsigned seq);
    logic [31:0] mix_a;
    logic [31:0] mix_b;
    mix_a = seq * 32'h9E37_79B1 ^ queue;
    mix_b = (seq ^ 32'h5BD1_E995) * 32'h85EB_CA6B;
    return {4'hC, queue[3:0], 8'(LANE), 16'h1A4E, seq, mix_a, mix_b};
  endfunction

  function automatic void clear_ports();
    ej_credits = 0;
    send_queue.delete();
    stream_queue = -1;
    grant_pointer = 0;
    accepted_total = 0;
    delivered_total = 0;
    for (int queue = 0; queue < 16; queue++) begin
      next_seq[queue] = 1;
      expected[queue].delete();
      accepted[queue] = 0;
      to_grant[queue] = 0;
      core_credits[queue] = 0;
      give_back[queue] = 0;
      delivered[queue] = 0;
    end
  endfunction

  initial begin
    errors = 0;
    rst_n = 0;
    ej_valid = 0;
    ej_flit = 0;
    ej_queue = 0;
    rx_credit = 0;
    rx_credit_queue = 0;
    clear_ports();
  end

  // Take a delivered flit and check it against the queue's arrival order
  function automatic void take_flit();
    int queue;
    logic [127:0] flit;
    queue = rx_queue;
    if (core_credits[queue] == 0) begin
      fail($sformatf("rx_valid on queue %0d without a core credit", queue));
    end else begin
      core_credits[queue]--;
    end
    if (expected[queue].size() == 0) begin
      fail($sformatf("queue %0d received flit %032h with none expected", queue, rx_flit));
      return;
    end
    flit = expected[queue].pop_front();
    if (rx_flit != flit) begin
      fail($sformatf("queue %0d received seq %0d, expected seq %0d", queue, rx_flit[95:64], flit[95:64]));
    end
    delivered[queue]++;
    delivered_total++;
    if (give_back[queue]) begin
      to_grant[queue]++;
    end
  endfunction

  // Present a flit under the lane's input credits
  function automatic void drive_ejection();
    int queue;
    ej_valid = 0;
    ej_flit = {4{$urandom}};
    ej_queue = 4'($urandom);
    if (ej_credit) begin
      ej_credits++;
      if (ej_credits > INPUT_DEPTH) begin
        fail($sformatf("lane granted %0d input credits, more than its depth of %0d", ej_credits, INPUT_DEPTH));
      end
    end
    if (ej_credits == 0 || (send_queue.size() == 0 && stream_queue < 0)) begin
      return;
    end
    queue = (send_queue.size() > 0) ? send_queue.pop_front() : stream_queue;
    ej_credits--;
    ej_valid = 1;
    ej_queue = queue[3:0];
    ej_flit = make_flit(queue, next_seq[queue]);
    expected[queue].push_back(ej_flit);
    next_seq[queue]++;
    accepted[queue]++;
    accepted_total++;
  endfunction

  // Grant one receive credit a cycle, round robin over the queues
  function automatic void drive_credits();
    int queue;
    rx_credit = 0;
    rx_credit_queue = 4'($urandom);
    for (int step = 0; step < 16; step++) begin
      queue = (grant_pointer + step) % 16;
      if (to_grant[queue] > 0) begin
        to_grant[queue]--;
        core_credits[queue]++;
        if (core_credits[queue] > CORE_DEPTH) begin
          fail($sformatf("bench granted %0d credits for queue %0d", core_credits[queue], queue));
        end
        rx_credit = 1;
        rx_credit_queue = queue[3:0];
        grant_pointer = (queue + 1) % 16;
        return;
      end
    end
  endfunction

  // Report the error output once after each reset, because it holds until reset
  bit error_reported;

  always @(negedge clk) begin
    if (!rst_n) begin
      ej_valid = 0;
      rx_credit = 0;
      error_reported = 0;
    end else begin
      if (rx_valid) begin
        take_flit();
      end
      drive_ejection();
      drive_credits();
      if (error && !error_reported) begin
        fail("lane error output set");
        error_reported = 1;
      end
    end
  end

  // Count refill beats that find room only by the entry that the refill writer frees in the same cycle
  // This probes the staging block, so the cases can show that they reach the writer's tightest state.
  int unsigned same_cycle_beats;

  always @(negedge clk) begin
    if (rst_n && dut.u_staging.rw_alloc && $countones(dut.u_staging.rw_valid) == 3 &&
        (dut.u_staging.rw_valid & dut.u_staging.rw_write) != 4'd0) begin
      same_cycle_beats++;
    end
  end

  // Common steps
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void progress(string text);
    $display("[cycle %0d] banks %0d %s: %s", cycle, STAGING_BANKS, case_name, text);
  endfunction

  // Print a figure against its expected value or its bar
  function automatic void judge(string what, int figure, int value, bit kind);
    string bound;
    string verdict;
    bit ok;
    ok = (kind == AT_LEAST) ? figure >= value : figure == value;
    bound = (kind == AT_LEAST) ? "bar" : "expected";
    verdict = ok ? "pass" : "FAIL";
    $display("lane-bench: banks %0d %s: %s = %0d, %s %0d, %s", STAGING_BANKS, case_name, what, figure, bound, value,
             verdict);
    if (!ok) begin
      case_errors++;
    end
  endfunction

  // List the queues of the drain requests since reset, in the order they reached the engine model
  function automatic string request_order();
    string text;
    text = "";
    foreach (u_engine.request_queues[index]) begin
      text = {text, (index > 0) ? " " : "", $sformatf("%0d", u_engine.request_queues[index])};
    end
    return text;
  endfunction

  function automatic int unsigned held_flits(int queue);
    return expected[queue].size();
  endfunction

  task automatic send(int queue, int count);
    for (int index = 0; index < count; index++) begin
      send_queue.push_back(queue);
    end
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (send_queue.size() > 0) begin
      fail($sformatf("%0d flits still not accepted by the lane after %0d cycles", send_queue.size(), limit));
    end
  endtask

  // Give a queue credits now and one more for every flit it receives
  task automatic release_queue(int queue);
    to_grant[queue] += CORE_DEPTH - core_credits[queue] - to_grant[queue];
    give_back[queue] = 1;
  endtask

  // Wait until the engine model holds a number of drain requests unanswered
  task automatic wait_drain_waiting(int count, int limit);
    int waited;
    waited = 0;
    while (u_engine.drain_outstanding() < count && waited < limit) begin
      step(1);
      waited++;
    end
    if (u_engine.drain_outstanding() < count) begin
      fail($sformatf("%0d drain requests outstanding after %0d cycles, expected %0d", u_engine.drain_outstanding(),
                     limit, count));
    end
  endtask

  // Wait until the engine model has sent a number of DRAIN_RETRYs
  task automatic wait_retries(int count, int limit);
    int waited;
    waited = 0;
    while (u_engine.retries_sent < count && waited < limit) begin
      step(1);
      waited++;
    end
    if (u_engine.retries_sent < count) begin
      fail($sformatf("%0d DRAIN_RETRYs sent after %0d cycles, expected %0d", u_engine.retries_sent, limit, count));
    end
  endtask

  // Wait until a ring has a number of drained blocks
  task automatic wait_drained(int ring, int blocks, int limit);
    int waited;
    waited = 0;
    while (u_engine.written[ring] < blocks && waited < limit) begin
      step(1);
      waited++;
    end
    if (u_engine.written[ring] < blocks) begin
      fail($sformatf("ring %0d: %0d blocks drained after %0d cycles, expected %0d", ring, u_engine.written[ring], limit,
                     blocks));
    end
  endtask

  // Release a queue and wait until every flit of it has been delivered
  task automatic deliver_queue(int queue, int limit);
    int waited;
    release_queue(queue);
    waited = 0;
    while (held_flits(queue) > 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (held_flits(queue) > 0) begin
      fail($sformatf("queue %0d: %0d of %0d accepted flits not delivered after %0d cycles", queue, held_flits(queue),
                     accepted[queue], limit));
    end
  endtask

  // Reset the lane and the engine model, and wait for the input credits
  task automatic reset_lane();
    int waited;
    @(negedge clk);
    rst_n = 0;
    step(8);
    clear_ports();
    u_engine.clear();
    rst_n = 1;
    waited = 0;
    while (ej_credits < INPUT_DEPTH && waited < 100) begin
      step(1);
      waited++;
    end
    if (ej_credits < INPUT_DEPTH) begin
      fail($sformatf("lane granted %0d input credits within 100 cycles of reset", ej_credits));
    end
  endtask

  // Start a case from reset
  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    same_cycle_beats = 0;
    errors = 0;
    u_engine.errors = 0;
    reset_lane();
    progress("from reset");
  endtask

  // Answer everything, deliver every flit and close the case
  task automatic finish_case(int limit);
    int waited;
    u_engine.answer_drains = 1;
    u_engine.answer_refills = 1;
    for (int ring = 0; ring < 64; ring++) begin
      u_engine.commit_limit[ring] = -1;
    end
    for (int queue = 0; queue < 16; queue++) begin
      if (held_flits(queue) > 0) begin
        release_queue(queue);
      end
    end
    stream_queue = -1;
    waited = 0;
    while ((accepted_total != delivered_total || send_queue.size() > 0) && waited < limit) begin
      step(1);
      waited++;
    end
    for (int queue = 0; queue < 16; queue++) begin
      if (held_flits(queue) > 0) begin
        fail($sformatf("queue %0d: %0d of %0d accepted flits never delivered", queue, held_flits(queue), accepted[queue]));
      end
    end
    step(20);
    if (u_engine.drain_outstanding() != 0 || u_engine.refill_outstanding() != 0) begin
      fail($sformatf("%0d drain and %0d refill requests left outstanding at rest",
                     u_engine.drain_outstanding(), u_engine.refill_outstanding()));
    end
    errors += u_engine.errors;
    progress($sformatf("%0d flits delivered, %0d blocks drained and %0d refilled, %0d errors", delivered_total,
                       u_engine.drained_blocks, u_engine.refilled_blocks, errors));
    if (errors > 0 || case_errors > 0) begin
      failed_cases++;
      $display("lane-bench: banks %0d %s: FAIL", STAGING_BANKS, case_name);
    end else begin
      passed_cases++;
      $display("lane-bench: banks %0d %s: pass", STAGING_BANKS, case_name);
    end

    // Hold the lane in reset until the next case, so that an error output left set is not counted there
    @(negedge clk);
    rst_n = 0;
  endtask

  // Both blocks of a queue are requested at exactly 8 flits, with no answer from the engine
  task automatic run_drain_pair();
    begin_case("drain_pair");
    u_engine.answer_drains = 0;
    send(6, 8);
    wait_sent(100);
    step(300);
    judge("drain requests for 8 flits of one queue", u_engine.drain_requests, 2, EXACT);
    finish_case(2000);
  endtask

  // Six queues of 8 flits want 12 drains, of which 8 may be outstanding
  task automatic run_drain_limit();
    begin_case("drain_limit");
    u_engine.answer_drains = 0;
    for (int queue = 1; queue < 12; queue += 2) begin
      send(queue, 8);
    end
    wait_sent(200);
    step(400);
    judge("drain requests outstanding for 8 flits in each of six queues", u_engine.drain_peak, DRAIN_LIMIT, EXACT);

    // Answer, and expect the other four requests
    u_engine.answer_drains = 1;
    step(400);
    judge("drain requests in all once answered", u_engine.drain_requests, 12, EXACT);
    progress($sformatf("drain requests by queue in order: %s", request_order()));
    finish_case(3000);
  endtask

  // Spill every flit of one queue while the engine answers each drain request 2 cycles later
  task automatic run_drain_rate();
    int unsigned start_blocks;
    int unsigned start_accepted;
    int rate;
    begin_case("drain_rate");

    // Stream into queue 2, then measure over MEASURE_CYCLES
    stream_queue = 2;
    step(1000);
    start_blocks = u_engine.drained_blocks;
    start_accepted = accepted_total;
    progress($sformatf("measuring over %0d cycles", MEASURE_CYCLES));
    step(MEASURE_CYCLES);
    stream_queue = -1;
    rate = 4000 * (u_engine.drained_blocks - start_blocks) / MEASURE_CYCLES;
    progress($sformatf("spilled %0d flits per 1000 cycles", 1000 * (accepted_total - start_accepted) / MEASURE_CYCLES));
    judge("drain flits per 1000 cycles", rate, RATE_BAR, AT_LEAST);
    finish_case(20000);
  endtask

  // Drain two blocks of each of queues 0, 1 and 2, with the DRAIN_GOs as close as the pacing allows
  // At three banks the second block of queue 0 starts in the same bank as the first block of queue 1, so the
  // lane must ask for queue 2 before queue 1 to keep its blocks in bank order, and the DRAIN_GOs then follow
  // 5 cycles apart across the rings. Each round starts from reset and holds the answers 0 to 3 cycles longer,
  // so that the DRAIN_GOs meet every phase of the bank rotation.
  task automatic run_drain_rings();
    int right_rounds;
    right_rounds = 0;
    begin_case("drain_rings");
    for (int delay = 0; delay < ROTATION_PHASES; delay++) begin
      if (delay > 0) begin
        reset_lane();
      end

      // Hold the answers until all six requests are in
      u_engine.answer_drains = 0;
      for (int queue = 0; queue < 3; queue++) begin
        send(queue, 8);
      end
      wait_sent(100);
      wait_drain_waiting(6, 300);
      step(delay);

      // Answer, wait for the last block and deliver every flit through refill
      u_engine.answer_drains = 1;
      wait_drained(16 * LANE + 2, 2, 300);
      for (int queue = 0; queue < 3; queue++) begin
        deliver_queue(queue, 2000);
      end
      progress($sformatf("delay %0d: drain requests by queue %s, DRAIN_GOs at least %0d cycles apart for one ring and %0d for another, %0d changes of ring",
                         delay, request_order(), u_engine.least_go_gap_same, u_engine.least_go_gap_other,
                         u_engine.go_ring_changes));
      if (u_engine.drained_blocks == 6 && u_engine.go_ring_changes == 2) begin
        right_rounds++;
      end
    end
    judge("rounds with 6 blocks drained and 2 changes of ring between DRAIN_GOs", right_rounds, ROTATION_PHASES,
          EXACT);
    finish_case(2000);
  endtask

  // Fill the head region with blocks left in memory, then free it with credits while refills go unanswered
  task automatic run_refill_head();
    int queue;
    int ring;
    int waiting;
    int tail_flits;
    int tail_position;
    bit lends;
    int room;
    int want;
    queue = 5;
    ring = 16 * LANE + queue;
    begin_case("refill_head");

    // Spill enough for the head region, five or six committed blocks and the rest of the tail region
    send(queue, 8 * STAGING_BANKS + 24);
    wait_sent(1000);
    step(600);
    waiting = u_engine.committed_free(ring);
    tail_flits = accepted[queue] - 4 * u_engine.written[ring];
    progress($sformatf("head region filled by %0d blocks, %0d committed blocks in memory, %0d flits in the tail region",
                       u_engine.refilled_blocks, waiting, tail_flits));
    judge("blocks refilled into the head region of a queue without credits", u_engine.refilled_blocks, KEPT_BLOCKS,
          EXACT);

    // Decide whether T lends its other half once the queue has credits
    // Without credits no flit is read from T, so its read pointer stands 4 slots on for every drained block. A
    // loan lets the writer go on from the end of H into the B blocks of the lent half. With fewer banks H first takes
    // back the half that T borrowed, which the credits allow because T then holds fewer flits than a drain needs.
    tail_position = (4 * u_engine.written[ring]) % HALF_SLOTS;
    lends = tail_flits < LEND_THRESHOLD && tail_position + tail_flits < HALF_SLOTS && u_engine.drain_outstanding() == 0
            && waiting > 0;
    room = lends ? HEAD_BLOCKS + LENT_BLOCKS : HEAD_BLOCKS;
    if (lends) begin
      progress($sformatf("T lends a half, so the head region has room for %0d blocks", room));
    end else begin
      progress($sformatf("T keeps both halves, so the head region has room for %0d blocks", room));
    end

    // Free the head region with unanswered refills
    u_engine.answer_refills = 0;
    u_engine.restart_peaks();
    release_queue(queue);
    step(600);
    want = waiting < room ? waiting : room;
    want = want < REFILL_LIMIT ? want : REFILL_LIMIT;
    judge("flits delivered before the refills are answered", delivered[queue], 4 * KEPT_BLOCKS, EXACT);
    judge("refill requests outstanding as the head region frees", u_engine.refill_peak, want, EXACT);
    finish_case(4000);
  endtask

  // Queues with committed blocks and empty head regions, refills unanswered
  task automatic run_refill_queues();
    begin_case("refill_queues");
    u_engine.answer_refills = 0;
    for (int queue = 8; queue < 12; queue++) begin
      u_engine.commit_limit[16 * LANE + queue] = 1;
      send(queue, 8);
    end
    wait_sent(200);
    step(600);
    judge("refill requests outstanding, four queues with one committed block each", u_engine.refill_peak, 4, EXACT);

    // Commit the second block of each queue
    for (int queue = 8; queue < 12; queue++) begin
      u_engine.commit_limit[16 * LANE + queue] = -1;
    end
    step(400);
    judge("refill requests outstanding, four queues with two committed blocks each", u_engine.refill_peak, 8, EXACT);

    // Three more queues bring the blocks wanted to 14
    for (int queue = 12; queue < 15; queue++) begin
      send(queue, 8);
    end
    wait_sent(200);
    step(600);
    judge("refill requests outstanding, 14 committed blocks wanted", u_engine.refill_peak, REFILL_LIMIT, EXACT);
    progress($sformatf("drain requests by queue in order: %s", request_order()));
    finish_case(4000);
  endtask

  // Reinject a memory backlog with refill beats 2 cycles after each request
  task automatic run_refill_rate();
    int queue;
    int unsigned start_delivered;
    int rate;
    int backlog;
    queue = 3;
    begin_case("refill_rate");

    // Build the backlog in memory behind a core without credits
    progress($sformatf("building a backlog of %0d flits", 1100 * STAGING_BANKS + 100));
    send(queue, 1100 * STAGING_BANKS + 100);
    wait_sent(12000);
    step(500);
    progress($sformatf("backlog built, %0d blocks in memory", u_engine.committed_free(16 * LANE + queue)));

    // Give the queue every credit, then measure over MEASURE_CYCLES
    release_queue(queue);
    step(1000);
    start_delivered = delivered[queue];
    progress($sformatf("measuring over %0d cycles", MEASURE_CYCLES));
    step(MEASURE_CYCLES);
    rate = 1000 * (delivered[queue] - start_delivered) / MEASURE_CYCLES;
    backlog = held_flits(queue);
    if (backlog < 64) begin
      fail($sformatf("backlog ran down to %0d flits during the measurement", backlog));
    end
    progress($sformatf("%0d refill beats took the entry written in their own cycle", same_cycle_beats));
    judge("flits reinjected from memory per 1000 cycles", rate, RATE_BAR, AT_LEAST);
    finish_case(12000);
  endtask

  // Refill queues 0 and 1 side by side, so that refill beats of the two rings follow each other
  // Both queues build a memory backlog behind cores without credits. Their head regions are then freed with
  // the refills held back, and the held requests are answered 0 to 3 cycles later in each round, so that the
  // first beat meets every phase of the bank rotation. The lane takes the queues in turn, so at least half
  // the blocks follow a beat of the other ring. At three banks it keeps its blocks in bank order, and the next
  // blocks of the two queues start in one bank only once in three blocks, so a third of them do.
  task automatic run_refill_rings();
    int want;
    int waited;
    int right_rounds;
    int unsigned start_blocks;
    int unsigned start_changes;
    int unsigned blocks;
    int unsigned changes;
    right_rounds = 0;
    want = (2 * HEAD_BLOCKS < REFILL_LIMIT) ? 2 * HEAD_BLOCKS : REFILL_LIMIT;
    begin_case("refill_rings");
    for (int delay = 0; delay < ROTATION_PHASES; delay++) begin
      if (delay > 0) begin
        reset_lane();
      end

      // Build both backlogs, a block of each queue in turn
      for (int block = 0; block < 2 * STAGING_BANKS + 18; block++) begin
        send(0, 4);
        send(1, 4);
      end
      wait_sent(2000);
      step(500);

      // Free both head regions with the refills held back
      u_engine.answer_refills = 0;
      release_queue(0);
      release_queue(1);
      waited = 0;
      while (u_engine.refill_outstanding() < want && waited < 1000) begin
        step(1);
        waited++;
      end
      if (u_engine.refill_outstanding() < want) begin
        fail($sformatf("%0d refill requests outstanding after %0d cycles, expected %0d",
                       u_engine.refill_outstanding(), waited, want));
      end
      step(delay);

      // Answer, and deliver every flit
      start_blocks = u_engine.refilled_blocks;
      start_changes = u_engine.beat_ring_changes;
      u_engine.answer_refills = 1;
      deliver_queue(0, 4000);
      deliver_queue(1, 4000);
      blocks = u_engine.refilled_blocks - start_blocks;
      changes = u_engine.beat_ring_changes - start_changes;
      progress($sformatf("delay %0d: %0d blocks refilled after the hold, %0d of them after a beat of the other ring, beats at least %0d cycles apart for one ring and %0d for another",
                         delay, blocks, changes, u_engine.least_beat_gap_same, u_engine.least_beat_gap_other));
      if (blocks > 0 && ((STAGING_BANKS == 3) ? 3 * changes >= blocks : 2 * changes >= blocks)) begin
        right_rounds++;
      end
    end
    progress($sformatf("%0d refill beats took the entry written in their own cycle", same_cycle_beats));
    judge((STAGING_BANKS == 3) ? "rounds in which at least a third of the blocks refilled after the hold follow a beat of the other ring" :
                                 "rounds in which at least half the blocks refilled after the hold follow a beat of the other ring",
          right_rounds, ROTATION_PHASES, EXACT);
    finish_case(4000);
  endtask

  // Send flits to a set of queues by blocks of four in turn, at most one a cycle
  task automatic send_blocks(int queues [$], int flits);
    for (int index = 0; index < flits; index++) begin
      send_queue.push_back(queues[(index / 4) % queues.size()]);
    end
  endtask

  // Fill queues 5 and 10 into memory by blocks of four in turn, then stream into queues 2, 7 and 12 the same way
  // Nothing of the five queues is credited, so every flit spills and every block is drained. A stream of
  // several queues by blocks makes consecutive DRAIN_GOs go to different rings.
  task automatic build_ring_backlogs(int stream_cycles);
    progress("4800 flits into queues 5 and 10 by blocks of four in turn");
    send_blocks({5, 10}, 4800);
    wait_sent(40000);
    step(500);
    progress($sformatf("backlogs built, %0d and %0d blocks in memory", u_engine.written[16 * LANE + 5],
                       u_engine.written[16 * LANE + 10]));
    progress($sformatf("one flit a cycle into queues 2, 7 and 12 by blocks of four in turn for %0d cycles",
                       stream_cycles));
    send_blocks({2, 7, 12}, stream_cycles);
  endtask

  // Measure how fast the lane takes flits of three queues that drain by blocks of different rings
  task automatic run_drain_rings_rate();
    int unsigned start_accepted;
    int rate;
    begin_case("drain_rings_rate");
    build_ring_backlogs(1000 + MEASURE_CYCLES);
    step(1000);
    start_accepted = accepted_total;
    progress($sformatf("measuring over %0d cycles", MEASURE_CYCLES));
    step(MEASURE_CYCLES);
    rate = 1000 * (accepted_total - start_accepted) / MEASURE_CYCLES;
    send_queue.delete();
    progress($sformatf("%0d blocks drained in all", u_engine.drained_blocks));
    judge("flits taken per 1000 cycles, queues 2, 7 and 12 by blocks of four", rate, RATE_BAR, AT_LEAST);
    finish_case(60000);
  endtask

  // Measure reinjection of queues 5 and 10 from memory once the stream into queues 2, 7 and 12 has stopped
  // The two queues are refilled by turns, so consecutive refill beats go to different rings.
  task automatic run_refill_rings_rate();
    int unsigned start_delivered;
    int rate;
    int backlog;
    begin_case("refill_rings_rate");
    build_ring_backlogs(1000 + MEASURE_CYCLES);
    step(1000 + MEASURE_CYCLES);
    send_queue.delete();

    // Give both queues every credit, then measure over MEASURE_CYCLES
    progress("127 credits each for queues 5 and 10");
    release_queue(5);
    release_queue(10);
    step(1000);
    start_delivered = delivered[5] + delivered[10];
    progress($sformatf("measuring over %0d cycles", MEASURE_CYCLES));
    step(MEASURE_CYCLES);
    rate = 1000 * (delivered[5] + delivered[10] - start_delivered) / MEASURE_CYCLES;
    for (int queue = 5; queue <= 10; queue += 5) begin
      backlog = held_flits(queue);
      if (backlog < 64) begin
        fail($sformatf("queue %0d backlog ran down to %0d flits during the measurement", queue, backlog));
      end
    end
    progress($sformatf("queues 5 and 10 reinjected %0d and %0d flits in all", delivered[5], delivered[10]));
    judge("flits reinjected from memory per 1000 cycles, queues 5 and 10 together", rate, RATE_BAR, AT_LEAST);
    finish_case(60000);
  endtask

  // Answer the two drain requests of a queue with one or two DRAIN_RETRYs, then grant every request
  // Each round starts from reset and holds the answers 0 to 63 cycles longer than the last, so that the retry
  // meets every phase of a 64-cycle timer in the lane. Flits sent after the retry make blocks ready at once, so
  // only the wait keeps the lane from asking again.
  task automatic run_retry(string name, int queue, int retries, int more_flits, int blocks);
    int ring;
    int gap;
    int least_gap;
    int most_gap;
    int right_rounds;
    ring = 16 * LANE + queue;
    least_gap = 1 << 30;
    most_gap = -1;
    right_rounds = 0;
    begin_case(name);
    progress($sformatf("8 flits into queue %0d, %0d DRAIN_RETRYs, %0d more flits, %0d rounds", queue, retries,
                       more_flits, RETRY_PHASES));
    for (int delay = 0; delay < RETRY_PHASES; delay++) begin
      if (delay > 0) begin
        reset_lane();
      end

      // Hold the answers until both requests of the queue are in
      u_engine.answer_drains = 0;
      u_engine.retry_count[ring] = retries;
      u_engine.oldest_seq[ring] = next_seq[queue];
      send(queue, 8);
      wait_sent(100);
      wait_drain_waiting(2, 300);
      step(delay);

      // Retry, send more flits and wait for every block to drain
      u_engine.answer_drains = 1;
      wait_retries(retries, 100);
      send(queue, more_flits);
      wait_sent(100);
      wait_drained(ring, blocks, 1000);

      // Deliver every flit through refill
      deliver_queue(queue, 3000);
      gap = u_engine.retry_gap[ring];
      progress($sformatf("delay %0d: request %0d cycles after the retry, %0d requests, %0d blocks drained, %0d refilled",
                         delay, gap, u_engine.drain_requests, u_engine.written[ring], u_engine.refilled_blocks));
      if (gap < least_gap) begin
        least_gap = gap;
      end
      if (gap > most_gap) begin
        most_gap = gap;
      end
      if (u_engine.drain_requests == 4 && u_engine.written[ring] == blocks && u_engine.refilled_blocks == blocks) begin
        right_rounds++;
      end
    end

    progress($sformatf("next request %0d to %0d cycles after the last DRAIN_RETRY", least_gap, most_gap));
    judge("least cycles from the last DRAIN_RETRY to the next drain request of the queue", least_gap,
          u_engine.retry_wait, AT_LEAST);
    judge($sformatf("rounds with 4 drain requests and %0d blocks drained and refilled", blocks), right_rounds,
          RETRY_PHASES, EXACT);
    finish_case(3000);
  endtask

  // Run every case
  initial begin
    failed_cases = 0;
    passed_cases = 0;
    case_name = "start";
    $display("lane-bench: niu_lane with %0d staging banks, lane %0d, rate bar %0d flits per 1000 cycles",
             STAGING_BANKS, LANE, RATE_BAR);
    run_drain_pair();
    run_drain_limit();
    run_drain_rate();
    run_drain_rings();
    run_refill_head();
    run_refill_queues();
    run_refill_rate();
    run_refill_rings();
    run_retry("drain_retry", 7, 1, 4, 3);
    run_retry("drain_retry_both", 12, 2, 0, 2);
    run_drain_rings_rate();
    run_refill_rings_rate();
    $display("lane-bench: banks %0d: %0d cases passed, %0d failed, %0d cycles", STAGING_BANKS, passed_cases,
             failed_cases, cycle);
    if (failed_cases > 0) begin
      $display("LANE BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("LANE BENCH PASS");
    $finish;
  end

endmodule
