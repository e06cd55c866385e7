// Fit proof top

module proof_top (
  input        rst_n_in,
  input        test_mode_in,
  input        meas_valid_in,
  input  [1:0] meas_band_in,
  input  [5:0] meas_column_in,
  input  [6:0] meas_x_in,
  input  [6:0] meas_y_in,
  input [14:0] meas_weight_in,
  input  [7:0] decay_in,
  input        shift_req_in,
  input  [1:0] shift_band_in,
  input  [5:0] shift_column_in,
  input        row_start_in
);

  // Toggle clk on every solver step
  reg clk = 0;

  always @($global_clock) clk <= !clk;

  // Count the first cycles
  reg [3:0] age = 0;

  always @(posedge clk) if (age != 4'd15) age <= age + 1;

  // Register the free inputs
  // Inputs change only after a rising clk edge, and reset is held for the first two cycles.
  reg        rst_n = 0;
  reg        test_mode = 0;
  reg        meas_valid = 0;
  reg        shift_req = 0;
  reg        row_start = 0;
  reg  [1:0] meas_band;
  reg  [1:0] shift_band;
  reg  [5:0] meas_column;
  reg  [5:0] shift_column;
  reg  [6:0] meas_x;
  reg  [6:0] meas_y;
  reg [14:0] meas_weight;
  reg  [7:0] decay;

  always @(posedge clk) begin
    rst_n        <= (age >= 4'd2) ? rst_n_in : 1'b0;
    test_mode    <= test_mode_in;
    meas_valid   <= meas_valid_in;
    meas_band    <= meas_band_in;
    meas_column  <= meas_column_in;
    meas_x       <= meas_x_in;
    meas_y       <= meas_y_in;
    meas_weight  <= meas_weight_in;
    decay        <= decay_in;
    shift_req    <= shift_req_in;
    shift_band   <= shift_band_in;
    shift_column <= shift_column_in;
    row_start    <= row_start_in;
  end

  // Measure bands 1 to 3 only, as the normalizer does
  always @* assume (meas_band_in != 2'd0);

  wire       shift_valid;
  wire [6:0] shift_dx;
  wire [6:0] shift_dy;

  bcr_fit dut (
    .clk          (clk),
    .rst_n        (rst_n),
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

endmodule
