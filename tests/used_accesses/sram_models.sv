// SRAM models with the used-access check

module sram_used_access_model #(
  parameter int AddressBits = 10
) (
  input  logic                   clock,
  input  logic                   enable,
  input  logic                   write,
  input  logic                   read,
  input  logic [AddressBits-1:0] address,
  input  logic [63:0]            write_data,
  input  logic [63:0]            bit_mask,
  input  logic                   bist_enable,
  output logic [63:0]            read_data
);

  localparam string ListFolder = "tests/cases/used_accesses";
  localparam int ShownFailures = 3;

  logic [63:0] memory [2**AddressBits];

  // Store and read, on the pins that the design drives
  // A write with read enable also returns the written word, as in the kit's model.
  always @(posedge clock) begin
    if (enable && write) begin
      logic [63:0] merged;
      merged = (memory[address] & ~bit_mask) | (write_data & bit_mask);
      memory[address] <= merged;
      if (read)
        read_data <= merged;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // Run and list
  string name;
  string list_path;
  bit checking;
  longint edge_number;
  longint first_edge;
  longint last_edge;

  // Used accesses, index 0 for reads and 1 for writes
  longint used_edge [2][$];
  int used_address [2][$];
  int next [2];

  longint due_edge;
  int unused_enables;
  int missed_accesses;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Name the macro as the floorplan does, from its instance path
  function automatic string macro_name(input string path);
    int at;
    at = find(path, "u_ring_");
    if (at >= 0) begin
      string ring;
      string index;
      ring = path.substr(at + 7, at + 7);
      at = find(path, "u_sram_");
      if (at < 0)
        return "";
      index = path.substr(at + 7, at + 7);
      return (ring == "0") ? {"ref_", index} : {"ring", ring, "_", index};
    end
    at = find(path, "u_bank_");
    if (find(path, "u_accum") >= 0 && at >= 0)
      return {"acc_", path.substr(at + 7, at + 7)};
    if (find(path, "u_fit") >= 0 && find(path, "u_state") >= 0)
      return "fit";
    return "";
  endfunction

  function automatic string kind_name(input int kind);
    return (kind == 1) ? "write" : "read";
  endfunction

  function automatic void complain(input string message);
    $display("BENCH FAIL used accesses: %s", message);
  endfunction

  // Find the next edge with a used access, so that idle edges cost one compare
  function automatic void find_due();
    due_edge = 64'h7fff_ffff_ffff_ffff;
    for (int k = 0; k < 2; k++)
      if (next[k] < used_edge[k].size() && used_edge[k][next[k]] < due_edge)
        due_edge = used_edge[k][next[k]];
  endfunction

  // Read the run's list and keep this macro's streams
  // A stream is a series of (edge, address) steps. A line 'L E A' adds one step, and 'C D N' copies
  // N steps from D steps back, which may overlap the steps being added.
  task automatic load_list();
    string test;
    string cases;
    string text;
    string word;
    string stream_name;
    string stream_kind;
    int seed;
    int period;
    int file;
    int list_seed;
    int list_period;
    string list_test;
    string list_cases;
    int tokens;
    int count;
    int kind;
    longint value;
    int step_edge [$];
    int step_address [$];

    test = "workload";
    seed = 1;
    cases = "tests/cases";
    period = 10;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%d", period));
    list_path = $sformatf("%s/%s.seed%0d.txt", ListFolder, test, seed);

    // Say plainly when the run has no list
    file = $fopen(list_path, "r");
    if (file == 0) begin
      $display("used accesses: NOT CHECKED for %s, since run test=%s seed=%0d has no list %s", name, test, seed,
               list_path);
      return;
    end
    list_test = "";
    list_cases = "";
    list_seed = -1;
    list_period = -1;
    first_edge = -1;
    last_edge = -1;
    while ($fgets(text, file) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      if ($sscanf(text, "%s", word) != 1)
        continue;
      if (word == "run") begin
        if ($sscanf(text, "run test=%s seed=%d cases=%s period_ns=%d", list_test, list_seed, list_cases,
                    list_period) != 4)
          complain($sformatf("%s: unreadable run line", list_path));
      end else if (word == "edges") begin
        if ($sscanf(text, "edges %d %d", first_edge, last_edge) != 2)
          complain($sformatf("%s: unreadable edges line", list_path));
      end else if (word == "stream") begin
        if ($sscanf(text, "stream %s %s %d %d", stream_name, stream_kind, count, tokens) != 4) begin
          complain($sformatf("%s: unreadable stream line", list_path));
          break;
        end
        kind = (stream_kind == "write") ? 1 : 0;
        step_edge.delete();
        step_address.delete();
        for (int t = 0; t < tokens; t++) begin
          int first;
          int second;
          if ($fgets(text, file) <= 0 || $sscanf(text, "%s %d %d", word, first, second) != 3) begin
            complain($sformatf("%s: stream %s %s ends early", list_path, stream_name, stream_kind));
            break;
          end
          if (stream_name != name)
            continue;
          if (word == "L") begin
            step_edge.push_back(first);
            step_address.push_back(second);
          end else begin
            int from;
            from = step_edge.size() - first;
            if (from < 0) begin
              complain($sformatf("%s: stream %s %s copies from before its start", list_path, stream_name,
                                 stream_kind));
              break;
            end
            for (int i = 0; i < second; i++) begin
              step_edge.push_back(step_edge[from + i]);
              step_address.push_back(step_address[from + i]);
            end
          end
        end
        if (stream_name == name) begin
          if (step_edge.size() != count)
            complain($sformatf("%s: stream %s %s holds %0d accesses, not %0d", list_path, name, stream_kind,
                               step_edge.size(), count));
          value = 0;
          for (int i = 0; i < step_edge.size(); i++) begin
            value += step_edge[i];
            used_edge[kind].push_back(value);
          end
          value = 0;
          for (int i = 0; i < step_address.size(); i++) begin
            value += step_address[i];
            used_address[kind].push_back(int'(value));
          end
        end
      end
    end
    $fclose(file);

    // Check only a run that matches the list's own
    if (list_test != test || list_seed != seed || list_cases != cases || list_period != period) begin
      $display("used accesses: NOT CHECKED for %s, since %s was made for run test=%s seed=%0d cases=%s period_ns=%0d",
               name, list_path, list_test, list_seed, list_cases, list_period);
      return;
    end
    if (first_edge < 1 || last_edge < first_edge) begin
      complain($sformatf("%s: no edges line", list_path));
      return;
    end
    checking = 1;
    find_due();
    $display("used accesses: %s checks %0d reads and %0d writes from edge %0d to %0d against %s", name,
             used_edge[0].size(), used_edge[1].size(), first_edge, last_edge, list_path);
  endtask

  initial begin
    name = macro_name($sformatf("%m"));
    checking = 0;
    edge_number = 0;
    next = '{0, 0};
    unused_enables = 0;
    missed_accesses = 0;
    if (name == "")
      complain($sformatf("%m is no macro of the design's floorplan"));
    else
      load_list();
  end

  // Check each edge against the list
  always @(posedge clock) begin
    int kind;
    bit due [2];
    edge_number = edge_number + 1;

    // Report a BIST enable, since the design ties the BIST port off and this model leaves it out
    if (bist_enable)
      complain($sformatf("%s: BIST enable at edge %0d, which this model does not serve", name, edge_number));
    if (checking && edge_number >= first_edge && (enable || edge_number >= due_edge)) begin
      for (int k = 0; k < 2; k++)
        due[k] = next[k] < used_edge[k].size() && used_edge[k][next[k]] == edge_number;
      kind = write ? 1 : 0;
      if (enable && due[kind] && used_address[kind][next[kind]] == int'(address)) begin
        due[kind] = 0;
        next[kind]++;
      end else if (enable) begin
        unused_enables++;
        if (unused_enables + missed_accesses <= ShownFailures) begin
          if (due[kind])
            complain($sformatf("%s %s at edge %0d addresses %0d, but the used %s there is at %0d", name,
                               kind_name(kind), edge_number, address, kind_name(kind),
                               used_address[kind][next[kind]]));
          else
            complain($sformatf("%s enabled for a %s of address %0d at edge %0d, which no used access needs", name,
                               kind_name(kind), address, edge_number));
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (due[k]) begin
          missed_accesses++;
          if (unused_enables + missed_accesses <= ShownFailures)
            complain($sformatf("%s not enabled for the used %s of address %0d at edge %0d", name, kind_name(k),
                               used_address[k][next[k]], edge_number));
          next[k]++;
        end
      end
      find_due();
    end
  end

  // Count what was left over at the end
  final begin
    if (checking) begin
      int left;
      left = used_edge[0].size() - next[0] + used_edge[1].size() - next[1];
      if (left > 0 && edge_number < last_edge)
        complain($sformatf("%s: the run ended at edge %0d, before %0d used accesses up to edge %0d", name,
                           edge_number, left, last_edge));
      if (unused_enables + missed_accesses > 0)
        complain($sformatf("%s: %0d enables outside the list and %0d used accesses not enabled", name,
                           unused_enables, missed_accesses));
    end
  end

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_used_access_model #(
    .AddressBits (10)
  ) u_port (
    .clock       (A_CLK),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR),
    .write_data  (A_DIN),
    .bit_mask    (A_BM),
    .bist_enable (A_BIST_EN),
    .read_data   (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_used_access_model #(
    .AddressBits (8)
  ) u_port (
    .clock       (A_CLK),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR),
    .write_data  (A_DIN),
    .bit_mask    (A_BM),
    .bist_enable (A_BIST_EN),
    .read_data   (A_DOUT)
  );

endmodule
