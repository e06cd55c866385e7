// Handshake take checks

`timescale 1ns/1ps

module bcr_handshake_check (
  input logic        clk,
  input logic        pclk,
  input logic        status_take,
  input logic [48:0] status_held,
  input logic [48:0] status_view,
  input logic        config_take,
  input logic [15:0] config_value,
  input logic [7:0]  decay,
  input logic [7:0]  conf_min
);

  import bcr_handshake_watch::*;

  localparam logic [15:0] CONFIG_RESET = 16'h00C0;
  localparam realtime LONG_AGO = -1.0e9;

  // Time of the last change of each held word
  realtime held_changed;
  realtime value_changed;

  // Time of each clock's last rising edge
  realtime pclk_last;
  realtime clk_last;

  initial begin
    pclk_last = LONG_AGO;
    clk_last = LONG_AGO;
  end

  // Note each change of the held words
  // A forever loop rather than always @(word), which Verilator schedules as combinational logic.
  initial begin
    held_changed = LONG_AGO;
    forever begin
      @(status_held);
      held_changed = $realtime;
    end
  end

  initial begin
    value_changed = LONG_AGO;
    forever begin
      @(config_value);
      value_changed = $realtime;
    end
  end

  // Judge each status take a picosecond after its pclk edge.
  // A held word that changes at the edge itself then counts as changed no time before the take.
  always @(posedge pclk) begin
    bit take;
    logic [48:0] word;
    logic [48:0] previous;
    realtime edge_time;
    realtime period;
    realtime age;
    bound = 1;
    take = status_take;
    word = status_held;
    previous = status_view;
    edge_time = $realtime;
    period = edge_time - pclk_last;
    pclk_last = edge_time;
    #(0.001);
    age = edge_time - held_changed;
    if (take) begin
      status_takes++;
      if (age < status_shortest)
        status_shortest = age;
      if (age < period - 0.0005)
        record({$sformatf("status take at the pclk edge at %.3f ns loads u_apb.status_held %.3f ns ", edge_time, age),
                $sformatf("after it changed to %h, less than one pclk period (%.3f ns)", status_held, period)});
      if (status_view !== word)
        record($sformatf("status take at the pclk edge at %.3f ns loads %h, not the held word %h", edge_time,
                         status_view, word));
    end else if (status_view !== previous && status_view !== '0) begin
      record($sformatf("u_apb.status_view changes from %h to %h at the pclk edge at %.3f ns without a take", previous,
                       status_view, edge_time));
    end
  end

  // Judge each configuration take a picosecond after its clk edge
  always @(posedge clk) begin
    bit take;
    logic [15:0] word;
    logic [15:0] previous;
    realtime edge_time;
    realtime period;
    realtime age;
    take = config_take;
    word = config_value;
    previous = {conf_min, decay};
    edge_time = $realtime;
    period = edge_time - clk_last;
    clk_last = edge_time;
    #(0.001);
    age = edge_time - value_changed;
    if (take) begin
      config_takes++;
      if (age < config_shortest)
        config_shortest = age;
      if (age < period - 0.0005)
        record({$sformatf("configuration take at the clk edge at %.3f ns loads u_apb.config_value %.3f ns ",
                          edge_time, age),
                $sformatf("after it changed to %h, less than one clk period (%.3f ns)", config_value, period)});
      if ({conf_min, decay} !== word)
        record($sformatf("configuration take at the clk edge at %.3f ns loads %h, not the held word %h", edge_time,
                         {conf_min, decay}, word));
    end else if ({conf_min, decay} !== previous && {conf_min, decay} !== CONFIG_RESET) begin
      record($sformatf("decay and conf_min change from %h to %h at the clk edge at %.3f ns without a take", previous,
                       {conf_min, decay}, edge_time));
    end
  end

endmodule

bind bcr_apb bcr_handshake_check u_handshake_check (
  .clk          (clk),
  .pclk         (pclk),
  .status_take  (status_take),
  .status_held  (status_held),
  .status_view  (status_view),
  .config_take  (config_take),
  .config_value (config_value),
  .decay        (decay),
  .conf_min     (conf_min)
);
