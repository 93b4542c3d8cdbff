// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = `SCAN_CHAINS;
  localparam CYCLES = `SCAN_CYCLES;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];

  integer seed = 1;
  integer cycle;
  integer chain;
  integer first_known;
  integer errors;
  integer unknown;
  reg expected;

  // Design in shift mode
  // Functional inputs are left open, because with scan_en high every flop
  // takes SI and an x on a data input must not reach any chain.
`ifdef SCAN_TOP
  niu_top dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DESIGN dut (
    .core_clk (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  initial begin
    $display("scan: shifting %0d chains for %0d cycles", CHAINS, CYCLES);
    $fflush;

    // Shift random bits into every chain
    // Flops start at x, so a chain output turns known exactly when the
    // first bit shifted in reaches it.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      seen[cycle] = scan_out;
      if (cycle % 250 == 249) begin
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush;
      end
    end

    // Measure and check each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known = -1;
      errors = 0;
      unknown = 0;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        if (seen[cycle][chain] === 1'b0 || seen[cycle][chain] === 1'b1) begin
          if (first_known < 0) begin
            first_known = cycle;
          end
          // Each hop inverts, so an odd chain returns the pattern inverted
          expected = sent[cycle - first_known][chain] ^ first_known[0] ^ 1'b1;
          if (seen[cycle][chain] !== expected) begin
            errors = errors + 1;
          end
        end else if (first_known >= 0) begin
          unknown = unknown + 1;
        end
      end
      if (first_known < 0) begin
        $display("scan: chain %0d length none", chain);
      end else begin
        $display("scan: chain %0d length %0d checked %0d wrong %0d unknown %0d",
                 chain, first_known + 1, CYCLES - first_known, errors, unknown);
      end
    end

    $display("scan: simulation done");
    $finish;
  end

endmodule
