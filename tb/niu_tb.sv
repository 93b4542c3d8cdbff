// Accentor-NIU top-level testbench
module niu_tb;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_RING_SELECT = 8'h03;
  localparam logic [7:0] REG_RING_CONFIG = 8'h04;
  localparam logic [7:0] REG_RING_STATUS = 8'h05;

  // Reset and credit timing
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 3;
  localparam int RESET_OUTPUT_EDGES = 6;
  localparam int MIN_GRANT_CYCLES = 20;
  localparam int MAX_GRANT_CYCLES = 40;
  localparam int BYPASS_CYCLES = 4;

  // Rate bar of B staging banks, B/4 of a flit per cycle
  int staging_banks = 4;
  int rate_bar = 1000;

  // Double the drain and watchdog limits with fewer banks, because drain and refill then run at half rate or less
  function automatic int drain_cycles(int limit);
    return staging_banks == 4 ? limit : 2 * limit;
  endfunction

  // Clocks and resets
  real period_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic neighbour_rst_n;
  int unsigned cycle;
  int unsigned watchdog_limit;
  string test_name;
  int seed;
  bit register_lock;
  bit background_registers;
  bit background_status;
  int unsigned reset_edges;
  bit reset_acted;

  // Reset release monitor
  int unsigned release_cycle;
  bit release_seen;
  bit ej_grant_seen;
  bit [3:0] tx_grant_seen;

  // Mesh ports
  wire         mesh_ej_valid;
  wire [127:0] mesh_ej_flit;
  wire [1:0]   mesh_ej_core;
  wire [3:0]   mesh_ej_queue;
  wire         mesh_ej_credit;
  wire         mesh_inj_valid;
  wire [127:0] mesh_inj_flit;
  wire         mesh_inj_last;
  wire         mesh_inj_credit;

  // Core ports
  wire         core0_rx_valid;
  wire [127:0] core0_rx_flit;
  wire [3:0]   core0_rx_queue;
  wire         core0_rx_credit;
  wire [3:0]   core0_rx_credit_queue;
  wire         core0_tx_valid;
  wire [127:0] core0_tx_flit;
  wire         core0_tx_last;
  wire         core0_tx_credit;
  wire         core1_rx_valid;
  wire [127:0] core1_rx_flit;
  wire [3:0]   core1_rx_queue;
  wire         core1_rx_credit;
  wire [3:0]   core1_rx_credit_queue;
  wire         core1_tx_valid;
  wire [127:0] core1_tx_flit;
  wire         core1_tx_last;
  wire         core1_tx_credit;
  wire         core2_rx_valid;
  wire [127:0] core2_rx_flit;
  wire [3:0]   core2_rx_queue;
  wire         core2_rx_credit;
  wire [3:0]   core2_rx_credit_queue;
  wire         core2_tx_valid;
  wire [127:0] core2_tx_flit;
  wire         core2_tx_last;
  wire         core2_tx_credit;
  wire         core3_rx_valid;
  wire [127:0] core3_rx_flit;
  wire [3:0]   core3_rx_queue;
  wire         core3_rx_credit;
  wire [3:0]   core3_rx_credit_queue;
  wire         core3_tx_valid;
  wire [127:0] core3_tx_flit;
  wire         core3_tx_last;
  wire         core3_tx_credit;

  // AXI ports
  wire         axi_awvalid;
  wire         axi_awready;
  wire [5:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire         axi_wready;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bvalid;
  wire         axi_bready;
  wire [5:0]   axi_bid;
  wire [1:0]   axi_bresp;
  wire         axi_arvalid;
  wire         axi_arready;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [5:0]   axi_rid;
  wire [255:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;

  // Register port
  wire         reg_req;
  wire         reg_write;
  wire [7:0]   reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;
  wire [24:0]  scan_out;

  niu_top dut (
    .core_clk              (core_clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .scan_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (25'd0),
    .scan_out              (scan_out),
    .mesh_ej_valid         (mesh_ej_valid),
    .mesh_ej_flit          (mesh_ej_flit),
    .mesh_ej_core          (mesh_ej_core),
    .mesh_ej_queue         (mesh_ej_queue),
    .mesh_ej_credit        (mesh_ej_credit),
    .mesh_inj_valid        (mesh_inj_valid),
    .mesh_inj_flit         (mesh_inj_flit),
    .mesh_inj_last         (mesh_inj_last),
    .mesh_inj_credit       (mesh_inj_credit),
    .core0_rx_valid        (core0_rx_valid),
    .core0_rx_flit         (core0_rx_flit),
    .core0_rx_queue        (core0_rx_queue),
    .core0_rx_credit       (core0_rx_credit),
    .core0_rx_credit_queue (core0_rx_credit_queue),
    .core0_tx_valid        (core0_tx_valid),
    .core0_tx_flit         (core0_tx_flit),
    .core0_tx_last         (core0_tx_last),
    .core0_tx_credit       (core0_tx_credit),
    .core1_rx_valid        (core1_rx_valid),
    .core1_rx_flit         (core1_rx_flit),
    .core1_rx_queue        (core1_rx_queue),
    .core1_rx_credit       (core1_rx_credit),
    .core1_rx_credit_queue (core1_rx_credit_queue),
    .core1_tx_valid        (core1_tx_valid),
    .core1_tx_flit         (core1_tx_flit),
    .core1_tx_last         (core1_tx_last),
    .core1_tx_credit       (core1_tx_credit),
    .core2_rx_valid        (core2_rx_valid),
    .core2_rx_flit         (core2_rx_flit),
    .core2_rx_queue        (core2_rx_queue),
    .core2_rx_credit       (core2_rx_credit),
    .core2_rx_credit_queue (core2_rx_credit_queue),
    .core2_tx_valid        (core2_tx_valid),
    .core2_tx_flit         (core2_tx_flit),
    .core2_tx_last         (core2_tx_last),
    .core2_tx_credit       (core2_tx_credit),
    .core3_rx_valid        (core3_rx_valid),
    .core3_rx_flit         (core3_rx_flit),
    .core3_rx_queue        (core3_rx_queue),
    .core3_rx_credit       (core3_rx_credit),
    .core3_rx_credit_queue (core3_rx_credit_queue),
    .core3_tx_valid        (core3_tx_valid),
    .core3_tx_flit         (core3_tx_flit),
    .core3_tx_last         (core3_tx_last),
    .core3_tx_credit       (core3_tx_credit),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error)
  );

  // Models
  niu_reference u_reference ();

  niu_router_model u_router (
    .clk             (core_clk),
    .rst_n           (neighbour_rst_n),
    .mesh_ej_valid   (mesh_ej_valid),
    .mesh_ej_flit    (mesh_ej_flit),
    .mesh_ej_core    (mesh_ej_core),
    .mesh_ej_queue   (mesh_ej_queue),
    .mesh_ej_credit  (mesh_ej_credit),
    .mesh_inj_valid  (mesh_inj_valid),
    .mesh_inj_flit   (mesh_inj_flit),
    .mesh_inj_last   (mesh_inj_last),
    .mesh_inj_credit (mesh_inj_credit)
  );

  niu_core_model #(.CORE(0)) u_core0 (
    .clk             (core_clk),
    .rst_n           (neighbour_rst_n),
    .rx_valid        (core0_rx_valid),
    .rx_flit         (core0_rx_flit),
    .rx_queue        (core0_rx_queue),
    .rx_credit       (core0_rx_credit),
    .rx_credit_queue (core0_rx_credit_queue),
    .tx_valid        (core0_tx_valid),
    .tx_flit         (core0_tx_flit),
    .tx_last         (core0_tx_last),
    .tx_credit       (core0_tx_credit)
  );

  niu_core_model #(.CORE(1)) u_core1 (
    .clk             (core_clk),
    .rst_n           (neighbour_rst_n),
    .rx_valid        (core1_rx_valid),
    .rx_flit         (core1_rx_flit),
    .rx_queue        (core1_rx_queue),
    .rx_credit       (core1_rx_credit),
    .rx_credit_queue (core1_rx_credit_queue),
    .tx_valid        (core1_tx_valid),
    .tx_flit         (core1_tx_flit),
    .tx_last         (core1_tx_last),
    .tx_credit       (core1_tx_credit)
  );

  niu_core_model #(.CORE(2)) u_core2 (
    .clk             (core_clk),
    .rst_n           (neighbour_rst_n),
    .rx_valid        (core2_rx_valid),
    .rx_flit         (core2_rx_flit),
    .rx_queue        (core2_rx_queue),
    .rx_credit       (core2_rx_credit),
    .rx_credit_queue (core2_rx_credit_queue),
    .tx_valid        (core2_tx_valid),
    .tx_flit         (core2_tx_flit),
    .tx_last         (core2_tx_last),
    .tx_credit       (core2_tx_credit)
  );

  niu_core_model #(.CORE(3)) u_core3 (
    .clk             (core_clk),
    .rst_n           (neighbour_rst_n),
    .rx_valid        (core3_rx_valid),
    .rx_flit         (core3_rx_flit),
    .rx_queue        (core3_rx_queue),
    .rx_credit       (core3_rx_credit),
    .rx_credit_queue (core3_rx_credit_queue),
    .tx_valid        (core3_tx_valid),
    .tx_flit         (core3_tx_flit),
    .tx_last         (core3_tx_last),
    .tx_credit       (core3_tx_credit)
  );

  niu_l2_model u_l2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  niu_reg_driver u_reg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0416;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_clk = 0;
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  // Start cfg_clk at a phase taken from the seed, so that runs see different crossing alignments
  initial begin
    cfg_clk = 0;
    #(((seed * 3761) % 9973) * 1ps + 1ns);
    forever begin
      #5ns;
      cfg_clk = ~cfg_clk;
    end
  end

  // Count cycles and stop a run that hangs
  bit watchdog_fired;

  initial begin
    cycle = 0;
    watchdog_limit = 200000;
    watchdog_fired = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == drain_cycles(watchdog_limit)) begin
      u_reference.fail($sformatf("watchdog: %s still running after %0d cycles", test_name, drain_cycles(watchdog_limit)));
      report_request = 1;
      watchdog_fired = 1;
    end
    if (watchdog_fired && !report_request) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Check that valid and credit outputs are low from the sixth edge of core_rst_n on
  initial begin
    reset_edges = 0;
    reset_acted = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_edges < 1000) begin
        reset_edges++;
      end
      if (reset_edges > RESET_OUTPUT_EDGES) begin
        reset_acted = 1;
        check_idle_outputs();
      end
    end else begin
      reset_edges = 0;
      if (reset_acted) begin
        check_fixed_outputs();
      end
    end
  end

  function automatic void check_idle_outputs();
    logic [15:0] active;
    active = {mesh_ej_credit, mesh_inj_valid,
              core0_rx_valid, core1_rx_valid, core2_rx_valid, core3_rx_valid,
              core0_tx_credit, core1_tx_credit, core2_tx_credit, core3_tx_credit,
              axi_awvalid, axi_wvalid, axi_arvalid, 3'b000};
    if (active != 0) begin
      u_reference.fail($sformatf("output active %0d edges into core_rst_n (ej_credit, inj_valid, rx_valid[0:3], tx_credit[0:3], awvalid, wvalid, arvalid = %013b)",
                                 reset_edges, active[15:3]));
    end
  endfunction

  // Check the AXI fields that the interface fixes
  function automatic void check_fixed_outputs();
    if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'd1) begin
      u_reference.fail($sformatf("AW len %0d size %0d burst %0d, expected 1, 5 and INCR", axi_awlen, axi_awsize, axi_awburst));
    end
    if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
      u_reference.fail($sformatf("AR len %0d size %0d burst %0d, expected 1, 5 and INCR", axi_arlen, axi_arsize, axi_arburst));
    end
    if (axi_wstrb != 32'hFFFF_FFFF) begin
      u_reference.fail($sformatf("W strobe %08h, expected all ones", axi_wstrb));
    end
  endfunction

  // Watch the first credit grants after each reset
  initial begin
    release_seen = 0;
    release_cycle = 0;
    ej_grant_seen = 0;
    tx_grant_seen = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_seen = 0;
      ej_grant_seen = 0;
      tx_grant_seen = 0;
    end else begin
      if (!release_seen) begin
        release_seen = 1;
        release_cycle = cycle;
      end
      if (mesh_ej_credit && !ej_grant_seen) begin
        ej_grant_seen = 1;
        check_grant_time("mesh_ej_credit");
      end
      for (int core = 0; core < 4; core++) begin
        if (tx_credit_of(core) && !tx_grant_seen[core]) begin
          tx_grant_seen[core] = 1;
          check_grant_time($sformatf("core%0d_tx_credit", core));
        end
      end
      if ((!ej_grant_seen || tx_grant_seen != 4'hF) && cycle - release_cycle == MAX_GRANT_CYCLES) begin
        u_reference.fail($sformatf("credits not granted within %0d cycles of core_rst_n release (ejection %0d, transmit %04b)",
                                   MAX_GRANT_CYCLES, ej_grant_seen, tx_grant_seen));
      end
    end
  end

  function automatic bit tx_credit_of(int core);
    case (core)
      0: return core0_tx_credit;
      1: return core1_tx_credit;
      2: return core2_tx_credit;
      default: return core3_tx_credit;
    endcase
  endfunction

  function automatic void check_grant_time(string port);
    if (cycle - release_cycle < MIN_GRANT_CYCLES) begin
      u_reference.fail($sformatf("%s granted %0d cycles after core_rst_n release, before reset done and the 16-cycle wait",
                                 port, cycle - release_cycle));
    end
  endfunction

  // Core model access by number
  function automatic void core_hold(int core, int queue, bit value);
    case (core)
      0: u_core0.hold[queue] = value;
      1: u_core1.hold[queue] = value;
      2: u_core2.hold[queue] = value;
      default: u_core3.hold[queue] = value;
    endcase
  endfunction

  function automatic void core_depth(int core, int queue, int value);
    case (core)
      0: u_core0.set_depth(queue, value);
      1: u_core1.set_depth(queue, value);
      2: u_core2.set_depth(queue, value);
      default: u_core3.set_depth(queue, value);
    endcase
  endfunction

  function automatic void core_give_credit(int core, int queue);
    case (core)
      0: u_core0.give_credit(queue);
      1: u_core1.give_credit(queue);
      2: u_core2.give_credit(queue);
      default: u_core3.give_credit(queue);
    endcase
  endfunction

  function automatic void core_consume(int core, int rate);
    case (core)
      0: u_core0.consume_rate = rate;
      1: u_core1.consume_rate = rate;
      2: u_core2.consume_rate = rate;
      default: u_core3.consume_rate = rate;
    endcase
  endfunction

  function automatic void core_transmit(int core, bit enable, int rate, int min_length, int max_length);
    case (core)
      0: begin u_core0.tx_enable = enable; u_core0.tx_rate = rate; u_core0.tx_min_length = min_length; u_core0.tx_max_length = max_length; end
      1: begin u_core1.tx_enable = enable; u_core1.tx_rate = rate; u_core1.tx_min_length = min_length; u_core1.tx_max_length = max_length; end
      2: begin u_core2.tx_enable = enable; u_core2.tx_rate = rate; u_core2.tx_min_length = min_length; u_core2.tx_max_length = max_length; end
      default: begin u_core3.tx_enable = enable; u_core3.tx_rate = rate; u_core3.tx_min_length = min_length; u_core3.tx_max_length = max_length; end
    endcase
  endfunction

  function automatic int core_tx_credits(int core);
    case (core)
      0: return u_core0.tx_credits;
      1: return u_core1.tx_credits;
      2: return u_core2.tx_credits;
      default: return u_core3.tx_credits;
    endcase
  endfunction

  function automatic bit core_in_message(int core);
    case (core)
      0: return u_core0.tx_in_message;
      1: return u_core1.tx_in_message;
      2: return u_core2.tx_in_message;
      default: return u_core3.tx_in_message;
    endcase
  endfunction

  function automatic int unsigned core_last_delivery(int core, int queue);
    case (core)
      0: return u_core0.last_delivery[queue];
      1: return u_core1.last_delivery[queue];
      2: return u_core2.last_delivery[queue];
      default: return u_core3.last_delivery[queue];
    endcase
  endfunction

  // Cycles at which the lending cases reached their states, recorded by the internal probes
  int lend_case;
  int unsigned lend_stall_cycle;
  int unsigned lend_early_cycle;
  int unsigned lend_return_cycle;
  int unsigned lend_wrap_cycle;
  int unsigned lend_empty_cycle;

  // Queue watched in the review cases, and the first cycle of each state that a case looks for
  int review_core;
  int review_queue;
  int unsigned review_cycle [4];

  initial begin
    review_core = 0;
    review_queue = 0;
    review_cycle = '{0, 0, 0, 0};
    lend_case = 0;
    lend_stall_cycle = 0;
    lend_early_cycle = 0;
    lend_return_cycle = 0;
    lend_wrap_cycle = 0;
    lend_empty_cycle = 0;
  end

  // Internal probes exist only in the white-box build, because the netlists lack the hierarchy
`ifdef NIU_WHITEBOX
  `include "niu_whitebox.svh"
`else
  function automatic void expect_reached(string what, int unsigned at);
    progress($sformatf("%s: not probed in this build", what));
  endfunction

  function automatic void chain_final_check();
  endfunction
`endif

  // Common steps
  task automatic step(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void progress(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void send(int core, int queue, int count);
    for (int index = 0; index < count; index++) begin
      u_router.scripted_core.push_back(core);
      u_router.scripted_queue.push_back(queue);
    end
  endfunction

  function automatic void stream_off();
    u_router.stream_mode = 0;
  endfunction

  function automatic void stream_rotate(int core, logic [15:0] queue_mask, int rate);
    u_router.rotate_core.delete();
    u_router.rotate_queue.delete();
    for (int queue = 0; queue < 16; queue++) begin
      if (queue_mask[queue]) begin
        u_router.rotate_core.push_back(core);
        u_router.rotate_queue.push_back(queue);
      end
    end
    u_router.rotate_index = 0;
    u_router.stream_rate = rate;
    u_router.stream_mode = 1;
  endfunction

  function automatic void stream_random(logic [3:0] core_mask, logic [15:0] queue_mask [4], int rate);
    u_router.random_core_mask = core_mask;
    for (int core = 0; core < 4; core++) begin
      u_router.random_queue_mask[core] = queue_mask[core];
    end
    u_router.stream_rate = rate;
    u_router.stream_mode = 2;
  endfunction

  task automatic wait_sent();
    while (u_router.scripted_core.size() > 0) begin
      step(1);
    end
  endtask

  function automatic int unsigned delivered(int core, int queue);
    return u_reference.delivered_queue[core][queue];
  endfunction

  task automatic wait_delivered(int core, int queue, int unsigned count, int limit, string what);
    int waited;
    waited = 0;
    while (delivered(core, queue) < count && waited < limit) begin
      step(1);
      waited++;
    end
    if (delivered(core, queue) < count) begin
      u_reference.fail($sformatf("%s: core %0d queue %0d delivered %0d of %0d flits within %0d cycles",
                                 what, core, queue, delivered(core, queue), count, limit));
    end
  endtask

  task automatic release_all_cores();
    for (int core = 0; core < 4; core++) begin
      core_consume(core, 100);
      for (int queue = 0; queue < 16; queue++) begin
        core_hold(core, queue, 0);
      end
    end
  endtask

  // List undelivered flits from one process, so that the loops are built once
  bit report_request;

  initial begin
    report_request = 0;
  end

  always begin
    wait (report_request);
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue++) begin
        if (u_reference.rx_expected[core][queue].size() > 0) begin
          u_reference.fail($sformatf("core %0d queue %0d: %0d accepted flits never delivered (next seq %0d)",
                                     core, queue, u_reference.rx_expected[core][queue].size(),
                                     u_reference.flit_seq(u_reference.rx_expected[core][queue][0].flit)));
        end
      end
      if (u_reference.tx_expected[core].size() > 0) begin
        u_reference.fail($sformatf("core %0d: %0d transmit flits never left on mesh_inj", core, u_reference.tx_expected[core].size()));
      end
    end
    $display("router: %0d ejection credits, %0d injection credits held by the NIU, %0d to grant, arbiter %s core %0d, last flit injected in cycle %0d",
             u_router.ej_credits, u_router.inj_niu_credits, u_router.inj_to_grant,
             u_reference.inject_in_message ? "inside a message of" : "after a message of", u_reference.inject_core,
             u_reference.last_inject_cycle);
    report_request = 0;
  end

  task automatic report_outstanding();
    report_request = 1;
    wait (!report_request);
  endtask

  // Wait until every accepted flit has been delivered
  task automatic wait_quiet(int limit, string what);
    int waited;
    int longest;
    waited = 0;
    longest = drain_cycles(limit);
    while ((u_reference.rx_outstanding() > 0 || u_reference.tx_outstanding() > 0 || u_router.scripted_core.size() > 0) && waited < longest) begin
      step(1);
      waited++;
    end
    if (waited >= longest) begin
      u_reference.fail($sformatf("%s: traffic did not drain within %0d cycles", what, longest));
      report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_axi_idle(int limit);
    int waited;
    waited = 0;
    while (u_l2.busy() && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      u_reference.fail($sformatf("AXI transfers still open %0d cycles after traffic drained", limit));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!u_router.niu_ready && waited < 400) begin
      step(1);
      waited++;
    end
    if (!u_router.niu_ready) begin
      u_reference.fail("no mesh_ej_credit after reset release");
    end
    step(4);
  endtask

  // Resets
  task automatic core_reset(int length, int neighbour_lead);
    @(negedge core_clk);
    core_rst_n = 0;
    neighbour_rst_n = 0;
    u_reference.clear_state();
    step(length - neighbour_lead);
    neighbour_rst_n = 1;
    step(neighbour_lead);
    core_rst_n = 1;
  endtask

  task automatic both_resets(int core_cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    neighbour_rst_n = 0;
    cfg_rst_n = 0;
    u_reference.clear_state();
    fork
      begin
        step(core_cycles);
        core_rst_n = 1;
        neighbour_rst_n = 1;
      end
      begin
        #(CFG_RESET_CYCLES * 10ns);
        cfg_rst_n = 1;
      end
    join
  endtask

  // Register accesses
  task automatic lock_registers();
    while (register_lock) begin
      @(negedge cfg_clk);
    end
    register_lock = 1;
  endtask

  task automatic raw_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    @(negedge cfg_clk);
    u_reg.request_write = write;
    u_reg.request_address = address;
    u_reg.request_data = data;
    u_reg.done = 0;
    u_reg.result_aborted = 0;
    u_reg.start = 1;
    while (!u_reg.done) begin
      @(negedge cfg_clk);
    end
    read_data = u_reg.result_data;
    error = u_reg.result_error;
    aborted = u_reg.result_aborted;
  endtask

  // Run every checked access in one process, so that the checking code is built once
  bit access_start;
  bit access_done;
  bit access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  int access_refuse;
  bit access_after_reset;
  logic [31:0] access_read_data;
  bit access_error;

  initial begin
    access_start = 0;
    access_done = 0;
  end

  always begin
    bit aborted;
    wait (access_start);
    access_start = 0;
    raw_access(access_write, access_address, access_data, access_read_data, access_error, aborted);
    if (aborted) begin
      u_reference.fail($sformatf("register access to %02h not acknowledged", access_address));
    end else begin
      u_reference.register_access(access_write, access_address, access_data, access_read_data, access_error,
                                  access_refuse, access_after_reset);
    end
    access_done = 1;
  end

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, int refuse, bit after_reset,
                                 output logic [31:0] read_data, output bit error);
    lock_registers();
    access_write = write;
    access_address = address;
    access_data = data;
    access_refuse = refuse;
    access_after_reset = after_reset;
    access_done = 0;
    access_start = 1;
    wait (access_done);
    read_data = access_read_data;
    error = access_error;
    register_lock = 0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    register_access(1, address, data, 0, 0, read_data, error);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] read_data);
    bit error;
    register_access(0, address, 0, 0, 0, read_data, error);
  endtask

  function automatic logic [31:0] ring_config_value(int ring, int size_code, int epoch);
    logic [39:0] base;
    base = 40'h40_0000_0000 + 40'(epoch) * 40'h0800_0000 + 40'(ring) * 40'h0020_0000;
    return {size_code[3:0], base[39:12]};
  endfunction

  // Configure an empty ring, telling the L2 model before the write so that an early drain is expected
  task automatic configure_ring(int ring, int size_code, int epoch);
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    value = ring_config_value(ring, size_code, epoch);
    write_register(REG_RING_SELECT, ring);
    u_reference.apply_ring_config(ring, value);
    register_access(1, REG_RING_CONFIG, value, 0, 0, read_data, error);
  endtask

  task automatic read_ring_status(int ring, output logic [31:0] value);
    write_register(REG_RING_SELECT, ring);
    read_register(REG_RING_STATUS, value);
  endtask

  // Check STATUS against the L2 responses since the last read. refused is the expected ring_refused bit, or 2 for either.
  task automatic check_status(string what, int refused);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[0] != u_reference.write_error_event || value[1] != u_reference.read_error_event) begin
      u_reference.fail($sformatf("%s: STATUS %08h, expected write_error %0d read_error %0d",
                                 what, value, u_reference.write_error_event, u_reference.read_error_event));
    end
    if (refused != 2 && value[2] != refused[0]) begin
      u_reference.fail($sformatf("%s: STATUS %08h, expected ring_refused %0d", what, value, refused));
    end
    u_reference.write_error_event = 0;
    u_reference.read_error_event = 0;
  endtask

  // Check that every ring the L2 saw is valid and empty, with the expected error bit
  task automatic check_rings_empty(string what);
    logic [31:0] value;
    u_reference.ring_status_settled = 1;
    for (int ring = 0; ring < 64; ring++) begin
      if (u_reference.ring_valid[ring] && (u_l2.aw_count[ring] > 0 || u_reference.ring_error[ring])) begin
        read_ring_status(ring, value);
        if (value[15:0] != 0) begin
          u_reference.fail($sformatf("%s: ring %0d RING_STATUS %08h, expected no blocks", what, ring, value));
        end
      end
    end
    u_reference.ring_status_settled = 0;
  endtask

  // Register traffic beside the main sequence
  initial begin
    register_lock = 0;
    background_registers = 0;
    background_status = 0;
  end

  always begin
    logic [31:0] value;
    logic [31:0] pattern;
    bit error;
    bit aborted;
    bit write;
    logic [7:0] address;
    @(negedge cfg_clk);
    if (background_registers && !register_lock && core_rst_n && cfg_rst_n) begin
      pattern = $urandom;
      case ($urandom_range(6))
        0: read_register(REG_ID, value);
        1: write_register(REG_SCRATCH, pattern);
        2: read_register(REG_SCRATCH, value);
        3: read_register(REG_RING_CONFIG, value);
        4: read_register(REG_RING_STATUS, value);
        5: begin
          if (background_status && !u_reference.errors_possible) begin
            read_register(REG_STATUS, value);
          end else begin
            read_register(REG_RING_SELECT, value);
          end
        end
        default: begin
          write = $urandom_range(1);
          address = 8'(6 + $urandom_range(249));
          register_access(write, address, pattern, 0, 0, value, error);
        end
      endcase
      repeat ($urandom_range(20, 4)) @(negedge cfg_clk);
    end
  end

  // Bring the block out of reset
  task automatic initial_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    neighbour_rst_n = 0;
    step(40);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    neighbour_rst_n = 1;
    wait_ready();
  endtask

  // Release every hold, drain, and check the end state
  task automatic finish_run();
    logic [31:0] value;
    progress("draining");
    background_registers = 0;
    stream_off();
    for (int core = 0; core < 4; core++) begin
      core_transmit(core, 0, 0, 1, 1);
    end
    u_router.inject_drain_rate = 100;
    u_router.inject_grant_hold = 0;
    release_all_cores();
    for (int core = 0; core < 4; core++) begin
      for (int queue = 0; queue < 16; queue++) begin
        core_depth(core, queue, 8);
      end
    end
    wait_quiet(40000, "final drain");
    wait_axi_idle(2000);
    while (register_lock) begin
      @(negedge cfg_clk);
    end
    step(50);
    check_rings_empty("end of run");
    read_register(REG_STATUS, value);
    progress($sformatf("final STATUS %08h", value));
    if (value[3]) begin
      u_reference.fail("STATUS lane_error is set at the end of the run");
    end
    if (u_router.ej_credits != 8) begin
      u_reference.fail($sformatf("router holds %0d ejection credits at rest, expected 8", u_router.ej_credits));
    end
    for (int core = 0; core < 4; core++) begin
      if (core_tx_credits(core) != 4) begin
        u_reference.fail($sformatf("core %0d holds %0d transmit credits at rest, expected 4", core, core_tx_credits(core)));
      end
    end
    chain_final_check();
    progress($sformatf("%0d flits ejected, %0d injected, %0d errors",
                       u_reference.accepted_total, u_reference.injected_total, u_reference.errors));
    if (u_reference.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("staging_banks=%d", staging_banks)) begin
      staging_banks = 4;
    end
    if (staging_banks < 2 || staging_banks > 4) begin
      u_reference.fail($sformatf("staging_banks %0d, expected 2, 3 or 4", staging_banks));
      staging_banks = 4;
    end
    rate_bar = 250 * staging_banks;
    $display("niu_tb: test %s seed %0d core_clk %0.4f ns", test_name, seed, period_ns);
    if (staging_banks != 4) begin
      $display("niu_tb: %0d staging banks, rate bar %0d flits per 1000 cycles", staging_banks, rate_bar);
    end
    void'($urandom(seed));
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "single_queue_reinject": run_single_queue_reinject();
      "two_lane_reinject": run_two_lane_reinject();
      "memory_reinject": run_memory_reinject();
      "ordering": run_ordering();
      "interleave": run_interleave();
      "axi": run_axi();
      "ring_full": run_ring_full();
      "refill_blocked_neighbour": run_refill_blocked_neighbour();
      "two_lane_memory_rate": run_two_lane_memory_rate();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reg_sweep": run_reg_sweep();
      "credits": run_credits();
      "transmit": run_transmit();
      "random": run_random();
      "lend_slow_lap": run_lend_slow_lap();
      "lend_empty_head": run_lend_empty_head();
      "drain_after_direct": run_drain_after_direct();
      "drain_threshold": run_drain_threshold();
      "lend_end_of_head": run_lend_end_of_head();
      "lend_reader_on_last": run_lend_reader_on_last();
      "lend_late_landing": run_lend_late_landing();
      "lend_spill_at_change": run_lend_spill_at_change();
      "lend_entry_spill": run_lend_entry_spill();
      "lend_second_lap": run_lend_second_lap();
      "lend_full_half": run_lend_full_half();
      "lend_return_wrapped": run_lend_return_wrapped();
      "lend_spill_at_return": run_lend_spill_at_return();
      "lend_return_direct": run_lend_return_direct();
      default: u_reference.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  `include "niu_tests.svh"

endmodule
