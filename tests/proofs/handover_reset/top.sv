// Accumulator proof top

module proof_top (
  input        rst_n_in,
  input        sum_valid_in,
  input  [4:0] sum_pair_in,
  input  [5:0] sum_column_in,
  input        sum_first_line_in,
  input        sum_first_row_in,
  input [51:0] sum_data_in
);

  // Toggle clk on every solver step
  reg clk = 0;

  always @($global_clock) clk <= !clk;

  // Register the free inputs
  // Inputs change only after a rising clk edge. rst_n stays free in every step, because the pin is asynchronous.
  reg        sum_valid;
  reg        sum_first_line;
  reg        sum_first_row;
  reg  [4:0] sum_pair;
  reg  [5:0] sum_column;
  reg [51:0] sum_data;

  always @(posedge clk) begin
    sum_valid      <= sum_valid_in;
    sum_pair       <= sum_pair_in;
    sum_column     <= sum_column_in;
    sum_first_line <= sum_first_line_in;
    sum_first_row  <= sum_first_row_in;
    sum_data       <= sum_data_in;
  end

  // Hold mode func
  wire test_mode = 1'b0;

  // Release the core reset as bcr does
  // In mode func it is asserted as soon as rst_n falls and released at the second rising clk edge after rst_n rises.
  wire core_rst_n;

  bcr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  wire        sum_ready;
  wire        handover_valid;
  wire  [4:0] handover_pair;
  wire  [5:0] handover_column;
  wire        handover_invalid;
  wire [63:0] handover_data;

  bcr_accum dut (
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

endmodule
