`timescale 1ns/1ps
module macro_clock_gate_tb;

  // CLOCKS AND RESETS
  real clk_period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic tap_trst_n = 1'b1;

  // PORTS
  logic         dec_valid = 1'b0;
  wire          dec_ready;
  logic [511:0] dec_uop = '0;
  logic [63:0]  dec_side = '0;
  wire          ren_valid;
  logic         ren_ready = 1'b0;
  wire  [767:0] ren_uop;
  wire  [63:0]  ren_side;
  wire  [599:0] fill_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tap_tdo;
  wire  [23:0]  scan_out;

  uoq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_uop     (dec_uop),
    .dec_side    (dec_side),
    .ren_valid   (ren_valid),
    .ren_ready   (ren_ready),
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
    .tap_tck     (1'b0),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(5.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // RANDOM GROUPS
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 64'd100) < 64'(percent);
  endfunction

  // Each slot is valid at a chance of 85%, with random class and payload bits.
  task automatic offer_group();
    bit [63:0] bits;
    for (int slot = 0; slot < 8; slot++) begin
      bits = draw();
      dec_uop[64 * slot +: 64] = draw();
      dec_side[8 * slot +: 8] = {bits[7:1], chance(85)};
    end
    dec_valid = 1'b1;
  endtask

  // TRAFFIC
  // Rename takes a group in under half of the cycles, so the row store fills
  // and rows are written and read in most cycles. Decode pauses now and then,
  // and a core reset falls in the middle, so that both ports also sit idle.
  int gated_from_ns = -1;
  int gated_to_ns = -1;
  longint groups_taken = 0;
  longint groups_renamed = 0;
  bit decode_on = 1'b1;
  bit taken;

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
      taken = dec_valid && dec_ready;
      groups_taken += longint'(taken);
      groups_renamed += longint'(ren_valid && ren_ready);
      #(clk_period_ns * 0.2);
      if (taken || !dec_valid) begin
        if (decode_on && rst_n && chance(90)) begin
          offer_group();
        end else begin
          dec_valid = 1'b0;
        end
      end
      ren_ready = chance(40);
    end
  endtask

  task automatic run_until(real until_ns);
    while ($realtime < until_ns) begin
      decode_on = !chance(3);
      cycles(20 + int'(draw() % 64'd40));
    end
    decode_on = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #(20000.0);
    $display("BENCH FAIL watchdog: run did not finish in 20 us");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("sram_gated_from_ns=%d", gated_from_ns));
    void'($value$plusargs("sram_gated_to_ns=%d", gated_to_ns));
    if (gated_from_ns < 0 || gated_to_ns < gated_from_ns + 500) begin
      $display("BENCH FAIL the register-file model needs a gated-clock window of at least 500 ns");
      $finish;
    end

    #(0.2);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    #(30.1);
    tap_trst_n = 1'b1;
    #(10.1);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.5);
    rst_n = 1'b1;

    run_until(real'(gated_from_ns + gated_to_ns) / 2.0);

    // core reset in mid-traffic
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    dec_valid = 1'b0;
    repeat (30) @(posedge clk);
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;

    run_until(real'(gated_to_ns) + 5.0 * clk_period_ns);
    $display("macro clock gates: %0d groups taken, %0d renamed, gated-clock window %0d to %0d ns", groups_taken,
             groups_renamed, gated_from_ns, gated_to_ns);
    if (groups_taken < 100 || groups_renamed < 100) begin
      $display("BENCH FAIL traffic too light to judge the macro clocks");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
