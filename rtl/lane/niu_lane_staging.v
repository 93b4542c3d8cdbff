// Staging banks and crossbar
module niu_lane_staging #(
  parameter STAGING_BANKS = 4
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire [1:0]                   phase,

  input  wire                         sw_alloc,
  input  wire [127:0]                 sw_flit,
  input  wire [3:0]                   sw_alloc_queue,
  input  wire [4:0]                   sw_alloc_slot,
  input  wire [1:0]                   sw_alloc_bank,
  input  wire [7:0]                   sw_alloc_word,
  output wire                         sw_room,
  output wire [3:0]                   sw_valid_list,
  output wire [15:0]                  sw_queue_list,
  output wire [19:0]                  sw_slot_list,
  output wire [3:0]                   sw_write_list,

  input  wire                         rw_alloc,
  input  wire [255:0]                 rw_data,
  input  wire [2:0]                   rw_alloc_tag,
  input  wire [2:0]                   rw_land_tag,
  input  wire [1:0]                   rw_bank_low,
  input  wire [1:0]                   rw_bank_high,
  input  wire [7:0]                   rw_word_low,
  input  wire [7:0]                   rw_word_high,
  output wire [3:0]                   rw_valid_list,
  output wire [11:0]                  rw_tag_list,
  output wire                         rw_overflow,
  output wire                         rw_writing,

  input  wire                         rr_valid,
  input  wire [1:0]                   rr_bank,
  input  wire [7:0]                   rr_word,
  input  wire                         dr_valid,
  input  wire [1:0]                   dr_bank,
  input  wire [7:0]                   dr_word,
  output wire [STAGING_BANKS*128-1:0] bank_data
);

  localparam [2:0] BANK_COUNT = STAGING_BANKS;

  // Spill write entries
  reg  [3:0]   sw_valid;
  wire [127:0] sw_data [0:3];
  wire [3:0]   sw_queue [0:3];
  wire [4:0]   sw_slot [0:3];
  wire [1:0]   sw_bank [0:3];
  wire [7:0]   sw_word [0:3];

  // Refill write entries
  reg  [3:0]   rw_valid;
  wire [127:0] rw_entry_data [0:3];
  wire [1:0]   rw_bank [0:3];
  wire [7:0]   rw_word [0:3];
  wire [2:0]   rw_tag [0:3];

  wire [1:0]   sw_own_bank;
  wire         sw_own_exists;
  wire [1:0]   rw_own_bank;
  wire         rw_own_exists;
  wire [3:0]   rw_match;
  wire [3:0]   rw_oldest;
  wire [3:0]   rw_choice;
  wire [3:0]   rw_write;
  wire         rw_write_any;
  reg  [127:0] rw_write_data;
  reg  [7:0]   rw_write_word;
  wire [3:0]   rw_free;
  wire [3:0]   rw_first;
  wire [3:0]   rw_rest;
  wire [3:0]   rw_second;
  wire [3:0]   rw_load_low;
  wire [3:0]   rw_load_high;
  wire [3:0]   sw_bank_open;
  wire [15:0]  sw_first;
  wire [15:0]  sw_pick;
  wire [3:0]   sw_write;
  wire [3:0]   sw_own_write;
  wire [3:0]   sw_free;
  wire [3:0]   sw_load;

  genvar i;
  genvar j;
  integer k;

  // Export entry state
  generate
    for (i = 0; i < 4; i = i + 1) begin : export_entries
      assign sw_queue_list[i*4 +: 4] = sw_queue[i];
      assign sw_slot_list[i*5 +: 5]  = sw_slot[i];
      assign rw_tag_list[i*3 +: 3]   = rw_tag[i];
    end
  endgenerate

  assign sw_valid_list = sw_valid;
  assign sw_write_list = sw_write;
  // Report a refill entry written in this cycle as empty with fewer banks
  // Its block then lands a cycle sooner, which can catch the reader's bank a whole rotation earlier. The
  // reader picks a landed flit in the next cycle at the earliest and reads it in the cycle after.
  assign rw_valid_list = (STAGING_BANKS == 4) ? rw_valid : (rw_valid & ~rw_write);

  // Find the banks that the writers own this cycle
  assign sw_own_bank   = phase;
  assign sw_own_exists = {1'b0, sw_own_bank} < BANK_COUNT;
  assign rw_own_bank   = phase + 2'd2;
  assign rw_own_exists = {1'b0, rw_own_bank} < BANK_COUNT;

  // Write a refill flit that lies in the own bank, preferring one of the block that lands next
  // Two entries can want the same bank. Serving the next block first keeps a younger block from holding
  // the landing of an older one back by a whole rotation.
  generate
    for (i = 0; i < 4; i = i + 1) begin : rw_select
      assign rw_match[i]  = rw_valid[i] && rw_own_exists && (rw_bank[i] == rw_own_bank);
      assign rw_oldest[i] = rw_match[i] && (rw_tag[i] == rw_land_tag);
    end
  endgenerate

  assign rw_choice    = (rw_oldest != 4'd0) ? rw_oldest : rw_match;
  assign rw_write[0]  = rw_choice[0];
  assign rw_write[1]  = rw_choice[1] && !rw_choice[0];
  assign rw_write[2]  = rw_choice[2] && !(|rw_choice[1:0]);
  assign rw_write[3]  = rw_choice[3] && !(|rw_choice[2:0]);
  assign rw_write_any = |rw_match;
  assign rw_writing   = rw_write_any;

  always @(*) begin
    rw_write_data = 128'd0;
    rw_write_word = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      rw_write_data = rw_write_data | ({128{rw_write[k]}} & rw_entry_data[k]);
      rw_write_word = rw_write_word | ({8{rw_write[k]}} & rw_word[k]);
    end
  end

  // Allocate two refill entries per beat, reusing the entry written this cycle
  assign rw_free      = ~rw_valid | rw_write;
  assign rw_first     = rw_free & (~rw_free + 4'd1);
  assign rw_rest      = rw_free & ~rw_first;
  assign rw_second    = rw_rest & (~rw_rest + 4'd1);
  assign rw_load_low  = rw_alloc ? rw_first : 4'd0;
  assign rw_load_high = rw_alloc ? rw_second : 4'd0;
  assign rw_overflow  = rw_alloc && (rw_second == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 4'd0;
    end else begin
      rw_valid <= (rw_valid & ~rw_write) | rw_load_low | rw_load_high;
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : rw_entries
      reg  [127:0] data;
      reg  [1:0]   bank_number;
      reg  [7:0]   word;
      reg  [2:0]   tag;
      wire         entry_clk;

      niu_clock_gate u_gate (
        .clk         (clk),
        .enable      (rw_load_low[i] || rw_load_high[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rw_load_low[i]) begin
          data        <= rw_data[127:0];
          bank_number <= rw_bank_low;
          word        <= rw_word_low;
        end else begin
          data        <= rw_data[255:128];
          bank_number <= rw_bank_high;
          word        <= rw_word_high;
        end
        tag <= rw_alloc_tag;
      end

      assign rw_entry_data[i] = data;
      assign rw_bank[i]       = bank_number;
      assign rw_word[i]       = word;
      assign rw_tag[i]        = tag;
    end
  endgenerate

  // Open every bank whose owner is idle to the spill writer
  generate
    for (j = 0; j < 4; j = j + 1) begin : bank_open
      if (j < STAGING_BANKS) begin : present
        assign sw_bank_open[j] = !(dr_valid && (dr_bank == j)) &&
                                 !(rr_valid && (rr_bank == j)) &&
                                 !(rw_write_any && (rw_own_bank == j));
      end else begin : absent
        assign sw_bank_open[j] = 1'b0;
      end
    end
  endgenerate

  // Pick the first spill entry for every open bank
  // The first entry of each bank is found from flops alone. The bank data and address then need not
  // wait for the bank to open.
  generate
    for (j = 0; j < 4; j = j + 1) begin : sw_bank_pick
      wire [3:0] want;

      for (i = 0; i < 4; i = i + 1) begin : entry
        assign want[i] = sw_valid[i] && (sw_bank[i] == j);
      end

      assign sw_first[j*4 + 0] = (STAGING_BANKS == 4) ? want[0] : age.first[j*4 + 0];
      assign sw_first[j*4 + 1] = (STAGING_BANKS == 4) ? (want[1] && !want[0]) : age.first[j*4 + 1];
      assign sw_first[j*4 + 2] = (STAGING_BANKS == 4) ? (want[2] && !(|want[1:0])) : age.first[j*4 + 2];
      assign sw_first[j*4 + 3] = (STAGING_BANKS == 4) ? (want[3] && !(|want[2:0])) : age.first[j*4 + 3];
      assign sw_pick[j*4 +: 4] = sw_bank_open[j] ? sw_first[j*4 +: 4] : 4'd0;
    end
  endgenerate

  generate
    for (i = 0; i < 4; i = i + 1) begin : sw_write_or
      assign sw_write[i] = sw_pick[i] || sw_pick[4 + i] || sw_pick[8 + i] || sw_pick[12 + i];
    end
  endgenerate

  // Count room from the own bank only, which no other requester can take
  generate
    for (i = 0; i < 4; i = i + 1) begin : sw_own
      assign sw_own_write[i] = sw_own_exists && sw_pick[sw_own_bank*4 + i];
    end
  endgenerate

  assign sw_free = ~sw_valid | sw_own_write;
  assign sw_load = sw_alloc ? (sw_free & (~sw_free + 4'd1)) : 4'd0;

  // Register the room for the next cycle to keep the decision on flops
  // There is room when an entry is free or holds a flit for the bank that the writer owns next.
  reg          room;
  wire [3:0]   sw_valid_next;
  wire [3:0]   sw_own_next;
  wire [1:0]   sw_next_bank;
  wire         sw_next_exists;

  assign sw_next_bank   = phase + 2'd1;
  assign sw_next_exists = {1'b0, sw_next_bank} < BANK_COUNT;
  assign sw_valid_next  = (sw_valid & ~sw_write) | sw_load;

  generate
    for (i = 0; i < 4; i = i + 1) begin : sw_own_next_check
      assign sw_own_next[i] = sw_next_exists &&
                              (sw_load[i] ? (sw_alloc_bank == sw_next_bank) : (sw_bank[i] == sw_next_bank));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= !(&sw_valid_next) || |(sw_valid_next & sw_own_next);
    end
  end

  assign sw_room = room;

  always @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 4'd0;
    end else begin
      sw_valid <= sw_valid_next;
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : sw_entries
      reg  [127:0] data;
      reg  [3:0]   queue;
      reg  [4:0]   slot;
      reg  [1:0]   bank_number;
      reg  [7:0]   word;
      wire         entry_clk;

      niu_clock_gate u_gate (
        .clk         (clk),
        .enable      (sw_load[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data        <= sw_flit;
        queue       <= sw_alloc_queue;
        slot        <= sw_alloc_slot;
        bank_number <= sw_alloc_bank;
        word        <= sw_alloc_word;
      end

      assign sw_data[i]  = data;
      assign sw_queue[i] = queue;
      assign sw_slot[i]  = slot;
      assign sw_bank[i]  = bank_number;
      assign sw_word[i]  = word;
    end
  endgenerate

  // Drive the banks
  generate
    for (j = 0; j < STAGING_BANKS; j = j + 1) begin : bank
      wire         dr_here;
      wire         rr_here;
      wire         rw_here;
      wire         sw_here;
      reg  [127:0] sw_first_data;
      reg  [7:0]   sw_first_word;
      wire         enable;
      wire         write;
      wire [7:0]   address;
      wire [127:0] write_data;
      integer      n;

      assign dr_here = dr_valid && (dr_bank == j);
      assign rr_here = rr_valid && (rr_bank == j);
      assign rw_here = rw_write_any && (rw_own_bank == j);
      assign sw_here = |sw_pick[j*4 +: 4];

      always @(*) begin
        sw_first_data = 128'd0;
        sw_first_word = 8'd0;
        for (n = 0; n < 4; n = n + 1) begin
          sw_first_data = sw_first_data | ({128{sw_first[j*4 + n]}} & sw_data[n]);
          sw_first_word = sw_first_word | ({8{sw_first[j*4 + n]}} & sw_word[n]);
        end
      end

      assign enable     = dr_here || rr_here || rw_here || sw_here;
      assign write      = rw_here || sw_here;
      assign address    = dr_here ? dr_word :
                          rr_here ? rr_word :
                          rw_here ? rw_write_word : sw_first_word;
      assign write_data = rw_here ? rw_write_data : sw_first_data;

      niu_sram_sp_256x128 u_bank (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (bank_data[j*128 +: 128])
      );
    end
  endgenerate

  // Write the oldest spill entry of a bank first with fewer banks
  // A bank comes round only B times in 4 cycles there, so a flit that waits behind younger ones of its bank
  // holds back the drain request of its block. older[4i + k] is set while entry i was loaded before entry k.
  generate
    if (STAGING_BANKS != 4) begin : age
      reg  [15:0] older;
      wire [15:0] first;

      for (i = 0; i < 4; i = i + 1) begin : entry
        for (j = 0; j < 4; j = j + 1) begin : other
          always @(posedge clk) begin
            if (!rst_n) begin
              older[i*4 + j] <= 1'b0;
            end else if (sw_load[i]) begin
              older[i*4 + j] <= 1'b0;
            end else if (sw_load[j]) begin
              older[i*4 + j] <= 1'b1;
            end
          end
        end
      end

      for (j = 0; j < 4; j = j + 1) begin : bank
        wire [3:0] want;

        for (i = 0; i < 4; i = i + 1) begin : entry
          assign want[i]         = sw_valid[i] && (sw_bank[i] == j);
          assign first[j*4 + i] = want[i] && ((want & {older[12 + i], older[8 + i], older[4 + i], older[i]}) == 4'd0);
        end
      end
    end else begin : age
      localparam [15:0] first = 16'd0;
    end
  endgenerate

endmodule
