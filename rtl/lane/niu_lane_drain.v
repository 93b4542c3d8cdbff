// Drain block reader and beat output
module niu_lane_drain #(
  parameter STAGING_BANKS = 4
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire [1:0]                   phase,

  input  wire                         start,
  input  wire [3:0]                   start_queue,
  input  wire [7:0]                   start_bank,
  input  wire [31:0]                  start_word,
  output wire                         accept,
  output wire                         room,
  output reg                          reading,
  output reg  [3:0]                   reading_queue,
  output wire                         read_done,

  input  wire                         go,
  input  wire                         rw_writing,

  output wire                         read_valid,
  output wire [1:0]                   read_bank,
  output wire [7:0]                   read_word,
  input  wire [STAGING_BANKS*128-1:0] bank_data,

  output wire                         beat_valid,
  output wire                         beat_last,
  output wire [3:0]                   beat_queue,
  output wire [255:0]                 beat_data,
  output wire                         error_event
);

  localparam [2:0] BANK_COUNT = STAGING_BANKS;

  genvar i;
  integer k;

  // Buffer state
  reg  [1:0]   used;
  reg  [3:0]   buffer_queue [0:1];
  wire         target;
  wire [1:0]   start_select;

  assign room         = (STAGING_BANKS < 4) ? pair.room : !(&used);
  assign target       = used[0];
  assign start_select = start ? (target ? 2'b10 : 2'b01) : 2'b00;

  // Read job
  reg  [7:0]   job_bank;
  reg  [31:0]  job_word;
  reg  [3:0]   job_done;
  reg          job_buffer;
  wire [1:0]   own_bank;
  wire         own_exists;
  wire [3:0]   match;
  wire [3:0]   read_now;
  reg  [1:0]   read_index;

  assign own_bank   = phase + 2'd1;
  assign own_exists = {1'b0, own_bank} < BANK_COUNT;

  generate
    for (i = 0; i < 4; i = i + 1) begin : job_match
      assign match[i] = reading && !job_done[i] && own_exists && (job_bank[i*2 +: 2] == own_bank);
    end
  endgenerate

  assign read_now[0] = match[0];
  assign read_now[1] = match[1] && !match[0];
  assign read_now[2] = match[2] && !(|match[1:0]);
  assign read_now[3] = match[3] && !(|match[2:0]);

  always @(*) begin
    case (read_now)
      4'b0010: read_index = 2'd1;
      4'b0100: read_index = 2'd2;
      4'b1000: read_index = 2'd3;
      default: read_index = 2'd0;
    endcase
  end

  assign read_valid = (STAGING_BANKS < 4) ? pair.read_valid : |match;
  assign read_bank  = (STAGING_BANKS < 4) ? pair.read_bank : own_bank;
  assign read_word  = (STAGING_BANKS < 4) ? pair.read_word : job_word[read_index*8 +: 8];
  assign read_done  = (STAGING_BANKS < 4) ? pair.read_done : reading && ((job_done | read_now) == 4'b1111);
  assign accept     = (STAGING_BANKS < 4) ? pair.accept : !reading || read_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      job_done <= 4'd0;
    end else begin
      if (start) begin
        reading  <= 1'b1;
        job_done <= 4'd0;
      end else begin
        if (read_done) begin
          reading <= 1'b0;
        end
        job_done <= job_done | read_now;
      end
    end
  end

  wire job_clk;

  niu_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge job_clk) begin
    reading_queue <= start_queue;
    job_bank      <= start_bank;
    job_word      <= start_word;
    job_buffer    <= target;
  end

  // Check each DRAIN_GO against the reader
  wire [1:0] emit_select;
  wire       emit_buffer;
  wire       go_bad;

  assign emit_select = start_select;
  assign emit_buffer = emit_select[1];
  assign go_bad      = go && (!start || !room || !accept);
  assign error_event = (STAGING_BANKS < 4) ? pair.error_event : go_bad;

  // Time beat 0 for the fifth cycle after DRAIN_GO and beat 1 for the sixth
  reg  [5:0]      schedule_valid;
  reg  [5:0]      schedule_buffer;
  wire [1:0]      release_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= {6{1'b0}};
    end else begin
      schedule_valid <= {schedule_valid[4:0], emit_select != 2'b00};
    end
  end

  always @(posedge clk) begin
    schedule_buffer <= {schedule_buffer[4:0], emit_buffer};
  end

  assign release_select = schedule_valid[5] ? (schedule_buffer[5] ? 2'b10 : 2'b01) : 2'b00;

  // Update buffer state
  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 2'd0;
    end else begin
      used <= (used | start_select) & ~release_select;
    end
  end

  generate
    for (i = 0; i < 2; i = i + 1) begin : queue_tag
      always @(posedge clk) begin
        if (start_select[i]) begin
          buffer_queue[i] <= start_queue;
        end
      end
    end
  endgenerate

  // Capture read data one cycle after the read
  reg          capture_valid;
  reg  [1:0]   capture_index;
  reg          capture_buffer;
  reg  [1:0]   capture_bank;
  reg  [127:0] live;
  wire [7:0]   capture_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    capture_index  <= read_index;
    capture_buffer <= job_buffer;
    capture_bank   <= own_bank;
  end

  always @(*) begin
    live = 128'd0;
    for (k = 0; k < STAGING_BANKS; k = k + 1) begin
      if (capture_bank == k[1:0]) begin
        live = bank_data[k*128 +: 128];
      end
    end
  end

  assign capture_load = capture_valid ? (8'd1 << {capture_buffer, capture_index}) : 8'd0;

  // Hold the flits of two blocks
  wire [127:0] flit [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : store
      reg  [127:0] data;
      wire         flit_clk;

      niu_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_load[i]),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
      );

      always @(posedge flit_clk) begin
        data <= live;
      end

      assign flit[i] = data;
    end
  endgenerate

  // Present the beats, taking a flit of beat 0 straight from the bank when it was read in the last window cycle
  wire         beat_buffer;
  wire         late_low;
  wire         late_high;
  wire [127:0] older;
  wire [127:0] newer;

  assign beat_valid  = (STAGING_BANKS < 4) ? pair.beat_valid : schedule_valid[4] || schedule_valid[5];
  assign beat_last   = (STAGING_BANKS < 4) ? pair.beat_last : schedule_valid[5];
  assign beat_buffer = schedule_valid[5] ? schedule_buffer[5] : schedule_buffer[4];
  assign beat_queue  = (STAGING_BANKS < 4) ? pair.beat_queue : buffer_queue[beat_buffer];
  assign late_low    = capture_valid && (capture_buffer == beat_buffer) && (capture_index == 2'd0);
  assign late_high   = capture_valid && (capture_buffer == beat_buffer) && (capture_index == 2'd1);
  assign older       = schedule_valid[5] ? flit[{beat_buffer, 2'd2}] : (late_low ? live : flit[{beat_buffer, 2'd0}]);
  assign newer       = schedule_valid[5] ? flit[{beat_buffer, 2'd3}] : (late_high ? live : flit[{beat_buffer, 2'd1}]);
  assign beat_data   = (STAGING_BANKS < 4) ? pair.beat_data : {newer, older};

  // Read two blocks at once with fewer banks
  // With fewer than four banks the reader owns a bank in only B of every 4 cycles, and a block holds two flits
  // of one bank at least, so a block takes up to 8 cycles to read and its beats leave 4 cycles later than with
  // four. The pair reader takes a pending flit of either granted block in the bank that it owns, and also in
  // the refill writer's bank whenever the writer has nothing to write there, so that the engine can send GOs 5
  // cycles apart. The one-block reader above is kept for four banks, and its outputs select this block by a
  // constant, so that the four-bank netlist does not change. At four banks the names of this block are
  // constants.
  generate
    if (STAGING_BANKS < 4) begin : pair
      wire         accept;
      wire         room;
      wire         read_done;
      wire         read_valid;
      wire [1:0]   read_bank;
      wire [7:0]   read_word;
      wire         beat_valid;
      wire         beat_last;
      wire [3:0]   beat_queue;
      wire [255:0] beat_data;
      wire         error_event;

      // Blocks being read, the older one in front
      reg  [1:0]   job_valid;
      reg  [7:0]   front_bank;
      reg  [31:0]  front_word;
      reg  [3:0]   front_done;
      reg          front_buffer;
      reg  [7:0]   back_bank;
      reg  [31:0]  back_word;
      reg  [3:0]   back_done;
      reg          back_buffer;
      wire [3:0]   front_match;
      wire [3:0]   back_match;
      wire [3:0]   front_spare;
      wire [3:0]   back_spare;
      wire [1:0]   spare_bank;
      wire         spare_open;
      reg  [1:0]   choice;
      wire         from_back;
      wire         from_spare;
      wire [3:0]   match;
      reg  [1:0]   read_index;
      wire [3:0]   read_now;

      // Find the pending flits in the own bank and in the writer's bank when the writer leaves it idle
      assign spare_bank = phase + 2'd2;
      assign spare_open = ({1'b0, spare_bank} < BANK_COUNT) && !rw_writing;

      for (i = 0; i < 4; i = i + 1) begin : job_match
        assign front_match[i] = job_valid[0] && !front_done[i] && own_exists && (front_bank[i*2 +: 2] == own_bank);
        assign back_match[i]  = job_valid[1] && !back_done[i] && own_exists && (back_bank[i*2 +: 2] == own_bank);
        assign front_spare[i] = job_valid[0] && !front_done[i] && spare_open && (front_bank[i*2 +: 2] == spare_bank);
        assign back_spare[i]  = job_valid[1] && !back_done[i] && spare_open && (back_bank[i*2 +: 2] == spare_bank);
      end

      // Choose the block and the bank
      // With three banks the own bank goes first, so that a spare slot never takes the place of an own one and
      // the one-bank bound still holds whenever the writer is busy. With two banks the front block goes first,
      // because the own bank first can starve the front block of its last flit.
      always @(*) begin
        if (front_match != 4'd0) begin
          choice = 2'd0;
        end else if (STAGING_BANKS == 3) begin
          choice = (back_match != 4'd0) ? 2'd1 : ((front_spare != 4'd0) ? 2'd2 : 2'd3);
        end else begin
          choice = (front_spare != 4'd0) ? 2'd2 : ((back_match != 4'd0) ? 2'd1 : 2'd3);
        end
      end

      assign from_back  = choice[0];
      assign from_spare = choice[1];
      assign match      = from_spare ? (from_back ? back_spare : front_spare) : (from_back ? back_match : front_match);

      always @(*) begin
        casez (match)
          4'b???1: read_index = 2'd0;
          4'b??10: read_index = 2'd1;
          4'b?100: read_index = 2'd2;
          default: read_index = 2'd3;
        endcase
      end

      assign read_now   = (match != 4'd0) ? (4'd1 << read_index) : 4'd0;
      assign read_valid = match != 4'd0;
      assign read_bank  = from_spare ? spare_bank : own_bank;
      assign read_word  = from_back ? back_word[read_index*8 +: 8] : front_word[read_index*8 +: 8];

      // Report the blocks in the order they were granted
      // A back block read out before the front one waits behind it, so T frees its blocks in order.
      wire [3:0] front_after;
      wire [3:0] back_after;
      wire       shift;
      wire       to_front;
      wire       to_back;

      assign front_after = front_done | (from_back ? 4'd0 : read_now);
      assign back_after  = back_done | (from_back ? read_now : 4'd0);
      assign read_done   = job_valid[0] && (front_after == 4'b1111);
      assign shift       = read_done && job_valid[1];
      assign accept      = !job_valid[1] || read_done;
      assign to_front    = start && (!job_valid[0] || (read_done && !job_valid[1]));
      assign to_back     = start && !to_front;

      always @(posedge clk) begin
        if (!rst_n) begin
          job_valid  <= 2'b00;
          front_done <= 4'd0;
          back_done  <= 4'd0;
        end else begin
          job_valid[0] <= (job_valid[0] && !read_done) || shift || to_front;
          job_valid[1] <= (job_valid[1] && !read_done) || to_back;
          front_done   <= to_front ? 4'd0 : (shift ? back_after : front_after);
          back_done    <= to_back ? 4'd0 : back_after;
        end
      end

      // Take a buffer for each block, counting the one whose beat 1 leaves in this cycle
      reg  [1:0] used_buffers;
      reg  [9:0] due_valid;
      reg  [9:0] due_buffer;
      reg  [3:0] queue_of [0:1];
      wire [1:0] release_buffer;
      wire [1:0] free;
      wire       target;
      wire [1:0] take;

      assign release_buffer = due_valid[9] ? (due_buffer[9] ? 2'b10 : 2'b01) : 2'b00;
      assign free           = ~used_buffers | release_buffer;
      assign room           = free != 2'b00;
      assign target         = !free[0];
      assign take           = start ? (target ? 2'b10 : 2'b01) : 2'b00;

      always @(posedge clk) begin
        if (!rst_n) begin
          used_buffers <= 2'd0;
        end else begin
          used_buffers <= (used_buffers & ~release_buffer) | take;
        end
      end

      for (i = 0; i < 2; i = i + 1) begin : queue_tag
        always @(posedge clk) begin
          if (take[i]) begin
            queue_of[i] <= start_queue;
          end
        end
      end

      // Load the block registers
      wire front_clk;
      wire back_clk;

      niu_clock_gate u_front_gate (
        .clk         (clk),
        .enable      (to_front || shift),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
      );

      niu_clock_gate u_back_gate (
        .clk         (clk),
        .enable      (to_back),
        .test_enable (scan_en),
        .gated_clk   (back_clk)
      );

      always @(posedge front_clk) begin
        if (to_front) begin
          front_bank   <= start_bank;
          front_word   <= start_word;
          front_buffer <= target;
        end else begin
          front_bank   <= back_bank;
          front_word   <= back_word;
          front_buffer <= back_buffer;
        end
      end

      always @(posedge back_clk) begin
        back_bank   <= start_bank;
        back_word   <= start_word;
        back_buffer <= target;
      end

      // Time beat 0 for the ninth cycle after DRAIN_GO and beat 1 for the tenth
      always @(posedge clk) begin
        if (!rst_n) begin
          due_valid <= 10'd0;
        end else begin
          due_valid <= {due_valid[8:0], start};
        end
      end

      always @(posedge clk) begin
        due_buffer <= {due_buffer[8:0], target};
      end

      // Capture read data one cycle after the read
      reg          captured;
      reg  [1:0]   captured_index;
      reg          captured_buffer;
      reg  [1:0]   captured_bank;
      wire [127:0] arriving;
      wire [7:0]   load;

      always @(posedge clk) begin
        if (!rst_n) begin
          captured <= 1'b0;
        end else begin
          captured <= read_valid;
        end
      end

      always @(posedge clk) begin
        captured_index  <= read_index;
        captured_buffer <= from_back ? back_buffer : front_buffer;
        captured_bank   <= read_bank;
      end

      assign arriving = bank_data[captured_bank*128 +: 128];
      assign load = captured ? (8'd1 << {captured_buffer, captured_index}) : 8'd0;

      // Hold the flits of two blocks
      wire [127:0] held [0:7];

      for (i = 0; i < 8; i = i + 1) begin : store
        reg  [127:0] data;
        wire         flit_clk;

        niu_clock_gate u_gate (
          .clk         (clk),
          .enable      (load[i]),
          .test_enable (scan_en),
          .gated_clk   (flit_clk)
        );

        always @(posedge flit_clk) begin
          data <= arriving;
        end

        assign held[i] = data;
      end

      // Present the beats, taking a flit of beat 0 straight from the bank when it was read in the last cycle
      wire         beat_from;
      wire         late_first;
      wire         late_second;
      wire [127:0] first_flit;
      wire [127:0] second_flit;

      assign beat_valid  = due_valid[8] || due_valid[9];
      assign beat_last   = due_valid[9];
      assign beat_from   = due_valid[9] ? due_buffer[9] : due_buffer[8];
      assign beat_queue  = queue_of[beat_from];
      assign late_first  = captured && (captured_buffer == beat_from) && (captured_index == 2'd0);
      assign late_second = captured && (captured_buffer == beat_from) && (captured_index == 2'd1);
      assign first_flit  = due_valid[9] ? held[{beat_from, 2'd2}] : (late_first ? arriving : held[{beat_from, 2'd0}]);
      assign second_flit = due_valid[9] ? held[{beat_from, 2'd3}] : (late_second ? arriving : held[{beat_from, 2'd1}]);
      assign beat_data   = {second_flit, first_flit};

      // Check each DRAIN_GO against the reader, and each block against its beat 0
      // A block still being read when its beat 0 leaves would send stale flits to memory. This happens only
      // when the engine spaces the GOs more closely than the reader can take, or sends refill beats into the
      // cycles in which it counts on the writer's bank.
      wire unread;

      assign unread      = due_valid[8] && ((job_valid[0] && (front_buffer == beat_from)) ||
                                            (job_valid[1] && (back_buffer == beat_from)));
      assign error_event = (go && (!start || !room || !accept)) || unread;
    end else begin : pair
      localparam         accept      = 1'b0;
      localparam         room        = 1'b0;
      localparam         read_done   = 1'b0;
      localparam         read_valid  = 1'b0;
      localparam [1:0]   read_bank   = 2'd0;
      localparam [7:0]   read_word   = 8'd0;
      localparam         beat_valid  = 1'b0;
      localparam         beat_last   = 1'b0;
      localparam [3:0]   beat_queue  = 4'd0;
      localparam [255:0] beat_data   = 256'd0;
      localparam         error_event = 1'b0;
    end
  endgenerate

endmodule
