// Ring access arbiter

module bcr_ring_arbiter (
  // The base rule keeps no state and ignores the queue count. The ports stay, because the
  // arbitration revision of this module uses clk, rst_n and outq_count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  outq_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  wr_req,
  input  logic [7:0]  wr_macro,
  input  logic [11:0] rd_req,
  output logic [3:0]  wr_grant,
  output logic [3:0]  rd_grant
);

  logic [2:0] write_macros [4];

  // Decode each ring's write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_macros[b] = 3'b000;
      if (wr_req[b]) begin
        write_macros[b] = 3'b001 << wr_macro[2*b +: 2];
      end
    end
  end

  // Grant every write and refuse a read that meets it
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_grant[b] = wr_req[b];
      rd_grant[b] = ~|(rd_req[3*b +: 3] & write_macros[b]);
    end
  end

endmodule
