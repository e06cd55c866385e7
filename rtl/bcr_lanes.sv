// Correlation lanes

module bcr_lanes #(
  parameter int LANES = 8
) (
  input  logic            clk,
  // The checks below sample rst_n only to disable themselves
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            test_mode,

  // Correlation beats of one tile column from the warp, beats 0 to 15 in order
  input  logic            seg_valid,
  output logic            seg_ready,
  input  logic [3:0]      seg_beat,
  input  logic [5:0]      seg_column,
  input  logic [3:0]      seg_line,
  input  logic            seg_first_row,
  input  logic [7:0]      seg_ref,
  input  logic [27*8-1:0] seg_pixel,

  // Segment sums to the accumulator, reference word (pair 27) first
  output logic            sum_valid,
  input  logic            sum_ready,
  output logic [4:0]      sum_pair,
  output logic [5:0]      sum_column,
  output logic            sum_first_line,
  output logic            sum_first_row,
  output logic [51:0]     sum_data
);

  localparam int Items       = 432;
  localparam int Cycles      = (Items + LANES - 1) / LANES;
  localparam int CountWidth  = $clog2(Cycles);
  localparam int QueueDepth  = 2;
  localparam int Columns     = 18;
  localparam int Rows        = 9;
  localparam int RowItems    = 48;
  localparam int Sources     = 2 * Columns;
  localparam logic [4:0] ReferencePair = 5'd27;

  // Stream item n sits in row n / 48 at column n % 16 + (n % 48) / 16, with reference pixel n % 16.
  // The process buffer shifts its rows up as the stream leaves them, so a lane reads only row slot 0,
  // or slot 1 where a cycle crosses into the next row, and each lane's select shrinks to the few
  // sources that its own items use.

  // Mark the cycles in which lane takes its pixel from source (slot 18 + column)
  function automatic logic [Cycles-1:0] pixel_mask(int lane, int source);
    logic [Cycles-1:0] mask;
    mask = '0;
    for (int t = 0; t < Cycles; t++) begin
      int item;
      int slot;
      int column;
      item   = LANES * t + lane;
      slot   = item / RowItems - (LANES * t) / RowItems;
      column = item % 16 + (item % RowItems) / 16;
      if (item < Items && Columns * slot + column == source) begin
        mask[t] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Mark the cycles in which lane takes reference pixel index
  function automatic logic [Cycles-1:0] reference_mask(int lane, int index);
    logic [Cycles-1:0] mask;
    mask = '0;
    for (int t = 0; t < Cycles; t++) begin
      int item;
      item = LANES * t + lane;
      if (item < Items && item % 16 == index) begin
        mask[t] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Mark the cycles in which lane still belongs to the cycle's first pair
  function automatic logic [Cycles-1:0] open_mask(int lane);
    logic [Cycles-1:0] mask;
    mask = '0;
    for (int t = 0; t < Cycles; t++) begin
      if ((LANES * t + lane) / 16 == (LANES * t) / 16) begin
        mask[t] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Mark the cycles after which row slot 0 is used up
  function automatic logic [Cycles-1:0] advance_mask();
    logic [Cycles-1:0] mask;
    mask = '0;
    for (int t = 0; t < Cycles - 1; t++) begin
      if ((LANES * (t + 1)) / RowItems != (LANES * t) / RowItems) begin
        mask[t] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [15:0] square(logic [7:0] value);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result + (16'(value[i]) << (2 * i));
      for (int k = i + 1; k < 8; k++) begin
        result = result + (16'(value[i] & value[k]) << (i + k + 1));
      end
    end
    return result;
  endfunction

  // Tell whether any cycle splits its lanes between two pairs
  function automatic bit any_split();
    for (int j = 0; j < LANES; j++) begin
      if (open_mask(j) != '1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  localparam logic [Cycles-1:0] AdvanceMask = advance_mask();
  localparam bit                Split       = any_split();

  // Fill buffer with 18 columns of nine pixels (bands 1 to 3, rows -1 to +1) and 16 reference pixels
  logic [71:0] fill_column    [Columns];
  logic [7:0]  fill_reference [16];
  logic [5:0]  fill_held_column;
  logic        fill_held_first_line;
  logic        fill_held_first_row;
  logic [11:0] fill_held_sum;
  logic [19:0] fill_held_square;

  // Process buffer, with slot 0 holding the row in use
  // Pack the arrays, because synthesis may fold unpacked ones into memory words
  // and rename registers that sign-off must pair with the RTL.
  logic [Rows-1:0][Columns-1:0][7:0] row_slot;

  // Reference pixels of the segment in process
  // Pack them for the same reason
  logic [15:0][7:0] segment_reference;

  logic        full;
  logic        active;
  logic        accept;
  logic        accept_last;
  logic        last_cycle;
  logic        take;
  logic        advance;
  logic [CountWidth-1:0] count;
  logic [Cycles-1:0]     step;

  // Reference sums of the segment being filled
  logic [11:0] fill_sum;
  logic [19:0] fill_square;
  logic [11:0] next_sum;
  logic [19:0] next_square;

  // Lane stages
  // Pack select_ref and select_pixel as well. As unpacked arrays
  // their lanes may fold into wide memory words in synthesis,
  // and the registers then lose the lane names that sign-off
  // pairs with the RTL.
  logic [LANES-1:0][7:0] select_ref;
  logic [LANES-1:0][7:0] select_pixel;
  logic [15:0] product_cross  [LANES];
  logic [15:0] product_square [LANES];
  logic [LANES-1:0][7:0] product_pixel;
  logic [LANES-1:0] product_open;

  typedef struct packed {
    logic       start;
    logic       close;
    logic [4:0] pair;
  } tag_t;

  logic select_valid;
  logic tree_valid;
  tag_t select_tag;
  tag_t tree_tag;

  typedef struct packed {
    logic [19:0] correlation;
    logic [11:0] pixel;
    logic [19:0] square;
  } sums_t;

  sums_t tree_open;
  sums_t tree_next;
  sums_t pair_sum;

  // Accept beats while the fill buffer is free, and hand a full one over as the lanes finish
  assign seg_ready   = ~full;
  assign accept      = seg_valid & seg_ready;
  assign accept_last = accept && seg_beat == 4'd15;
  assign last_cycle  = count == CountWidth'(Cycles - 1);
  assign take        = (full | accept_last) & (~active | last_cycle);

  assign next_sum    = (seg_beat == 4'd0 ? 12'd0 : fill_sum) + 12'(seg_ref);
  assign next_square = (seg_beat == 4'd0 ? 20'd0 : fill_square) + 20'(square(seg_ref));

  always_comb begin
    for (int t = 0; t < Cycles; t++) begin
      step[t] = count == CountWidth'(t);
    end
  end

  assign advance = active & |(step & AdvanceMask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full   <= 1'b0;
      active <= 1'b0;
      count  <= '0;
    end else begin
      if (take) begin
        full <= 1'b0;
      end else if (accept_last) begin
        full <= 1'b1;
      end

      // Step through the stream, starting a handed-over segment in the following cycle
      if (take) begin
        active <= 1'b1;
      end else if (last_cycle) begin
        active <= 1'b0;
      end
      if (active) begin
        count <= last_cycle ? '0 : count + 1'b1;
      end
    end
  end

  // Sum the reference pixels of each accepted beat through their own clock gate
  logic fill_clk;

  bcr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_sum    <= next_sum;
    fill_square <= next_square;
  end

  // Write one beat's new column into the fill buffer, gated by beat
  for (genvar g = 0; g < 16; g++) begin : g_beat
    logic        group_clk;
    logic [7:0]  reference_pixel;
    logic [71:0] last_column;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && seg_beat == 4'(g)),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      reference_pixel <= seg_ref;
      for (int p = 0; p < 9; p++) begin
        last_column[8*p +: 8] <= seg_pixel[8*(9*(p/3) + 3*(p%3) + 2) +: 8];
      end
    end

    assign fill_reference[g]  = reference_pixel;
    assign fill_column[g+2]   = last_column;

    // Beat 0 also brings columns 0 and 1
    if (g == 0) begin : g_first
      logic [71:0] left_column;
      logic [71:0] middle_column;

      always_ff @(posedge group_clk) begin
        for (int p = 0; p < 9; p++) begin
          left_column[8*p +: 8]   <= seg_pixel[8*(9*(p/3) + 3*(p%3)) +: 8];
          middle_column[8*p +: 8] <= seg_pixel[8*(9*(p/3) + 3*(p%3) + 1) +: 8];
        end
      end

      assign fill_column[0] = left_column;
      assign fill_column[1] = middle_column;
    end

    // Beat 15 also closes the reference sums and holds the segment's place
    if (g == 15) begin : g_last
      always_ff @(posedge group_clk) begin
        fill_held_column     <= seg_column;
        fill_held_first_line <= seg_line == 4'd0;
        fill_held_first_row  <= seg_first_row;
        fill_held_sum        <= next_sum;
        fill_held_square     <= next_square;
      end
    end
  end

  // Take beat 15 straight from the port when the segment is handed over as it completes
  logic [71:0] take_column;
  logic [7:0]  take_reference;

  assign take_column    = accept_last ? last_pixels(seg_pixel) : fill_column[Columns-1];
  assign take_reference = accept_last ? seg_ref : fill_reference[15];

  function automatic logic [71:0] last_pixels(logic [27*8-1:0] pixels);
    logic [71:0] column;
    for (int p = 0; p < 9; p++) begin
      column[8*p +: 8] = pixels[8*(9*(p/3) + 3*(p%3) + 2) +: 8];
    end
    return column;
  endfunction

  // Load the process buffer on a hand-over, and shift its rows up as the stream leaves slot 0
  logic rows_clk;
  logic segment_clk;

  bcr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (take | advance),
    .test_enable (test_mode),
    .gated_clk   (rows_clk)
  );

  bcr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < Rows; r++) begin
      for (int c = 0; c < Columns; c++) begin
        if (take) begin
          row_slot[r][c] <= c == Columns - 1 ? take_column[8*r +: 8] : fill_column[c][8*r +: 8];
        end else if (r < Rows - 1) begin
          row_slot[r][c] <= row_slot[r+1][c];
        end
      end
    end
  end

  always_ff @(posedge segment_clk) begin
    for (int i = 0; i < 15; i++) begin
      segment_reference[i] <= fill_reference[i];
    end
    segment_reference[15] <= take_reference;
  end

  // Gate the lane pipeline while no segment is in flight
  logic lane_busy;
  logic lane_clk;

  assign lane_busy = active | select_valid;

  bcr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // Select lane j's item LANES t + j among the sources that the lane ever uses
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [7:0] pixel_pick [Sources];
    logic [7:0] ref_pick   [16];
    logic [7:0] pixel;
    logic [7:0] reference;

    for (genvar s = 0; s < Sources; s++) begin : g_source
      localparam logic [Cycles-1:0] Mask = pixel_mask(j, s);

      if (Mask != '0) begin : g_used
        assign pixel_pick[s] = |(step & Mask) ? row_slot[s / Columns][s % Columns] : 8'd0;
      end else begin : g_unused
        assign pixel_pick[s] = 8'd0;
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_reference
      localparam logic [Cycles-1:0] Mask = reference_mask(j, i);

      if (Mask != '0) begin : g_used
        assign ref_pick[i] = |(step & Mask) ? segment_reference[i] : 8'd0;
      end else begin : g_unused
        assign ref_pick[i] = 8'd0;
      end
    end

    always_comb begin
      pixel     = 8'd0;
      reference = 8'd0;
      for (int s = 0; s < Sources; s++) begin
        pixel = pixel | pixel_pick[s];
      end
      for (int i = 0; i < 16; i++) begin
        reference = reference | ref_pick[i];
      end
    end

    always_ff @(posedge lane_clk) begin
      select_ref[j]   <= reference;
      select_pixel[j] <= pixel;
    end

    // Form r b, b b and b
    assign product_cross[j]  = select_ref[j] * select_pixel[j];
    assign product_square[j] = square(select_pixel[j]);
    assign product_pixel[j]  = select_pixel[j];

    // Mark the lanes that belong to the open pair, as a constant where the lane count fixes it
    localparam logic [Cycles-1:0] OpenMask = open_mask(j);

    if (OpenMask == '1) begin : g_always_open
      assign product_open[j] = 1'b1;
    end else begin : g_open
      always_ff @(posedge lane_clk) begin
        product_open[j] <= |(step & OpenMask);
      end
    end
  end

  // Tag the cycle with the open pair and whether it closes
  logic [8:0] first_item;

  assign first_item = 9'(LANES * count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      tree_valid    <= 1'b0;
    end else begin
      select_valid  <= active;
      tree_valid    <= select_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    select_tag.start  <= count == '0;
    select_tag.close  <= 5'(first_item[3:0]) + 5'(LANES) >= 5'd16;
    select_tag.pair   <= first_item[8:4];
  end

  // Add the lanes of the open pair and the lanes of the next one apart
  always_ff @(posedge lane_clk) begin
    sums_t open_total;
    open_total = '0;
    for (int j = 0; j < LANES; j++) begin
      if (product_open[j]) begin
        open_total.correlation = open_total.correlation + 20'(product_cross[j]);
        open_total.pixel       = open_total.pixel + 12'(product_pixel[j]);
        open_total.square      = open_total.square + 20'(product_square[j]);
      end
    end
    tree_open <= open_total;
    tree_tag  <= select_tag;
  end

  if (!Split) begin : g_no_next
    assign tree_next = '0;
  end else begin : g_next
    always_ff @(posedge lane_clk) begin
      sums_t next_total;
      next_total = '0;
      for (int j = 0; j < LANES; j++) begin
        if (!product_open[j]) begin
          next_total.correlation = next_total.correlation + 20'(product_cross[j]);
          next_total.pixel       = next_total.pixel + 12'(product_pixel[j]);
          next_total.square      = next_total.square + 20'(product_square[j]);
        end
      end
      tree_next <= next_total;
    end
  end

  // Accumulate the open pair and emit it when it closes
  sums_t closed_sum;
  logic  emit;
  logic [4:0]  emit_pair;
  logic [51:0] emit_data;
  logic [7:0]  emit_place;
  logic [7:0]  segment_place;

  assign closed_sum.correlation = pair_sum.correlation + tree_open.correlation;
  assign closed_sum.pixel       = pair_sum.pixel + tree_open.pixel;
  assign closed_sum.square      = pair_sum.square + tree_open.square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else if (tree_valid) begin
      pair_sum <= tree_tag.close ? tree_next : closed_sum;
    end
  end

  // The first cycle of a segment never closes a pair, so the reference word takes its slot.
  // Its sums and place still sit in the fill buffer then, as the next segment's beat 15 is at least
  // 16 beats away. The place is kept from then on for the segment's pairs, which may leave after
  // the fill buffer has moved on.
  assign segment_place = {fill_held_column, fill_held_first_line, fill_held_first_row};

  always_ff @(posedge clk) begin
    if (tree_valid && tree_tag.start) begin
      emit_place <= segment_place;
    end
  end

  always_comb begin
    emit      = tree_valid & (tree_tag.close | tree_tag.start);
    emit_pair = tree_tag.start ? ReferencePair : tree_tag.pair;
    if (tree_tag.start) begin
      emit_data = {fill_held_square, fill_held_sum, 20'd0};
    end else begin
      emit_data = closed_sum;
    end
  end

  // Queue two words for the accumulator, which drains one a cycle
  logic [QueueDepth-1:0][64:0] queue_entry;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        pop;

  assign pop = sum_valid & sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (emit) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, emit} - {1'b0, pop};
    end
  end

  // Write each queue entry through its own clock gate
  for (genvar e = 0; e < QueueDepth; e++) begin : queue
    logic entry_clk;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit & (queue_tail == 1'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_entry[e] <= {emit_pair, tree_tag.start ? segment_place : emit_place, emit_data};
    end
  end

  assign sum_valid = queue_count != 2'd0;
  assign {sum_pair, sum_column, sum_first_line, sum_first_row, sum_data} = queue_entry[queue_head];

  // Track a segment from its hand-over until its reference word leaves, for the check below
  logic reference_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pending <= 1'b0;
    end else if (take) begin
      reference_pending <= 1'b1;
    end else if (tree_valid && tree_tag.start) begin
      reference_pending <= 1'b0;
    end
  end

  // Check the buffer interlock, the held reference sums and the queue depth
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(take && active && !last_cycle));
  assert property (@(posedge clk) disable iff (!rst_n) !(accept_last && reference_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(emit && !pop && queue_count == 2'(QueueDepth)));

endmodule
