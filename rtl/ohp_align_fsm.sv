// ============================================================================
// ohp_align_fsm.sv           Presync, in-frame check and flywheel
// ============================================================================

module ohp_align_fsm (
  input  logic        clk,
  input  logic        rst,
  input  logic        token_valid,
  input  logic        hit_valid,
  input  logic        hit_any,
  input  logic [6:0]  hit_offset,
  input  logic        hit_confirm,
  input  logic        check_valid,
  input  logic        check_frame_start,
  input  logic        check_in_frame,
  input  logic [47:0] check_fas,
  output logic [6:0]  shift_offset,
  output logic        search_enable,
  output logic        search_flush,
  output logic        presync_active,
  output logic [6:0]  presync_offset,
  output logic        tag_valid,
  output logic [1:0]  tag_row,
  output logic [7:0]  tag_col,
  output logic        tag_parity,
  output logic        tag_epoch,
  output logic        tag_epoch_ok,
  output logic        tag_realign,
  output logic        tag_in_frame,
  output logic        tag_frame_start,
  output logic        word_oof
);

  localparam logic [47:0] FAS           = 48'hF6F6_F628_2828;
  localparam int          FRAME_WORDS   = 1020;
  localparam int          OOF_FAS_COUNT = 5;

  // ==========================================================================
  // Decisions for the token at the search output
  // ==========================================================================

  logic       oof_state;
  logic       aligned_once;
  logic [9:0] presync_count;
  logic       presync_last;
  logic       offset_same;
  logic       tag_frame_end;
  logic [6:0] tag_offset;
  logic       hunt_hit;
  logic       presync_due;
  logic       presync_pass;
  logic       keep_position;
  logic       realign_now;

  // In the first cycle of OOF the search still shows the compare it held
  // while its clock was gated, since the flush clears it only at the end of
  // that cycle, so no hunt hit is taken then. presync_due needs no such
  // term, since no presync runs in frame.
  assign hunt_hit      = token_valid && oof_state && !search_flush && !presync_active && hit_valid && hit_any;
  assign presync_due   = token_valid && presync_last;
  assign presync_pass  = presync_due && hit_confirm;
  assign keep_position = aligned_once && offset_same && tag_frame_end;
  assign realign_now   = presync_pass && !keep_position;
  assign shift_offset  = realign_now ? presync_offset : tag_offset;
  assign search_enable = oof_state;

  // ==========================================================================
  // Presync
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      presync_active <= 1'b0;
      presync_count  <= '0;
      presync_last   <= 1'b0;
    end else if (hunt_hit) begin
      presync_active <= 1'b1;
      presync_count  <= '0;
      presync_last   <= 1'b0;
    end else if (presync_due) begin
      presync_active <= 1'b0;
      presync_last   <= 1'b0;
    end else if (token_valid && presync_active) begin
      presync_count <= presync_count + 1'b1;
      presync_last  <= (presync_count == 10'(FRAME_WORDS - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presync_offset <= '0;
    end else if (hunt_hit) begin
      presync_offset <= hit_offset;
    end
  end

  // Lags the offsets by a cycle, harmless since presync lasts a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_same <= 1'b0;
    end else begin
      offset_same <= (presync_offset == tag_offset);
    end
  end

  // ==========================================================================
  // In-frame FAS check
  // ==========================================================================

  logic       fas_check;
  logic       fas_ok;
  logic       oof_event;
  logic [2:0] error_count;

  assign fas_check = check_valid && check_frame_start && check_in_frame;
  assign fas_ok    = (check_fas == FAS);
  assign oof_event = fas_check && !fas_ok && (error_count == 3'(OOF_FAS_COUNT - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      oof_state   <= 1'b1;
      error_count <= '0;
    end else if (presync_pass) begin
      oof_state   <= 1'b0;
      error_count <= '0;
    end else if (fas_check) begin
      if (fas_ok) begin
        error_count <= '0;
      end else if (oof_event) begin
        oof_state   <= 1'b1;
        error_count <= '0;
      end else begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // Clears the stale search pipeline at the first edge that the gated clock
  // passes after OOF, and masks its held outputs in the cycle before it
  always_ff @(posedge clk) begin
    if (rst) begin
      search_flush <= 1'b0;
    end else begin
      search_flush <= oof_event && !presync_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_once <= 1'b0;
    end else if (presync_pass) begin
      aligned_once <= 1'b1;
    end
  end

  // Words tagged in frame just before the fifth errored FAS reached the
  // check still carry OOF on the output, hence the OR with the state.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_oof <= 1'b1;
    end else if (check_valid) begin
      word_oof <= !check_in_frame || oof_state || oof_event;
    end
  end

  // ==========================================================================
  // Flywheel
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid   <= 1'b0;
      tag_realign <= 1'b0;
    end else begin
      tag_valid   <= token_valid;
      tag_realign <= token_valid && realign_now;
    end
  end

  // Reset values make the first token row 0 word 0 of an even frame
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_row         <= 2'd3;
      tag_col         <= 8'd254;
      tag_parity      <= 1'b1;
      tag_epoch       <= 1'b0;
      tag_epoch_ok    <= 1'b0;
      tag_in_frame    <= 1'b0;
      tag_frame_start <= 1'b0;
      tag_frame_end   <= 1'b1;
      tag_offset      <= '0;
    end else if (token_valid) begin
      tag_in_frame <= presync_pass || !oof_state;
      tag_epoch_ok <= presync_pass || tag_epoch_ok;
      if (realign_now) begin
        tag_row         <= '0;
        tag_col         <= '0;
        tag_parity      <= 1'b0;
        tag_epoch       <= !tag_epoch;
        tag_frame_start <= 1'b1;
        tag_frame_end   <= 1'b0;
        tag_offset      <= presync_offset;
      end else begin
        tag_frame_start <= tag_frame_end;
        tag_frame_end   <= (tag_row == 2'd3) && (tag_col == 8'd253);
        if (tag_col == 8'd254) begin
          tag_col <= '0;
          tag_row <= tag_row + 1'b1;
          if (tag_row == 2'd3) begin
            tag_parity <= !tag_parity;
          end
        end else begin
          tag_col <= tag_col + 1'b1;
        end
      end
    end
  end

endmodule
