// Stand-in netlist of one or two scan flops a chain, with two chains broken.
module uoq (
  input          clk,
  input          rst_n,
  input          dec_valid,
  output         dec_ready,
  input  [511:0] dec_uop,
  input  [63:0]  dec_side,
  output         ren_valid,
  input          ren_ready,
  output [767:0] ren_uop,
  output [63:0]  ren_side,
  input  [599:0] fill_in,
  output [599:0] fill_out,
  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          tap_tck,
  input          tap_trst_n,
  input          tap_tms,
  input          tap_tdi,
  output         tap_tdo,
  input          scan_mode,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  assign dec_ready = 1'b0;
  assign ren_valid = 1'b0;
  assign ren_uop = 768'd0;
  assign ren_side = 64'd0;
  assign fill_out = 600'd0;
  assign apb_prdata = 32'd0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign tap_tdo = 1'b0;

  // CHAINS
  // Chain 7 has an inverter behind its flop, and chain 12 has two flops
  // where the chain file lists one.
  genvar chain;
  generate
    for (chain = 0; chain < 24; chain = chain + 1) begin : g_chain
      wire first_qn;

      SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(first_qn));

      if (chain == 7) begin : g_inverted
        INVx1_ASAP7_75t_L extra (.A(first_qn), .Y(scan_out[chain]));
      end else if (chain == 12) begin : g_longer
        SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_qn), .QN(scan_out[chain]));
      end else begin : g_plain
        assign scan_out[chain] = first_qn;
      end
    end
  endgenerate

endmodule
