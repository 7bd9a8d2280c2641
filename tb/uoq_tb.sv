// Self-checking top-level testbench of the micro-op queue.
module uoq_tb;
  import uoq_ref_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ADDRESS_CTRL          = 12'h000;
  localparam bit [11:0] ADDRESS_SNAPSHOT      = 12'h004;
  localparam bit [11:0] ADDRESS_UOPS_IN       = 12'h010;

  // TAP
  localparam bit [3:0] IR_IDCODE      = 4'b0001;
  localparam bit [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS      = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE  = 32'h10051001;

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  localparam int BIST_IDLE     = 0;
  localparam int BIST_STARTING = 1;
  localparam int BIST_RUNNING  = 2;

  localparam longint BIST_OPERATIONS = 7 * 10 * 64;

  localparam int STREAM_DECODE = 0;
  localparam int STREAM_RENAME = 1;
  localparam int STREAM_FILL   = 2;
  localparam int STREAM_TEST   = 3;

  // CLOCKS AND RESETS
  real clk_period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b1;
  bit tck_enable = 1'b0;

  // PORTS
  logic         dec_valid = 1'b0;
  wire          dec_ready;
  logic [511:0] dec_uop = '0;
  logic [63:0]  dec_side = '0;
  wire          ren_valid;
  logic         ren_ready = 1'b0;
  wire  [767:0] ren_uop;
  wire  [63:0]  ren_side;
  logic [599:0] fill_in = '0;
  wire  [599:0] fill_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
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
    .fill_in     (fill_in),
    .fill_out    (fill_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name = "random";
  int seed = 1;
  uoq_ref model;
  int bench_errors = 0;
  longint edge_count = 0;

  // traffic settings read by the clk process
  bit dec_on = 1'b0;
  int dec_percent = 100;
  int ren_percent = 100;
  int slot_percent = 100;
  int empty_group_percent = 0;
  bit force_nonempty = 1'b0;
  int head_percent = 12;
  int slot7_head_percent = 12;
  int fuse_percent = 30;
  int near_miss_percent = 10;
  bit [511:0] script_uops [$];
  bit [63:0] script_sides [$];

  // clk-domain inputs, applied a fifth of a period after each edge
  bit next_dec_valid = 1'b0;
  bit [511:0] next_dec_uop = '0;
  bit [63:0] next_dec_side = '0;
  bit next_ren_ready = 1'b0;
  bit [599:0] next_fill_in = '0;

  // generator memory of the previous valid micro-op
  bit generated_head_before = 1'b0;
  bit [2:0] generated_class_before = '0;
  bit [5:0] generated_destination_before = '0;

  // clk monitor memory
  bit [599:0] fill_one_before = '0;
  bit [599:0] fill_two_before = '0;
  bit reset_seen = 1'b0;
  bit ren_valid_before = 1'b0;
  bit ren_transfer_before = 1'b0;
  bit ren_stalled_before = 1'b0;
  bit [767:0] held_uop = '0;
  bit [63:0] held_side = '0;
  longint offer_ps = 0;
  longint decode_transfers = 0;
  int decode_blocked_run = 0;
  bit release_watch = 1'b0;
  longint release_edge = 0;
  bit judging = 1'b1;             // low while scan_en scrambles the state
  string hold_by = "scan_en";     // what holds the banks off in the hold window: scan_en or core_reset

  // throughput window
  bit rate_on = 1'b0;
  longint rate_cycles = 0;
  longint rate_uops = 0;
  longint rate_missed = 0;
  int rate_min_pending = 0;
  int rate_max_pending = 0;

  // BIST as seen by the bench
  int bist_phase = BIST_IDLE;
  longint bist_reference_edge = 0;
  longint bist_end_edge = -100;
  int known_from_ns = -1;           // the register-file model's known-read window
  int known_to_ns = -1;
  bit known_outside = 1'b0;

  // APB
  real apb_last_complete = -1.0;
  int apb_allowed_waits = 0;

  // TAP model
  int tap_state = TAP_RESET;
  bit [3:0] tap_instruction = IR_IDCODE;
  bit [3:0] tap_ir_shift = '0;
  bit [63:0] tap_dr_shift = '0;
  int tap_dr_width = 1;
  bit tap_dr_known = 1'b1;
  int tap_dr_count = 0;
  bit bist_run_model = 1'b0;

  // RANDOM STREAMS
  bit [63:0] random_state [4];

  function automatic bit [63:0] draw(int stream);
    bit [63:0] value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic bit chance(int stream, int percent);
    bit [63:0] value;
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    value = draw(stream);
    return (value % 64'd100) < 64'(percent);
  endfunction

  function automatic int pick(int stream, int count);
    bit [63:0] value;
    value = draw(stream);
    return int'(value % 64'(count));
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // REPORTING

  function automatic void fail(string text);
    bench_errors++;
    $display("BENCH FAIL %0d ps: %s", now_ps(), text);
  endfunction

  function automatic int total_errors();
    return bench_errors + ((model == null) ? 0 : model.errors);
  endfunction

  task automatic stop_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // CLOCK GENERATORS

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

  initial begin
    #(7.0);
    forever begin
      #(20.0);
      if (tck_enable) begin
        tap_tck = ~tap_tck;
      end else begin
        tap_tck = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // MICRO-OP GENERATOR

  function automatic void make_uop(int slot, output bit [63:0] micro_op, output bit [7:0] side);
    bit [63:0] first;
    bit [63:0] second;
    bit [2:0] class_code;
    bit [5:0] destination;
    bit [5:0] source1;
    bit [5:0] source2;
    int roll;
    int head_chance;

    first = draw(STREAM_DECODE);
    second = draw(STREAM_DECODE);
    destination = first[5:0];
    source1 = first[11:6];
    source2 = first[17:12];
    roll = int'(second[15:0]) % 100;

    if (generated_head_before && chance(STREAM_DECODE, fuse_percent)) begin
      class_code = (generated_class_before == CLASS_COMPARE_HEAD) ? CLASS_BRANCH_TAIL : CLASS_MEMORY_TAIL;
      case (second[17:16])
        2'd0, 2'd1: begin
          source1 = generated_destination_before;
        end
        2'd2: begin
          source2 = generated_destination_before;
          if (source1 == source2) begin
            source1 = source1 ^ 6'd1;
          end
        end
        default: begin
          source1 = generated_destination_before;
          source2 = generated_destination_before;
        end
      endcase
    end else if (generated_head_before && chance(STREAM_DECODE, near_miss_percent)) begin
      if (second[16]) begin
        class_code = (generated_class_before == CLASS_COMPARE_HEAD) ? CLASS_MEMORY_TAIL : CLASS_BRANCH_TAIL;
        source1 = generated_destination_before;
      end else begin
        class_code = (generated_class_before == CLASS_COMPARE_HEAD) ? CLASS_BRANCH_TAIL : CLASS_MEMORY_TAIL;
        source1 = generated_destination_before ^ 6'd1;
        source2 = generated_destination_before ^ 6'd2;
      end
    end else begin
      head_chance = (slot == 7) ? slot7_head_percent : head_percent;
      if (roll < head_chance) begin
        class_code = second[18] ? CLASS_ADDRESS_HEAD : CLASS_COMPARE_HEAD;
      end else if (roll < head_chance + 10) begin
        class_code = second[18] ? CLASS_MEMORY_TAIL : CLASS_BRANCH_TAIL;
      end else if (roll < head_chance + 14) begin
        class_code = 3'd5 + 3'(second[20:19] % 2'd3);
      end else begin
        class_code = 3'd0;
      end
    end

    micro_op = {first[63:32], first[31:18], source2, source1, destination};
    side = {second[31], second[33:32], chance(STREAM_DECODE, 20), class_code, 1'b1};
    generated_head_before = (class_code == CLASS_COMPARE_HEAD || class_code == CLASS_ADDRESS_HEAD);
    generated_class_before = class_code;
    generated_destination_before = destination;
  endfunction

  function automatic void make_group(output bit [511:0] uops, output bit [63:0] sides);
    bit [63:0] micro_op;
    bit [7:0] side;
    bit [63:0] noise;
    bit empty_group;
    bit any_valid;

    empty_group = chance(STREAM_DECODE, empty_group_percent);
    any_valid = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      if (!empty_group && (chance(STREAM_DECODE, slot_percent) || (slot == 7 && !any_valid && force_nonempty))) begin
        make_uop(slot, micro_op, side);
        any_valid = 1'b1;
      end else begin
        micro_op = draw(STREAM_DECODE);
        noise = draw(STREAM_DECODE);
        side = noise[7:0] & 8'hfe;
      end
      uops[64 * slot +: 64] = micro_op;
      sides[8 * slot +: 8] = side;
    end
  endfunction

  function automatic int valid_count(bit [63:0] sides);
    int count;
    count = 0;
    for (int slot = 0; slot < 8; slot++) begin
      count += int'(sides[8 * slot]);
    end
    return count;
  endfunction

  // CLK DOMAIN: MONITOR, SCOREBOARD AND DRIVERS

  // Empty slots are zero in every cycle, and packing is judged while a group is offered.
  function automatic void check_rename_shape(bit offered);
    bit gap;
    gap = 1'b0;
    if (offered && ren_side[0] !== 1'b1) begin
      fail($sformatf("ren_valid is high with rename slot 0 empty (ren_side %016h)", ren_side));
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (ren_side[8 * slot] === 1'b1) begin
        if (gap && offered) begin
          fail($sformatf("rename slot %0d is valid after an empty slot (ren_side %016h)", slot, ren_side));
        end
      end else begin
        gap = 1'b1;
        if (ren_uop[96 * slot +: 96] !== 96'd0 || ren_side[8 * slot +: 8] !== 8'd0) begin
          fail($sformatf("empty rename slot %0d is not zero: %024h side %02h", slot, ren_uop[96 * slot +: 96],
                         ren_side[8 * slot +: 8]));
        end
      end
    end
  endfunction

  always @(posedge clk) begin : clock_domain
    longint now;
    bit dec_transfer;
    bit ren_transfer;
    bit [639:0] fill_word;
    bit [511:0] group_uops;
    bit [63:0] group_sides;
    bit [63:0] noise;

    now = now_ps();
    edge_count = edge_count + 1;

    // Only BIST reads, each of a row written earlier in the run, may fall in the model's known-read window.
    if (known_from_ns >= 0 && !known_outside && $realtime >= known_from_ns && $realtime <= known_to_ns &&
        bist_phase != BIST_RUNNING) begin
      known_outside = 1'b1;
      fail($sformatf("known-read window %0d to %0d ns is not inside a BIST run", known_from_ns, known_to_ns));
    end

    // fill bus, two cycles of latency
    if (edge_count >= 3 && judging && fill_out !== fill_two_before) begin
      fail($sformatf("fill_out differs from fill_in of two cycles before (%0d bits differ)",
                     $countones(fill_out ^ fill_two_before)));
    end
    fill_two_before = fill_one_before;
    fill_one_before = fill_in;
    for (int i = 0; i < 10; i++) begin
      fill_word[64 * i +: 64] = draw(STREAM_FILL);
    end
    next_fill_in = fill_word[599:0];

    dec_transfer = dec_valid === 1'b1 && dec_ready === 1'b1;
    ren_transfer = ren_valid === 1'b1 && ren_ready === 1'b1;

    if (edge_count >= 3 && judging) begin
      if ($isunknown(dec_ready) || $isunknown(ren_valid)) begin
        fail($sformatf("dec_ready %b or ren_valid %b unknown", dec_ready, ren_valid));
      end

      if ((rst_n !== 1'b1 || reset_seen) && (dec_ready !== 1'b0 || ren_valid !== 1'b0)) begin
        fail($sformatf("dec_ready %b or ren_valid %b high during the core reset", dec_ready, ren_valid));
        dec_transfer = 1'b0;
        ren_transfer = 1'b0;
      end

      // BIST level: the queue is discarded once the level has surely risen
      if (bist_phase == BIST_STARTING && edge_count >= bist_reference_edge + 5) begin
        model.flush();
        bist_phase = BIST_RUNNING;
      end
      if (bist_phase == BIST_RUNNING && (dec_ready !== 1'b0 || ren_valid !== 1'b0)) begin
        fail($sformatf("dec_ready %b or ren_valid %b high while bist_run is set", dec_ready, ren_valid));
        dec_transfer = 1'b0;
        ren_transfer = 1'b0;
      end

      // first access after the core reset
      if (release_watch && (bist_phase != BIST_IDLE || bist_run_model)) begin
        release_watch = 1'b0;
      end
      if (release_watch) begin
        if (dec_ready === 1'b1) begin
          release_watch = 1'b0;
          if (dec_valid !== 1'b1) begin
            fail("bench: no group offered when dec_ready rose after the core reset");
          end
        end else if (edge_count >= release_edge + 4) begin
          fail("dec_ready did not rise within three clk edges of the rst_n release");
          release_watch = 1'b0;
        end
      end

      // decode side
      if (dec_transfer) begin
        model.decode(edge_count, now, dec_uop, dec_side);
        decode_transfers++;
      end
      if (dec_valid === 1'b1 && dec_ready !== 1'b1) begin
        decode_blocked_run++;
      end else begin
        decode_blocked_run = 0;
      end

      if (rate_on) begin
        rate_cycles++;
        if (dec_transfer) begin
          rate_uops += longint'(valid_count(dec_side));
        end
        if (dec_valid === 1'b1 && dec_ready !== 1'b1) begin
          rate_missed++;
        end
        if (model.pending.size() < rate_min_pending) begin
          rate_min_pending = model.pending.size();
        end
        if (model.pending.size() > rate_max_pending) begin
          rate_max_pending = model.pending.size();
        end
      end

      // rename side
      if ($isunknown(ren_uop) || $isunknown(ren_side)) begin
        fail("ren_uop or ren_side unknown after the reset");
      end else begin
        check_rename_shape(ren_valid === 1'b1);
      end
      if (ren_stalled_before) begin
        if (ren_valid === 1'b1) begin
          if (ren_uop !== held_uop || ren_side !== held_side) begin
            fail("rename group changed while ren_ready was low");
          end
        end else if (!reset_seen && rst_n === 1'b1 && bist_phase == BIST_IDLE && !bist_run_model &&
                     edge_count > bist_end_edge + 8) begin
          fail("ren_valid fell before rename took the group");
        end
      end
      if (ren_valid === 1'b1 && (!ren_valid_before || ren_transfer_before)) begin
        offer_ps = now;
      end
      if (ren_transfer) begin
        model.rename(edge_count, now, offer_ps, ren_uop, ren_side);
      end
      if (ren_valid === 1'b1 && ren_ready !== 1'b1) begin
        model.stall();
      end
    end

    ren_stalled_before = edge_count >= 3 && ren_valid === 1'b1 && ren_ready !== 1'b1;
    ren_valid_before = ren_valid === 1'b1;
    ren_transfer_before = ren_transfer;
    held_uop = ren_uop;
    held_side = ren_side;
    reset_seen = (rst_n !== 1'b1);

    if (total_errors() >= 10) begin
      stop_run();
    end

    // decode driver: a group is held until it is taken
    if (dec_transfer || dec_valid !== 1'b1) begin
      if (script_uops.size() > 0) begin
        next_dec_valid = 1'b1;
        next_dec_uop = script_uops.pop_front();
        next_dec_side = script_sides.pop_front();
      end else if (dec_on && chance(STREAM_DECODE, dec_percent)) begin
        make_group(group_uops, group_sides);
        next_dec_valid = 1'b1;
        next_dec_uop = group_uops;
        next_dec_side = group_sides;
      end else begin
        noise = draw(STREAM_DECODE);
        next_dec_valid = 1'b0;
        next_dec_uop = {8{noise}};
        next_dec_side = noise;
      end
    end

    // rename driver
    next_ren_ready = chance(STREAM_RENAME, ren_percent);
  end

  // Inputs change after the edge, so gated registers never see a value of the next cycle.
  always @(posedge clk) begin : clock_drive
    #(clk_period_ns * 0.2);
    dec_valid = next_dec_valid;
    dec_uop = next_dec_uop;
    dec_side = next_dec_side;
    ren_ready = next_ren_ready;
    fill_in = next_fill_in;
  end

  // TAP MODEL

  function automatic int tap_next(int state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // The level may rise anywhere in the TCK cycle of Update-DR, so the queue must be stopped
  // five clk edges after the end of that cycle.
  function automatic void bist_requested();
    bist_phase = BIST_STARTING;
    bist_reference_edge = edge_count + longint'(40.0 / clk_period_ns) + 1;
  endfunction

  // Nothing moves while the level is high, so the model can drop the queue at once.
  function automatic void bist_cleared();
    model.flush();
    bist_phase = BIST_IDLE;
    bist_end_edge = edge_count;
  endfunction

  always @(posedge tap_tck or negedge tap_trst_n) begin : tap_monitor
    int next_state;
    if (!tap_trst_n) begin
      tap_state = TAP_RESET;
      tap_instruction = IR_IDCODE;
      if (bist_run_model) begin
        bist_cleared();
      end
      bist_run_model = 1'b0;
    end else begin
      // tdo follows the state entered at the edge before
      if (tap_state == TAP_SHIFT_DR) begin
        if (tap_dr_known && tap_tdo !== tap_dr_shift[0]) begin
          fail($sformatf("tap_tdo %b, expected %b at bit %0d of the data register of instruction %04b",
                         tap_tdo, tap_dr_shift[0], tap_dr_count, tap_instruction));
        end
        tap_dr_count++;
        tap_dr_shift = tap_dr_shift >> 1;
        tap_dr_shift[tap_dr_width - 1] = tap_tdi;
      end else if (tap_state == TAP_SHIFT_IR) begin
        if (tap_tdo !== tap_ir_shift[0]) begin
          fail($sformatf("tap_tdo %b, expected %b while shifting the instruction register", tap_tdo, tap_ir_shift[0]));
        end
        tap_ir_shift = {tap_tdi, tap_ir_shift[3:1]};
      end else if (tap_tdo !== 1'b0) begin
        fail($sformatf("tap_tdo %b outside Shift-IR and Shift-DR (TAP state %0d)", tap_tdo, tap_state));
      end

      case (tap_state)
        TAP_CAPTURE_IR: begin
          tap_ir_shift = 4'b0101;
        end
        TAP_UPDATE_IR: begin
          tap_instruction = tap_ir_shift;
        end
        TAP_CAPTURE_DR: begin
          tap_dr_count = 0;
          tap_dr_known = 1'b1;
          tap_dr_shift = '0;
          case (tap_instruction)
            IR_IDCODE: begin
              tap_dr_width = 32;
              tap_dr_shift = 64'(IDCODE_VALUE);
            end
            IR_BIST_CTRL: begin
              tap_dr_width = 1;
              tap_dr_shift = 64'(bist_run_model);
            end
            IR_BIST_STATUS: begin
              tap_dr_width = 64;
              tap_dr_known = 1'b0;
            end
            default: begin
              tap_dr_width = 1;
            end
          endcase
        end
        default: begin
        end
      endcase

      // BIST_CTRL takes the shifted value in Update-DR, at the latest by the next rising edge
      next_state = tap_next(tap_state, tap_tms);
      if (next_state == TAP_UPDATE_DR && tap_instruction == IR_BIST_CTRL) begin
        if (tap_dr_shift[0] && !bist_run_model) begin
          bist_requested();
        end
        if (!tap_dr_shift[0] && bist_run_model) begin
          bist_cleared();
        end
        bist_run_model = tap_dr_shift[0];
      end
      if (next_state == TAP_RESET) begin
        tap_instruction = IR_IDCODE;
        if (bist_run_model) begin
          bist_cleared();
        end
        bist_run_model = 1'b0;
      end
      tap_state = next_state;
    end
  end

  // TAP SEQUENCES

  task automatic tap_sync();
    if (tck_enable) begin
      @(negedge tap_tck);
    end
  endtask

  // One TCK cycle: TMS and TDI change while TCK is low, TDO is sampled at the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    tck_enable = 1'b1;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
  endtask

  task automatic tap_stop_clock();
    tap_sync();
    tck_enable = 1'b0;
    #(25.0);
  endtask

  // Sequences start from Run-Test/Idle, and a TAP left in Test-Logic-Reset is moved there first.
  task automatic tap_to_idle();
    bit tdo;
    tap_sync();
    if (tap_state == TAP_RESET) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    if (tap_state != TAP_IDLE) begin
      fail($sformatf("bench: TAP sequence started in state %0d, not Run-Test/Idle", tap_state));
    end
  endtask

  task automatic tap_load_ir(input bit [3:0] code);
    bit tdo;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_scan_dr(input int width, input bit [63:0] data, output bit [63:0] captured);
    bit tdo;
    captured = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Same scan split in two halves by a stay in Pause-DR.
  task automatic tap_scan_dr_paused(input int width, input bit [63:0] data, output bit [63:0] captured);
    bit tdo;
    captured = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width / 2; i++) begin
      tap_step(i == width / 2 - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = width / 2; i < width; i++) begin
      tap_step(i == width - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    tap_sync();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // The TAP starts in Test-Logic-Reset, so the first TCK edge already moves it to Run-Test/Idle.
  task automatic tap_read_idcode_after_reset(string label);
    bit tdo;
    bit [63:0] captured;
    if (tap_state != TAP_RESET) begin
      fail($sformatf("%s: TAP not in Test-Logic-Reset before the IDCODE read", label));
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_scan_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %08h, expected %08h", label, captured[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic bist_set(input bit value);
    bit [63:0] captured;
    bit previous;
    previous = bist_run_model;
    if (tap_instruction != IR_BIST_CTRL) begin
      tap_load_ir(IR_BIST_CTRL);
    end
    tap_scan_dr(1, 64'(value), captured);
    if (captured[0] !== previous) begin
      fail($sformatf("BIST_CTRL captured %b, expected its present value %b", captured[0], previous));
    end
    if (bist_run_model !== value) begin
      fail("bench: BIST_CTRL update did not reach the TAP model");
    end
  endtask

  task automatic bist_read_status(output bit [63:0] status, input bit [63:0] shifted_in = 64'h0);
    if (tap_instruction != IR_BIST_STATUS) begin
      tap_load_ir(IR_BIST_STATUS);
    end
    tap_scan_dr(64, shifted_in, status);
  endtask

  task automatic bist_expect_status(input bit [63:0] expected, string label, input bit [63:0] shifted_in = 64'h0);
    bit [63:0] status;
    bist_read_status(status, shifted_in);
    if (status !== expected) begin
      fail($sformatf("%s: BIST_STATUS %016h, expected %016h", label, status, expected));
    end
  endtask

  // Reads the status once the run has had its 4,480 operations, and again later if it has not finished.
  task automatic bist_wait_done(output bit [63:0] status, input string label, input longint start_edge = -1);
    if (start_edge < 0) begin
      start_edge = bist_reference_edge;
    end
    while (edge_count < start_edge + BIST_OPERATIONS + 200) begin
      @(posedge clk);
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      bist_read_status(status);
      if (status[0] === 1'b1) begin
        break;
      end
      repeat (500) @(posedge clk);
    end
    $display("BIST %s: status %016h after %0d clk cycles", label, status, edge_count - start_edge);
  endtask

  task automatic bist_wait_result(input bit [63:0] expected, string label, input longint start_edge = -1);
    bit [63:0] status;
    bist_wait_done(status, label, start_edge);
    if (status !== expected) begin
      fail($sformatf("%s: BIST_STATUS %016h, expected %016h", label, status, expected));
    end
  endtask

  // TAP PATHS WITHOUT RUN-TEST/IDLE
  // A scan entered from Select-DR-Scan and left in Update-DR, so the caller picks the next state.
  task automatic tap_dr_from_select(input int width, input bit [63:0] data, output bit [63:0] captured);
    bit tdo;
    captured = '0;
    if (tap_state != TAP_SELECT_DR) begin
      fail($sformatf("bench: DR scan started in TAP state %0d, not Select-DR-Scan", tap_state));
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_ir_from_select(input bit [3:0] code);
    bit tdo;
    if (tap_state != TAP_SELECT_IR) begin
      fail($sformatf("bench: IR scan started in TAP state %0d, not Select-IR-Scan", tap_state));
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  // Update-IR and Update-DR go on to Select-DR-Scan with TMS high, never through Run-Test/Idle.
  task automatic tap_chained_scans(string label);
    bit tdo;
    bit [63:0] captured;
    bit run_level;

    run_level = bist_run_model;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_ir_from_select(IR_IDCODE);
    tap_step(1'b1, 1'b0, tdo);
    tap_dr_from_select(32, 64'h0f0f_a5a5, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %08h straight after Update-IR, expected %08h", label, captured[31:0],
                     IDCODE_VALUE));
    end

    // two DR scans back to back
    tap_step(1'b1, 1'b0, tdo);
    tap_dr_from_select(32, 64'hffff_0000, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %08h straight after Update-DR, expected %08h", label, captured[31:0],
                     IDCODE_VALUE));
    end

    // IR scan straight after a DR scan, then BYPASS
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_ir_from_select(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_dr_from_select(8, 64'h96, captured);
    if (captured[7:0] !== 8'h2c) begin
      fail($sformatf("%s: BYPASS shifted out %02h, expected 2c", label, captured[7:0]));
    end

    // BIST_CTRL written with its present value and captured again at once
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_ir_from_select(IR_BIST_CTRL);
    for (int scan = 0; scan < 2; scan++) begin
      tap_step(1'b1, 1'b0, tdo);
      tap_dr_from_select(1, 64'(run_level), captured);
      if (captured[0] !== run_level) begin
        fail($sformatf("%s: BIST_CTRL captured %b after Update-DR, expected %b", label, captured[0], run_level));
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    if (tap_state != TAP_IDLE) begin
      fail($sformatf("bench: chained scans ended in TAP state %0d", tap_state));
    end
  endtask

  // APB SEQUENCES

  // Back-to-back when called right after the previous access; inputs change 1 ns after the edge.
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int waits;
    longint complete_ps;
    if ($realtime != apb_last_complete) begin
      @(posedge apb_pclk);
      #(1.0);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #(1.0);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b in the access phase", apb_pready));
      end
      waits++;
      if (waits > apb_allowed_waits) begin
        fail($sformatf("apb_pready low in the access phase to %03h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
      fail($sformatf("apb_prdata %h or apb_pslverr %b unknown at %03h", apb_prdata, apb_pslverr, address));
    end
    @(posedge apb_pclk);
    complete_ps = now_ps();
    if (write && !error && address == ADDRESS_CTRL) begin
      model.ctrl_change(complete_ps, data[1:0]);
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_complete = $realtime;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write to %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %03h: pslverr set", address));
    end
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit expect_error = 1'b0);
    bit [31:0] value;
    bit error;
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error !== expect_error || value !== expected) begin
      fail($sformatf("APB read of %03h: %08h pslverr %b, expected %08h pslverr %b", address, value, error, expected,
                     expect_error));
    end
  endtask

  function automatic bit [31:0] model_counter(int index);
    case (index)
      0: return model.uops_in;
      1: return model.rename_slots;
      2: return model.fused_compare;
      3: return model.fused_address;
      default: return model.stall_cycles;
    endcase
  endfunction

  function automatic bit [11:0] counter_address(int index);
    return ADDRESS_UOPS_IN + 12'(4 * index);
  endfunction

  task automatic snapshot_wait_idle(string label);
    bit [31:0] value;
    for (int attempt = 0; attempt < 10; attempt++) begin
      apb_read(ADDRESS_SNAPSHOT, value);
      if (value === 32'd0) begin
        return;
      end
      if (value !== 32'd1) begin
        fail($sformatf("%s: SNAPSHOT read %08h", label, value));
        return;
      end
    end
    fail($sformatf("%s: snapshot still busy after ten reads", label));
  endtask

  // Exact only while no transfer or stall changes the counters.
  task automatic snapshot_exact(string label, output bit [31:0] held [5]);
    bit [31:0] value;
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    apb_expect(ADDRESS_SNAPSHOT, 32'h1);
    snapshot_wait_idle(label);
    for (int index = 0; index < 5; index++) begin
      apb_read(counter_address(index), value);
      held[index] = value;
      if (value !== model_counter(index)) begin
        fail($sformatf("%s: counter at %03h reads %0d, model counts %0d", label, counter_address(index), value,
                       model_counter(index)));
      end
    end
    if (held[0] !== held[1] + held[2] + held[3]) begin
      fail($sformatf("%s: UOPS_IN %0d is not RENAME_SLOTS + FUSED_COMPARE + FUSED_ADDRESS (%0d + %0d + %0d)", label,
                     held[0], held[1], held[2], held[3]));
    end
    $display("snapshot %s: UOPS_IN %0d RENAME_SLOTS %0d FUSED_COMPARE %0d FUSED_ADDRESS %0d STALL_CYCLES %0d", label,
             held[0], held[1], held[2], held[3], held[4]);
  endtask

  // During traffic the copy can only be bounded by the model counts before the request and after the copy.
  task automatic snapshot_during_traffic(string label);
    bit [31:0] value;
    bit [31:0] low [5];
    bit [31:0] high [5];
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    for (int index = 0; index < 5; index++) begin
      low[index] = model_counter(index);
    end
    apb_expect(ADDRESS_UOPS_IN, 32'h0);
    snapshot_wait_idle(label);
    for (int index = 0; index < 5; index++) begin
      high[index] = model_counter(index);
    end
    for (int index = 0; index < 5; index++) begin
      apb_read(counter_address(index), value);
      if (value < low[index] || value > high[index]) begin
        fail($sformatf("%s: counter at %03h snapshot %0d outside %0d to %0d", label, counter_address(index), value,
                       low[index], high[index]));
      end
    end
  endtask

  task automatic expect_holding(input bit [31:0] held [5], string label);
    bit [31:0] value;
    for (int index = 0; index < 5; index++) begin
      apb_read(counter_address(index), value);
      if (value !== held[index]) begin
        fail($sformatf("%s: holding register at %03h reads %0d, expected %0d", label, counter_address(index), value,
                       held[index]));
      end
    end
  endtask

  // CLK SEQUENCES

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic measure_start();
    rate_cycles = 0;
    rate_uops = 0;
    rate_missed = 0;
    rate_min_pending = 1 << 30;
    rate_max_pending = 0;
    rate_on = 1'b1;
  endtask

  function automatic real measure_stop();
    rate_on = 1'b0;
    return (rate_cycles == 0) ? 0.0 : real'(rate_uops) / real'(rate_cycles);
  endfunction

  task automatic drain(string label, int limit = 3000);
    int waited;
    dec_on = 1'b0;
    ren_percent = 100;
    waited = 0;
    while ((dec_valid === 1'b1 || script_uops.size() > 0 || model.pending.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.pending.size() > 0 || dec_valid === 1'b1) begin
      fail($sformatf("%s: queue did not drain, %0d micro-ops still due after %0d cycles", label, model.pending.size(),
                     waited));
    end
    cycles(8);
  endtask

  task automatic wait_decode_blocked(int run, int limit, string label);
    int waited;
    waited = 0;
    while (decode_blocked_run < run && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (decode_blocked_run < run) begin
      fail($sformatf("%s: dec_ready never stayed low for %0d cycles while rename was stalled", label, run));
    end
  endtask

  task automatic expect_traffic(int groups, int limit, string label);
    longint start;
    int waited;
    start = decode_transfers;
    waited = 0;
    while (decode_transfers < start + longint'(groups) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (decode_transfers < start + longint'(groups)) begin
      fail($sformatf("%s: queue took %0d groups in %0d cycles, expected %0d", label, decode_transfers - start, limit,
                     groups));
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    model.core_reset(now_ps());
    #(0.01);
    if (dec_ready !== 1'b0 || ren_valid !== 1'b0) begin
      fail($sformatf("dec_ready %b and ren_valid %b did not fall at once with rst_n", dec_ready, ren_valid));
    end
  endtask

  // The bench keeps a group offered so the first cycle with dec_ready high transfers it.
  task automatic core_reset_release();
    dec_on = 1'b1;
    dec_percent = 100;
    @(posedge clk);
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;
    release_edge = edge_count;
    release_watch = 1'b1;
  endtask

  task automatic traffic(int decode, int rename, int slots, int length);
    dec_on = 1'b1;
    dec_percent = decode;
    ren_percent = rename;
    slot_percent = slots;
    cycles(length);
  endtask

  // SCRIPTED GROUPS

  function automatic bit [63:0] build_uop(bit [5:0] destination, bit [5:0] source1, bit [5:0] source2);
    bit [63:0] noise;
    noise = draw(STREAM_TEST);
    return {noise[63:32], noise[31:18], source2, source1, destination};
  endfunction

  function automatic bit [7:0] build_side(bit [2:0] class_code);
    bit [63:0] noise;
    noise = draw(STREAM_TEST);
    return {noise[7], noise[6:5], noise[4], class_code, 1'b1};
  endfunction

  function automatic void empty_script_group(output bit [511:0] uops, output bit [63:0] sides);
    bit [63:0] noise;
    for (int slot = 0; slot < 8; slot++) begin
      noise = draw(STREAM_TEST);
      uops[64 * slot +: 64] = draw(STREAM_TEST);
      sides[8 * slot +: 8] = noise[7:0] & 8'hfe;
    end
  endfunction

  function automatic void put_slot(inout bit [511:0] uops, inout bit [63:0] sides, input int slot,
                                   input bit [63:0] micro_op, input bit [7:0] side);
    uops[64 * slot +: 64] = micro_op;
    sides[8 * slot +: 8] = side;
  endfunction

  // Unrelated micro-op: class none and registers far from the pair registers.
  function automatic void put_plain(inout bit [511:0] uops, inout bit [63:0] sides, input int slot);
    put_slot(uops, sides, slot, build_uop(6'd40 + 6'(slot), 6'd50, 6'd51), build_side(3'd0));
  endfunction

  // Four fusible pairs, one kind each, the tail fed through source 1, source 2 or both.
  function automatic void pair_group(output bit [511:0] uops, output bit [63:0] sides);
    bit [5:0] destination;
    bit [5:0] source1;
    bit [5:0] source2;
    bit address;
    empty_script_group(uops, sides);
    for (int pair = 0; pair < 4; pair++) begin
      address = pick(STREAM_TEST, 2) == 1;
      destination = 6'd20 + 6'(pair);
      source1 = 6'd33;
      source2 = 6'd34;
      case (pick(STREAM_TEST, 3))
        0: source1 = destination;
        1: source2 = destination;
        default: begin
          source1 = destination;
          source2 = destination;
        end
      endcase
      put_slot(uops, sides, 2 * pair, build_uop(destination, 6'd1, 6'd2),
               build_side(address ? CLASS_ADDRESS_HEAD : CLASS_COMPARE_HEAD));
      put_slot(uops, sides, 2 * pair + 1, build_uop(6'd28 + 6'(pair), source1, source2),
               build_side(address ? CLASS_MEMORY_TAIL : CLASS_BRANCH_TAIL));
    end
  endfunction

  function automatic void push_script(bit [511:0] uops, bit [63:0] sides);
    script_uops.push_back(uops);
    script_sides.push_back(sides);
  endfunction

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((script_uops.size() > 0 || dec_valid === 1'b1 || model.pending.size() > 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    cycles(6);
  endtask

  // TESTS

  task automatic test_workload();
    real bypass_rate;
    real bank_rate;
    real power_from;
    real power_to;
    real rate;
    longint bypass_missed;
    longint bank_missed;
    int stored_groups;
    int bank_min_pending;

    slot_percent = 100;
    empty_group_percent = 0;
    head_percent = 12;
    slot7_head_percent = 12;
    fuse_percent = 35;
    near_miss_percent = 10;

    // full rate from an empty queue
    dec_percent = 100;
    ren_percent = 100;
    dec_on = 1'b1;
    cycles(40);
    measure_start();
    cycles(400);
    bypass_rate = measure_stop();
    bypass_missed = rate_missed;
    $display("workload bypass phase: %0d micro-ops in %0d cycles, at most %0d micro-ops held", rate_uops, rate_cycles,
             rate_max_pending);

    // rename stalled until the store is full
    ren_percent = 0;
    wait_decode_blocked(20, 800, "workload");
    stored_groups = model.pending.size() / 8;
    $display("workload: %0d groups held with rename stalled", stored_groups);
    if (stored_groups < 64) begin
      fail($sformatf("workload: only %0d groups held with rename stalled, the store holds 64", stored_groups));
    end

    // both sides at full rate through the banks
    ren_percent = 100;
    power_from = $realtime;
    cycles(40);
    measure_start();
    cycles(600);
    bank_rate = measure_stop();
    bank_missed = rate_missed;
    bank_min_pending = rate_min_pending;
    power_to = $realtime;
    $display("workload bank phase: %0d micro-ops in %0d cycles, at least %0d micro-ops held", rate_uops, rate_cycles,
             bank_min_pending);

    rate = (bypass_rate < bank_rate) ? bypass_rate : bank_rate;
    $display("FIGURE uops_per_cycle %0.3f", rate);
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", power_to);
    if (bypass_missed != 0 || bank_missed != 0) begin
      fail($sformatf("workload: decode refused a group in %0d bypass cycles and %0d bank cycles with ren_ready high",
                     bypass_missed, bank_missed));
    end
    if (bank_min_pending <= 128) begin
      fail($sformatf("workload: only %0d micro-ops held in the bank phase, so the store was not in use",
                     bank_min_pending));
    end
    drain("workload");
  endtask

  task automatic test_latency();
    bit [511:0] uops;
    bit [63:0] sides;
    bit [511:0] next_uops;
    bit [63:0] next_sides;

    model.measure_latency = 1'b1;
    ren_percent = 100;
    dec_on = 1'b0;
    cycles(10);

    // full group, nothing to fuse
    empty_script_group(uops, sides);
    for (int slot = 0; slot < 8; slot++) begin
      put_plain(uops, sides, slot);
    end
    push_script(uops, sides);
    wait_quiet();

    // one micro-op in slot 0, then one in slot 7
    empty_script_group(uops, sides);
    put_plain(uops, sides, 0);
    push_script(uops, sides);
    wait_quiet();
    empty_script_group(uops, sides);
    put_plain(uops, sides, 7);
    push_script(uops, sides);
    wait_quiet();

    // pair inside the group at slots 6 and 7, and at slots 0 and 1
    empty_script_group(uops, sides);
    for (int slot = 0; slot < 6; slot++) begin
      put_plain(uops, sides, slot);
    end
    put_slot(uops, sides, 6, build_uop(6'd5, 6'd1, 6'd2), build_side(CLASS_COMPARE_HEAD));
    put_slot(uops, sides, 7, build_uop(6'd6, 6'd5, 6'd3), build_side(CLASS_BRANCH_TAIL));
    push_script(uops, sides);
    wait_quiet();
    empty_script_group(uops, sides);
    put_slot(uops, sides, 0, build_uop(6'd7, 6'd1, 6'd2), build_side(CLASS_ADDRESS_HEAD));
    put_slot(uops, sides, 1, build_uop(6'd8, 6'd9, 6'd7), build_side(CLASS_MEMORY_TAIL));
    for (int slot = 2; slot < 8; slot++) begin
      put_plain(uops, sides, slot);
    end
    push_script(uops, sides);
    wait_quiet();

    // head in slot 7 with no successor, sent unfused
    empty_script_group(uops, sides);
    for (int slot = 0; slot < 7; slot++) begin
      put_plain(uops, sides, slot);
    end
    put_slot(uops, sides, 7, build_uop(6'd11, 6'd1, 6'd2), build_side(CLASS_COMPARE_HEAD));
    push_script(uops, sides);
    wait_quiet();

    // head in slot 7, its tail in slot 0 of the group right behind
    empty_script_group(uops, sides);
    for (int slot = 0; slot < 7; slot++) begin
      put_plain(uops, sides, slot);
    end
    put_slot(uops, sides, 7, build_uop(6'd12, 6'd1, 6'd2), build_side(CLASS_COMPARE_HEAD));
    empty_script_group(next_uops, next_sides);
    put_slot(next_uops, next_sides, 0, build_uop(6'd13, 6'd12, 6'd4), build_side(CLASS_BRANCH_TAIL));
    for (int slot = 1; slot < 8; slot++) begin
      put_plain(next_uops, next_sides, slot);
    end
    push_script(uops, sides);
    push_script(next_uops, next_sides);
    wait_quiet();

    // address head alone in slot 7, tail in slot 3 behind three empty slots
    empty_script_group(uops, sides);
    put_slot(uops, sides, 7, build_uop(6'd14, 6'd1, 6'd2), build_side(CLASS_ADDRESS_HEAD));
    empty_script_group(next_uops, next_sides);
    put_slot(next_uops, next_sides, 3, build_uop(6'd15, 6'd16, 6'd14), build_side(CLASS_MEMORY_TAIL));
    put_plain(next_uops, next_sides, 5);
    push_script(uops, sides);
    push_script(next_uops, next_sides);
    wait_quiet();

    // head in slot 7, then a group with no valid slot, then the tail
    empty_script_group(uops, sides);
    put_plain(uops, sides, 2);
    put_slot(uops, sides, 7, build_uop(6'd17, 6'd1, 6'd2), build_side(CLASS_COMPARE_HEAD));
    push_script(uops, sides);
    empty_script_group(uops, sides);
    push_script(uops, sides);
    empty_script_group(uops, sides);
    put_slot(uops, sides, 0, build_uop(6'd18, 6'd17, 6'd17), build_side(CLASS_BRANCH_TAIL));
    push_script(uops, sides);
    wait_quiet();

    // random groups with dense fusion, alone and in short bursts
    slot_percent = 80;
    head_percent = 35;
    slot7_head_percent = 60;
    fuse_percent = 70;
    for (int group = 0; group < 24; group++) begin
      make_group(uops, sides);
      push_script(uops, sides);
      if (group % 3 == 2) begin
        make_group(uops, sides);
        push_script(uops, sides);
      end
      wait_quiet();
    end

    $display("latency: %0d groups entered an empty queue", model.latency_groups);
    $display("FIGURE empty_queue_latency_cycles %0d", model.worst_latency);
    if (model.latency_groups < 20) begin
      fail($sformatf("latency: only %0d groups measured", model.latency_groups));
    end
    drain("latency");
  endtask

  task automatic test_random();
    int decode_choices [4] = '{100, 90, 60, 30};
    int rename_choices [5] = '{100, 95, 70, 40, 0};
    int slot_choices [4] = '{100, 90, 60, 25};
    int empty_choices [4] = '{0, 0, 5, 20};
    int length;

    for (int phase = 0; phase < 40; phase++) begin
      dec_percent = decode_choices[pick(STREAM_TEST, 4)];
      ren_percent = rename_choices[pick(STREAM_TEST, 5)];
      slot_percent = slot_choices[pick(STREAM_TEST, 4)];
      empty_group_percent = empty_choices[pick(STREAM_TEST, 4)];
      head_percent = 10 + pick(STREAM_TEST, 30);
      slot7_head_percent = head_percent + pick(STREAM_TEST, 30);
      fuse_percent = 20 + pick(STREAM_TEST, 70);
      near_miss_percent = pick(STREAM_TEST, 40);
      length = (ren_percent == 0) ? 40 + pick(STREAM_TEST, 80) : 200 + pick(STREAM_TEST, 300);
      dec_on = 1'b1;
      cycles(length);
    end
    drain("random");
  endtask

  task automatic test_fusion();
    model.strict = 1'b1;
    force_nonempty = 1'b1;
    slot_percent = 85;
    empty_group_percent = 0;
    head_percent = 35;
    slot7_head_percent = 70;
    fuse_percent = 75;
    near_miss_percent = 50;
    dec_percent = 100;
    ren_percent = 100;
    dec_on = 1'b1;
    cycles(20);
    measure_start();
    cycles(3000);

    // one kind at a time, then none, then both again
    apb_write(ADDRESS_CTRL, 32'h1);
    cycles(200);
    apb_write(ADDRESS_CTRL, 32'h2);
    cycles(200);
    apb_write(ADDRESS_CTRL, 32'h0);
    cycles(120);
    apb_write(ADDRESS_CTRL, 32'h3);
    cycles(250);
    void'(measure_stop());

    $display("fusion: %0d pairs inside groups, %0d across groups, %0d compare, %0d address", model.fused_within_group,
             model.fused_across_groups, model.fused_kind[0], model.fused_kind[1]);
    $display("fusion: %0d with position 1, %0d with both sources, %0d judged during an enable change",
             model.fused_position_two, model.fused_both_sources, model.judged_in_enable_window);
    if (rate_missed != 0) begin
      fail($sformatf("fusion: decode refused a group in %0d cycles with ren_ready high", rate_missed));
    end
    if (model.fused_across_groups < 50 || model.fused_kind[0] < 50 || model.fused_kind[1] < 50 ||
        model.fused_position_two < 20 || model.fused_both_sources < 20) begin
      fail("fusion: the run fused too few pairs of some kind to judge the fusion logic");
    end
    drain("fusion");
  endtask

  task automatic test_backpressure();
    longint groups_before;
    int accepted;
    int plain_count;
    int waited;
    bit [511:0] uops;
    bit [63:0] sides;

    slot_percent = 100;
    head_percent = 15;
    fuse_percent = 40;
    ren_percent = 0;
    dec_percent = 100;
    groups_before = decode_transfers;
    dec_on = 1'b1;
    wait_decode_blocked(30, 800, "backpressure");
    accepted = int'(decode_transfers - groups_before);
    $display("backpressure: %0d groups taken with rename stalled", accepted);
    if (accepted < 64) begin
      fail($sformatf("backpressure: only %0d groups taken with rename stalled, the store holds 64", accepted));
    end

    // stalled well beyond full
    cycles(200);
    if (decode_transfers - groups_before != longint'(accepted)) begin
      fail($sformatf("backpressure: %0d more groups taken while rename stayed stalled",
                     decode_transfers - groups_before - longint'(accepted)));
    end

    // at the full boundary, with dec_ready toggling
    slot_percent = 90;
    ren_percent = 8;
    cycles(500);
    ren_percent = 50;
    cycles(300);
    drain("backpressure");

    // Rename stalled over windows full of pairs, so that sixteen slots leave in one cycle when it
    // resumes. A lone row of one to eight micro-ops before each stall moves the window position.
    for (int burst = 0; burst < 30; burst++) begin
      plain_count = 1 + pick(STREAM_TEST, 8);
      empty_script_group(uops, sides);
      for (int slot = 0; slot < plain_count; slot++) begin
        put_plain(uops, sides, slot);
      end
      push_script(uops, sides);
      wait_quiet();
      ren_percent = 0;
      for (int group = 0; group < 6; group++) begin
        pair_group(uops, sides);
        push_script(uops, sides);
      end
      waited = 0;
      while ((script_uops.size() > 0 || dec_valid === 1'b1) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      cycles(8 + pick(STREAM_TEST, 8));
      ren_percent = 100;
      wait_quiet();
    end
    drain("backpressure");
  endtask

  task automatic test_apb();
    bit [31:0] held [5];
    bit [11:0] unmapped [9] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h03C, 12'h02C};
    bit [11:0] misaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h011, 12'h016};

    // reset values
    apb_expect(ADDRESS_CTRL, 32'h3);
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    for (int index = 0; index < 5; index++) begin
      apb_expect(counter_address(index), 32'h0);
    end

    // unmapped and misaligned accesses
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    foreach (misaligned[i]) begin
      apb_expect(misaligned[i], 32'h0, 1'b1);
    end
    apb_write(ADDRESS_CTRL, 32'hffff_fffc);
    apb_expect(ADDRESS_CTRL, 32'h0);
    apb_write(12'h001, 32'h3, 1'b1);
    apb_write(12'h002, 32'h3, 1'b1);
    apb_expect(ADDRESS_CTRL, 32'h0);
    apb_write(ADDRESS_CTRL, 32'h0000_0006);
    apb_expect(ADDRESS_CTRL, 32'h2);

    // read-only registers and SNAPSHOT bits other than bit 0
    for (int index = 0; index < 5; index++) begin
      apb_write(counter_address(index), 32'hffff_ffff);
      apb_expect(counter_address(index), 32'h0);
    end
    apb_write(ADDRESS_SNAPSHOT, 32'hffff_fffe);
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    apb_write(ADDRESS_CTRL, 32'h3);

    // traffic with stalls, then exact counters
    head_percent = 25;
    fuse_percent = 60;
    empty_group_percent = 5;
    traffic(80, 60, 85, 400);
    drain("apb");
    snapshot_exact("after traffic", held);
    if (held[2] == 0 || held[3] == 0 || held[4] == 0) begin
      fail("apb: traffic produced no fused pair of some kind or no stall");
    end

    // a counter read while busy returns zero
    traffic(80, 60, 85, 100);
    snapshot_during_traffic("apb during traffic");

    // a second request while busy is ignored
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    snapshot_wait_idle("second request");
    for (int check = 0; check < 4; check++) begin
      apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    end

    // fusion enables changed during traffic
    for (int change = 0; change < 10; change++) begin
      apb_write(ADDRESS_CTRL, 32'(pick(STREAM_TEST, 4)));
      cycles(60 + pick(STREAM_TEST, 120));
    end
    apb_write(ADDRESS_CTRL, 32'h3);
    traffic(90, 80, 85, 200);
    drain("apb");
    snapshot_exact("after enable changes", held);
    $display("apb: %0d pairs judged while an enable changed", model.judged_in_enable_window);
  endtask

  task automatic test_reset_core();
    bit [31:0] held [5];
    bit [31:0] zeros [5] = '{0, 0, 0, 0, 0};
    longint start_edge;
    longint restart_edge;

    traffic(70, 60, 85, 300);

    // a core reset in mid-run restarts the run from the beginning
    bist_set(1'b1);
    start_edge = bist_reference_edge;
    cycles(1500);
    core_reset_assert();
    cycles(30);
    core_reset_release();
    restart_edge = edge_count;
    while (edge_count < start_edge + BIST_OPERATIONS + 300) begin
      @(posedge clk);
    end
    bist_expect_status(64'h0, "when the interrupted run would have ended");
    bist_wait_result(64'h1, "restarted by the core reset", restart_edge);

    // completed BIST, then a core reset with bist_run still set
    core_reset_assert();
    cycles(40);
    core_reset_release();
    bist_expect_status(64'h1, "after a core reset with bist_run set");
    bist_set(1'b0);
    expect_traffic(10, 200, "after BIST");

    // Three snapshots, so the request and acknowledge toggles are left set, the last with the queue
    // idle. A core reset that disturbed the handshake would then copy the counters again.
    traffic(70, 60, 85, 300);
    snapshot_during_traffic("first of three");
    traffic(70, 60, 85, 200);
    snapshot_during_traffic("second of three");
    traffic(70, 60, 85, 200);
    drain("reset_core");
    snapshot_exact("third of three, queue idle", held);
    if (held[0] == 0 || held[4] == 0) begin
      fail("reset_core: snapshot before the core reset holds no micro-ops or no stall");
    end

    // core reset during a rename stall
    apb_write(ADDRESS_CTRL, 32'h1);
    ren_percent = 0;
    traffic(80, 0, 90, 60);
    if (ren_valid !== 1'b1 || model.pending.size() == 0) begin
      fail("reset_core: rename stall did not hold a group at the output");
    end
    core_reset_assert();
    cycles(30);
    ren_percent = 100;
    core_reset_release();
    cycles(10);
    expect_holding(held, "after the core reset");
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    apb_expect(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'h3);
    traffic(70, 60, 85, 300);
    expect_holding(held, "300 cycles after the core reset");
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);

    // a snapshot taken during a core reset copies zeros
    traffic(70, 70, 85, 300);
    core_reset_assert();
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    snapshot_wait_idle("during the core reset");
    expect_holding(zeros, "snapshot during the core reset");
    core_reset_release();

    // counters restart from zero
    traffic(70, 50, 85, 300);
    drain("reset_core");
    snapshot_exact("after the core reset", held);

    // fifth snapshot taken with the queue idle, then a core reset alone
    core_reset_assert();
    cycles(20);
    core_reset_release();
    cycles(10);
    expect_holding(held, "after a core reset of an idle queue");
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    traffic(70, 60, 85, 200);
    expect_holding(held, "200 cycles after that reset");
    drain("reset_core");
    snapshot_exact("counters after the last core reset", held);
  endtask

  task automatic test_reset_apb();
    bit [31:0] held [5];
    bit [31:0] zeros [5] = '{0, 0, 0, 0, 0};
    real release_time;

    apb_write(ADDRESS_CTRL, 32'h0);
    head_percent = 25;
    fuse_percent = 60;
    dec_on = 1'b1;
    dec_percent = 80;
    ren_percent = 80;
    slot_percent = 85;
    cycles(300);
    drain("reset_apb");
    snapshot_exact("before the APB reset", held);
    if (held[0] == 0) begin
      fail("reset_apb: snapshot before the APB reset is empty");
    end
    dec_on = 1'b1;
    dec_percent = 80;
    ren_percent = 80;
    cycles(100);

    // APB reset alone in mid-traffic, with an access attempted during it
    @(posedge apb_pclk);
    #(3.3);
    apb_presetn = 1'b0;
    #(0.01);
    if (apb_pready !== 1'b0) begin
      fail("apb_pready not low at once with apb_presetn");
    end

    // CTRL returns to 0x3 at the first apb_pclk edge in reset, and the enables follow from there
    @(posedge apb_pclk);
    model.ctrl_change(now_ps(), 2'b11);
    #(1.0);
    apb_psel = 1'b1;
    apb_paddr = ADDRESS_CTRL;
    apb_pwrite = 1'b0;
    @(posedge apb_pclk);
    #(1.0);
    apb_penable = 1'b1;
    for (int check = 0; check < 3; check++) begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        fail("apb_pready high while apb_presetn is asserted");
      end
    end
    @(posedge apb_pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    cycles(20);
    @(posedge apb_pclk);
    #(6.1);
    apb_presetn = 1'b1;
    release_time = $realtime;

    // access in the first cycle after the release, ready within three edges
    apb_allowed_waits = 1;
    apb_expect(ADDRESS_CTRL, 32'h3);
    apb_allowed_waits = 0;
    if ($realtime > release_time + 45.0) begin
      fail("reset_apb: first access after the release completed late");
    end
    expect_holding(zeros, "after the APB reset");
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    cycles(300);

    // snapshot across an APB reset
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
    #(12.0);
    apb_presetn = 1'b0;
    #(31.7);
    apb_presetn = 1'b1;
    apb_allowed_waits = 1;
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    apb_allowed_waits = 0;
    expect_holding(zeros, "snapshot cut by the APB reset");
    #(300.0);
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    expect_holding(zeros, "late after the cut snapshot");

    // access whose setup phase starts in the cycle of the release, so that its access phase waits
    // for apb_pready: the read data and error flag must be valid in the cycle in which it is high
    for (int first = 0; first < 3; first++) begin
      apb_write(ADDRESS_CTRL, 32'h0);
      @(posedge apb_pclk);
      #(3.3);
      apb_presetn = 1'b0;
      @(posedge apb_pclk);
      model.ctrl_change(now_ps(), 2'b11);
      repeat (3) @(posedge apb_pclk);
      #(1.0);
      apb_presetn = 1'b1;
      apb_last_complete = $realtime;
      apb_allowed_waits = 1;
      case (first)
        0: apb_expect(ADDRESS_CTRL, 32'h3);
        1: apb_expect(12'h008, 32'h0, 1'b1);
        default: apb_write(12'h00C, 32'h1, 1'b1);
      endcase
      apb_allowed_waits = 0;
      apb_expect(ADDRESS_CTRL, 32'h3);
    end

    // handshake still works
    drain("reset_apb");
    snapshot_exact("after the APB resets", held);
  endtask

  task automatic test_reset_tap();
    bit [63:0] captured;
    longint start_edge;
    longint transfers;

    // IDCODE from the first TCK edges after the reset at the start
    tap_read_idcode_after_reset("start");
    traffic(70, 80, 85, 20);

    // BYPASS for its own code and for unused codes, and the BIST_CTRL capture
    tap_load_ir(IR_BYPASS);
    tap_scan_dr(8, 64'ha5, captured);
    tap_load_ir(4'b0011);
    tap_scan_dr(8, 64'h3c, captured);
    tap_load_ir(4'b0101);
    tap_scan_dr(4, 64'h9, captured);
    tap_load_ir(IR_BIST_CTRL);
    tap_scan_dr(1, 64'h0, captured);
    tap_chained_scans("after the reset at the start");

    // TAP reset during a run, with TCK stopped
    bist_set(1'b1);
    start_edge = bist_reference_edge;
    cycles(1500);
    if (bist_phase != BIST_RUNNING) begin
      fail("reset_tap: BIST did not start");
    end
    tap_stop_clock();
    #(13.7);
    tap_trst_n = 1'b0;
    transfers = decode_transfers;
    cycles(150);
    if (tap_tdo !== 1'b0) begin
      fail("tap_tdo not 0 during the TAP reset");
    end
    if (decode_transfers - transfers < 20) begin
      fail($sformatf("reset_tap: queue took %0d groups during the TAP reset with TCK stopped",
                     decode_transfers - transfers));
    end
    #(21.3);
    tap_trst_n = 1'b1;
    #(9.0);
    tap_read_idcode_after_reset("after tap_trst_n");
    tap_chained_scans("after tap_trst_n");

    // the aborted run never completes
    while (edge_count < start_edge + BIST_OPERATIONS + 600) begin
      @(posedge clk);
    end
    bist_expect_status(64'h0, "after the TAP reset");

    // Test-Logic-Reset by TMS during a run
    bist_set(1'b1);
    start_edge = bist_reference_edge;
    cycles(800);
    tap_reset_by_tms();
    expect_traffic(20, 200, "after Test-Logic-Reset");
    tap_scan_dr_paused(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset read %08h", captured[31:0]));
    end
    while (edge_count < start_edge + BIST_OPERATIONS + 600) begin
      @(posedge clk);
    end
    bist_expect_status(64'h0, "after Test-Logic-Reset");
  endtask

  task automatic test_mbist();
    longint start_edge;
    bit [63:0] status;

    head_percent = 20;
    fuse_percent = 50;

    // a run aborted by clearing bist_run never sets done
    traffic(80, 60, 85, 100);
    bist_set(1'b1);
    start_edge = bist_reference_edge;
    cycles(1000);
    bist_set(1'b0);
    expect_traffic(20, 300, "after the aborted run");
    while (edge_count < start_edge + BIST_OPERATIONS + 300) begin
      @(posedge clk);
    end
    bist_expect_status(64'h0, "after the aborted run");

    // groups held in the queue when the run starts
    traffic(90, 0, 85, 120);
    dec_percent = 60;
    ren_percent = 50;
    bist_set(1'b1);
    bist_expect_status(64'h0, "during the run");
    bist_wait_result(64'h1, "no fault");

    bist_set(1'b0);
    expect_traffic(20, 300, "after BIST");
    bist_expect_status(64'h1, "after bist_run cleared");
    traffic(80, 70, 85, 300);

    // a second run starts from cleared results
    traffic(80, 70, 85, 200);
    bist_set(1'b1);
    bist_expect_status(64'h0, "during the second run");
    bist_wait_result(64'h1, "second run");
    bist_set(1'b0);
    expect_traffic(20, 300, "after the second run");
    traffic(80, 70, 85, 300);
  endtask

  task automatic test_mbist_fault();
    bit [63:0] expected;
    int value;

    if ($value$plusargs("sram_stuck_bank=%d", value)) model.stuck_bank = value;
    if ($value$plusargs("sram_stuck_row=%d", value)) model.stuck_row = value;
    if ($value$plusargs("sram_stuck_bit=%d", value)) model.stuck_bit = value;
    if ($value$plusargs("sram_stuck_value=%d", value)) model.stuck_value = value[0];
    if ($value$plusargs("sram_bridge_bank=%d", value)) model.bridge_bank = value;
    if ($value$plusargs("sram_bridge_bit=%d", value)) model.bridge_bit = value;
    if ($value$plusargs("sram_bridge_row=%d", value)) model.bridge_row = value;
    if ($value$plusargs("sram_couple_bank=%d", value)) model.couple_bank = value;
    if ($value$plusargs("sram_couple_aggressor=%d", value)) model.couple_aggressor = value;
    if ($value$plusargs("sram_couple_victim=%d", value)) model.couple_victim = value;
    if ($value$plusargs("sram_couple_bit=%d", value)) model.couple_bit = value;
    expected = model.bist_expected_status();
    $display("mbist_fault: expected status %016h", expected);

    // planted faults corrupt stored rows, so traffic stays light enough to bypass the banks
    traffic(25, 100, 85, 200);
    bist_set(1'b1);
    bist_expect_status(64'h0, "during the run");
    bist_wait_result(expected, "planted faults");

    // Core reset alone with bist_run still set. The status is read within the time of a run, so a
    // restarted run would show as done cleared.
    core_reset_assert();
    cycles(30);
    core_reset_release();
    dec_percent = 25;
    cycles(20);
    bist_expect_status(expected, "after a core reset with bist_run set");
    cycles(BIST_OPERATIONS);
    bist_expect_status(expected, "a run later");
    bist_set(1'b0);
    expect_traffic(10, 400, "after BIST");

    // results survive a core reset alone
    core_reset_assert();
    cycles(30);
    core_reset_release();
    dec_percent = 25;
    cycles(20);
    bist_expect_status(expected, "after the core reset", 64'hffff_ffff_ffff_ffff);
    bist_expect_status(expected, "after shifting ones into the status register");
    traffic(25, 100, 85, 200);
  endtask

  // SCAN HOLD-OFF
  // The same traffic runs twice, each time from a full reset. The register-file model must see every
  // bank change rows in its write window the first time. The second time scan_en is high across its
  // hold window, and no row may change. In the netlist scan_en shifts every chain, so nothing is judged
  // from the rise of scan_en until the resets have cleared the state.
  //
  // With +hold_by=core_reset the core reset holds the banks off instead. dec_ready falls with rst_n,
  // so only the row taken at the last edge before the reset still reaches the write port, at the first
  // edge in reset. rst_n therefore falls just before the first edge of the hold window.

  localparam int SCAN_HOLD_LEAD_CYCLES = 100;
  localparam int UOPS_OUTSIDE_STORE = 88;      // input, staging, read, window, skid and output, pairs as two

  // The resets fall before scan_en does, so no enable decoded from shifted state reaches a macro.
  task automatic reset_all();
    bit shifting;
    shifting = scan_en;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    dec_on = 1'b0;
    model.core_reset(now_ps());
    if (shifting) begin
      cycles(4);
      #(clk_period_ns * 0.2);
      scan_en = 1'b0;
      cycles(4);
      judging = 1'b1;
    end

    @(posedge apb_pclk);
    model.ctrl_change(now_ps(), 2'b11);
    repeat (4) @(posedge apb_pclk);
    #(1.0);
    tap_trst_n = 1'b1;
    #(10.1);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.5);
    rst_n = 1'b1;
    cycles(6);
  endtask

  // A row is due at the first edge in reset only if a non-empty group was taken at the edge before
  // and the store holds rows, since a row into an empty store bypasses the banks. More micro-ops due
  // than fit outside the store show that it holds rows.
  task automatic core_reset_hold(int from_ns);
    longint transfers;
    int offered;
    bit taken;
    int due;
    real last_edge_ns;

    while ($realtime + 2.0 * clk_period_ns < real'(from_ns)) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.3);
    transfers = decode_transfers;
    offered = (dec_valid === 1'b1) ? valid_count(dec_side) : 0;

    // rst_n falls as in core_reset_assert
    @(posedge clk);
    last_edge_ns = $realtime;
    #(clk_period_ns * 0.37);
    taken = (decode_transfers == transfers + 1);
    due = model.pending.size();
    rst_n = 1'b0;
    model.core_reset(now_ps());

    @(posedge clk);
    $display("core reset hold: group of %0d micro-ops taken at %0.3f ns with %0d due, first edge in reset at %0.3f ns",
             offered, last_edge_ns, due, $realtime);
    if (last_edge_ns >= real'(from_ns) || $realtime < real'(from_ns)) begin
      fail($sformatf("bench: the first edge in reset at %0.3f ns is not the first edge of the hold window at %0d ns",
                     $realtime, from_ns));
    end
    if (!taken || offered == 0 || due <= UOPS_OUTSIDE_STORE) begin
      fail($sformatf("bench: no row due at the first edge in reset (group taken %0b with %0d micro-ops, %0d due)",
                     taken, offered, due));
    end
  endtask

  // Rename at half rate keeps the store filling, so a row is written in most cycles.
  task automatic scan_hold_traffic(int from_ns, int to_ns, bit hold);
    real start_ns;
    start_ns = real'(from_ns) - real'(SCAN_HOLD_LEAD_CYCLES) * clk_period_ns;
    if ($realtime > start_ns - clk_period_ns) begin
      fail($sformatf("bench: traffic for the window at %0d ns must start at %0.1f ns, the run is at %0.1f ns",
                     from_ns, start_ns, $realtime));
    end
    while ($realtime < start_ns) begin
      @(posedge clk);
    end

    #(clk_period_ns * 0.1);
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 64'h6a09_e667_f3bc_c908 ^ (64'h2545_f491_4f6c_dd1d * 64'(stream + 1));
    end
    generated_head_before = 1'b0;
    generated_class_before = '0;
    generated_destination_before = '0;
    dec_percent = 100;
    ren_percent = 50;
    slot_percent = 100;
    dec_on = 1'b1;

    if (hold && hold_by == "core_reset") begin
      core_reset_hold(from_ns);
    end else begin
      while ($realtime < real'(from_ns) - 3.0 * clk_period_ns) begin
        @(posedge clk);
      end
      if (hold) begin
        #(clk_period_ns * 0.2);
        judging = 1'b0;
        scan_en = 1'b1;
      end
    end
    while ($realtime < real'(to_ns) + 2.0 * clk_period_ns) begin
      @(posedge clk);
    end
  endtask

  task automatic test_scan_hold(int write_from_ns, int write_to_ns, int hold_from_ns, int hold_to_ns);
    bit [31:0] zeros [5] = '{0, 0, 0, 0, 0};
    bit [63:0] saved_state [4];
    bit saved_head;
    bit [2:0] saved_class;
    bit [5:0] saved_destination;

    if (write_to_ns - write_from_ns != hold_to_ns - hold_from_ns) begin
      fail("bench: the write and hold windows differ in length");
    end
    saved_state = random_state;
    saved_head = generated_head_before;
    saved_class = generated_class_before;
    saved_destination = generated_destination_before;

    // scan_en low: every bank takes writes
    scan_hold_traffic(write_from_ns, write_to_ns, 1'b0);
    drain("scan hold-off control");
    reset_all();

    // scan_en or the core reset high across the hold window
    scan_hold_traffic(hold_from_ns, hold_to_ns, 1'b1);
    reset_all();

    // the resets clear what the hold left
    apb_expect(ADDRESS_CTRL, 32'h3);
    apb_expect(ADDRESS_SNAPSHOT, 32'h0);
    expect_holding(zeros, "after the scan hold-off window");
    traffic(70, 60, 85, 200);
    drain("after the scan hold-off window");

    // the named test sees its own random streams
    random_state = saved_state;
    generated_head_before = saved_head;
    generated_class_before = saved_class;
    generated_destination_before = saved_destination;
    dec_percent = 100;
    ren_percent = 100;
    slot_percent = 100;
  endtask

  // WATCHDOG

  initial begin
    #(200000.0);
    fail("watchdog: run did not finish in 200 us");
    stop_run();
  end

  // MAIN SEQUENCE

  initial begin
    bit [63:0] mix;
    real value;
    int window_ns [4];
    int windows_given;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    void'($value$plusargs("sram_known_from_ns=%d", known_from_ns));
    void'($value$plusargs("sram_known_to_ns=%d", known_to_ns));
    void'($value$plusargs("hold_by=%s", hold_by));

    mix = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) begin
      mix = (mix ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    end
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = mix ^ (64'h2545_f491_4f6c_dd1d * 64'(stream + 1));
      if (random_state[stream] == 0) begin
        random_state[stream] = 64'h1;
      end
    end
    model = new(longint'(clk_period_ns * 1000.0));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    // Each reset falls after time 0, so registers cleared asynchronously see an edge even with TCK stopped.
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
    cycles(6);

    // scan hold-off ahead of the named test when the register-file model has its windows
    windows_given = 0;
    windows_given += $value$plusargs("sram_write_from_ns=%d", window_ns[0]);
    windows_given += $value$plusargs("sram_write_to_ns=%d", window_ns[1]);
    windows_given += $value$plusargs("sram_hold_from_ns=%d", window_ns[2]);
    windows_given += $value$plusargs("sram_hold_to_ns=%d", window_ns[3]);
    if (hold_by != "scan_en" && hold_by != "core_reset") begin
      fail($sformatf("bench: +hold_by=%s is neither scan_en nor core_reset", hold_by));
    end
    if (windows_given == 4) begin
      test_scan_hold(window_ns[0], window_ns[1], window_ns[2], window_ns[3]);
    end else if (windows_given != 0) begin
      fail("bench: the scan hold-off needs both windows of the register-file model");
    end else if ($test$plusargs("hold_by=")) begin
      fail("bench: +hold_by needs both windows of the register-file model");
    end

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "random":       test_random();
      "fusion":       test_fusion();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_tap":    test_reset_tap();
      "apb":          test_apb();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    cycles(20);
    if (ren_valid !== 1'b0) begin
      fail("ren_valid high with the queue drained");
    end
    $display("summary: %0d groups, %0d rename slots, %0d pairs fused (%0d across groups), %0d left unfused by choice",
             model.group_count, model.slots_checked, model.fused_kind[0] + model.fused_kind[1],
             model.fused_across_groups, model.unfused_by_choice);
    stop_run();
  end

endmodule
