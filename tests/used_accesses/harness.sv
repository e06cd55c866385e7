// Used-access harness

module used_access_harness;

  localparam int Macros = 14;

  // Macro names, as the floorplan gives them
  localparam string Names [Macros] = '{
    "ref_0", "ref_1",
    "ring1_0", "ring1_1", "ring1_2",
    "ring2_0", "ring2_1", "ring2_2",
    "ring3_0", "ring3_1", "ring3_2",
    "acc_0", "acc_1", "fit"
  };

  // Accumulator writes three edges after their read
  localparam int WriteDelay = 3;

  // The fit answers the warp two edges after its request
  localparam int AnswerDelay = 2;

  int log_file;
  longint edge_number;

  logic [Macros-1:0] pin_enable;
  logic [Macros-1:0] pin_write;
  logic [9:0] pin_address [Macros];

  // Accumulator writes on their way
  logic write_due [WriteDelay];
  logic write_bank [WriteDelay];
  logic [9:0] write_address [WriteDelay];

  // Warp reads of the fit macro waiting for their answer
  logic answer_due [AnswerDelay];
  logic [7:0] answer_address [AnswerDelay];
  logic reset_seen [AnswerDelay];

  // Measurements waiting for their base read, as {band, column} and w >> 7
  logic [7:0] waiting_address [$];
  logic [7:0] waiting_weight [$];
  logic reset_before;

  initial begin
    string path;
    path = "used_accesses.log";
    void'($value$plusargs("used_log=%s", path));
    log_file = $fopen(path, "w");
    if (log_file == 0) begin
      $display("used_access_harness: cannot open %s", path);
      $finish;
    end
    edge_number = 0;
    for (int i = 0; i < WriteDelay; i++)
      write_due[i] = 0;
    for (int i = 0; i < AnswerDelay; i++) begin
      answer_due[i] = 0;
      reset_seen[i] = 0;
    end
    reset_before = 0;
  end

  final
    $fclose(log_file);

  // Write one access a line: U used, N unused by a rule, A on the macro's pins
  // The other lines carry what the script needs to judge fetch reads: L a line's start and row,
  // S a shift that the tracker takes, B an issued beat, F a landing fetch cycle, R a core reset.
  function automatic void note(input string kind, input int macro, input bit write, input logic [9:0] address,
                               input string rule);
    $fdisplay(log_file, "%s %0d %s %s %0d %s", kind, edge_number, Names[macro], write ? "W" : "R", address, rule);
  endfunction

  // Sample every macro's pins
  always_comb begin
    pin_enable[0] = bcr_tb.dut.u_ring_0.u_sram_0.u_macro.A_MEN;
    pin_write[0] = bcr_tb.dut.u_ring_0.u_sram_0.u_macro.A_WEN;
    pin_address[0] = bcr_tb.dut.u_ring_0.u_sram_0.u_macro.A_ADDR;
    pin_enable[1] = bcr_tb.dut.u_ring_0.u_sram_1.u_macro.A_MEN;
    pin_write[1] = bcr_tb.dut.u_ring_0.u_sram_1.u_macro.A_WEN;
    pin_address[1] = bcr_tb.dut.u_ring_0.u_sram_1.u_macro.A_ADDR;
    pin_enable[2] = bcr_tb.dut.u_ring_1.u_sram_0.u_macro.A_MEN;
    pin_write[2] = bcr_tb.dut.u_ring_1.u_sram_0.u_macro.A_WEN;
    pin_address[2] = bcr_tb.dut.u_ring_1.u_sram_0.u_macro.A_ADDR;
    pin_enable[3] = bcr_tb.dut.u_ring_1.u_sram_1.u_macro.A_MEN;
    pin_write[3] = bcr_tb.dut.u_ring_1.u_sram_1.u_macro.A_WEN;
    pin_address[3] = bcr_tb.dut.u_ring_1.u_sram_1.u_macro.A_ADDR;
    pin_enable[4] = bcr_tb.dut.u_ring_1.third.u_sram_2.u_macro.A_MEN;
    pin_write[4] = bcr_tb.dut.u_ring_1.third.u_sram_2.u_macro.A_WEN;
    pin_address[4] = bcr_tb.dut.u_ring_1.third.u_sram_2.u_macro.A_ADDR;
    pin_enable[5] = bcr_tb.dut.u_ring_2.u_sram_0.u_macro.A_MEN;
    pin_write[5] = bcr_tb.dut.u_ring_2.u_sram_0.u_macro.A_WEN;
    pin_address[5] = bcr_tb.dut.u_ring_2.u_sram_0.u_macro.A_ADDR;
    pin_enable[6] = bcr_tb.dut.u_ring_2.u_sram_1.u_macro.A_MEN;
    pin_write[6] = bcr_tb.dut.u_ring_2.u_sram_1.u_macro.A_WEN;
    pin_address[6] = bcr_tb.dut.u_ring_2.u_sram_1.u_macro.A_ADDR;
    pin_enable[7] = bcr_tb.dut.u_ring_2.third.u_sram_2.u_macro.A_MEN;
    pin_write[7] = bcr_tb.dut.u_ring_2.third.u_sram_2.u_macro.A_WEN;
    pin_address[7] = bcr_tb.dut.u_ring_2.third.u_sram_2.u_macro.A_ADDR;
    pin_enable[8] = bcr_tb.dut.u_ring_3.u_sram_0.u_macro.A_MEN;
    pin_write[8] = bcr_tb.dut.u_ring_3.u_sram_0.u_macro.A_WEN;
    pin_address[8] = bcr_tb.dut.u_ring_3.u_sram_0.u_macro.A_ADDR;
    pin_enable[9] = bcr_tb.dut.u_ring_3.u_sram_1.u_macro.A_MEN;
    pin_write[9] = bcr_tb.dut.u_ring_3.u_sram_1.u_macro.A_WEN;
    pin_address[9] = bcr_tb.dut.u_ring_3.u_sram_1.u_macro.A_ADDR;
    pin_enable[10] = bcr_tb.dut.u_ring_3.third.u_sram_2.u_macro.A_MEN;
    pin_write[10] = bcr_tb.dut.u_ring_3.third.u_sram_2.u_macro.A_WEN;
    pin_address[10] = bcr_tb.dut.u_ring_3.third.u_sram_2.u_macro.A_ADDR;
    pin_enable[11] = bcr_tb.dut.u_accum.u_bank_0.u_macro.A_MEN;
    pin_write[11] = bcr_tb.dut.u_accum.u_bank_0.u_macro.A_WEN;
    pin_address[11] = bcr_tb.dut.u_accum.u_bank_0.u_macro.A_ADDR;
    pin_enable[12] = bcr_tb.dut.u_accum.u_bank_1.u_macro.A_MEN;
    pin_write[12] = bcr_tb.dut.u_accum.u_bank_1.u_macro.A_WEN;
    pin_address[12] = bcr_tb.dut.u_accum.u_bank_1.u_macro.A_ADDR;
    pin_enable[13] = bcr_tb.dut.u_fit.u_state.u_macro.A_MEN;
    pin_write[13] = bcr_tb.dut.u_fit.u_state.u_macro.A_WEN;
    pin_address[13] = {2'b00, bcr_tb.dut.u_fit.u_state.u_macro.A_ADDR};
  end

  always @(posedge bcr_tb.clk) begin
    logic core_reset;
    logic [3:0] write_request;
    logic [3:0] write_grant;
    logic [3:0] read_grant;
    logic [1:0] band;
    logic [2:0] requested;
    logic [2:0] landed;
    int lanes;
    int pair;
    int column;

    edge_number = edge_number + 1;
    core_reset = !bcr_tb.dut.core_rst_n;
    write_request = bcr_tb.dut.wr_req;
    write_grant = bcr_tb.dut.wr_grant;
    read_grant = bcr_tb.dut.rd_grant;

    // Record the pins
    for (int m = 0; m < Macros; m++)
      if (pin_enable[m])
        note("A", m, pin_write[m], pin_address[m], "pins");

    // Ring writes are used when granted (Fairview-BCR specification, Line rings and Ring arbitration)
    for (int b = 0; b < 4; b++) begin
      if (write_request[b] && write_grant[b]) begin
        int macro;
        macro = (b == 0) ? int'(bcr_tb.dut.wr_macro[1:0]) : 3 * b - 1 + int'(bcr_tb.dut.wr_macro[2*b +: 2]);
        note("U", macro, 1, bcr_tb.dut.wr_addr[10*b +: 10], "ring_write");
      end
    end

    // Band 0 reads are used when granted outside a line start, since each word then reaches the prefetch
    // buffer (Fairview-BCR specification, Ring-read tracker)
    if (bcr_tb.dut.u_warp.u_tracker.reference_request) begin
      int macro;
      macro = int'(bcr_tb.dut.u_warp.u_tracker.reference_address[10]);
      if (read_grant[0] && !bcr_tb.dut.u_warp.u_tracker.line_begin)
        note("U", macro, 0, bcr_tb.dut.u_warp.u_tracker.reference_address[9:0], "reference_read");
      else if (read_grant[0])
        note("N", macro, 0, bcr_tb.dut.u_warp.u_tracker.reference_address[9:0], "reference_read_at_line_start");
    end

    // Note each line start, core reset, issued beat and taken shift, by which the script judges fetch rows
    if (core_reset && !reset_before)
      $fdisplay(log_file, "R %0d", edge_number);
    reset_before = core_reset;
    if (bcr_tb.dut.u_warp.begin_line)
      $fdisplay(log_file, "L %0d %0d", edge_number, bcr_tb.dut.u_warp.line_count);
    if (bcr_tb.dut.u_warp.step_issue)
      $fdisplay(log_file, "B %0d %0d %0d", edge_number, int'(bcr_tb.dut.u_warp.step_band) + 1,
                bcr_tb.dut.u_warp.step_x);

    // Fetch reads of bands 1 to 3 need a grant for all their macros and a landing in the window. The
    // script then keeps the macros whose rows a beat of the line takes (Fairview-BCR specification, Warp
    // and Ring-read tracker).
    band = bcr_tb.dut.u_warp.u_tracker.pointer;
    requested = 3'b000;
    if (band != 2'd3)
      requested = bcr_tb.dut.u_warp.u_tracker.head_request[3*band +: 3];
    if (requested != 3'b000) begin
      logic lands;
      lands = bcr_tb.dut.u_warp.u_tracker.head_fetch && !bcr_tb.dut.u_warp.u_tracker.stall
              && !bcr_tb.dut.u_warp.u_tracker.line_begin;
      lanes = bcr_tb.dut.u_warp.u_tracker.head_phase ? 2 : 3;
      landed = 3'b000;
      for (int i = 0; i < lanes; i++)
        landed[bcr_tb.dut.u_warp.u_tracker.head_select[2*i +: 2]] = 1'b1;
      if (requested != landed)
        $fdisplay(log_file, "E %0d band %0d fetch request and landing lanes differ", edge_number, band + 1);
      else if (lands)
        $fdisplay(log_file, "F %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", edge_number, band + 1,
                  bcr_tb.dut.u_warp.u_tracker.head_phase, $signed(bcr_tb.dut.u_warp.u_tracker.head_base), lanes,
                  bcr_tb.dut.u_warp.u_tracker.head_select[1:0], bcr_tb.dut.u_warp.u_tracker.head_select[3:2],
                  bcr_tb.dut.u_warp.u_tracker.head_select[5:4], bcr_tb.dut.u_warp.u_tracker.head_address[9:0],
                  bcr_tb.dut.u_warp.u_tracker.head_address[19:10], bcr_tb.dut.u_warp.u_tracker.head_address[29:20]);
      for (int m = 0; m < 3; m++) begin
        int macro;
        logic [9:0] address;
        macro = 3 * (int'(band) + 1) - 1 + m;
        address = bcr_tb.dut.u_warp.u_tracker.head_address[10*m +: 10];
        if (requested[m] && !lands && !read_grant[band + 1])
          note("N", macro, 0, address, "fetch_read_refused");
        else if (requested[m] && !lands)
          note("N", macro, 0, address, "fetch_read_not_landed");
      end
    end

    // Accumulator reads are used unless they read tile row 0's unwritten words after a core reset, which
    // are handed over as zeros marked invalid (Fairview-BCR specification, Accumulator banks)
    if (bcr_tb.dut.u_accum.sum_valid && bcr_tb.dut.u_accum.sum_ready) begin
      logic [9:0] address;
      pair = int'(bcr_tb.dut.u_accum.sum_pair);
      column = int'(bcr_tb.dut.u_accum.sum_column);
      address = 10'(14 * column + pair / 2);
      if (bcr_tb.dut.u_accum.sum_first_line && bcr_tb.dut.u_accum.sum_first_row)
        note("N", 11 + pair % 2, 0, address, "accumulator_read_unwritten");
      else
        note("U", 11 + pair % 2, 0, address, "accumulator_read");
    end

    // Accumulator writes follow their read by three edges, unless a core reset clears the pipeline
    if (write_due[WriteDelay-1] && !core_reset)
      note("U", 11 + int'(write_bank[WriteDelay-1]), 1, write_address[WriteDelay-1], "accumulator_write");
    for (int i = WriteDelay - 1; i > 0; i--) begin
      write_due[i] = write_due[i-1] && !core_reset;
      write_bank[i] = write_bank[i-1];
      write_address[i] = write_address[i-1];
    end
    write_due[0] = bcr_tb.dut.u_accum.sum_valid && bcr_tb.dut.u_accum.sum_ready;
    write_bank[0] = bcr_tb.dut.u_accum.sum_pair[0];
    write_address[0] = 10'(14 * int'(bcr_tb.dut.u_accum.sum_column) + int'(bcr_tb.dut.u_accum.sum_pair) / 2);

    // Fit accesses of its own: the clear after a core reset, and each job's reads and write (Fairview-BCR
    // specification, Fit). Writes while the core reset is asserted are not part of the clear, since the
    // clear after the reset writes every word again before any read.
    if (bcr_tb.dut.u_fit.fit_write && core_reset)
      note("N", 13, 1, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_clear_in_reset");
    else if (bcr_tb.dut.u_fit.fit_write && bcr_tb.dut.u_fit.state == bcr_tb.dut.u_fit.Clear)
      note("U", 13, 1, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_clear");
    else if (bcr_tb.dut.u_fit.fit_write)
      note("U", 13, 1, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_job_write");

    // A job's first read of its measurement's own word is the base, which the blend takes only through
    // the weight w >> 7 from the normalizer's port; the other reads are targets, used by every job
    if (bcr_tb.dut.u_fit.fit_read) begin
      logic base;
      base = waiting_address.size() != 0 && waiting_address[0] == bcr_tb.dut.u_fit.fit_address;
      if (base != (bcr_tb.dut.u_fit.state == bcr_tb.dut.u_fit.BaseRead))
        $fdisplay(log_file, "E %0d fit read of %0d taken as %s", edge_number, bcr_tb.dut.u_fit.fit_address,
                  base ? "a base read" : "a target read");
      if (base && waiting_weight[0] != 8'd0)
        note("U", 13, 0, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_base_read");
      else if (base)
        note("N", 13, 0, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_base_read_unweighted");
      else
        note("U", 13, 0, {2'b00, bcr_tb.dut.u_fit.fit_address}, "fit_target_read");
      if (base) begin
        void'(waiting_address.pop_front());
        void'(waiting_weight.pop_front());
      end
    end
    if (core_reset) begin
      waiting_address.delete();
      waiting_weight.delete();
    end else if (bcr_tb.dut.u_fit.meas_valid) begin
      waiting_address.push_back({bcr_tb.dut.u_fit.meas_band, bcr_tb.dut.u_fit.meas_column});
      waiting_weight.push_back(bcr_tb.dut.u_fit.meas_weight[14:7]);
    end

    // Warp reads of the fit macro are used when the tracker takes the answer, or a core reset came first
    // (Fairview-BCR specification, Unit boundaries)
    if (answer_due[AnswerDelay-1]) begin
      if (bcr_tb.dut.u_warp.u_tracker.answer_second && bcr_tb.dut.u_fit.shift_valid
          && !bcr_tb.dut.u_warp.u_tracker.line_begin)
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", edge_number, answer_address[AnswerDelay-1][7:6],
                  answer_address[AnswerDelay-1][5:0], $signed(bcr_tb.dut.u_fit.shift_dx),
                  $signed(bcr_tb.dut.u_fit.shift_dy));
      if (reset_seen[AnswerDelay-1] || core_reset
          || (bcr_tb.dut.u_warp.u_tracker.answer_second && bcr_tb.dut.u_fit.shift_valid
              && !bcr_tb.dut.u_warp.u_tracker.line_begin))
        $fdisplay(log_file, "U %0d fit R %0d shift_read -%0d", edge_number - AnswerDelay, answer_address[AnswerDelay-1],
                  AnswerDelay);
      else
        $fdisplay(log_file, "N %0d fit R %0d shift_read_not_taken -%0d", edge_number - AnswerDelay,
                  answer_address[AnswerDelay-1], AnswerDelay);
    end
    for (int i = AnswerDelay - 1; i > 0; i--) begin
      answer_due[i] = answer_due[i-1];
      answer_address[i] = answer_address[i-1];
      reset_seen[i] = reset_seen[i-1] || core_reset;
    end
    answer_due[0] = bcr_tb.dut.u_fit.shift_req;
    answer_address[0] = {bcr_tb.dut.u_fit.shift_band, bcr_tb.dut.u_fit.shift_column};
    reset_seen[0] = 0;
  end

endmodule

bind bcr_tb used_access_harness used_access_harness ();
