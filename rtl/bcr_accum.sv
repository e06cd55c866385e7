// Accumulator banks

module bcr_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Segment sums from the lanes in hand-over order, with sum_data {Srb 20, Sb 12, Sbb 20}
  // for pairs 0 to 26 and {Srr 20, Sr 12, 20'b0} for the reference word (pair 27)
  // sum_ready depends on sum_pair, because bank p mod 2 takes a word only in its own phase.
  input  logic        sum_valid,
  output logic        sum_ready,
  input  logic [4:0]  sum_pair,
  input  logic [5:0]  sum_column,
  input  logic        sum_first_line,
  input  logic        sum_first_row,
  input  logic [51:0] sum_data,

  // Finished tile-row sums of one tile column, reference word first, at most one word a cycle
  output logic        handover_valid,
  output logic [4:0]  handover_pair,
  output logic [5:0]  handover_column,
  output logic        handover_invalid,
  output logic [63:0] handover_data
);

  // Bank ports
  logic        bank_enable     [2];
  logic        bank_write      [2];
  logic [9:0]  bank_address    [2];
  logic [63:0] bank_read_data  [2];
  logic        capture_clk     [2];
  // Pack the array, because synthesis may fold an unpacked one into memory words
  // and rename registers that sign-off must pair with the RTL.
  logic [1:0][63:0] capture;

  logic        phase;
  logic        issue;
  logic [9:0]  issue_address;
  logic        pipe_busy;
  logic        pipe_clk;

  // Read stage
  logic        read_valid;
  logic        read_bank;
  logic [9:0]  read_address;
  logic [4:0]  read_pair;
  logic [5:0]  read_column;
  logic        read_first_line;
  logic        read_first_row;
  logic [63:0] read_sum;

  // Add stage
  logic        add_valid;
  logic        add_bank;
  logic [9:0]  add_address;
  logic [4:0]  add_pair;
  logic [5:0]  add_column;
  logic        add_first_line;
  logic        add_first_row;
  logic [63:0] add_sum;

  // Write stage
  logic        write_valid;
  logic        write_bank;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  // Read bank p mod 2 at 14 c + p div 2, each bank in its own phase so a write never meets a read
  assign sum_ready     = sum_pair[0] == phase;
  assign issue         = sum_valid & sum_ready;
  assign issue_address = 10'({sum_column, 4'd0}) - 10'({sum_column, 1'b0}) + 10'(sum_pair[4:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      read_valid  <= 1'b0;
      add_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      phase       <= ~phase;
      read_valid  <= issue;
      add_valid   <= read_valid;
      write_valid <= add_valid;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic reading;
    logic writing;

    // Skip the read on line 0 of tile row 0, whose hand-over is zero and whose sum starts afresh
    assign reading = issue && sum_pair[0] == 1'(b) && !(sum_first_line && sum_first_row);
    assign writing = write_valid && write_bank == 1'(b);

    assign bank_enable[b]  = reading | writing;
    assign bank_write[b]   = writing;
    assign bank_address[b] = writing ? write_address : issue_address;

    // Capture the read data at the macro, one cycle after the read
    bcr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_valid && read_bank == 1'(b)),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[b])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[b]) begin
      captured <= bank_read_data[b];
    end

    assign capture[b] = captured;
  end

  bcr_sram_1024x64 u_bank_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  bcr_sram_1024x64 u_bank_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  // Gate the operation registers while no word is in flight
  assign pipe_busy = issue | read_valid | add_valid;

  bcr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_busy),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // Carry the operation to the capture and the add
  always_ff @(posedge pipe_clk) begin
    read_bank       <= sum_pair[0];
    read_address    <= issue_address;
    read_pair       <= sum_pair;
    read_column     <= sum_column;
    read_first_line <= sum_first_line;
    read_first_row  <= sum_first_row;
    read_sum        <= {4'd0, sum_data[51:32], 4'd0, sum_data[31:20], 4'd0, sum_data[19:0]};

    add_bank        <= read_bank;
    add_address     <= read_address;
    add_pair        <= read_pair;
    add_column      <= read_column;
    add_first_line  <= read_first_line;
    add_first_row   <= read_first_row;
    add_sum         <= read_sum;
  end

  // Add per field, or start the tile row afresh on its first line
  logic [63:0] stored;

  assign stored = capture[add_bank];

  always_ff @(posedge pipe_clk) begin
    if (add_valid) begin
      write_bank    <= add_bank;
      write_address <= add_address;
      if (add_first_line) begin
        write_data <= add_sum;
      end else begin
        write_data[63:40] <= stored[63:40] + add_sum[63:40];
        write_data[39:24] <= stored[39:24] + add_sum[39:24];
        write_data[23:0]  <= stored[23:0] + add_sum[23:0];
      end
    end
  end

  // Hand the finished word over. Tile row 0 sends zero marked invalid, because its word was never written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_valid <= 1'b0;
    end else begin
      handover_valid <= add_valid & add_first_line;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (add_valid && add_first_line) begin
      handover_pair    <= add_pair;
      handover_column  <= add_column;
      handover_invalid <= add_first_row;
      handover_data    <= add_first_row ? 64'd0 : stored;
    end
  end

endmodule
