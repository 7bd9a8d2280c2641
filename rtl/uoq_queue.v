// Queue datapath from the decode port through the row store and fusion window to rename.
module uoq_queue #(
  parameter WINDOW_DEPTH = 16
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         queue_clear,
  input  wire         scan_en,
  input  wire         fuse_compare_enable,
  input  wire         fuse_address_enable,
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [511:0] dec_uop,
  input  wire [63:0]  dec_side,
  output wire         ren_valid,
  input  wire         ren_ready,
  output wire [767:0] ren_uop,
  output wire [63:0]  ren_side,
  output wire         row_write_enable,
  output wire [5:0]   row_write_address,
  output wire [575:0] row_write_data,
  output wire         row_read_enable,
  output wire [5:0]   row_read_address,
  input  wire [575:0] row_read_data,
  output wire [3:0]   event_uops_in,
  output wire [3:0]   event_rename_slots,
  output wire [3:0]   event_fused_compare,
  output wire [3:0]   event_fused_address,
  output wire         event_stall
);

  // A BIST clear discards the queue exactly as a core reset does.
  wire clear = core_reset | queue_clear;

  wire         row_valid;
  wire [575:0] row_data;
  wire         bypass;
  wire         read_in_flight;
  wire         ready_state;
  wire         keeps_two;
  wire         keeps_none;
  wire         append;
  wire         send;
  wire         accept;

  wire         stage_valid;
  wire         stage_boundary;
  wire [7:0]   stage_slots;
  wire [567:0] stage_payload;
  wire [7:0]   stage_tail_free;
  wire [7:0]   stage_tail_paired;

  wire [15:0]   slot_tail;
  wire [15:0]   slot_eligible;
  wire [1135:0] slot_payload;

  wire [767:0] group_uop;
  wire [63:0]  group_side;

  assign dec_ready = ready_state & ~clear;

  // DECODE INPUT
  uoq_decode_input u_decode_input (
    .clk           (clk),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_uop       (dec_uop),
    .dec_side      (dec_side),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .event_uops_in (event_uops_in)
  );

  // ROW STORE
  uoq_row_fifo u_row_fifo (
    .clk               (clk),
    .clear             (clear),
    .row_valid         (row_valid),
    .stage_keeps_two   (keeps_two),
    .stage_keeps_none  (keeps_none),
    .bypass            (bypass),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_read_enable   (row_read_enable),
    .row_read_address  (row_read_address),
    .read_in_flight    (read_in_flight),
    .ready_state       (ready_state)
  );

  assign row_write_data = row_data;

  // STAGING
  uoq_staging u_staging (
    .clk                 (clk),
    .clear               (clear),
    .scan_en             (scan_en),
    .fuse_compare_enable (fuse_compare_enable),
    .fuse_address_enable (fuse_address_enable),
    .bypass              (bypass),
    .bypass_row          (row_data),
    .read_in_flight      (read_in_flight),
    .read_row            (row_read_data),
    .append              (append),
    .stage_valid         (stage_valid),
    .stage_boundary      (stage_boundary),
    .stage_slots         (stage_slots),
    .stage_payload       (stage_payload),
    .stage_tail_free     (stage_tail_free),
    .stage_tail_paired   (stage_tail_paired),
    .keeps_two           (keeps_two),
    .keeps_none          (keeps_none)
  );

  // FUSION WINDOW
  uoq_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk               (clk),
    .clear             (clear),
    .scan_en           (scan_en),
    .accept            (accept),
    .stage_valid       (stage_valid),
    .stage_boundary    (stage_boundary),
    .stage_slots       (stage_slots),
    .stage_payload     (stage_payload),
    .stage_tail_free   (stage_tail_free),
    .stage_tail_paired (stage_tail_paired),
    .append            (append),
    .send              (send),
    .slot_tail         (slot_tail),
    .slot_eligible     (slot_eligible),
    .slot_payload      (slot_payload)
  );

  // MERGE AND CROSSBAR
  uoq_compactor u_compactor (
    .slot_tail     (slot_tail),
    .slot_eligible (slot_eligible),
    .slot_payload  (slot_payload),
    .group_uop     (group_uop),
    .group_side    (group_side)
  );

  // RENAME OUTPUT
  uoq_rename_output u_rename_output (
    .clk                 (clk),
    .clear               (clear),
    .scan_en             (scan_en),
    .send                (send),
    .group_uop           (group_uop),
    .group_side          (group_side),
    .accept              (accept),
    .ren_valid           (ren_valid),
    .ren_ready           (ren_ready),
    .ren_uop             (ren_uop),
    .ren_side            (ren_side),
    .event_rename_slots  (event_rename_slots),
    .event_fused_compare (event_fused_compare),
    .event_fused_address (event_fused_address),
    .event_stall         (event_stall)
  );

endmodule
