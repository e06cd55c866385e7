// SRAM access monitor

module bcr_access_monitor;

  localparam int Macros = 14;
  localparam int RowWords = 205;
  localparam int MaxReads = 1 << 17;
  localparam int MaxLines = 256;

  typedef enum int {
    Ref0, Ref1,
    Ring10, Ring11, Ring12,
    Ring20, Ring21, Ring22,
    Ring30, Ring31, Ring32,
    Acc0, Acc1, Fit
  } macro_t;

  string names [Macros] = '{"ref_0", "ref_1", "ring1_0", "ring1_1", "ring1_2", "ring2_0", "ring2_1",
                            "ring2_2", "ring3_0", "ring3_1", "ring3_2", "acc_0", "acc_1", "fit"};

  logic clk;
  logic core_rst_n;
  logic [Macros-1:0] enable;
  logic [Macros-1:0] write;

  assign clk = bcr.clk;
  assign core_rst_n = bcr.core_rst_n;

  // Take each macro's enable and write pins
  assign enable[Ref0] = bcr.u_ring_0.u_sram_0.macro_enable;
  assign enable[Ref1] = bcr.u_ring_0.u_sram_1.macro_enable;
  assign enable[Ring10] = bcr.u_ring_1.u_sram_0.macro_enable;
  assign enable[Ring11] = bcr.u_ring_1.u_sram_1.macro_enable;
  assign enable[Ring12] = bcr.u_ring_1.third.u_sram_2.macro_enable;
  assign enable[Ring20] = bcr.u_ring_2.u_sram_0.macro_enable;
  assign enable[Ring21] = bcr.u_ring_2.u_sram_1.macro_enable;
  assign enable[Ring22] = bcr.u_ring_2.third.u_sram_2.macro_enable;
  assign enable[Ring30] = bcr.u_ring_3.u_sram_0.macro_enable;
  assign enable[Ring31] = bcr.u_ring_3.u_sram_1.macro_enable;
  assign enable[Ring32] = bcr.u_ring_3.third.u_sram_2.macro_enable;
  assign enable[Acc0] = bcr.u_accum.u_bank_0.macro_enable;
  assign enable[Acc1] = bcr.u_accum.u_bank_1.macro_enable;
  assign enable[Fit] = bcr.u_fit.u_state.macro_enable;

  assign write[Ref0] = bcr.u_ring_0.u_sram_0.write;
  assign write[Ref1] = bcr.u_ring_0.u_sram_1.write;
  assign write[Ring10] = bcr.u_ring_1.u_sram_0.write;
  assign write[Ring11] = bcr.u_ring_1.u_sram_1.write;
  assign write[Ring12] = bcr.u_ring_1.third.u_sram_2.write;
  assign write[Ring20] = bcr.u_ring_2.u_sram_0.write;
  assign write[Ring21] = bcr.u_ring_2.u_sram_1.write;
  assign write[Ring22] = bcr.u_ring_2.third.u_sram_2.write;
  assign write[Ring30] = bcr.u_ring_3.u_sram_0.write;
  assign write[Ring31] = bcr.u_ring_3.u_sram_1.write;
  assign write[Ring32] = bcr.u_ring_3.third.u_sram_2.write;
  assign write[Acc0] = bcr.u_accum.u_bank_0.write;
  assign write[Acc1] = bcr.u_accum.u_bank_1.write;
  assign write[Fit] = bcr.u_fit.u_state.write;

  // Counts over the run
  longint cycles;
  longint enabled [Macros];
  longint reads [Macros];
  longint writes [Macros];
  longint reads_used [Macros];
  longint reads_refused [Macros];
  longint minimum_reads [Macros];
  longint minimum_writes [Macros];

  // Ring reads by number, with a flag once a beat or the reference store uses the data
  bit used [Macros][MaxReads];
  int last_read [Macros];
  int settled_read [Macros];

  // Read numbers of the data in each window row and reference store entry
  int window_macro [3][3][5];
  int window_read [3][3][5];
  int store_macro [2];
  int store_read [2];

  // Accumulator and fit read history
  bit [1:0] bank_read_1;
  bit [1:0] bank_read_2;
  bit fit_warp_1;
  bit fit_warp_2;
  bit fit_base_1;
  bit fit_base_2;
  bit fit_weighted_1;
  bit fit_weighted_2;
  bit fit_state_1;
  bit fit_state_2;

  // Applied shifts of the output line in progress
  bit line_open;
  int line_number;
  logic [13:0] line_shifts [3][64];

  // Count the words that band k's beats of output line G need, per macro
  function automatic void add_line_minimum(input int line);
    bit needed [4096];
    for (int k = 0; k < 3; k++) begin
      foreach (needed[i]) needed[i] = 1'b0;
      for (int x = 0; x < 1024; x++) begin
        int dx;
        int dy;
        int ix;
        int iy;
        dx = int'($signed(line_shifts[k][x / 16][6:0]));
        dy = int'($signed(line_shifts[k][x / 16][13:7]));
        ix = x + (dx >>> 5);
        iy = line + (dy >>> 5);
        for (int i = -1; i <= 2; i++) begin
          int row;
          row = (iy + i < 0) ? 0 : iy + i;
          for (int j = -1; j <= 2; j++) begin
            int column;
            column = ix + j;
            column = (column < 0) ? 0 : (column > 1023) ? 1023 : column;
            needed[(row % 3) * 1024 + RowWords * ((row / 3) % 4) + column / 5] = 1'b1;
          end
        end
      end
      for (int m = 0; m < 3; m++) begin
        for (int address = 0; address < 1024; address++) begin
          minimum_reads[Ring10 + 3 * k + m] += longint'(needed[m * 1024 + address]);
        end
      end
    end

    // Band 0 needs every word of row G once
    for (int w = 0; w < RowWords; w++) begin
      minimum_reads[(RowWords * (line % 9) + w) / 1024] += 1;
    end
  endfunction

  initial begin
    cycles = 0;
    line_open = 1'b0;
    foreach (enabled[m]) begin
      enabled[m] = 0;
      reads[m] = 0;
      writes[m] = 0;
      reads_used[m] = 0;
      reads_refused[m] = 0;
      minimum_reads[m] = 0;
      minimum_writes[m] = 0;
      last_read[m] = 0;
      settled_read[m] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      cycles++;

      // Mark the window rows that an issued beat takes
      if (bcr.u_warp.step_issue) begin
        int k;
        k = int'(bcr.u_warp.step_band);
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            int index;
            int slot;
            int row;
            index = int'(bcr.u_warp.step_column[3*j +: 3]);
            if (index < 5) begin
              slot = int'(bcr.u_warp.step_low_slot);
              row = i + int'(bcr.u_warp.step_low_shift);
            end else begin
              slot = int'(bcr.u_warp.step_high_slot);
              row = i + int'(bcr.u_warp.step_high_shift);
            end
            if (window_read[k][slot][row] > 0) begin
              used[window_macro[k][slot][row]][window_read[k][slot][row]] = 1'b1;
            end
          end
        end
        if ((k == 0) && (store_read[bcr.u_warp.u_tracker.reference_head] > 0)) begin
          used[store_macro[bcr.u_warp.u_tracker.reference_head]][store_read[bcr.u_warp.u_tracker.reference_head]] = 1'b1;
        end
      end

      // Tag the landing rows with the read that their macro made two cycles before
      if (bcr.u_warp.land_valid) begin
        int k;
        k = int'(bcr.u_warp.land_band);
        for (int i = 0; i < (bcr.u_warp.land_phase ? 2 : 3); i++) begin
          int macro;
          macro = Ring10 + 3 * k + int'(bcr.u_warp.land_select[2*i +: 2]);
          window_macro[k][bcr.u_warp.land_slot][3 * int'(bcr.u_warp.land_phase) + i] = macro;
          window_read[k][bcr.u_warp.land_slot][3 * int'(bcr.u_warp.land_phase) + i] = settled_read[macro];
        end
      end
      if (bcr.u_warp.u_tracker.reference_arrive) begin
        int entry;
        int macro;
        entry = int'(bcr.u_warp.u_tracker.reference_head ^ bcr.u_warp.u_tracker.reference_count[0]);
        macro = int'(bcr.u_warp.u_tracker.reference_arrive_macro);
        store_macro[entry] = macro;
        store_read[entry] = settled_read[macro];
      end

      // Count the accumulator reads that an add or a valid hand-over takes
      for (int b = 0; b < 2; b++) begin
        if (bank_read_2[b] && bcr.u_accum.add_valid && (int'(bcr.u_accum.add_bank) == b)
            && !(bcr.u_accum.add_first_line && bcr.u_accum.add_first_row)) begin
          reads_used[Acc0 + b]++;
        end
      end

      // Count the fit reads that the warp takes or that carry a weighted base
      if (fit_warp_2 && bcr.u_warp.u_tracker.answer_second && !bcr.u_warp.begin_line) begin
        reads_used[Fit]++;
      end
      if (fit_base_2 && fit_weighted_2) begin
        reads_used[Fit]++;
      end
      if (fit_state_2) begin
        reads_used[Fit]++;
      end

      // Derive the minimum from the specification
      // A hand-over read is needed except on line 0 of tile row 0, and each segment sum is written.
      if (bcr.u_accum.issue) begin
        int b;
        b = int'(bcr.u_accum.sum_pair[0]);
        minimum_writes[Acc0 + b]++;
        if (!(bcr.u_accum.sum_first_line && bcr.u_accum.sum_first_row)) begin
          minimum_reads[Acc0 + b]++;
        end
      end
      // Each band word is written once, and the fit reads each tile's shift once a line, its state
      // word once a measurement and writes it back, and clears 192 words after a reset.
      for (int b = 0; b < 4; b++) begin
        if (bcr.wr_req[b] && bcr.wr_grant[b]) begin
          minimum_writes[(b == 0) ? Ref0 + int'(bcr.wr_macro[1:0]) : Ring10 + 3 * (b - 1) + int'(bcr.wr_macro[2*b +: 2])]++;
        end
      end
      if (bcr.u_fit.meas_valid) begin
        minimum_reads[Fit]++;
        minimum_writes[Fit]++;
      end
      if (bcr.u_fit.fit_write && (bcr.u_fit.state == bcr.u_fit.Clear)) begin
        minimum_writes[Fit]++;
      end

      // Keep the applied shifts of the line
      if (bcr.u_warp.u_tracker.answer_second && bcr.shift_valid && !bcr.u_warp.begin_line) begin
        int k;
        k = int'(bcr.u_warp.u_tracker.answer_second_band);
        line_shifts[k][bcr.u_warp.u_tracker.shifts_held[k][5:0]] = {bcr.shift_dy, bcr.shift_dx};
      end
      if (bcr.u_warp.begin_line) begin
        if (line_open) begin
          add_line_minimum(line_number);
        end
        line_open = 1'b1;
        line_number = int'(bcr.u_warp.line_count);
        minimum_reads[Fit] += 192;
      end

      // Count the accesses of this cycle and number the reads
      for (int m = 0; m < Macros; m++) begin
        settled_read[m] = last_read[m];
        if (enable[m]) begin
          enabled[m]++;
          if (write[m]) begin
            writes[m]++;
          end else begin
            reads[m]++;
            if ((m >= Ref0) && (m <= Ring32) && !bcr.rd_grant[(m < Ring10) ? 0 : 1 + (m - Ring10) / 3]) begin
              reads_refused[m]++;
            end
            if (reads[m] < MaxReads) begin
              last_read[m] = int'(reads[m]);
            end
          end
        end
      end
      bank_read_2 = bank_read_1;
      bank_read_1 = {enable[Acc1] & ~write[Acc1], enable[Acc0] & ~write[Acc0]};
      fit_warp_2 = fit_warp_1;
      fit_warp_1 = enable[Fit] & ~write[Fit] & bcr.u_fit.shift_req;
      fit_base_2 = fit_base_1;
      fit_base_1 = enable[Fit] & ~write[Fit] & ~bcr.u_fit.shift_req & (bcr.u_fit.state == bcr.u_fit.BaseRead);
      fit_weighted_2 = fit_weighted_1;
      fit_state_2 = fit_state_1;
      fit_state_1 = enable[Fit] & ~write[Fit] & ~bcr.u_fit.shift_req & (bcr.u_fit.state == bcr.u_fit.StateRead);
      fit_weighted_1 = bcr.u_fit.job_weight != 8'd0;
    end
  end

  // Print the table per line of 4,096 cycles
  final begin
    real lines;
    if (line_open) begin
      add_line_minimum(line_number);
    end
    for (int m = Ref0; m <= Ring32; m++) begin
      for (int r = 1; r <= reads[m] && r < MaxReads; r++) begin
        reads_used[m] += longint'(used[m][r]);
      end
    end
    lines = real'(cycles) / 4096.0;
    $display("ACCESS cycles %0d lines %.2f", cycles, lines);
    for (int m = 0; m < Macros; m++) begin
      $display("ACCESS %s %0d %0d %0d %0d %0d %0d %0d", names[m], enabled[m], reads[m], reads_used[m],
               reads_refused[m], writes[m], minimum_reads[m], minimum_writes[m]);
    end
  end

endmodule

bind bcr bcr_access_monitor u_access_monitor ();
