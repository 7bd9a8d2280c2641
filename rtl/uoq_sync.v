// Two-flop synchronizer for signals entering a clock domain.
module uoq_sync #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             reset,      // asynchronous, active high
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk or posedge reset) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
