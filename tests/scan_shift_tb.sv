`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 24;
  localparam int MOST_CYCLES = 2048;
  localparam int TAIL = 200;               // cycles shifted after the longest chain is full

  // PORTS
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_presetn = 1'b1;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;
  wire          dec_ready;
  wire          ren_valid;
  wire  [767:0] ren_uop;
  wire  [63:0]  ren_side;
  wire  [599:0] fill_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tap_tdo;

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
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  int expected [CHAINS];
  int measured [CHAINS];
  int longest = 0;
  int cycles;
  int activity_from;
  string vcd_file;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected[chain]) || expected[chain] < 1)
        $fatal(1, "SCAN ERROR no length given for chain %0d", chain);
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = longest + TAIL;
    if (cycles > MOST_CYCLES)
      $fatal(1, "SCAN ERROR chain of %0d flops is longer than the bench allows", longest);
  end

  // SHIFT
  // Each cycle drives scan_in half a period ahead of the rising edge of both
  // clocks and samples scan_out 4 ns after it, once the chains have settled.
  logic [CHAINS-1:0] pattern [MOST_CYCLES];
  logic [CHAINS-1:0] seen [MOST_CYCLES];

  initial begin
    #1;
    foreach (pattern[cycle])
      pattern[cycle] = CHAINS'($urandom);

    activity_from = longest + 8;
    void'($value$plusargs("vcd=%s", vcd_file));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (vcd_file != "" && cycle == activity_from) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        $display("SCAN ACTIVITY from %0t ps", $time);
      end
      scan_in = pattern[cycle];
      #5;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #4;
      seen[cycle] = scan_out;
      #1;
      clk = 1'b0;
      apb_pclk = 1'b0;
    end
    if (vcd_file != "") begin
      $dumpflush;
      $display("SCAN ACTIVITY to %0t ps", $time);
    end

    check_chains();
    $finish;
  end

  // COMPARE
  // After edge k the last flop of a chain of n flops holds the bit driven
  // before edge k - n + 1, inverted once by every flop. The measured length is
  // the one delay that explains every sample taken after the chain filled.
  function automatic bit explains(int chain, int length);
    for (int cycle = length - 1; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== (pattern[cycle - length + 1][chain] ^ length[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int length = 1; length <= cycles - TAIL / 2 && measured[chain] == 0; length++)
        if (explains(chain, length))
          measured[chain] = length;
      if (measured[chain] == expected[chain]) begin
        $display("SCAN chain %0d length %0d PASS", chain, measured[chain]);
      end else begin
        failures++;
        if (measured[chain] == 0)
          $display("SCAN chain %0d FAIL expected %0d flops, no length explains scan_out", chain, expected[chain]);
        else
          $display("SCAN chain %0d FAIL expected %0d flops, measured %0d", chain, expected[chain], measured[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
