// IEEE 1149.1 test access port with the memory BIST data registers.
module uoq_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,
  output reg         bist_run,
  input  wire        bist_done,        // clk domain level
  input  wire [8:0]  bist_fail,        // clk domain, valid while done is high
  input  wire [53:0] bist_fail_row     // clk domain, valid while done is high
);

  // CONTROLLER STATES
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] UPDATE_IR        = 4'hD;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;

  // INSTRUCTIONS
  localparam [3:0] IDCODE      = 4'b0001;
  localparam [3:0] BIST_CTRL   = 4'b1000;
  localparam [3:0] BIST_STATUS = 4'b1001;

  localparam [31:0] IDCODE_VALUE = 32'h10051001;

  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0101;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  wire select_idcode = (instruction == IDCODE);
  wire select_ctrl   = (instruction == BIST_CTRL);
  wire select_status = (instruction == BIST_STATUS);
  wire select_short  = ~select_idcode & ~select_status;

  // STATUS CAPTURE
  // Done is synchronized here and the fail bits and rows are taken only while
  // it is high; they stay constant until a new run clears done.
  wire done_synced;

  uoq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_done_sync (
    .clk      (tck),
    .reset    (~trst_n),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  wire [63:0] status_word = {bist_fail_row, bist_fail, 1'b1} & {64{done_synced}};

  // DATA REGISTER
  // One shift register serves every data register; tdi enters at the top bit
  // of the selected register's length.
  reg [63:0] dr_shift;

  reg [63:0] capture_word;

  always @(*) begin
    if (select_status)
      capture_word = status_word;
    else if (select_idcode)
      capture_word = {32'd0, IDCODE_VALUE};
    else if (select_ctrl)
      capture_word = {63'd0, bist_run};
    else
      capture_word = 64'd0;
  end

  wire [63:0] shift_word = {tdi,
                            dr_shift[63:33],
                            select_idcode ? tdi : dr_shift[32],
                            dr_shift[31:2],
                            select_short ? tdi : dr_shift[1]};

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 64'd0;
    else if (state == CAPTURE_DR)
      dr_shift <= capture_word;
    else if (state == SHIFT_DR)
      dr_shift <= shift_word;
  end

  // BIST REQUEST
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_run <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_run <= 1'b0;
    else if (state == UPDATE_DR && select_ctrl)
      bist_run <= dr_shift[0];
  end

  // TEST DATA OUT
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
