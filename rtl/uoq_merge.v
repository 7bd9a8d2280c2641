// Fused micro-op formed from a head and the tail that follows it.
module uoq_merge (
  input  wire [63:0] head_uop,
  input  wire [63:0] tail_uop,
  input  wire        tail_feeds_one,   // the head destination is source 1 of the tail
  output wire [95:0] fused_uop
);

  assign fused_uop[63:0]  = head_uop;
  assign fused_uop[69:64] = tail_uop[5:0];
  assign fused_uop[75:70] = tail_feeds_one ? tail_uop[17:12] : tail_uop[11:6];
  assign fused_uop[76]    = ~tail_feeds_one;
  assign fused_uop[83:77] = tail_uop[24:18];
  assign fused_uop[95:84] = tail_uop[43:32];

endmodule
