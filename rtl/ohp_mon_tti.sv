// ============================================================================
// ohp_mon_tti.sv              SM TTI capture, acceptance and dTIM
// ============================================================================

module ohp_mon_tti (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_valid,
  input  logic         frame_good,
  input  logic [5:0]   frame_index,
  input  logic [7:0]   frame_byte,
  input  logic [3:0]   cfg_tti_match,
  input  logic [1:0]   cfg_tim_mode,
  input  logic [255:0] expected_head,
  output logic [511:0] accepted,
  output logic         d_tim
);

  logic [511:0] capture;
  logic         capture_enable;
  logic         capture_clk;
  logic         accept_enable;
  logic         accept_clk;

  logic         read_valid;
  logic         read_good;
  logic [5:0]   read_index;
  logic [7:0]   read_byte;
  logic [7:0]   read_previous;
  logic         compare_valid;
  logic         read_equal;
  logic         read_first;
  logic         read_last;
  logic         read_in_sequence;

  logic [5:0]   last_index;
  logic         multiframe_ok;
  logic         multiframe_same;
  logic [3:0]   match_count;
  logic         accept;
  logic         accept_done;

  logic         next_ok;
  logic         next_same;
  logic [3:0]   count_step;
  logic [3:0]   count_next;
  logic [3:0]   threshold;

  logic         sapi_differs;
  logic         dapi_differs;
  logic         mismatch;

  // Read stage, previous multiframe's byte at this index. The read fields
  // hold until the next frame, so the later stages use them as they are.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid    <= frame_valid;
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      read_good        <= frame_good;
      read_index       <= frame_index;
      read_byte        <= frame_byte;
      read_previous    <= capture[{frame_index, 3'b000} +: 8];
      read_first       <= (frame_index == 6'd0);
      read_last        <= (frame_index == 6'd63);
      read_in_sequence <= (frame_index == last_index + 6'd1);
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    read_equal <= (read_byte == read_previous);
  end

  // Multiframe tracking
  assign next_ok    = read_first | (multiframe_ok & read_in_sequence);
  assign next_same  = read_equal & (read_first | multiframe_same);
  assign count_step = (match_count == 4'd15) ? 4'd15 : match_count + 4'd1;
  assign count_next = (next_same && match_count != 4'd0) ? count_step : 4'd1;
  assign threshold  = (cfg_tti_match == 4'd0) ? 4'd1 : cfg_tti_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index      <= 6'd0;
      multiframe_ok   <= 1'b0;
      multiframe_same <= 1'b0;
      match_count     <= 4'd0;
      accept          <= 1'b0;
      accept_done     <= 1'b0;
    end else begin
      accept      <= 1'b0;
      accept_done <= accept;
      if (compare_valid & ~read_good) begin
        multiframe_ok <= 1'b0;
        match_count   <= 4'd0;
      end else if (compare_valid) begin
        last_index      <= read_index;
        multiframe_ok   <= next_ok;
        multiframe_same <= next_same;
        if (~next_ok) begin
          match_count <= 4'd0;
        end else if (read_last) begin
          match_count <= count_next;
          accept      <= (count_next >= threshold);
        end
      end
    end
  end

  // Capture bank, clocked once a good frame
  assign capture_enable = rst | (compare_valid & read_good);

  ohp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (read_index == 6'(i)) begin
        capture[8*i +: 8] <= read_byte;
      end
    end
  end

  // Accepted bank
  assign accept_enable = rst | accept;

  ohp_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept_enable),
    .test_enable (scan_en),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted <= capture;
    end
  end

  // Mismatch by detection mode: SAPI is bytes 0 to 15, DAPI bytes 16 to 31
  assign sapi_differs = |(accepted[127:0] ^ expected_head[127:0]);
  assign dapi_differs = |(accepted[255:128] ^ expected_head[255:128]);

  always_comb begin
    case (cfg_tim_mode)
      2'd0:    mismatch = sapi_differs | dapi_differs;
      2'd1:    mismatch = sapi_differs;
      2'd2:    mismatch = dapi_differs;
      default: mismatch = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_tim <= 1'b0;
    end else if (accept_done) begin
      d_tim <= mismatch;
    end
  end

endmodule
