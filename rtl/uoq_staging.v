// Two staging entries of compacted rows and the pair candidates of the head entry.
module uoq_staging (
  input  wire         clk,
  input  wire         clear,
  input  wire         scan_en,
  input  wire         fuse_compare_enable,
  input  wire         fuse_address_enable,
  input  wire         bypass,
  input  wire [575:0] bypass_row,
  input  wire         read_in_flight,
  input  wire [575:0] read_row,
  input  wire         append,             // the window takes entry 0 on this edge
  output wire         stage_valid,
  output reg          stage_boundary,     // first micro-op of entry 0 is a tail of the last one appended
  output wire [7:0]   stage_slots,
  output reg  [567:0] stage_payload,
  output reg  [7:0]   stage_tail_free,    // tails chosen when slot 0 starts free
  output reg  [7:0]   stage_tail_paired,  // tails chosen when slot 0 is the tail of a pair
  output wire         keeps_two,
  output wire         keeps_none
);

  // Entry slot: micro-op 63:0, class 66:64, branch 67, tag 69:68. The
  // window slot adds bit 70, set when the predecessor's destination is
  // source 1 of this micro-op.
  localparam ENTRY_BITS = 70;
  localparam SLOT_BITS  = 71;


  // INCOMING ROW
  wire         incoming_valid = bypass | read_in_flight;
  wire [575:0] incoming_row   = read_in_flight ? read_row : bypass_row;

  reg [566:0] incoming_entry;   // slots 7:1 valid above the payload

  always @(*) begin : incoming_fields
    integer slot;

    for (slot = 0; slot < 8; slot = slot + 1) begin
      incoming_entry[ENTRY_BITS*slot +: 64]   = incoming_row[64*slot +: 64];
      incoming_entry[ENTRY_BITS*slot+64 +: 6] = incoming_row[512+8*slot+1 +: 6];
    end
    for (slot = 1; slot < 8; slot = slot + 1) begin
      incoming_entry[559+slot] = incoming_row[512+8*slot];
    end
  end

  // ENTRIES
  reg         entry0_valid;
  reg         entry1_valid;
  reg [566:0] entry0;
  reg [566:0] entry1;

  wire load_entry0 = (append | ~entry0_valid) & (entry1_valid | incoming_valid);
  wire load_entry1 = incoming_valid & (entry1_valid ? append : (entry0_valid & ~append));

  always @(posedge clk) begin
    if (clear) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      entry0_valid <= (entry0_valid & ~append) | entry1_valid | incoming_valid;
      entry1_valid <= entry1_valid ? (~append | incoming_valid) : (entry0_valid & ~append & incoming_valid);
    end
  end

  wire [566:0] next_entry0 = entry1_valid ? entry1 : incoming_entry;

  assign keeps_two  = entry1_valid & ~append;
  assign keeps_none = ~entry0_valid | (append & ~entry1_valid);

  // HEAD ENTRY FIELDS
  reg [5:0] destination [0:7];
  reg [5:0] source_one  [0:7];
  reg [5:0] source_two  [0:7];
  reg [2:0] class_code  [0:7];

  assign stage_valid = entry0_valid;
  assign stage_slots = {entry0[566:560], 1'b1};

  always @(*) begin : entry0_fields
    integer slot;

    for (slot = 0; slot < 8; slot = slot + 1) begin
      destination[slot] = entry0[ENTRY_BITS*slot +: 6];
      source_one[slot]  = entry0[ENTRY_BITS*slot+6 +: 6];
      source_two[slot]  = entry0[ENTRY_BITS*slot+12 +: 6];
      class_code[slot]  = entry0[ENTRY_BITS*slot+64 +: 3];
    end
  end

  // LAST APPENDED MICRO-OP
  reg       appended_valid;
  reg [5:0] appended_destination;
  reg [2:0] appended_class;

  wire [7:0] last_slot = stage_slots & ~{1'b0, stage_slots[7:1]};
  reg  [5:0] last_destination;
  reg  [2:0] last_class;

  always @(*) begin : last_fields
    integer slot;

    last_destination = 6'd0;
    last_class       = 3'd0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      last_destination = last_destination | ({6{last_slot[slot]}} & destination[slot]);
      last_class       = last_class | ({3{last_slot[slot]}} & class_code[slot]);
    end
  end

  always @(posedge clk) begin
    if (clear)
      appended_valid <= 1'b0;
    else if (append)
      appended_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (append) begin
      appended_destination <= last_destination;
      appended_class       <= last_class;
    end
  end

  // BOUNDARY PAIR
  // The pair of the last appended micro-op and the first micro-op of entry
  // 0 is judged when the entry loads and kept for each kind, so the hold
  // decision starts from flops and still follows the fusion enables.
  wire       head_valid       = append | appended_valid;
  wire [5:0] head_destination = append ? last_destination : appended_destination;
  wire [2:0] head_class       = append ? last_class : appended_class;
  wire [5:0] first_source_one = next_entry0[11:6];
  wire [5:0] first_source_two = next_entry0[17:12];
  wire [2:0] first_class      = next_entry0[66:64];
  wire       first_feeds_one  = (head_destination == first_source_one);
  wire       first_fed        = head_valid & (first_feeds_one | (head_destination == first_source_two));

  reg boundary_compare;
  reg boundary_address;
  reg boundary_feeds_one;

  wire entry0_clk;
  wire entry1_clk;

  uoq_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load_entry0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  uoq_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load_entry1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0             <= next_entry0;
    boundary_compare   <= first_fed & (head_class == 3'd1) & (first_class == 3'd2);
    boundary_address   <= first_fed & (head_class == 3'd3) & (first_class == 3'd4);
    boundary_feeds_one <= first_feeds_one;
  end

  always @(posedge entry1_clk) begin
    entry1 <= incoming_entry;
  end

  always @(*) begin
    stage_boundary = (boundary_compare & fuse_compare_enable) | (boundary_address & fuse_address_enable);
  end

  // PAIR CANDIDATES INSIDE THE ROW
  reg [7:1] feeds_one;
  reg [7:1] candidate;   // slot s is a possible tail of slot s-1
  reg       fed;

  always @(*) begin : row_candidates
    integer slot;

    for (slot = 1; slot < 8; slot = slot + 1) begin
      feeds_one[slot] = (destination[slot-1] == source_one[slot]);
      fed             = feeds_one[slot] | (destination[slot-1] == source_two[slot]);
      candidate[slot] = stage_slots[slot] & fed
                      & ((fuse_compare_enable & (class_code[slot-1] == 3'd1) & (class_code[slot] == 3'd2))
                       | (fuse_address_enable & (class_code[slot-1] == 3'd3) & (class_code[slot] == 3'd4)));
    end
  end

  // OUTPUT TO THE WINDOW
  always @(*) begin : window_payload
    integer slot;

    for (slot = 0; slot < 8; slot = slot + 1) begin
      stage_payload[SLOT_BITS*slot +: ENTRY_BITS] = entry0[ENTRY_BITS*slot +: ENTRY_BITS];
    end
    stage_payload[70] = boundary_feeds_one;
    for (slot = 1; slot < 8; slot = slot + 1) begin
      stage_payload[SLOT_BITS*slot+70] = feeds_one[slot];
    end
  end

  // Greedy choice inside the row for both states of slot 0. Slot s is a
  // tail when the run of candidates ending at s has odd length, so each
  // tail bit is written as a sum over the possible run starts.
  wire [7:0] chain_free   = {candidate, 1'b0};
  wire [7:0] chain_paired = {candidate, 1'b1};
  wire [7:0] chain_free_before   = {chain_free[6:0], 1'b0};
  wire [7:0] chain_paired_before = {chain_paired[6:0], 1'b0};
  reg  [7:0] run_mask;

  always @(*) begin : greedy_choice
    integer slot;
    integer start;

    for (slot = 0; slot < 8; slot = slot + 1) begin
      stage_tail_free[slot]   = 1'b0;
      stage_tail_paired[slot] = 1'b0;
      for (start = slot % 2; start <= slot; start = start + 2) begin
        run_mask                = ((8'd2 << slot) - 8'd1) & ~((8'd1 << start) - 8'd1);
        stage_tail_free[slot]   = stage_tail_free[slot]
                                | ((&(chain_free | ~run_mask)) & ~chain_free_before[start]);
        stage_tail_paired[slot] = stage_tail_paired[slot]
                                | ((&(chain_paired | ~run_mask)) & ~chain_paired_before[start]);
      end
    end
  end

endmodule
