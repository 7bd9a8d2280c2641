// APB register slave for the fusion controls and the counter snapshot.
module uoq_apb_regs (
  input  wire         apb_pclk,
  input  wire         apb_reset,             // synchronized, active high
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output wire         apb_pready,
  output reg          apb_pslverr,
  output reg  [1:0]   fusion_enable,         // CTRL bits 1:0
  output reg          snapshot_request,      // toggle to clk
  input  wire         snapshot_acknowledge,  // toggle from clk
  input  wire [159:0] held_counts            // clk domain, read only while not busy
);

  // ADDRESS DECODE
  wire [9:0] word_index = apb_paddr[11:2];
  wire       aligned    = (apb_paddr[1:0] == 2'b00);

  wire select_ctrl     = aligned & (word_index == 10'd0);
  wire select_snapshot = aligned & (word_index == 10'd1);
  wire select_counter  = aligned & (word_index >= 10'd4) & (word_index <= 10'd8);
  wire mapped          = select_ctrl | select_snapshot | select_counter;

  wire setup_phase  = apb_psel & ~apb_penable;
  wire access_phase = apb_psel & apb_penable;
  wire write_access = access_phase & apb_pwrite;

  // SNAPSHOT BUSY
  wire acknowledge_synced;

  uoq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_synced)
  );

  wire busy = snapshot_request ^ acknowledge_synced;

  // CONTROL REGISTERS
  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      fusion_enable    <= 2'b11;
      snapshot_request <= 1'b0;
    end else if (write_access) begin
      if (select_ctrl)
        fusion_enable <= apb_pwdata[1:0];
      if (select_snapshot & apb_pwdata[0] & ~busy)
        snapshot_request <= ~snapshot_request;
    end
  end

  // READ DATA
  // Held counts come from clk flops and are used only while no snapshot is in
  // flight, when the handshake guarantees they are stable.
  reg [31:0] counter_value;

  always @(*) begin
    case (word_index[3:0])
      4'd4:    counter_value = held_counts[31:0];
      4'd5:    counter_value = held_counts[63:32];
      4'd6:    counter_value = held_counts[95:64];
      4'd7:    counter_value = held_counts[127:96];
      default: counter_value = held_counts[159:128];
    endcase
  end

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (select_ctrl)
      read_value = {30'd0, fusion_enable};
    if (select_snapshot)
      read_value = {31'd0, busy};
    if (select_counter & ~busy)
      read_value = counter_value;
  end

  // Read data and the error flag are loaded at the end of the setup phase,
  // kept through every access cycle in which apb_pready is low, and zero in
  // every other cycle. They have no reset because a setup phase in the last
  // cycle of an APB reset must still return the reset values in the first
  // ready cycle.
  wire wait_state = access_phase & ~apb_pready;

  always @(posedge apb_pclk) begin
    if (~wait_state) begin
      apb_prdata  <= (setup_phase & ~apb_pwrite) ? read_value : 32'd0;
      apb_pslverr <= setup_phase & ~mapped;
    end
  end

  assign apb_pready = ~apb_reset;

endmodule
