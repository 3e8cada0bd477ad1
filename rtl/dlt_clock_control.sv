`default_nettype none

// Clock gates, reset synchronizers and the reset hand-off between core and cmp.
// Each regional enable is one OR of free-running registers (the command
// registers and the hold terms below), so the wake-up path from a command on
// the pins to the first gated edge stays at one cycle.
module dlt_clock_control (
  input  wire       clk_core,
  input  wire       clk_cmp,
  input  wire       rst_core_n,
  input  wire       rst_cmp_n,
  input  wire       scan_en,

  input  wire       cmd_active_a,
  input  wire       cmd_active_b,
  input  wire       ingress_busy,
  input  wire       xbar_busy,
  input  wire       banks_busy,
  input  wire       read_busy,
  input  wire       request_pending,
  input  wire       map_active,
  input  wire       force_on,

  output wire       clk_free,
  output wire       clk_cmd,
  output wire       clk_ingress,
  output wire       clk_xbar,
  output wire       clk_banks,
  output wire       clk_read,
  output wire       clk_cfg_gated,

  output wire       reset_core,
  output wire       reset_any,
  output wire       core_flush,
  output wire       cmp_reset,
  output wire       cmp_flush,
  output logic [6:0] cycle_count
);

  localparam int RESET_DELAY = 6;

  assign clk_free = clk_core;

  // core reset: request, then the logic six cycles later, once the cmp side
  // has seen the flush and stopped accepting
  logic                   core_request;
  logic [RESET_DELAY-1:0] core_delay;
  logic                   core_flush_q;
  logic                   cmp_reset_seen;

  dlt_reset_sync u_core_reset_sync (
    .clk(clk_free),
    .reset_n_pin(rst_core_n),
    .reset_out(core_request)
  );

  always_ff @(posedge clk_free) begin
    core_delay <= {core_delay[RESET_DELAY-2:0], core_request};
  end

  assign reset_core = core_delay[RESET_DELAY-1];
  assign reset_any = core_request | reset_core;

  // cmp reset and the flush hand-off
  dlt_reset_sync u_cmp_reset_sync (
    .clk(clk_cmp),
    .reset_n_pin(rst_cmp_n),
    .reset_out(cmp_reset)
  );

  dlt_sync #(.WIDTH(1)) u_cmp_reset_to_core (
    .clk(clk_free),
    .reset(1'b0),
    .d(cmp_reset),
    .q(cmp_reset_seen)
  );

  always_ff @(posedge clk_free) begin
    core_flush_q <= reset_any | cmp_reset_seen;
  end

  assign core_flush = core_flush_q;

  logic core_flush_seen;

  dlt_sync #(.WIDTH(1)) u_core_flush_to_cmp (
    .clk(clk_cmp),
    .reset(1'b0),
    .d(core_flush_q),
    .q(core_flush_seen)
  );

  assign cmp_flush = cmp_reset | core_flush_seen;

  // free-running cycle count for the DFI phase stamps
  always_ff @(posedge clk_free) begin
    if (core_request) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  // cfg divider: runs at the core rate while the logic is held in reset, so
  // that every cfg flop takes its reset value, then alternates
  logic cfg_toggle;

  always_ff @(posedge clk_free) begin
    if (reset_core) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  dlt_clock_gate u_gate_cfg (
    .clk(clk_free),
    .enable(cfg_toggle | reset_core),
    .test_enable(scan_en),
    .gated_clock(clk_cfg_gated)
  );

  // hold terms
  logic hold_ingress;
  logic hold_xbar;
  logic hold_banks;
  logic hold_read;
  logic wake_all;

  always_ff @(posedge clk_free) begin
    hold_ingress <= ingress_busy;
    hold_xbar <= ingress_busy | xbar_busy;
    hold_banks <= ingress_busy | xbar_busy | banks_busy | read_busy;
    hold_read <= read_busy | request_pending | core_flush_q;
    wake_all <= force_on | map_active;
  end

  // regional gates
  dlt_clock_gate u_gate_cmd (
    .clk(clk_free),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(clk_cmd)
  );

  dlt_clock_gate u_gate_ingress (
    .clk(clk_free),
    .enable(cmd_active_a | cmd_active_b | hold_ingress | wake_all | map_active | reset_any),
    .test_enable(scan_en),
    .gated_clock(clk_ingress)
  );

  dlt_clock_gate u_gate_xbar (
    .clk(clk_free),
    .enable(hold_xbar | wake_all | map_active | reset_any),
    .test_enable(scan_en),
    .gated_clock(clk_xbar)
  );

  dlt_clock_gate u_gate_banks (
    .clk(clk_free),
    .enable(hold_banks | wake_all | map_active | reset_any),
    .test_enable(scan_en),
    .gated_clock(clk_banks)
  );

  dlt_clock_gate u_gate_read (
    .clk(clk_free),
    .enable(hold_read | wake_all | reset_any),
    .test_enable(scan_en),
    .gated_clock(clk_read)
  );

endmodule

`default_nettype wire
