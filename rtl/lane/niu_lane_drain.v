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

  // With fewer than four banks the reader owns a bank in only B of every 4 cycles, so a block takes up to
  // 8 cycles to read and its beats leave 4 cycles later than with four.
  localparam [2:0] BANK_COUNT = STAGING_BANKS;
  localparam       LATE       = (STAGING_BANKS < 4) ? 4 : 0;

  genvar i;
  integer k;

  // Buffer state
  reg  [1:0]   used;
  reg  [3:0]   buffer_queue [0:1];
  wire         target;
  wire [1:0]   start_select;

  assign room         = !(&used);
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

  assign read_valid = |match;
  assign read_bank  = own_bank;
  assign read_word  = job_word[read_index*8 +: 8];
  assign read_done  = reading && ((job_done | read_now) == 4'b1111);
  assign accept     = !reading || read_done;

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
  assign error_event = go_bad;

  // Time beat 0 for the fifth cycle after DRAIN_GO and beat 1 for the sixth, or four cycles later with fewer banks
  reg  [5+LATE:0] schedule_valid;
  reg  [5+LATE:0] schedule_buffer;
  wire [1:0]      release_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= {(6+LATE){1'b0}};
    end else begin
      schedule_valid <= {schedule_valid[4+LATE:0], emit_select != 2'b00};
    end
  end

  always @(posedge clk) begin
    schedule_buffer <= {schedule_buffer[4+LATE:0], emit_buffer};
  end

  assign release_select = schedule_valid[5+LATE] ? (schedule_buffer[5+LATE] ? 2'b10 : 2'b01) : 2'b00;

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

  assign beat_valid  = schedule_valid[4+LATE] || schedule_valid[5+LATE];
  assign beat_last   = schedule_valid[5+LATE];
  assign beat_buffer = schedule_valid[5+LATE] ? schedule_buffer[5+LATE] : schedule_buffer[4+LATE];
  assign beat_queue  = buffer_queue[beat_buffer];
  assign late_low    = capture_valid && (capture_buffer == beat_buffer) && (capture_index == 2'd0);
  assign late_high   = capture_valid && (capture_buffer == beat_buffer) && (capture_index == 2'd1);
  assign older       = schedule_valid[5+LATE] ? flit[{beat_buffer, 2'd2}] : (late_low ? live : flit[{beat_buffer, 2'd0}]);
  assign newer       = schedule_valid[5+LATE] ? flit[{beat_buffer, 2'd3}] : (late_high ? live : flit[{beat_buffer, 2'd1}]);
  assign beat_data   = {newer, older};

endmodule
