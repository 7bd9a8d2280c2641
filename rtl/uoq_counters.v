// Event counters and the clk side of the counter snapshot handshake.
module uoq_counters (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         apb_reset,             // APB reset synchronized into clk
  input  wire         scan_en,
  input  wire [3:0]   event_uops_in,
  input  wire [3:0]   event_rename_slots,
  input  wire [3:0]   event_fused_compare,
  input  wire [3:0]   event_fused_address,
  input  wire         event_stall,
  input  wire         snapshot_request,      // toggle from apb_pclk
  output reg          snapshot_acknowledge,  // toggle back to apb_pclk
  output reg  [159:0] held_counts
);

  // EVENT REGISTERS
  // The events come from the port handshakes, which arrive late in the
  // cycle, so they are registered before the 32-bit adders.
  reg [3:0] uops_in_event;
  reg [3:0] rename_slots_event;
  reg [3:0] fused_compare_event;
  reg [3:0] fused_address_event;
  reg       stall_event;

  always @(posedge clk) begin
    if (core_reset) begin
      uops_in_event       <= 4'd0;
      rename_slots_event  <= 4'd0;
      fused_compare_event <= 4'd0;
      fused_address_event <= 4'd0;
      stall_event         <= 1'b0;
    end else begin
      uops_in_event       <= event_uops_in;
      rename_slots_event  <= event_rename_slots;
      fused_compare_event <= event_fused_compare;
      fused_address_event <= event_fused_address;
      stall_event         <= event_stall;
    end
  end

  // EVENT COUNTERS
  reg [31:0] uops_in_count;
  reg [31:0] rename_slots_count;
  reg [31:0] fused_compare_count;
  reg [31:0] fused_address_count;
  reg [31:0] stall_count;

  always @(posedge clk) begin
    if (core_reset) begin
      uops_in_count       <= 32'd0;
      rename_slots_count  <= 32'd0;
      fused_compare_count <= 32'd0;
      fused_address_count <= 32'd0;
      stall_count         <= 32'd0;
    end else begin
      uops_in_count       <= uops_in_count + {28'd0, uops_in_event};
      rename_slots_count  <= rename_slots_count + {28'd0, rename_slots_event};
      fused_compare_count <= fused_compare_count + {28'd0, fused_compare_event};
      fused_address_count <= fused_address_count + {28'd0, fused_address_event};
      stall_count         <= stall_count + {31'd0, stall_event};
    end
  end

  // SNAPSHOT HANDSHAKE
  wire request_synced;

  uoq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (apb_reset),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  wire load = request_synced ^ snapshot_acknowledge;

  always @(posedge clk) begin
    if (apb_reset)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= request_synced;
  end

  // HOLDING REGISTERS
  wire held_clock;

  uoq_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always @(posedge held_clock) begin
    if (apb_reset)
      held_counts <= 160'd0;
    else
      held_counts <= {stall_count, fused_address_count, fused_compare_count, rename_slots_count, uops_in_count};
  end

endmodule
