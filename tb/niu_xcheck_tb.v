// Unknown output check after reset
`timescale 1ns/100fs

module niu_xcheck_tb;

  localparam CORE_RESET_CYCLES = 32;
  localparam CFG_RESET_CYCLES = 3;
  localparam RESET_OUTPUT_EDGES = 6;
  localparam SETTLE_CYCLES = 8;
  localparam CHECK_CYCLES = 200;
  localparam SIGNALS = 37;

  // Clocks
  // cfg_clk starts 3.7 ns late so that its edges never meet core_clk edges.
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.5208 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Inputs, all idle
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  wire         idle = 1'b0;
  wire [255:0] idle_data = 256'd0;

  // Outputs
  wire [24:0]  scan_out;
  wire         mesh_ej_credit;
  wire         mesh_inj_valid;
  wire [127:0] mesh_inj_flit;
  wire         mesh_inj_last;
  wire [3:0]   rx_valid;
  wire [127:0] rx_flit [0:3];
  wire [3:0]   rx_queue [0:3];
  wire [3:0]   tx_credit;
  wire         axi_awvalid;
  wire [5:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  niu_top dut (
    .core_clk              (core_clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .scan_mode             (idle),
    .scan_en               (idle),
    .scan_in               (idle_data[24:0]),
    .scan_out              (scan_out),
    .mesh_ej_valid         (idle),
    .mesh_ej_flit          (idle_data[127:0]),
    .mesh_ej_core          (idle_data[1:0]),
    .mesh_ej_queue         (idle_data[3:0]),
    .mesh_ej_credit        (mesh_ej_credit),
    .mesh_inj_valid        (mesh_inj_valid),
    .mesh_inj_flit         (mesh_inj_flit),
    .mesh_inj_last         (mesh_inj_last),
    .mesh_inj_credit       (idle),
    .core0_rx_valid        (rx_valid[0]),
    .core0_rx_flit         (rx_flit[0]),
    .core0_rx_queue        (rx_queue[0]),
    .core0_rx_credit       (idle),
    .core0_rx_credit_queue (idle_data[3:0]),
    .core0_tx_valid        (idle),
    .core0_tx_flit         (idle_data[127:0]),
    .core0_tx_last         (idle),
    .core0_tx_credit       (tx_credit[0]),
    .core1_rx_valid        (rx_valid[1]),
    .core1_rx_flit         (rx_flit[1]),
    .core1_rx_queue        (rx_queue[1]),
    .core1_rx_credit       (idle),
    .core1_rx_credit_queue (idle_data[3:0]),
    .core1_tx_valid        (idle),
    .core1_tx_flit         (idle_data[127:0]),
    .core1_tx_last         (idle),
    .core1_tx_credit       (tx_credit[1]),
    .core2_rx_valid        (rx_valid[2]),
    .core2_rx_flit         (rx_flit[2]),
    .core2_rx_queue        (rx_queue[2]),
    .core2_rx_credit       (idle),
    .core2_rx_credit_queue (idle_data[3:0]),
    .core2_tx_valid        (idle),
    .core2_tx_flit         (idle_data[127:0]),
    .core2_tx_last         (idle),
    .core2_tx_credit       (tx_credit[2]),
    .core3_rx_valid        (rx_valid[3]),
    .core3_rx_flit         (rx_flit[3]),
    .core3_rx_queue        (rx_queue[3]),
    .core3_rx_credit       (idle),
    .core3_rx_credit_queue (idle_data[3:0]),
    .core3_tx_valid        (idle),
    .core3_tx_flit         (idle_data[127:0]),
    .core3_tx_last         (idle),
    .core3_tx_credit       (tx_credit[3]),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (idle),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (idle),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (idle),
    .axi_bready            (axi_bready),
    .axi_bid               (idle_data[5:0]),
    .axi_bresp             (idle_data[1:0]),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (idle),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (idle),
    .axi_rready            (axi_rready),
    .axi_rid               (idle_data[5:0]),
    .axi_rdata             (idle_data),
    .axi_rresp             (idle_data[1:0]),
    .axi_rlast             (idle),
    .reg_req               (idle),
    .reg_write             (idle),
    .reg_addr              (idle_data[7:0]),
    .reg_wdata             (idle_data[31:0]),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error)
  );

  // Control outputs in the core domain
  // Valid, credit and AXI handshake outputs (the first 15) must also be
  // low while the core domain is in reset. scan_out is left out, because in
  // the netlist each bit is the last flop of a chain and may hold data.
  wire [SIGNALS-1:0] known;
  wire [14:0]        core_low;

  assign known[0]  = ^mesh_ej_credit !== 1'bx;
  assign known[1]  = ^mesh_inj_valid !== 1'bx;
  assign known[2]  = ^rx_valid[0] !== 1'bx;
  assign known[3]  = ^rx_valid[1] !== 1'bx;
  assign known[4]  = ^rx_valid[2] !== 1'bx;
  assign known[5]  = ^rx_valid[3] !== 1'bx;
  assign known[6]  = ^tx_credit[0] !== 1'bx;
  assign known[7]  = ^tx_credit[1] !== 1'bx;
  assign known[8]  = ^tx_credit[2] !== 1'bx;
  assign known[9]  = ^tx_credit[3] !== 1'bx;
  assign known[10] = ^axi_awvalid !== 1'bx;
  assign known[11] = ^axi_wvalid !== 1'bx;
  assign known[12] = ^axi_bready !== 1'bx;
  assign known[13] = ^axi_arvalid !== 1'bx;
  assign known[14] = ^axi_rready !== 1'bx;

  // Channel fields, known whenever their valid is high
  // AXI and the mesh port leave every other field of a channel free while
  // its valid is low, so these are held to the same rule as data.
  assign known[15] = !(mesh_inj_valid === 1'b1) || ^mesh_inj_last !== 1'bx;
  assign known[16] = !(axi_awvalid === 1'b1) || ^axi_awid !== 1'bx;
  assign known[17] = !(axi_awvalid === 1'b1) || ^axi_awlen !== 1'bx;
  assign known[18] = !(axi_awvalid === 1'b1) || ^axi_awsize !== 1'bx;
  assign known[19] = !(axi_awvalid === 1'b1) || ^axi_awburst !== 1'bx;
  assign known[20] = !(axi_wvalid === 1'b1) || ^axi_wstrb !== 1'bx;
  assign known[21] = !(axi_wvalid === 1'b1) || ^axi_wlast !== 1'bx;
  assign known[22] = !(axi_arvalid === 1'b1) || ^axi_arid !== 1'bx;
  assign known[23] = !(axi_arvalid === 1'b1) || ^axi_arlen !== 1'bx;
  assign known[24] = !(axi_arvalid === 1'b1) || ^axi_arsize !== 1'bx;
  assign known[25] = !(axi_arvalid === 1'b1) || ^axi_arburst !== 1'bx;

  // Data outputs, known whenever their valid is high
  assign known[26] = !(mesh_inj_valid === 1'b1) || ^mesh_inj_flit !== 1'bx;
  assign known[27] = !(rx_valid[0] === 1'b1) || ^{rx_flit[0], rx_queue[0]} !== 1'bx;
  assign known[28] = !(rx_valid[1] === 1'b1) || ^{rx_flit[1], rx_queue[1]} !== 1'bx;
  assign known[29] = !(rx_valid[2] === 1'b1) || ^{rx_flit[2], rx_queue[2]} !== 1'bx;
  assign known[30] = !(rx_valid[3] === 1'b1) || ^{rx_flit[3], rx_queue[3]} !== 1'bx;
  assign known[31] = !(axi_awvalid === 1'b1) || ^axi_awaddr !== 1'bx;
  assign known[32] = !(axi_wvalid === 1'b1) || ^axi_wdata !== 1'bx;
  assign known[33] = !(axi_arvalid === 1'b1) || ^axi_araddr !== 1'bx;

  // Control outputs in the cfg_clk domain
  assign known[34] = ^reg_ack !== 1'bx;
  assign known[35] = ^reg_error !== 1'bx;
  assign known[36] = !(reg_ack === 1'b1) || ^reg_rdata !== 1'bx;

  assign core_low = {axi_rready, axi_arvalid, axi_bready, axi_wvalid, axi_awvalid,
                     tx_credit, rx_valid, mesh_inj_valid, mesh_ej_credit};

  reg [8*16:1] names [0:SIGNALS-1];

  initial begin
    names[0]  = "mesh_ej_credit";
    names[1]  = "mesh_inj_valid";
    names[2]  = "core0_rx_valid";
    names[3]  = "core1_rx_valid";
    names[4]  = "core2_rx_valid";
    names[5]  = "core3_rx_valid";
    names[6]  = "core0_tx_credit";
    names[7]  = "core1_tx_credit";
    names[8]  = "core2_tx_credit";
    names[9]  = "core3_tx_credit";
    names[10] = "axi_awvalid";
    names[11] = "axi_wvalid";
    names[12] = "axi_bready";
    names[13] = "axi_arvalid";
    names[14] = "axi_rready";
    names[15] = "mesh_inj_last";
    names[16] = "axi_awid";
    names[17] = "axi_awlen";
    names[18] = "axi_awsize";
    names[19] = "axi_awburst";
    names[20] = "axi_wstrb";
    names[21] = "axi_wlast";
    names[22] = "axi_arid";
    names[23] = "axi_arlen";
    names[24] = "axi_arsize";
    names[25] = "axi_arburst";
    names[26] = "mesh_inj_flit";
    names[27] = "core0_rx_flit";
    names[28] = "core1_rx_flit";
    names[29] = "core2_rx_flit";
    names[30] = "core3_rx_flit";
    names[31] = "axi_awaddr";
    names[32] = "axi_wdata";
    names[33] = "axi_araddr";
    names[34] = "reg_ack";
    names[35] = "reg_error";
    names[36] = "reg_rdata";
  end

  // Sample every output between edges
  integer core_edges = 0;
  integer released = -1;
  integer cfg_checks = 0;
  integer core_checks = 0;
  integer reset_checks = 0;
  integer failures = 0;
  integer core_index;
  integer cfg_index;
  reg [SIGNALS-1:0] reported = {SIGNALS{1'b0}};
  reg [14:0]        reported_in_reset = 15'd0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(negedge core_clk) begin
    if (released < 0 && core_edges >= RESET_OUTPUT_EDGES) begin
      reset_checks = reset_checks + 1;
      for (core_index = 0; core_index < 15; core_index = core_index + 1) begin
        if (core_low[core_index] !== 1'b0) begin
          failures = failures + 1;
          if (!reported_in_reset[core_index]) begin
            reported_in_reset[core_index] = 1'b1;
            $display("xcheck: FAIL %0s not low in reset at %0.1f ns", names[core_index], $realtime);
          end
        end
      end
    end
    if (released >= 0 && core_edges >= released + SETTLE_CYCLES) begin
      core_checks = core_checks + 1;
      for (core_index = 0; core_index < 34; core_index = core_index + 1) begin
        if (!known[core_index]) begin
          failures = failures + 1;
          if (!reported[core_index]) begin
            reported[core_index] = 1'b1;
            $display("xcheck: FAIL %0s unknown at %0.1f ns, %0d cycles after release",
                     names[core_index], $realtime, core_edges - released);
          end
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_n && released >= 0) begin
      cfg_checks = cfg_checks + 1;
      for (cfg_index = 34; cfg_index < 37; cfg_index = cfg_index + 1) begin
        if (!known[cfg_index]) begin
          failures = failures + 1;
          if (!reported[cfg_index]) begin
            reported[cfg_index] = 1'b1;
            $display("xcheck: FAIL %0s unknown at %0.1f ns", names[cfg_index], $realtime);
          end
        end
      end
    end
  end

  // Hold both resets for their minimum lengths
  initial begin
    $display("xcheck: both resets low from time 0, every flop starts at x");
    fork
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1 cfg_rst_n = 1'b1;
        $display("xcheck: cfg_rst_n released at %0.1f ns", $realtime);
        $fflush;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        released = core_edges;
        $display("xcheck: core_rst_n released at %0.1f ns after %0d core_clk cycles", $realtime, released);
        $fflush;
      end
    join

    // Check the outputs after release
    $display("xcheck: checking outputs from %0d to %0d core_clk cycles after release",
             SETTLE_CYCLES, CHECK_CYCLES);
    $fflush;
    wait (core_edges >= released + CHECK_CYCLES);
    @(negedge core_clk);
    $display("xcheck: %0d samples in reset, %0d core_clk and %0d cfg_clk samples after release",
             reset_checks, core_checks, cfg_checks);
    if (failures == 0 && core_checks > 0 && cfg_checks > 0 && reset_checks > 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL with %0d unknown or active samples", failures);
    end
    $finish;
  end

endmodule
