// Decode input register and compaction of each group to program order.
module uoq_decode_input (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         dec_valid,
  input  wire         dec_ready,
  input  wire [511:0] dec_uop,
  input  wire [63:0]  dec_side,
  output wire         row_valid,     // input register holds a group with a valid slot
  output reg  [575:0] row_data,      // compacted row, bank layout
  output reg  [3:0]   event_uops_in
);

  genvar  slot;

  // INPUT REGISTER
  wire accept = dec_valid & dec_ready;

  // No reset is needed here: dec_ready is held low through a clear, so the
  // register loads 0 on every edge of it.
  reg input_valid;
  always @(posedge clk) begin
    input_valid <= accept;
  end

  wire [511:0] input_uop;
  wire [63:0]  input_side;

  // One gate for each two slots keeps the late dec_valid on few enables.
  generate
    for (slot = 0; slot < 8; slot = slot + 2) begin : g_input
      wire        pair_clk;
      reg [127:0] uop_q;
      reg [15:0]  side_q;

      uoq_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always @(posedge pair_clk) begin
        uop_q  <= dec_uop[64*slot +: 128];
        side_q <= dec_side[8*slot +: 16];
      end

      assign input_uop[64*slot +: 128] = uop_q;
      assign input_side[8*slot +: 16]  = side_q;
    end
  endgenerate

  // COMPACTION
  // Output slot k takes the valid input slot with k valid slots ahead of it.
  function automatic [3:0] count_valid;
    input [7:0] bits;
    begin
      count_valid = ({3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]})
                  + ({3'd0, bits[4]} + {3'd0, bits[5]} + {3'd0, bits[6]} + {3'd0, bits[7]});
    end
  endfunction

  reg [7:0] slot_valid;
  reg [7:0] ahead_mask;
  reg [3:0] valid_ahead;
  reg       take;

  always @(*) begin : slot_valid_bits
    integer in_slot;

    for (in_slot = 0; in_slot < 8; in_slot = in_slot + 1) begin
      slot_valid[in_slot] = input_side[8*in_slot];
    end
  end

  assign row_valid = input_valid & (|slot_valid);

  always @(*) begin : compaction
    integer in_slot;
    integer out_slot;

    row_data = 576'd0;
    for (in_slot = 0; in_slot < 8; in_slot = in_slot + 1) begin
      ahead_mask  = slot_valid & ((8'd1 << in_slot) - 8'd1);
      valid_ahead = count_valid(ahead_mask);
      for (out_slot = 0; out_slot <= in_slot; out_slot = out_slot + 1) begin
        take = slot_valid[in_slot] & (valid_ahead == out_slot[3:0]);
        row_data[64*out_slot +: 64]   = row_data[64*out_slot +: 64] | ({64{take}} & input_uop[64*in_slot +: 64]);
        row_data[512+8*out_slot +: 8] = row_data[512+8*out_slot +: 8] | ({8{take}} & input_side[8*in_slot +: 8]);
      end
    end
  end

  // EVENTS
  reg [7:0] offered;

  always @(*) begin : offered_count
    integer in_slot;

    for (in_slot = 0; in_slot < 8; in_slot = in_slot + 1) begin
      offered[in_slot] = dec_side[8*in_slot];
    end
    event_uops_in = count_valid(offered) & {4{accept}};
  end

endmodule
