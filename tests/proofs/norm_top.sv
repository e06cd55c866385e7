// Normalizer proof top

module proof_top (
  input        rst_n_in,
  input        test_mode_in,
  input        handover_valid_in,
  input  [4:0] handover_pair_in,
  input  [5:0] handover_column_in,
  input        handover_invalid_in,
  input [63:0] handover_data_in,
  input  [7:0] conf_min_in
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
  reg        handover_valid = 0;
  reg        handover_invalid = 0;
  reg  [4:0] handover_pair;
  reg  [5:0] handover_column;
  reg [63:0] handover_data;
  reg  [7:0] conf_min;

  always @(posedge clk) begin
    rst_n            <= (age >= 4'd2) ? rst_n_in : 1'b0;
    test_mode        <= test_mode_in;
    handover_valid   <= handover_valid_in;
    handover_pair    <= handover_pair_in;
    handover_column  <= handover_column_in;
    handover_invalid <= handover_invalid_in;
    handover_data    <= handover_data_in;
    conf_min         <= conf_min_in;
  end

  wire        meas_valid;
  wire  [1:0] meas_band;
  wire  [5:0] meas_column;
  wire  [6:0] meas_x;
  wire  [6:0] meas_y;
  wire [14:0] meas_weight;

  bcr_norm dut (
    .clk              (clk),
    .rst_n            (rst_n),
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

endmodule
