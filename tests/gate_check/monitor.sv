// Clock gate monitor

module gate_check_monitor #(
  parameter int Gates = 1,
  parameter logic [Gates-1:0] OnPclk = '0
);

  longint clk_edges;
  longint pclk_edges;
  longint opens [Gates];
  longint loads [Gates];
  longint same [Gates];
  longint idle [Gates];
  longint refused [Gates];
  bit clk_armed;
  bit pclk_armed;

  logic [Gates-1:0] open_now;
  logic [Gates-1:0] change_now;
  logic [Gates-1:0] enabled_now;
  logic [Gates-1:0] held_now;
  logic [Gates-1:0] reset_now;

  // Read the gates' nets, which the elaborated design carries for this monitor
  assign open_now = bcr_tb.dut.gate_check_open;
  assign change_now = bcr_tb.dut.gate_check_change;
  assign enabled_now = bcr_tb.dut.gate_check_enabled;
  assign held_now = bcr_tb.dut.gate_check_held;
  assign reset_now = bcr_tb.dut.gate_check_reset;

  initial begin
    clk_edges = 0;
    pclk_edges = 0;
    clk_armed = 0;
    pclk_armed = 0;
    for (int i = 0; i < Gates; i++) begin
      opens[i] = 0;
      loads[i] = 0;
      same[i] = 0;
      idle[i] = 0;
      refused[i] = 0;
    end
  end

  // Count one edge of a gate, on the values from before the edge
  // An edge in a register's reset, in test mode or before the first reset is not judged.
  function automatic void count(input int i);
    if (reset_now[i] || bcr_tb.dut.test_mode)
      return;
    if (!open_now[i]) begin
      if (held_now[i])
        refused[i]++;
      return;
    end
    opens[i]++;
    if (change_now[i])
      loads[i]++;
    else if (enabled_now[i])
      same[i]++;
    else
      idle[i]++;
  endfunction

  always @(posedge bcr_tb.clk) begin
    clk_edges++;
    if (clk_armed)
      for (int i = 0; i < Gates; i++)
        if (!OnPclk[i])
          count(i);
    if (!bcr_tb.dut.rst_n)
      clk_armed = 1;
  end

  always @(posedge bcr_tb.pclk) begin
    pclk_edges++;
    if (pclk_armed)
      for (int i = 0; i < Gates; i++)
        if (OnPclk[i])
          count(i);
    if (!bcr_tb.dut.presetn)
      pclk_armed = 1;
  end

  // Report every gate, one line each
  final begin
    $display("gate_check: edges clk %0d pclk %0d gates %0d", clk_edges, pclk_edges, Gates);
    for (int i = 0; i < Gates; i++)
      $display("gate_check: gate %0d opens %0d loads %0d same %0d idle %0d refused %0d", i, opens[i], loads[i],
               same[i], idle[i], refused[i]);
  end

endmodule
