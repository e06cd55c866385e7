--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=apb",
       "+test=input_errors",
       "+test=apb_release",
-      "+test=handshake_sweep"
+      "+test=handshake_sweep",
+      "+test=arbitration"
     ]
   },
   "spec": "doc/plan.rst",
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -9,8 +9,10 @@
 
 Builds tb/bcr_tb.sv against the RTL named in design.json with Verilator and runs
 the selected runs from the project root. A RUN is a test name (workload) or a
-test and seed (reset_min:2). With no RUN, every run of the bench is made. The
-handshake take checks of tb/bcr_handshake_check.sv are bound into every run.
+test and seed (reset_min:2). With no RUN, every run of design.json's bench is
+made, and the arbiter bench's run, arbiter. The arbitration checks of
+tb/bcr_arbiter_check.sv and the handshake take checks of tb/bcr_handshake_check.sv
+are bound into every run of bcr_tb.
 --plusargs adds arguments to every run (+trace, +errors=N, +cases=DIR). Logs go to
 build/bench/logs/.
 TEXT
@@ -48,28 +50,51 @@
   period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
 fi
 
-# Default run list, as in design.json
+# Default run list: design.json's bench, then the arbiter bench
 if [ ${#runs[@]} -eq 0 ]; then
-  runs=(workload boundary ramp core_reset apb_reset reset_min:1 reset_min:2 apb input_errors apb_release
-    handshake_sweep)
+  runs=($(python3 -c '
+import json, re
+for entry in json.load(open("design.json"))["bench"]["plusargs"]:
+    test = re.search(r"\+test=(\S+)", entry).group(1)
+    seed = re.search(r"\+seed=(\d+)", entry)
+    print(test + (":" + seed.group(1) if seed else ""))
+'))
+  runs+=(arbiter)
 fi
 
 out=build/bench
 mkdir -p "$out/logs"
 
-# Build, with the handshake take checks bound to the register file
+# Build, with the arbitration checks bound to the arbiter and the handshake take checks to the register file
 # Sign-off's bench may not reach inside the design, so design.json leaves the checks out.
 echo "run_bench: building bcr_tb"
 start=$(date +%s)
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
-  --top-module bcr_tb --Mdir "$out/obj" -o bcr_tb $kit_files $rtl_files tb/bcr_tb.sv tb/bcr_handshake_check.sv \
-  > "$out/logs/build.log" 2>&1 || {
+  --top-module bcr_tb --Mdir "$out/obj" -o bcr_tb $kit_files $rtl_files tb/bcr_tb.sv tb/bcr_arbiter_check.sv \
+  tb/bcr_handshake_check.sv > "$out/logs/build.log" 2>&1 || {
   tail -30 "$out/logs/build.log"
   echo "run_bench: build failed"
   exit 1
 }
 echo "run_bench: built in $(( $(date +%s) - start )) s"
 
+# Build the arbiter bench on the arbiter named in the RTL files
+if printf '%s\n' "${runs[@]}" | grep -qx arbiter; then
+  echo "run_bench: building bcr_arbiter_tb"
+  arbiter_rtl=$(printf '%s\n' $rtl_files | grep 'bcr_ring_arbiter\.sv$' || true)
+  if [ -z "$arbiter_rtl" ]; then
+    echo "run_bench: no bcr_ring_arbiter.sv among the RTL files, so no arbiter bench"
+    exit 1
+  fi
+  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
+    --top-module bcr_arbiter_tb --Mdir "$out/arbiter" -o bcr_arbiter_tb $arbiter_rtl tb/bcr_tb.sv \
+    tb/bcr_arbiter_check.sv tb/bcr_arbiter_tb.sv > "$out/logs/build_arbiter.log" 2>&1 || {
+    tail -30 "$out/logs/build_arbiter.log"
+    echo "run_bench: arbiter bench build failed"
+    exit 1
+  }
+fi
+
 # Run the selected runs, a few at a time
 run_one() {
   local run="$1" test seed args log
@@ -81,7 +106,11 @@
   fi
   log="build/bench/logs/${run/:/_}.log"
   local begin=$(date +%s.%N)
-  ./build/bench/obj/bcr_tb $args $EXTRA +period_ns=$PERIOD > "$log" 2>&1 || true
+  if [ "$test" = arbiter ]; then
+    ./build/bench/arbiter/bcr_arbiter_tb ${args#+test=arbiter} $EXTRA > "$log" 2>&1 || true
+  else
+    ./build/bench/obj/bcr_tb $args $EXTRA +period_ns=$PERIOD > "$log" 2>&1 || true
+  fi
   local seconds=$(echo "$(date +%s.%N) - $begin" | bc)
   local verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
   printf '%-14s %6.1f s  %s\n' "$run" "$seconds" "${verdict:-BENCH FAIL no verdict (crash?)}"
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -2,6 +2,83 @@
 
 `timescale 1ns/1ps
 
+// What the arbitration checks saw, where they are bound to the arbiter
+// Sign-off builds the bench without them, because its bench may not reach inside the design. There
+// bound stays low, and the runs check the ports alone.
+package bcr_arbiter_watch;
+
+  bit bound;
+
+  // Failures, for the bench to report, and how often each check fired
+  string messages [$];
+  int fired [string];
+
+  // Each ring in the current cycle, published at the falling clock edge
+  bit live_refused [4];
+  int live_waited [4];
+  bit live_flag [4];
+  logic [2:0] live_reads [4];
+  int live_count;
+
+  // Conflicts on rings 1 to 3 by outcome, and writes by the waits before their grant
+  longint read_wins_at [16];
+  longint queue_wins_at [16];
+  longint third_waits;
+  longint flag_wins;
+  longint limit_wins;
+  longint granted_after [5];
+
+  // Core resets that met a waiting write
+  longint reset_waits;
+  longint reset_waits_at_three;
+  longint reset_waits_at_four;
+  longint reset_waits_with_flag;
+
+  function automatic void record(input string name, input string message);
+    if (fired.exists(name))
+      fired[name]++;
+    else
+      fired[name] = 1;
+    messages.push_back({name, ": ", message});
+  endfunction
+
+  // Clear everything at the start of a run; the checks set bound at each falling clock edge
+  function automatic void clear();
+    bound = 0;
+    messages.delete();
+    fired.delete();
+    for (int b = 0; b < 4; b++) begin
+      live_refused[b] = 0;
+      live_waited[b] = 0;
+      live_flag[b] = 0;
+      live_reads[b] = 3'b000;
+    end
+    live_count = 0;
+    for (int count = 0; count < 16; count++) begin
+      read_wins_at[count] = 0;
+      queue_wins_at[count] = 0;
+    end
+    third_waits = 0;
+    flag_wins = 0;
+    limit_wins = 0;
+    for (int waits = 0; waits < 5; waits++)
+      granted_after[waits] = 0;
+    reset_waits = 0;
+    reset_waits_at_three = 0;
+    reset_waits_at_four = 0;
+    reset_waits_with_flag = 0;
+  endfunction
+
+  function automatic string fired_list();
+    string text;
+    text = "";
+    foreach (fired[name])
+      text = {text, $sformatf(" %s %0d", name, fired[name])};
+    return text == "" ? " none" : text;
+  endfunction
+
+endpackage
+
 // What the handshake take checks saw, where they are bound to the register file
 // Sign-off builds the bench without them, because its bench may not reach inside the design and a
 // netlist has no register file to bind to. There bound stays low, and the runs check the ports alone.
@@ -68,6 +145,13 @@
 
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
+  // Planned input gaps a line, which move the ring writes against the tracker's reads
+  localparam int PLANNED_GAPS = 2;
+
+  // Arbitration run: lines streamed before the resets, and line starts allowed for each reset
+  localparam int ARBITRATION_LINES = 40;
+  localparam int RESET_SEARCH_LINES = 16;
+
   // Ports
   // The clocks start low, so that no clock edge falls at time 0 whatever value
   // the simulator gives a variable at power-up: the pixel driver would then draw
@@ -178,6 +262,7 @@
 
   // Failure and end of run
   function automatic void finish_run();
+    report_arbitration();
     report_handshakes();
     $display("[%s] %0d errors, %0d cycles, %0d core resets, %0d APB resets", test_name, error_count, cycle,
              core_resets, apb_resets);
@@ -198,6 +283,35 @@
       finish_run();
   endfunction
 
+  // Report what the arbitration checks saw
+  function automatic void report_arbitration();
+    string counts;
+    if (!bcr_arbiter_watch::bound) begin
+      $display("[%s] arbitration checks not bound, so the ports are checked alone", test_name);
+      return;
+    end
+    counts = "";
+    for (int count = 0; count <= 8; count++)
+      counts = {counts, $sformatf(" %0d:%0d/%0d", count, bcr_arbiter_watch::read_wins_at[count],
+                                  bcr_arbiter_watch::queue_wins_at[count])};
+    $display("[%s] conflicts by queue count, read wins/write wins:%s", test_name, counts);
+    $display("[%s] writes that win by the last write's wait %0d, by three waits %0d", test_name,
+             bcr_arbiter_watch::flag_wins, bcr_arbiter_watch::limit_wins);
+    $display("[%s] writes granted after 0, 1, 2, 3 waits: %0d %0d %0d %0d", test_name,
+             bcr_arbiter_watch::granted_after[0], bcr_arbiter_watch::granted_after[1],
+             bcr_arbiter_watch::granted_after[2], bcr_arbiter_watch::granted_after[3]);
+    $display("[%s] core resets while a write waits: %0d (queue at three %0d, at four %0d, with a flag set %0d)",
+             test_name, bcr_arbiter_watch::reset_waits, bcr_arbiter_watch::reset_waits_at_three,
+             bcr_arbiter_watch::reset_waits_at_four, bcr_arbiter_watch::reset_waits_with_flag);
+    $display("[%s] arbitration checks that fired, and how often:%s", test_name, bcr_arbiter_watch::fired_list());
+  endfunction
+
+  // Take the failures of the arbitration checks
+  always @(negedge clk) begin
+    while (bcr_arbiter_watch::messages.size() > 0)
+      fail(bcr_arbiter_watch::messages.pop_front());
+  end
+
   // Report what the handshake take checks saw
   function automatic void report_handshakes();
     if (!bcr_handshake_watch::bound) begin
@@ -447,6 +561,12 @@
   int quota_sol [MAX_LINES];
   bit wrong_first_sol [MAX_LINES];
   bit wrong_first_band [MAX_LINES];
+  bit hold_on;
+  int hold_line;
+  int hold_pixel;
+  int planned_pixel [MAX_LINES][PLANNED_GAPS];
+  int planned_length [MAX_LINES][PLANNED_GAPS];
+  bit planned_taken [MAX_LINES][PLANNED_GAPS];
 
   function automatic void clear_injection();
     for (int line = 0; line < MAX_LINES; line++) begin
@@ -454,9 +574,20 @@
       quota_sol[line] = 0;
       wrong_first_sol[line] = 0;
       wrong_first_band[line] = 0;
+      for (int index = 0; index < PLANNED_GAPS; index++) begin
+        planned_pixel[line][index] = 0;
+        planned_length[line][index] = 0;
+        planned_taken[line][index] = 0;
+      end
     end
   endfunction
 
+  function automatic void rearm_planned_gaps();
+    for (int line = 0; line < MAX_LINES; line++)
+      for (int index = 0; index < PLANNED_GAPS; index++)
+        planned_taken[line][index] = 0;
+  endfunction
+
   function automatic void present(input longint edge_number, input bit valid, input bit sol, input logic [1:0] band,
                                   input logic [11:0] data, input bit from_case, input int line, input int pixel);
     pix_valid = valid;
@@ -473,12 +604,22 @@
   endfunction
 
   function automatic bit take_gap(input longint edge_number);
+    if (hold_on && stream_line == hold_line && stream_pixel == hold_pixel)
+      return 1;
     if (gap_remaining > 0) begin
       gap_remaining--;
       return 1;
     end
     if (stream_pixel == 0 && edge_number - last_pixel0_edge < longint'(min_line_cycles))
       return 1;
+    for (int index = 0; index < PLANNED_GAPS; index++) begin
+      if (!planned_taken[stream_line][index] && planned_length[stream_line][index] > 0 &&
+          stream_pixel == planned_pixel[stream_line][index]) begin
+        planned_taken[stream_line][index] = 1;
+        gap_remaining = planned_length[stream_line][index] - 1;
+        return 1;
+      end
+    end
     if (gap_per_mille > 0 && pixel_random_below(1000) < gap_per_mille) begin
       if (pixel_random_below(1000) < long_gap_per_mille)
         gap_remaining = 20 + pixel_random_below(80);
@@ -555,6 +696,7 @@
       stream_line = 0;
       stream_pixel = 0;
       last_pixel0_edge = -NEVER;
+      rearm_planned_gaps();
     end
     if (edge_number >= junk_first_edge && edge_number <= junk_last_edge)
       present(edge_number, 1, 1, 2'd0, pixels[0], 0, 0, 0);
@@ -1037,6 +1179,7 @@
     stream_line = 0;
     stream_pixel = 0;
     last_pixel0_edge = -NEVER;
+    rearm_planned_gaps();
     @(posedge clk);
     stream_on = 1;
   endtask
@@ -1516,6 +1659,208 @@
     print_figures(0);
   endtask
 
+  // Aimed writes. The bench holds the pixel that completes a ring's word and lets it go in the
+  // cycle after a fetch's first read of that ring (three macros), so that the write meets the fetch's
+  // second read three cycles later. It aims only where the ring's last second read flagged the
+  // write's macro, and only on lines that follow a line with no gaps: an input line longer than
+  // 4,096 cycles lets the queue fill before the next output line starts, and a read may then win
+  // for a few cycles alone.
+  localparam int AIM_PAIR = 0;
+  localparam int AIM_THREE = 1;
+  localparam int AIM_FOUR = 2;
+
+  int aim_tries [3];
+  logic [2:0] second_reads [4];
+
+  always @(negedge clk) begin
+    #(clk_period / 10.0);
+    for (int b = 1; b < 4; b++)
+      if ($countones(bcr_arbiter_watch::live_reads[b]) == 2)
+        second_reads[b] = bcr_arbiter_watch::live_reads[b];
+  end
+
+  // Hold a pixel of the current line until a first read of the ring with the queue count in range
+  task automatic aim_write(input int ring, input int pixel, input int macro, input int low, input int high,
+                           input longint deadline, output bit aimed);
+    int count;
+    aimed = 0;
+    hold_line = stream_line;
+    hold_pixel = pixel;
+    hold_on = 1;
+    while (hold_on && cycle < deadline) begin
+      @(negedge clk);
+      #(clk_period / 10.0);
+      count = bcr_arbiter_watch::live_count;
+      if (stream_line == hold_line && stream_pixel == hold_pixel && count >= low && count <= high &&
+          bcr_arbiter_watch::live_reads[ring] == 3'b111 && second_reads[ring][macro]) begin
+        aimed = 1;
+        hold_on = 0;
+      end
+    end
+    hold_on = 0;
+  endtask
+
+  // Wait for the start of the next odd line, which follows a line with no gaps
+  task automatic wait_aim_line();
+    int line;
+    line = stream_line;
+    while (stream_on && (stream_line == line || stream_line % 2 == 0 || stream_line < DELAY_LINES ||
+                         stream_pixel > 20))
+      @(negedge clk);
+  endtask
+
+  // Aim one ring's word 1 of the line, and its word 2 after a wait for two writes running
+  // With reset_in_wait set, reset the core in word 1's wait instead; waited tells whether it waited.
+  task automatic aim_line(input int kind, input bit reset_in_wait, output bit waited);
+    int ring;
+    int macro;
+    bit aimed;
+    longint deadline;
+
+    waited = 0;
+    ring = 1 + (stream_line / 6) % 3;
+    macro = (stream_line - ring) % 3;
+    deadline = cycle + 160;
+    aim_tries[kind]++;
+    if (kind == AIM_PAIR)
+      aim_write(ring, 36 + ring, macro, 0, 3, deadline, aimed);
+    else if (kind == AIM_THREE)
+      aim_write(ring, 36 + ring, macro, 3, 4, deadline, aimed);
+    else
+      aim_write(ring, 36 + ring, macro, 4, 5, deadline, aimed);
+    if (!aimed)
+      return;
+
+    // The write is requested two cycles after its pixel
+    wait_clk(3);
+    #(clk_period / 10.0);
+    waited = bcr_arbiter_watch::live_refused[ring] && (kind != AIM_THREE || bcr_arbiter_watch::live_count == 3);
+    if (!waited || reset_in_wait)
+      return;
+    if (kind == AIM_PAIR)
+      aim_write(ring, 56 + ring, macro, 0, 3, deadline, aimed);
+  endtask
+
+  // Reset the core at once and restart the stream in the first cycle after the release
+  task automatic reset_and_restart(input string label, input int last_line);
+    $display("[%s] core reset at cycle %0d, input line %0d pixel %0d, %s", test_name, cycle, stream_line, stream_pixel,
+             label);
+    hold_on = 0;
+    stream_on = 0;
+    assert_core_reset();
+    #(CORE_RESET_MIN_NS);
+    release_core_reset();
+    restart_stream_at(core_release_edge + 1, last_line, 0);
+  endtask
+
+  // Aim lines of one kind until a core reset meets an aimed write's wait
+  task automatic reset_in_aimed_wait(input int kind, input string label, input int last_line);
+    bit waited;
+    int tries;
+    waited = 0;
+    tries = 0;
+    while (!waited && tries < RESET_SEARCH_LINES && stream_on) begin
+      wait_aim_line();
+      aim_line(kind, 1, waited);
+      tries++;
+    end
+    if (!waited)
+      fail($sformatf("no aimed write waited %s in %0d tries", label, tries));
+    reset_and_restart({"while a write waits ", label}, last_line);
+  endtask
+
+  // Without the checks the bench cannot see a write wait, and resets 20 cycles into an output line
+  task automatic reset_in_line(input int last_line);
+    int lines_seen;
+    lines_seen = sol_count;
+    while (stream_on && !(sol_count > lines_seen && cycle + 1 - last_sol_edge >= 20)) begin
+      @(negedge clk);
+      #(clk_period / 10.0);
+    end
+    reset_and_restart("20 cycles into an output line", last_line);
+  endtask
+
+  // Move the first ring writes of each output line against the tracker's reads, by a different amount
+  // a line
+  function automatic void plan_arbitration_gaps(input int first_line, input int last_line);
+    for (int line = first_line; line <= last_line && line < MAX_LINES; line++) begin
+      planned_pixel[line][0] = 1;
+      planned_length[line][0] = (line - first_line) % 20;
+      planned_pixel[line][1] = 36;
+      planned_length[line][1] = 1 + ((line - first_line) / 20) % 2;
+    end
+  endfunction
+
+  function automatic void report_aims(input string label);
+    if (!bcr_arbiter_watch::bound)
+      return;
+    $display("[%s] %s: %0d output lines checked; tries %0d pairs, %0d at queue three, %0d at four; reads won at three %0d, writes won at four %0d, by the last write's wait %0d",
+             test_name, label, lines_checked, aim_tries[AIM_PAIR], aim_tries[AIM_THREE], aim_tries[AIM_FOUR],
+             bcr_arbiter_watch::read_wins_at[3], bcr_arbiter_watch::queue_wins_at[4], bcr_arbiter_watch::flag_wins);
+  endfunction
+
+  // Ring arbitration of this revision at output line starts, and core resets while a write waits
+  task automatic test_arbitration();
+    int lines_before;
+    int done_before;
+    bit waited;
+
+    load_case("workload");
+    watchdog_limit = longint'(ARBITRATION_LINES + 2 * RESET_SEARCH_LINES + 24) * 4608;
+    reset_both(200.0);
+    configure(case_decay, case_conf_min);
+    clear_injection();
+    if (!bcr_arbiter_watch::bound)
+      plan_arbitration_gaps(DELAY_LINES, case_lines - 1);
+    start_stream(case_lines - 1, 0);
+
+    // Aim writes near line starts, in turn two writes running, one at queue three and one at four
+    while (stream_line < ARBITRATION_LINES) begin
+      if (bcr_arbiter_watch::bound) begin
+        wait_aim_line();
+        aim_line((stream_line / 2) % 3, 0, waited);
+        if (stream_line % 10 == 9)
+          report_aims($sformatf("input line %0d", stream_line));
+      end else begin
+        wait_pixel(stream_line + 1, 0);
+      end
+    end
+    check_registers("before the resets");
+
+    // Core resets while a write waits: at queue three, and the first of two writes running
+    if (bcr_arbiter_watch::bound) begin
+      reset_in_aimed_wait(AIM_THREE, "with the queue at three", case_lines - 1);
+      wait_pixel(DELAY_LINES, 0);
+      reset_in_aimed_wait(AIM_PAIR, "as the first of two writes running", DELAY_LINES + 2);
+    end else begin
+      reset_in_line(case_lines - 1);
+      wait_pixel(DELAY_LINES, 0);
+      reset_in_line(DELAY_LINES + 2);
+    end
+
+    // Three clean output lines after the last reset
+    lines_before = lines_checked;
+    done_before = lines_done;
+    wait (!stream_on);
+    wait_output_lines(done_before + 3);
+    check_config_in_use("after the resets");
+    if (lines_checked - lines_before != 3)
+      fail($sformatf("%0d of 3 output lines after the last reset checked", lines_checked - lines_before));
+    report_aims("end");
+
+    // Every case of the rule that the design reaches must have occurred
+    if (bcr_arbiter_watch::bound) begin
+      if (bcr_arbiter_watch::read_wins_at[3] == 0)
+        fail("no read won with the queue at three");
+      if (bcr_arbiter_watch::queue_wins_at[4] == 0)
+        fail("no write won with the queue at four alone");
+      if (bcr_arbiter_watch::flag_wins == 0)
+        fail("no write won because its ring's last write waited");
+      if (bcr_arbiter_watch::reset_waits_at_three == 0 || bcr_arbiter_watch::reset_waits < 2)
+        fail("a core reset missed its waiting write");
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Status reads right after an APB reset, and the handshakes across each reset's release
 
@@ -1923,6 +2268,7 @@
       pclk_period = 40.13;
 
     // Initialise every bench variable
+    bcr_arbiter_watch::clear();
     bcr_handshake_watch::clear();
     error_count = 0;
     first_error = "";
@@ -1970,6 +2316,11 @@
     gap_per_mille = 0;
     long_gap_per_mille = 0;
     gap_remaining = 0;
+    hold_on = 0;
+    hold_line = 0;
+    hold_pixel = 0;
+    aim_tries = '{0, 0, 0};
+    second_reads = '{3'b000, 3'b000, 3'b000, 3'b000};
     junk_before_lock = 0;
     min_line_cycles = LINE_PIXELS;
     last_pixel0_edge = -NEVER;
@@ -2039,6 +2390,8 @@
       test_apb();
     else if (test_name == "input_errors")
       test_input_errors();
+    else if (test_name == "arbitration")
+      test_arbitration();
     else if (test_name == "apb_release")
       test_apb_release();
     else if (test_name == "handshake_sweep")
--- /dev/null
+++ b/tb/bcr_arbiter_check.sv
@@ -0,0 +1,176 @@
+// Ring arbitration checks
+
+module bcr_arbiter_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [3:0]  outq_count,
+  input logic [3:0]  wr_req,
+  input logic [7:0]  wr_macro,
+  input logic [11:0] rd_req,
+  input logic [3:0]  wr_grant,
+  input logic [3:0]  rd_grant
+);
+
+  import bcr_arbiter_watch::*;
+
+  // Ring 0 keeps the base rule
+  localparam logic [3:0] REVISED_RINGS = 4'b1110;
+  localparam int QUEUE_LIMIT = 4;
+  localparam int MOST_WAITS = 3;
+
+  // Each ring's waits and flag, followed from the grants seen
+  int unsigned waits [4];
+  bit          waited_last [4];
+
+  logic [3:0] reading;
+  logic [3:0] conflict;
+  logic [3:0] read_wins;
+
+  // Apply the rule to this cycle's requests
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      reading[b] = |rd_req[3*b +: 3];
+      conflict[b] = wr_req[b] && wr_macro[2*b +: 2] != 2'd3 && rd_req[3*b + int'(wr_macro[2*b +: 2])];
+      read_wins[b] = conflict[b] && REVISED_RINGS[b] && int'(outq_count) < QUEUE_LIMIT && waits[b] < MOST_WAITS
+                   && !waited_last[b];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int b = 0; b < 4; b++) begin
+        waits[b] <= 0;
+        waited_last[b] <= 0;
+      end
+    end else begin
+      for (int b = 0; b < 4; b++) begin
+        if (wr_req[b] && wr_grant[b]) begin
+          waits[b] <= 0;
+          waited_last[b] <= waits[b] != 0;
+        end else if (wr_req[b]) begin
+          waits[b] <= waits[b] + 1;
+        end
+      end
+    end
+  end
+
+  // Publish this cycle's state for the bench
+  always @(negedge clk) begin
+    bound = 1;
+    for (int b = 0; b < 4; b++) begin
+      live_refused[b] = rst_n && wr_req[b] && !wr_grant[b];
+      live_waited[b] = rst_n && wr_req[b] ? int'(waits[b]) : 0;
+      live_flag[b] = rst_n && waited_last[b];
+      live_reads[b] = rst_n ? rd_req[3*b +: 3] : 3'b000;
+    end
+    live_count = int'(outq_count);
+  end
+
+  // Assertions on every ring
+  for (genvar b = 0; b < 4; b++) begin : ring
+    no_fourth_wait: assert property (@(posedge clk) disable iff (!rst_n)
+                                     (wr_req[b] && waits[b] >= MOST_WAITS) |-> wr_grant[b])
+      else record("no_fourth_wait", $sformatf("ring %0d refuses a write a fourth cycle (queue %0d)", b, outq_count));
+
+    no_second_wait: assert property (@(posedge clk) disable iff (!rst_n)
+                                     (wr_req[b] && waited_last[b]) |-> wr_grant[b])
+      else record("no_second_wait", $sformatf("ring %0d refuses a write after the ring's last write waited (queue %0d)",
+                            b, outq_count));
+
+    write_follows_rule: assert property (@(posedge clk) disable iff (!rst_n)
+                                         wr_req[b] |-> wr_grant[b] == !read_wins[b])
+      else record("write_follows_rule", $sformatf("ring %0d write grant %b, the rule gives %b (queue %0d, conflict %b, %0d waits, last write waited %b)",
+                            b, wr_grant[b], !read_wins[b], outq_count, conflict[b], waits[b], waited_last[b]));
+
+    read_follows_rule: assert property (@(posedge clk) disable iff (!rst_n)
+                                        reading[b] |-> rd_grant[b] == (!conflict[b] || read_wins[b]))
+      else record("read_follows_rule", $sformatf("ring %0d read grant %b, the rule gives %b (queue %0d, conflict %b, %0d waits, last write waited %b)",
+                            b, rd_grant[b], !conflict[b] || read_wins[b], outq_count, conflict[b], waits[b],
+                            waited_last[b]));
+
+    one_owner: assert property (@(posedge clk) disable iff (!rst_n) conflict[b] |-> !(wr_grant[b] && rd_grant[b]))
+      else record("one_owner", $sformatf("ring %0d grants the read and the write of macro %0d together", b,
+                            wr_macro[2*b +: 2]));
+
+    known_macro: assert property (@(posedge clk) disable iff (!rst_n)
+                                  wr_req[b] |-> wr_macro[2*b +: 2] < (b == 0 ? 2'd2 : 2'd3))
+      else record("known_macro", $sformatf("ring %0d writes macro %0d, which it does not have", b, wr_macro[2*b +: 2]));
+  end
+
+  // No write is pending in reset or in the first cycle after it
+  logic held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= 1'b1;
+    end else begin
+      held <= 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    no_write_in_reset: assert ((rst_n && !held) || wr_req == 4'd0)
+      else record("no_write_in_reset", $sformatf("write request %b in reset or in the first cycle after it", wr_req));
+  end
+
+  // Count the outcomes of conflicts on the revised rings
+  // A write that wins counts under a reason only where that reason alone decides.
+  always @(posedge clk) begin
+    if (rst_n) begin
+      for (int b = 0; b < 4; b++) begin
+        if (conflict[b] && REVISED_RINGS[b]) begin
+          if (read_wins[b]) begin
+            read_wins_at[int'(outq_count)]++;
+            if (waits[b] == MOST_WAITS - 1)
+              third_waits++;
+          end else if (waits[b] < MOST_WAITS && !waited_last[b]) begin
+            queue_wins_at[int'(outq_count)]++;
+          end else if (int'(outq_count) < QUEUE_LIMIT && waits[b] < MOST_WAITS) begin
+            flag_wins++;
+          end else if (int'(outq_count) < QUEUE_LIMIT && !waited_last[b]) begin
+            limit_wins++;
+          end
+        end
+        if (wr_req[b] && wr_grant[b])
+          granted_after[waits[b] > MOST_WAITS ? MOST_WAITS + 1 : waits[b]]++;
+      end
+    end
+  end
+
+  // Count the core resets that meet a waiting write
+  // The state published at the last falling clock edge is taken, because this cycle's requests may
+  // already be cleared by the reset.
+  always @(negedge rst_n) begin
+    bit waiting;
+    bit flag;
+    waiting = 0;
+    flag = 0;
+    for (int b = 0; b < 4; b++) begin
+      if (live_refused[b] || live_waited[b] > 0)
+        waiting = 1;
+      if (live_flag[b])
+        flag = 1;
+    end
+    if (waiting) begin
+      reset_waits++;
+      if (live_count == QUEUE_LIMIT - 1)
+        reset_waits_at_three++;
+      if (live_count >= QUEUE_LIMIT)
+        reset_waits_at_four++;
+      if (flag)
+        reset_waits_with_flag++;
+    end
+  end
+
+endmodule
+
+bind bcr_ring_arbiter bcr_arbiter_check u_arbiter_check (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .outq_count (outq_count),
+  .wr_req     (wr_req),
+  .wr_macro   (wr_macro),
+  .rd_req     (rd_req),
+  .wr_grant   (wr_grant),
+  .rd_grant   (rd_grant)
+);
--- /dev/null
+++ b/tb/bcr_arbiter_tb.sv
@@ -0,0 +1,440 @@
+// Ring arbiter testbench
+
+`timescale 1ns/1ps
+
+module bcr_arbiter_tb;
+
+  localparam real PERIOD = 10.0;
+  localparam int RANDOM_CYCLES = 40000;
+
+  logic        clk;
+  logic        rst_n;
+  logic [3:0]  outq_count;
+  logic [3:0]  wr_req;
+  logic [7:0]  wr_macro;
+  logic [11:0] rd_req;
+  logic [3:0]  wr_grant;
+  logic [3:0]  rd_grant;
+
+  bcr_ring_arbiter dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .outq_count (outq_count),
+    .wr_req     (wr_req),
+    .wr_macro   (wr_macro),
+    .rd_req     (rd_req),
+    .wr_grant   (wr_grant),
+    .rd_grant   (rd_grant)
+  );
+
+  string test_name;
+  string phase;
+  int unsigned seed;
+  int error_count;
+  int error_limit;
+  int step_misses;
+  string first_error;
+  longint cycle;
+  int checked;
+
+  // Outcomes seen by the directed steps
+  int three_waits;
+  int fourth_refused;
+  int second_refused;
+  int boundary_pairs;
+  int queue_three;
+  int queue_four;
+  int reset_waits [4];
+
+  logic [31:0] random_state;
+
+  function automatic int random_below(input int bound);
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return int'(random_state % 32'(bound));
+  endfunction
+
+  function automatic void finish_run();
+    $display("[%s] %0d errors, %0d cycles, %0d grant checks, %0d of them missed", test_name, error_count, cycle, checked,
+             step_misses);
+    if (bcr_arbiter_watch::bound) begin
+      $display("[%s] the checks saw %0d third waits, %0d writes won by the last write's wait, %0d by three waits",
+               test_name, bcr_arbiter_watch::third_waits, bcr_arbiter_watch::flag_wins, bcr_arbiter_watch::limit_wins);
+      $display("[%s] arbitration checks that fired, and how often:%s", test_name, bcr_arbiter_watch::fired_list());
+    end
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %s", first_error);
+    $finish;
+  endfunction
+
+  function automatic void fail(input string message);
+    error_count++;
+    if (error_count == 1)
+      first_error = message;
+    if (error_count <= 10)
+      $display("ERROR [%s] %s", test_name, message);
+    if (error_count >= error_limit)
+      finish_run();
+  endfunction
+
+  initial begin
+    clk = 0;
+    forever #(PERIOD / 2.0) clk = ~clk;
+  end
+
+  always @(posedge clk) begin
+    cycle = cycle + 1;
+  end
+
+  // Take the failures of the arbitration checks
+  always @(negedge clk) begin
+    while (bcr_arbiter_watch::messages.size() > 0)
+      fail({phase, ": ", bcr_arbiter_watch::messages.pop_front()});
+  end
+
+  // ---------------------------------------------------------------------------
+  // Steps: drive after the falling edge, check the grants before the rising edge
+
+  task automatic idle();
+    wr_req = 4'd0;
+    rd_req = 12'd0;
+  endtask
+
+  task automatic next_cycle();
+    @(posedge clk);
+    @(negedge clk);
+    #(1.0);
+  endtask
+
+  // Drive one ring for a cycle and check its grants
+  task automatic step(input int ring, input bit write, input int macro, input logic [2:0] reads, input int count,
+                      input bit want_write, input bit want_read, input string label);
+    wr_req = 4'd0;
+    rd_req = 12'd0;
+    wr_req[ring] = write;
+    wr_macro[2*ring +: 2] = 2'(macro);
+    rd_req[3*ring +: 3] = reads;
+    outq_count = 4'(count);
+    #(1.0);
+    checked++;
+    if ((write && wr_grant[ring] !== want_write) || (reads != 3'd0 && rd_grant[ring] !== want_read))
+      step_misses++;
+    if (write && wr_grant[ring] !== want_write)
+      fail($sformatf("%s: ring %0d write grant %b, expected %b (queue %0d, reads %03b, macro %0d)", label, ring,
+                     wr_grant[ring], want_write, count, reads, macro));
+    if (reads != 3'd0 && rd_grant[ring] !== want_read)
+      fail($sformatf("%s: ring %0d read grant %b, expected %b (queue %0d, reads %03b, macro %0d)", label, ring,
+                     rd_grant[ring], want_read, count, reads, macro));
+    next_cycle();
+  endtask
+
+  // A write that meets no read, granted at once
+  task automatic clean_write(input int ring, input int macro, input string label);
+    step(ring, 1, macro, 3'b000, 0, 1, 1, label);
+  endtask
+
+  // Assert the core reset in the middle of the cycle and release it two cycles later
+  task automatic reset_now();
+    #(2.0);
+    rst_n = 0;
+    idle();
+    repeat (2) @(negedge clk);
+    #(2.0);
+    rst_n = 1;
+    next_cycle();
+  endtask
+
+  task automatic reset_quietly();
+    idle();
+    reset_now();
+  endtask
+
+  function automatic logic [2:0] flag(input int macro);
+    return 3'b001 << macro;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Directed cases on one revised ring
+
+  // A write waits three cycles, then wins the fourth
+  task automatic three_wait_case(input int ring, input int macro);
+    phase = $sformatf("three waits, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    for (int k = 1; k <= 3; k++)
+      step(ring, 1, macro, 3'b111, 2, 0, 1, $sformatf("wait %0d", k));
+    step(ring, 1, macro, 3'b111, 2, 1, 0, "fourth cycle");
+    three_waits++;
+    fourth_refused++;
+
+    // The next write may not wait, the one after may
+    step(ring, 1, (macro + 1) % 3, 3'b111, 0, 1, 0, "write after three waits");
+    second_refused++;
+    step(ring, 1, macro, flag(macro), 0, 0, 1, "third write");
+    clean_write(ring, macro, "third write after its wait");
+  endtask
+
+  // Two writes running, across the ring's macro boundary
+  task automatic running_case(input int ring);
+    phase = $sformatf("two writes running, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    for (int macro = 0; macro < 3; macro++) begin
+      step(ring, 1, macro, 3'b111, 1, 0, 1, $sformatf("write to macro %0d waits", macro));
+      clean_write(ring, macro, "granted after one wait");
+      step(ring, 1, (macro + 1) % 3, flag((macro + 1) % 3), 1, 1, 0, "next write, next macro");
+      boundary_pairs++;
+      second_refused++;
+      step(ring, 1, (macro + 1) % 3, flag((macro + 1) % 3), 1, 0, 1, "the write after may wait again");
+      step(ring, 1, (macro + 1) % 3, flag((macro + 1) % 3), 1, 0, 1, "and a second cycle");
+      clean_write(ring, (macro + 1) % 3, "granted after two waits");
+      clean_write(ring, macro, "write with no read");
+    end
+
+    // A read of another macro is no conflict, and idle cycles keep the flag
+    step(ring, 1, 0, flag(0), 2, 0, 1, "wait before idle cycles");
+    clean_write(ring, 0, "granted");
+    idle();
+    repeat (7) next_cycle();
+    step(ring, 1, 1, flag(2), 2, 1, 1, "read of another macro");
+    step(ring, 1, 2, flag(2), 2, 0, 1, "waits again after a write that did not");
+    clean_write(ring, 2, "granted after its wait");
+    idle();
+    repeat (9) next_cycle();
+    step(ring, 1, 0, 3'b111, 2, 1, 0, "flag kept over idle cycles");
+  endtask
+
+  // The queue count against the limit of four
+  task automatic queue_case(input int ring);
+    phase = $sformatf("queue count, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    for (int count = 0; count <= 8; count++) begin
+      reset_quietly();
+      step(ring, 1, count % 3, 3'b111, count, count >= 4, count < 4, $sformatf("queue at %0d", count));
+      if (count < 4)
+        clean_write(ring, count % 3, "granted");
+    end
+    queue_three++;
+    queue_four++;
+
+    // The count rises to four while a write waits
+    reset_quietly();
+    step(ring, 1, 1, 3'b010, 3, 0, 1, "waits at three");
+    step(ring, 1, 1, 3'b010, 4, 1, 0, "wins at four");
+    step(ring, 1, 2, 3'b100, 3, 1, 0, "next write may not wait");
+
+    // The count falls below four while a write is refused
+    reset_quietly();
+    step(ring, 1, 0, 3'b001, 5, 1, 0, "wins at five");
+    step(ring, 1, 0, 3'b001, 3, 0, 1, "next write waits at three");
+    step(ring, 1, 0, 3'b001, 3, 0, 1, "second wait");
+    step(ring, 1, 0, 3'b001, 4, 1, 0, "wins at four");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core resets while a write waits
+
+  // After a reset a write must be able to wait three cycles again
+  task automatic check_cleared(input int ring, input int count, input string label);
+    for (int k = 1; k <= 3; k++)
+      step(ring, 1, 2, 3'b111, count, 0, 1, $sformatf("%s, wait %0d", label, k));
+    step(ring, 1, 2, 3'b111, count, 1, 0, {label, ", fourth cycle"});
+  endtask
+
+  task automatic reset_cases(input int ring);
+    int other;
+    other = ring == 3 ? 1 : ring + 1;
+
+    // In each of the three waits
+    for (int waited = 1; waited <= 3; waited++) begin
+      phase = $sformatf("reset in wait %0d of three, ring %0d", waited, ring);
+      $display("[%s] %s", test_name, phase);
+      reset_quietly();
+      for (int k = 1; k < waited; k++)
+        step(ring, 1, 0, 3'b111, 2, 0, 1, $sformatf("wait %0d", k));
+      step_then_reset(ring, 0, 3'b111, 2, 0, 1, $sformatf("wait %0d", waited));
+      reset_waits[0]++;
+      check_cleared(ring, 2, "after the reset");
+    end
+
+    // In the wait of the first of two writes running, and with the ring's flag set
+    phase = $sformatf("reset in the first of two writes running, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    step_then_reset(ring, 1, 3'b010, 1, 0, 1, "first write waits");
+    step(ring, 1, 2, 3'b100, 1, 0, 1, "next write may wait");
+    clean_write(ring, 2, "granted after its wait");
+    phase = $sformatf("reset with the flag set, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    wr_req = 4'd0;
+    rd_req = 12'd0;
+    wr_req[other] = 1;
+    wr_macro[2*other +: 2] = 2'd1;
+    rd_req[3*other +: 3] = 3'b010;
+    outq_count = 4'd1;
+    #(1.0);
+    if (wr_grant[other] !== 1'b0 || rd_grant[other] !== 1'b1) begin
+      step_misses++;
+      fail($sformatf("%s: ring %0d write grant %b, read grant %b, expected the read to win", phase, other,
+                     wr_grant[other], rd_grant[other]));
+    end
+    checked++;
+    reset_now();
+    reset_waits[1]++;
+    step(ring, 1, 0, 3'b001, 1, 0, 1, "write after the reset may wait");
+    clean_write(ring, 0, "granted");
+    check_cleared(other, 1, "other ring after the reset");
+
+    // With the queue at three, and at four after a wait at three
+    phase = $sformatf("reset in a wait at queue three, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    step_then_reset(ring, 2, 3'b100, 3, 0, 1, "waits at three");
+    reset_waits[2]++;
+    check_cleared(ring, 3, "after the reset, queue at three");
+    phase = $sformatf("reset in a wait at queue four, ring %0d", ring);
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    step(ring, 1, 1, 3'b010, 3, 0, 1, "waits at three");
+    step_then_reset(ring, 1, 3'b010, 4, 1, 0, "pending at four");
+    reset_waits[3]++;
+    step(ring, 1, 1, 3'b010, 4, 1, 0, "after the reset, queue at four");
+    check_cleared(ring, 3, "after the reset, queue at three");
+  endtask
+
+  // Drive a step, check it, and reset before the cycle ends
+  task automatic step_then_reset(input int ring, input int macro, input logic [2:0] reads, input int count,
+                                 input bit want_write, input bit want_read, input string label);
+    wr_req = 4'd0;
+    rd_req = 12'd0;
+    wr_req[ring] = 1;
+    wr_macro[2*ring +: 2] = 2'(macro);
+    rd_req[3*ring +: 3] = reads;
+    outq_count = 4'(count);
+    #(1.0);
+    checked++;
+    if (wr_grant[ring] !== want_write || rd_grant[ring] !== want_read) begin
+      step_misses++;
+      fail($sformatf("%s: ring %0d write grant %b, read grant %b, expected %b and %b", label, ring, wr_grant[ring],
+                     rd_grant[ring], want_write, want_read));
+    end
+    reset_now();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Ring 0 keeps the base rule
+
+  task automatic reference_case();
+    phase = "ring 0";
+    $display("[%s] %s", test_name, phase);
+    reset_quietly();
+    for (int count = 0; count <= 8; count += 4) begin
+      step(0, 1, 0, 3'b001, count, 1, 0, $sformatf("ring 0 write wins at queue %0d", count));
+      step(0, 1, 1, 3'b001, count, 1, 1, "ring 0 read of the other macro");
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Random traffic on every ring, with the checks judging each cycle
+
+  task automatic random_traffic();
+    int gap [4];
+    int count;
+    logic [3:0] granted;
+    phase = "random traffic";
+    $display("[%s] %s, %0d cycles", test_name, phase, RANDOM_CYCLES);
+    reset_quietly();
+    count = 0;
+    granted = 4'd0;
+    for (int b = 0; b < 4; b++)
+      gap[b] = random_below(4);
+    for (int n = 0; n < RANDOM_CYCLES; n++) begin
+      // Each ring's requester holds its write until granted
+      for (int b = 0; b < 4; b++) begin
+        if (granted[b]) begin
+          wr_req[b] = 0;
+          gap[b] = random_below(3) == 0 ? 0 : random_below(24);
+        end
+        if (!wr_req[b]) begin
+          if (gap[b] == 0) begin
+            wr_req[b] = 1;
+            wr_macro[2*b +: 2] = 2'(random_below(b == 0 ? 2 : 3));
+          end else begin
+            gap[b]--;
+          end
+        end
+        rd_req[3*b +: 3] = random_below(2) == 0 ? 3'(random_below(8)) : 3'b000;
+        if (b == 0)
+          rd_req[2] = 1'b0;
+      end
+
+      // The queue count wanders over its whole range
+      if (random_below(4) == 0)
+        count = count == 0 ? 1 : count == 8 ? 7 : count + (random_below(2) == 0 ? -1 : 1);
+      outq_count = 4'(count);
+      #(1.0);
+      granted = wr_req & wr_grant;
+      if (random_below(2000) == 0) begin
+        reset_now();
+        granted = 4'd0;
+        for (int b = 0; b < 4; b++)
+          gap[b] = random_below(4);
+      end else begin
+        next_cycle();
+      end
+    end
+    idle();
+  endtask
+
+  initial begin
+    bcr_arbiter_watch::clear();
+    test_name = "arbiter";
+    seed = 1;
+    error_limit = 20;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("errors=%d", error_limit));
+    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101 + 1);
+    error_count = 0;
+    step_misses = 0;
+    first_error = "";
+    cycle = 0;
+    checked = 0;
+    phase = "start";
+    rst_n = 1;
+    outq_count = 4'd0;
+    wr_macro = 8'd0;
+    idle();
+    $display("[%s] seed %0d", test_name, seed);
+    @(negedge clk);
+    #(1.0);
+    if (!bcr_arbiter_watch::bound)
+      fail("the arbitration checks are not bound");
+
+    for (int ring = 1; ring < 4; ring++) begin
+      three_wait_case(ring, ring - 1);
+      running_case(ring);
+      queue_case(ring);
+      reset_cases(ring);
+    end
+    reference_case();
+    random_traffic();
+
+    // Every directed case must have run on each ring
+    if (three_waits != 3 || fourth_refused != 3 || queue_three != 3 || queue_four != 3 || boundary_pairs != 9)
+      fail("bench error: a directed case did not run on every ring");
+    for (int kind = 0; kind < 4; kind++)
+      if (reset_waits[kind] == 0)
+        fail($sformatf("bench error: reset case %0d did not run", kind));
+    if (bcr_arbiter_watch::limit_wins == 0 || bcr_arbiter_watch::flag_wins == 0 || bcr_arbiter_watch::third_waits == 0)
+      fail("the checks saw no write win by three waits or by the last write's wait");
+    $display("[%s] directed: %0d three waits, %0d writes that could not wait twice running, %0d across a macro boundary",
+             test_name, three_waits, second_refused, boundary_pairs);
+    $display("[%s] resets in a wait: %0d in three waits, %0d in two writes running, %0d at queue three, %0d at four",
+             test_name, reset_waits[0], reset_waits[1], reset_waits[2], reset_waits[3]);
+    finish_run();
+  end
+
+endmodule
