// Reset synchronizer with asynchronous assertion and synchronous release.
module uoq_reset_sync (
  input  wire clk,
  input  wire reset_n_in,     // raw port, active low
  input  wire scan_mode,
  output wire reset           // active high
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In scan mode the raw port drives the reset, so the tester controls it
  // directly.
  assign reset = scan_mode ? ~reset_n_in : stage2;

endmodule
