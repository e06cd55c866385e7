// Fairview-BCR top

module bcr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [1:0]  pix_band,
  input  logic [11:0] pix_data,

  output logic        out_valid,
  output logic        out_sol,
  output logic [47:0] out_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // The flow stitches the chains and drives scan_out, so the RTL leaves scan_en and scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_rst_pclk_n;
  logic         apb_rst_clk_n;

  logic [3:0]   wr_req;
  logic [7:0]   wr_macro;
  logic [39:0]  wr_addr;
  logic [239:0] wr_data;
  logic [3:0]   wr_grant;
  logic [11:0]  rd_req;
  logic [11:0]  rd_use;
  logic [119:0] rd_addr;
  logic [3:0]   rd_grant;
  logic [719:0] rd_data;

  logic         line_start;
  logic [15:0]  line_number;
  logic         locked;
  logic [7:0]   band_errors;
  logic [7:0]   sol_errors;
  logic         status_send;
  logic [15:0]  line_count;

  logic         shift_req;
  logic [1:0]   shift_band;
  logic [5:0]   shift_column;
  logic         shift_valid;
  logic [6:0]   shift_dx;
  logic [6:0]   shift_dy;
  logic         row_start;

  logic         seg_valid;
  logic [3:0]   seg_beat;
  logic [5:0]   seg_column;
  logic [3:0]   seg_line;
  logic         seg_first_row;
  logic [7:0]   seg_ref;
  logic [215:0] seg_pixel;
  logic         seg_ready;

  logic [3:0]   outq_count;
  logic         beat_valid;
  logic         beat_sol;
  logic [47:0]  beat_data;

  logic         sum_valid;
  logic         sum_ready;
  logic [4:0]   sum_pair;
  logic [5:0]   sum_column;
  logic         sum_first_line;
  logic         sum_first_row;
  logic [51:0]  sum_data;

  logic         handover_valid;
  logic [4:0]   handover_pair;
  logic [5:0]   handover_column;
  logic         handover_invalid;
  logic [63:0]  handover_data;

  logic         meas_valid;
  logic [1:0]   meas_band;
  logic [5:0]   meas_column;
  logic [6:0]   meas_x;
  logic [6:0]   meas_y;
  logic [14:0]  meas_weight;

  logic [7:0]   decay;
  logic [7:0]   conf_min;

  assign scan_out = 8'h00;

  // Synchronize the resets
  bcr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  bcr_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // Release each reset on the other clock too, for the handshake it owns
  bcr_reset_sync u_core_reset_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_pclk_n)
  );

  bcr_reset_sync u_apb_reset_clk (
    .clk        (clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_clk_n)
  );

  // Take pixels and pack ring words
  bcr_ingest u_ingest (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .pix_valid   (pix_valid),
    .pix_sol     (pix_sol),
    .pix_band    (pix_band),
    .pix_data    (pix_data),
    .wr_req      (wr_req),
    .wr_macro    (wr_macro),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_grant    (wr_grant),
    .line_start  (line_start),
    .line_number (line_number),
    .locked      (locked),
    .band_errors (band_errors),
    .sol_errors  (sol_errors)
  );

  // Grant ring writes and reads
  bcr_ring_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .outq_count (outq_count),
    .wr_req     (wr_req),
    .wr_macro   (wr_macro),
    .rd_req     (rd_req),
    .wr_grant   (wr_grant),
    .rd_grant   (rd_grant)
  );

  // Hold the band rings
  bcr_ring #(
    .MACROS (2)
  ) u_ring_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_req    (wr_req[0]),
    .wr_grant  (wr_grant[0]),
    .wr_macro  (wr_macro[1:0]),
    .wr_addr   (wr_addr[9:0]),
    .wr_data   (wr_data[59:0]),
    .rd_use    (rd_use[2:0]),
    .rd_grant  (rd_grant[0]),
    .rd_addr   (rd_addr[29:0]),
    .rd_data   (rd_data[179:0])
  );

  bcr_ring #(
    .MACROS (3)
  ) u_ring_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_req    (wr_req[1]),
    .wr_grant  (wr_grant[1]),
    .wr_macro  (wr_macro[3:2]),
    .wr_addr   (wr_addr[19:10]),
    .wr_data   (wr_data[119:60]),
    .rd_use    (rd_use[5:3]),
    .rd_grant  (rd_grant[1]),
    .rd_addr   (rd_addr[59:30]),
    .rd_data   (rd_data[359:180])
  );

  bcr_ring #(
    .MACROS (3)
  ) u_ring_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_req    (wr_req[2]),
    .wr_grant  (wr_grant[2]),
    .wr_macro  (wr_macro[5:4]),
    .wr_addr   (wr_addr[29:20]),
    .wr_data   (wr_data[179:120]),
    .rd_use    (rd_use[8:6]),
    .rd_grant  (rd_grant[2]),
    .rd_addr   (rd_addr[89:60]),
    .rd_data   (rd_data[539:360])
  );

  bcr_ring #(
    .MACROS (3)
  ) u_ring_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_req    (wr_req[3]),
    .wr_grant  (wr_grant[3]),
    .wr_macro  (wr_macro[7:6]),
    .wr_addr   (wr_addr[39:30]),
    .wr_data   (wr_data[239:180]),
    .rd_use    (rd_use[11:9]),
    .rd_grant  (rd_grant[3]),
    .rd_addr   (rd_addr[119:90]),
    .rd_data   (rd_data[719:540])
  );

  // Resample the bands
  bcr_warp u_warp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .line_start    (line_start),
    .line_number   (line_number),
    .rd_req        (rd_req),
    .rd_use        (rd_use),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .shift_req     (shift_req),
    .shift_band    (shift_band),
    .shift_column  (shift_column),
    .shift_valid   (shift_valid),
    .shift_dx      (shift_dx),
    .shift_dy      (shift_dy),
    .row_start     (row_start),
    .seg_valid     (seg_valid),
    .seg_beat      (seg_beat),
    .seg_column    (seg_column),
    .seg_line      (seg_line),
    .seg_first_row (seg_first_row),
    .seg_ref       (seg_ref),
    .seg_pixel     (seg_pixel),
    .seg_ready     (seg_ready),
    .outq_count    (outq_count),
    .beat_valid    (beat_valid),
    .beat_sol      (beat_sol),
    .beat_data     (beat_data),
    .status_send   (status_send),
    .line_count    (line_count)
  );

  // Pace the output beats
  bcr_outq #(
    .LANES (LANES)
  ) u_outq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .line_start  (line_start),
    .line_number (line_number),
    .beat_valid  (beat_valid),
    .beat_sol    (beat_sol),
    .beat_data   (beat_data),
    .outq_count  (outq_count),
    .out_valid   (out_valid),
    .out_sol     (out_sol),
    .out_data    (out_data)
  );

  // Correlate the segments
  bcr_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_beat       (seg_beat),
    .seg_column     (seg_column),
    .seg_line       (seg_line),
    .seg_first_row  (seg_first_row),
    .seg_ref        (seg_ref),
    .seg_pixel      (seg_pixel),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .sum_pair       (sum_pair),
    .sum_column     (sum_column),
    .sum_first_line (sum_first_line),
    .sum_first_row  (sum_first_row),
    .sum_data       (sum_data)
  );

  // Accumulate the tile sums
  bcr_accum u_accum (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .sum_pair         (sum_pair),
    .sum_column       (sum_column),
    .sum_first_line   (sum_first_line),
    .sum_first_row    (sum_first_row),
    .sum_data         (sum_data),
    .handover_valid   (handover_valid),
    .handover_pair    (handover_pair),
    .handover_column  (handover_column),
    .handover_invalid (handover_invalid),
    .handover_data    (handover_data)
  );

  // Score the offsets
  bcr_norm u_norm (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .handover_valid   (handover_valid),
    .handover_pair    (handover_pair),
    .handover_column  (handover_column),
    .handover_invalid (handover_invalid),
    .handover_data    (handover_data),
    .conf_min         (conf_min),
    .meas_valid       (meas_valid),
    .meas_band        (meas_band),
    .meas_column      (meas_column),
    .meas_x           (meas_x),
    .meas_y           (meas_y),
    .meas_weight      (meas_weight)
  );

  // Smooth the shifts
  bcr_fit u_fit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .meas_valid   (meas_valid),
    .meas_band    (meas_band),
    .meas_column  (meas_column),
    .meas_x       (meas_x),
    .meas_y       (meas_y),
    .meas_weight  (meas_weight),
    .decay        (decay),
    .shift_req    (shift_req),
    .shift_band   (shift_band),
    .shift_column (shift_column),
    .shift_valid  (shift_valid),
    .shift_dx     (shift_dx),
    .shift_dy     (shift_dy),
    .row_start    (row_start)
  );

  // Hold the registers and cross the clocks
  bcr_apb u_apb (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .core_rst_pclk_n    (core_rst_pclk_n),
    .apb_rst_clk_n      (apb_rst_clk_n),
    .test_mode          (test_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .decay              (decay),
    .conf_min           (conf_min),
    .status_send        (status_send),
    .status_line_count  (line_count),
    .status_locked      (locked),
    .status_band_errors (band_errors),
    .status_sol_errors  (sol_errors)
  );

endmodule
