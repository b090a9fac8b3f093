// ============================================================================
// ohp_core_regs.sv          Core side of commit and snapshot
// ============================================================================

module ohp_core_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          hresetn,
  input  logic          cfg_req,
  input  logic [1127:0] cfg_bus,
  input  logic [1:0]    cfg_bus_tim_mode,
  input  logic          snap_req,
  output logic          cfg_ack,
  output logic          snap_ack,
  output logic          snap_take,
  output logic          cfg_lck,
  output logic          cfg_oci,
  output logic          cfg_force_ais,
  output logic          cfg_tim_enable,
  output logic [1:0]    cfg_tim_mode,
  output logic [15:0]   cfg_lof_set,
  output logic [15:0]   cfg_lof_clear,
  output logic [15:0]   cfg_lom_set,
  output logic [15:0]   cfg_lom_clear,
  output logic [7:0]    cfg_bdi_frames,
  output logic [7:0]    cfg_iae_frames,
  output logic [7:0]    cfg_biae_frames,
  output logic [7:0]    cfg_ais_intervals,
  output logic [3:0]    cfg_tti_match,
  output logic [511:0]  cfg_tti_expected,
  output logic [511:0]  cfg_tti_transmit
);

  // Bus layout, low to high: CONTROL[3:0], LOF_PERSIST, LOM_PERSIST,
  // DEFECT_PERSIST, TTI_MATCH[3:0], TTI_EXPECTED, TTI_TRANSMIT
  localparam logic [1127:0] CONFIG_RESET = {
    1024'd0,
    4'd3,
    32'h0303_0505,
    32'h00F6_00F6,
    32'h00F6_00F6,
    4'd0
  };

  logic          host_running;
  logic          cfg_req_sync;
  logic          snap_req_sync;
  logic          hold;
  logic          cfg_capture;
  logic          snap_seen;
  logic          snap_edge;
  logic [1127:0] config_bank;

  // ==========================================================================
  // Crossings from hclk
  // ==========================================================================

  ohp_sync u_host_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (host_running)
  );

  ohp_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  ohp_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // While either domain is in reset the toggle copies stay at zero and
  // request edges are ignored, which matches the reset state of hclk
  assign hold = rst | ~host_running;

  // ==========================================================================
  // Commit
  // ==========================================================================

  // The acknowledge is the copy of the request, so it toggles on capture
  assign cfg_capture = ~hold & (cfg_req_sync ^ cfg_ack);

  always_ff @(posedge clk) begin
    if (hold) begin
      cfg_ack <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack <= cfg_req_sync;
    end
  end

  ohp_reg_bank #(
    .WIDTH       (1128),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cfg_capture),
    .d       (cfg_bus),
    .q       (config_bank)
  );

  ohp_reg_bank #(
    .WIDTH (2)
  ) u_config_tim_mode (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cfg_capture),
    .d       (cfg_bus_tim_mode),
    .q       (cfg_tim_mode)
  );

  // Committed fields
  assign cfg_lck           = config_bank[0];
  assign cfg_oci           = config_bank[1];
  assign cfg_force_ais     = config_bank[2];
  assign cfg_tim_enable    = config_bank[3];
  assign cfg_lof_set       = config_bank[19:4];
  assign cfg_lof_clear     = config_bank[35:20];
  assign cfg_lom_set       = config_bank[51:36];
  assign cfg_lom_clear     = config_bank[67:52];
  assign cfg_bdi_frames    = config_bank[75:68];
  assign cfg_iae_frames    = config_bank[83:76];
  assign cfg_biae_frames   = config_bank[91:84];
  assign cfg_ais_intervals = config_bank[99:92];
  assign cfg_tti_match     = config_bank[103:100];
  assign cfg_tti_expected  = config_bank[615:104];
  assign cfg_tti_transmit  = config_bank[1127:616];

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  assign snap_edge = ~hold & (snap_req_sync ^ snap_seen);

  // The monitor takes its held copy with snap_take, and the acknowledge
  // follows one cycle later
  always_ff @(posedge clk) begin
    if (hold) begin
      snap_seen <= 1'b0;
      snap_take <= 1'b0;
      snap_ack  <= 1'b0;
    end else begin
      if (snap_edge) begin
        snap_seen <= snap_req_sync;
      end
      snap_take <= snap_edge;
      if (snap_take) begin
        snap_ack <= snap_seen;
      end
    end
  end

endmodule
