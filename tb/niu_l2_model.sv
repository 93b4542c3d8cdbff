// AXI4 L2 slave model
module niu_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct packed {
    logic [5:0]   id;
    logic [5:0]   ring;
    logic [39:0]  address;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [31:0]  due;
    logic         error;
  } transfer_t;

  localparam logic [255:0] UNWRITTEN = {8{32'hDEAD_BEEF}};

  // Controls
  int ready_rate;
  int b_delay_min;
  int b_delay_max;
  int r_delay_min;
  int r_delay_max;
  bit interleave_reads;
  bit in_order_reads;
  bit hold_responses;
  int write_errors_pending;
  int read_errors_pending;

  // Second beat of one read held back, picked by ring and read number since configuration
  int r_hold_ring;
  int unsigned r_hold_read;
  bit r_hold_armed;
  int r_hold_id;
  bit r_hold_waiting;

  // Memory applied at B
  logic [255:0] memory [longint unsigned];

  // Transfers in flight
  transfer_t write_queue [$];
  int write_beat;
  transfer_t b_queue [64][$];
  int b_total;
  transfer_t r_queue [64][$];
  int read_order [$];
  int r_beat [64];
  int r_total;
  int r_current;

  // Per ring counts since configuration
  int unsigned aw_count [64];
  int unsigned b_count [64];
  int unsigned ar_count [64];
  int unsigned r_count [64];
  int unsigned last_read_cycle [64];
  int unsigned write_bursts;
  int unsigned read_bursts;
  int unsigned wait_without_aw;
  int unsigned event_count [7];

  // Reads answered ahead of an older outstanding read
  int unsigned reads_passed;

  // Previous cycle, for stability checks
  logic aw_stall;
  logic [53:0] aw_previous;
  logic w_stall;
  logic [256:0] w_previous;
  logic ar_stall;
  logic [53:0] ar_previous;

  initial begin
    ready_rate = 100;
    b_delay_min = 0;
    b_delay_max = 20;
    r_delay_min = 0;
    r_delay_max = 20;
    interleave_reads = 0;
    in_order_reads = 0;
    hold_responses = 0;
    write_errors_pending = 0;
    read_errors_pending = 0;
    r_hold_ring = -1;
    r_hold_read = 0;
    r_hold_armed = 0;
    r_hold_id = -1;
    r_hold_waiting = 0;
    write_bursts = 0;
    read_bursts = 0;
    reads_passed = 0;
    for (int index = 0; index < 7; index++) begin
      event_count[index] = 0;
    end
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    clear_transfers();
  end

  function automatic void clear_transfers();
    write_queue.delete();
    write_beat = 0;
    for (int id = 0; id < 64; id++) begin
      b_queue[id].delete();
      r_queue[id].delete();
      r_beat[id] = 0;
      aw_count[id] = 0;
      b_count[id] = 0;
      ar_count[id] = 0;
      r_count[id] = 0;
      last_read_cycle[id] = 0;
    end
    read_order.delete();
    b_total = 0;
    r_total = 0;
    r_current = -1;
    r_hold_id = -1;
    wait_without_aw = 0;
    aw_stall = 0;
    w_stall = 0;
    ar_stall = 0;
  endfunction

  function automatic void ring_configured(int ring);
    aw_count[ring] = 0;
    b_count[ring] = 0;
    ar_count[ring] = 0;
    r_count[ring] = 0;
  endfunction

  function automatic bit busy();
    return write_queue.size() > 0 || b_total > 0 || r_total > 0 || axi_bvalid || axi_rvalid;
  endfunction

  function automatic void fail(string text);
    niu_tb.u_reference.fail({"axi: ", text});
  endfunction

  function automatic void exempt_block(logic [255:0] beat0, logic [255:0] beat1);
    niu_tb.u_reference.exempt_flit(beat0[127:0]);
    niu_tb.u_reference.exempt_flit(beat0[255:128]);
    niu_tb.u_reference.exempt_flit(beat1[127:0]);
    niu_tb.u_reference.exempt_flit(beat1[255:128]);
  endfunction

  function automatic logic [255:0] read_memory(logic [39:0] address);
    longint unsigned key;
    key = longint'(address >> 5);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return UNWRITTEN;
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length,
                                      logic [2:0] size, logic [1:0] burst);
    if (length != 1 || size != 5 || burst != 1) begin
      fail($sformatf("%s len %0d size %0d burst %0d, expected 1, 5 and INCR", channel, length, size, burst));
    end
    if (address[5:0] != 0) begin
      fail($sformatf("%s address %010h not 64-byte aligned", channel, address));
    end
  endfunction

  // Write address
  function automatic void accept_write_address();
    transfer_t transfer;
    int ring;
    logic [39:0] expected;
    check_burst("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    ring = axi_awid;
    if (!niu_tb.u_reference.ring_valid[ring]) begin
      fail($sformatf("AW for ring %0d, which is not configured (address %010h)", ring, axi_awaddr));
    end else begin
      expected = niu_tb.u_reference.ring_base(ring) + 40'((aw_count[ring] % niu_tb.u_reference.ring_blocks(ring)) * 64);
      if (axi_awaddr != expected) begin
        fail($sformatf("AW ring %0d address %010h, expected tail block at %010h", ring, axi_awaddr, expected));
      end
      if (aw_count[ring] - r_count[ring] >= niu_tb.u_reference.ring_blocks(ring)) begin
        fail($sformatf("AW ring %0d overwrites a block not yet read back (ring full)", ring));
      end
    end
    aw_count[ring]++;
    transfer.id = axi_awid;
    transfer.ring = axi_awid;
    transfer.address = axi_awaddr;
    transfer.beat0 = 0;
    transfer.beat1 = 0;
    transfer.due = 0;
    transfer.error = 0;
    write_queue.push_back(transfer);
  endfunction

  // Write data, B scheduled after the last beat
  function automatic void accept_write_beat();
    transfer_t transfer;
    if (axi_wstrb != 32'hFFFF_FFFF) begin
      fail($sformatf("W strobe %08h, expected all ones", axi_wstrb));
    end
    if (axi_wlast != (write_beat == 1)) begin
      fail($sformatf("W beat %0d has wlast %0d", write_beat, axi_wlast));
    end
    if (write_beat == 0) begin
      write_queue[0].beat0 = axi_wdata;
      write_beat = 1;
    end else begin
      transfer = write_queue.pop_front();
      transfer.beat1 = axi_wdata;
      transfer.due = niu_tb.cycle + $urandom_range(b_delay_max, b_delay_min);
      if (write_errors_pending > 0) begin
        write_errors_pending--;
        transfer.error = 1;
      end
      b_queue[transfer.id].push_back(transfer);
      b_total++;
      write_beat = 0;
    end
  endfunction

  // Apply a write as its B is sent
  function automatic void complete_write();
    transfer_t transfer;
    longint unsigned key;
    transfer = b_queue[axi_bid].pop_front();
    b_total--;
    b_count[transfer.ring]++;
    write_bursts++;
    if (transfer.error) begin
      exempt_block(transfer.beat0, transfer.beat1);
      niu_tb.u_reference.ring_error[transfer.ring] = 1;
      niu_tb.u_reference.write_error_event = 1;
    end else begin
      key = longint'(transfer.address >> 5);
      memory[key] = transfer.beat0;
      memory[key + 1] = transfer.beat1;
    end
  endfunction

  function automatic int pick_b();
    int start;
    int id;
    if (b_total == 0 || hold_responses) begin
      return -1;
    end
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++) begin
      id = (start + step) % 64;
      if (b_queue[id].size() > 0 && b_queue[id][0].due <= niu_tb.cycle) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Read address, data taken now so a read that passes a write sees the old data
  function automatic void accept_read_address();
    transfer_t transfer;
    int ring;
    logic [39:0] expected;
    check_burst("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    ring = niu_tb.u_reference.ring_of_address(axi_araddr);
    transfer.ring = 0;
    if (ring < 0) begin
      fail($sformatf("AR address %010h lies outside every configured ring", axi_araddr));
    end else begin
      transfer.ring = ring[5:0];
      expected = niu_tb.u_reference.ring_base(ring) + 40'((ar_count[ring] % niu_tb.u_reference.ring_blocks(ring)) * 64);
      if (axi_araddr != expected) begin
        fail($sformatf("AR ring %0d address %010h, expected head block at %010h", ring, axi_araddr, expected));
      end
      if (b_count[ring] <= ar_count[ring]) begin
        fail($sformatf("AR ring %0d reads block %0d before its write response", ring, ar_count[ring]));
      end
      if (r_hold_armed && ring == r_hold_ring && ar_count[ring] == r_hold_read) begin
        r_hold_id = axi_arid;
      end
      ar_count[ring]++;
    end
    if (r_queue[axi_arid].size() > 0) begin
      fail($sformatf("AR reuses ID %0d while its read is outstanding", axi_arid));
    end
    if (r_total >= 64) begin
      fail("more than 64 reads outstanding");
    end
    transfer.id = axi_arid;
    transfer.address = axi_araddr;
    transfer.beat0 = read_memory(axi_araddr);
    transfer.beat1 = read_memory(axi_araddr + 32);
    transfer.due = niu_tb.cycle + $urandom_range(r_delay_max, r_delay_min);
    transfer.error = 0;
    if (read_errors_pending > 0) begin
      read_errors_pending--;
      transfer.error = 1;
      exempt_block(transfer.beat0, transfer.beat1);
      if (ring >= 0) begin
        niu_tb.u_reference.ring_error[ring] = 1;
      end
      niu_tb.u_reference.read_error_event = 1;
    end
    r_queue[axi_arid].push_back(transfer);
    read_order.push_back(axi_arid);
    r_total++;
  endfunction

  function automatic void complete_read_beat();
    transfer_t transfer;
    int id;
    id = axi_rid;
    if (!axi_rlast) begin
      r_beat[id] = 1;
      r_current = id;
    end else begin
      transfer = r_queue[id].pop_front();
      foreach (read_order[index]) begin
        if (read_order[index] == id) begin
          read_order.delete(index);
          break;
        end
      end
      r_total--;
      r_beat[id] = 0;
      r_current = -1;
      r_count[transfer.ring]++;
      last_read_cycle[transfer.ring] = niu_tb.cycle;
      read_bursts++;
    end
  endfunction

  function automatic int pick_r();
    int start;
    int id;
    r_hold_waiting = r_hold_armed && r_hold_id >= 0 && r_beat[r_hold_id] == 1;
    if (r_hold_waiting && r_current == r_hold_id && !interleave_reads) begin
      return -1;
    end
    if (r_current >= 0 && !interleave_reads) begin
      return r_current;
    end
    if (r_total == 0) begin
      return -1;
    end

    // Answer in handshake order, the oldest read only once it is due
    if (in_order_reads) begin
      id = read_order[0];
      return (r_queue[id][0].due <= niu_tb.cycle && !(r_hold_waiting && id == r_hold_id)) ? id : -1;
    end
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++) begin
      id = (start + step) % 64;
      if (r_queue[id].size() > 0 && r_queue[id][0].due <= niu_tb.cycle && !(r_hold_waiting && id == r_hold_id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int id;
    transfer_t transfer;
    if (!rst_n) begin
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
      clear_transfers();
    end else begin
      // Hold checks on the master side
      if (aw_stall && (!axi_awvalid || aw_previous != {axi_awid, axi_awaddr, axi_awlen})) begin
        fail("AW changed or dropped before awready");
      end
      if (w_stall && (!axi_wvalid || w_previous != {axi_wdata, axi_wlast})) begin
        fail("W changed or dropped before wready");
      end
      if (ar_stall && (!axi_arvalid || ar_previous != {axi_arid, axi_araddr, axi_arlen})) begin
        fail("AR changed or dropped before arready");
      end
      aw_stall = axi_awvalid && !axi_awready;
      aw_previous = {axi_awid, axi_awaddr, axi_awlen};
      w_stall = axi_wvalid && !axi_wready;
      w_previous = {axi_wdata, axi_wlast};
      ar_stall = axi_arvalid && !axi_arready;
      ar_previous = {axi_arid, axi_araddr, axi_arlen};

      // Count handshakes for the reset tests
      if (axi_awvalid && axi_awready) event_count[0]++;
      if (axi_wvalid && axi_wready && !axi_wlast) event_count[1]++;
      if (axi_wvalid && axi_wready && axi_wlast) event_count[2]++;
      if (axi_bvalid && axi_bready) event_count[3]++;
      if (axi_arvalid && axi_arready) event_count[4]++;
      if (axi_rvalid && axi_rready && !axi_rlast) event_count[5]++;
      if (axi_rvalid && axi_rready && axi_rlast) event_count[6]++;

      // Write address and data
      if (axi_awvalid && axi_awready) begin
        accept_write_address();
      end
      if (axi_wvalid && axi_wready) begin
        accept_write_beat();
      end
      if (axi_wvalid && write_queue.size() == 0) begin
        wait_without_aw++;
        if (wait_without_aw == 2000) begin
          fail("W held valid for 2000 cycles with no write address");
        end
      end else begin
        wait_without_aw = 0;
      end
      axi_awready <= ($urandom_range(99) < ready_rate);
      axi_wready <= (write_queue.size() > 0) && ($urandom_range(99) < ready_rate);

      // Write response
      if (axi_bvalid && axi_bready) begin
        complete_write();
      end
      if (!axi_bvalid || axi_bready) begin
        id = pick_b();
        if (id >= 0) begin
          axi_bvalid <= 1;
          axi_bid <= id[5:0];
          axi_bresp <= b_queue[id][0].error ? 2'($urandom_range(3, 1)) : 2'b00;
        end else begin
          axi_bvalid <= 0;
          axi_bid <= 6'($urandom);
          axi_bresp <= 2'($urandom);
        end
      end

      // Read address
      if (axi_arvalid && axi_arready) begin
        accept_read_address();
      end
      axi_arready <= ($urandom_range(99) < ready_rate);

      // Read data, out of order across IDs
      if (axi_rvalid && axi_rready) begin
        complete_read_beat();
      end
      if (!axi_rvalid || axi_rready) begin
        id = pick_r();
        if (id >= 0) begin
          transfer = r_queue[id][0];
          if (r_beat[id] == 0 && id != read_order[0]) begin
            reads_passed++;
          end
          axi_rvalid <= 1;
          axi_rid <= id[5:0];
          axi_rlast <= (r_beat[id] == 1);
          axi_rresp <= transfer.error ? 2'($urandom_range(3, 1)) : 2'b00;
          if (transfer.error) begin
            axi_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          end else begin
            axi_rdata <= (r_beat[id] == 1) ? transfer.beat1 : transfer.beat0;
          end
        end else begin
          axi_rvalid <= 0;
          axi_rid <= 6'($urandom);
          axi_rlast <= 1'($urandom);
          axi_rdata <= {8{$urandom}};
        end
      end
    end
  end

endmodule
