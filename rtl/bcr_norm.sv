// Tile score normalizer

module bcr_norm (
  input  logic        clk,
  // The checks below sample rst_n only to disable themselves
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  // Hand-over of one tile column, reference word (pair 27) first, then pairs 0 to 26
  // Words come at most one a cycle, and tile columns need no gap between them.
  input  logic        handover_valid,
  input  logic [4:0]  handover_pair,
  input  logic [5:0]  handover_column,
  input  logic        handover_invalid,
  input  logic [63:0] handover_data,

  input  logic [7:0]  conf_min,

  // Measurement of one band and tile column, bands 1 to 3 in turn, at least nine cycles apart
  output logic        meas_valid,
  output logic [1:0]  meas_band,
  output logic [5:0]  meas_column,
  output logic [6:0]  meas_x,
  output logic [6:0]  meas_y,
  output logic [14:0] meas_weight
);

  localparam int DividerStages = 16;
  localparam logic [4:0] ReferencePair = 5'd27;
  localparam logic [15:0] ScoreLimit = 16'd32767;

  logic busy;
  logic pipe_clk;

  // Stage valids
  logic difference_valid;
  logic mantissa_valid;
  logic operand_valid;
  logic [DividerStages-1:0] divide_valid;
  logic score_valid;
  logic collect_done;
  logic [2:0] refine_step;

  // Word tags naming which of the two latest tile columns each word belongs to
  typedef logic tag_t;

  tag_t difference_tag;
  tag_t mantissa_tag;
  logic difference_reference_word;
  logic mantissa_reference_word;
  tag_t operand_tag;
  // Pack the array, because synthesis may fold an unpacked one into memory words
  // and rename registers that sign-off must pair with the RTL.
  tag_t [DividerStages-1:0] divide_tag;
  tag_t score_tag;

  // Reference state of the current tile column
  logic [15:0] reference_sum;
  logic [15:0] reference_mantissa;
  logic [4:0]  reference_shift;
  logic        reference_zero;

  // Differences
  logic signed [32:0] difference_cov;
  logic [31:0]        difference_var;

  // Mantissas
  logic [15:0] mantissa_a;
  logic [15:0] mantissa_b;
  logic        mantissa_extra;
  logic        mantissa_zero;
  logic        mantissa_negative;

  // Divider operands
  logic [31:0] operand_square;
  logic [31:0] operand_divisor;
  logic        operand_extra;
  logic        operand_zero;
  logic        operand_negative;

  // Divider stages
  logic [DividerStages-1:0][31:0] divide_remainder;
  logic [DividerStages-1:0][31:0] divide_divisor;
  logic [DividerStages-1:0][15:0] divide_quotient;
  logic [DividerStages-1:0] divide_zero;
  logic [DividerStages-1:0] divide_negative;

  // Signed score
  logic signed [15:0] score;

  // Scores of one band, newest first
  typedef logic signed [15:0] s16_t;  // a signed element of a packed array
  s16_t [8:0] scores;
  logic signed [15:0] best_score;
  logic [3:0]         best_offset;
  logic [1:0]         collect_band;
  logic [5:0]         collect_column;
  logic               collect_invalid;

  // Parabola refinement
  logic [21:0] refine_remainder_x;
  logic [21:0] refine_remainder_y;
  logic [21:0] refine_divisor_x;
  logic [21:0] refine_divisor_y;
  logic [4:0]  refine_quotient_x;
  logic [4:0]  refine_quotient_y;
  logic        refine_negative_x;
  logic        refine_negative_y;
  logic        refine_keep_x;
  logic        refine_keep_y;
  logic signed [6:0] refine_coarse_x;
  logic signed [6:0] refine_coarse_y;
  logic [14:0] refine_weight;
  logic [1:0]  refine_band;
  logic [5:0]  refine_column;

  // Square as a sum of bit pairs, about half a multiplier
  function automatic logic [31:0] square(logic [15:0] value);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      result = result + (32'(value[i]) << (2 * i));
      for (int k = i + 1; k < 16; k++) begin
        result = result + (32'(value[i] & value[k]) << (i + k + 1));
      end
    end
    return result;
  endfunction

  // Gate the datapath while no word is in flight
  assign busy = handover_valid | difference_valid | mantissa_valid
              | operand_valid | (|divide_valid) | score_valid | collect_done | (refine_step != 3'd0);

  bcr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // Advance the stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      mantissa_valid   <= 1'b0;
      operand_valid    <= 1'b0;
      divide_valid     <= '0;
      score_valid      <= 1'b0;
    end else begin
      difference_valid <= handover_valid;
      mantissa_valid   <= difference_valid;
      operand_valid    <= mantissa_valid & ~mantissa_reference_word;
      divide_valid     <= {divide_valid[DividerStages-2:0], operand_valid};
      score_valid      <= divide_valid[DividerStages-1];
    end
  end

  // Keep the place of the two latest tile columns, since the pipeline never holds words of three
  logic       place_slot;
  logic [1:0][5:0] place_column;
  logic [1:0] place_invalid;
  logic       reference_arrives;

  assign reference_arrives = handover_valid && handover_pair == ReferencePair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_slot <= 1'b0;
    end else if (reference_arrives) begin
      place_slot <= ~place_slot;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reference_arrives) begin
      place_column[~place_slot]  <= handover_column;
      place_invalid[~place_slot] <= handover_invalid;
    end
  end

  // Form cov and the variance, each as one multiply-subtract (var_r for the reference word, var_b for a pair)
  logic        reference_word;
  logic [23:0] variance_sum;
  logic [31:0] cross_product;
  logic [31:0] middle_square;

  assign reference_word = handover_pair == ReferencePair;
  assign variance_sum   = reference_word ? handover_data[63:40] : handover_data[23:0];
  assign cross_product          = reference_sum * handover_data[39:24];
  assign middle_square  = square(handover_data[39:24]);

  always_ff @(posedge pipe_clk) begin
    if (reference_arrives) begin
      reference_sum <= handover_data[39:24];
    end
    difference_tag            <= reference_arrives ? ~place_slot : place_slot;
    difference_reference_word <= reference_word;
    difference_cov <= $signed({1'b0, handover_data[63:40], 8'd0}) - $signed({1'b0, cross_product});
    difference_var <= {variance_sum, 8'd0} - middle_square;
  end

  // Take the magnitude of cov and the mantissa shift of the variance
  logic [31:0] magnitude_cov;
  logic [4:0]  magnitude_shift;
  logic        magnitude_zero;
  logic [5:0]  shift_total;
  logic [4:0]  shift_a;

  always_comb begin
    magnitude_cov   = difference_cov < 0 ? 32'(-difference_cov) : 32'(difference_cov);
    magnitude_zero  = difference_var == 32'd0;
    magnitude_shift = 5'd0;
    for (int i = 17; i <= 32; i++) begin
      if (difference_var[i-1]) begin
        magnitude_shift = 5'(i - 16);
      end
    end
  end

  assign shift_total = 6'(magnitude_shift) + 6'(reference_shift);
  assign shift_a     = 5'((shift_total + 6'd1) >> 1);

  // Keep the reference mantissa, reduce the pair's operands
  always_ff @(posedge pipe_clk) begin
    if (difference_valid && difference_reference_word) begin
      reference_mantissa <= 16'(difference_var >> magnitude_shift);
      reference_shift    <= magnitude_shift;
      reference_zero     <= magnitude_zero;
    end
    mantissa_tag      <= difference_tag;
    mantissa_reference_word <= difference_reference_word;
    mantissa_b        <= 16'(difference_var >> magnitude_shift);
    mantissa_a        <= 16'(magnitude_cov >> shift_a);
    mantissa_extra    <= shift_total[0];
    mantissa_zero     <= magnitude_zero | reference_zero;
    mantissa_negative <= difference_cov < 0;
  end

  // Square ma and form the divisor mb mr
  always_ff @(posedge pipe_clk) begin
    operand_tag      <= mantissa_tag;
    operand_square   <= square(mantissa_a);
    operand_divisor  <= mantissa_b * reference_mantissa;
    operand_extra    <= mantissa_extra;
    operand_zero     <= mantissa_zero;
    operand_negative <= mantissa_negative;
  end

  // Divide, one quotient bit a stage
  // The dividend ma^2 << (15 + e) has a quotient below 2^16, because cov^2 <= var_b var_r, so its
  // top 32 bits start the remainder and only bit 15 (ma^2 bit 0 when e = 0) is shifted in later.
  // A taken difference is below the divisor, so its low 32 bits are the new remainder.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [32:0] divide_step(logic [31:0] remainder, logic bit_in, logic [31:0] divisor);
    logic [32:0] trial;
    logic        borrow;
    logic        unused_bit;
    logic [31:0] difference;
    trial = {remainder, bit_in};
    {borrow, unused_bit, difference} = {1'b0, trial} - {2'b00, divisor};
    if (borrow) begin
      return {1'b0, trial[31:0]};
    end
    return {1'b1, difference};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < DividerStages; s++) begin : g_divide
    logic [31:0] remainder_in;
    logic [31:0] divisor_in;
    logic [14:0] quotient_in;
    logic        bit_in;
    logic [32:0] next_step;

    if (s == 0) begin : g_first
      assign remainder_in = operand_extra ? operand_square : {1'b0, operand_square[31:1]};
      assign divisor_in   = operand_divisor;
      assign quotient_in  = 15'd0;
      assign bit_in       = ~operand_extra & operand_square[0];
    end else begin : g_next
      assign remainder_in = divide_remainder[s-1];
      assign divisor_in   = divide_divisor[s-1];
      assign quotient_in  = divide_quotient[s-1][14:0];
      assign bit_in       = 1'b0;
    end

    assign next_step = divide_step(remainder_in, bit_in, divisor_in);

    always_ff @(posedge pipe_clk) begin
      divide_divisor[s]   <= divisor_in;
      divide_remainder[s] <= next_step[31:0];
      divide_quotient[s]  <= {quotient_in, next_step[32]};
      if (s == 0) begin
        divide_tag[s]      <= operand_tag;
        divide_zero[s]     <= operand_zero;
        divide_negative[s] <= operand_negative;
      end else begin
        divide_tag[s]      <= divide_tag[s-1];
        divide_zero[s]     <= divide_zero[s-1];
        divide_negative[s] <= divide_negative[s-1];
      end
    end
  end

  // Saturate and sign the score
  logic [15:0] score_magnitude;

  assign score_magnitude = divide_quotient[DividerStages-1] > ScoreLimit ? ScoreLimit
                         : divide_quotient[DividerStages-1];

  always_ff @(posedge pipe_clk) begin
    score_tag <= divide_tag[DividerStages-1];
    if (divide_zero[DividerStages-1]) begin
      score <= 16'sd0;
    end else if (divide_negative[DividerStages-1]) begin
      score <= -$signed(score_magnitude);
    end else begin
      score <= $signed(score_magnitude);
    end
  end

  // Count the scores into band and offset, which follow the hand-over order of pairs 0 to 26
  logic [1:0] score_band;
  logic [3:0] score_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_band   <= 2'd1;
      score_offset <= 4'd0;
    end else if (score_valid) begin
      if (score_offset == 4'd8) begin
        score_band   <= score_band == 2'd3 ? 2'd1 : score_band + 2'd1;
        score_offset <= 4'd0;
      end else begin
        score_offset <= score_offset + 4'd1;
      end
    end
  end

  // Collect a band's nine scores and track the peak, lowest offset on a tie
  always_ff @(posedge pipe_clk) begin
    if (score_valid) begin
      scores[0] <= score;
      for (int i = 1; i < 9; i++) begin
        scores[i] <= scores[i-1];
      end
      if (score_offset == 4'd0 || score > best_score) begin
        best_score  <= score;
        best_offset <= score_offset;
      end
      collect_band    <= score_band;
      collect_column  <= place_column[score_tag];
      collect_invalid <= place_invalid[score_tag];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_done <= 1'b0;
    end else begin
      collect_done <= score_valid && score_offset == 4'd8;
    end
  end

  // Pick the peak's neighbours (scores[8 - o] holds offset o)
  logic signed [15:0] below_x;
  logic signed [15:0] above_x;
  logic signed [15:0] below_y;
  logic signed [15:0] above_y;
  logic               inner_x;
  logic               inner_y;
  logic signed [6:0]  coarse_x;
  logic signed [6:0]  coarse_y;

  always_comb begin
    below_x = scores[4];
    above_x = scores[4];
    below_y = scores[4];
    above_y = scores[4];
    inner_x = 1'b0;
    inner_y = 1'b0;
    coarse_x = 7'sd0;
    coarse_y = 7'sd0;
    case (best_offset)
      4'd0: begin coarse_x = -7'sd32; coarse_y = -7'sd32; end
      4'd1: begin coarse_y = -7'sd32; inner_x = 1'b1; below_x = scores[8]; above_x = scores[6]; end
      4'd2: begin coarse_x = 7'sd32; coarse_y = -7'sd32; end
      4'd3: begin coarse_x = -7'sd32; inner_y = 1'b1; below_y = scores[8]; above_y = scores[2]; end
      4'd4: begin
        inner_x = 1'b1;
        inner_y = 1'b1;
        below_x = scores[5];
        above_x = scores[3];
        below_y = scores[7];
        above_y = scores[1];
      end
      4'd5: begin coarse_x = 7'sd32; inner_y = 1'b1; below_y = scores[6]; above_y = scores[0]; end
      4'd6: begin coarse_x = -7'sd32; coarse_y = 7'sd32; end
      4'd7: begin coarse_y = 7'sd32; inner_x = 1'b1; below_x = scores[2]; above_x = scores[0]; end
      default: begin coarse_x = 7'sd32; coarse_y = 7'sd32; end
    endcase
  end

  // Form the parabola's terms: den = 2 q0 - qm - qp, N = 2 |num| + den, D = 2 den
  logic signed [17:0] den_x;
  logic signed [17:0] den_y;
  logic signed [16:0] slope_x;
  logic signed [16:0] slope_y;
  logic [15:0]        slope_magnitude_x;
  logic [15:0]        slope_magnitude_y;
  logic [14:0]        confidence;
  logic               confident;

  assign den_x   = 18'(2 * 18'(best_score)) - 18'(below_x) - 18'(above_x);
  assign den_y   = 18'(2 * 18'(best_score)) - 18'(below_y) - 18'(above_y);
  assign slope_x = 17'(above_x) - 17'(below_x);
  assign slope_y = 17'(above_y) - 17'(below_y);
  assign slope_magnitude_x = 16'(slope_x < 0 ? -slope_x : slope_x);
  assign slope_magnitude_y = 16'(slope_y < 0 ? -slope_y : slope_y);

  // Halve an edge peak's confidence, then apply the invalid mark and conf_min
  always_comb begin
    confidence = best_score > 0 ? 15'(best_score) : 15'd0;
    if (!inner_x || !inner_y) begin
      confidence = confidence >> 1;
    end
    confident = !collect_invalid && confidence != 15'd0 && confidence >= {conf_min, 7'd0};
  end

  // Refine both axes by restoring division, saturation step first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_step <= 3'd0;
    end else if (collect_done) begin
      refine_step <= 3'd1;
    end else if (refine_step == 3'd6) begin
      refine_step <= 3'd0;
    end else if (refine_step != 3'd0) begin
      refine_step <= refine_step + 3'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (collect_done) begin
      refine_remainder_x <= {1'b0, slope_magnitude_x, 5'd0} + 22'(den_x);
      refine_remainder_y <= {1'b0, slope_magnitude_y, 5'd0} + 22'(den_y);
      refine_divisor_x   <= {den_x[16:0], 5'd0};
      refine_divisor_y   <= {den_y[16:0], 5'd0};
      refine_quotient_x  <= 5'd0;
      refine_quotient_y  <= 5'd0;
      refine_negative_x  <= slope_x < 0;
      refine_negative_y  <= slope_y < 0;
      refine_keep_x      <= confident && inner_x && den_x != 18'sd0;
      refine_keep_y      <= confident && inner_y && den_y != 18'sd0;
      refine_coarse_x    <= confident ? coarse_x : 7'sd0;
      refine_coarse_y    <= confident ? coarse_y : 7'sd0;
      refine_weight      <= confident ? confidence : 15'd0;
      refine_band        <= collect_band;
      refine_column      <= collect_column;
    end else if (refine_step >= 3'd1 && refine_step <= 3'd5) begin
      if (refine_remainder_x >= refine_divisor_x) begin
        refine_remainder_x <= refine_remainder_x - refine_divisor_x;
        refine_quotient_x  <= {refine_quotient_x[3:0], 1'b1};
      end else begin
        refine_quotient_x  <= {refine_quotient_x[3:0], 1'b0};
      end
      if (refine_remainder_y >= refine_divisor_y) begin
        refine_remainder_y <= refine_remainder_y - refine_divisor_y;
        refine_quotient_y  <= {refine_quotient_y[3:0], 1'b1};
      end else begin
        refine_quotient_y  <= {refine_quotient_y[3:0], 1'b0};
      end
      refine_divisor_x <= refine_divisor_x >> 1;
      refine_divisor_y <= refine_divisor_y >> 1;
    end
  end

  // Clamp the residual to 16 and add the peak's whole-pixel position
  logic signed [6:0] residual_x;
  logic signed [6:0] residual_y;
  logic [4:0]        magnitude_x;
  logic [4:0]        magnitude_y;

  assign magnitude_x = refine_quotient_x[4] ? 5'd16 : {1'b0, refine_quotient_x[3:0]};
  assign magnitude_y = refine_quotient_y[4] ? 5'd16 : {1'b0, refine_quotient_y[3:0]};

  always_comb begin
    residual_x = 7'sd0;
    residual_y = 7'sd0;
    if (refine_keep_x) begin
      residual_x = refine_negative_x ? -$signed(7'(magnitude_x)) : $signed(7'(magnitude_x));
    end
    if (refine_keep_y) begin
      residual_y = refine_negative_y ? -$signed(7'(magnitude_y)) : $signed(7'(magnitude_y));
    end
  end

  // Register the measurement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= refine_step == 3'd6;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (refine_step == 3'd6) begin
      meas_band   <= refine_band;
      meas_column <= refine_column;
      meas_x      <= refine_coarse_x + residual_x;
      meas_y      <= refine_coarse_y + residual_y;
      meas_weight <= refine_weight;
    end
  end

  // Check that the hand-over keeps its order, so that no word was dropped
  logic [4:0] expected_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_pair <= ReferencePair;
    end else if (handover_valid) begin
      if (handover_pair == ReferencePair) begin
        expected_pair <= 5'd0;
      end else if (handover_pair == 5'd26) begin
        expected_pair <= ReferencePair;
      end else begin
        expected_pair <= handover_pair + 5'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !handover_valid || handover_pair == expected_pair);
  assert property (@(posedge clk) disable iff (!rst_n) !(collect_done && refine_step != 3'd0));

endmodule
