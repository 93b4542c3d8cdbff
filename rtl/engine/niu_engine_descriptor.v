// Ring descriptor pipeline
module niu_engine_descriptor #(
  parameter ANSWER_DEPTH = 4,
  parameter AR_DEPTH     = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        request_valid,
  input  wire        request_kind,
  input  wire [5:0]  request_ring,

  input  wire        cfg_valid,
  input  wire [1:0]  cfg_op,
  input  wire [5:0]  cfg_ring,
  input  wire [15:0] cfg_data,
  output reg         cfg_resp_valid,
  output reg         cfg_resp_error,
  output reg  [15:0] cfg_resp_data,

  input  wire        complete_valid,
  input  wire [5:0]  complete_ring,
  output wire        complete_ready,

  input  wire [2:0]  answer_count,
  input  wire [3:0]  ar_count,

  input  wire        write_error_valid,
  input  wire [5:0]  write_error_ring,
  input  wire        read_error_valid,
  input  wire [5:0]  read_error_ring,

  output wire        answer_push,
  output wire        answer_retry,
  output wire        ar_push,
  output wire [5:0]  push_ring,
  output wire [33:0] block_address,
  output reg         status_ring_refused
);

  localparam [2:0] OP_DRAIN       = 3'd0;
  localparam [2:0] OP_REFILL      = 3'd1;
  localparam [2:0] OP_COMPLETE    = 3'd2;
  localparam [2:0] OP_CFG_WRITE   = 3'd3;
  localparam [2:0] OP_READ_CONFIG = 3'd4;
  localparam [2:0] OP_READ_STATUS = 3'd5;

  wire       drain_head_valid;
  wire [5:0] drain_head_ring;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] drain_count;
  wire       refill_head_valid;
  wire [5:0] refill_head_ring;
  wire [6:0] refill_count;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       complete_head_valid;
  wire [5:0] complete_head_ring;
  wire [2:0] complete_count;
  wire       issue_drain;
  wire       issue_refill;
  wire       issue_complete;

  // Size the request queues for what the lanes can have outstanding, 32 drains and 48 refills
  niu_engine_queue #(
    .WIDTH       (6),
    .DEPTH       (32),
    .COUNT_WIDTH (6)
  ) u_drain_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_valid & ~request_kind),
    .push_data  (request_ring),
    .pop        (issue_drain),
    .head_valid (drain_head_valid),
    .head_data  (drain_head_ring),
    .count      (drain_count)
  );

  niu_engine_queue #(
    .WIDTH       (6),
    .DEPTH       (64),
    .COUNT_WIDTH (7)
  ) u_refill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_valid & request_kind),
    .push_data  (request_ring),
    .pop        (issue_refill),
    .head_valid (refill_head_valid),
    .head_data  (refill_head_ring),
    .count      (refill_count)
  );

  niu_engine_queue #(
    .WIDTH       (6),
    .DEPTH       (4),
    .COUNT_WIDTH (3)
  ) u_complete_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (complete_valid),
    .push_data  (complete_ring),
    .pop        (issue_complete),
    .head_valid (complete_head_valid),
    .head_data  (complete_head_ring),
    .count      (complete_count)
  );

  // Keep room for the offer that may already hold a last beat
  assign complete_ready = (complete_count <= 3'd2);

  // Choose one operation a cycle
  reg  [2:0] drain_in_pipe;
  reg  [2:0] refill_in_pipe;
  reg        prefer_refill;
  wire       cfg_issue;
  wire       load_low;
  wire       drain_room;
  wire       refill_room;
  wire       drain_ready;
  wire       refill_ready;
  wire       pipe_free;

  assign drain_room   = ({1'b0, answer_count} + {1'b0, drain_in_pipe} < ANSWER_DEPTH);
  assign refill_room  = ({1'b0, ar_count} + {2'b00, refill_in_pipe} < AR_DEPTH);
  assign drain_ready  = drain_head_valid & drain_room;
  assign refill_ready = refill_head_valid & refill_room;

  assign load_low       = cfg_valid & (cfg_op == 2'd0);
  assign cfg_issue      = cfg_valid & (cfg_op != 2'd0);
  assign issue_complete = ~cfg_issue & complete_head_valid;
  assign pipe_free      = ~cfg_issue & ~complete_head_valid;
  assign issue_refill   = pipe_free & refill_ready & (prefer_refill | ~drain_ready);
  assign issue_drain    = pipe_free & drain_ready & ~issue_refill;

  reg [2:0] issue_op;
  reg [5:0] issue_ring;

  always @(*) begin
    issue_op   = OP_DRAIN;
    issue_ring = drain_head_ring;
    if (cfg_issue) begin
      issue_ring = cfg_ring;
      case (cfg_op)
        2'd1:    issue_op = OP_CFG_WRITE;
        2'd2:    issue_op = OP_READ_CONFIG;
        default: issue_op = OP_READ_STATUS;
      endcase
    end else if (issue_complete) begin
      issue_op   = OP_COMPLETE;
      issue_ring = complete_head_ring;
    end else if (issue_refill) begin
      issue_op   = OP_REFILL;
      issue_ring = refill_head_ring;
    end
  end

  // Hold the configuration word
  reg [15:0] cfg_low;
  reg [15:0] cfg_high;

  always @(posedge clk) begin
    if (load_low) begin
      cfg_low <= cfg_data;
    end
    if (cfg_issue) begin
      cfg_high <= cfg_data;
    end
  end

  // Stage A: read the descriptor
  reg         a_valid;
  reg  [2:0]  a_op;
  reg  [5:0]  a_ring;
  wire [63:0] macro_read_data;
  reg         d_valid;
  reg  [2:0]  d_op;
  reg  [5:0]  d_ring;
  reg  [63:0] d_word;
  reg         d_write;

  niu_sram_2p_64x64 u_descriptors (
    .clk           (clk),
    .read_enable   (a_valid),
    .read_address  (a_ring),
    .read_data     (macro_read_data),
    .write_enable  (d_write),
    .write_address (d_ring),
    .write_data    (d_word)
  );

  // Stage B: register the macro output
  reg         b_valid;
  reg  [2:0]  b_op;
  reg  [5:0]  b_ring;
  reg         c_valid;
  reg  [2:0]  c_op;
  reg  [5:0]  c_ring;
  reg  [63:0] c_raw;
  reg  [3:0]  c_outstanding;
  wire [3:0]  outstanding_next;
  wire        outstanding_change;
  reg         c_from_d;
  reg         c_from_e;
  reg         c_from_f;
  reg         e_valid;
  reg  [5:0]  e_ring;
  reg  [63:0] e_word;
  reg  [63:0] f_word;
  wire        raw_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= cfg_issue | issue_complete | issue_refill | issue_drain;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always @(posedge clk) begin
    a_op     <= issue_op;
    a_ring   <= issue_ring;
    b_op     <= a_op;
    b_ring   <= a_ring;
    c_op     <= b_op;
    c_ring   <= b_ring;
    c_from_d <= c_valid & (c_ring == b_ring);
    c_from_e <= d_valid & (d_ring == b_ring);
    c_from_f <= e_valid & (e_ring == b_ring);
  end

  niu_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always @(posedge raw_clk) begin
    c_raw <= macro_read_data;
  end

  reg  [255:0] outstanding;

  // Look up the outstanding reads a stage early
  // The operation in stage C may change the same ring's count in this
  // cycle, so its new count is forwarded.
  always @(posedge clk) begin
    if (c_valid & outstanding_change & (c_ring == b_ring)) begin
      c_outstanding <= outstanding_next;
    end else begin
      c_outstanding <= outstanding[{b_ring, 2'b00} +: 4];
    end
  end

  // Stage C: take the newest copy of the descriptor
  // The macro returns the old word while any of the three operations ahead is still writing, and their words take precedence.
  wire [63:0] word;
  wire [27:0] base;
  wire [3:0]  size;
  wire [15:0] tail;
  wire [15:0] head;

  assign word = c_from_d ? d_word :
                c_from_e ? e_word :
                c_from_f ? f_word :
                c_raw;

  assign base = word[63:36];
  assign size = word[35:32];
  assign tail = word[31:16];
  assign head = word[15:0];

  // Decode the ring size
  reg [15:0] ring_blocks;

  always @(*) begin
    case (size)
      4'd0:    ring_blocks = 16'h0004;
      4'd1:    ring_blocks = 16'h0008;
      4'd2:    ring_blocks = 16'h0010;
      4'd3:    ring_blocks = 16'h0020;
      4'd4:    ring_blocks = 16'h0040;
      4'd5:    ring_blocks = 16'h0080;
      4'd6:    ring_blocks = 16'h0100;
      4'd7:    ring_blocks = 16'h0200;
      4'd8:    ring_blocks = 16'h0400;
      4'd9:    ring_blocks = 16'h0800;
      4'd10:   ring_blocks = 16'h1000;
      4'd11:   ring_blocks = 16'h2000;
      4'd12:   ring_blocks = 16'h4000;
      default: ring_blocks = 16'h8000;
    endcase
  end

  // Look up the ring flops
  reg  [63:0]  ring_valid;
  reg  [63:0]  ring_error;
  wire         valid_now;
  wire         error_now;
  wire [3:0]   outstanding_now;

  assign valid_now       = ring_valid[c_ring];
  assign error_now       = ring_error[c_ring];
  assign outstanding_now = c_outstanding;

  // Check full and empty
  // Occupancy never exceeds the ring size. The ring is full when tail xor head has the size bit set and every bit below it clear.
  wire [15:0] pointer_difference;
  wire        ring_full;
  wire        ring_empty;
  wire [15:0] ring_count;

  assign pointer_difference = tail ^ head;
  assign ring_full  = ((pointer_difference & (ring_blocks - 16'd1)) == 16'd0)
                    & ((pointer_difference & ring_blocks) != 16'd0);
  assign ring_empty = (pointer_difference == 16'd0);
  assign ring_count = tail - head;

  // Decide the operation
  wire        drain_op;
  wire        grant;
  wire        refused;
  wire        refill_issue;
  wire        complete_apply;
  wire        cfg_accept;
  wire [14:0] issued_head;
  wire [14:0] pointer;
  wire [31:0] cfg_word;
  reg  [63:0] new_word;

  assign cfg_word       = {cfg_high, cfg_low};
  assign drain_op       = (c_op == OP_DRAIN);
  assign grant          = drain_op & valid_now & ~ring_full;
  assign refused        = drain_op & ~(valid_now & ~ring_full);
  assign refill_issue   = (c_op == OP_REFILL) & valid_now;
  assign complete_apply = (c_op == OP_COMPLETE) & valid_now;
  assign cfg_accept     = (c_op == OP_CFG_WRITE) & (~valid_now | ring_empty);
  assign issued_head    = head[14:0] + {11'd0, outstanding_now};
  assign pointer        = drain_op ? tail[14:0] : issued_head;

  always @(*) begin
    new_word = word;
    if (cfg_accept) begin
      new_word = {cfg_word[27:0], cfg_word[31:28], 32'd0};
    end else if (grant) begin
      new_word[31:16] = tail + 16'd1;
    end else if (complete_apply) begin
      new_word[15:0] = head + 16'd1;
    end
  end

  reg [31:0] read_result;

  always @(*) begin
    if (c_op == OP_READ_CONFIG) begin
      read_result = valid_now ? {size, base} : 32'd0;
    end else begin
      read_result = {valid_now, error_now, 14'd0, valid_now ? ring_count : 16'd0};
    end
  end

  // Update the ring flops
  wire [63:0] c_select;
  wire [63:0] error_select;
  integer     ring;

  assign c_select           = {63'd0, c_valid} << c_ring;
  assign error_select       = ({63'd0, write_error_valid} << write_error_ring)
                            | ({63'd0, read_error_valid} << read_error_ring);
  assign outstanding_change = refill_issue | complete_apply;
  assign outstanding_next   = refill_issue ? outstanding_now + 4'd1 : outstanding_now - 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_valid  <= 64'd0;
      ring_error  <= 64'd0;
      outstanding <= 256'd0;
    end else begin
      for (ring = 0; ring < 64; ring = ring + 1) begin
        if (c_select[ring] & cfg_accept) begin
          ring_valid[ring] <= 1'b1;
        end
        if (c_select[ring] & outstanding_change) begin
          outstanding[ring*4 +: 4] <= outstanding_next;
        end
        if (error_select[ring]) begin
          ring_error[ring] <= 1'b1;
        end
      end
    end
  end

  // Stage D: write back and push the result
  reg        d_grant;
  reg        d_refused;
  reg        d_refill;
  reg        d_cfg;
  reg        d_read;
  reg        d_cfg_error;
  reg [14:0] d_offset;
  reg [31:0] d_result;
  wire       d_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      d_valid   <= 1'b0;
      d_write   <= 1'b0;
      d_grant   <= 1'b0;
      d_refused <= 1'b0;
      d_refill  <= 1'b0;
      d_cfg     <= 1'b0;
      d_read    <= 1'b0;
    end else begin
      d_valid   <= c_valid;
      d_write   <= c_valid & (cfg_accept | grant | complete_apply);
      d_grant   <= c_valid & grant;
      d_refused <= c_valid & refused;
      d_refill  <= c_valid & refill_issue;
      d_cfg     <= c_valid & (c_op == OP_CFG_WRITE);
      d_read    <= c_valid & ((c_op == OP_READ_CONFIG) | (c_op == OP_READ_STATUS));
    end
  end

  niu_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always @(posedge d_clk) begin
    d_op        <= c_op;
    d_ring      <= c_ring;
    d_word      <= new_word;
    d_offset    <= pointer & (ring_blocks[14:0] - 15'd1);
    d_result    <= read_result;
    d_cfg_error <= ~cfg_accept;
  end

  // Form the block address
  assign block_address = {d_word[63:36] + {19'd0, d_offset[14:6]}, d_offset[5:0]};
  assign answer_push   = d_grant | d_refused;
  assign answer_retry  = d_refused;
  assign ar_push       = d_refill;
  assign push_ring     = d_ring;

  // Keep the last two written words
  wire e_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  niu_clock_gate u_e_gate (
    .clk         (clk),
    .enable      (d_valid | e_valid),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  always @(posedge e_clk) begin
    e_ring <= d_ring;
    e_word <= d_word;
    f_word <= e_word;
  end

  // Count operations in flight
  wire drain_leaves;
  wire refill_leaves;

  assign drain_leaves  = d_valid & (d_op == OP_DRAIN);
  assign refill_leaves = d_valid & (d_op == OP_REFILL);

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_in_pipe  <= 3'd0;
      refill_in_pipe <= 3'd0;
      prefer_refill  <= 1'b0;
    end else begin
      drain_in_pipe  <= drain_in_pipe + {2'd0, issue_drain} - {2'd0, drain_leaves};
      refill_in_pipe <= refill_in_pipe + {2'd0, issue_refill} - {2'd0, refill_leaves};
      if (issue_drain | issue_refill) begin
        prefer_refill <= issue_drain;
      end
    end
  end

  // Answer the configuration bus
  reg        high_pending;
  reg [15:0] high_half;

  always @(posedge clk) begin
    if (d_read) begin
      high_half <= d_result[31:16];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      high_pending        <= 1'b0;
      cfg_resp_valid      <= 1'b0;
      cfg_resp_error      <= 1'b0;
      cfg_resp_data       <= 16'd0;
      status_ring_refused <= 1'b0;
    end else begin
      status_ring_refused <= d_refused;
      high_pending        <= d_read;
      cfg_resp_valid      <= d_cfg | d_read | high_pending;
      cfg_resp_error      <= d_cfg & d_cfg_error;
      if (d_read) begin
        cfg_resp_data <= d_result[15:0];
      end else if (high_pending) begin
        cfg_resp_data <= high_half;
      end else begin
        cfg_resp_data <= 16'd0;
      end
    end
  end

endmodule
