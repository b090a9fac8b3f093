// ============================================================================
// ohp_dwell_tb.sv           Aligner dwell after a failed presync
// ============================================================================

`timescale 1ns / 1ps

module ohp_dwell_tb;

  localparam int          POSITIONS    = 32;
  localparam int          FRAME_WORDS  = 1020;
  localparam int          FALSE_WORD   = 16;
  localparam int          FALSE_OFFSET = 8;
  localparam int          REAL_OFFSET  = 40;
  localparam int          WORD_LIMIT   = FALSE_WORD + 5 * FRAME_WORDS;
  localparam logic [47:0] FAS          = 48'hF6F6_F628_2828;

  // --------------------------------------------------------------------------
  // Frame aligner at four offset groups
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst;
  logic [127:0] rx_data;
  logic         rx_valid;

  logic         al_valid;
  logic [127:0] al_data;
  logic [1:0]   al_row;
  logic [7:0]   al_col;
  logic         al_parity;
  logic         al_epoch;
  logic         al_epoch_ok;
  logic         al_realign;
  logic         oof;
  logic         lof;
  logic         lom;
  logic         pn11_tick;
  logic         pn11_match;

  ohp_frame_align #(
    .POSITIONS (POSITIONS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .cfg_lof_set   (16'd3),
    .cfg_lof_clear (16'd3),
    .cfg_lom_set   (16'd3),
    .cfg_lom_clear (16'd3),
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

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Expected IF word
  // --------------------------------------------------------------------------

  // Group 0 hunts again for one dwell from q + 1021 after the failed presync,
  // then group 1 takes the first real FAS of its own dwell, and IF follows one
  // frame later.
  function automatic int expected_if(input int distance);
    int group1_first;
    int hit;

    group1_first = 2 * FRAME_WORDS + 1;
    hit = group1_first + ((distance - group1_first) % FRAME_WORDS + FRAME_WORDS) % FRAME_WORDS;
    return hit + FRAME_WORDS;
  endfunction

  // --------------------------------------------------------------------------
  // IF capture
  // --------------------------------------------------------------------------

  // Aligned word w is the frame data from rx word w on, because the first
  // valid word after reset only fills the search window.
  int aligned;
  int if_word;
  bit if_seen;
  bit if_fas;
  bit if_oof;
  bit early;

  always @(posedge clk) begin
    if (rst) begin
      aligned <= 0;
    end else if (al_valid) begin
      aligned <= aligned + 1;
      if (al_realign && !if_seen) begin
        if_seen <= 1'b1;
        if_word <= aligned;
        if_fas  <= (al_data[127:80] == FAS);
        if_oof  <= oof;
      end
      if (!oof && !if_seen && !al_realign) begin
        early <= 1'b1;
      end
    end
  end

  // Presync entries, to show that the false pattern was taken first
  int presync_count;
  int presync_offsets [2];
  bit presync_held;

  always @(posedge clk) begin
    if (!rst && dut.presync_active && !presync_held) begin
      if (presync_count < 2) begin
        presync_offsets[presync_count] = dut.presync_offset;
      end
      presync_count++;
    end
  end

  always @(posedge clk) begin
    presync_held <= !rst && dut.presync_active;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    int    distance;
    int    seed;
    int    sent;
    int    real_start;
    int    result;
    int    expected;
    string note;

    if (!$value$plusargs("distance=%d", distance)) begin
      distance = 2041;
    end
    seed          = 32'h0d7e_1b0c + distance;
    rst           = 1'b1;
    rx_valid      = 1'b0;
    rx_data       = '0;
    if_seen       = 1'b0;
    if_word       = -1;
    if_fas        = 1'b0;
    if_oof        = 1'b1;
    early         = 1'b0;
    presync_count = 0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Real FAS train from the first word after q in line with q + distance
    real_start = FALSE_WORD + 1 + (distance - 1) % FRAME_WORDS;
    sent       = 0;
    while (!if_seen && sent < WORD_LIMIT) begin
      rx_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      if (sent == FALSE_WORD) begin
        rx_data[127 - FALSE_OFFSET -: 48] = FAS;
      end
      if (sent >= real_start && (sent - real_start) % FRAME_WORDS == 0) begin
        rx_data[127 - REAL_OFFSET -: 48] = FAS;
      end
      rx_valid = 1'b1;
      sent++;
      @(negedge clk);
    end

    rx_valid = 1'b0;
    repeat (12) @(negedge clk);

    // Verdict
    result   = if_seen ? if_word - FALSE_WORD : -1;
    expected = expected_if(distance);
    note     = "";
    if (presync_count < 2 || presync_offsets[0] != FALSE_OFFSET || presync_offsets[1] != REAL_OFFSET) begin
      note = $sformatf("presync entries %0d, offsets %0d and %0d, expected %0d then %0d",
                       presync_count, presync_offsets[0], presync_offsets[1], FALSE_OFFSET, REAL_OFFSET);
    end else if (!if_seen) begin
      note = "no IF";
    end else if (!if_fas) begin
      note = "IF word without FAS";
    end else if (if_oof) begin
      note = "OOF still set on the IF word";
    end else if (early) begin
      note = "in frame before the realignment";
    end else if (result != expected) begin
      note = "wrong word";
    end

    if (note == "") begin
      $display("DWELL PASS real FAS at q + %0d, IF at q + %0d", distance, result);
    end else begin
      $display("DWELL FAIL real FAS at q + %0d, IF at q + %0d, expected q + %0d, %s",
               distance, result, expected, note);
    end
    $finish;
  end

endmodule
