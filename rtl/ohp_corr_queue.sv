// ============================================================================
// ohp_corr_queue.sv          Correction capture, tag check and queue macros
// ============================================================================

module ohp_corr_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        dec_corr_valid,
  input  logic [3:0]  dec_corr_tag,
  input  logic [7:0]  dec_corr_word,
  input  logic [3:0]  dec_corr_byte,
  input  logic [7:0]  dec_corr_value,
  input  logic        dec_corr_done,
  input  logic [15:0] dec_corr_uncorr,
  input  logic [1:0]  row_now,
  input  logic [1:0]  row_cur,
  input  logic [3:0]  slot_accept,
  input  logic [3:0]  slot_parity,
  input  logic        al_epoch,
  input  logic        al_realign,
  input  logic [1:0]  q_rd_req,
  input  logic [15:0] q_rd_addr,
  output logic [1:0]  q_rd_grant,
  output logic [63:0] q_rd_data,
  output logic [55:0] q_count,
  output logic [3:0]  q_done,
  output logic [63:0] q_mask,
  output logic [4:0]  inc_uncorr,
  output logic        uncorr_row_valid,
  output logic        uncorr_row_parity,
  output logic [1:0]  uncorr_row,
  output logic [1:0]  inc_fault_queue
);

  // ==========================================================================
  // Capture registers
  // ==========================================================================

  logic        capture_valid;
  logic        capture_done;
  logic [1:0]  capture_slot;
  logic        capture_epoch;
  logic        capture_parity;
  logic [7:0]  capture_word;
  logic        capture_half;
  logic [2:0]  capture_byte;
  logic [7:0]  capture_value;
  logic [15:0] capture_uncorr;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_done  <= 1'b0;
    end else begin
      capture_valid <= dec_corr_valid;
      capture_done  <= dec_corr_done;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot   <= dec_corr_tag[3:2];
    capture_epoch  <= dec_corr_tag[1];
    capture_parity <= dec_corr_tag[0];
    capture_word   <= dec_corr_word;
    capture_half   <= dec_corr_byte[3];
    capture_byte   <= dec_corr_byte[2:0];
    capture_value  <= dec_corr_value;
    capture_uncorr <= dec_corr_uncorr;
  end

  // ==========================================================================
  // Tag check
  // ==========================================================================

  logic slot_open;
  logic epoch_match;
  logic parity_match;
  logic tag_ok;

  assign slot_open    = slot_accept[capture_slot];
  assign epoch_match  = (capture_epoch == al_epoch);
  assign parity_match = (capture_parity == slot_parity[capture_slot]);
  assign tag_ok       = slot_open & epoch_match & parity_match & ~al_realign;

  // ==========================================================================
  // Slot bookkeeping
  // ==========================================================================

  // Count 2s+h belongs to half h of slot s
  logic [6:0]  entry_count [8];
  logic [3:0]  row_done;
  logic [15:0] row_mask [4];
  logic [3:0]  slot_clear;
  logic [2:0]  capture_queue;
  logic        row_change;
  logic        queue_full;
  logic        entry_accept;
  logic        entry_store;
  logic        done_accept;
  logic        done_first;

  assign row_change = (row_now != row_cur);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_clear[s] = al_realign | (row_change & (row_now == 2'(s)));
    end
  end

  assign capture_queue = {capture_slot, capture_half};
  assign queue_full    = entry_count[capture_queue][6];
  assign entry_accept  = capture_valid & tag_ok;
  assign entry_store   = entry_accept & ~queue_full;
  assign done_accept   = capture_done & tag_ok;
  assign done_first    = done_accept & ~row_done[capture_slot];

  // The bank only changes on a capture, a row change or a realignment
  logic bank_enable;
  logic bank_clock;

  assign bank_enable = rst | capture_valid | capture_done | row_change | al_realign;

  ohp_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gclk        (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    for (int s = 0; s < 4; s++) begin
      if (rst | slot_clear[s]) begin
        entry_count[2*s]   <= 7'd0;
        entry_count[2*s+1] <= 7'd0;
        row_done[s]        <= 1'b0;
        row_mask[s]        <= 16'd0;
      end else if (capture_slot == 2'(s)) begin
        if (entry_store & ~capture_half) begin
          entry_count[2*s] <= entry_count[2*s] + 7'd1;
        end
        if (entry_store & capture_half) begin
          entry_count[2*s+1] <= entry_count[2*s+1] + 7'd1;
        end
        if (done_first) begin
          row_done[s] <= 1'b1;
          row_mask[s] <= capture_uncorr;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      q_count[7*i +: 7] = entry_count[i];
    end
    for (int s = 0; s < 4; s++) begin
      q_mask[16*s +: 16] = row_mask[s];
    end
  end

  assign q_done = row_done;

  // ==========================================================================
  // Decoder faults
  // ==========================================================================

  logic entry_fault;
  logic done_fault;

  // Drops of an abandoned epoch are expected after a realignment
  assign entry_fault = capture_valid & ~al_realign & (tag_ok ? queue_full : epoch_match);
  assign done_fault  = capture_done & ~al_realign & (tag_ok ? row_done[capture_slot] : epoch_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_fault_queue <= 2'd0;
    end else begin
      inc_fault_queue <= {1'b0, entry_fault} + {1'b0, done_fault};
    end
  end

  // ==========================================================================
  // Uncorrectable codewords
  // ==========================================================================

  logic        mask_valid;
  logic [15:0] mask_bits;
  logic [1:0]  mask_slot;
  logic        mask_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid  <= 1'b0;
      mask_slot   <= 2'd0;
      mask_parity <= 1'b0;
    end else begin
      mask_valid <= done_first;
      if (done_first) begin
        mask_slot   <= capture_slot;
        mask_parity <= capture_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_bits <= capture_uncorr;
  end

  // Popcount as a balanced tree
  logic [1:0] ones_pair [8];
  logic [2:0] ones_quad [4];
  logic [3:0] ones_octet [2];
  logic [4:0] ones;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ones_pair[i] = {1'b0, mask_bits[2*i]} + {1'b0, mask_bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      ones_quad[i] = {1'b0, ones_pair[2*i]} + {1'b0, ones_pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      ones_octet[i] = {1'b0, ones_quad[2*i]} + {1'b0, ones_quad[2*i+1]};
    end
    ones = {1'b0, ones_octet[0]} + {1'b0, ones_octet[1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_uncorr        <= 5'd0;
      uncorr_row_valid  <= 1'b0;
      uncorr_row        <= 2'd0;
      uncorr_row_parity <= 1'b0;
    end else begin
      inc_uncorr        <= mask_valid ? ones : 5'd0;
      uncorr_row_valid  <= mask_valid & |mask_bits;
      uncorr_row        <= mask_slot;
      uncorr_row_parity <= mask_parity;
    end
  end

  // ==========================================================================
  // Queue macros
  // ==========================================================================

  // A captured correction takes its half's port whether or not it passes the
  // tag check, so the lane grant never waits on the check
  logic [1:0]  write_take;
  logic [1:0]  queue_ce;
  logic [1:0]  queue_we;
  logic [7:0]  queue_addr [2];
  logic [31:0] queue_wdata;
  logic [31:0] queue_rdata [2];

  assign queue_wdata = {13'd0, capture_word, capture_byte, capture_value};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_take[h] = capture_valid & (capture_half == 1'(h));
      q_rd_grant[h] = q_rd_req[h] & ~write_take[h];
      queue_ce[h]   = ~rst & (write_take[h] | q_rd_req[h]);
      queue_we[h]   = write_take[h] & entry_store;
      if (write_take[h]) begin
        queue_addr[h] = {capture_slot, entry_count[capture_queue][5:0]};
      end else begin
        queue_addr[h] = q_rd_addr[8*h +: 8];
      end
    end
  end

  ohp_sram_256x32 u_queue_lo (
    .clk   (clk),
    .ce    (queue_ce[0]),
    .we    (queue_we[0]),
    .addr  (queue_addr[0]),
    .wdata (queue_wdata),
    .rdata (queue_rdata[0])
  );

  ohp_sram_256x32 u_queue_hi (
    .clk   (clk),
    .ce    (queue_ce[1]),
    .we    (queue_we[1]),
    .addr  (queue_addr[1]),
    .wdata (queue_wdata),
    .rdata (queue_rdata[1])
  );

  assign q_rd_data = {queue_rdata[1], queue_rdata[0]};

endmodule
