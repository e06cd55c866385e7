// Ring-read tracker

module bcr_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         line_begin,
  input  logic [3:0]   line_phase,
  input  logic         line_top,
  input  logic [10:0]  line_reference,
  output logic         line_active,

  output logic         shift_req,
  output logic [1:0]   shift_band,
  output logic [5:0]   shift_column,
  input  logic         shift_valid,
  input  logic [6:0]   shift_dx,
  input  logic [6:0]   shift_dy,

  output logic [11:0]  rd_req,
  output logic [11:0]  rd_use,
  output logic [119:0] rd_addr,
  input  logic [3:0]   rd_grant,
  input  logic [119:0] reference_data,

  output logic         land_valid,
  output logic [1:0]   land_band,
  output logic [1:0]   land_slot,
  output logic         land_phase,
  output logic [5:0]   land_select,

  input  logic         beat_allow,
  output logic         step_issue,
  output logic [1:0]   step_band,
  output logic         step_first,
  output logic [9:0]   step_x,
  output logic [1:0]   step_low_slot,
  output logic [1:0]   step_high_slot,
  output logic         step_low_shift,
  output logic         step_high_shift,
  output logic [11:0]  step_column,
  output logic [4:0]   step_fx,
  output logic [4:0]   step_fy,
  output logic         step_corr_row,
  output logic         step_corr_col,
  output logic [11:0]  step_reference
);

  localparam int RowWords = 205;
  localparam int LastWord = RowWords - 1;
  localparam int Tiles = 64;

  // Ring row of line offset j (-3 to 4) as {macro, slot base}
  // Rows above the top edge fold onto row 0, and row G + 4, which no beat uses and which band 3 may
  // not have written yet, is read as row G + 3.
  function automatic logic [11:0] row_entry(input logic [3:0] phase, input logic top, input int index);
    int position;
    position = int'(phase) + ((index > 6) ? 3 : index - 3);
    if (top && (position < 0)) begin
      position = 0;
    end
    position = (position + 12) % 12;
    return {2'(position % 3), 10'(RowWords * (position / 3))};
  endfunction

  // Line and rotation
  logic        active;
  logic [1:0]  pointer;
  logic [1:0]  following;
  logic        go;
  logic        go_rotation;
  logic        stall;
  // Pack the array, because synthesis may fold an unpacked one into memory words
  // and rename registers that sign-off must pair with the RTL.
  logic [7:0][11:0] row_table;

  // Per-band position, fetch and shift state, for bands 1 to 3
  logic [2:0][10:0] beat;
  logic [2:0][7:0] beat_word;
  logic [2:0][2:0] beat_offset;
  logic [2:0][1:0] beat_slot;
  logic [2:0][7:0] fetch_word;
  logic [2:0][10:0] fetch_column;
  logic [2:0][1:0] fetch_slot;
  logic [2:0] fetch_phase;
  logic [2:0][7:0] landed;
  logic [2:0][2:0][1:0] slot_base;
  logic [2:0][6:0] shifts_held;
  logic [2:0][6:0] shifts_asked;
  logic [2:0][3:0][13:0] shift_table;

  // Step of the band at the pointer, prepared a cycle ahead
  logic        head_fetch;
  logic [8:0]  head_request;
  logic [8:0]  head_use;
  logic [29:0] head_address;
  logic [5:0]  head_select;
  logic [1:0]  head_slot;
  logic        head_phase;
  logic [1:0]  head_base;
  logic        head_ready;
  logic        head_first;
  logic [9:0]  head_x;
  logic [1:0]  head_low_slot;
  logic [1:0]  head_high_slot;
  logic        head_low_shift;
  logic        head_high_shift;
  logic [11:0] head_column;
  logic [4:0]  head_fx;
  logic [4:0]  head_fy;
  logic        head_corr_row;
  logic        head_corr_col;

  // Step of the band after the following one, prepared two cycles ahead
  logic        early_fetch;
  logic [8:0]  early_lane;
  logic [7:0]  early_word;
  logic [1:0]  early_slot;
  logic        early_phase;
  logic [1:0]  early_base;
  logic [1:0]  early_outer;
  logic        early_live;
  logic [2:0]  early_held;
  logic [23:0] early_reach;
  logic        early_first;
  logic [9:0]  early_x;
  logic [1:0]  early_low_slot;
  logic [1:0]  early_high_slot;
  logic        early_low_shift;
  logic        early_high_shift;
  logic [11:0] early_column;
  logic [4:0]  early_fx;
  logic [4:0]  early_fy;

  // Candidates computed in this cycle
  logic [1:0]  latest;
  logic        next_early_fetch;
  logic [8:0]  next_early_lane;
  logic [1:0]  next_early_base;
  logic [1:0]  next_early_outer;
  logic [2:0]  next_early_held;
  logic [23:0] next_early_reach;
  logic [1:0]  next_early_low_slot;
  logic [1:0]  next_early_high_slot;
  logic        next_early_low_shift;
  logic        next_early_high_shift;
  logic [11:0] next_early_column;
  logic [8:0]  next_request;
  logic [8:0]  next_use;
  logic [29:0] next_address;
  logic [5:0]  next_select;
  logic        next_ready;

  // Landing of fetched rows
  logic        land_first_valid;
  logic [1:0]  land_first_band;
  logic [1:0]  land_first_slot;
  logic        land_first_phase;
  logic [5:0]  land_first_select;
  logic [1:0]  land_first_base;
  logic [1:0]  land_base;

  // Reference reader
  logic        reference_request;
  logic [7:0]  reference_next;
  logic [10:0] reference_address;
  logic [1:0]  reference_count;
  logic        reference_head;
  logic [1:0][59:0] reference_store;
  logic        reference_flight;
  logic        reference_flight_macro;
  logic        reference_arrive;
  logic        reference_arrive_macro;
  logic        reference_pop;
  logic        reference_ready;

  // Shift requests
  logic [1:0]  ask_band;
  logic [1:0]  ask_wait;
  logic        ask_want;
  logic        answer_first;
  logic [1:0]  answer_first_band;
  logic        answer_second;
  logic [1:0]  answer_second_band;

  assign following = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  assign line_active = active;

  // Prepare the latest band's beat and fetch from its own state
  // That band stepped in an earlier cycle, so its position and fetch are final here.
  assign latest = (pointer == 2'd0) ? 2'd2 : pointer - 2'd1;

  always_comb begin
    logic [1:0]  n;
    logic [1:0]  shift_ox;
    logic [1:0]  shift_oy;
    logic [7:0]  low_word;
    logic [10:0] low_column;
    logic [10:0] high_column;
    logic        tile_held;
    logic        left;
    logic        right;
    int          ox;
    int          oy;
    int          start;
    int          low_offset;
    int          index;
    int          low_tile;
    int          high_tile;
    int          oy_low;
    int          oy_high;
    int          ox_low;
    int          ox_high;
    int          base;
    int          distance;
    logic        low_touch;
    logic        high_touch;

    n = latest;
    shift_ox = shift_table[n][beat[n][5:4]][6:5];
    shift_oy = shift_table[n][beat[n][5:4]][13:12];
    ox = int'($signed(shift_ox));
    oy = int'($signed(shift_oy));
    tile_held = beat[n][10:4] < shifts_held[n];

    // Find the support's first word column
    start = int'(beat_offset[n]) + ox - 1;
    left = 1'b0;
    low_offset = 0;
    if (start >= 0) begin
      low_word = beat_word[n];
      next_early_low_slot = beat_slot[n];
      low_offset = start;
    end else if (beat_word[n] == 8'd0) begin
      low_word = 8'd0;
      next_early_low_slot = 2'd0;
      left = 1'b1;
    end else begin
      low_word = beat_word[n] - 8'd1;
      next_early_low_slot = (beat_slot[n] == 2'd0) ? 2'd2 : beat_slot[n] - 2'd1;
      low_offset = start + 5;
    end
    right = low_word == 8'(LastWord);
    next_early_high_slot = (next_early_low_slot == 2'd2) ? 2'd0 : next_early_low_slot + 2'd1;

    // Pick each support column, clamped at the edges
    for (int j = 0; j < 4; j++) begin
      if (left) begin
        index = (start + j < 0) ? 0 : start + j;
      end else if (right) begin
        index = (low_offset + j > 3) ? 3 : low_offset + j;
      end else begin
        index = low_offset + j;
      end
      next_early_column[3*j +: 3] = 3'(index);
    end
    next_early_low_shift = (oy - int'($signed(slot_base[n][next_early_low_slot]))) == 1;
    next_early_high_shift = (oy - int'($signed(slot_base[n][next_early_high_slot]))) == 1;

    // Find the last word that band 1's next beat needs in each band
    for (int k = 0; k < 3; k++) begin
      logic [1:0] band_ox;
      int         reach;
      int         high_word;
      band_ox = shift_table[k][beat[0][5:4]][6:5];
      reach = int'(beat_offset[0]) + int'($signed(band_ox)) + 2;
      high_word = (reach >= 5) ? int'(beat_word[0]) + 1 : int'(beat_word[0]);
      if (high_word > LastWord) begin
        high_word = LastWord;
      end
      next_early_held[k] = beat[0][10:4] < shifts_held[k];
      next_early_reach[8*k +: 8] = 8'(high_word);
    end

    // Fetch the next word once its tile shifts are here and its slot is free
    low_column = (fetch_column[n] < 11'd3) ? 11'd0 : fetch_column[n] - 11'd3;
    high_column = (fetch_column[n] > 11'd1016) ? 11'd1023 : fetch_column[n] + 11'd7;
    low_tile = int'(low_column) / 16;
    high_tile = int'(high_column) / 16;
    next_early_fetch = active & (fetch_word[n] < 8'(RowWords)) & tile_held
                     & (high_tile < int'(shifts_held[n]))
                     & (int'(fetch_word[n]) <= int'(low_word) + 2);

    // Row base covering both tile columns that can use the word
    oy_low = int'($signed(shift_table[n][low_tile % 4][13:12]));
    oy_high = int'($signed(shift_table[n][high_tile % 4][13:12]));
    base = (oy_low < oy_high) ? oy_low : oy_high;
    next_early_base = 2'(base);
    for (int i = 0; i < 3; i++) begin
      index = base + 2 + i + (fetch_phase[n] ? 3 : 0);
      next_early_lane[3*i +: 3] = 3'((index > 7) ? 7 : index);
    end

    // Find whether a beat of each tile column uses the word
    // Word w spans columns 5w to 5w + 4, and a tile boundary at column 16 t lies within 7 columns
    // after it or 2 before it. Beats left of the boundary reach the word while 16 t + ox + 1 >= 5w,
    // and beats right of it while 16 t + ox <= 5w + 5.
    ox_low = int'($signed(shift_table[n][low_tile % 4][6:5]));
    ox_high = int'($signed(shift_table[n][high_tile % 4][6:5]));
    distance = int'(fetch_column[n]) - 16 * high_tile;
    low_touch = (low_tile == high_tile) || (distance <= ox_low + 1);
    high_touch = (low_tile != high_tile) && (distance >= ox_high - 5);

    // Keep row a for a beat at the lower row offset and row a + 4 for a beat one row below it
    next_early_outer[0] = (low_touch && (oy_low == base)) || (high_touch && (oy_high == base));
    next_early_outer[1] = (low_touch && (oy_low == base + 1)) || (high_touch && (oy_high == base + 1));
  end

  // Map the following band's fetch rows to macros and addresses
  always_comb begin
    logic [2:0] lane_used;
    logic [2:0] lane_needed;
    logic [1:0] lane_macro [3];
    logic [9:0] lane_base [3];
    logic [2:0] mask;
    logic [2:0] use_mask;
    logic [9:0] address [3];

    // Read row a in the first cycle and row a + 4 in the second only where a beat uses them
    lane_needed = early_phase ? {1'b0, early_outer[1], 1'b1} : {2'b11, early_outer[0]};
    for (int i = 0; i < 3; i++) begin
      lane_used[i] = !(early_phase && (i == 2));
      lane_macro[i] = row_table[early_lane[3*i +: 3]][11:10];
      lane_base[i] = row_table[early_lane[3*i +: 3]][9:0];
      next_select[2*i +: 2] = lane_macro[i];
    end
    for (int m = 0; m < 3; m++) begin
      mask[m] = 1'b0;
      use_mask[m] = 1'b0;
      address[m] = 10'd0;
      for (int i = 2; i >= 0; i--) begin
        if (lane_used[i] && (lane_macro[i] == 2'(m))) begin
          mask[m] = 1'b1;
          address[m] = lane_base[i] + 10'(early_word);
        end
        if (lane_used[i] && lane_needed[i] && (lane_macro[i] == 2'(m))) begin
          use_mask[m] = 1'b1;
        end
      end
      next_address[10*m +: 10] = address[m];
    end
    for (int k = 0; k < 3; k++) begin
      next_request[3*k +: 3] = (early_fetch && (following == 2'(k))) ? mask : 3'b000;
      next_use[3*k +: 3] = (early_fetch && (following == 2'(k))) ? use_mask : 3'b000;
    end

    // Check every band's window for band 1's next beat
    next_ready = early_live;
    for (int k = 0; k < 3; k++) begin
      if (!early_held[k] || !(landed[k] > early_reach[8*k +: 8])) begin
        next_ready = 1'b0;
      end
    end
  end

  // Stall when a read loses its macro to the ring's write
  assign stall = |(head_request[2:0] & ~{3{rd_grant[1]}})
               | |(head_request[5:3] & ~{3{rd_grant[2]}})
               | |(head_request[8:6] & ~{3{rd_grant[3]}});

  assign go = (pointer == 2'd0) ? (head_ready & beat_allow & reference_ready) : go_rotation;
  assign step_issue = go & ~stall;

  // Rotation, positions and fetches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pointer <= 2'd0;
      go_rotation <= 1'b0;
      head_fetch <= 1'b0;
      head_request <= 9'd0;
      head_use <= 9'd0;
      head_ready <= 1'b0;
      early_fetch <= 1'b0;
      early_live <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        beat[k] <= 11'd0;
        beat_offset[k] <= 3'd0;
        fetch_phase[k] <= 1'b0;
      end
    end else if (line_begin) begin
      active <= 1'b1;
      go_rotation <= 1'b0;
      head_fetch <= 1'b0;
      head_request <= 9'd0;
      head_use <= 9'd0;
      head_ready <= 1'b0;
      early_fetch <= 1'b0;
      early_live <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        beat[k] <= 11'd0;
        beat_offset[k] <= 3'd0;
        fetch_phase[k] <= 1'b0;
      end
    end else if (!stall) begin
      pointer <= following;
      head_fetch <= early_fetch;
      head_request <= next_request;
      head_use <= next_use;
      head_ready <= next_ready;
      early_fetch <= next_early_fetch;
      early_live <= active & (beat[0] < 11'd1024);
      if (pointer == 2'd0) begin
        go_rotation <= go;
      end

      // Step the beat
      if (go) begin
        beat[pointer] <= beat[pointer] + 11'd1;
        if (beat_offset[pointer] == 3'd4) begin
          beat_offset[pointer] <= 3'd0;
        end else begin
          beat_offset[pointer] <= beat_offset[pointer] + 3'd1;
        end
        if ((pointer == 2'd2) && (beat[2] == 11'd1023)) begin
          active <= 1'b0;
        end
      end

      // Step the fetch
      if (head_fetch) begin
        if (!fetch_phase[pointer]) begin
          fetch_phase[pointer] <= 1'b1;
        end else begin
          fetch_phase[pointer] <= 1'b0;
        end
      end
    end
  end

  // Step each band's word and fetch position through their own clock gates
  for (genvar k = 0; k < 3; k++) begin : band
    logic word_step;
    logic fetch_step;
    logic word_clk;
    logic fetch_clk;

    assign word_step = line_begin | (~stall & go & (pointer == 2'(k)) & (beat_offset[k] == 3'd4));
    assign fetch_step = line_begin | (~stall & head_fetch & (pointer == 2'(k)) & fetch_phase[k]);

    bcr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_step),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    bcr_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_step),
      .test_enable (test_mode),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_word[k] <= 8'd0;
        beat_slot[k] <= 2'd0;
      end else if (line_begin) begin
        beat_word[k] <= 8'd0;
        beat_slot[k] <= 2'd0;
      end else begin
        beat_word[k] <= beat_word[k] + 8'd1;
        beat_slot[k] <= (beat_slot[k] == 2'd2) ? 2'd0 : beat_slot[k] + 2'd1;
      end
    end

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_word[k] <= 8'd0;
        fetch_column[k] <= 11'd0;
        fetch_slot[k] <= 2'd0;
      end else if (line_begin) begin
        fetch_word[k] <= 8'd0;
        fetch_column[k] <= 11'd0;
        fetch_slot[k] <= 2'd0;
      end else begin
        fetch_word[k] <= fetch_word[k] + 8'd1;
        fetch_column[k] <= fetch_column[k] + 11'd5;
        fetch_slot[k] <= (fetch_slot[k] == 2'd2) ? 2'd0 : fetch_slot[k] + 2'd1;
      end
    end
  end

  // Prepared step details
  always_ff @(posedge clk) begin
    if (!stall) begin
      early_lane <= next_early_lane;
      early_word <= fetch_word[latest];
      early_slot <= fetch_slot[latest];
      early_phase <= fetch_phase[latest];
      early_base <= next_early_base;
      early_outer <= next_early_outer;
      early_held <= next_early_held;
      early_reach <= next_early_reach;
      early_first <= beat[latest] == 11'd0;
      early_x <= beat[latest][9:0];
      early_low_slot <= next_early_low_slot;
      early_high_slot <= next_early_high_slot;
      early_low_shift <= next_early_low_shift;
      early_high_shift <= next_early_high_shift;
      early_column <= next_early_column;
      early_fx <= shift_table[latest][beat[latest][5:4]][4:0];
      early_fy <= shift_table[latest][beat[latest][5:4]][11:7];

      head_address <= next_address;
      head_select <= next_select;
      head_slot <= early_slot;
      head_phase <= early_phase;
      head_base <= early_base;
      head_first <= early_first;
      head_x <= early_x;
      head_low_slot <= early_low_slot;
      head_high_slot <= early_high_slot;
      head_low_shift <= early_low_shift;
      head_high_shift <= early_high_shift;
      head_column <= early_column;
      head_fx <= early_fx;
      head_fy <= early_fy;
      head_corr_col <= early_fx[4];
      head_corr_row <= early_fy[4];
    end
  end

  // Line rows for the ring addresses
  logic table_clk;

  bcr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (line_begin),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < 8; i++) begin
      row_table[i] <= row_entry(line_phase, line_top, i);
    end
  end

  // Carry each fetch to the window with its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_first_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      land_first_valid <= head_fetch & ~stall & ~line_begin;
      land_valid <= land_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_first_band <= pointer;
    land_first_slot <= head_slot;
    land_first_phase <= head_phase;
    land_first_select <= head_select;
    land_first_base <= head_base;
    land_band <= land_first_band;
    land_slot <= land_first_slot;
    land_phase <= land_first_phase;
    land_select <= land_first_select;
    land_base <= land_first_base;
  end

  // Count landed words and keep each slot's row base
  logic landed_clk;
  logic slot_base_clk;

  bcr_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (line_begin | (land_valid & land_phase)),
    .test_enable (test_mode),
    .gated_clk   (landed_clk)
  );

  bcr_clock_gate u_slot_base_gate (
    .clk         (clk),
    .enable      (~line_begin & land_valid & ~land_phase),
    .test_enable (test_mode),
    .gated_clk   (slot_base_clk)
  );

  always_ff @(posedge landed_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        landed[k] <= 8'd0;
      end
    end else if (line_begin) begin
      for (int k = 0; k < 3; k++) begin
        landed[k] <= 8'd0;
      end
    end else begin
      landed[land_band] <= landed[land_band] + 8'd1;
    end
  end

  always_ff @(posedge slot_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 3; s++) begin
          slot_base[k][s] <= 2'd0;
        end
      end
    end else begin
      slot_base[land_band][land_slot] <= land_base;
    end
  end

  // Read band 0 one word ahead
  // A read that loses its macro to the write is asked again in the next cycle.
  assign reference_request = active & (reference_next < 8'(RowWords))
                           & ((2'(reference_count) + 2'(reference_flight) + 2'(reference_arrive)) < 2'd2);
  assign reference_pop = step_issue & (pointer == 2'd2) & ((beat_offset[2] == 3'd4) | (beat[2] == 11'd1023));
  assign reference_ready = reference_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_next <= 8'd0;
      reference_address <= 11'd0;
      reference_count <= 2'd0;
      reference_head <= 1'b0;
      reference_flight <= 1'b0;
      reference_arrive <= 1'b0;
    end else if (line_begin) begin
      reference_next <= 8'd0;
      reference_address <= line_reference;
      reference_count <= 2'd0;
      reference_head <= 1'b0;
      reference_flight <= 1'b0;
      reference_arrive <= 1'b0;
    end else begin
      reference_flight <= reference_request & rd_grant[0];
      reference_arrive <= reference_flight;
      if (reference_request & rd_grant[0]) begin
        reference_next <= reference_next + 8'd1;
        reference_address <= reference_address + 11'd1;
      end
      reference_count <= reference_count + 2'(reference_arrive) - 2'(reference_pop);
      if (reference_pop) begin
        reference_head <= ~reference_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    reference_flight_macro <= reference_address[10];
    reference_arrive_macro <= reference_flight_macro;
  end

  // Store each arriving word through its entry's clock gate
  for (genvar e = 0; e < 2; e++) begin : reference_entry
    logic entry_clk;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reference_arrive & ((reference_head ^ reference_count[0]) == 1'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      reference_store[e] <= reference_arrive_macro ? reference_data[119:60] : reference_data[59:0];
    end
  end

  assign step_reference = reference_store[reference_head][12*beat_offset[0] +: 12];

  // Drive the ring reads
  // rd_req flags every macro of the fetch's rows for the grant, and rd_use only those whose data a
  // beat takes. A macro flagged but not used still refuses the read when its write meets it, so
  // the stalls stay those of the reference tracker.
  always_comb begin
    rd_req = {head_request, 1'b0, reference_request & reference_address[10],
              reference_request & ~reference_address[10]};
    rd_use = {head_use, 1'b0, reference_request & reference_address[10],
              reference_request & ~reference_address[10]};
    rd_addr = {head_address, head_address, head_address, 10'd0, reference_address[9:0], reference_address[9:0]};
  end

  // Ask the fit for each band's shifts, up to two tile columns ahead
  assign ask_want = active & (ask_wait == 2'd0) & (shifts_asked[ask_band] < 7'(Tiles))
                  & (shifts_asked[ask_band] <= beat[ask_band][10:4] + 7'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_band <= 2'd0;
      ask_wait <= 2'd0;
      shift_req <= 1'b0;
      shift_band <= 2'd0;
      shift_column <= 6'd0;
      answer_first <= 1'b0;
      answer_first_band <= 2'd0;
      answer_second <= 1'b0;
      answer_second_band <= 2'd0;
    end else begin
      ask_band <= (ask_band == 2'd2) ? 2'd0 : ask_band + 2'd1;
      shift_req <= ask_want & ~line_begin;
      shift_band <= ask_band + 2'd1;
      shift_column <= shifts_asked[ask_band][5:0];
      answer_first <= shift_req;
      answer_first_band <= shift_band - 2'd1;
      answer_second <= answer_first;
      answer_second_band <= answer_first_band;
      if (line_begin) begin
        ask_wait <= 2'd3;
      end else if (ask_wait != 2'd0) begin
        ask_wait <= ask_wait - 2'd1;
      end
    end
  end

  // Count the shifts asked and held through their own clock gates
  logic asked_clk;
  logic held_clk;

  bcr_clock_gate u_asked_gate (
    .clk         (clk),
    .enable      (line_begin | ask_want),
    .test_enable (test_mode),
    .gated_clk   (asked_clk)
  );

  bcr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (line_begin | (answer_second & shift_valid)),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge asked_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        shifts_asked[k] <= 7'd0;
      end
    end else if (line_begin) begin
      for (int k = 0; k < 3; k++) begin
        shifts_asked[k] <= 7'd0;
      end
    end else begin
      shifts_asked[ask_band] <= shifts_asked[ask_band] + 7'd1;
    end
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        shifts_held[k] <= 7'd0;
      end
    end else if (line_begin) begin
      for (int k = 0; k < 3; k++) begin
        shifts_held[k] <= 7'd0;
      end
    end else begin
      shifts_held[answer_second_band] <= shifts_held[answer_second_band] + 7'd1;
    end
  end

  // Write each band's shift entries through their own clock gates
  for (genvar k = 0; k < 3; k++) begin : table_band
    for (genvar j = 0; j < 4; j++) begin : table_entry
      logic entry_clk;

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (answer_second & shift_valid & ~line_begin & (answer_second_band == 2'(k))
                      & (shifts_held[k][1:0] == 2'(j))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        shift_table[k][j] <= {shift_dy, shift_dx};
      end
    end
  end

  // Present the step to the window and filter
  assign step_band = pointer;
  assign step_first = head_first;
  assign step_x = head_x;
  assign step_low_slot = head_low_slot;
  assign step_high_slot = head_high_slot;
  assign step_low_shift = head_low_shift;
  assign step_high_shift = head_high_shift;
  assign step_column = head_column;
  assign step_fx = head_fx;
  assign step_fy = head_fy;
  assign step_corr_row = head_corr_row;
  assign step_corr_col = head_corr_col;

endmodule
