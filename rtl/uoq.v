// Micro-op queue with macro-op fusion, top level.
module uoq #(
  parameter WINDOW_DEPTH = 24
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [511:0] dec_uop,
  input  wire [63:0]  dec_side,
  output wire         ren_valid,
  input  wire         ren_ready,
  output wire [767:0] ren_uop,
  output wire [63:0]  ren_side,
  input  wire [599:0] fill_in,
  output wire [599:0] fill_out,
  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         tap_tck,
  input  wire         tap_trst_n,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  // RESETS
  // In scan mode every reset synchronizer passes its raw port through, so the
  // tester controls the resets directly.
  wire core_reset;
  wire apb_reset;
  wire apb_reset_clk;
  wire tap_reset_clk;

  uoq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  uoq_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .reset_n_in (apb_presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset)
  );

  uoq_reset_sync u_apb_reset_clk_sync (
    .clk        (clk),
    .reset_n_in (apb_presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset_clk)
  );

  uoq_reset_sync u_tap_reset_clk_sync (
    .clk        (clk),
    .reset_n_in (tap_trst_n),
    .scan_mode  (scan_mode),
    .reset      (tap_reset_clk)
  );

  // APB REGISTERS
  wire [1:0]   ctrl_fusion_enable;
  wire         snapshot_request;
  wire         snapshot_acknowledge;
  wire [159:0] held_counts;

  uoq_apb_regs u_apb (
    .apb_pclk             (apb_pclk),
    .apb_reset            (apb_reset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .fusion_enable        (ctrl_fusion_enable),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_counts          (held_counts)
  );

  // The fusion enables have no reset here. CTRL returns to its reset value
  // in apb_pclk and reaches clk through these stages, so an APB reset never
  // changes them between two clk edges.
  wire [1:0] fusion_enable;

  uoq_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_fusion_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ctrl_fusion_enable),
    .data_out (fusion_enable)
  );

  // QUEUE
  wire         queue_clear;
  wire         row_write_enable;
  wire [5:0]   row_write_address;
  wire [575:0] row_write_data;
  wire         row_read_enable;
  wire [5:0]   row_read_address;
  wire [575:0] row_read_data;
  wire [3:0]   event_uops_in;
  wire [3:0]   event_rename_slots;
  wire [3:0]   event_fused_compare;
  wire [3:0]   event_fused_address;
  wire         event_stall;

  uoq_queue #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_queue (
    .clk                 (clk),
    .core_reset          (core_reset),
    .queue_clear         (queue_clear),
    .scan_en             (scan_en),
    .fuse_compare_enable (fusion_enable[0]),
    .fuse_address_enable (fusion_enable[1]),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_uop             (dec_uop),
    .dec_side            (dec_side),
    .ren_valid           (ren_valid),
    .ren_ready           (ren_ready),
    .ren_uop             (ren_uop),
    .ren_side            (ren_side),
    .row_write_enable    (row_write_enable),
    .row_write_address   (row_write_address),
    .row_write_data      (row_write_data),
    .row_read_enable     (row_read_enable),
    .row_read_address    (row_read_address),
    .row_read_data       (row_read_data),
    .event_uops_in       (event_uops_in),
    .event_rename_slots  (event_rename_slots),
    .event_fused_compare (event_fused_compare),
    .event_fused_address (event_fused_address),
    .event_stall         (event_stall)
  );

  // COUNTERS
  uoq_counters u_counters (
    .clk                  (clk),
    .core_reset           (core_reset),
    .apb_reset            (apb_reset_clk),
    .scan_en              (scan_en),
    .event_uops_in        (event_uops_in),
    .event_rename_slots   (event_rename_slots),
    .event_fused_compare  (event_fused_compare),
    .event_fused_address  (event_fused_address),
    .event_stall          (event_stall),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_counts          (held_counts)
  );

  // TAP AND MEMORY BIST
  wire         bist_run;
  wire         bist_done;
  wire [8:0]   bist_fail;
  wire [53:0]  bist_fail_row;
  wire         bist_write_enable;
  wire         bist_read_enable;
  wire [5:0]   bist_address;
  wire [63:0]  bist_write_data;
  wire         bist_compare;
  wire [63:0]  bist_expected_data;
  wire [8:0]   bist_mismatch;

  uoq_tap u_tap (
    .tck           (tap_tck),
    .trst_n        (tap_trst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_row (bist_fail_row)
  );

  uoq_mbist u_mbist (
    .clk                (clk),
    .core_reset         (core_reset),
    .tap_reset          (tap_reset_clk),
    .scan_en            (scan_en),
    .bist_run           (bist_run),
    .bist_mode          (queue_clear),
    .bank_write_enable  (bist_write_enable),
    .bank_read_enable   (bist_read_enable),
    .bank_address       (bist_address),
    .bank_write_data    (bist_write_data),
    .bank_compare       (bist_compare),
    .bank_expected_data (bist_expected_data),
    .bank_mismatch      (bist_mismatch),
    .done               (bist_done),
    .fail               (bist_fail),
    .fail_row           (bist_fail_row)
  );

  // BANKS
  uoq_bank u_bank0 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[63:0]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[63:0]),
    .bist_mismatch      (bist_mismatch[0])
  );

  uoq_bank u_bank1 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[127:64]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[127:64]),
    .bist_mismatch      (bist_mismatch[1])
  );

  uoq_bank u_bank2 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[191:128]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[191:128]),
    .bist_mismatch      (bist_mismatch[2])
  );

  uoq_bank u_bank3 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[255:192]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[255:192]),
    .bist_mismatch      (bist_mismatch[3])
  );

  uoq_bank u_bank4 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[319:256]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[319:256]),
    .bist_mismatch      (bist_mismatch[4])
  );

  uoq_bank u_bank5 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[383:320]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[383:320]),
    .bist_mismatch      (bist_mismatch[5])
  );

  uoq_bank u_bank6 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[447:384]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[447:384]),
    .bist_mismatch      (bist_mismatch[6])
  );

  uoq_bank u_bank7 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[511:448]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[511:448]),
    .bist_mismatch      (bist_mismatch[7])
  );

  uoq_bank u_bank8 (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .bist_mode          (queue_clear),
    .write_enable       (row_write_enable),
    .write_address      (row_write_address),
    .write_data         (row_write_data[575:512]),
    .read_enable        (row_read_enable),
    .read_address       (row_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_compare       (bist_compare),
    .bist_expected_data (bist_expected_data),
    .read_data          (row_read_data[575:512]),
    .bist_mismatch      (bist_mismatch[8])
  );

  // FILL BUS
  uoq_fill_pipe u_fill (
    .clk      (clk),
    .fill_in  (fill_in),
    .fill_out (fill_out)
  );

  // SCAN
  // Chains are stitched in the layout, which replaces this tie.
  assign scan_out = 24'd0;

endmodule
