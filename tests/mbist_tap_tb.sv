`timescale 1ns/1ps
module mbist_tap_tb;
  localparam realtime CLK_HALF = 0.5555ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam realtime TCK_HALF = 20ns;
  localparam int BANKS = 9;
  localparam int POLLS = 40;               // status reads 20 tck cycles apart, about 32 us in all

  localparam bit [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [31:0] IDCODE_VALUE  = 32'h10051001;

  // PORTS
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n;
  logic         apb_presetn;
  logic         tap_trst_n;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire          dec_ready;
  wire          ren_valid;
  wire  [767:0] ren_uop;
  wire  [63:0]  ren_side;
  wire  [599:0] fill_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [23:0]  scan_out;

  uoq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec_valid   (1'b0),
    .dec_ready   (dec_ready),
    .dec_uop     (512'd0),
    .dec_side    (64'd0),
    .ren_valid   (ren_valid),
    .ren_ready   (1'b1),
    .ren_uop     (ren_uop),
    .ren_side    (ren_side),
    .fill_in     (600'd0),
    .fill_out    (fill_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) apb_pclk = ~apb_pclk;

  int failures = 0;

  task automatic expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen === wanted) begin
      $display("MBIST %s PASS 0x%0h", what, seen);
    end else begin
      failures++;
      $display("MBIST %s FAIL read 0x%0h, expected 0x%0h", what, seen, wanted);
    end
  endtask

  // TAP ACCESS
  // TMS and TDI change while tap_tck is low, and TDO, which the TAP changes
  // on the falling edge, is taken just before the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input bit tms);
    logic ignored;
    tap_cycle(tms, 1'b0, ignored);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-IR.
  task automatic shift_ir(input bit [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_cycle(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-DR, least significant
  // bit first.
  task automatic shift_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < width; bit_index++)
      tap_cycle(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // EXPECTED STATUS
  // Faults are planted in the bank model by the same plusargs. A stuck bit
  // fails first at its own row in the solid background. A bridge between
  // two neighbouring bits is unseen in the solid background and fails at
  // row 0 of the first alternating one.
  int stuck_bank = -1;
  int stuck_row = 0;
  int bridge_bank = -1;
  int bridge_bit = 0;
  logic [63:0] expected_status;

  initial begin
    void'($value$plusargs("sram_stuck_bank=%d", stuck_bank));
    void'($value$plusargs("sram_stuck_row=%d", stuck_row));
    void'($value$plusargs("sram_bridge_bank=%d", bridge_bank));
    void'($value$plusargs("sram_bridge_bit=%d", bridge_bit));
    if (stuck_bank >= BANKS || bridge_bank >= BANKS || stuck_row < 0 || stuck_row > 63 ||
        bridge_bit < 0 || bridge_bit > 62 || (stuck_bank >= 0 && stuck_bank == bridge_bank))
      $fatal(1, "MBIST ERROR unsupported fault plan");
    expected_status = 64'd1;
    if (stuck_bank >= 0) begin
      expected_status[1 + stuck_bank] = 1'b1;
      expected_status[10 + 6 * stuck_bank +: 6] = 6'(stuck_row);
    end
    if (bridge_bank >= 0)
      expected_status[1 + bridge_bank] = 1'b1;
  end

  // SEQUENCE
  logic [3:0]  captured_ir;
  logic [63:0] status;
  logic [63:0] readback;
  int          polls;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Resets start unknown and fall after time zero, so that the asynchronous
    // clears see an edge while tap_tck is stopped.
    #0.1ns;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    #50ns;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;
    #20ns;

    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    shift_dr(32, 64'd0, readback);
    expect_equal("IDCODE", readback[31:0], IDCODE_VALUE);

    shift_ir(IR_BIST_CTRL, captured_ir);
    expect_equal("IR capture", captured_ir, 4'b0101);
    shift_dr(1, 64'd1, readback);
    $display("MBIST run requested at %0t", $realtime);

    shift_ir(IR_BIST_STATUS, captured_ir);
    status = '0;
    for (polls = 0; polls < POLLS && status[0] !== 1'b1; polls++) begin
      repeat (20) tap_move(1'b0);
      shift_dr(64, 64'd0, status);
      if (status[0] === 1'b0 && status !== 64'd0) begin
        failures++;
        $display("MBIST status FAIL 0x%0h read while done is 0", status);
      end
    end
    if (status[0] !== 1'b1) begin
      failures++;
      $display("MBIST done FAIL not set after %0d status reads (%0t)", polls, $realtime);
    end else begin
      $display("MBIST done at read %0d (%0t)", polls, $realtime);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      expect_equal($sformatf("bank %0d fail", bank), status[1 + bank], expected_status[1 + bank]);
      expect_equal($sformatf("bank %0d first failing row", bank), status[10 + 6 * bank +: 6],
                   expected_status[10 + 6 * bank +: 6]);
    end
    expect_equal("status word", status, expected_status);

    if (failures == 0) begin
      $display("MBIST PASS status 0x%0h", status);
    end else begin
      $display("MBIST FAIL %0d mismatches", failures);
      $error("memory BIST check failed");
    end
    $finish;
  end

endmodule
