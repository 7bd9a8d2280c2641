// Rename output register with a one-group skid entry.
module uoq_rename_output (
  input  wire         clk,
  input  wire         clear,
  input  wire         scan_en,
  input  wire         send,            // the window offers a group this cycle
  input  wire [767:0] group_uop,
  input  wire [63:0]  group_side,
  output wire         accept,          // a group offered now is taken
  output wire         ren_valid,
  input  wire         ren_ready,
  output wire [767:0] ren_uop,
  output wire [63:0]  ren_side,
  output reg  [3:0]   event_rename_slots,
  output reg  [3:0]   event_fused_compare,
  output reg  [3:0]   event_fused_address,
  output wire         event_stall
);

  genvar  quarter;

  reg output_valid;
  reg skid_valid;

  // ren_ready arrives late, so it drives only the valid flops and the
  // enables of the output register gates; the data select is skid_valid.
  wire output_load = ~output_valid | ren_ready;
  wire skid_load   = ~skid_valid & send;

  assign accept = ~skid_valid;

  always @(posedge clk) begin
    if (clear) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      output_valid <= output_load ? (skid_valid | send) : output_valid;
      skid_valid   <= ~ren_ready & (skid_valid | (send & output_valid));
    end
  end

  // DATA REGISTERS
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
      wire        output_clk;
      wire        skid_clk;
      reg  [191:0] output_uop_q;
      reg  [15:0]  output_side_q;
      reg  [191:0] skid_uop_q;
      reg  [15:0]  skid_side_q;

      uoq_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      uoq_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always @(posedge skid_clk) begin
        skid_uop_q  <= group_uop[192*quarter +: 192];
        skid_side_q <= group_side[16*quarter +: 16];
      end

      always @(posedge output_clk) begin
        output_uop_q  <= skid_valid ? skid_uop_q : group_uop[192*quarter +: 192];
        output_side_q <= skid_valid ? skid_side_q : group_side[16*quarter +: 16];
      end

      assign ren_uop[192*quarter +: 192] = output_uop_q;
      assign ren_side[16*quarter +: 16]  = output_side_q;
    end
  endgenerate

  assign ren_valid = output_valid & ~clear;

  // EVENTS
  wire transfer = ren_valid & ren_ready;

  assign event_stall = ren_valid & ~ren_ready;

  // Counts come from the output register; the late transfer masks them last.
  reg [3:0] slot_count;
  reg [3:0] compare_count;
  reg [3:0] address_count;

  always @(*) begin : event_counts
    integer rename;

    slot_count    = 4'd0;
    compare_count = 4'd0;
    address_count = 4'd0;
    for (rename = 0; rename < 8; rename = rename + 1) begin
      slot_count    = slot_count + {3'd0, ren_side[8*rename]};
      compare_count = compare_count + {3'd0, ren_side[8*rename+5] & (ren_side[8*rename+1 +: 3] == 3'd1)};
      address_count = address_count + {3'd0, ren_side[8*rename+5] & (ren_side[8*rename+1 +: 3] == 3'd3)};
    end
    event_rename_slots  = slot_count & {4{transfer}};
    event_fused_compare = compare_count & {4{transfer}};
    event_fused_address = address_count & {4{transfer}};
  end

endmodule
