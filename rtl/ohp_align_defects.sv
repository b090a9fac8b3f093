// ============================================================================
// ohp_align_defects.sv       MFAS tracking, dLOF and dLOM persistence
// ============================================================================

module ohp_align_defects (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [1:0]  word_row,
  input  logic [7:0]  word_col,
  input  logic [7:0]  word_mfas,
  input  logic        word_oof,
  input  logic [15:0] cfg_lof_set,
  input  logic [15:0] cfg_lof_clear,
  input  logic [15:0] cfg_lom_set,
  input  logic [15:0] cfg_lom_clear,
  output logic        lof,
  output logic        lom
);

  localparam int OOM_MISMATCHES = 5;
  localparam int IM_MATCHES     = 2;

  logic frame_tick;
  logic mfas_tick;

  assign frame_tick = word_valid && (word_row == 2'd0) && (word_col == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      mfas_tick <= 1'b0;
    end else begin
      mfas_tick <= frame_tick;
    end
  end

  // ==========================================================================
  // dLOF
  // ==========================================================================

  logic [15:0] lof_count;
  logic        lof_reached;
  logic [15:0] lof_limit;
  logic        lof_restart;

  assign lof_limit   = lof ? cfg_lof_clear : cfg_lof_set;
  assign lof_restart = (word_oof == lof) || lof_reached;

  // The limit compare is registered for timing. A realignment can start a
  // frame one cycle after the last one, so the compare is made for the count
  // and state that this cycle's frame start leaves behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      lof_reached <= 1'b0;
    end else if (!frame_tick) begin
      lof_reached <= (17'(lof_count) + 17'd1) >= 17'(lof_limit);
    end else if (lof_restart) begin
      lof_reached <= (word_oof ? cfg_lof_clear : cfg_lof_set) <= 16'd1;
    end else begin
      lof_reached <= (17'(lof_count) + 17'd2) >= 17'(lof_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lof       <= 1'b0;
      lof_count <= '0;
    end else if (frame_tick) begin
      if (word_oof == lof) begin
        lof_count <= '0;
      end else if (lof_reached) begin
        lof       <= word_oof;
        lof_count <= '0;
      end else begin
        lof_count <= lof_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // MFAS
  // ==========================================================================

  logic       oom;
  logic [7:0] mfas_expected;
  logic       expected_known;
  logic [2:0] mismatch_count;
  logic [1:0] match_count;
  logic       mfas_equal;

  assign mfas_equal = (word_mfas == mfas_expected);

  always_ff @(posedge clk) begin
    if (rst) begin
      oom            <= 1'b1;
      mfas_expected  <= '0;
      expected_known <= 1'b0;
      mismatch_count <= '0;
      match_count    <= '0;
    end else if (frame_tick) begin
      if (word_oof) begin
        oom            <= 1'b1;
        expected_known <= 1'b0;
        match_count    <= '0;
        mismatch_count <= '0;
      end else if (oom) begin
        mfas_expected  <= word_mfas + 1'b1;
        expected_known <= 1'b1;
        if (expected_known && mfas_equal) begin
          if (match_count == 2'(IM_MATCHES - 1)) begin
            oom         <= 1'b0;
            match_count <= '0;
          end else begin
            match_count <= match_count + 1'b1;
          end
        end else begin
          match_count <= '0;
        end
      end else begin
        if (mfas_equal) begin
          mfas_expected  <= mfas_expected + 1'b1;
          mismatch_count <= '0;
        end else if (mismatch_count == 3'(OOM_MISMATCHES - 1)) begin
          oom            <= 1'b1;
          mfas_expected  <= word_mfas + 1'b1;
          mismatch_count <= '0;
        end else begin
          mfas_expected  <= mfas_expected + 1'b1;
          mismatch_count <= mismatch_count + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // dLOM
  // ==========================================================================

  logic [15:0] lom_count;
  logic        lom_reached;
  logic [15:0] lom_limit;
  logic        lom_restart;

  assign lom_limit   = lom ? cfg_lom_clear : cfg_lom_set;
  assign lom_restart = (oom == lom) || lom_reached;

  // Compare for the state after this cycle's tick, as for dLOF
  always_ff @(posedge clk) begin
    if (rst) begin
      lom_reached <= 1'b0;
    end else if (!mfas_tick) begin
      lom_reached <= (17'(lom_count) + 17'd1) >= 17'(lom_limit);
    end else if (lom_restart) begin
      lom_reached <= (oom ? cfg_lom_clear : cfg_lom_set) <= 16'd1;
    end else begin
      lom_reached <= (17'(lom_count) + 17'd2) >= 17'(lom_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lom       <= 1'b0;
      lom_count <= '0;
    end else if (mfas_tick) begin
      if (oom == lom) begin
        lom_count <= '0;
      end else if (lom_reached) begin
        lom       <= oom;
        lom_count <= '0;
      end else begin
        lom_count <= lom_count + 1'b1;
      end
    end
  end

endmodule
