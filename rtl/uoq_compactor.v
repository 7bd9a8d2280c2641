// Prefix-sum select and crossbar from the window to the eight rename slots.
module uoq_compactor (
  input  wire [15:0]   slot_tail,       // window slots 0 to 15 in program order
  input  wire [15:0]   slot_eligible,
  input  wire [1135:0] slot_payload,
  output wire [767:0]  group_uop,
  output wire [63:0]   group_side
);

  localparam SLOT_BITS = 71;
  localparam LAST      = 14;  // highest slot that rename slot 7 can take

  genvar  slot;
  genvar  rename;

  // SLOT WORDS
  // Each window slot offers its micro-op, fused with the next slot when it
  // heads a pair, and its rename side field.
  wire [95:0] slot_word [0:LAST];
  wire [7:0]  slot_side [0:LAST];

  generate
    for (slot = 0; slot <= LAST; slot = slot + 1) begin : g_word
      wire [SLOT_BITS-1:0] own  = slot_payload[SLOT_BITS*slot +: SLOT_BITS];
      wire [SLOT_BITS-1:0] next = slot_payload[SLOT_BITS*(slot+1) +: SLOT_BITS];
      wire                 head = slot_tail[slot+1];
      wire [95:0]          fused;

      uoq_merge u_merge (
        .head_uop       (own[63:0]),
        .tail_uop       (next[63:0]),
        .tail_feeds_one (next[70]),
        .fused_uop      (fused)
      );

      assign slot_word[slot] = {fused[95:64] & {32{head}}, own[63:0]};
      assign slot_side[slot] = {own[69:68], head, own[67] | (head & next[67]), own[66:64], 1'b1};
    end
  endgenerate

  // RANK
  // Rename slot k takes the eligible slot with k survivors ahead of it,
  // which lies between slots k and 2k. Survivors ahead of slot i are i less
  // the tails ahead of it; tails never touch, so slot pairs from 1 are
  // counted instead of single slots.
  reg [7:1] pair_tail;
  reg [7:1] pair_mask;
  reg [3:0] tails_ahead;
  reg [3:0] ahead [0:LAST];

  function automatic [3:0] count_pairs;
    input [7:1] bits;
    begin
      count_pairs = (({3'd0, bits[1]} + {3'd0, bits[2]}) + ({3'd0, bits[3]} + {3'd0, bits[4]}))
                  + (({3'd0, bits[5]} + {3'd0, bits[6]}) + {3'd0, bits[7]});
    end
  endfunction

  always @(*) begin : rank
    integer index;

    for (index = 1; index <= 7; index = index + 1) begin
      pair_tail[index] = slot_tail[2*index-1] | slot_tail[2*index];
    end
    ahead[0] = 4'd0;
    for (index = 1; index <= LAST; index = index + 1) begin
      pair_mask    = pair_tail & ((7'd1 << ((index - 1) / 2)) - 7'd1);
      tails_ahead  = count_pairs(pair_mask) + {3'd0, slot_tail[index-1] & ~index[0]};
      ahead[index] = index[3:0] - tails_ahead;
    end
  end

  // CROSSBAR
  generate
    for (rename = 0; rename < 8; rename = rename + 1) begin : g_rename
      integer    source;
      reg        take;
      reg [95:0] uop;
      reg [7:0]  side;

      always @(*) begin
        uop  = 96'd0;
        side = 8'd0;
        for (source = rename; source <= 2 * rename; source = source + 1) begin
          take = slot_eligible[source] & (ahead[source] == rename);
          uop  = uop | ({96{take}} & slot_word[source]);
          side = side | ({8{take}} & slot_side[source]);
        end
      end

      assign group_uop[96*rename +: 96] = uop;
      assign group_side[8*rename +: 8]  = side;
    end
  endgenerate

endmodule
