// Pixel ingest and band packers

module bcr_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pix_valid,
  input  logic         pix_sol,
  input  logic [1:0]   pix_band,
  input  logic [11:0]  pix_data,
  output logic [3:0]   wr_req,
  output logic [7:0]   wr_macro,
  output logic [39:0]  wr_addr,
  output logic [239:0] wr_data,
  input  logic [3:0]   wr_grant,
  output logic         line_start,
  output logic [15:0]  line_number,
  output logic         locked,
  output logic [7:0]   band_errors,
  output logic [7:0]   sol_errors
);

  localparam int RowWords = 205;

  logic        port_valid;
  logic        port_sol;
  logic [1:0]  port_band;
  logic [11:0] port_data;

  logic [11:0] count;
  logic [7:0]  word;
  logic [2:0]  offset;
  logic [1:0]  line_index;
  logic        take;
  logic        first;
  logic        word_done;
  logic [1:0]  band;

  // Packers and write addresses
  // Pack the arrays so that their registers keep their RTL names for sign-off
  logic [3:0][59:0] packer;
  logic [10:0] reference_base;
  logic [1:4][1:0] row_macro;
  logic [1:4][9:0] row_base;
  logic [10:0] write_address;

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sol <= 1'b0;
      port_band <= 2'd0;
    end else begin
      port_valid <= pix_valid;
      port_sol <= pix_sol;
      port_band <= pix_band;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_data;
  end

  // Lock on the first band-0 start of line
  assign take = port_valid & (locked | (port_sol & (port_band == 2'd0)));
  assign first = count == 12'd0;
  assign band = count[1:0];
  assign word_done = (offset == 3'd4) | ((word == 8'(RowWords - 1)) & (offset == 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      count <= 12'd0;
      word <= 8'd0;
      offset <= 3'd0;
    end else if (take) begin
      locked <= 1'b1;
      count <= count + 12'd1;
      if (band == 2'd3) begin
        if (count == 12'hfff) begin
          word <= 8'd0;
          offset <= 3'd0;
        end else if (offset == 3'd4) begin
          word <= word + 8'd1;
          offset <= 3'd0;
        end else begin
          offset <= offset + 3'd1;
        end
      end
    end
  end

  // Check the tags against the count
  logic band_error;
  logic sol_error;
  logic band_error_clk;
  logic sol_error_clk;

  assign band_error = take & locked & (port_band != band) & (band_errors != 8'hff);
  assign sol_error = take & locked & (port_sol != first) & (sol_errors != 8'hff);

  bcr_clock_gate u_band_error_gate (
    .clk         (clk),
    .enable      (band_error),
    .test_enable (test_mode),
    .gated_clk   (band_error_clk)
  );

  bcr_clock_gate u_sol_error_gate (
    .clk         (clk),
    .enable      (sol_error),
    .test_enable (test_mode),
    .gated_clk   (sol_error_clk)
  );

  always_ff @(posedge band_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_errors <= 8'd0;
    end else begin
      band_errors <= band_errors + 8'd1;
    end
  end

  always_ff @(posedge sol_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_errors <= 8'd0;
    end else begin
      sol_errors <= sol_errors + 8'd1;
    end
  end

  // Count lines and step each band's row
  logic line_step;
  logic line_clk;

  assign line_step = take & first & locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
    end else begin
      line_start <= take & first;
    end
  end

  bcr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_step),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'd0;
      line_index <= 2'd0;
      reference_base <= 11'd0;
      for (int b = 1; b < 4; b++) begin
        row_macro[b] <= 2'd0;
        row_base[b] <= 10'd0;
      end
    end else begin
      line_number <= line_number + 16'd1;
      if (line_index != 2'd3) begin
        line_index <= line_index + 2'd1;
      end
      if (reference_base == 11'(8 * RowWords)) begin
        reference_base <= 11'd0;
      end else begin
        reference_base <= reference_base + 11'(RowWords);
      end
      for (int b = 1; b < 4; b++) begin
        if (line_index >= 2'(b)) begin
          if (row_macro[b] == 2'd2) begin
            row_macro[b] <= 2'd0;
            row_base[b] <= (row_base[b] == 10'(3 * RowWords)) ? 10'd0 : row_base[b] + 10'(RowWords);
          end else begin
            row_macro[b] <= row_macro[b] + 2'd1;
          end
        end
      end
    end
  end

  // Pack five pixels a word, each slot through its own clock gate
  // Slot 4 of the row's last word is cleared so that the word is fully defined.
  for (genvar b = 0; b < 4; b++) begin : pack
    for (genvar j = 0; j < 5; j++) begin : slot
      logic load;
      logic slot_clk;

      if (j == 4) begin : last
        assign load = take & (band == 2'(b)) & word_done;
      end else begin : inner
        assign load = take & (band == 2'(b)) & (offset == 3'(j));
      end

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        packer[b][12*j +: 12] <= ((j < 4) | (offset == 3'd4)) ? port_data : 12'd0;
      end
    end
  end

  // Request the write of a full word
  // A request holds its address until granted, and the word waits in its packer.
  // Add the word to the base of the band that completes it, with one adder for all four rings
  always_comb begin
    logic [10:0] base;
    base = reference_base;
    for (int b = 1; b < 4; b++) begin
      if (band == 2'(b)) begin
        base = {1'b0, row_base[b]};
      end
    end
    write_address = base + 11'(word);
  end

  logic [3:0] request;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request[b] = take & word_done & (band == 2'(b)) & (line_index >= 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (request[b]) begin
          wr_req[b] <= 1'b1;
        end else if (wr_grant[b]) begin
          wr_req[b] <= 1'b0;
        end
      end
    end
  end

  // Load each ring's write address through its own clock gate
  for (genvar b = 0; b < 4; b++) begin : address
    logic address_clk;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (request[b]),
      .test_enable (test_mode),
      .gated_clk   (address_clk)
    );

    if (b == 0) begin : reference_ring
      always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          wr_macro[1:0] <= 2'd0;
          wr_addr[9:0] <= 10'd0;
        end else begin
          wr_macro[1:0] <= {1'b0, write_address[10]};
          wr_addr[9:0] <= write_address[9:0];
        end
      end
    end else begin : band_ring
      always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          wr_macro[2*b +: 2] <= 2'd0;
          wr_addr[10*b +: 10] <= 10'd0;
        end else begin
          wr_macro[2*b +: 2] <= row_macro[b];
          wr_addr[10*b +: 10] <= write_address[9:0];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_data[60*b +: 60] = packer[b];
    end
  end

endmodule
