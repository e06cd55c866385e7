// Shift fit and state store

module bcr_fit (
  input  logic        clk,
  // The checks below sample rst_n only to disable themselves
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  // Measurement of one band and tile column from the normalizer, in column order per band
  input  logic        meas_valid,
  input  logic [1:0]  meas_band,
  input  logic [5:0]  meas_column,
  input  logic [6:0]  meas_x,
  input  logic [6:0]  meas_y,
  // Only w >> 7 enters the fit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0] meas_weight,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]  decay,

  // Current shift of a tile for the warp, answered two cycles after the request
  input  logic        shift_req,
  input  logic [1:0]  shift_band,
  input  logic [5:0]  shift_column,
  output logic        shift_valid,
  output logic [6:0]  shift_dx,
  output logic [6:0]  shift_dy,

  // A row start toggles the parity from the next cycle, so a request in the same cycle sees the old one
  input  logic        row_start
);

  localparam int QueueDepth = 4;

  typedef enum logic [3:0] {
    Clear,
    Idle,
    BaseRead,
    BaseWait,
    StateRead,
    StateWait,
    Blend,
    Divide,
    Finish,
    Write
  } state_t;

  state_t state;

  // Macro port
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  // Bits 63:62 of a word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fit_read;
  logic        fit_write;
  logic        base_unused;
  logic [7:0]  fit_address;
  logic [7:0]  clear_address;
  logic        port_free;
  logic        running;

  // Read tags, one and two cycles after the read
  logic        read_1;
  logic        warp_1;
  logic        warp_2;
  logic        parity_1;
  logic        parity_2;
  logic        base_1;
  logic        base_2;
  logic        state_1;
  logic        state_2;
  logic        capture_clk;
  logic [61:0] capture;

  logic        parity;
  logic        fit_busy;
  logic        fit_clk;

  // Measurement queue
  // Pack the arrays, because synthesis may fold unpacked ones into memory words
  // and rename registers that sign-off must pair with the RTL.
  logic [QueueDepth-1:0][1:0] queue_band;
  logic [QueueDepth-1:0][5:0] queue_column;
  logic [QueueDepth-1:0][6:0] queue_x;
  logic [QueueDepth-1:0][6:0] queue_y;
  logic [QueueDepth-1:0][7:0] queue_weight;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        pop;

  // Job
  logic [1:0]  job_band;
  logic [5:0]  job_column;
  logic [6:0]  job_x;
  logic [6:0]  job_y;
  logic [7:0]  job_weight;
  logic [5:0]  target_column;
  logic        tail;
  logic [7:0]  decay_used;

  // Neighbour window per band (columns c - 1, c and c + 1)
  // Name the element types to keep the elements signed
  typedef logic signed [7:0] s8_t;
  typedef logic signed [6:0] s7_t;
  s8_t [2:0] left_x;
  s8_t [2:0] left_y;
  logic [2:0][7:0] left_w;
  s8_t [2:0] centre_x;
  s8_t [2:0] centre_y;
  logic [2:0][7:0] centre_w;
  s7_t [2:0] applied_x;
  s7_t [2:0] applied_y;
  logic signed [7:0] right_x;
  logic signed [7:0] right_y;
  logic [7:0]        right_w;

  // Stored estimate of the target column
  logic signed [11:0] estimate_x;
  logic signed [11:0] estimate_y;
  logic [9:0]         weight_stored;
  logic [13:0]        current_field;

  // Blend
  logic [2:0]         blend_step;
  logic [9:0]         decayed;
  logic [9:0]         weight_sum;
  logic signed [17:0] moment_x;
  logic signed [17:0] moment_y;
  logic [10:0]        den;
  logic               negative_x;
  logic               negative_y;

  // Division
  logic [1:0]  divide_step;
  logic [10:0] remainder_x;
  logic [10:0] remainder_y;
  logic [11:0] dividend_x;
  logic [11:0] dividend_y;
  logic [11:0] quotient_x;
  logic [11:0] quotient_y;

  // Result
  logic signed [11:0] result_x;
  logic signed [11:0] result_y;
  logic [9:0]         result_weight;
  logic signed [6:0]  result_ax;
  logic signed [6:0]  result_ay;

  bcr_sram_256x64 u_state (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Hold the macro idle until the first edge after the core reset
  // The state register rests in Clear during the reset, and the clear after it rewrites every word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Give the warp the port and hold the fit's own access
  assign port_free = ~shift_req;
  assign fit_read  = port_free && (state == BaseRead || state == StateRead);
  assign fit_write = running && port_free && (state == Clear || state == Write);

  always_comb begin
    case (state)
      Clear:    fit_address = clear_address;
      BaseRead: fit_address = {job_band, job_column};
      default:  fit_address = {job_band, target_column};
    endcase
  end

  // Skip the base read of a measurement without weight
  // Its measurement enters the blend only multiplied by that zero weight, so the stale capture
  // that the job then takes changes nothing.
  assign base_unused   = state == BaseRead && job_weight == 8'd0;
  assign macro_enable  = shift_req | (fit_read & ~base_unused) | fit_write;
  assign macro_write   = fit_write;
  assign macro_address = shift_req ? {shift_band, shift_column} : fit_address;

  // Write the new estimate, the shift into the retired field, and keep the current field
  always_comb begin
    macro_write_data = 64'd0;
    if (state == Write) begin
      macro_write_data[61:52] = result_weight;
      macro_write_data[51:40] = result_y;
      macro_write_data[39:28] = result_x;
      if (parity) begin
        macro_write_data[27:14] = current_field;
        macro_write_data[13:0]  = {result_ay, result_ax};
      end else begin
        macro_write_data[27:14] = {result_ay, result_ax};
        macro_write_data[13:0]  = current_field;
      end
    end
  end

  // Track reads to their capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity   <= 1'b0;
      read_1   <= 1'b0;
      warp_1   <= 1'b0;
      warp_2   <= 1'b0;
      parity_1 <= 1'b0;
      parity_2 <= 1'b0;
      base_1   <= 1'b0;
      base_2   <= 1'b0;
      state_1  <= 1'b0;
      state_2  <= 1'b0;
    end else begin
      parity   <= parity ^ row_start;
      read_1   <= macro_enable & ~macro_write;
      warp_1   <= shift_req;
      warp_2   <= warp_1;
      parity_1 <= parity;
      parity_2 <= parity_1;
      base_1   <= fit_read && state == BaseRead;
      base_2   <= base_1;
      state_1  <= fit_read && state == StateRead;
      state_2  <= state_1;
    end
  end

  // Capture the read data at the macro
  bcr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_1),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= macro_read_data[61:0];
  end

  // Answer the warp from the field that was current at its request
  assign shift_valid = warp_2;
  assign shift_dx    = !warp_2 ? 7'd0 : parity_2 ? capture[20:14] : capture[6:0];
  assign shift_dy    = !warp_2 ? 7'd0 : parity_2 ? capture[27:21] : capture[13:7];

  // Gate the fit datapath outside its jobs
  assign pop      = state == Idle && queue_count != 3'd0;
  assign fit_busy = meas_valid | pop | (state != Idle && state != Clear);

  bcr_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_busy),
    .test_enable (test_mode),
    .gated_clk   (fit_clk)
  );

  // Queue the measurements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (meas_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, meas_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge fit_clk) begin
    if (meas_valid) begin
      queue_band[queue_tail]   <= meas_band;
      queue_column[queue_tail] <= meas_column;
      queue_x[queue_tail]      <= meas_x;
      queue_y[queue_tail]      <= meas_y;
      queue_weight[queue_tail] <= meas_weight[14:7];
    end
  end

  // Sequence a job
  logic [1:0] band_index;
  logic       last_write;

  assign band_index = job_band - 2'd1;
  assign last_write = clear_address == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= Clear;
      clear_address <= 8'd64;
      blend_step    <= 3'd0;
      divide_step   <= 2'd0;
      tail          <= 1'b0;
    end else begin
      case (state)
        Clear: begin
          if (fit_write) begin
            clear_address <= clear_address + 8'd1;
            if (last_write) begin
              state <= Idle;
            end
          end
        end
        Idle: begin
          tail <= 1'b0;
          if (pop) begin
            state <= BaseRead;
          end
        end
        BaseRead: begin
          if (fit_read && job_column == 6'd0) begin
            state <= BaseWait;
          end else if (fit_read) begin
            state <= StateRead;
          end
        end
        BaseWait: begin
          if (base_2) begin
            state <= Idle;
          end
        end
        StateRead: begin
          if (fit_read) begin
            state <= StateWait;
          end
        end
        StateWait: begin
          if (state_2) begin
            state      <= Blend;
            blend_step <= 3'd0;
          end
        end
        Blend: begin
          blend_step <= blend_step + 3'd1;
          if (blend_step == 3'd4) begin
            state       <= Divide;
            divide_step <= 2'd0;
          end
        end
        Divide: begin
          divide_step <= divide_step + 2'd1;
          if (divide_step == 2'd3) begin
            state <= Finish;
          end
        end
        Finish: begin
          state <= Write;
        end
        Write: begin
          if (fit_write) begin
            if (job_column == 6'd63 && !tail) begin
              tail  <= 1'b1;
              state <= StateRead;
            end else begin
              state <= Idle;
            end
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Take the job, and the decay at a tile row's first measurement
  always_ff @(posedge fit_clk) begin
    if (pop) begin
      job_band   <= queue_band[queue_head];
      job_column <= queue_column[queue_head];
      job_x      <= queue_x[queue_head];
      job_y      <= queue_y[queue_head];
      job_weight <= queue_weight[queue_head];
      if (queue_band[queue_head] == 2'd1 && queue_column[queue_head] == 6'd0) begin
        decay_used <= decay;
      end
    end
  end

  // Rebuild the measurement on the retired shift rounded to a whole pixel
  logic signed [6:0] retired_x;
  logic signed [6:0] retired_y;
  logic signed [7:0] base_x;
  logic signed [7:0] base_y;
  logic signed [7:0] measured_x;
  logic signed [7:0] measured_y;

  assign retired_x  = parity ? capture[6:0]  : capture[20:14];
  assign retired_y  = parity ? capture[13:7] : capture[27:21];
  assign base_x     = 8'(((8'(retired_x) + 8'sd16) >>> 5) * 8'sd32);
  assign base_y     = 8'(((8'(retired_y) + 8'sd16) >>> 5) * 8'sd32);
  assign measured_x = base_x + 8'(signed'(job_x));
  assign measured_y = base_y + 8'(signed'(job_y));

  // Load the window. A new row starts at column 0, and the tail has no right neighbour.
  always_ff @(posedge fit_clk) begin
    if (base_2 && state == BaseWait) begin
      left_x[band_index]   <= 8'sd0;
      left_y[band_index]   <= 8'sd0;
      left_w[band_index]   <= 8'd0;
      centre_x[band_index] <= measured_x;
      centre_y[band_index] <= measured_y;
      centre_w[band_index] <= job_weight;
    end else if (base_2) begin
      right_x <= measured_x;
      right_y <= measured_y;
      right_w <= job_weight;
    end else if (state == Write && fit_write) begin
      left_x[band_index]    <= centre_x[band_index];
      left_y[band_index]    <= centre_y[band_index];
      left_w[band_index]    <= centre_w[band_index];
      centre_x[band_index]  <= right_x;
      centre_y[band_index]  <= right_y;
      centre_w[band_index]  <= right_w;
      applied_x[band_index] <= result_ax;
      applied_y[band_index] <= result_ay;
      right_x <= 8'sd0;
      right_y <= 8'sd0;
      right_w <= 8'd0;
    end
  end

  // Take the target column's estimate and current field
  always_ff @(posedge fit_clk) begin
    if (state_2) begin
      estimate_x    <= capture[39:28];
      estimate_y    <= capture[51:40];
      weight_stored <= capture[61:52];
      current_field <= parity ? capture[27:14] : capture[13:0];
    end
  end

  // Multiply one product per axis a step (wp, the three neighbours, then wp s)
  logic signed [11:0] factor_x;
  logic signed [11:0] factor_y;
  logic [9:0]         scale_x;
  logic [9:0]         scale_y;
  logic signed [22:0] product_x;
  logic signed [22:0] product_y;
  logic signed [22:0] numerator_x;
  logic signed [22:0] numerator_y;

  always_comb begin
    factor_x = 12'sd0;
    factor_y = 12'sd0;
    scale_x  = 10'd0;
    scale_y  = 10'd0;
    case (blend_step)
      3'd0: begin
        factor_x = signed'({2'b00, weight_stored});
        scale_x  = {2'b00, decay_used};
      end
      3'd1: begin
        factor_x = 12'(left_x[band_index]);
        factor_y = 12'(left_y[band_index]);
        scale_x  = {2'b00, left_w[band_index]};
        scale_y  = {2'b00, left_w[band_index]};
      end
      3'd2: begin
        factor_x = 12'(centre_x[band_index]);
        factor_y = 12'(centre_y[band_index]);
        scale_x  = {2'b00, centre_w[band_index]};
        scale_y  = {2'b00, centre_w[band_index]};
      end
      3'd3: begin
        factor_x = 12'(right_x);
        factor_y = 12'(right_y);
        scale_x  = {2'b00, right_w};
        scale_y  = {2'b00, right_w};
      end
      default: begin
        factor_x = estimate_x;
        factor_y = estimate_y;
        scale_x  = decayed;
        scale_y  = decayed;
      end
    endcase
  end

  assign product_x   = 23'(factor_x) * signed'({1'b0, scale_x});
  assign product_y   = 23'(factor_y) * signed'({1'b0, scale_y});
  assign numerator_x = product_x + (23'(moment_x) <<< 3);
  assign numerator_y = product_y + (23'(moment_y) <<< 3);

  always_ff @(posedge fit_clk) begin
    if (state == Blend) begin
      case (blend_step)
        3'd0: begin
          decayed    <= 10'(product_x >>> 8);
          weight_sum <= 10'(left_w[band_index]) + 10'(centre_w[band_index]) + 10'(right_w);
          moment_x   <= 18'sd0;
          moment_y   <= 18'sd0;
        end
        3'd1, 3'd2, 3'd3: begin
          moment_x <= moment_x + 18'(product_x);
          moment_y <= moment_y + 18'(product_y);
        end
        default: begin
          den        <= 11'(decayed) + 11'(weight_sum);
          negative_x <= numerator_x < 0;
          negative_y <= numerator_y < 0;
        end
      endcase
    end
  end

  // Divide three quotient bits a step. The numerator stays below den 2^12 because s' lies within 12 bits.
  logic [10:0] next_remainder_x [4];
  logic [10:0] next_remainder_y [4];
  logic [2:0]  next_bits_x;
  logic [2:0]  next_bits_y;

  always_comb begin
    next_remainder_x[0] = remainder_x;
    next_remainder_y[0] = remainder_y;
    for (int i = 0; i < 3; i++) begin
      logic [11:0] trial_x;
      logic [11:0] trial_y;
      trial_x = {next_remainder_x[i], dividend_x[11-i]};
      trial_y = {next_remainder_y[i], dividend_y[11-i]};
      next_bits_x[2-i] = trial_x >= {1'b0, den};
      next_bits_y[2-i] = trial_y >= {1'b0, den};
      next_remainder_x[i+1] = next_bits_x[2-i] ? 11'(trial_x - {1'b0, den}) : 11'(trial_x);
      next_remainder_y[i+1] = next_bits_y[2-i] ? 11'(trial_y - {1'b0, den}) : 11'(trial_y);
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == Blend && blend_step > 3'd3) begin
      remainder_x <= 11'(22'(numerator_x < 0 ? -numerator_x : numerator_x) >> 12);
      remainder_y <= 11'(22'(numerator_y < 0 ? -numerator_y : numerator_y) >> 12);
      dividend_x  <= 12'(numerator_x < 0 ? -numerator_x : numerator_x);
      dividend_y  <= 12'(numerator_y < 0 ? -numerator_y : numerator_y);
    end else if (state == Divide) begin
      remainder_x <= next_remainder_x[3];
      remainder_y <= next_remainder_y[3];
      dividend_x  <= {dividend_x[8:0], 3'd0};
      dividend_y  <= {dividend_y[8:0], 3'd0};
      quotient_x  <= {quotient_x[8:0], next_bits_x};
      quotient_y  <= {quotient_y[8:0], next_bits_y};
    end
  end

  // Round to 1/32, clamp to the left neighbour's shift and to the range
  logic signed [11:0] blended_x;
  logic signed [11:0] blended_y;
  logic signed [9:0]  rounded_x;
  logic signed [9:0]  rounded_y;
  logic signed [9:0]  limited_x;
  logic signed [9:0]  limited_y;
  logic signed [9:0]  low_x;
  logic signed [9:0]  high_x;
  logic signed [9:0]  low_y;
  logic signed [9:0]  high_y;

  always_comb begin
    if (den == 11'd0) begin
      blended_x = estimate_x;
      blended_y = estimate_y;
    end else begin
      blended_x = negative_x ? -$signed(quotient_x) : $signed(quotient_x);
      blended_y = negative_y ? -$signed(quotient_y) : $signed(quotient_y);
    end
    rounded_x = 10'((13'(blended_x) + 13'sd4) >>> 3);
    rounded_y = 10'((13'(blended_y) + 13'sd4) >>> 3);
    low_x  = 10'(applied_x[band_index]) - 10'sd32;
    high_x = 10'(applied_x[band_index]) + 10'sd32;
    low_y  = 10'(applied_y[band_index]) - 10'sd32;
    high_y = 10'(applied_y[band_index]) + 10'sd32;
    limited_x = rounded_x;
    limited_y = rounded_y;
    if (target_column != 6'd0) begin
      if (limited_x < low_x) limited_x = low_x;
      if (limited_x > high_x) limited_x = high_x;
      if (limited_y < low_y) limited_y = low_y;
      if (limited_y > high_y) limited_y = high_y;
    end
    if (limited_x < -10'sd48) limited_x = -10'sd48;
    if (limited_x > 10'sd48) limited_x = 10'sd48;
    if (limited_y < -10'sd48) limited_y = -10'sd48;
    if (limited_y > 10'sd48) limited_y = 10'sd48;
  end

  always_ff @(posedge fit_clk) begin
    if (state == Finish) begin
      result_x      <= blended_x;
      result_y      <= blended_y;
      result_weight <= den > 11'd1023 ? 10'd1023 : 10'(den);
      result_ax     <= 7'(limited_x);
      result_ay     <= 7'(limited_y);
    end
  end

  // Aim the state read at the column before the job's, or at column 63 for the tail
  always_ff @(posedge fit_clk) begin
    if (state == BaseRead) begin
      target_column <= job_column - 6'd1;
    end else if (state == Write && fit_write && job_column == 6'd63 && !tail) begin
      target_column <= 6'd63;
    end
  end

  // Check that the measurement queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(meas_valid && !pop && queue_count == 3'(QueueDepth)));

endmodule
