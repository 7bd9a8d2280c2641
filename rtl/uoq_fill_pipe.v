// Fill bus feed-through with two register stages.
module uoq_fill_pipe (
  input  wire         clk,
  input  wire [599:0] fill_in,
  output wire [599:0] fill_out
);

  reg [599:0] stage1;
  reg [599:0] stage2;

  always @(posedge clk) begin
    stage1 <= fill_in;
    stage2 <= stage1;
  end

  assign fill_out = stage2;

endmodule
