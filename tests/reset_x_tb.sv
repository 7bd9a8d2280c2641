`timescale 1ns/1ps
module reset_x_tb;
  localparam realtime CLK_HALF = 0.5555ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int AFTER_PCLK_CYCLES = 10;

  // PORTS
  // Data inputs stay unknown for the whole run, so that only the resets and
  // the control inputs can make the control outputs known.
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n;
  logic         apb_presetn;
  logic         tap_trst_n;
  logic         tap_tck = 1'b0;
  wire          dec_ready;
  wire          ren_valid;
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
    .dec_valid   (1'b0),
    .dec_ready   (dec_ready),
    .dec_uop     ({512{1'bx}}),
    .dec_side    ({64{1'bx}}),
    .ren_valid   (ren_valid),
    .ren_ready   (1'b1),
    .ren_uop     (ren_uop),
    .ren_side    (ren_side),
    .fill_in     ({600{1'bx}}),
    .fill_out    (fill_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ({12{1'bx}}),
    .apb_pwdata  ({32{1'bx}}),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (1'b1),
    .tap_tdi     (1'bx),
    .tap_tdo     (tap_tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ({24{1'bx}}),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) apb_pclk = ~apb_pclk;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 13;
  wire [OUTPUTS-1:0] control = {ren_side[56], ren_side[48], ren_side[40], ren_side[32],
                                ren_side[24], ren_side[16], ren_side[8], ren_side[0],
                                tap_tdo, apb_pslverr, apb_pready, ren_valid, dec_ready};
  string names [OUTPUTS] = '{"dec_ready", "ren_valid", "apb_pready", "apb_pslverr", "tap_tdo",
                             "ren_side[0]", "ren_side[8]", "ren_side[16]", "ren_side[24]",
                             "ren_side[32]", "ren_side[40]", "ren_side[48]", "ren_side[56]"};

  // The check starts once the resets have been held for a few cycles of
  // both clocks and samples ahead of every edge of either clock.
  bit checking = 1'b0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic sample();
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if ($isunknown(control[output_index])) begin
        if (unknown_samples[output_index] == 0)
          first_unknown[output_index] = $realtime;
        unknown_samples[output_index]++;
      end
  endtask

  always @(clk or apb_pclk)
    if (checking)
      sample();

  // SEQUENCE
  // The resets start unknown like everything else and fall shortly after
  // time zero, because a reset that starts low has no edge and leaves the
  // asynchronous clears of the TAP untouched while tap_tck is stopped.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.1ns;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge apb_pclk);
    checking = 1'b1;
    $display("RESET X held %0d apb_pclk cycles, checking from %0t", RESET_PCLK_CYCLES, $realtime);
    #1.7ns;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;
    $display("RESET X released at %0t", $realtime);
    repeat (AFTER_PCLK_CYCLES) @(posedge apb_pclk);
    #1ns;
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_samples[output_index] == 0) begin
        $display("RESET X %s PASS known", names[output_index]);
      end else begin
        failures++;
        $display("RESET X %s FAIL unknown in %0d samples, first at %0t",
                 names[output_index], unknown_samples[output_index], first_unknown[output_index]);
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS %0d control outputs known", OUTPUTS);
    end else begin
      $display("RESET X FAIL %0d of %0d control outputs unknown", failures, OUTPUTS);
      $error("reset check failed");
    end
  endtask

endmodule
