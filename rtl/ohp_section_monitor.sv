// ============================================================================
// ohp_section_monitor.sv      SM BIP-8, TTI, defects and counters
// ============================================================================

module ohp_section_monitor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         al_valid,
  input  logic [127:0] al_data,
  input  logic [1:0]   al_row,
  input  logic [7:0]   al_col,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         al_parity,
  input  logic         al_epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         al_epoch_ok,
  input  logic         al_realign,
  input  logic         oof,
  input  logic         pn11_tick,
  input  logic         pn11_match,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  input  logic [1:0]   post_row,
  input  logic [7:0]   post_col,
  input  logic         post_good,
  input  logic         post_parity,
  input  logic [4:0]   inc_corrected,
  input  logic [4:0]   inc_uncorr,
  input  logic [8:0]   inc_fault,
  input  logic         uncorr_row_valid,
  input  logic         uncorr_row_parity,
  input  logic [1:0]   uncorr_row,
  input  logic [3:0]   cfg_tti_match,
  input  logic [1:0]   cfg_tim_mode,
  input  logic [7:0]   cfg_bdi_frames,
  input  logic [7:0]   cfg_iae_frames,
  input  logic [7:0]   cfg_biae_frames,
  input  logic [7:0]   cfg_ais_intervals,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] cfg_tti_expected,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         snap_take,
  output logic         d_ais,
  output logic         d_bdi,
  output logic         d_iae,
  output logic         d_biae,
  output logic         d_tim,
  output logic [3:0]   mon_bei,
  output logic [191:0] snap_counters,
  output logic [511:0] snap_tti
);

  // ==========================================================================
  // Input capture
  // ==========================================================================

  logic [4:0] corrected_step;
  logic [4:0] uncorr_step;
  logic [8:0] fault_step;
  logic       event_valid;
  logic [2:0] event_index;
  logic       interval_tick;
  logic       interval_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_step <= 5'd0;
      uncorr_step    <= 5'd0;
      fault_step     <= 9'd0;
      event_valid    <= 1'b0;
      event_index    <= 3'd0;
      interval_tick  <= 1'b0;
      interval_match <= 1'b0;
    end else begin
      corrected_step <= inc_corrected;
      uncorr_step    <= inc_uncorr;
      fault_step     <= inc_fault;
      event_valid    <= uncorr_row_valid;
      event_index    <= {uncorr_row_parity, uncorr_row};
      interval_tick  <= pn11_tick;
      interval_match <= pn11_match;
    end
  end

  // ==========================================================================
  // Uncorrectable rows, by frame parity and row
  // ==========================================================================

  logic [7:0] uncorr_flag;
  logic       post_row_start;
  logic [2:0] post_index;
  logic       post_mark;

  // A row's flag is read and cleared when the row starts on the post stream.
  // An event in that same cycle is taken into the read.
  assign post_row_start = post_valid & (post_col == 8'd0);
  assign post_index     = {post_parity, post_row};
  assign post_mark      = post_row_start & (uncorr_flag[post_index] | (event_valid & (event_index == post_index)));

  always_ff @(posedge clk) begin
    if (rst | al_realign) begin
      uncorr_flag <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (post_row_start & (post_index == 3'(k))) begin
          uncorr_flag[k] <= 1'b0;
        end else if (event_valid & (event_index == 3'(k))) begin
          uncorr_flag[k] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // BIP-8 before and after correction
  // ==========================================================================

  logic [3:0] before_errors;
  logic       after_valid;
  logic [3:0] after_errors;
  logic       after_marked;
  logic       fail_step;

  /* verilator lint_off PINCONNECTEMPTY */
  ohp_mon_bip_check u_bip_before (
    .clk          (clk),
    .rst          (rst),
    .valid        (al_valid),
    .row          (al_row),
    .col          (al_col),
    .word_ok      (al_epoch_ok & ~oof),
    .restart      (al_realign),
    .mark         (1'b0),
    .data         (al_data),
    .check_valid  (),
    .check_errors (before_errors),
    .check_marked ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ohp_mon_bip_check u_bip_after (
    .clk          (clk),
    .rst          (rst),
    .valid        (post_valid),
    .row          (post_row),
    .col          (post_col),
    .word_ok      (post_good),
    .restart      (1'b0),
    .mark         (post_mark),
    .data         (post_data),
    .check_valid  (after_valid),
    .check_errors (after_errors),
    .check_marked (after_marked)
  );

  assign fail_step = after_valid & (after_errors != 4'd0) & ~after_marked;

  // BEI of the last checked frame
  always_ff @(posedge clk) begin
    if (rst) begin
      mon_bei <= 4'd0;
    end else if (after_valid) begin
      mon_bei <= after_errors;
    end
  end

  // ==========================================================================
  // Row 0 word 0 overhead of the post stream
  // ==========================================================================

  logic       overhead_valid;
  logic       overhead_good;
  logic [5:0] overhead_index;
  logic [7:0] overhead_tti;
  logic [5:0] overhead_status;
  logic       overhead_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      overhead_valid <= 1'b0;
    end else begin
      overhead_valid <= post_row_start & (post_row == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (post_row_start & (post_row == 2'd0)) begin
      overhead_good   <= post_good;
      overhead_index  <= post_data[77:72];
      overhead_tti    <= post_data[71:64];
      overhead_status <= post_data[55:50];
    end
  end

  assign overhead_sample = overhead_valid & overhead_good;

  // ==========================================================================
  // TTI and defects
  // ==========================================================================

  logic [511:0] accepted_tti;

  ohp_mon_tti u_tti (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_valid   (overhead_valid),
    .frame_good    (overhead_good),
    .frame_index   (overhead_index),
    .frame_byte    (overhead_tti),
    .cfg_tti_match (cfg_tti_match),
    .cfg_tim_mode  (cfg_tim_mode),
    .expected_head (cfg_tti_expected[255:0]),
    .accepted      (accepted_tti),
    .d_tim         (d_tim)
  );

  // BEI/BIAE in status[5:2], BDI in status[1], IAE in status[0]
  ohp_persist u_bdi (
    .clk       (clk),
    .rst       (rst),
    .sample    (overhead_sample),
    .value     (overhead_status[1]),
    .threshold (cfg_bdi_frames),
    .defect    (d_bdi)
  );

  ohp_persist u_iae (
    .clk       (clk),
    .rst       (rst),
    .sample    (overhead_sample),
    .value     (overhead_status[0]),
    .threshold (cfg_iae_frames),
    .defect    (d_iae)
  );

  ohp_persist u_biae (
    .clk       (clk),
    .rst       (rst),
    .sample    (overhead_sample),
    .value     (overhead_status[5:2] == 4'b1011),
    .threshold (cfg_biae_frames),
    .defect    (d_biae)
  );

  ohp_persist u_ais (
    .clk       (clk),
    .rst       (rst),
    .sample    (interval_tick),
    .value     (interval_match),
    .threshold (cfg_ais_intervals),
    .defect    (d_ais)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] count [6];

  ohp_counter #(.WIDTH(4)) u_count_bip_before (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (before_errors),
    .restart   (snap_take),
    .count     (count[0])
  );

  ohp_counter #(.WIDTH(4)) u_count_bip_after (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (after_errors),
    .restart   (snap_take),
    .count     (count[1])
  );

  ohp_counter #(.WIDTH(5)) u_count_corrected (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (corrected_step),
    .restart   (snap_take),
    .count     (count[2])
  );

  ohp_counter #(.WIDTH(5)) u_count_uncorr (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (uncorr_step),
    .restart   (snap_take),
    .count     (count[3])
  );

  ohp_counter #(.WIDTH(1)) u_count_fail (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (fail_step),
    .restart   (snap_take),
    .count     (count[4])
  );

  ohp_counter #(.WIDTH(9)) u_count_fault (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (fault_step),
    .restart   (snap_take),
    .count     (count[5])
  );

  // ==========================================================================
  // Snapshot bank
  // ==========================================================================

  logic snap_clk;

  // The held snapshot has no reset. A core reset right after the acknowledge
  // must not clear it before the hclk side has copied it.
  ohp_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_counters <= {count[5], count[4], count[3], count[2], count[1], count[0]};
    snap_tti      <= accepted_tti;
  end

endmodule
