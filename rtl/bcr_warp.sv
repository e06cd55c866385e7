// Band warp

module bcr_warp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         line_start,
  input  logic [15:0]  line_number,

  output logic [11:0]  rd_req,
  output logic [11:0]  rd_use,
  output logic [119:0] rd_addr,
  input  logic [3:0]   rd_grant,
  // Ring 0 has no third macro, so its last 60 bits are unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [719:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         shift_req,
  output logic [1:0]   shift_band,
  output logic [5:0]   shift_column,
  input  logic         shift_valid,
  input  logic [6:0]   shift_dx,
  input  logic [6:0]   shift_dy,
  output logic         row_start,

  output logic         seg_valid,
  output logic [3:0]   seg_beat,
  output logic [5:0]   seg_column,
  output logic [3:0]   seg_line,
  output logic         seg_first_row,
  output logic [7:0]   seg_ref,
  output logic [215:0] seg_pixel,
  input  logic         seg_ready,

  input  logic [3:0]   outq_count,
  output logic         beat_valid,
  output logic         beat_sol,
  output logic [47:0]  beat_data,

  output logic         status_send,
  output logic [15:0]  line_count
);

  localparam int RowWords = 205;
  localparam int QueueDepth = 8;

  // Catmull-Rom weights for taps -1 to 2, scaled by 128
  // Taps -1 and 2 are never positive and taps 0 and 1 never negative, so the table holds the
  // magnitudes {|d|, c, b, |a|} in 4, 8, 8 and 4 bits and the filter subtracts the outer products.
  function automatic logic [23:0] weight_set(input int f);
    int a;
    int c;
    int d;
    a = (-f * f * f + 64 * f * f - 1024 * f + 256) >>> 9;
    c = (-3 * f * f * f + 128 * f * f + 1024 * f + 256) >>> 9;
    d = (f * f * f - 32 * f * f + 256) >>> 9;
    return {4'(-d), 8'(c), 8'(128 - a - c - d), 4'(-a)};
  endfunction

  function automatic logic [32*24-1:0] weight_table();
    logic [32*24-1:0] table_bits;
    for (int f = 0; f < 32; f++) begin
      table_bits[24*f +: 24] = weight_set(f);
    end
    return table_bits;
  endfunction

  localparam logic [32*24-1:0] Weights = weight_table();

  // Line sequencing
  logic [1:0]  pending;
  logic        begin_line;
  logic        tracker_active;
  logic [3:0]  row_phase;
  logic [10:0] reference_base;
  logic [4:0]  early_lines;
  logic [3:0]  current_line;
  logic        current_first_row;

  // Tracker step
  logic        land_valid;
  logic [1:0]  land_band;
  logic [1:0]  land_slot;
  logic        land_phase;
  logic [5:0]  land_select;
  logic        beat_allow;
  logic        step_issue;
  logic [1:0]  step_band;
  logic        step_first;
  logic [9:0]  step_x;
  logic [1:0]  step_low_slot;
  logic [1:0]  step_high_slot;
  logic        step_low_shift;
  logic        step_high_shift;
  logic [11:0] step_column;
  logic [4:0]  step_fx;
  logic [4:0]  step_fy;
  logic        step_corr_row;
  logic        step_corr_col;
  logic [11:0] step_reference;

  // Windows
  logic [59:0] ring_data [3];
  logic [59:0] lane_data [3];
  logic [59:0] window [3][3][5];
  logic [59:0] low_rows [4];
  logic [59:0] high_rows [4];
  logic [191:0] support;

  // Filter pipeline
  logic         entry_current;
  logic         step_entry;
  logic         s1_valid;
  logic [1:0]   s1_band;
  logic         s1_first;
  logic         s1_entry;
  logic [11:0]  s1_reference;
  logic [191:0] s1_support;
  logic [23:0]  s1_weight_y;
  logic [23:0]  s1_weight_x;
  logic         s1_corr_row;
  logic         s1_corr_col;
  logic         s2_valid;
  logic [1:0]   s2_band;
  logic         s2_first;
  logic [11:0]  s2_reference;
  logic [55:0]  s2_column;
  logic [23:0]  s2_weight_x;
  logic         s3_valid;
  logic [1:0]   s3_band;
  logic         s3_first;
  logic [11:0]  s3_reference;
  logic [11:0]  s3_result;
  logic [11:0]  assembled [3];
  logic         assembled_sol;
  logic [3:0]   in_flight;

  // Correlation beat entries
  logic [1:0]   seg_used;
  // Pack the arrays, because synthesis may fold unpacked ones into memory words
  // and rename registers that sign-off must pair with the RTL.
  logic [1:0][2:0] seg_filled;
  logic [215:0] seg_store [2];
  logic [1:0][22:0] seg_meta;
  logic         seg_write;
  logic         seg_read;
  logic [71:0]  correlation;

  // Count output lines to start
  // Line G starts once pixel 0 of input line G + 7 is taken and line G - 1 has issued every beat.
  assign begin_line = (pending != 2'd0) & ~tracker_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
      row_start <= 1'b0;
      status_send <= 1'b0;
    end else begin
      pending <= pending + 2'(line_start & (line_number >= 16'd7)) - 2'(begin_line);
      status_send <= begin_line;
      row_start <= begin_line & (line_count[3:0] == 4'd0);
    end
  end

  // Step the line counters through their own clock gate
  logic line_clk;

  bcr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (begin_line),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
      row_phase <= 4'd0;
      reference_base <= 11'd0;
      early_lines <= 5'd0;
      current_line <= 4'd0;
      current_first_row <= 1'b0;
    end else begin
      line_count <= line_count + 16'd1;
      row_phase <= (row_phase == 4'd11) ? 4'd0 : row_phase + 4'd1;
      reference_base <= (reference_base == 11'(8 * RowWords)) ? 11'd0 : reference_base + 11'(RowWords);
      if (early_lines != 5'd16) begin
        early_lines <= early_lines + 5'd1;
      end
      current_line <= line_count[3:0];
      current_first_row <= early_lines < 5'd16;
    end
  end

  // Connect test_mode through .*, because the cycle-exact trace match builds the warp with a
  // reference tracker that has no test input.
  bcr_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_begin      (begin_line),
    .line_phase      (row_phase),
    .line_top        (early_lines < 5'd3),
    .line_reference  (reference_base),
    .line_active     (tracker_active),
    .shift_req       (shift_req),
    .shift_band      (shift_band),
    .shift_column    (shift_column),
    .shift_valid     (shift_valid),
    .shift_dx        (shift_dx),
    .shift_dy        (shift_dy),
    .rd_req          (rd_req),
    .rd_use          (rd_use),
    .rd_addr         (rd_addr),
    .rd_grant        (rd_grant),
    .reference_data  (rd_data[119:0]),
    .land_valid      (land_valid),
    .land_band       (land_band),
    .land_slot       (land_slot),
    .land_phase      (land_phase),
    .land_select     (land_select),
    .beat_allow      (beat_allow),
    .step_issue      (step_issue),
    .step_band       (step_band),
    .step_first      (step_first),
    .step_x          (step_x),
    .step_low_slot   (step_low_slot),
    .step_high_slot  (step_high_slot),
    .step_low_shift  (step_low_shift),
    .step_high_shift (step_high_shift),
    .step_column     (step_column),
    .step_fx         (step_fx),
    .step_fy         (step_fy),
    .step_corr_row   (step_corr_row),
    .step_corr_col   (step_corr_col),
    .step_reference  (step_reference),
    .*
  );

  // Pick the landing band's ring, then each lane's macro
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      ring_data[m] = '0;
      for (int b = 0; b < 3; b++) begin
        ring_data[m] |= {60{land_band == 2'(b)}} & rd_data[180 * (b + 1) + 60 * m +: 60];
      end
    end
    for (int i = 0; i < 3; i++) begin
      lane_data[i] = ring_data[land_select[2*i +: 2]];
    end
  end

  // Load the windows through their clock gates
  for (genvar b = 0; b < 3; b++) begin : band
    for (genvar s = 0; s < 3; s++) begin : slot
      for (genvar h = 0; h < 2; h++) begin : half
        localparam int Rows = (h == 0) ? 3 : 2;
        logic        load;
        logic        gated_clk;
        logic [Rows-1:0][59:0] rows;

        assign load = land_valid & (land_band == 2'(b)) & (land_slot == 2'(s)) & (land_phase == 1'(h));

        bcr_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (test_mode),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          for (int i = 0; i < Rows; i++) begin
            rows[i] <= lane_data[i];
          end
        end

        for (genvar i = 0; i < Rows; i++) begin : row
          assign window[b][s][3*h + i] = rows[i];
        end
      end
    end
  end

  // Select the step band's 4 x 4 support
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_rows[i] = window[step_band][step_low_slot][i + int'(step_low_shift)];
      high_rows[i] = window[step_band][step_high_slot][i + int'(step_high_shift)];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] index;
        index = step_column[3*j +: 3];
        if (index < 3'd5) begin
          support[12*(4*i + j) +: 12] = low_rows[i][12*index +: 12];
        end else begin
          support[12*(4*i + j) +: 12] = high_rows[i][12*(index - 3'd5) +: 12];
        end
      end
    end
  end

  // Pick the support and weights (stage 1)
  assign step_entry = (step_band == 2'd0) ? seg_write : entry_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= step_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_band <= step_band;
    s1_first <= step_first;
    s1_entry <= step_entry;
    s1_reference <= step_reference;
    s1_support <= support;
    s1_weight_y <= Weights[24*step_fy +: 24];
    s1_weight_x <= Weights[24*step_fx +: 24];
    s1_corr_row <= step_corr_row;
    s1_corr_col <= step_corr_col;
  end

  // Filter vertically (stage 2) as v(j) = (sum of w(fy) p + 64) >> 7
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [20:0] vertical;
      vertical = 21'(s1_weight_y[11:4] * s1_support[12*(4 + j) +: 12])
               + 21'(s1_weight_y[19:12] * s1_support[12*(8 + j) +: 12]) + 21'd64
               - 21'(s1_weight_y[3:0] * s1_support[12*j +: 12])
               - 21'(s1_weight_y[23:20] * s1_support[12*(12 + j) +: 12]);
      s2_column[14*j +: 14] <= 14'(vertical >> 7);
    end
    s2_band <= s1_band;
    s2_first <= s1_first;
    s2_reference <= s1_reference;
    s2_weight_x <= s1_weight_x;
  end

  // Filter horizontally, then round and clamp to 12 bits (stage 3)
  always_ff @(posedge clk) begin
    logic signed [23:0] horizontal;
    logic signed [16:0] rounded;
    horizontal = 24'($signed({1'b0, s2_weight_x[11:4]}) * $signed(s2_column[27:14]))
               + 24'($signed({1'b0, s2_weight_x[19:12]}) * $signed(s2_column[41:28])) + 24'sd64
               - 24'($signed({1'b0, s2_weight_x[3:0]}) * $signed(s2_column[13:0]))
               - 24'($signed({1'b0, s2_weight_x[23:20]}) * $signed(s2_column[55:42]));
    rounded = 17'(horizontal >>> 7);
    if (rounded[16]) begin
      s3_result <= 12'd0;
    end else if (rounded[15:12] != 4'd0) begin
      s3_result <= 12'hfff;
    end else begin
      s3_result <= rounded[11:0];
    end
    s3_band <= s2_band;
    s3_first <= s2_first;
    s3_reference <= s2_reference;
  end

  // Assemble the beat through clock gates and push it to the output queue
  for (genvar k = 0; k < 2; k++) begin : assemble
    logic load;
    logic gated_clk;

    assign load = s3_valid & (s3_band == 2'(k));

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    if (k == 0) begin : first
      logic [11:0] reference;
      logic [11:0] result;
      logic        sol;

      always_ff @(posedge gated_clk) begin
        reference <= s3_reference;
        result <= s3_result;
        sol <= s3_first;
      end

      assign assembled[0] = reference;
      assign assembled[1] = result;
      assign assembled_sol = sol;
    end else begin : second
      logic [11:0] result;

      always_ff @(posedge gated_clk) begin
        result <= s3_result;
      end

      assign assembled[2] = result;
    end
  end

  assign beat_valid = s3_valid & (s3_band == 2'd2);
  assign beat_sol = assembled_sol;
  assign beat_data = {s3_result, assembled[2], assembled[1], assembled[0]};

  // Hold beats back while the queue or the correlation entries are full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(step_issue & (step_band == 2'd0)) - 4'(beat_valid);
    end
  end

  assign beat_allow = ((5'(outq_count) + 5'(in_flight)) < 5'(QueueDepth)) & ~seg_used[seg_write];

  // Correlation neighbourhood of the band, top eight bits
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        int row;
        int column;
        row = v + int'(s1_corr_row);
        column = u + int'(s1_corr_col);
        correlation[8*(3*v + u) +: 8] = s1_support[12*(4*row + column) + 4 +: 8];
      end
    end
  end

  // Fill the correlation entries and hand them to the lanes in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_used <= 2'b00;
      seg_write <= 1'b0;
      seg_read <= 1'b0;
      entry_current <= 1'b0;
      seg_filled[0] <= 3'b000;
      seg_filled[1] <= 3'b000;
    end else begin
      if (step_issue && (step_band == 2'd0)) begin
        seg_used[seg_write] <= 1'b1;
        seg_filled[seg_write] <= 3'b000;
        seg_write <= ~seg_write;
        entry_current <= seg_write;
      end
      for (int k = 0; k < 3; k++) begin
        if (s1_valid && (s1_band == 2'(k))) begin
          seg_filled[s1_entry][k] <= 1'b1;
        end
      end
      if (seg_valid & seg_ready) begin
        seg_used[seg_read] <= 1'b0;
        seg_read <= ~seg_read;
      end
    end
  end

  // Store each band's correlation pixels and the entry's place through the entry's clock gates
  for (genvar e = 0; e < 2; e++) begin : entry
    logic meta_clk;

    bcr_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (step_issue & (step_band == 2'd0) & (seg_write == 1'(e))),
      .test_enable (test_mode),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      seg_meta[e] <= {step_x[3:0], step_x[9:4], current_line, current_first_row, step_reference[11:4]};
    end

    for (genvar k = 0; k < 3; k++) begin : part
      logic load;
      logic gated_clk;

      assign load = s1_valid & (s1_entry == 1'(e)) & (s1_band == 2'(k));

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [71:0] pixels;

      always_ff @(posedge gated_clk) begin
        pixels <= correlation;
      end

      assign seg_store[e][72*k +: 72] = pixels;
    end
  end

  assign seg_valid = seg_used[seg_read] & (&seg_filled[seg_read]);
  assign seg_pixel = seg_store[seg_read];
  assign {seg_beat, seg_column, seg_line, seg_first_row, seg_ref} = seg_meta[seg_read];

endmodule
