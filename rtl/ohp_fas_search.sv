// ============================================================================
// ohp_fas_search.sv          Parallel FAS search over one offset group
// ============================================================================

module ohp_fas_search #(
  parameter int POSITIONS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         token_valid,
  input  logic [174:0] window,
  input  logic         presync_active,
  input  logic [6:0]   presync_offset,
  output logic         hit_valid,
  output logic         hit_any,
  output logic [6:0]   hit_offset,
  output logic         hit_confirm
);

  localparam int GROUPS      = 128 / POSITIONS;
  localparam int GROUP_BITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int INDEX_BITS  = $clog2(POSITIONS);
  localparam int CHUNKS      = POSITIONS / 16;
  localparam int CHUNK_BITS  = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int SPAN        = POSITIONS + 47;
  localparam int DWELL_WORDS = 1020;

  localparam logic [47:0] FAS        = 48'hF6F6_F628_2828;
  localparam logic [6:0]  INDEX_MASK = 7'(POSITIONS - 1);

  // ==========================================================================
  // Group dwell
  // ==========================================================================

  logic [9:0]            dwell_count;
  logic                  dwell_last;
  logic [GROUP_BITS-1:0] group;
  logic [GROUP_BITS-1:0] group_next;
  logic [GROUPS-1:0]     group_select;
  logic [GROUP_BITS-1:0] presync_group;
  logic [6:0]            presync_base;
  logic [6:0]            group_base;

  assign presync_group = GROUP_BITS'({1'b0, presync_offset} >> INDEX_BITS);
  assign presync_base  = presync_offset & ~INDEX_MASK;
  assign group_base    = 7'(8'(group) << INDEX_BITS);
  assign dwell_last    = (dwell_count == 10'(DWELL_WORDS - 1));

  always_comb begin
    group_next = group;
    if (presync_active) begin
      group_next = presync_group;
    end else if (token_valid && dwell_last) begin
      if (group == GROUP_BITS'(GROUPS - 1)) begin
        group_next = '0;
      end else begin
        group_next = group + 1'b1;
      end
    end
  end

  logic       presync_held;
  logic       presync_end;
  logic [2:0] pipeline_words;
  logic       stage1_valid;
  logic       stage2_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      presync_held <= 1'b0;
    end else begin
      presync_held <= presync_active;
    end
  end

  // The failed confirm reaches the state machine three words after the
  // compare, so the words already compared by then open the fresh dwell.
  assign presync_end    = presync_held && !presync_active;
  assign pipeline_words = 3'(stage1_valid) + 3'(stage2_valid) + 3'(hit_valid) + 3'(token_valid);

  // A failed presync restarts the dwell of the group that held the hit
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      dwell_count <= '0;
    end else if (presync_active) begin
      dwell_count <= '0;
    end else if (presync_end) begin
      dwell_count <= 10'(pipeline_words);
    end else if (token_valid) begin
      if (dwell_last) begin
        dwell_count <= '0;
      end else begin
        dwell_count <= dwell_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      group <= '0;
    end else begin
      group <= group_next;
    end
  end

  // One-hot copy keeps the window select to a single AND-OR level
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      group_select <= GROUPS'(1);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_select[g] <= (group_next == GROUP_BITS'(g));
      end
    end
  end

  // ==========================================================================
  // Comparators
  // ==========================================================================

  logic [SPAN-1:0]      group_window;
  logic [POSITIONS-1:0] compare;

  always_comb begin
    group_window = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_window = group_window | (window[174 - g * POSITIONS -: SPAN] & {SPAN{group_select[g]}});
    end
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      compare[j] = (group_window[SPAN - 1 - j -: 48] == FAS);
    end
  end

  logic [POSITIONS-1:0] hit_vector;
  logic [6:0]           stage1_base;

  always_ff @(posedge clk) begin
    hit_vector  <= compare;
    stage1_base <= group_base;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= token_valid;
    end
  end

  // ==========================================================================
  // Lowest hit in each chunk of 16
  // ==========================================================================

  logic [POSITIONS-1:0] hit_lowest;
  logic [CHUNKS-1:0]    chunk_any;
  logic [4*CHUNKS-1:0]  chunk_index;
  logic                 confirm;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int i = 0; i < 16; i++) begin
        hit_lowest[16 * c + i] = hit_vector[16 * c + i] && ((hit_vector[16 * c +: 16] & 16'((1 << i) - 1)) == 16'b0);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_any[c] = |hit_vector[16 * c +: 16];
      for (int b = 0; b < 4; b++) begin
        chunk_index[4 * c + b] = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (((i >> b) & 1) == 1) begin
            chunk_index[4 * c + b] = chunk_index[4 * c + b] | hit_lowest[16 * c + i];
          end
        end
      end
    end
  end

  // Presync check at the confirmed offset
  assign confirm = stage1_valid && (stage1_base == presync_base) && hit_vector[presync_offset[INDEX_BITS-1:0]];

  logic [CHUNKS-1:0]   stage2_any;
  logic [4*CHUNKS-1:0] stage2_index;
  logic [6:0]          stage2_base;
  logic                stage2_confirm;

  always_ff @(posedge clk) begin
    stage2_any   <= chunk_any;
    stage2_index <= chunk_index;
    stage2_base  <= stage1_base;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage2_valid   <= 1'b0;
      stage2_confirm <= 1'b0;
    end else begin
      stage2_valid   <= stage1_valid;
      stage2_confirm <= confirm;
    end
  end

  // ==========================================================================
  // Lowest chunk wins
  // ==========================================================================

  logic [CHUNKS-1:0]     chunk_lowest;
  logic [CHUNK_BITS-1:0] chunk_number;
  logic [3:0]            index_select;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_lowest[c] = stage2_any[c] && ((stage2_any & CHUNKS'((1 << c) - 1)) == '0);
    end
    for (int b = 0; b < CHUNK_BITS; b++) begin
      chunk_number[b] = 1'b0;
      for (int c = 0; c < CHUNKS; c++) begin
        if (((c >> b) & 1) == 1) begin
          chunk_number[b] = chunk_number[b] | chunk_lowest[c];
        end
      end
    end
    index_select = 4'b0;
    for (int c = 0; c < CHUNKS; c++) begin
      index_select = index_select | (stage2_index[4 * c +: 4] & {4{chunk_lowest[c]}});
    end
  end

  always_ff @(posedge clk) begin
    hit_offset <= stage2_base | 7'({chunk_number, index_select});
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hit_valid   <= 1'b0;
      hit_any     <= 1'b0;
      hit_confirm <= 1'b0;
    end else begin
      hit_valid   <= stage2_valid;
      hit_any     <= stage2_valid && (|stage2_any);
      hit_confirm <= stage2_confirm;
    end
  end

endmodule
