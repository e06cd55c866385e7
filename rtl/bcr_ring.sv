// Band line ring

module bcr_ring #(
  parameter int MACROS = 3
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         wr_req,
  input  logic         wr_grant,
  input  logic [1:0]   wr_macro,
  input  logic [9:0]   wr_addr,
  input  logic [59:0]  wr_data,
  input  logic [2:0]   rd_use,
  input  logic         rd_grant,
  input  logic [29:0]  rd_addr,
  output logic [179:0] rd_data
);

  logic [2:0]  write_select;
  // The two-macro ring leaves the third enable unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  address [3];
  logic [63:0] write_data;
  logic [63:0] read_data [3];

  // Route the granted write, else the granted read, to each macro
  // A refused read is repeated in the next cycle, so its other macros stay idle. rd_grant lies
  // on the tracker's one-cycle loop, and this adds one gate after it to each enable pin. rd_use
  // leaves out the macros whose rows no beat takes.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      write_select[m] = wr_req & wr_grant & (wr_macro == 2'(m));
      enable[m] = write_select[m] | (rd_use[m] & rd_grant);
      address[m] = write_select[m] ? wr_addr : rd_addr[10*m +: 10];
    end
  end

  assign write_data = {4'h0, wr_data};

  bcr_sram_1024x64 u_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable[0]),
    .write      (write_select[0]),
    .address    (address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  bcr_sram_1024x64 u_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable[1]),
    .write      (write_select[1]),
    .address    (address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  if (MACROS == 3) begin : third
    bcr_sram_1024x64 u_sram_2 (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable[2]),
      .write      (write_select[2]),
      .address    (address[2]),
      .write_data (write_data),
      .read_data  (read_data[2])
    );
  end else begin : no_third
    assign read_data[2] = '0;
  end

  // Capture the macro outputs at the macro, in the cycle after each read
  // Bits 63:60 are written as zero and never read back.
  logic [2:0] read_issued;

  always_ff @(posedge clk) begin
    read_issued <= enable & ~write_select;
  end

  for (genvar m = 0; m < 3; m++) begin : capture
    if (m < MACROS) begin : used
      logic capture_clk;

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_issued[m]),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        rd_data[60*m +: 60] <= read_data[m][59:0];
      end
    end else begin : unused
      assign rd_data[60*m +: 60] = '0;
    end
  end

endmodule
