// APB register file and handshakes

module bcr_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_pclk_n,
  input  logic        apb_rst_clk_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [7:0]  decay,
  output logic [7:0]  conf_min,

  input  logic        status_send,
  input  logic [15:0] status_line_count,
  input  logic        status_locked,
  input  logic [7:0]  status_band_errors,
  input  logic [7:0]  status_sol_errors
);

  localparam logic [31:0] IdValue     = 32'h4243_5201;
  localparam logic [15:0] ConfigReset = 16'h00C0;
  localparam int          StatusWidth = 49;

  // Register addresses
  localparam logic [9:0] AddressId      = 10'h000;
  localparam logic [9:0] AddressConfig  = 10'h001;
  localparam logic [9:0] AddressStatus  = 10'h002;
  localparam logic [9:0] AddressErrors  = 10'h003;
  localparam logic [9:0] AddressActive  = 10'h004;
  localparam logic [9:0] AddressScratch = 10'h005;

  // APB side

  logic        access;
  logic        aligned;
  logic        hit_id;
  logic        hit_config;
  logic        hit_status;
  logic        hit_errors;
  logic        hit_active;
  logic        hit_scratch;
  logic        hit_any;
  logic        hit_writable;
  logic        config_write;
  logic        scratch_write;
  logic        config_enable;
  logic        scratch_enable;

  logic [15:0] config_value;
  logic [15:0] config_read;
  logic [31:0] scratch_value;
  logic        config_toggle;
  logic        config_written;
  logic        config_gated_clk;
  logic        scratch_gated_clk;

  logic [StatusWidth-1:0] status_held;
  logic [StatusWidth-1:0] status_view;
  logic                   status_toggle;
  logic                   status_toggle_seen;
  logic                   status_toggle_last;
  logic                   status_take;
  logic                   status_enable;
  logic                   status_gated_clk;

  logic [31:0] read_value;

  // Decode the access phase
  assign access  = apb_psel & apb_penable & presetn;
  assign aligned = apb_paddr[1:0] == 2'b00;

  assign hit_id      = aligned & (apb_paddr[11:2] == AddressId);
  assign hit_config  = aligned & (apb_paddr[11:2] == AddressConfig);
  assign hit_status  = aligned & (apb_paddr[11:2] == AddressStatus);
  assign hit_errors  = aligned & (apb_paddr[11:2] == AddressErrors);
  assign hit_active  = aligned & (apb_paddr[11:2] == AddressActive);
  assign hit_scratch = aligned & (apb_paddr[11:2] == AddressScratch);

  assign hit_any      = hit_id | hit_config | hit_status | hit_errors | hit_active | hit_scratch;
  assign hit_writable = hit_config | hit_scratch;

  assign config_write  = access & apb_pwrite & hit_config;
  assign scratch_write = access & apb_pwrite & hit_scratch;

  // Open the SCRATCH gate during reset.
  // A gated register whose clock never ticks sees no reset edge in simulation
  // when the reset is low from time zero, so it would stay unknown.
  assign config_enable  = config_write;
  assign scratch_enable = scratch_write | ~presetn;

  // Respond in the access phase only
  assign apb_pready  = 1'b1;
  assign apb_pslverr = access & (apb_pwrite ? ~hit_writable : ~hit_any);
  assign apb_prdata  = (access & ~apb_pwrite) ? read_value : 32'h0;

  // CONFIG reads its reset value until the first write after reset
  assign config_read = config_written ? config_value : ConfigReset;

  // Select read data
  always_comb begin
    read_value = 32'h0;
    if (aligned) begin
      case (apb_paddr[11:2])
        AddressId:      read_value = IdValue;
        AddressConfig:  read_value = {16'h0, config_read};
        AddressStatus:  read_value = {15'h0, status_view[16:0]};
        AddressErrors:  read_value = {16'h0, status_view[32:17]};
        AddressActive:  read_value = {16'h0, status_view[48:33]};
        AddressScratch: read_value = scratch_value;
        default:        read_value = 32'h0;
      endcase
    end
  end

  // Gate the writable registers
  bcr_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_gated_clk)
  );

  bcr_clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      (scratch_enable),
    .test_enable (test_mode),
    .gated_clk   (scratch_gated_clk)
  );

  // Hold CONFIG for the core.
  // It has no reset: presetn would change it at any instant, also while the
  // core takes it. It changes only at a write, together with the toggle.
  always_ff @(posedge config_gated_clk) begin
    config_value <= apb_pwdata[15:0];
  end

  // Write SCRATCH
  always_ff @(posedge scratch_gated_clk or negedge presetn) begin
    if (!presetn) begin
      scratch_value <= 32'h0;
    end else begin
      scratch_value <= apb_pwdata;
    end
  end

  // Flip the configuration toggle at every write.
  // presetn clears the core's copy to the reset value, so nothing is sent
  // after reset, and two sends are always a whole transfer apart.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      config_toggle  <= 1'b0;
      config_written <= 1'b0;
    end else if (config_write) begin
      config_toggle  <= ~config_toggle;
      config_written <= 1'b1;
    end
  end

  // Receive the status toggle.
  // The status handshake belongs to the core, so rst_n clears it on both
  // sides and presetn leaves it running.
  bcr_sync u_status_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (status_toggle),
    .q     (status_toggle_seen)
  );

  always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      status_toggle_last <= 1'b0;
    end else begin
      status_toggle_last <= status_toggle_seen;
    end
  end

  // Take the status on every change of the synchronized toggle
  assign status_take = status_toggle_seen != status_toggle_last;

  // Clear the view at pclk edges while the core is in reset.
  // The clear is synchronous, so a read never sees the view change within
  // its access phase.
  assign status_enable = status_take | ~core_rst_pclk_n;

  bcr_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_enable),
    .test_enable (test_mode),
    .gated_clk   (status_gated_clk)
  );

  always_ff @(posedge status_gated_clk) begin
    if (!core_rst_pclk_n) begin
      status_view <= '0;
    end else begin
      status_view <= status_held;
    end
  end

  // Core side

  logic        config_toggle_seen;
  logic        config_toggle_last;
  logic [3:0]  core_startup;
  logic        config_take;
  logic        send_pending;
  logic        send;
  logic        held_enable;
  logic        held_gated_clk;

  // Receive the configuration toggle.
  // The configuration handshake belongs to the APB side, so presetn clears it
  // on both sides and rst_n leaves it running.
  bcr_sync u_config_sync (
    .clk   (clk),
    .rst_n (apb_rst_clk_n),
    .d     (config_toggle),
    .q     (config_toggle_seen)
  );

  always_ff @(posedge clk or negedge apb_rst_clk_n) begin
    if (!apb_rst_clk_n) begin
      config_toggle_last <= 1'b0;
    end else begin
      config_toggle_last <= config_toggle_seen;
    end
  end

  // Take the configuration on every change of the synchronized toggle
  assign config_take = config_toggle_seen != config_toggle_last;

  // Use the reset configuration at clk edges while the APB side is in reset.
  // The load is synchronous, so the core's logic never sees it change between
  // edges.
  always_ff @(posedge clk) begin
    if (!apb_rst_clk_n) begin
      decay    <= ConfigReset[7:0];
      conf_min <= ConfigReset[15:8];
    end else if (config_take) begin
      decay    <= config_value[7:0];
      conf_min <= config_value[15:8];
    end
  end

  // Count edges after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_startup <= 4'b0000;
    end else begin
      core_startup <= {core_startup[2:0], 1'b1};
    end
  end

  // Delay the line-start send by a cycle.
  // The line count may step on the same edge as the pulse, and the held
  // status must carry the new count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
    end else begin
      send_pending <= status_send;
    end
  end

  // Send once at the fourth edge after reset, then at every line start
  assign send = send_pending | (core_startup[2] & ~core_startup[3]);

  assign held_enable = send;

  bcr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (test_mode),
    .gated_clk   (held_gated_clk)
  );

  // Hold the status for the APB side.
  // It has no reset: rst_n would change it at any instant, also while the APB
  // side takes it. It changes only at a send, together with the toggle.
  always_ff @(posedge held_gated_clk) begin
    status_held <= {conf_min, decay, status_sol_errors, status_band_errors, status_locked, status_line_count};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
    end else if (send) begin
      status_toggle <= ~status_toggle;
    end
  end

endmodule
