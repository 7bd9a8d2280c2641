// March C- memory BIST controller for the nine banks.
module uoq_mbist (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         tap_reset,          // TAP reset synchronized into clk
  input  wire         scan_en,
  input  wire         bist_run,           // tap_tck domain level
  output wire         bist_mode,          // synchronized level: bank select and queue clear
  output wire         bank_write_enable,
  output wire         bank_read_enable,
  output wire [5:0]   bank_address,
  output wire [63:0]  bank_write_data,
  output wire         bank_compare,       // the banks check their read data
  output wire [63:0]  bank_expected_data,
  input  wire [8:0]   bank_mismatch,      // registered in each bank
  output reg          done,
  output reg  [8:0]   fail,
  output reg  [53:0]  fail_row            // bank b at 6*b+5:6*b
);

  // RUN LEVEL
  // This synchronizer has no reset, because a reset here would drop the queue
  // clear between two clk edges. A TAP reset clears bist_run in tap_tck, and
  // the level then falls through these stages on clk edges.
  uoq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_run_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (bist_run),
    .data_out (bist_mode)
  );

  // SEQUENCER STATE
  reg       active;      // issuing operations
  reg [2:0] background;  // 0 to 6
  reg [2:0] element;     // 0 to 5
  reg       step;        // read then write within elements 1 to 4
  reg [5:0] index;
  reg       completed;   // a run finished since the level rose

  reg        check_valid;
  reg        check_last;
  reg [5:0]  check_row;
  reg [63:0] check_data;   // word the read expects

  reg        record_valid;
  reg        record_last;
  reg [5:0]  record_row;

  wire abort = ~bist_mode | core_reset | tap_reset;
  wire start = bist_mode & ~active & ~check_valid & ~record_valid & ~completed & ~core_reset & ~tap_reset;

  // OPERATION DECODE
  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up.
  wire two_step  = (element != 3'd0) & (element != 3'd5);
  wire last_step = ~two_step | step;
  wire is_read   = (element == 3'd5) | (two_step & ~step);
  wire is_write  = (element == 3'd0) | (two_step & step);
  wire down      = (element == 3'd3) | (element == 3'd4);
  wire polarity  = ((element == 3'd1) | (element == 3'd3)) ? step :
                   ((element == 3'd2) | (element == 3'd4)) ? ~step : 1'b0;
  wire last_op   = last_step & (index == 6'd63) & (element == 3'd5) & (background == 3'd6);

  // DATA BACKGROUNDS
  function automatic [63:0] background_word;
    input [2:0] number;
    begin
      case (number)
        3'd1:    background_word = {32{2'b10}};
        3'd2:    background_word = {16{4'b1100}};
        3'd3:    background_word = {8{8'hF0}};
        3'd4:    background_word = {4{16'hFF00}};
        3'd5:    background_word = {2{32'hFFFF0000}};
        3'd6:    background_word = 64'hFFFFFFFF00000000;
        default: background_word = 64'd0;
      endcase
    end
  endfunction

  assign bank_write_enable = active & is_write;
  assign bank_read_enable  = active & is_read;
  assign bank_address      = down ? ~index : index;
  assign bank_write_data   = background_word(background) ^ {64{polarity}};

  // SEQUENCER
  always @(posedge clk) begin
    if (abort)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (last_op)
      active <= 1'b0;
  end

  // Position counters rest at zero whenever no run is active.
  always @(posedge clk) begin
    if (~active | abort) begin
      background <= 3'd0;
      element    <= 3'd0;
      step       <= 1'b0;
      index      <= 6'd0;
    end else if (~last_step) begin
      step <= 1'b1;
    end else begin
      step  <= 1'b0;
      index <= index + 6'd1;
      if (index == 6'd63) begin
        if (element == 3'd5) begin
          element    <= 3'd0;
          background <= background + 3'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // READ CHECK PIPELINE
  // A bank delivers the row after the edge that samples its read address,
  // compares it in that cycle and registers the result, so a read is recorded
  // two edges after it is issued. The write data of a read step is the word
  // that the read expects. It is registered here so that the broadcast to the
  // banks starts at a flop, with the background decode behind it.
  always @(posedge clk) begin
    check_valid <= active & is_read & ~abort;
    check_last  <= last_op;
    check_row   <= bank_address;
    check_data  <= bank_write_data;
  end

  assign bank_compare       = check_valid;
  assign bank_expected_data = check_data;

  always @(posedge clk) begin
    record_valid <= check_valid;
    record_last  <= check_last;
    record_row   <= check_row;
  end

  wire finish = record_valid & record_last & ~abort;

  // RUN COMPLETED
  always @(posedge clk) begin
    if (tap_reset | ~bist_mode)
      completed <= 1'b0;
    else if (finish)
      completed <= 1'b1;
  end

  // RESULTS
  // Results change only at a start, a compare or a TAP reset. The core reset
  // stays out of this gate and out of these registers.
  wire result_clock;

  uoq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start | record_valid | tap_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  integer bank;

  always @(posedge result_clock) begin
    if (tap_reset | start) begin
      done     <= 1'b0;
      fail     <= 9'd0;
      fail_row <= 54'd0;
    end else begin
      if (finish)
        done <= 1'b1;
      for (bank = 0; bank < 9; bank = bank + 1) begin
        if (record_valid & bank_mismatch[bank] & ~fail[bank]) begin
          fail[bank]            <= 1'b1;
          fail_row[6*bank +: 6] <= record_row;
        end
      end
    end
  end

endmodule
