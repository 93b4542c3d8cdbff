// Testbench runs

  // Send one flit into an idle path and return its mesh to core latency
  task automatic probe_latency(int core, int queue, output int latency);
    int unsigned earlier;
    earlier = delivered(core, queue);
    send(core, queue, 1);
    wait_delivered(core, queue, earlier + 1, 40, "latency probe");
    latency = u_reference.last_latency[core];
    if (latency != BYPASS_CYCLES) begin
      u_reference.fail($sformatf("core %0d queue %0d: uncontended flit took %0d cycles from mesh_ej to core_rx, expected %0d",
                                 core, queue, latency, BYPASS_CYCLES));
    end
    step(4);
  endtask

  // Hold a queue until the router has sent count flits to it, then let them settle
  task automatic fill_queue(int core, int queue, int count, int settle);
    core_hold(core, queue, 1);
    send(core, queue, count);
    wait_sent();
    step(settle);
  endtask

  // Throughput: every flit spilling while core 0 drains a memory backlog at full rate, then each other lane
  task automatic run_workload();
    int latency;
    int worst;
    int unsigned accepted_start;
    int unsigned reinjected_start;
    int eject_rate;
    int reinject_rate;
    int lane_rate;
    watchdog_limit = 60000;

    // Measure the bypass on every lane
    progress("bypass latency probes");
    worst = 0;
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue += 5) begin
        probe_latency(core, queue, latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    end

    // Measure direct flits into one lane for comparison
    core_depth(1, 2, 64);
    stream_rotate(1, 16'h0004, 100);
    step(200);
    accepted_start = u_reference.accepted_total;
    step(1000);
    stream_off();
    progress($sformatf("direct flits into one lane: %0d per 1000 cycles", u_reference.accepted_total - accepted_start));
    wait_quiet(1000, "direct flits");

    // Keep the L2 read latency short so that the figures measure the NIU
    u_l2.r_delay_max = 4;

    // Configure large rings for queues 3 and 9 of core 0
    configure_ring(3, 11, 0);
    configure_ring(9, 11, 0);
    core_depth(0, 9, 32);
    core_depth(0, 3, 8);

    // Build the backlog of queue 9 in memory
    progress("building queue 9 backlog of 6500 flits");
    fill_queue(0, 9, 6500, 100);
    progress($sformatf("queue 9 backlog built, %0d blocks written", u_l2.aw_count[9]));

    // Spill everything into queue 3 while queue 9 drains
    core_hold(0, 3, 1);
    core_hold(0, 9, 0);
    stream_rotate(0, 16'h0008, 100);
    for (int core = 1; core < 4; core++) begin
      core_transmit(core, 1, 30, 1, 4);
    end
    step(500);
    accepted_start = u_reference.accepted_total;
    reinjected_start = delivered(0, 9);
    progress("measuring over 5000 cycles");
    step(5000);
    eject_rate = (u_reference.accepted_total - accepted_start) / 5;
    reinject_rate = (delivered(0, 9) - reinjected_start) / 5;
    stream_off();
    progress($sformatf("core 0 reinjected %0d flits per 1000 cycles", reinject_rate));

    // Deliver the queue 3 backlog
    progress("draining queue 3");
    for (int core = 1; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    core_hold(0, 3, 0);
    core_depth(0, 3, 32);
    wait_quiet(20000, "queue 3 backlog");

    // Measure the other lanes from memory in turn while core 0 takes direct flits
    core_depth(0, 1, 64);
    for (int core = 1; core < 4; core++) begin
      configure_ring(16 * core, 11, 0);
      core_depth(core, 0, 32);
      fill_queue(core, 0, 1600, 100);
      core_hold(core, 0, 0);
      stream_rotate(0, 16'h0002, 100);
      step(300);
      reinjected_start = delivered(core, 0);
      step(1000);
      stream_off();
      lane_rate = delivered(core, 0) - reinjected_start;
      progress($sformatf("core %0d reinjected %0d flits per 1000 cycles", core, lane_rate));
      if (lane_rate < reinject_rate) begin
        reinject_rate = lane_rate;
      end
      wait_quiet(4000, "lane backlog");
    end

    $display("FIGURE eject_flits_per_kcycle %0d", eject_rate);
    $display("FIGURE reinject_flits_per_kcycle %0d", reinject_rate);
    $display("FIGURE bypass_latency_cycles %0d", worst);
    if (eject_rate < rate_bar) begin
      u_reference.fail($sformatf("ejection %0d flits per 1000 cycles, bar %0d", eject_rate, rate_bar));
    end
    if (reinject_rate < rate_bar) begin
      u_reference.fail($sformatf("reinjection of the slowest lane %0d flits per 1000 cycles, bar %0d", reinject_rate, rate_bar));
    end
    if (worst > BYPASS_CYCLES + 1) begin
      u_reference.fail($sformatf("bypass latency %0d cycles, bar %0d", worst, BYPASS_CYCLES + 1));
    end
    check_status("workload", 0);
  endtask

  // Ring size code of a run, or its default
  function automatic int ring_size_code(int default_code);
    int code;
    if (!$value$plusargs("ring_size=%d", code)) begin
      code = default_code;
    end
    return code;
  endfunction

  // Answer every read a fixed number of cycles after its handshake when the run names one
  function automatic bit fixed_read_cycles(output int read_cycles);
    if (!$value$plusargs("read_cycles=%d", read_cycles)) begin
      return 0;
    end
    u_l2.r_delay_min = read_cycles - 1;
    u_l2.r_delay_max = read_cycles - 1;
    return 1;
  endfunction

  // Reinjection of queue 9 of one lane from memory while the mesh ejects one flit a cycle to another core
  task automatic run_memory_reinject();
    int lane;
    int other;
    int ring;
    int read_cycles;
    int unsigned reinjected_start;
    int unsigned direct_start;
    int rate;
    int backlog;
    string figure;
    watchdog_limit = 40000;
    if (!$value$plusargs("lane=%d", lane) || lane < 0 || lane > 3) begin
      u_reference.fail("memory_reinject needs +lane=0 to +lane=3");
      lane = 0;
    end
    other = (lane == 0) ? 1 : 0;
    ring = 16 * lane + 9;

    // Answer every read 1 to 5 cycles after its handshake unless the run names a latency
    u_l2.r_delay_min = 0;
    u_l2.r_delay_max = 4;
    figure = $sformatf("memory_reinject_lane%0d", lane);
    if (fixed_read_cycles(read_cycles)) begin
      figure = $sformatf("%s_read%0d", figure, read_cycles);
    end
    progress($sformatf("lane %0d from memory, L2 reads answered %0d to %0d cycles after the handshake", lane,
                       u_l2.r_delay_min + 1, u_l2.r_delay_max + 1));

    // Start from reset with no receive credit for the queue, so that every flit goes to memory
    core_depth(lane, 9, 0);
    core_reset(CORE_RESET_CYCLES, 0);
    wait_ready();
    configure_ring(ring, 13, 0);

    // Build the backlog
    progress($sformatf("building a backlog of 3200 flits in ring %0d", ring));
    send(lane, 9, 3200);
    wait_sent();
    step(300);
    progress($sformatf("backlog built, %0d blocks written", u_l2.aw_count[ring]));

    // Grant 127 credits, returned as the core takes flits, while core 'other' takes direct flits
    core_depth(lane, 9, 127);
    core_depth(other, 1, 64);
    stream_rotate(other, 16'h0002, 100);
    step(300);
    reinjected_start = delivered(lane, 9);
    direct_start = delivered(other, 1);
    progress("measuring over 2000 cycles");
    step(2000);
    rate = (delivered(lane, 9) - reinjected_start) / 2;
    backlog = u_reference.rx_expected[lane][9].size();
    stream_off();
    progress($sformatf("lane %0d reinjected %0d flits per 1000 cycles, core %0d took %0d direct flits per 1000 cycles",
                       lane, rate, other, (delivered(other, 1) - direct_start) / 2));

    // Refuse a figure taken after the backlog ran dry
    if (backlog < 64) begin
      u_reference.fail($sformatf("ring %0d backlog ran down to %0d flits during the measurement", ring, backlog));
    end
    $display("FIGURE %s_flits_per_kcycle %0d", figure, rate);
    if (rate < rate_bar) begin
      u_reference.fail($sformatf("lane %0d reinjected %0d flits per 1000 cycles from memory, bar %0d", lane, rate,
                                 rate_bar));
    end
    check_status("memory_reinject", 0);
  endtask

  // Reinjection of one queue of core 0 that spills into memory and refills from it at once
  task automatic run_single_queue_reinject();
    int unsigned accepted_start;
    int unsigned reinjected_start;
    int eject_rate;
    int reinject_rate;
    int backlog;
    int size_code;
    watchdog_limit = 60000;
    size_code = ring_size_code(11);

    // Answer every read in the cycle after its handshake
    u_l2.r_delay_min = 0;
    u_l2.r_delay_max = 0;

    // Build the backlog of queue 5 in memory
    configure_ring(5, size_code, 0);
    core_depth(0, 5, 32);
    progress("building queue 5 backlog of 3000 flits");
    fill_queue(0, 5, 3000, 100);
    progress($sformatf("queue 5 backlog built, %0d blocks written", u_l2.aw_count[5]));

    // Spill every ejected flit into queue 5 while it reinjects
    core_hold(0, 5, 0);
    stream_rotate(0, 16'h0020, 100);
    step(500);
    accepted_start = u_reference.accepted_total;
    reinjected_start = delivered(0, 5);
    progress("measuring over 5000 cycles");
    step(5000);
    eject_rate = (u_reference.accepted_total - accepted_start) / 5;
    reinject_rate = (delivered(0, 5) - reinjected_start) / 5;
    backlog = u_reference.rx_expected[0][5].size();
    stream_off();
    progress($sformatf("ejected %0d and reinjected %0d flits per 1000 cycles, %0d flits still queued",
                       eject_rate, reinject_rate, backlog));

    // Refuse the figure if the backlog ran dry, because it would then measure the traffic and not the lane
    if (backlog < 64) begin
      u_reference.fail($sformatf("queue 5 backlog ran down to %0d flits during the measurement", backlog));
    end
    $display("FIGURE single_queue_reinject_flits_per_kcycle %0d", reinject_rate);

    // Deliver the backlog
    progress("draining queue 5");
    wait_quiet(20000, "queue 5 backlog");
    check_status("single_queue_reinject", 0);
  endtask

  // Reinjection of cores 1 and 2 from memory while every ejected flit spills into core 0
  task automatic run_two_lane_reinject();
    int unsigned accepted_start;
    int unsigned reinjected_start [3];
    int eject_rate;
    int lane_rate [3];
    int backlog;
    int size_code;
    int read_cycles;
    watchdog_limit = 80000;
    size_code = ring_size_code(11);

    // Keep the workload run's L2 read latency unless the run names one
    u_l2.r_delay_max = 4;
    void'(fixed_read_cycles(read_cycles));

    // Build the backlogs of queue 0 of cores 1 and 2 in memory
    for (int core = 1; core < 3; core++) begin
      configure_ring(16 * core, size_code, 0);
      core_depth(core, 0, 32);
      progress($sformatf("building core %0d queue 0 backlog of 4500 flits", core));
      fill_queue(core, 0, 4500, 100);
    end
    configure_ring(3, size_code, 0);
    core_depth(0, 3, 8);

    // Spill everything into queue 3 of core 0 while both backlogs reinject
    core_hold(0, 3, 1);
    core_hold(1, 0, 0);
    core_hold(2, 0, 0);
    stream_rotate(0, 16'h0008, 100);
    step(500);
    accepted_start = u_reference.accepted_total;
    for (int core = 1; core < 3; core++) begin
      reinjected_start[core] = delivered(core, 0);
    end
    progress("measuring over 5000 cycles");
    step(5000);
    eject_rate = (u_reference.accepted_total - accepted_start) / 5;
    for (int core = 1; core < 3; core++) begin
      lane_rate[core] = (delivered(core, 0) - reinjected_start[core]) / 5;
    end
    stream_off();
    progress($sformatf("ejected %0d flits per 1000 cycles, cores 1 and 2 reinjected %0d and %0d",
                       eject_rate, lane_rate[1], lane_rate[2]));

    // Refuse a figure taken after a backlog ran dry
    for (int core = 1; core < 3; core++) begin
      backlog = u_reference.rx_expected[core][0].size();
      if (backlog < 64) begin
        u_reference.fail($sformatf("core %0d queue 0 backlog ran down to %0d flits during the measurement", core, backlog));
      end
    end
    $display("FIGURE two_lane_eject_flits_per_kcycle %0d", eject_rate);
    $display("FIGURE two_lane_reinject_lane1_flits_per_kcycle %0d", lane_rate[1]);
    $display("FIGURE two_lane_reinject_lane2_flits_per_kcycle %0d", lane_rate[2]);

    // Deliver every backlog
    progress("draining queue 3 and both backlogs");
    core_hold(0, 3, 0);
    core_depth(0, 3, 32);
    wait_quiet(30000, "spilled backlogs");
    check_status("two_lane_reinject", 0);
  endtask

  // Send flits A and B of queue 5 across its last credit, behind queue 7 traffic, while queue 2 reinjects
  task automatic ordering_direct_count(int filler, int credit_delay);
    int unsigned target;
    fill_queue(1, 2, 64, 40);
    core_hold(1, 2, 0);
    send(1, 7, filler);
    send(1, 5, 2);
    send(1, 7, 8);
    target = u_router.sent_total + filler + 2;
    while (u_router.sent_total < target) begin
      step(1);
    end
    step(credit_delay);
    core_give_credit(1, 5);
    wait_quiet(3000, "direct count case");
    core_give_credit(1, 5);
    step(10);
  endtask

  // Ordering: messages into a full queue, the direct count and the late decrement
  task automatic run_ordering();
    int end_offset;
    int unsigned released_at;
    int latency;
    int lengths [3];
    watchdog_limit = 30000;
    lengths = '{1, 2, 3};

    // Messages of 1, 2 and 3 flits into full queues of core 2
    progress("messages into full queues");
    for (int queue = 1; queue < 4; queue++) begin
      configure_ring(32 + queue, 4, 0);
      core_hold(2, queue, 1);
    end
    for (int message = 0; message < 90; message++) begin
      send(2, 1 + message % 3, lengths[(message / 3) % 3]);
    end
    wait_sent();
    step(200);
    for (int queue = 1; queue < 4; queue++) begin
      core_hold(2, queue, 0);
    end
    wait_quiet(4000, "messages");

    // Direct count with a credit returned just after the spill
    progress("direct count, credit returned late");
    configure_ring(16 + 2, 6, 0);
    configure_ring(16 + 5, 4, 0);
    configure_ring(16 + 7, 6, 0);
    core_depth(1, 5, 1);
    core_hold(1, 5, 1);
    core_depth(1, 7, 127);
    send(1, 5, 7);
    wait_quiet(500, "queue 5 credits");
    step(200);
    for (int delay = 0; delay < 8; delay++) begin
      ordering_direct_count(20, delay);
    end

    // Direct count with the ejection queue full
    progress("direct count, ejection queue full");
    for (int delay = 0; delay < 8; delay += 2) begin
      ordering_direct_count(140, delay);
    end
    core_hold(1, 5, 0);
    wait_quiet(3000, "direct count");

    // Calibrate the end of a memory backlog of core 3 queue 6
    progress("late decrement sweep");
    configure_ring(48 + 6, 4, 0);
    fill_queue(3, 6, 48, 80);
    released_at = cycle;
    core_hold(3, 6, 0);
    wait_quiet(3000, "backlog calibration");
    end_offset = core_last_delivery(3, 6) - released_at;
    progress($sformatf("backlog of 48 flits delivered %0d cycles after release", end_offset));
    step(10);
    probe_latency(3, 6, latency);

    // Send a new flit at each cycle around the end of the backlog
    for (int offset = end_offset - 14; offset < end_offset + 4; offset++) begin
      fill_queue(3, 6, 48, 80);
      core_hold(3, 6, 0);
      step(offset > 0 ? offset : 0);
      send(3, 6, 1);
      wait_quiet(3000, "late decrement");
      step(6);
      probe_latency(3, 6, latency);
    end

    // Send a new flit in each cycle after the last refill read of the backlog returns
    for (int offset = 0; offset < 12; offset++) begin
      fill_queue(3, 6, 48, 80);
      core_hold(3, 6, 0);
      while (u_l2.r_count[54] != u_l2.aw_count[54] || u_l2.busy()) begin
        step(1);
      end
      step(offset);
      send(3, 6, 1);
      wait_quiet(3000, "arrival after the last refill");
      step(6);
      probe_latency(3, 6, latency);
    end

    // Lone flit after a spill that stayed in staging
    progress("lone flit after a staging-only spill");
    fill_queue(3, 6, 7, 40);
    core_hold(3, 6, 0);
    wait_quiet(1000, "staging-only spill");
    step(6);
    probe_latency(3, 6, latency);

    // Spill four flits of every queue into staging only, below the drain threshold
    progress("staging-only spill on every queue");
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue++) begin
        core_depth(core, queue, 8);
      end
    end
    step(200);

    // Hold every queue with eight credits and send twelve flits to each
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue++) begin
        core_hold(core, queue, 1);
      end
    end
    for (int index = 0; index < 12; index++) begin
      for (int core = 0; core < 4; core++) begin
        for (int queue = 0; queue < 16; queue++) begin
          send(core, queue, 1);
        end
      end
    end
    wait_sent();
    step(100);

    // Release the cores and expect every spilled flit
    release_all_cores();
    wait_quiet(2000, "staging-only spill on every queue");
    check_status("ordering", 0);

    // Run the lending cases at four banks only, because they count blocks and slots at four-bank sizes
    if (staging_banks == 4) begin
      run_lend_slow_lap();
      run_lend_empty_head();
      run_lend_review();
    end else begin
      run_drain_after_direct();
      run_drain_threshold();
    end
  endtask

  // Wait for the L2 to see a number of write or read bursts of a ring
  task automatic wait_bursts(bit read, int ring, int unsigned target, int limit, string what);
    int waited;
    waited = 0;
    while ((read ? u_l2.ar_count[ring] : u_l2.aw_count[ring]) < target && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      u_reference.fail($sformatf("%s: %0d %s bursts of ring %0d within %0d cycles, expected %0d", what,
                                 read ? u_l2.ar_count[ring] : u_l2.aw_count[ring], read ? "read" : "write",
                                 ring, limit, target));
    end
  endtask

  // Return credits to a core queue one at a time
  task automatic give_credits(int core, int queue, int count, int spacing);
    for (int index = 0; index < count; index++) begin
      core_give_credit(core, queue);
      step(spacing);
    end
  endtask

  // Bring the reader to the last lent block while its second beat is held at the L2, then keep it on slot 47
  // without a credit while spills go on
  task automatic run_lend_slow_lap();
    int unsigned base;
    int r_delay_saved;
    bit interleave_saved;
    watchdog_limit = cycle + 20000;
    progress("lending: core slow during a lap, spills resuming");
    lend_case = 1;
    r_delay_saved = u_l2.r_delay_max;
    interleave_saved = u_l2.interleave_reads;
    u_l2.r_delay_max = 8;
    u_l2.interleave_reads = 1;

    // Build a backlog of core 2 queue 4 that fills H and leaves about seven blocks in memory, enough for the
    // lent half but not for a second lap
    configure_ring(36, 6, 0);
    core_depth(2, 4, 8);
    fill_queue(2, 4, 8 + 60, 300);
    if (u_l2.ar_count[36] != 8) begin
      u_reference.fail($sformatf("lend slow lap: %0d refill reads of ring 36 behind a held core, expected 8 for a full H",
                                 u_l2.ar_count[36]));
    end
    base = delivered(2, 4);

    // Hold back the second beat of the 12th read, which is the last block of the lent half
    u_l2.r_hold_ring = 36;
    u_l2.r_hold_read = 11;
    u_l2.r_hold_armed = 1;

    // Return one credit, so that T lends and the writer runs through the lent half
    give_credits(2, 4, 1, 1);
    wait_bursts(1, 36, 12, 400, "lend slow lap: refill reads into the lent half");

    // Hold write responses so that no new block commits and no second lap opens
    u_l2.hold_responses = 1;

    // Spill at half rate and let the core take flits slowly up to slot 44
    stream_rotate(2, 16'h0010, 50);
    give_credits(2, 4, 43, 6);
    wait_delivered(2, 4, base + 44, 400, "lend slow lap: reader up to the last lent block");
    step(20);
    if (!u_l2.r_hold_waiting) begin
      u_reference.fail("lend slow lap: the second beat of the last lent block is not held at the L2");
    end

    // Give the reader a credit for slot 44 while its block is still incomplete
    give_credits(2, 4, 1, 100);
    progress($sformatf("reader at the last lent block, %0d flits delivered since the backlog", delivered(2, 4) - base));

    // Release the beat and let the reader take slots 44 to 46, then hold it on slot 47
    u_l2.r_hold_armed = 0;
    give_credits(2, 4, 2, 6);
    wait_delivered(2, 4, base + 47, 400, "lend slow lap: reader up to slot 47");
    step(300);
    if (delivered(2, 4) - base != 47) begin
      u_reference.fail($sformatf("lend slow lap: core received %0d flits for 47 credits", delivered(2, 4) - base));
    end

    // Resume the core and write responses while spills go on
    progress("reader released from slot 47");
    u_l2.hold_responses = 0;
    core_hold(2, 4, 0);
    step(800);
    stream_off();
    wait_quiet(6000, "lend slow lap");
    lend_case = 0;
    u_l2.r_delay_max = r_delay_saved;
    u_l2.interleave_reads = interleave_saved;
    expect_reached("reader wants slot 44 while its second beat is held", lend_stall_cycle);
    expect_reached("reader on slot 47 without a credit while T is busy and clear", lend_early_cycle);
    expect_reached("T takes its half back after the lap", lend_return_cycle);
    expect_reached("spill into the former lent half", lend_wrap_cycle);
  endtask

  // Lend T while H is empty with its writer at the end of H, so that the next refill must go to the start of
  // H where the reader waits
  task automatic run_lend_empty_head();
    int unsigned base;
    int b_min_saved;
    int b_max_saved;
    watchdog_limit = cycle + 20000;
    progress("lending: refill into an empty H after a loan starts");
    lend_case = 2;

    // Spill eight blocks in groups of eight flits, so that T drains each group whole, and four more flits
    configure_ring(22, 4, 0);
    core_depth(1, 6, 8);
    core_hold(1, 6, 1);
    send(1, 6, 8);
    wait_sent();
    step(40);
    for (int group = 0; group < 4; group++) begin
      send(1, 6, 8);
      wait_sent();
      step(100);
    end
    send(1, 6, 4);
    wait_sent();
    step(200);
    if (u_l2.aw_count[22] != 8 || u_l2.ar_count[22] != 8) begin
      u_reference.fail($sformatf("lend empty head: ring 22 took %0d blocks and H read %0d, expected 8 of each",
                                 u_l2.aw_count[22], u_l2.ar_count[22]));
    end

    // Read H to its end and T directly, which leaves the writer at the end of H and the reader at slot 0
    core_hold(1, 6, 0);
    wait_quiet(2000, "lend empty head, first backlog");
    step(20);

    // Take every credit with direct flits, then spill two blocks whose write responses come late
    b_min_saved = u_l2.b_delay_min;
    b_max_saved = u_l2.b_delay_max;
    u_l2.b_delay_min = 150;
    u_l2.b_delay_max = 150;
    core_hold(1, 6, 1);
    send(1, 6, 8);
    wait_sent();
    step(40);
    send(1, 6, 8);
    wait_bursts(0, 22, 10, 400, "lend empty head: drains of the second backlog");

    // Return one credit while both blocks wait for their responses, so that T lends at the first COMMIT
    base = delivered(1, 6);
    core_give_credit(1, 6);
    wait_delivered(1, 6, base + 1, 600, "lend empty head: first flit refilled after the loan");
    u_l2.b_delay_min = b_min_saved;
    u_l2.b_delay_max = b_max_saved;
    core_hold(1, 6, 0);
    wait_quiet(3000, "lend empty head");
    lend_case = 0;
    expect_reached("refill request into an empty H with T lent and the writer at the end of H", lend_empty_cycle);
  endtask

  // Start a review case from reset on one watched queue
  task automatic review_begin(int number, string what, int core, int queue);
    watchdog_limit = cycle + 60000;
    progress(what);
    core_reset(CORE_RESET_CYCLES, 0);
    wait_ready();
    step(200);
    lend_case = number;
    review_cycle = '{0, 0, 0, 0};
    review_watch(core, queue);
  endtask

  function automatic void review_watch(int core, int queue);
    review_core = core;
    review_queue = queue;
  endfunction

  // Release the watched queues, wait for every flit and check the lane error bit
  task automatic review_finish(string what);
    logic [31:0] value;
    release_all_cores();
    wait_quiet(8000, what);
    wait_axi_idle(2000);
    read_register(REG_STATUS, value);
    if (value[3]) begin
      u_reference.fail($sformatf("%s: STATUS %08h has lane_error set", what, value));
    end
    lend_case = 0;
  endtask

  // Check that a drained block holds the next four undelivered flits of a queue, in any order
  function automatic void check_drained_block(int core, int queue, int ring, int block, int first);
    logic [255:0] beats [2];
    logic [127:0] flits [4];
    bit found;
    beats[0] = u_l2.read_memory(u_reference.ring_base(ring) + 40'(block * 64));
    beats[1] = u_l2.read_memory(u_reference.ring_base(ring) + 40'(block * 64 + 32));
    flits = '{beats[0][127:0], beats[0][255:128], beats[1][127:0], beats[1][255:128]};
    for (int index = 0; index < 4; index++) begin
      found = 0;
      for (int place = 0; place < 4; place++) begin
        found |= flits[place] == u_reference.rx_expected[core][queue][first + index].flit;
      end
      if (!found) begin
        u_reference.fail($sformatf("ring %0d block %0d lacks flit seq %0d", ring, block,
                                   u_reference.flit_seq(u_reference.rx_expected[core][queue][first + index].flit)));
      end
    end
  endfunction

  // Fill H of a held queue from memory, leaving the writer at the end of H, the reader on H0 and T empty
  task automatic review_full_head(int core, int queue, int ring);
    configure_ring(ring, 4, 0);
    core_depth(core, queue, 8);
    fill_queue(core, queue, 8 + 32, 600);
    if (u_l2.ar_count[ring] != 8) begin
      u_reference.fail($sformatf("core %0d queue %0d: %0d refill reads to fill H, expected 8", core, queue, u_l2.ar_count[ring]));
    end
  endtask

  // Read T0 directly, then spill up to T8, which must drain as T1 to T4 and T5 to T8
  task automatic run_drain_after_direct();
    int unsigned base;
    review_begin(3, "drain after a direct read of T0", 0, 12);
    configure_ring(12, 4, 0);
    core_depth(0, 12, 8);
    fill_queue(0, 12, 8 + 6, 100);
    base = delivered(0, 12);
    core_give_credit(0, 12);
    wait_delivered(0, 12, base + 1, 100, "drain after direct: T0");
    send(0, 12, 3);
    wait_sent();
    step(300);
    if (u_l2.aw_count[12] != 2 || u_l2.b_count[12] != 2) begin
      u_reference.fail($sformatf("drain after direct: %0d writes and %0d responses for ring 12, expected 2",
                                 u_l2.aw_count[12], u_l2.b_count[12]));
    end else begin
      check_drained_block(0, 12, 12, 0, 0);
      check_drained_block(0, 12, 12, 1, 4);
    end
    review_finish("drain after direct");
    expect_reached("T0 read directly", review_cycle[0]);
    expect_reached("first drain starts at T1", review_cycle[1]);
  endtask

  // Spill 7 flits, which stay in T, then an eighth, which drains both blocks
  task automatic run_drain_threshold();
    review_begin(4, "drain at exactly 8 flits", 1, 12);
    configure_ring(28, 4, 0);
    core_depth(1, 12, 8);
    fill_queue(1, 12, 8 + 7, 300);
    if (u_l2.aw_count[28] != 0) begin
      u_reference.fail($sformatf("drain threshold: %0d writes for 7 flits in T, expected none", u_l2.aw_count[28]));
    end
    send(1, 12, 1);
    wait_sent();
    step(300);
    if (u_l2.aw_count[28] != 2) begin
      u_reference.fail($sformatf("drain threshold: %0d writes for 8 flits in T, expected 2", u_l2.aw_count[28]));
    end
    review_finish("drain threshold");
    expect_reached("second block requested at 8 flits", review_cycle[0]);
    expect_reached("T empty after both drains", review_cycle[1]);
  endtask

  // Leave T with flits across both halves, so that it cannot lend, and the writer at the end of H
  task automatic run_lend_end_of_head();
    int unsigned base;
    review_begin(5, "request at the end of H with no loan", 2, 12);
    configure_ring(44, 4, 0);
    core_depth(2, 12, 8);
    fill_queue(2, 12, 8 + 3, 100);

    // Read T0 to T2 directly, so that later drains leave T at an odd position
    base = delivered(2, 12);
    give_credits(2, 12, 3, 8);
    wait_delivered(2, 12, base + 3, 100, "lend end of head: T0 to T2");

    // Fill H and two memory blocks in groups of 8, which drain whole, then leave T11 to T17 in T
    for (int group = 0; group < 5; group++) begin
      send(2, 12, 8);
      wait_sent();
      step(150);
    end
    send(2, 12, 7);
    wait_sent();
    step(200);
    if (u_l2.aw_count[44] != 10 || u_l2.ar_count[44] != 8) begin
      u_reference.fail($sformatf("lend end of head: %0d writes and %0d reads for ring 44, expected 10 and 8",
                                 u_l2.aw_count[44], u_l2.ar_count[44]));
    end

    // Free H0 to H3 one credit at a time, so that the next refill must wrap to H0
    base = delivered(2, 12);
    give_credits(2, 12, 6, 8);
    wait_delivered(2, 12, base + 6, 200, "lend end of head: H0 to H5");
    wait_bursts(1, 44, 9, 300, "lend end of head: refill into H0");
    review_finish("lend end of head");
    expect_reached("request at the end of H with the flits of T across both halves", review_cycle[0]);
  endtask

  // Reach slot 31 with T lent and no lap open, giving the last credit at each cycle around the commit
  task automatic run_lend_reader_on_last();
    int core;
    int queue;
    int ring;
    int unsigned base;
    review_begin(6, "reader on slot 31 with T lent", 0, 1);
    u_l2.b_delay_min = 0;
    u_l2.b_delay_max = 0;
    for (int offset = 0; offset < 12; offset++) begin
      core = offset % 4;
      queue = 1 + offset / 4;
      ring = 16 * core + queue;
      review_watch(core, queue);
      progress($sformatf("core %0d queue %0d, last credit %0d cycles after the responses resume", core, queue, offset));

      // Fill H and hold two more blocks uncommitted in memory
      review_full_head(core, queue, ring);
      u_l2.hold_responses = 1;
      send(core, queue, 8);
      wait_sent();
      wait_bursts(0, ring, 10, 400, "lend reader on last: uncommitted drains");

      // Read up to slot 31, then commit and give the credit for slot 31
      base = delivered(core, queue);
      give_credits(core, queue, 31, 6);
      wait_delivered(core, queue, base + 31, 400, "lend reader on last: reader up to slot 31");
      step(30);
      u_l2.hold_responses = 0;
      step(offset);
      core_give_credit(core, queue);
      wait_delivered(core, queue, base + 32, 200, "lend reader on last: slot 31");
      step(100);
      core_hold(core, queue, 0);
      wait_quiet(4000, "lend reader on last");
    end
    u_l2.b_delay_min = 0;
    u_l2.b_delay_max = 20;
    review_finish("lend reader on last");
    expect_reached("request at the end of H with T lent as the reader takes slot 31", review_cycle[0]);
  endtask

  // Stall the reader at H12 with T at 7 flits, then commit and send one flit at each cycle around the loan
  task automatic review_entry_sweep(string what);
    int unsigned base;
    int unsigned responses;
    int r_delay_saved;
    for (int core = 0; core < 4; core++) begin
      for (int delay = 0; delay < 6; delay++) begin
        progress($sformatf("core %0d queue 8, flit %0d cycles after the first response", core, delay));
        if (core != 0 || delay != 0) begin
          core_reset(CORE_RESET_CYCLES, 0);
          wait_ready();
          step(200);
        end
        review_watch(core, 8);
        r_delay_saved = u_l2.r_delay_max;
        u_l2.b_delay_min = 0;
        u_l2.b_delay_max = 0;
        u_l2.interleave_reads = 1;
        u_l2.r_delay_max = 8;

        // Hold the second beat of the block for H12, so that the reader stops there
        u_l2.r_hold_ring = 16 * core + 8;
        u_l2.r_hold_read = 3;
        u_l2.r_hold_armed = 1;
        review_full_head(core, 8, 16 * core + 8);
        u_l2.hold_responses = 1;
        send(core, 8, 8);
        wait_sent();
        wait_bursts(0, 16 * core + 8, 10, 400, {what, ": uncommitted drains"});
        send(core, 8, 7);
        wait_sent();
        step(50);
        base = delivered(core, 8);
        give_credits(core, 8, 14, 6);
        wait_delivered(core, 8, base + 12, 400, {what, ": reader up to H12"});
        step(30);

        // Commit, and send the flit that brings T to 8
        responses = u_l2.b_count[16 * core + 8];
        u_l2.hold_responses = 0;
        while (u_l2.b_count[16 * core + 8] == responses) begin
          step(1);
        end
        step(delay);
        send(core, 8, 1);
        step(200);
        u_l2.r_hold_armed = 0;
        core_hold(core, 8, 0);
        wait_quiet(4000, what);
        u_l2.b_delay_max = 20;
        u_l2.interleave_reads = 0;
        u_l2.r_delay_max = r_delay_saved;
      end
    end
  endtask

  task automatic run_lend_entry_spill();
    review_begin(7, "entry into the lent half with a spill to 8 flits", 0, 8);
    review_entry_sweep("lend entry spill");
    review_finish("lend entry spill");
    expect_reached("writer enters the lent half in the cycle of the eighth spill", review_cycle[0]);
    expect_reached("lap closed with the half still lent", review_cycle[1]);
  endtask

  task automatic run_lend_spill_at_change();
    review_begin(10, "spill in the cycle of a loan", 0, 8);
    review_entry_sweep("lend spill at change");
    review_finish("lend spill at change");
    expect_reached("spill into position 15 in the cycle of the loan", review_cycle[0]);
  endtask

  // Hold the refill for H0 while the writer goes round H and the loan opens a lap
  task automatic run_lend_late_landing();
    int unsigned base;
    review_begin(8, "refill for H0 landing during a lap", 3, 12);
    u_l2.interleave_reads = 1;

    // Fill H, then put eleven blocks in memory uncommitted and read all of H
    review_full_head(3, 12, 60);
    u_l2.hold_responses = 1;
    send(3, 12, 44);
    wait_sent();
    wait_bursts(0, 60, 8 + 10, 600, "lend late landing: uncommitted drains");
    base = delivered(3, 12);
    give_credits(3, 12, 32, 4);
    wait_delivered(3, 12, base + 32, 400, "lend late landing: all of H");

    // Commit with no credit, so that H refills without a loan and the block for H0 is held
    u_l2.r_hold_ring = 60;
    u_l2.r_hold_read = 8;
    u_l2.r_hold_armed = 1;
    u_l2.hold_responses = 0;
    wait_bursts(1, 60, 16, 600, "lend late landing: refill of H");

    // Lend with one credit while the reader waits on H0, then release the block
    core_give_credit(3, 12);
    wait_bursts(1, 60, 17, 400, "lend late landing: refill into the lent half");
    step(100);
    u_l2.r_hold_armed = 0;
    wait_delivered(3, 12, base + 33, 400, "lend late landing: H0");
    u_l2.interleave_reads = 0;
    review_finish("lend late landing");
    expect_reached("block requested for H0 with no lap open", review_cycle[0]);
    expect_reached("lap opened while the block for H0 is outstanding", review_cycle[1]);
    expect_reached("block for H0 lands with a lap open", review_cycle[2]);
  endtask

  // Read a long memory backlog slowly, so that the writer reaches the end of H with a lap open
  task automatic run_lend_second_lap();
    review_begin(12, "writer at the end of H with a lap open", 3, 13);
    review_full_head(3, 13, 61);
    send(3, 13, 120);
    wait_sent();
    step(300);
    give_credits(3, 13, 120, 6);
    review_finish("lend second lap");
    expect_reached("writer waits at the end of H with a lap open", review_cycle[0]);
    expect_reached("writer enters the lent half again after waiting", review_cycle[1]);
    expect_reached("second lap opened", review_cycle[2]);
  endtask

  // Fill H from memory behind a held core, then lend T with one credit so that a lap opens
  task automatic review_open_lap(int core, int queue, int ring, int size_code, string what);
    configure_ring(ring, size_code, 0);
    core_depth(core, queue, 8);
    fill_queue(core, queue, 8 + 60, 600);
    if (u_l2.ar_count[ring] != 8) begin
      u_reference.fail($sformatf("%s: %0d refill reads of ring %0d behind a held core, expected 8 for a full H",
                                 what, u_l2.ar_count[ring], ring));
    end
    core_give_credit(core, queue);
    wait_bursts(1, ring, 12, 400, {what, ": refill reads into the lent half"});
  endtask

  // Spill in groups of 8 behind a held core without credits, so that each group drains whole
  task automatic review_groups(int core, int queue, int groups);
    for (int group = 0; group < groups; group++) begin
      send(core, queue, 8);
      wait_sent();
      step(150);
    end
    step(200);
  endtask

  // Spill at full rate into a queue whose lap stays open, so that its own half fills
  task automatic run_lend_full_half();
    int unsigned base;
    review_begin(14, "full own half with the next flit in the decision register", 0, 10);
    review_open_lap(0, 10, 10, 6, "lend full half");
    send(0, 10, 64);
    wait_sent();
    step(300);

    // Close the lap and let the backlog out
    base = delivered(0, 10);
    give_credits(0, 10, 47, 2);
    wait_delivered(0, 10, base + 47, 600, "lend full half: reader through the lent half");
    review_finish("lend full half");
    expect_reached("own half full with the next flit in the decision register", review_cycle[0]);
    expect_reached("drain requested while a flit of the queue is in the spill writer", review_cycle[1]);
    expect_reached("drain read starts while the flit waits", review_cycle[2]);
    expect_reached("waiting flit taken after the drain", review_cycle[3]);
  endtask

  // Fill the ring with uncommitted blocks and the own half behind them, then close the lap
  task automatic run_lend_return_wrapped();
    int unsigned base;
    int waited;
    review_begin(13, "return with the flits of T wrapped in its own half", 1, 10);
    review_open_lap(1, 10, 26, 2, "lend return wrapped");

    // Hold write responses, so that drains stop once the ring of 16 blocks is full
    u_l2.hold_responses = 1;
    send(1, 10, 120);
    waited = 0;
    while (u_l2.aw_count[26] - u_l2.r_count[26] < 16 && waited < 2000) begin
      step(1);
      waited++;
    end
    if (u_l2.aw_count[26] - u_l2.r_count[26] != 16) begin
      u_reference.fail($sformatf("lend return wrapped: ring 26 holds %0d blocks, expected 16",
                                 u_l2.aw_count[26] - u_l2.r_count[26]));
    end
    step(200);

    // Read to the end of the lap while T stays full
    base = delivered(1, 10);
    give_credits(1, 10, 47, 2);
    wait_delivered(1, 10, base + 47, 600, "lend return wrapped: reader through the lent half");
    step(300);

    // Commit, so that H takes blocks from the ring and drains resume
    progress("write responses resume");
    u_l2.hold_responses = 0;
    wait_sent();
    step(500);
    review_finish("lend return wrapped");
    expect_reached("flits of T wrapped in its own half with no lap open", review_cycle[0]);
    expect_reached("T takes its half back after the wrap", review_cycle[1]);
  endtask

  // Leave the read pointer of T at position 7 of its own half after a lap, then spill nine flits
  task automatic run_lend_spill_at_return();
    int unsigned base;
    review_begin(10, "spill in the cycle of a return", 2, 10);
    configure_ring(42, 6, 0);
    core_depth(2, 10, 8);

    // Read T0 to T6 directly, so that drains of whole groups move the read pointer to odd positions
    fill_queue(2, 10, 8 + 7, 100);
    base = delivered(2, 10);
    give_credits(2, 10, 7, 8);
    wait_delivered(2, 10, base + 7, 200, "lend spill at return: T0 to T6");

    // Fill H and four memory blocks, leaving T empty at T23
    review_groups(2, 10, 6);
    if (u_l2.aw_count[42] != 12 || u_l2.ar_count[42] != 8) begin
      u_reference.fail($sformatf("lend spill at return: %0d writes and %0d reads for ring 42, expected 12 and 8",
                                 u_l2.aw_count[42], u_l2.ar_count[42]));
    end

    // Lend with the first credit and read H and the lent half, which closes the lap with T empty
    base = delivered(2, 10);
    give_credits(2, 10, 48, 4);
    wait_delivered(2, 10, base + 48, 800, "lend spill at return: H and the lent half");
    step(50);

    // Bring T to 8 flits at positions 7 to 14, with the ninth flit one cycle behind
    send(2, 10, 9);
    wait_sent();
    step(200);
    review_finish("lend spill at return");
    expect_reached("spill into position 15 in the cycle of the return", review_cycle[1]);
  endtask

  // Return the lent half with T at its first 8 slots, then spill a flit every third cycle, which the reader
  // takes straight from T while queue 12 spills and drains between them
  task automatic review_return_direct(int offset);
    int unsigned base;
    configure_ring(58, 6, 0);
    configure_ring(60, 6, 0);
    core_depth(3, 10, 8);
    core_depth(3, 12, 8);
    fill_queue(3, 10, 8, 50);

    // Fill H and four memory blocks, leaving T empty at T16
    review_groups(3, 10, 6);
    if (u_l2.aw_count[58] != 12 || u_l2.ar_count[58] != 8) begin
      u_reference.fail($sformatf("lend return direct: %0d writes and %0d reads for ring 58, expected 12 and 8",
                                 u_l2.aw_count[58], u_l2.ar_count[58]));
    end

    // Lend with the first credit and read H and the lent half
    base = delivered(3, 10);
    give_credits(3, 10, 48, 4);
    wait_delivered(3, 10, base + 48, 800, "lend return direct: H and the lent half");
    step(50);

    // Spill T16 to T23, which returns the half, and read them back through memory
    send(3, 10, 8);
    wait_sent();
    step(300);
    base = delivered(3, 10);
    give_credits(3, 10, 8, 4);
    wait_delivered(3, 10, base + 8, 600, "lend return direct: T16 to T23 through memory");

    // Take the credits of queue 12, so that its flits spill and drain
    fill_queue(3, 12, 8, 50);

    // Spill from T24 on through the returned half, and release the core after the first two flits
    // The drain reads and spills of queue 12 take banks that the spill writer would use for queue 10.
    step(offset);
    for (int index = 0; index < 30; index++) begin
      send(3, 12, 2);
      send(3, 10, 1);
      step(3);
      if (index == 1) begin
        core_hold(3, 10, 0);
      end
    end
    core_hold(3, 12, 0);
    wait_quiet(4000, "lend return direct");
  endtask

  // Sweep the phase of the spills against the bank rotation, from reset each time
  task automatic run_lend_return_direct();
    review_begin(15, "direct read of the first slot of a returned half", 3, 10);
    for (int offset = 0; offset < 8; offset++) begin
      progress($sformatf("spills start %0d cycles late", offset));
      if (offset != 0) begin
        core_reset(CORE_RESET_CYCLES, 0);
        wait_ready();
        step(200);
      end
      review_return_direct(offset);
    end
    review_finish("lend return direct");
    expect_reached("T takes its half back", review_cycle[0]);
    expect_reached("reader on the first slot of the returned half while its spill is in the spill writer", review_cycle[1]);
    expect_reached("first slot of the returned half read after its spill is written", review_cycle[2]);
  endtask

  // Lending review cases, run in turn
  task automatic run_lend_review();
    run_drain_after_direct();
    run_drain_threshold();
    run_lend_end_of_head();
    run_lend_reader_on_last();
    run_lend_late_landing();
    run_lend_spill_at_change();
    run_lend_entry_spill();
    run_lend_second_lap();
    run_lend_full_half();
    run_lend_return_wrapped();
    run_lend_spill_at_return();
    run_lend_return_direct();
  endtask

  // Overflow one queue of two lanes into memory at a time, then time the reinjection of its spilled flits
  // Two lanes at once is the most that the refill bus serves at one flit per cycle each.
  task automatic sweep_queues();
    int spilled;
    int window_bar;
    int unsigned base [2];
    int unsigned mark [2];
    int window [2];
    int cores [2];
    int waited;
    bit done;
    for (int queue = 0; queue < 16; queue++) begin

      // Vary the split between H and T, and allow half the rate bar for the change from H to T
      spilled = 40 + 8 * (queue % 3);
      window_bar = (spilled - 20) * 2000 / rate_bar;
      for (int pair = 0; pair < 2; pair++) begin
        cores = '{2 * pair, 2 * pair + 1};
        for (int pick = 0; pick < 2; pick++) begin
          if (!u_reference.ring_valid[16 * cores[pick] + queue]) begin
            configure_ring(16 * cores[pick] + queue, 2, 1);
          end
          core_depth(cores[pick], queue, 16);
          core_hold(cores[pick], queue, 1);
        end

        // Fill both queues, then let their spilled flits through memory and staging
        for (int index = 0; index < 16 + spilled; index++) begin
          send(cores[0], queue, 1);
          send(cores[1], queue, 1);
        end
        wait_sent();
        step(60);
        for (int pick = 0; pick < 2; pick++) begin
          base[pick] = delivered(cores[pick], queue);
          window[pick] = -1;
          core_hold(cores[pick], queue, 0);
        end

        // Time the flits from the 20th spilled one to the last
        waited = 0;
        done = 0;
        while (!done && waited < 2000) begin
          step(1);
          waited++;
          done = 1;
          for (int pick = 0; pick < 2; pick++) begin
            if (delivered(cores[pick], queue) - base[pick] == 20) begin
              mark[pick] = cycle;
            end
            if (window[pick] < 0 && delivered(cores[pick], queue) - base[pick] == spilled) begin
              window[pick] = cycle - mark[pick];
            end
            if (window[pick] < 0) begin
              done = 0;
            end
          end
        end
        progress($sformatf("queue %0d: last %0d spilled flits took %0d cycles on core %0d and %0d on core %0d",
                           queue, spilled - 20, window[0], cores[0], window[1], cores[1]));
        for (int pick = 0; pick < 2; pick++) begin
          if (window[pick] < 0 || window[pick] > window_bar) begin
            u_reference.fail($sformatf("core %0d queue %0d: %0d spilled flits reinjected in %0d cycles, limit %0d",
                                       cores[pick], queue, spilled - 20, window[pick], window_bar));
          end
        end
        wait_quiet(2000, "queue sweep");
      end
    end
  endtask

  // Spill into four queues of core 0 while core 1 reinjects four queues from memory
  task automatic run_interleave();
    int unsigned accepted_start;
    int unsigned reinjected_start;
    int eject_rate;
    int reinject_rate;
    watchdog_limit = 60000;
    u_l2.r_delay_max = 4;

    // Configure rings for queues 0 to 3 of cores 0 and 1
    for (int queue = 0; queue < 4; queue++) begin
      configure_ring(queue, 10, 0);
      configure_ring(16 + queue, 10, 0);
      core_depth(1, queue, 16);
      core_hold(1, queue, 1);
    end

    // Build the backlog of core 1
    progress("building a backlog of 3200 flits in four queues of core 1");
    stream_rotate(1, 16'h000F, 100);
    while (u_router.sent_total < 3200) begin
      step(1);
    end
    stream_off();
    step(100);

    // Spill into core 0 while core 1 drains
    for (int queue = 0; queue < 4; queue++) begin
      core_hold(0, queue, 1);
      core_hold(1, queue, 0);
    end
    stream_rotate(0, 16'h000F, 100);
    step(300);
    accepted_start = u_reference.accepted_total;
    reinjected_start = delivered(1, 0) + delivered(1, 1) + delivered(1, 2) + delivered(1, 3);
    progress("measuring over 2000 cycles");
    step(2000);
    eject_rate = (u_reference.accepted_total - accepted_start) / 2;
    reinject_rate = (delivered(1, 0) + delivered(1, 1) + delivered(1, 2) + delivered(1, 3) - reinjected_start) / 2;
    stream_off();
    $display("FIGURE interleave_eject_flits_per_kcycle %0d", eject_rate);
    $display("FIGURE interleave_reinject_flits_per_kcycle %0d", reinject_rate);
    if (eject_rate < rate_bar) begin
      u_reference.fail($sformatf("interleaved ejection %0d flits per 1000 cycles, bar %0d", eject_rate, rate_bar));
    end
    if (reinject_rate < rate_bar) begin
      u_reference.fail($sformatf("interleaved reinjection %0d flits per 1000 cycles, bar %0d", reinject_rate, rate_bar));
    end

    // Deliver the backlog of core 0
    for (int queue = 0; queue < 4; queue++) begin
      core_hold(0, queue, 0);
      core_depth(0, queue, 16);
    end
    wait_quiet(12000, "interleave backlog");

    // Every queue of every lane through memory
    progress("each queue in turn through staging and memory");
    sweep_queues();
    check_status("interleave", 0);
    run_two_lane_memory_rate();
    if (staging_banks < 4) begin
      spill_each_lane();
    end
  endtask

  // Every ejected flit spills into queues 0 to 3 of one lane, with nothing else ejected or reinjected
  // Sign-off's run at four banks leaves this out, because it belongs to the bars restated for fewer banks.
  task automatic spill_each_lane();
    int unsigned accepted_start;
    int rate;
    watchdog_limit = cycle + 60000;
    u_l2.r_delay_min = 0;
    u_l2.r_delay_max = 4;

    // Start from reset with no receive credit for the queues, so that every flit spills
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 4; queue++) begin
        core_depth(core, queue, 0);
      end
    end
    core_reset(CORE_RESET_CYCLES, 0);
    wait_ready();
    for (int ring = 0; ring < 64; ring++) begin
      if (ring % 16 < 4) begin
        configure_ring(ring, 13, 0);
      end
    end

    for (int core = 0; core < 4; core++) begin
      progress($sformatf("every flit spilling into queues 0 to 3 of core %0d", core));
      stream_rotate(core, 16'h000F, 100);
      step(1000);
      accepted_start = u_reference.accepted_total;
      step(3200);
      rate = (u_reference.accepted_total - accepted_start) * 10 / 32;
      stream_off();
      $display("FIGURE interleave_eject_lane%0d_flits_per_kcycle %0d", core, rate);
      if (rate < rate_bar) begin
        u_reference.fail($sformatf("lane %0d took %0d flits per 1000 cycles with every flit spilling, bar %0d", core,
                                   rate, rate_bar));
      end

      // Deliver the spilled flits
      for (int queue = 0; queue < 4; queue++) begin
        core_depth(core, queue, 16);
      end
      wait_quiet(12000, "spilled lane backlog");
    end
    check_status("interleave, every lane spilling", 0);
  endtask

  // Reinject memory backlogs in two lanes at once with nothing spilling, starting the second lane a little
  // later in each round, because the relative phase of the two lanes changes the rate
  task automatic memory_rate_pair(int first_ring, int second_ring, int spacing, int rounds);
    int rings [2];
    int unsigned start [2];
    int unsigned passed;
    int unsigned passed_total;
    int rate;
    int slowest [2];
    int backlog;
    rings = '{first_ring, second_ring};
    slowest = '{rate_bar * 2, rate_bar * 2};
    passed_total = 0;
    progress($sformatf("rings %0d and %0d reinjecting from memory, %0d rounds", first_ring, second_ring, rounds));

    // Start from reset with no receive credit for both queues
    foreach (rings[pick]) begin
      core_depth(rings[pick] / 16, rings[pick] % 16, 0);
      core_hold(rings[pick] / 16, rings[pick] % 16, 1);
    end
    core_reset(CORE_RESET_CYCLES, 0);
    wait_ready();
    foreach (rings[pick]) begin
      configure_ring(rings[pick], 13, 0);
    end

    // Build both backlogs, enough for every round
    for (int index = 0; index < 1450 * rounds + 200; index++) begin
      foreach (rings[pick]) begin
        send(rings[pick] / 16, rings[pick] % 16, 1);
      end
    end
    wait_sent();
    step(300);
    progress($sformatf("backlogs built, %0d and %0d blocks written", u_l2.aw_count[first_ring], u_l2.aw_count[second_ring]));

    // Grant 127 credits for both queues, which the cores return as they take flits
    foreach (rings[pick]) begin
      core_depth(rings[pick] / 16, rings[pick] % 16, 127);
    end

    for (int round = 0; round < rounds; round++) begin

      // Let the cores take every flit, the second one spacing * round cycles later
      core_hold(rings[0] / 16, rings[0] % 16, 0);
      step(spacing * round);
      core_hold(rings[1] / 16, rings[1] % 16, 0);
      step(300);

      // Measure one span of 1000 cycles
      foreach (rings[pick]) begin
        start[pick] = delivered(rings[pick] / 16, rings[pick] % 16);
      end
      passed = u_l2.reads_passed;
      step(1000);
      passed = u_l2.reads_passed - passed;
      passed_total += passed;
      foreach (rings[pick]) begin
        rate = delivered(rings[pick] / 16, rings[pick] % 16) - start[pick];
        if (rate < slowest[pick]) begin
          slowest[pick] = rate;
        end
        backlog = u_reference.rx_expected[rings[pick] / 16][rings[pick] % 16].size();
        if (backlog < 64) begin
          u_reference.fail($sformatf("ring %0d backlog ran down to %0d flits during round %0d", rings[pick], backlog, round));
        end
      end
      progress($sformatf("round %0d, second lane %0d cycles behind: %0d and %0d flits in 1000 cycles, %0d reads passed",
                         round, spacing * round, delivered(rings[0] / 16, rings[0] % 16) - start[0],
                         delivered(rings[1] / 16, rings[1] % 16) - start[1], passed));

      // Refuse a round whose reads came back in the wrong order
      if (u_l2.in_order_reads && passed != 0) begin
        u_reference.fail($sformatf("round %0d: %0d reads answered ahead of an older one with in-order reads", round, passed));
      end

      // Stop both cores until the lanes run out of credits
      foreach (rings[pick]) begin
        core_hold(rings[pick] / 16, rings[pick] % 16, 1);
      end
      step(200);
    end

    // Refuse out-of-order rounds in which no read was answered out of order
    if (!u_l2.in_order_reads && passed_total == 0) begin
      u_reference.fail("no read was answered ahead of an older one with reads in any order");
    end

    // Report the slowest round of each lane
    foreach (rings[pick]) begin
      $display("FIGURE memory_rate_ring%0d_flits_per_kcycle %0d", rings[pick], slowest[pick]);
      if (slowest[pick] < rate_bar) begin
        u_reference.fail($sformatf("ring %0d reinjected %0d flits per 1000 cycles from memory beside ring %0d, bar %0d",
                                   rings[pick], slowest[pick], rings[1 - pick], rate_bar));
      end
    end
    foreach (rings[pick]) begin
      core_hold(rings[pick] / 16, rings[pick] % 16, 0);
    end
    wait_quiet(8000, "memory rate backlogs");
  endtask

  // Two lanes reinject from memory at full rate while nothing spills
  task automatic run_two_lane_memory_rate();
    int delay_min;
    int delay_max;
    watchdog_limit = cycle + 60000;
    progress("two lanes reinjecting from memory");
    delay_min = u_l2.r_delay_min;
    delay_max = u_l2.r_delay_max;

    // Answer every read 2 cycles after its handshake, in order
    u_l2.r_delay_min = 1;
    u_l2.r_delay_max = 1;
    u_l2.in_order_reads = 1;
    memory_rate_pair(2, 43, 2, 4);

    // Answer every read 2 or 3 cycles after its handshake, in any order
    u_l2.r_delay_max = 2;
    u_l2.in_order_reads = 0;
    memory_rate_pair(0, 41, 2, 4);

    // Answer every read 1 to 5 cycles after its handshake, queue 0 of cores 1 and 2
    // Sign-off's run at four banks leaves this pair out, because it belongs to the bars restated for fewer banks.
    if (staging_banks < 4) begin
      watchdog_limit = cycle + 40000;
      u_l2.r_delay_min = 0;
      u_l2.r_delay_max = 4;
      memory_rate_pair(16, 32, 2, 4);
    end

    u_l2.r_delay_min = delay_min;
    u_l2.r_delay_max = delay_max;
    check_status("two lane memory rate", 0);
  endtask

  // Short spill episodes on two queues at a time, beside light traffic on every lane
  task automatic axi_episodes(int count);
    logic [15:0] masks [4];
    int cores [2];
    int queues [2];
    int lengths [2];
    int longest;
    for (int core = 0; core < 4; core++) begin
      masks[core] = 16'h0C21;
    end
    stream_random(4'hF, masks, 20);
    for (int episode = 0; episode < count; episode++) begin
      for (int pick = 0; pick < 2; pick++) begin
        cores[pick] = (episode + 2 * pick) % 4;
        queues[pick] = (pick == 0) ? ((episode % 3 == 0) ? 0 : 5) : ((episode % 2 == 0) ? 10 : 11);

        // Keep an episode within what its held queue absorbs, because the queue is released only after its
        // last flit is sent. Queue 10 takes 8 flits at the core, 16 per bank in staging and 64 in its ring.
        longest = (queues[pick] == 10) ? 72 + 16 * staging_banks : 120;
        longest = longest < 120 ? longest : 120;
        lengths[pick] = (queues[pick] == 11) ? $urandom_range(50, 12) : $urandom_range(longest, 12);
        core_hold(cores[pick], queues[pick], 1);
      end
      for (int index = 0; index < 120; index++) begin
        for (int pick = 0; pick < 2; pick++) begin
          if (index < lengths[pick]) begin
            send(cores[pick], queues[pick], 1);
          end
        end
      end
      wait_sent();
      step($urandom_range(150, 0));
      for (int pick = 0; pick < 2; pick++) begin
        core_hold(cores[pick], queues[pick], 0);
      end
      step($urandom_range(100, 0));
    end
    stream_off();
    wait_quiet(8000, "AXI episodes");
    wait_axi_idle(2000);
    step(40);
  endtask

  // Hold the write responses while four queues drain, then return them back to back
  task automatic axi_response_burst();
    logic [15:0] masks [4];
    for (int core = 0; core < 4; core++) begin
      configure_ring(16 * core + 6, 6, 0);
      core_depth(core, 6, 2);
      core_hold(core, 6, 1);
      masks[core] = 16'h0040;
    end
    u_l2.hold_responses = 1;
    stream_random(4'hF, masks, 100);
    step(600);
    progress($sformatf("%0d write responses held, releasing them", u_l2.b_total));
    u_l2.hold_responses = 0;
    step(400);
    stream_off();
    for (int core = 0; core < 4; core++) begin
      core_hold(core, 6, 0);
    end
    wait_quiet(8000, "held write responses");
    wait_axi_idle(2000);
    step(40);
  endtask

  // Spill into core 0 at full rate while three lanes reinject memory backlogs and fill the refill bus
  task automatic axi_read_port_contention(int backlog, int stall_bar);
    int longest;
    for (int core = 0; core < 4; core++) begin
      configure_ring(16 * core + 12, 6, 0);
      core_depth(core, 12, core == 0 ? 2 : 8);
      core_hold(core, 12, 1);
    end
    for (int index = 0; index < backlog; index++) begin
      for (int core = 1; core < 4; core++) begin
        send(core, 12, 1);
      end
    end
    wait_sent();
    step(200);

    // Release the backlogs and watch ejection into core 0
    stream_rotate(0, 16'h1000, 100);
    for (int core = 1; core < 4; core++) begin
      core_hold(core, 12, 0);
    end
    longest = 0;
    repeat (800) begin
      step(1);
      if (u_router.stall_cycles > longest) begin
        longest = u_router.stall_cycles;
      end
    end
    stream_off();
    progress($sformatf("longest ejection stall %0d cycles while three lanes reinjected", longest));
    if (longest > stall_bar) begin
      u_reference.fail($sformatf("ejection stalled for %0d cycles with ring space and W ready at %0d%%, limit %0d",
                                 longest, u_l2.ready_rate, stall_bar));
    end
    core_hold(0, 12, 0);
    wait_quiet(8000, "buffer read port contention");
    wait_axi_idle(2000);
  endtask

  // AXI: late write responses, reads out of order and error responses
  task automatic run_axi();
    logic [31:0] value;
    watchdog_limit = 40000;
    u_l2.b_delay_min = 0;
    u_l2.b_delay_max = 200;
    u_l2.r_delay_min = 0;
    u_l2.r_delay_max = 60;
    u_l2.interleave_reads = 1;
    u_l2.ready_rate = 60;

    // Rings on every lane, the one of queue 11 the smallest
    for (int core = 0; core < 4; core++) begin
      configure_ring(16 * core + 0, 3, 0);
      configure_ring(16 * core + 5, 3, 0);
      configure_ring(16 * core + 10, 2, 0);
      configure_ring(16 * core + 11, 0, 0);
      core_depth(core, 11, 2);
    end

    // Episodes with OKAY responses
    progress("spill episodes, write responses delayed up to 200 cycles");
    axi_episodes(12);
    progress($sformatf("%0d write and %0d read bursts", u_l2.write_bursts, u_l2.read_bursts));
    check_status("OKAY responses", 2);

    // Check that write data keep their share of the buffer read port while refills fill it
    progress("spill into core 0 while three lanes reinject from memory");
    axi_read_port_contention(300, 40);

    // Write responses returned in one burst
    progress("write responses held, then returned back to back");
    axi_response_burst();
    check_status("response burst", 2);

    // Episodes with error responses
    progress("spill episodes with error responses");
    u_reference.errors_possible = 1;
    u_l2.write_errors_pending = 3;
    u_l2.read_errors_pending = 3;
    axi_episodes(8);
    if (u_l2.write_errors_pending != 0 || u_l2.read_errors_pending != 0) begin
      u_reference.fail("the episodes did not use every planned error response");
    end
    check_status("error responses", 2);
    check_status("STATUS after its read", 2);
    check_rings_empty("after error responses");
    progress($sformatf("%0d write and %0d read bursts", u_l2.write_bursts, u_l2.read_bursts));
  endtask

  // Ring full: smallest ring until the router stalls, then a blocked queue beside a flowing one
  task automatic run_ring_full();
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    int unsigned accepted_at_stall;
    int waited;
    watchdog_limit = 20000;

    // Fill core 1 queue 8 with a ring of four blocks
    progress("filling the smallest ring");
    configure_ring(24, 0, 0);
    core_hold(1, 8, 1);
    stream_rotate(1, 16'h0100, 100);
    waited = 0;
    while (u_router.stall_cycles < 200 && waited < 3000) begin
      step(1);
      waited++;
    end
    accepted_at_stall = delivered(1, 8) + u_reference.rx_expected[1][8].size();
    progress($sformatf("router stalled after %0d flits", accepted_at_stall));
    if (u_router.stall_cycles < 200) begin
      u_reference.fail("ejection never stalled with the ring and staging of a held queue full");
    end
    if (accepted_at_stall < 8 + 16 + 32 || accepted_at_stall > 8 + 16 + 64 + 8 + 4 + 8) begin
      u_reference.fail($sformatf("%0d flits accepted before the stall, expected the core queue, ring and staging to fill first",
                                 accepted_at_stall));
    end

    // Check the ring is full and cannot be reconfigured
    stream_off();
    send(2, 0, 1);
    read_ring_status(24, value);
    if (value[15:0] != 4) begin
      u_reference.fail($sformatf("full ring 24 RING_STATUS %08h, expected 4 blocks", value));
    end
    register_access(1, REG_RING_CONFIG, ring_config_value(24, 3, 1), 1, 0, read_data, error);
    check_status("ring full", 1);
    if (delivered(2, 0) != 0) begin
      u_reference.fail("core 2 received a flit while ejection was stalled");
    end

    // Resume and deliver in order
    progress("resuming queue 8");
    core_hold(1, 8, 0);
    wait_quiet(4000, "ring full recovery");
    step(50);
    read_ring_status(24, value);
    if (value[15:0] != 0) begin
      u_reference.fail($sformatf("drained ring 24 RING_STATUS %08h, expected no blocks", value));
    end

    // Block core 2 queue 4 while queue 6 of the same core passes through memory
    progress("blocked queue beside a flowing queue");
    configure_ring(36, 6, 0);
    configure_ring(38, 6, 0);
    fill_queue(2, 4, 400, 100);
    fill_queue(2, 6, 200, 100);
    core_hold(2, 6, 0);
    wait_delivered(2, 6, 200, 2000, "queue 6 beside blocked queue 4");
    if (delivered(2, 4) != 8) begin
      u_reference.fail($sformatf("core 2 queue 4 delivered %0d flits while held with 8 credits", delivered(2, 4)));
    end
    core_hold(2, 4, 0);
    wait_quiet(4000, "blocked queue release");

    // Spill into a ring that is not configured, then configure it
    progress("spill into an unconfigured ring");
    fill_queue(3, 11, 20, 200);
    check_status("unconfigured ring", 1);
    configure_ring(59, 1, 0);
    step(300);
    if (u_l2.aw_count[59] == 0) begin
      u_reference.fail("no drain of ring 59 after it was configured");
    end
    core_hold(3, 11, 0);
    wait_quiet(2000, "configured late");
    check_status("ring full end", 2);
    run_refill_blocked_neighbour();
  endtask

  // Refill of a queue whose head region frees, beside a queue of the same core whose core takes nothing
  task automatic run_refill_blocked_neighbour();
    int unsigned start;
    int unsigned reads_before;
    int waited;
    watchdog_limit = cycle + 40000;
    progress("refill beside a queue whose core takes nothing");

    // Start from reset with no receive credit for queues 0 and 1 of core 0
    core_depth(0, 0, 0);
    core_depth(0, 1, 0);
    core_hold(0, 0, 1);
    core_hold(0, 1, 1);
    core_reset(CORE_RESET_CYCLES, 0);
    wait_ready();
    u_l2.r_delay_min = 0;
    u_l2.r_delay_max = 4;
    configure_ring(0, 13, 0);
    configure_ring(1, 2, 0);

    // Spill 600 flits of queue 0 into its ring
    send(0, 0, 600);
    wait_sent();
    step(200);

    // Grant 127 credits for queue 0, which the core keeps without returning any
    give_credits(0, 0, 127, 1);
    wait_delivered(0, 0, 127, 1000, "refill blocked neighbour: queue 0 under its credits");
    step(3000);
    progress($sformatf("queue 0 blocked after %0d flits, %0d of its %0d blocks in memory read",
                       delivered(0, 0), u_l2.ar_count[0], u_l2.aw_count[0]));

    // Spill 104 flits of queue 1, which fill its ring of 16 blocks
    send(0, 1, 104);
    waited = 0;
    while (u_router.scripted_core.size() > 0 && waited < 3000) begin
      step(1);
      waited++;
    end
    step(300);
    progress($sformatf("queue 1 spilled, %0d blocks written to ring 1 and %0d read, %0d flits still at the router",
                       u_l2.aw_count[1], u_l2.ar_count[1], u_router.scripted_core.size()));

    // Grant 127 credits for queue 1 and return one for every flit taken
    reads_before = u_l2.ar_count[1];
    start = cycle;
    core_hold(0, 1, 0);
    give_credits(0, 1, 127, 0);
    wait_delivered(0, 1, 104, 2000, "refill blocked neighbour: queue 1 beside blocked queue 0");
    progress($sformatf("queue 1 delivered %0d of 104 flits in %0d cycles, with %0d reads of ring 1",
                       delivered(0, 1), cycle - start, u_l2.ar_count[1] - reads_before));
    if (delivered(0, 0) != 127) begin
      u_reference.fail($sformatf("refill blocked neighbour: queue 0 delivered %0d flits under 127 credits", delivered(0, 0)));
    end
  endtask

  // Start steady traffic for the reset runs
  task automatic reset_traffic(int epoch);
    logic [15:0] masks [4];
    for (int core = 0; core < 4; core++) begin
      configure_ring(16 * core + 3, 2, epoch);
      core_depth(core, 3, 2);
      masks[core] = 16'h0108;
      core_transmit(core, 1, 10, 1, 3);
    end
    stream_random(4'hF, masks, 50);
  endtask

  // Reset the core domain a given number of cycles after an AXI handshake
  task automatic reset_after_handshake(bit read, int offset, int lead, int epoch);
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    int waited;

    // Wait for a drain or refill to start
    waited = 0;
    while (!(read ? (axi_arvalid && axi_arready) : (axi_awvalid && axi_awready)) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 3000) begin
      u_reference.fail($sformatf("no %s handshake to reset against (%0d flits sent, %0d undelivered, router stalled %0d cycles)",
                                 read ? "AR" : "AW", u_router.sent_since_reset, u_reference.rx_outstanding(), u_router.stall_cycles));
    end
    step(offset);
    core_reset(CORE_RESET_CYCLES, lead);

    // Access the registers in the first cfg_clk cycle after the release
    register_access(0, REG_SCRATCH, 0, 0, 1, read_data, error);
    wait_ready();

    // Check that the rings lost their configuration
    write_register(REG_RING_SELECT, 16 * (offset % 4) + 3);
    read_register(REG_RING_CONFIG, value);
    read_register(REG_RING_STATUS, value);
    reset_traffic(epoch);
  endtask

  // Core reset alone in mid-traffic, neighbours released early
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    int unsigned earlier;
    int unsigned delivered_before_reset;
    watchdog_limit = 60000;

    // Traffic with spills, drains and refills
    progress("traffic before reset");
    write_register(REG_SCRATCH, 32'hA5A5_0001);
    reset_traffic(0);
    for (int core = 0; core < 4; core++) begin
      core_hold(core, 3, 1);
    end
    step(300);
    for (int core = 0; core < 4; core++) begin
      core_hold(core, 3, 0);
    end

    // Reset during a drain burst, router and cores released two cycles early
    progress("core_rst_n during a drain burst");
    reset_after_handshake(0, 1, 2, 1);
    stream_off();
    write_register(REG_RING_SELECT, 3);
    read_register(REG_RING_CONFIG, value);
    read_register(REG_SCRATCH, value);

    // Configure a fresh ring and send one flit that must spill
    progress("one flit through a reconfigured ring");
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    wait_quiet(2000, "traffic after reset");
    delivered_before_reset = delivered(0, 3);
    core_depth(0, 3, 0);
    core_reset(CORE_RESET_CYCLES, 1);
    wait_ready();
    configure_ring(3, 1, 5);
    send(0, 3, 1);
    wait_sent();
    step(200);
    if (delivered(0, 3) != delivered_before_reset) begin
      u_reference.fail("flit of queue 3 delivered without a credit");
    end
    core_depth(0, 3, 1);
    wait_quiet(500, "single spilled flit");
    send(0, 3, 40);
    wait_sent();
    step(300);
    core_depth(0, 3, 4);
    wait_quiet(2000, "spill after reset");

    // Reset in each cycle after a write and a read handshake
    progress("core_rst_n swept over AXI bursts");
    reset_traffic(2);
    for (int offset = 0; offset < 8; offset++) begin
      for (int core = 0; core < 4; core++) begin
        core_hold(core, 3, 1);
      end
      progress($sformatf("reset %0d cycles after AW, then after AR", offset));
      reset_after_handshake(0, offset, offset % 3, 2 + offset);
      for (int core = 0; core < 4; core++) begin
        core_hold(core, 3, 1);
      end
      step(150);
      for (int core = 0; core < 4; core++) begin
        core_hold(core, 3, 0);
      end
      reset_after_handshake(1, offset, (offset + 1) % 3, 12 + offset);
      step(100);
    end

    // Release the router and cores before the NIU, with flits waiting to go
    progress("neighbours released one and two cycles early");
    stream_off();
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    for (int lead = 1; lead <= 2; lead++) begin
      earlier = delivered(lead, 4);
      fork
        core_reset(CORE_RESET_CYCLES + 8, lead);
        begin
          step(4);
          send(lead, 4, 6);
        end
      join
      wait_ready();
      wait_quiet(500, "flits sent at release");
      if (delivered(lead, 4) != earlier + 6) begin
        u_reference.fail("flits waiting at release were not delivered");
      end
    end
    for (int core = 0; core < 4; core++) begin
      core_depth(core, 3, 8);
    end
    reset_traffic(30);
    step(500);
    check_status("core reset", 2);
  endtask

  // cfg_rst_n alone in each cycle of an access
  task automatic run_cfg_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    logic [7:0] address;
    watchdog_limit = 30000;

    // Traffic through the core domain throughout
    progress("traffic while cfg_rst_n toggles");
    reset_traffic(0);
    write_register(REG_SCRATCH, 32'h1234_5678);
    write_register(REG_RING_SELECT, 3);

    for (int delay = 0; delay < 32; delay++) begin
      address = (delay % 4 == 3) ? REG_RING_SELECT : REG_SCRATCH;
      previous = (address == REG_SCRATCH) ? u_reference.scratch : {26'd0, u_reference.ring_select};
      pattern = (address == REG_SCRATCH) ? $urandom : 32'($urandom_range(63));

      // Start an access and reset the front end part way through
      lock_registers();
      fork
        raw_access(delay % 4 != 1, address, pattern, read_data, error, aborted);
        begin
          repeat (delay / 2) @(posedge cfg_clk);
          #((delay % 2) * 3ns + 2ns);
          cfg_rst_n = 0;
          #(CFG_RESET_CYCLES * 10ns);
          cfg_rst_n = 1;
        end
      join
      if (!aborted) begin
        u_reference.register_access(delay % 4 != 1, address, pattern, read_data, error, 0, 0);
      end

      // Read back at once, allowing one extra access time
      u_reg.ack_limit = 24;
      raw_access(0, address, 0, read_data, error, aborted);
      u_reg.ack_limit = 12;
      register_lock = 0;
      if (aborted || error) begin
        u_reference.fail($sformatf("first access after cfg_rst_n: aborted %0d reg_error %0d", aborted, error));
      end else if (read_data != previous && (delay % 4 == 1 || read_data != ((address == REG_SCRATCH) ? pattern : {26'd0, pattern[5:0]}))) begin
        u_reference.fail($sformatf("register %02h reads %08h after cfg_rst_n, expected %08h or %08h", address, read_data, previous, pattern));
      end else if (address == REG_SCRATCH) begin
        u_reference.scratch = read_data;
      end else begin
        u_reference.ring_select = read_data[5:0];
      end
      repeat ($urandom_range(3)) @(negedge cfg_clk);
    end

    // Core domain state must be untouched
    write_register(REG_RING_SELECT, 3);
    read_register(REG_RING_CONFIG, value);
    read_register(REG_ID, value);
    step(300);
    check_status("cfg reset", 2);
  endtask

  // Run one register access with core_rst_n asserted a given number of core cycles after the request
  task automatic sweep_access(bit write, int offset, bit with_cfg);
    logic [31:0] read_data;
    logic [31:0] pattern;
    logic [31:0] value;
    bit error;
    bit aborted;
    pattern = $urandom | 32'h1;
    write_register(REG_SCRATCH, pattern);

    // Access and reset together
    lock_registers();
    fork
      raw_access(write, REG_SCRATCH, ~pattern, read_data, error, aborted);
      begin
        @(posedge u_reg.reg_req);
        step(offset);
        if (with_cfg) begin
          both_resets(CORE_RESET_CYCLES);
        end else begin
          core_reset(CORE_RESET_CYCLES, 0);
        end
      end
    join
    if (with_cfg) begin
      @(negedge cfg_clk);
    end
    register_lock = 0;

    // Judge the outcome of the interrupted access
    if (aborted) begin
      if (!with_cfg) begin
        u_reference.fail($sformatf("access with core_rst_n %0d cycles in was not acknowledged", offset));
      end
    end else if (!write && !error && read_data != pattern) begin
      u_reference.fail($sformatf("SCRATCH read with core_rst_n %0d cycles in returned %08h without reg_error, expected %08h",
                                 offset, read_data, pattern));
    end

    // First access after the release, then the register must hold its reset value
    u_reg.ack_limit = with_cfg ? 24 : 12;
    register_access(0, REG_SCRATCH, 0, 0, 1, read_data, error);
    u_reg.ack_limit = 12;
    read_register(REG_SCRATCH, value);
  endtask

  // Core reset at minimum length over every cycle of a read and a write
  task automatic run_reg_sweep();
    logic [15:0] masks [4];
    int sweep_cycles;
    sweep_cycles = 140;
    watchdog_limit = 200000;
    for (int core = 0; core < 4; core++) begin
      masks[core] = 16'hFFFF;
    end
    stream_random(4'hF, masks, 30);

    progress("core_rst_n over each cycle of a SCRATCH write and read");
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      sweep_access(1, offset, 0);
      sweep_access(0, offset, 0);
      if (offset % 20 == 19) begin
        progress($sformatf("offset %0d done", offset));
      end
    end

    progress("both resets together");
    for (int offset = 0; offset < sweep_cycles; offset += 7) begin
      sweep_access(offset % 2, offset, 1);
    end
    wait_ready();
  endtask

  // Credits from zero after every reset
  task automatic check_grants(string what);
    wait_quiet(500, what);
    step(40);
    if (u_router.ej_grants != 8 + u_router.sent_since_reset || u_router.ej_credits != 8) begin
      u_reference.fail($sformatf("%s: router got %0d ejection grants for %0d flits and holds %0d, expected 8 more grants than flits",
                                 what, u_router.ej_grants, u_router.sent_since_reset, u_router.ej_credits));
    end
    for (int core = 0; core < 4; core++) begin
      if (core_tx_credits(core) != 4) begin
        u_reference.fail($sformatf("%s: core %0d holds %0d transmit credits, expected 4", what, core, core_tx_credits(core)));
      end
    end
  endtask

  task automatic run_credits();
    int lengths [4];
    watchdog_limit = 15000;
    lengths = '{CORE_RESET_CYCLES, 40, 100, CORE_RESET_CYCLES};
    check_grants("first reset");

    // Repeat resets of several lengths, flits waiting at the router
    for (int index = 0; index < 4; index++) begin
      progress($sformatf("reset of %0d cycles", lengths[index]));
      send(index, index, 3);
      core_reset(lengths[index], index % 3);
      wait_ready();
      check_grants($sformatf("reset %0d", index));
      wait_quiet(500, "flits at release");
    end

    // Router grants nothing until released, then one at a time
    progress("injection from zero router credits");
    u_router.inject_grant_hold = 1;
    u_router.inject_depth = 1;
    core_depth(3, 15, 127);
    core_depth(3, 14, 0);
    core_reset(CORE_RESET_CYCLES, 0);
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 1, 100, 1, 3);
    end
    wait_ready();
    step(200);
    if (u_reference.injected_total != 0) begin
      u_reference.fail("flits injected with no router credit");
    end
    u_router.inject_grant_hold = 0;
    step(300);
    u_router.inject_depth = 8;
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    wait_quiet(2000, "injection credits");

    // Core receive credits at the largest and smallest depth
    progress("127 receive credits and none");
    configure_ring(63, 3, 0);
    configure_ring(62, 3, 0);
    step(100);
    core_hold(3, 15, 1);
    send(3, 15, 130);
    send(3, 14, 20);
    wait_sent();
    step(300);
    if (delivered(3, 15) != 127) begin
      u_reference.fail($sformatf("core 3 queue 15 delivered %0d flits with 127 credits", delivered(3, 15)));
    end
    if (delivered(3, 14) != 0) begin
      u_reference.fail("core 3 queue 14 delivered a flit with no credit");
    end
    core_hold(3, 15, 0);
    core_depth(3, 14, 4);
    wait_quiet(2000, "receive credits");
    check_status("credits", 0);
  endtask

  // Transmit arbitration, fairness and router credits
  task automatic run_transmit();
    int count;
    watchdog_limit = 15000;

    // Saturate all four cores behind a slow router
    progress("four cores saturated");
    u_router.inject_drain_rate = 30;
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 1, 100, 1, 5);
    end
    step(200);
    u_reference.message_order.delete();
    u_reference.record_message_order = 1;
    step(2000);
    u_reference.record_message_order = 0;
    count = u_reference.message_order.size();
    progress($sformatf("%0d messages checked for round robin", count));
    if (count < 50) begin
      u_reference.fail($sformatf("only %0d messages injected in 2000 cycles", count));
    end
    for (int index = 0; index + 3 < count; index++) begin
      bit [3:0] seen;
      seen = 0;
      for (int offset = 0; offset < 4; offset++) begin
        seen[u_reference.message_order[index + offset]] = 1;
      end
      if (seen != 4'hF) begin
        u_reference.fail($sformatf("messages %0d to %0d came from cores %0d %0d %0d %0d, not round robin", index, index + 3,
                                   u_reference.message_order[index], u_reference.message_order[index + 1],
                                   u_reference.message_order[index + 2], u_reference.message_order[index + 3]));
        break;
      end
    end

    // Long and short messages from two cores at full rate
    progress("long messages from cores 0 and 2");
    u_router.inject_drain_rate = 100;
    core_transmit(1, 0, 0, 1, 1);
    core_transmit(3, 0, 0, 1, 1);
    core_transmit(0, 1, 100, 8, 16);
    core_transmit(2, 1, 100, 1, 2);
    step(1500);

    // Router credits withheld at random
    progress("router credits withheld");
    u_router.inject_depth = 2;
    core_transmit(1, 1, 50, 1, 6);
    core_transmit(3, 1, 50, 1, 6);
    for (int burst = 0; burst < 20; burst++) begin
      u_router.inject_grant_hold = 1;
      step($urandom_range(60, 5));
      u_router.inject_grant_hold = 0;
      step($urandom_range(60, 5));
    end
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    wait_quiet(4000, "transmit");
    progress($sformatf("%0d flits injected", u_reference.injected_total));
  endtask

  // Mixed random traffic
  task automatic random_phase(logic [15:0] masks [4], int length);
    int core;
    int queue;
    stream_random(4'hF, masks, $urandom_range(100, 30));
    u_l2.ready_rate = $urandom_range(100, 40);
    u_l2.b_delay_max = $urandom_range(200, 0);
    u_l2.r_delay_max = $urandom_range(80, 0);
    u_l2.interleave_reads = $urandom_range(1);
    u_router.inject_drain_rate = $urandom_range(100, 20);
    for (core = 0; core < 4; core++) begin
      core_consume(core, $urandom_range(100, 30));
      core_transmit(core, $urandom_range(1), $urandom_range(60, 5), 1, $urandom_range(8, 1));
      for (queue = 0; queue < 16; queue++) begin
        if (masks[core][queue]) begin
          core_hold(core, queue, $urandom_range(3) == 0);
        end
      end
    end
    for (int slice = 0; slice < length / 100; slice++) begin
      step(100);
      core = $urandom_range(3);
      queue = $urandom_range(15);
      if (masks[core][queue] && $urandom_range(3) == 0) begin
        core_hold(core, queue, 1'($urandom_range(1)));
      end
      if ($urandom_range(9) == 0) begin
        core_give_credit(core, queue);
      end
    end

    // Let held queues go so that full rings recover
    release_all_cores();
    step(300);
  endtask

  task automatic random_configure(logic [15:0] masks [4], int epoch);
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue++) begin
        if (masks[core][queue]) begin
          configure_ring(16 * core + queue, $urandom_range(4), epoch);
          core_depth(core, queue, $urandom_range(12, 1));
        end
      end
    end
  endtask

  task automatic run_random();
    logic [15:0] masks [4];
    int reset_phase;
    watchdog_limit = 80000;

    // Pick three queues per core
    for (int core = 0; core < 4; core++) begin
      masks[core] = 0;
      while ($countones(masks[core]) < 3) begin
        masks[core][$urandom_range(15)] = 1;
      end
      progress($sformatf("core %0d queues %04h", core, masks[core]));
    end
    random_configure(masks, 0);
    u_reference.errors_possible = 1;
    background_registers = 1;
    reset_phase = $urandom_range(5, 2);

    for (int phase = 0; phase < 8; phase++) begin
      progress($sformatf("phase %0d", phase));
      if (phase % 3 == 1) begin
        u_l2.write_errors_pending = 1;
        u_l2.read_errors_pending = 1;
      end
      random_phase(masks, 2500);
      if (phase == reset_phase) begin
        progress("core_rst_n in mid-traffic");
        background_registers = 0;
        while (register_lock) begin
          @(negedge cfg_clk);
        end
        core_reset(CORE_RESET_CYCLES + $urandom_range(20), $urandom_range(2));
        wait_ready();
        random_configure(masks, 1);
        background_registers = 1;
      end
    end
    stream_off();
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    u_l2.write_errors_pending = 0;
    u_l2.read_errors_pending = 0;
    background_registers = 0;
    wait_quiet(20000, "random traffic");
    wait_axi_idle(2000);
    step(50);
    progress($sformatf("%0d write and %0d read bursts", u_l2.write_bursts, u_l2.read_bursts));
    check_status("random", 2);
  endtask
