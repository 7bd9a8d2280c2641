// One register-file bank with its BIST multiplexers and enable gating.
module uoq_bank (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        bist_mode,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  input  wire        bist_write_enable,
  input  wire        bist_read_enable,
  input  wire [5:0]  bist_address,
  input  wire [63:0] bist_write_data,
  output wire [63:0] read_data
);

  // PORT SELECT
  wire        select_write_enable  = bist_mode ? bist_write_enable : write_enable;
  wire        select_read_enable   = bist_mode ? bist_read_enable : read_enable;
  wire [5:0]  select_write_address = bist_mode ? bist_address : write_address;
  wire [5:0]  select_read_address  = bist_mode ? bist_address : read_address;
  wire [63:0] select_write_data    = bist_mode ? bist_write_data : write_data;

  // Enables are forced off in shift and in core reset, because the macro
  // pins are decoded from arbitrary register state at those times.
  wire hold_off = scan_en | core_reset;

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (select_write_enable & ~hold_off),
    .waddr_in  (select_write_address),
    .wdata_in  (select_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (select_read_enable & ~hold_off),
    .raddr_in  (select_read_address),
    .rdata_out (read_data)
  );

endmodule
