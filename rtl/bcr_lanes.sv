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

  // Segment sums to the accumulator: the reference word (pair 27), then pairs 0 to 26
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
  localparam logic [4:0] ReferencePair = 5'd27;

  // Segment buffers: 18 columns of nine pixels (band 1 to 3, row -1 to +1) and 16 reference pixels
  logic [71:0] column_view    [2][18];
  logic [7:0]  reference_view [2][16];
  logic [5:0]  held_column    [2];
  logic        held_first_line [2];
  logic        held_first_row  [2];
  logic [11:0] held_sum       [2];
  logic [19:0] held_square    [2];

  logic        fill_buffer;
  logic        process_buffer;
  logic [1:0]  busy;
  logic        accept;
  logic        active;
  logic [CountWidth-1:0] count;

  // Reference sums of the segment being filled
  logic [11:0] fill_sum;
  logic [19:0] fill_square;
  logic [11:0] next_sum;
  logic [19:0] next_square;

  // Lane stages
  logic [7:0]  select_ref     [LANES];
  logic [7:0]  select_pixel   [LANES];
  logic [15:0] product_cross  [LANES];
  logic [15:0] product_square [LANES];
  logic [7:0]  product_pixel  [LANES];

  typedef struct packed {
    logic       buffer;
    logic       start;
    logic       close;
    logic [4:0] pair;
  } tag_t;

  logic select_valid;
  logic product_valid;
  logic tree_valid;
  tag_t select_tag;
  tag_t product_tag;
  tag_t tree_tag;
  logic [4:0] select_split;
  logic [4:0] product_split;

  typedef struct packed {
    logic [19:0] correlation;
    logic [11:0] pixel;
    logic [19:0] square;
  } sums_t;

  sums_t tree_open;
  sums_t tree_next;
  sums_t pair_sum;

  // Accept beats into the buffer that is not busy
  assign seg_ready = ~busy[fill_buffer];
  assign accept    = seg_valid & seg_ready;
  assign active    = busy[process_buffer];

  assign next_sum    = (seg_beat == 4'd0 ? 12'd0 : fill_sum) + 12'(seg_ref);
  assign next_square = (seg_beat == 4'd0 ? 20'd0 : fill_square) + 20'(seg_ref * seg_ref);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer    <= 1'b0;
      process_buffer <= 1'b0;
      busy           <= 2'b00;
      count          <= '0;
    end else begin
      if (accept && seg_beat == 4'd15) begin
        busy[fill_buffer] <= 1'b1;
        fill_buffer       <= ~fill_buffer;
      end

      // Step through the stream; the next full buffer starts in the following cycle
      if (active) begin
        if (count == CountWidth'(Cycles - 1)) begin
          count                <= '0;
          busy[process_buffer] <= 1'b0;
          process_buffer       <= ~process_buffer;
        end else begin
          count <= count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_sum    <= next_sum;
      fill_square <= next_square;
    end
  end

  // Write one beat's new column, gated by buffer and beat
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar g = 0; g < 16; g++) begin : g_beat
      logic       group_clk;
      logic [7:0] reference_pixel;
      logic [71:0] last_column;

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && fill_buffer == 1'(b) && seg_beat == 4'(g)),
        .test_enable (test_mode),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        reference_pixel <= seg_ref;
        for (int p = 0; p < 9; p++) begin
          last_column[8*p +: 8] <= seg_pixel[8*(9*(p/3) + 3*(p%3) + 2) +: 8];
        end
      end

      assign reference_view[b][g] = reference_pixel;
      assign column_view[b][g+2]  = last_column;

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

        assign column_view[b][0] = left_column;
        assign column_view[b][1] = middle_column;
      end

      // Beat 15 also closes the reference sums and holds the segment's place
      if (g == 15) begin : g_last
        logic [5:0]  column;
        logic        first_line;
        logic        first_row;
        logic [11:0] sum;
        logic [19:0] square;

        always_ff @(posedge group_clk) begin
          column     <= seg_column;
          first_line <= seg_line == 4'd0;
          first_row  <= seg_first_row;
          sum        <= next_sum;
          square     <= next_square;
        end

        assign held_column[b]     = column;
        assign held_first_line[b] = first_line;
        assign held_first_row[b]  = first_row;
        assign held_sum[b]        = sum;
        assign held_square[b]     = square;
      end
    end
  end

  // Gate the lane pipeline while no segment is in flight
  logic lane_busy;
  logic lane_clk;

  assign lane_busy = active | select_valid | product_valid;

  bcr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // Select lane j's item LANES t + j: pair p = item / 16, beat item % 16, band p / 9, offset p % 9
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [7:0] table_ref   [2][Cycles];
    logic [7:0] table_pixel [2][Cycles];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar t = 0; t < Cycles; t++) begin : g_step
        localparam int Item   = LANES * t + j;
        localparam int Pair   = Item / 16;
        localparam int Beat   = Item % 16;
        localparam int Offset = Pair % 9;
        localparam int Pixel  = 3 * (Pair / 9) + Offset / 3;

        if (Item < Items) begin : g_item
          assign table_ref[b][t]   = reference_view[b][Beat];
          assign table_pixel[b][t] = column_view[b][Beat + Offset % 3][8*Pixel +: 8];
        end else begin : g_pad
          assign table_ref[b][t]   = 8'd0;
          assign table_pixel[b][t] = 8'd0;
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      select_ref[j]   <= table_ref[process_buffer][count];
      select_pixel[j] <= table_pixel[process_buffer][count];
    end

    // Form r b, b b and b
    always_ff @(posedge lane_clk) begin
      product_cross[j]  <= select_ref[j] * select_pixel[j];
      product_square[j] <= select_pixel[j] * select_pixel[j];
      product_pixel[j]  <= select_pixel[j];
    end
  end

  // Tag the cycle: the open pair, whether it closes, and how many lanes still belong to it
  logic [8:0] first_item;
  logic [4:0] split;

  assign first_item = 9'(LANES * count);
  assign split      = 5'd16 - {1'b0, first_item[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      tree_valid    <= 1'b0;
    end else begin
      select_valid  <= active;
      product_valid <= select_valid;
      tree_valid    <= product_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    select_tag.buffer <= process_buffer;
    select_tag.start  <= count == '0;
    select_tag.close  <= split <= 5'(LANES);
    select_tag.pair   <= first_item[8:4];
    select_split      <= split;
    product_tag       <= select_tag;
    product_split     <= select_split;
  end

  // Add the lanes of the open pair and the lanes of the next one apart
  always_ff @(posedge lane_clk) begin
    sums_t open_total;
    sums_t next_total;
    open_total = '0;
    next_total = '0;
    for (int j = 0; j < LANES; j++) begin
      logic in_open;
      in_open = 5'(j) < product_split;
      open_total.correlation  = open_total.correlation + (in_open ? 20'(product_cross[j]) : 20'd0);
      open_total.pixel  = open_total.pixel + (in_open ? 12'(product_pixel[j]) : 12'd0);
      open_total.square = open_total.square + (in_open ? 20'(product_square[j]) : 20'd0);
      next_total.correlation  = next_total.correlation + (in_open ? 20'd0 : 20'(product_cross[j]));
      next_total.pixel  = next_total.pixel + (in_open ? 12'd0 : 12'(product_pixel[j]));
      next_total.square = next_total.square + (in_open ? 20'd0 : 20'(product_square[j]));
    end
    tree_open <= open_total;
    tree_next <= next_total;
    tree_tag  <= product_tag;
  end

  // Accumulate the open pair and emit it when it closes
  sums_t closed_sum;
  logic  emit;
  logic [4:0]  emit_pair;
  logic [51:0] emit_data;

  assign closed_sum.correlation  = pair_sum.correlation + tree_open.correlation;
  assign closed_sum.pixel  = pair_sum.pixel + tree_open.pixel;
  assign closed_sum.square = pair_sum.square + tree_open.square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else if (tree_valid) begin
      pair_sum <= tree_tag.close ? tree_next : closed_sum;
    end
  end

  // The first cycle of a segment never closes a pair, so the reference word takes its slot
  always_comb begin
    emit      = tree_valid & (tree_tag.close | tree_tag.start);
    emit_pair = tree_tag.start ? ReferencePair : tree_tag.pair;
    if (tree_tag.start) begin
      emit_data = {held_square[tree_tag.buffer], held_sum[tree_tag.buffer], 20'd0};
    end else begin
      emit_data = closed_sum;
    end
  end

  // Queue two words for the accumulator; its banks drain one a cycle
  logic [64:0] queue_entry [QueueDepth];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        pop;
  logic        buffer_of_emit;

  assign buffer_of_emit = tree_tag.buffer;
  assign pop            = sum_valid & sum_ready;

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

  always_ff @(posedge clk) begin
    if (emit) begin
      queue_entry[queue_tail] <= {emit_pair, held_column[buffer_of_emit], held_first_line[buffer_of_emit],
                                  held_first_row[buffer_of_emit], emit_data};
    end
  end

  assign sum_valid = queue_count != 2'd0;
  assign {sum_pair, sum_column, sum_first_line, sum_first_row, sum_data} = queue_entry[queue_head];

  // Check the buffer interlock and the queue depth
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && active && fill_buffer == process_buffer));
  assert property (@(posedge clk) disable iff (!rst_n) !(emit && !pop && queue_count == 2'(QueueDepth)));

endmodule
