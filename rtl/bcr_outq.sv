// Output queue and pacer

module bcr_outq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        line_start,
  input  logic [15:0] line_number,
  input  logic        beat_valid,
  input  logic        beat_sol,
  input  logic [47:0] beat_data,
  output logic [3:0]  outq_count,
  output logic        out_valid,
  output logic        out_sol,
  output logic [47:0] out_data
);

  localparam int Depth = 8;
  localparam int LineBeats = 1024;

  // The line start reaches this unit one cycle after pixel 0 is taken at edge E. Loading the delay
  // at the next edge and opening slot 0 at edge E + 62 lets beat 0 leave the output register in the
  // cycle that ends at edge E + 64.
  localparam logic [5:0] StartDelay = 6'd60;

  // Beat queue
  // Pack the array so that its registers keep their RTL names for sign-off
  logic [Depth-1:0][48:0] entries;
  logic [2:0]   head;
  logic [2:0]   tail;

  logic [5:0]   delay;
  logic [1:0]   pace_line;
  logic [10:0]  released;
  logic [2:0]   timer;
  logic [2:0]   period;

  logic [1:0]   sent_line;
  logic [9:0]   sent_index;
  logic         head_sol;
  logic [1:0]   head_line;
  logic [9:0]   head_index;
  logic [1:0]   line_distance;
  logic         send;

  // Queue the beats in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      outq_count <= 4'd0;
    end else begin
      if (beat_valid) begin
        tail <= tail + 3'd1;
      end
      if (send) begin
        head <= head + 3'd1;
      end
      outq_count <= outq_count + 4'(beat_valid) - 4'(send);
    end
  end

  // Write each entry through its own clock gate
  for (genvar e = 0; e < Depth; e++) begin : entry
    logic entry_clk;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (tail == 3'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= {beat_sol, beat_data};
    end
  end

  // Open one slot every four cycles, or four and five in turn at six lanes
  assign period = ((LANES <= 6) && !released[0]) ? 3'd5 : 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 6'd0;
      pace_line <= 2'd3;
      released <= 11'(LineBeats);
      timer <= 3'd0;
    end else begin
      if (line_start && (line_number >= 16'd7)) begin
        delay <= StartDelay;
      end else if (delay != 6'd0) begin
        delay <= delay - 6'd1;
      end
      if (delay == 6'd1) begin
        pace_line <= pace_line + 2'd1;
        released <= 11'd1;
        timer <= 3'd1;
      end else if (released != 11'(LineBeats)) begin
        if (timer == period) begin
          released <= released + 11'd1;
          timer <= 3'd1;
        end else begin
          timer <= timer + 3'd1;
        end
      end
    end
  end

  // Send the head beat once its slot has opened
  // A beat of a line whose slots have all opened leaves at once, and one of a line whose pacing has
  // not started yet waits.
  assign head_sol = entries[head][48];
  assign head_line = sent_line + 2'(head_sol);
  assign head_index = head_sol ? 10'd0 : sent_index + 10'd1;
  assign line_distance = head_line - pace_line;
  assign send = (outq_count != 4'd0)
              & ((line_distance == 2'd3) | ((line_distance == 2'd0) & (11'(head_index) < released)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_line <= 2'd3;
      sent_index <= 10'(LineBeats - 1);
      out_valid <= 1'b0;
      out_sol <= 1'b0;
      out_data <= 48'd0;
    end else begin
      out_valid <= send;
      out_sol <= send & head_sol;
      out_data <= send ? entries[head][47:0] : 48'd0;
      if (send) begin
        sent_line <= head_line;
        sent_index <= head_index;
      end
    end
  end

endmodule
