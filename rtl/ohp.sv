// ============================================================================
// ohp.sv          Dietikon-OHP OTUk section overhead processor
// ============================================================================

module ohp #(
  parameter int POSITIONS = 128
) (
  input  logic          core_clk,
  input  logic          hclk,
  input  logic          scan_clk,
  input  logic          core_rst_n,

  input  logic [127:0]  rx_data,
  input  logic          rx_valid,

  output logic [127:0]  dec_raw_data,
  output logic          dec_raw_valid,
  output logic [7:0]    dec_raw_word,
  output logic [3:0]    dec_raw_tag,
  input  logic          dec_corr_valid,
  input  logic [3:0]    dec_corr_tag,
  input  logic [7:0]    dec_corr_word,
  input  logic [3:0]    dec_corr_byte,
  input  logic [7:0]    dec_corr_value,
  input  logic          dec_corr_done,
  input  logic [15:0]   dec_corr_uncorr,

  output logic [127:0]  tx_data,
  output logic          tx_valid,
  output logic          tx_sor,
  output logic          tx_sof,
  output logic          tx_ais,

  input  logic          cmp_valid_in,
  input  logic [3:0]    cmp_bei_in,
  input  logic          cmp_biae_in,
  input  logic          cmp_bdi_in,
  output logic          cmp_valid_out,
  output logic [3:0]    cmp_bei_out,
  output logic          cmp_biae_out,
  output logic          cmp_bdi_out,

  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic          irq,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  logic core_clock;
  logic bus_clock;
  logic rst;

  ohp_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  ohp_clock_mux u_bus_clock_mux (
    .clk_func (hclk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (bus_clock)
  );

  ohp_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  // Chains are stitched into the netlist, so the ports stay unused here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'd0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Aligned stream
  logic          al_valid;
  logic [127:0]  al_data;
  logic [1:0]    al_row;
  logic [7:0]    al_col;
  logic          al_parity;
  logic          al_epoch;
  logic          al_epoch_ok;
  logic          al_realign;
  logic          oof;
  logic          lof;
  logic          lom;
  logic          pn11_tick;
  logic          pn11_match;

  // Row buffer
  logic [1:0]    row_now;
  logic [1:0]    row_cur;
  logic [3:0]    slot_accept;
  logic [3:0]    slot_parity;
  logic [3:0]    slot_good;
  logic [1:0]    lane_req;
  logic [1:0]    lane_we;
  logic [3:0]    lane_slot;
  logic [15:0]   lane_addr;
  logic [127:0]  lane_wdata;
  logic [1:0]    lane_grant;
  logic [127:0]  lane_rdata;
  logic          eg_valid;
  logic [127:0]  eg_data;
  logic [1:0]    eg_row;
  logic [7:0]    eg_col;
  logic          eg_good;
  logic          eg_parity;

  // Correction queue and engine
  logic [1:0]    q_rd_req;
  logic [15:0]   q_rd_addr;
  logic [1:0]    q_rd_grant;
  logic [63:0]   q_rd_data;
  logic [55:0]   q_count;
  logic [3:0]    q_done;
  logic [63:0]   q_mask;
  logic [4:0]    inc_uncorr;
  logic          uncorr_row_valid;
  logic          uncorr_row_parity;
  logic [1:0]    uncorr_row;
  logic [1:0]    inc_fault_queue;
  logic [4:0]    inc_corrected;
  logic [7:0]    inc_fault_engine;
  logic [8:0]    inc_fault;

  // Section monitor and regenerator
  logic          post_valid;
  logic [127:0]  post_data;
  logic [1:0]    post_row;
  logic [7:0]    post_col;
  logic          post_good;
  logic          post_parity;
  logic          d_ais;
  logic          d_bdi;
  logic          d_iae;
  logic          d_biae;
  logic          d_tim;
  logic [3:0]    mon_bei;
  logic [191:0]  snap_counters;
  logic [511:0]  snap_tti;

  // Registers
  logic          cfg_req;
  logic [1127:0] cfg_bus;
  logic [1:0]    cfg_bus_tim_mode;
  logic          cfg_ack;
  logic          snap_req;
  logic          snap_ack;
  logic          snap_take;
  logic          cfg_lck;
  logic          cfg_oci;
  logic          cfg_force_ais;
  logic          cfg_tim_enable;
  logic [1:0]    cfg_tim_mode;
  logic [15:0]   cfg_lof_set;
  logic [15:0]   cfg_lof_clear;
  logic [15:0]   cfg_lom_set;
  logic [15:0]   cfg_lom_clear;
  logic [7:0]    cfg_bdi_frames;
  logic [7:0]    cfg_iae_frames;
  logic [7:0]    cfg_biae_frames;
  logic [7:0]    cfg_ais_intervals;
  logic [3:0]    cfg_tti_match;
  logic [511:0]  cfg_tti_expected;
  logic [511:0]  cfg_tti_transmit;
  logic [7:0]    status;

  // ==========================================================================
  // Frame aligner
  // ==========================================================================

  ohp_frame_align #(
    .POSITIONS (POSITIONS)
  ) u_frame_align (
    .clk           (core_clock),
    .rst           (rst),
    .scan_en       (scan_en),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .cfg_lof_set   (cfg_lof_set),
    .cfg_lof_clear (cfg_lof_clear),
    .cfg_lom_set   (cfg_lom_set),
    .cfg_lom_clear (cfg_lom_clear),
    .al_valid      (al_valid),
    .al_data       (al_data),
    .al_row        (al_row),
    .al_col        (al_col),
    .al_parity     (al_parity),
    .al_epoch      (al_epoch),
    .al_epoch_ok   (al_epoch_ok),
    .al_realign    (al_realign),
    .oof           (oof),
    .lof           (lof),
    .lom           (lom),
    .pn11_tick     (pn11_tick),
    .pn11_match    (pn11_match)
  );

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  ohp_row_buffer u_row_buffer (
    .clk           (core_clock),
    .rst           (rst),
    .al_valid      (al_valid),
    .al_data       (al_data),
    .al_row        (al_row),
    .al_col        (al_col),
    .al_parity     (al_parity),
    .al_epoch      (al_epoch),
    .al_epoch_ok   (al_epoch_ok),
    .al_realign    (al_realign),
    .lane_req      (lane_req),
    .lane_we       (lane_we),
    .lane_slot     (lane_slot),
    .lane_addr     (lane_addr),
    .lane_wdata    (lane_wdata),
    .dec_raw_data  (dec_raw_data),
    .dec_raw_valid (dec_raw_valid),
    .dec_raw_word  (dec_raw_word),
    .dec_raw_tag   (dec_raw_tag),
    .row_now       (row_now),
    .row_cur       (row_cur),
    .slot_accept   (slot_accept),
    .slot_parity   (slot_parity),
    .slot_good     (slot_good),
    .lane_grant    (lane_grant),
    .lane_rdata    (lane_rdata),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_row        (eg_row),
    .eg_col        (eg_col),
    .eg_good       (eg_good),
    .eg_parity     (eg_parity)
  );

  // ==========================================================================
  // Corrections
  // ==========================================================================

  ohp_corr_queue u_corr_queue (
    .clk               (core_clock),
    .rst               (rst),
    .scan_en           (scan_en),
    .dec_corr_valid    (dec_corr_valid),
    .dec_corr_tag      (dec_corr_tag),
    .dec_corr_word     (dec_corr_word),
    .dec_corr_byte     (dec_corr_byte),
    .dec_corr_value    (dec_corr_value),
    .dec_corr_done     (dec_corr_done),
    .dec_corr_uncorr   (dec_corr_uncorr),
    .row_now           (row_now),
    .row_cur           (row_cur),
    .slot_accept       (slot_accept),
    .slot_parity       (slot_parity),
    .al_epoch          (al_epoch),
    .al_realign        (al_realign),
    .q_rd_req          (q_rd_req),
    .q_rd_addr         (q_rd_addr),
    .q_rd_grant        (q_rd_grant),
    .q_rd_data         (q_rd_data),
    .q_count           (q_count),
    .q_done            (q_done),
    .q_mask            (q_mask),
    .inc_uncorr        (inc_uncorr),
    .uncorr_row_valid  (uncorr_row_valid),
    .uncorr_row_parity (uncorr_row_parity),
    .uncorr_row        (uncorr_row),
    .inc_fault_queue   (inc_fault_queue)
  );

  ohp_corr_engine u_corr_engine (
    .clk              (core_clock),
    .rst              (rst),
    .scan_en          (scan_en),
    .row_now          (row_now),
    .row_cur          (row_cur),
    .al_realign       (al_realign),
    .q_rd_grant       (q_rd_grant),
    .q_rd_data        (q_rd_data),
    .q_count          (q_count),
    .q_done           (q_done),
    .q_mask           (q_mask),
    .lane_grant       (lane_grant),
    .lane_rdata       (lane_rdata),
    .q_rd_req         (q_rd_req),
    .q_rd_addr        (q_rd_addr),
    .lane_req         (lane_req),
    .lane_we          (lane_we),
    .lane_slot        (lane_slot),
    .lane_addr        (lane_addr),
    .lane_wdata       (lane_wdata),
    .inc_corrected    (inc_corrected),
    .inc_fault_engine (inc_fault_engine)
  );

  assign inc_fault = {7'd0, inc_fault_queue} + {1'b0, inc_fault_engine};

  // Slot flags have no user outside the row buffer
  logic unused_slot_good;

  assign unused_slot_good = ^slot_good;

  // ==========================================================================
  // Section monitor
  // ==========================================================================

  ohp_section_monitor u_section_monitor (
    .clk               (core_clock),
    .rst               (rst),
    .scan_en           (scan_en),
    .al_valid          (al_valid),
    .al_data           (al_data),
    .al_row            (al_row),
    .al_col            (al_col),
    .al_parity         (al_parity),
    .al_epoch          (al_epoch),
    .al_epoch_ok       (al_epoch_ok),
    .al_realign        (al_realign),
    .oof               (oof),
    .pn11_tick         (pn11_tick),
    .pn11_match        (pn11_match),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .post_row          (post_row),
    .post_col          (post_col),
    .post_good         (post_good),
    .post_parity       (post_parity),
    .inc_corrected     (inc_corrected),
    .inc_uncorr        (inc_uncorr),
    .inc_fault         (inc_fault),
    .uncorr_row_valid  (uncorr_row_valid),
    .uncorr_row_parity (uncorr_row_parity),
    .uncorr_row        (uncorr_row),
    .cfg_tti_match     (cfg_tti_match),
    .cfg_tim_mode      (cfg_tim_mode),
    .cfg_bdi_frames    (cfg_bdi_frames),
    .cfg_iae_frames    (cfg_iae_frames),
    .cfg_biae_frames   (cfg_biae_frames),
    .cfg_ais_intervals (cfg_ais_intervals),
    .cfg_tti_expected  (cfg_tti_expected),
    .snap_take         (snap_take),
    .d_ais             (d_ais),
    .d_bdi             (d_bdi),
    .d_iae             (d_iae),
    .d_biae            (d_biae),
    .d_tim             (d_tim),
    .mon_bei           (mon_bei),
    .snap_counters     (snap_counters),
    .snap_tti          (snap_tti)
  );

  // ==========================================================================
  // Regenerator
  // ==========================================================================

  ohp_regenerator u_regenerator (
    .clk              (core_clock),
    .rst              (rst),
    .scan_en          (scan_en),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_row           (eg_row),
    .eg_col           (eg_col),
    .eg_good          (eg_good),
    .eg_parity        (eg_parity),
    .cfg_lck          (cfg_lck),
    .cfg_oci          (cfg_oci),
    .cfg_force_ais    (cfg_force_ais),
    .cfg_tim_enable   (cfg_tim_enable),
    .cfg_tti_transmit (cfg_tti_transmit),
    .lof              (lof),
    .lom              (lom),
    .d_ais            (d_ais),
    .d_tim            (d_tim),
    .d_iae            (d_iae),
    .mon_bei          (mon_bei),
    .cmp_valid_in     (cmp_valid_in),
    .cmp_bei_in       (cmp_bei_in),
    .cmp_biae_in      (cmp_biae_in),
    .cmp_bdi_in       (cmp_bdi_in),
    .post_valid       (post_valid),
    .post_data        (post_data),
    .post_row         (post_row),
    .post_col         (post_col),
    .post_good        (post_good),
    .post_parity      (post_parity),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_sor           (tx_sor),
    .tx_sof           (tx_sof),
    .tx_ais           (tx_ais),
    .cmp_valid_out    (cmp_valid_out),
    .cmp_bei_out      (cmp_bei_out),
    .cmp_biae_out     (cmp_biae_out),
    .cmp_bdi_out      (cmp_bdi_out)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  ohp_core_regs u_core_regs (
    .clk               (core_clock),
    .rst               (rst),
    .scan_en           (scan_en),
    .hresetn           (hresetn),
    .cfg_req           (cfg_req),
    .cfg_bus           (cfg_bus),
    .cfg_bus_tim_mode  (cfg_bus_tim_mode),
    .snap_req          (snap_req),
    .cfg_ack           (cfg_ack),
    .snap_ack          (snap_ack),
    .snap_take         (snap_take),
    .cfg_lck           (cfg_lck),
    .cfg_oci           (cfg_oci),
    .cfg_force_ais     (cfg_force_ais),
    .cfg_tim_enable    (cfg_tim_enable),
    .cfg_tim_mode      (cfg_tim_mode),
    .cfg_lof_set       (cfg_lof_set),
    .cfg_lof_clear     (cfg_lof_clear),
    .cfg_lom_set       (cfg_lom_set),
    .cfg_lom_clear     (cfg_lom_clear),
    .cfg_bdi_frames    (cfg_bdi_frames),
    .cfg_iae_frames    (cfg_iae_frames),
    .cfg_biae_frames   (cfg_biae_frames),
    .cfg_ais_intervals (cfg_ais_intervals),
    .cfg_tti_match     (cfg_tti_match),
    .cfg_tti_expected  (cfg_tti_expected),
    .cfg_tti_transmit  (cfg_tti_transmit)
  );

  assign status = {d_tim, d_biae, d_iae, d_bdi, d_ais, lom, lof, oof};

  ohp_ahb_regs u_ahb_regs (
    .hclk             (bus_clock),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .cfg_ack          (cfg_ack),
    .snap_ack         (snap_ack),
    .core_rst         (rst),
    .snap_counters    (snap_counters),
    .snap_tti         (snap_tti),
    .status           (status),
    .cfg_req          (cfg_req),
    .cfg_bus          (cfg_bus),
    .cfg_bus_tim_mode (cfg_bus_tim_mode),
    .snap_req         (snap_req)
  );

endmodule
