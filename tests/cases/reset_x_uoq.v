// Stand-in top whose dec_ready comes from a register that no reset clears.
module uoq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [511:0] dec_uop,
  input  wire [63:0]  dec_side,
  output wire         ren_valid,
  input  wire         ren_ready,
  output wire [767:0] ren_uop,
  output wire [63:0]  ren_side,
  input  wire [599:0] fill_in,
  output wire [599:0] fill_out,
  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         tap_tck,
  input  wire         tap_trst_n,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  reg valid_q;
  reg ready_q;

  // The valid flop is reset and the ready flop only follows itself.
  always @(posedge clk) begin
    valid_q <= rst_n & valid_q;
    ready_q <= ready_q;
  end

  assign dec_ready = ready_q;
  assign ren_valid = valid_q;
  assign ren_uop = 768'd0;
  assign ren_side = 64'd0;
  assign fill_out = fill_in;
  assign apb_prdata = 32'd0;
  assign apb_pready = apb_presetn;
  assign apb_pslverr = 1'b0;
  assign tap_tdo = 1'b0;
  assign scan_out = 24'd0;

endmodule
