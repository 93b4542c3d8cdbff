// Drain scheduling and AXI write
module niu_engine_drain #(
  parameter STAGING_BANKS = 4,
  parameter ANSWER_DEPTH  = 4,
  parameter AW_DEPTH      = 8,
  parameter COMMIT_DEPTH  = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         answer_push,
  input  wire         answer_retry,
  input  wire [5:0]   push_ring,
  input  wire [33:0]  block_address,
  output wire [2:0]   answer_count,

  output wire         store,
  output wire [4:0]   arrive_entry,
  input  wire [255:0] arrive_data,
  output wire         arrive_next,

  output wire         w_read_request,
  output wire [4:0]   w_read_entry,
  input  wire         w_read_grant,
  input  wire [255:0] buffer_read_data,

  output reg          refill_msg_valid,
  output reg  [1:0]   refill_msg_kind,
  output reg  [5:0]   refill_msg_ring,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [5:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [5:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  output wire         write_error_valid,
  output wire [5:0]   write_error_ring,
  output reg          status_write_error,

  input  wire [3:0]   refill_idle
);

  // A beat reserved at index j of the arrival map is in the engine's chain input register j cycles from now.
  // A lane with fewer than four banks reads a block over 8 cycles and sends its beats 4 cycles later.
  localparam LATE          = (STAGING_BANKS < 4) ? 4 : 0;
  localparam RESERVE_SLOTS = 19 + LATE;
  localparam W_ENTRIES     = 32;
  localparam TAGS          = 8;
  localparam GAP_WIDTH     = (STAGING_BANKS < 4) ? 3 : 2;

  localparam [GAP_WIDTH-1:0] GO_WAIT = (STAGING_BANKS < 4) ? 7 : 3;

  localparam [1:0] MSG_GO     = 2'd0;
  localparam [1:0] MSG_RETRY  = 2'd1;
  localparam [1:0] MSG_COMMIT = 2'd2;

  // Queue answers in grant order, each grant with its block address
  wire        answer_head_valid;
  wire [40:0] answer_head;
  wire        answer_pop;
  wire        aw_push;
  wire [39:0] aw_push_data;
  wire        aw_head_valid;
  wire [39:0] aw_head;
  wire [3:0]  aw_count;

  niu_engine_queue #(
    .WIDTH       (41),
    .DEPTH       (ANSWER_DEPTH),
    .COUNT_WIDTH (3)
  ) u_answer_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (answer_push),
    .push_data  ({answer_retry, push_ring, block_address}),
    .pop        (answer_pop),
    .head_valid (answer_head_valid),
    .head_data  (answer_head),
    .count      (answer_count)
  );

  // Queue write addresses in arrival order
  niu_engine_queue #(
    .WIDTH         (40),
    .DEPTH         (AW_DEPTH),
    .COUNT_WIDTH   (4),
    .DELAYED_COUNT (1)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (aw_push),
    .push_data  (aw_push_data),
    .pop        (aw_head_valid & axi_awready),
    .head_valid (aw_head_valid),
    .head_data  (aw_head),
    .count      (aw_count)
  );

  assign axi_awvalid = aw_head_valid;
  assign axi_awid    = aw_head[39:34];
  assign axi_awaddr  = {aw_head[33:0], 6'd0};

  // Capture write responses at the pin
  reg        b_valid;
  reg  [5:0] b_id;
  reg        b_error;
  wire       commit_head_valid;
  wire [5:0] commit_head_ring;
  wire [3:0] commit_count;
  wire       commit_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid            <= 1'b0;
      axi_bready         <= 1'b0;
      status_write_error <= 1'b0;
    end else begin
      b_valid            <= axi_bvalid & axi_bready;
      axi_bready         <= ({1'b0, commit_count} + {4'd0, b_valid} + {4'd0, axi_bready} < COMMIT_DEPTH);
      status_write_error <= b_valid & b_error;
    end
  end

  always @(posedge clk) begin
    b_id    <= axi_bid;
    b_error <= (axi_bresp != 2'b00);
  end

  assign write_error_valid = b_valid & b_error;
  assign write_error_ring  = b_id;

  niu_engine_queue #(
    .WIDTH       (6),
    .DEPTH       (COMMIT_DEPTH),
    .COUNT_WIDTH (4)
  ) u_commit_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (b_valid),
    .push_data  (b_id),
    .pop        (commit_pop),
    .head_valid (commit_head_valid),
    .head_data  (commit_head_ring),
    .count      (commit_count)
  );

  // Find the arrival index of the next GO
  // Beat 0 of lane n reaches the chain input register 9 + 3(3 - n) cycles after the GO is chosen, because
  // the GO takes one cycle per lane on the refill chain and the beat two per lane on the drain chain.
  // With fewer banks it takes 4 cycles more.
  reg  [RESERVE_SLOTS-1:0] reserve_valid;
  reg  [RESERVE_SLOTS-1:0] reserve_first;
  reg  [3*RESERVE_SLOTS-1:0] reserve_tag;
  reg  [GAP_WIDTH-1:0]     lane_wait [0:3];
  reg  [5:0]               w_count;
  reg  [TAGS-1:0]          tag_busy;
  reg  [3:0]               tags_used;
  reg  [4:0]               go_offset;
  reg                      slots_free;
  reg  [2:0]               free_tag;
  wire [1:0]               go_lane;
  wire                     lane_quiet;
  wire                     w_room;
  wire                     aw_room;
  wire                     go_ready;
  wire                     send_retry;
  wire                     send_go;
  wire                     send_commit;

  assign go_lane = answer_head[39:38];

  always @(*) begin
    case (go_lane)
      2'd0: begin
        go_offset  = 5'd18 + LATE;
        slots_free = ~reserve_valid[18+LATE];
      end
      2'd1: begin
        go_offset  = 5'd15 + LATE;
        slots_free = ~|reserve_valid[16+LATE:15+LATE];
      end
      2'd2: begin
        go_offset  = 5'd12 + LATE;
        slots_free = ~|reserve_valid[13+LATE:12+LATE];
      end
      default: begin
        go_offset  = 5'd9 + LATE;
        slots_free = ~|reserve_valid[10+LATE:9+LATE];
      end
    endcase
  end

  // Hold each granted address under a tag until its first beat lands
  always @(*) begin
    casez (tag_busy)
      8'b???????0: free_tag = 3'd0;
      8'b??????01: free_tag = 3'd1;
      8'b?????011: free_tag = 3'd2;
      8'b????0111: free_tag = 3'd3;
      8'b???01111: free_tag = 3'd4;
      8'b??011111: free_tag = 3'd5;
      8'b?0111111: free_tag = 3'd6;
      default:     free_tag = 3'd7;
    endcase
  end

  // Keep room in the AW queue for every address still waiting for its beats
  assign lane_quiet = (STAGING_BANKS < 4) ? pace.open : (lane_wait[go_lane] == {GAP_WIDTH{1'b0}});
  assign w_room     = (w_count <= W_ENTRIES - 2);
  assign aw_room    = ({1'b0, aw_count} + {1'b0, tags_used} < AW_DEPTH);
  assign go_ready   = lane_quiet & slots_free & w_room & aw_room & ~&tag_busy;

  // Pick the message
  assign send_retry  = answer_head_valid & answer_head[40];
  assign send_go     = answer_head_valid & ~answer_head[40] & go_ready;
  assign send_commit = ~send_retry & ~send_go & commit_head_valid;
  assign answer_pop  = send_retry | send_go;
  assign commit_pop  = send_commit;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_msg_valid <= 1'b0;
      refill_msg_kind  <= MSG_GO;
      refill_msg_ring  <= 6'd0;
    end else begin
      refill_msg_valid <= send_retry | send_go | send_commit;
      if (send_retry) begin
        refill_msg_kind <= MSG_RETRY;
        refill_msg_ring <= answer_head[39:34];
      end else if (send_go) begin
        refill_msg_kind <= MSG_GO;
        refill_msg_ring <= answer_head[39:34];
      end else if (send_commit) begin
        refill_msg_kind <= MSG_COMMIT;
        refill_msg_ring <= commit_head_ring;
      end
    end
  end

  // Space GOs to one lane by 4 cycles, or 8 with fewer banks
  wire [3:0] go_select;
  integer    lane;

  assign go_select = {3'd0, send_go} << go_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_wait[lane] <= {GAP_WIDTH{1'b0}};
      end
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (go_select[lane]) begin
          lane_wait[lane] <= GO_WAIT;
        end else if (lane_wait[lane] != {GAP_WIDTH{1'b0}}) begin
          lane_wait[lane] <= lane_wait[lane] - 2'd1;
        end
      end
    end
  end

  // Shift the arrival map and reserve both beats
  wire [RESERVE_SLOTS-1:0] shifted;
  wire [RESERVE_SLOTS-1:0] new_beats;
  wire [RESERVE_SLOTS-1:0] new_first;
  wire                     first_arrives;
  wire [2:0]               arrive_tag;
  integer                  slot;

  assign shifted   = {1'b0, reserve_valid[RESERVE_SLOTS-1:1]};
  assign new_beats = send_go ? ({{(RESERVE_SLOTS-2){1'b0}}, 2'b11} << (go_offset - 5'd1))
                             : {RESERVE_SLOTS{1'b0}};
  assign new_first = send_go ? ({{(RESERVE_SLOTS-1){1'b0}}, 1'b1} << (go_offset - 5'd1))
                             : {RESERVE_SLOTS{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= {RESERVE_SLOTS{1'b0}};
      reserve_first <= {RESERVE_SLOTS{1'b0}};
    end else begin
      reserve_valid <= shifted | new_beats;
      reserve_first <= {1'b0, reserve_first[RESERVE_SLOTS-1:1]} | new_first;
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < RESERVE_SLOTS - 1; slot = slot + 1) begin
      if (new_first[slot]) begin
        reserve_tag[slot*3 +: 3] <= free_tag;
      end else begin
        reserve_tag[slot*3 +: 3] <= reserve_tag[(slot+1)*3 +: 3];
      end
    end
    reserve_tag[(RESERVE_SLOTS-1)*3 +: 3] <= free_tag;
  end

  // Issue the write address when the first beat lands
  // GOs to different lanes can land out of grant order. AW is issued at arrival to keep it in the order of W.
  reg  [39:0] tag_address [0:TAGS-1];
  wire [TAGS-1:0] tag_take;
  wire [TAGS-1:0] tag_free;
  integer         tag;

  assign first_arrives = reserve_valid[0] & reserve_first[0];
  assign arrive_tag    = reserve_tag[2:0];
  assign aw_push       = first_arrives;
  assign aw_push_data  = tag_address[arrive_tag];
  assign tag_take      = {{(TAGS-1){1'b0}}, send_go} << free_tag;
  assign tag_free      = {{(TAGS-1){1'b0}}, first_arrives} << arrive_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_busy  <= {TAGS{1'b0}};
      tags_used <= 4'd0;
    end else begin
      tag_busy  <= (tag_busy & ~tag_free) | tag_take;
      tags_used <= tags_used + {3'd0, send_go} - {3'd0, first_arrives};
    end
  end

  always @(posedge clk) begin
    for (tag = 0; tag < TAGS; tag = tag + 1) begin
      if (tag_take[tag]) begin
        tag_address[tag] <= answer_head[39:0];
      end
    end
  end

  // Warn the R side a cycle ahead of an arrival
  assign arrive_next = reserve_valid[1];

  // Land every reserved beat in the write data buffer
  reg  [5:0] w_write;
  reg  [5:0] w_read;
  reg        w_read_pending;
  reg        w_read_last;
  reg        out_valid;
  reg        out_last;
  reg        skid_valid;
  reg        skid_last;
  reg        w_pop_q;
  wire       arrive;
  wire       fifo_empty;
  wire       bypass;
  wire [1:0] stage_used;

  assign arrive       = reserve_valid[0];
  assign arrive_entry = w_write[4:0];
  assign fifo_empty   = (w_write == w_read);
  assign stage_used   = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, w_read_pending};

  // Send the beat straight to W when nothing older waits and the output stage has room
  // Only a beat that waits is written into the buffer.
  assign bypass = arrive & fifo_empty & ~w_read_pending & ~skid_valid;
  assign store  = arrive & ~bypass;

  // Read the oldest waiting beat
  assign w_read_entry   = w_read[4:0];
  assign w_read_request = ~fifo_empty & (stage_used <= 2'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      w_write        <= 6'd0;
      w_read         <= 6'd0;
      w_read_pending <= 1'b0;
      w_count        <= 6'd0;
      w_pop_q        <= 1'b0;
    end else begin
      if (arrive) begin
        w_write <= w_write + 6'd1;
      end
      if (bypass | w_read_grant) begin
        w_read <= w_read + 6'd1;
      end
      w_read_pending <= w_read_grant;
      w_pop_q        <= out_valid & axi_wready;
      w_count        <= w_count + {4'd0, send_go, 1'b0} - {5'd0, w_pop_q};
    end
  end

  always @(posedge clk) begin
    if (w_read_grant) begin
      w_read_last <= w_read[0];
    end
  end

  // Drive W through an output register with one skid entry
  wire         in_valid;
  wire         in_last;
  wire [255:0] in_data;
  wire         w_pop;
  wire         load_out;
  wire         load_skid;
  reg  [255:0] out_data;
  reg  [255:0] skid_data;
  wire         out_clk;
  wire         skid_clk;

  assign in_valid  = w_read_pending | bypass;
  assign in_last   = w_read_pending ? w_read_last : w_write[0];
  assign in_data   = w_read_pending ? buffer_read_data : arrive_data;
  assign w_pop     = out_valid & axi_wready;
  assign load_out  = (~out_valid | w_pop) & (skid_valid | in_valid);
  assign load_skid = in_valid & (skid_valid | (out_valid & ~w_pop));

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      if (~out_valid | w_pop) begin
        out_valid <= skid_valid | in_valid;
        out_last  <= skid_valid ? skid_last : in_last;
      end
      if (~skid_valid | in_valid) begin
        skid_last <= in_last;
      end
      if (load_skid) begin
        skid_valid <= 1'b1;
      end else if (~out_valid | w_pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  niu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Load the skid entry whenever it is empty or a beat comes in, so that
  // wready only decides whether the entry becomes valid
  niu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid | in_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign axi_wvalid = out_valid;
  assign axi_wdata  = out_data;
  assign axi_wlast  = out_last;

  // Pace the GOs to a lane with fewer banks
  // A three-bank lane requests its blocks in bank order, each starting in the bank after the one before, as
  // consecutive blocks of one queue do, and its reader takes them at 3 flits in 4 cycles. A GO may therefore
  // follow the lane's last GO after 5 cycles, but never after three gaps of 5 in a row, so that a lane gets at
  // most 3 GOs in any 16 cycles. A retried request takes its place out of that order, so the next 7 answers to
  // the lane, which cover every request that the lane sent before it saw the retry, wait the 8 cycles of the
  // one-block spacing. lane_wait reads 8 - k in the k-th cycle after a GO, down to 0.
  //
  // While a lane has no refill in the engine, its reader also takes the refill writer's bank slots, and its
  // GOs may come faster: with two banks 5 cycles after a GO of that kind and at most 3 in any 16 cycles, with
  // three 5 cycles apart in bank order without the limit of 3 in 16. The engine holds the lane's refill beats
  // back after such a GO until the reader is done with the block.
  generate
    if (STAGING_BANKS < 4) begin : pace
      genvar     paced;
      wire [11:0] after_retry;
      wire [7:0]  quick;
      wire [3:0]  quick_kind;
      wire [2:0]  wait_left;
      wire        in_order;
      wire        quick_gap;
      wire        quick_run;
      wire        fast;
      wire        fast_open;
      wire        open;

      assign wait_left = lane_wait[go_lane];
      assign in_order  = after_retry[go_lane*3 +: 3] == 3'd0;
      assign quick_gap = wait_left == 3'd3;
      assign quick_run = quick[go_lane*2 +: 2] == 2'd2;
      assign fast      = refill_idle[go_lane];
      assign fast_open = (STAGING_BANKS == 3) ? (in_order && (fast || !(quick_gap && quick_run)))
                                              : (fast && quick_kind[go_lane] && !(quick_gap && quick_run));
      assign open      = (wait_left == 3'd0) || ((wait_left <= 3'd3) && fast_open);

      // Count the gaps of exactly 5 cycles that end at each lane's last GO and the answers left to space after
      // a retry, and note whether the last GO came while the lane had no refill
      for (paced = 0; paced < 4; paced = paced + 1) begin : lane_pace
        reg  [2:0] retry_left;
        reg  [1:0] run;
        reg        last_fast;
        wire       this_go;
        wire       this_retry;

        assign this_go    = send_go && (go_lane == paced);
        assign this_retry = send_retry && (go_lane == paced);

        always @(posedge clk) begin
          if (!rst_n) begin
            run        <= 2'd0;
            last_fast  <= 1'b0;
            retry_left <= 3'd0;
          end else begin
            if (this_go) begin
              run       <= !quick_gap ? 2'd0 : (quick_run ? 2'd2 : run + 2'd1);
              last_fast <= fast;
            end
            if (this_retry) begin
              retry_left <= 3'd7;
            end else if (this_go && (retry_left != 3'd0)) begin
              retry_left <= retry_left - 3'd1;
            end
          end
        end

        assign after_retry[paced*3 +: 3] = retry_left;
        assign quick[paced*2 +: 2]       = run;
        assign quick_kind[paced]         = last_fast;
      end
    end else begin : pace
      localparam open = 1'b0;
    end
  endgenerate

endmodule
