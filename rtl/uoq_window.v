// Fusion window with stored pair state, consumed count, shift and append.
module uoq_window #(
  parameter WINDOW_DEPTH = 16
) (
  input  wire                      clk,
  input  wire                      clear,
  input  wire                      scan_en,
  input  wire                      accept,             // the rename output can take a group
  input  wire                      stage_valid,
  input  wire                      stage_boundary,
  input  wire [7:0]                stage_slots,
  input  wire [567:0]              stage_payload,
  input  wire [7:0]                stage_tail_free,
  input  wire [7:0]                stage_tail_paired,
  output wire                      append,
  output wire                      send,
  output wire [15:0]               slot_tail,          // slots 0 to 15 in program order
  output wire [15:0]               slot_eligible,
  output wire [1135:0]             slot_payload
);

  localparam SLOT_BITS = 71;
  localparam DEPTH     = WINDOW_DEPTH;
  localparam REACH     = (WINDOW_DEPTH < 16) ? WINDOW_DEPTH : 16;  // most slots consumed in one cycle
  localparam ROOM      = WINDOW_DEPTH - 8;                          // most slots left when a row is appended
  localparam LEVELS    = (WINDOW_DEPTH > 16) ? 5 : 4;               // rotation stages
  localparam [5:0] DEPTH_WIDE = WINDOW_DEPTH[5:0];

  genvar  slot;
  genvar  level;

  // The micro-ops stay where they are written, and only the valid and
  // tail bits move. The payload is read through a rotation by the head
  // pointer, so the consumed count never drives the wide registers.

  // PAIR STATE
  reg  [DEPTH-1:0] valid;        // program order, slot 0 oldest
  reg  [DEPTH-1:1] tail_state;
  wire [DEPTH-1:0] tail = {tail_state, 1'b0};

  // BOUNDARY HOLD
  // The tail bit of the newest slot is kept in its own flop, so the hold
  // decision does not wait for a search of the valid bits.
  reg              last_tail;
  wire [DEPTH-1:0] last          = valid & ~{1'b0, valid[DEPTH-1:1]};
  wire             pair_boundary = stage_valid & stage_boundary & valid[0] & ~last_tail;
  wire [DEPTH-1:0] held          = last & {DEPTH{pair_boundary}};
  wire [DEPTH-1:0] survivor      = valid & ~tail;
  wire [DEPTH-1:0] eligible      = survivor & ~held;
  wire [7:0]       stage_tail    = pair_boundary ? stage_tail_paired : stage_tail_free;
  wire [7:0]       stage_last    = stage_slots & ~{1'b0, stage_slots[7:1]};
  wire             stage_last_tail = |(stage_last & stage_tail);

  assign append = stage_valid & (accept | ~valid[ROOM]);
  assign send   = accept & eligible[0];

  // CONSUMED COUNT
  // Slot i leaves when at most eight survivors lie in slots 0 to i, that
  // is when at least i-7 of slots 1 to i are tails. Tails never touch, so
  // each slot pair from 1 holds at most one and the test counts pairs.
  wire [DEPTH+17:0] tail_padded = {18'd0, tail};
  reg  [8:1]        pair_tail;
  reg  [8:1]        pair_mask;
  reg  [REACH-1:0]  among_eight;
  reg  [3:0]        tail_count;

  function automatic [3:0] count_pairs;
    input [8:1] bits;
    begin
      count_pairs = (({3'd0, bits[1]} + {3'd0, bits[2]}) + ({3'd0, bits[3]} + {3'd0, bits[4]}))
                  + (({3'd0, bits[5]} + {3'd0, bits[6]}) + ({3'd0, bits[7]} + {3'd0, bits[8]}));
    end
  endfunction

  always @(*) begin : eight_survivors
    integer index;

    for (index = 1; index <= 8; index = index + 1) begin
      pair_tail[index] = tail_padded[2*index-1] | tail_padded[2*index];
    end
    for (index = 0; index < REACH; index = index + 1) begin
      pair_mask          = pair_tail & ((8'd1 << (index / 2)) - 8'd1);
      tail_count         = count_pairs(pair_mask) + {3'd0, tail_padded[index] & index[0]};
      among_eight[index] = ({1'b0, tail_count} + 5'd7) >= index[4:0];
    end
  end

  wire [REACH-1:0] consumed      = {REACH{accept}} & valid[REACH-1:0] & ~held[REACH-1:0] & among_eight;
  wire [REACH:0]   shift_hot     = {consumed, 1'b1} & ~{1'b0, consumed};
  wire [DEPTH:0]   occupancy_hot = {valid, 1'b1} & ~{1'b0, valid};

  // SHIFT AND APPEND OF THE PAIR STATE
  // The staging row is first placed behind the valid slots, which depends
  // on flops only, and the late shift select then moves both together.
  localparam SPAN = DEPTH + REACH;

  wire [SPAN-1:0] valid_span = {{REACH{1'b0}}, valid};
  wire [SPAN-1:0] tail_span = {{REACH{1'b0}}, tail};
  reg  [SPAN-1:0] joined_valid;
  reg  [SPAN-1:0] joined_tail;

  always @(*) begin : join_row
    integer index;
    integer step;

    joined_valid = valid_span;
    joined_tail  = tail_span;
    for (index = 0; index <= DEPTH; index = index + 1) begin
      for (step = 0; step < 8; step = step + 1) begin
        joined_valid[index+step] = joined_valid[index+step] | (append & occupancy_hot[index] & stage_slots[step]);
        joined_tail[index+step]  = joined_tail[index+step] | (append & occupancy_hot[index] & stage_slots[step] & stage_tail[step]);
      end
    end
  end

  wire [DEPTH-1:0] next_valid;
  wire [DEPTH-1:0] next_tail;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_state
      assign next_valid[slot] = |(shift_hot & joined_valid[slot +: REACH+1]);
      assign next_tail[slot]  = |(shift_hot & joined_tail[slot +: REACH+1]);
    end
  endgenerate

  // HEAD AND FREE POINTERS
  // Physical places of the oldest slot and of the first free one. Every
  // bit of the head pointer selects all places of one rotation stage, so
  // the pointer is held in one copy for each group of four places.
  localparam COPIES = (DEPTH + 3) / 4;

  reg  [LEVELS-1:0] head_index [0:COPIES-1];
  reg  [LEVELS-1:0] free_index;
  reg  [LEVELS-1:0] next_head_index;
  reg  [LEVELS-1:0] next_free_index;
  reg  [5:0]        moved_index;
  wire [8:1]        row_size_hot = stage_slots & ~{1'b0, stage_slots[7:1]};

  always @(*) begin : head_step
    integer step;

    next_head_index = {LEVELS{1'b0}};
    for (step = 0; step <= REACH; step = step + 1) begin
      moved_index     = {{(6-LEVELS){1'b0}}, head_index[0]} + step[5:0];
      moved_index     = (moved_index >= DEPTH_WIDE) ? moved_index - DEPTH_WIDE : moved_index;
      next_head_index = next_head_index | ({LEVELS{shift_hot[step]}} & moved_index[LEVELS-1:0]);
    end
  end

  reg [5:0] grown_index;

  always @(*) begin : free_step
    integer index;

    next_free_index = {LEVELS{1'b0}};
    for (index = 1; index <= 8; index = index + 1) begin
      grown_index     = {{(6-LEVELS){1'b0}}, free_index} + index[5:0];
      grown_index     = (grown_index >= DEPTH_WIDE) ? grown_index - DEPTH_WIDE : grown_index;
      next_free_index = next_free_index | ({LEVELS{row_size_hot[index]}} & grown_index[LEVELS-1:0]);
    end
  end

  // Slot 0 is never a tail, because a head always leaves with its tail.
  always @(posedge clk) begin
    if (clear) begin
      valid      <= {DEPTH{1'b0}};
      tail_state <= {(DEPTH-1){1'b0}};
      free_index <= {LEVELS{1'b0}};
      last_tail  <= 1'b0;
    end else begin
      valid      <= next_valid;
      tail_state <= next_tail[DEPTH-1:1];
      free_index <= append ? next_free_index : free_index;
      last_tail  <= append ? stage_last_tail : last_tail;
    end
  end

  generate
    for (slot = 0; slot < COPIES; slot = slot + 1) begin : g_head
      always @(posedge clk) begin
        if (clear)
          head_index[slot] <= {LEVELS{1'b0}};
        else
          head_index[slot] <= next_head_index;
      end
    end
  endgenerate

  // Write places
  reg [DEPTH-1:0] free_place;
  reg [DEPTH-1:0] write_place;

  always @(*) begin : write_places
    integer index;
    integer step;

    for (index = 0; index < DEPTH; index = index + 1) begin
      free_place[index] = (free_index == index[LEVELS-1:0]);
    end
    for (index = 0; index < DEPTH; index = index + 1) begin
      write_place[index] = 1'b0;
      for (step = 0; step < 8; step = step + 1) begin
        write_place[index] = write_place[index] | (free_place[(index-step+DEPTH)%DEPTH] & stage_slots[step]);
      end
    end
  end

  // PAYLOAD
  // The staging row is rotated to the free place and written there. The
  // window is read through the opposite rotation from the head place.
  wire [SLOT_BITS*DEPTH-1:0] placed [0:LEVELS];
  wire [SLOT_BITS*DEPTH-1:0] payload;

  assign placed[0] = {{(SLOT_BITS*(DEPTH-8)){1'b0}}, stage_payload};

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_place_level
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
        localparam SOURCE = (slot + DEPTH - ((1 << level) % DEPTH)) % DEPTH;

        assign placed[level+1][SLOT_BITS*slot +: SLOT_BITS] = free_index[level]
                                                            ? placed[level][SLOT_BITS*SOURCE +: SLOT_BITS]
                                                            : placed[level][SLOT_BITS*slot +: SLOT_BITS];
      end
    end
  endgenerate

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_place
      reg [SLOT_BITS-1:0] payload_q;
      wire                place_clk;

      uoq_clock_gate u_gate (
        .clk         (clk),
        .enable      (append & write_place[slot]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        payload_q <= placed[LEVELS][SLOT_BITS*slot +: SLOT_BITS];
      end

      assign payload[SLOT_BITS*slot +: SLOT_BITS] = payload_q;
    end
  endgenerate

  // ROTATION TO PROGRAM ORDER
  wire [SLOT_BITS*DEPTH-1:0] rotated [0:LEVELS];

  assign rotated[0] = payload;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
        localparam SOURCE = (slot + (1 << level)) % DEPTH;

        assign rotated[level+1][SLOT_BITS*slot +: SLOT_BITS] = head_index[slot/4][level]
                                                             ? rotated[level][SLOT_BITS*SOURCE +: SLOT_BITS]
                                                             : rotated[level][SLOT_BITS*slot +: SLOT_BITS];
      end
    end
  endgenerate

  // OUTPUTS
  generate
    if (DEPTH < 16) begin : g_short
      assign slot_tail     = {{(16-DEPTH){1'b0}}, tail};
      assign slot_eligible = {{(16-DEPTH){1'b0}}, eligible};
      assign slot_payload  = {{(SLOT_BITS*(16-DEPTH)){1'b0}}, rotated[LEVELS]};
    end else begin : g_long
      assign slot_tail     = tail[15:0];
      assign slot_eligible = eligible[15:0];
      assign slot_payload  = rotated[LEVELS][SLOT_BITS*16-1:0];
    end
  endgenerate

endmodule
