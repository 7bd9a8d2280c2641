// Behavioural model of the 64x64 two-port register-file macro.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // FAULT HOOKS
  // Plusargs plant a fault in one bank, found from this instance's path
  // (u_bank0 to u_bank8).
  integer bank_number;
  integer stuck_bank;
  integer stuck_row;
  integer stuck_bit;
  integer stuck_value;
  integer bridge_bank;
  integer bridge_bit;
  integer position;
  reg [8*512-1:0] path;

  initial begin
    bank_number = -1;
    $sformat(path, "%m");
    for (position = 0; position < 505; position = position + 1) begin
      if (path[8*position +: 56] >= {"u_bank", 8'h30} && path[8*position +: 56] <= {"u_bank", 8'h38})
        bank_number = path[8*position +: 4];
    end
    if (!$value$plusargs("sram_stuck_bank=%d", stuck_bank))
      stuck_bank = -1;
    if (!$value$plusargs("sram_stuck_row=%d", stuck_row))
      stuck_row = 0;
    if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit))
      stuck_bit = 0;
    if (!$value$plusargs("sram_stuck_value=%d", stuck_value))
      stuck_value = 0;
    if (!$value$plusargs("sram_bridge_bank=%d", bridge_bank))
      bridge_bank = -1;
    if (!$value$plusargs("sram_bridge_bit=%d", bridge_bit))
      bridge_bit = 0;
    if (bank_number >= 0 && stuck_bank == bank_number)
      $display("%m: bit %0d of row %0d stuck at %0d", stuck_bit, stuck_row, stuck_value);
    if (bank_number >= 0 && bridge_bank == bank_number)
      $display("%m: bits %0d and %0d bridged", bridge_bit, bridge_bit + 1);
  end

  function [63:0] faulty_read;
    input [5:0] address;
    reg   [63:0] word;
    reg          joined;
    begin
      word = memory[address];
      if (bank_number >= 0 && bridge_bank == bank_number) begin
        joined = word[bridge_bit] & word[bridge_bit + 1];
        word[bridge_bit] = joined;
        word[bridge_bit + 1] = joined;
      end
      if (bank_number >= 0 && stuck_bank == bank_number && stuck_row == {26'd0, address})
        word[stuck_bit] = (stuck_value != 0);
      faulty_read = word;
    end
  endfunction

  // WRITE PORT
  integer row;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {64{1'bx}};
    end
  end

  // READ PORT
  // A read of the row being written returns the old contents.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= faulty_read(raddr_in);
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // SAME-ROW CHECK
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in)
      $error("%m: row %0d read and written in the same cycle", raddr_in);
  end

endmodule
