// ============================================================================
// ohp_row_buffer.sv          Four row slots with rotating port ownership
// ============================================================================

module ohp_row_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         al_valid,
  input  logic [127:0] al_data,
  input  logic [1:0]   al_row,
  input  logic [7:0]   al_col,
  input  logic         al_parity,
  input  logic         al_epoch,
  input  logic         al_epoch_ok,
  input  logic         al_realign,
  input  logic [1:0]   lane_req,
  input  logic [1:0]   lane_we,
  input  logic [3:0]   lane_slot,
  input  logic [15:0]  lane_addr,
  input  logic [127:0] lane_wdata,
  output logic [127:0] dec_raw_data,
  output logic         dec_raw_valid,
  output logic [7:0]   dec_raw_word,
  output logic [3:0]   dec_raw_tag,
  output logic [1:0]   row_now,
  output logic [1:0]   row_cur,
  output logic [3:0]   slot_accept,
  output logic [3:0]   slot_parity,
  output logic [3:0]   slot_good,
  output logic [1:0]   lane_grant,
  output logic [127:0] lane_rdata,
  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic [1:0]   eg_row,
  output logic [7:0]   eg_col,
  output logic         eg_good,
  output logic         eg_parity
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0]   in_row;
  logic [7:0]   in_col;
  logic         in_parity;
  logic         in_epoch;
  logic         in_epoch_ok;
  logic         in_realign;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid    <= 1'b0;
      in_row      <= 2'd0;
      in_col      <= 8'd0;
      in_parity   <= 1'b0;
      in_epoch    <= 1'b0;
      in_epoch_ok <= 1'b0;
      in_realign  <= 1'b0;
    end else begin
      in_valid    <= al_valid;
      in_row      <= al_row;
      in_col      <= al_col;
      in_parity   <= al_parity;
      in_epoch    <= al_epoch;
      in_epoch_ok <= al_epoch_ok;
      in_realign  <= al_realign;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= al_data;
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================

  // Ownership is decided from the aligner's word one cycle ahead, so every
  // macro input is selected by a flop. row_now, row_cur and the owners all
  // describe the cycle in which the input stage reaches the macros.
  logic [1:0] row_next;
  logic [3:0] write_next;
  logic [3:0] read_next;
  logic [3:0] slot_write;
  logic [3:0] slot_read;
  logic [3:0] slot_lanes;
  logic       written_next;
  logic       row_written;

  assign row_next = al_valid ? al_row : row_now;

  // The row in W is written once word 254 has reached the macros, and stays
  // so through the gap until the next row starts
  assign written_next = ~al_valid & (in_valid ? (in_col == 8'd254) : row_written);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_next[s] = (row_next == 2'(s));
      read_next[s]  = (row_next + 2'd1 == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_now    <= 2'd0;
      row_cur    <= 2'd0;
      slot_write <= 4'b0001;
      slot_read  <= 4'b0010;
      slot_lanes <= 4'b1100;
    end else begin
      row_now    <= row_next;
      row_cur    <= row_now;
      slot_write <= write_next;
      slot_read  <= read_next;
      slot_lanes <= ~write_next & ~read_next;
    end
  end

  // The slot in W takes corrections as soon as its row is written, because a
  // decoder can answer before the next row starts
  always_ff @(posedge clk) begin
    if (rst) begin
      row_written <= 1'b0;
      slot_accept <= 4'b1100;
    end else begin
      row_written <= written_next;
      slot_accept <= ~read_next & (~write_next | {4{written_next}});
    end
  end

  // ==========================================================================
  // Lane steering
  // ==========================================================================

  // Lane 0 works the lo macros (bytes 0-7), lane 1 the hi macros
  logic [3:0]  lane_target [2];
  logic [7:0]  lane_addr_half [2];
  logic [63:0] lane_wdata_half [2];
  logic [63:0] write_data_half [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 4; s++) begin
        lane_target[h][s] = (lane_slot[2*h +: 2] == 2'(s));
      end
      lane_grant[h]      = lane_req[h] & |(lane_target[h] & slot_lanes);
      lane_addr_half[h]  = lane_addr[8*h +: 8];
      lane_wdata_half[h] = lane_wdata[64*h +: 64];
    end
  end

  assign write_data_half[0] = in_data[127:64];
  assign write_data_half[1] = in_data[63:0];

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro 2s+h holds half h of slot s
  logic [7:0]  macro_ce;
  logic [7:0]  macro_we;
  logic [7:0]  macro_addr [8];
  logic [63:0] macro_wdata [8];
  logic [63:0] macro_rdata [8];

  // Chip enables are held low in reset so that no unknown reaches a macro
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (slot_lanes[s]) begin
          macro_ce[2*s+h]    = ~rst & lane_req[h] & lane_target[h][s];
          macro_we[2*s+h]    = lane_we[h];
          macro_addr[2*s+h]  = lane_addr_half[h];
          macro_wdata[2*s+h] = lane_wdata_half[h];
        end else begin
          macro_ce[2*s+h]    = ~rst & in_valid;
          macro_we[2*s+h]    = slot_write[s];
          macro_addr[2*s+h]  = in_col;
          macro_wdata[2*s+h] = write_data_half[h];
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    ohp_sram_256x64 u_ram_lo (
      .clk   (clk),
      .ce    (macro_ce[2*s+0]),
      .we    (macro_we[2*s+0]),
      .addr  (macro_addr[2*s+0]),
      .wdata (macro_wdata[2*s+0]),
      .rdata (macro_rdata[2*s+0])
    );

    ohp_sram_256x64 u_ram_hi (
      .clk   (clk),
      .ce    (macro_ce[2*s+1]),
      .we    (macro_we[2*s+1]),
      .addr  (macro_addr[2*s+1]),
      .wdata (macro_wdata[2*s+1]),
      .rdata (macro_rdata[2*s+1])
    );
  end

  // ==========================================================================
  // Read data select
  // ==========================================================================

  // One-hot selects are registered with the access, so the macro data pass
  // only an AND-OR on their way to the lanes and to egress
  logic [3:0] lane_pick [2];
  logic [3:0] egress_pick;

  always_ff @(posedge clk) begin
    lane_pick[0] <= lane_target[0];
    lane_pick[1] <= lane_target[1];
    egress_pick  <= slot_read;
  end

  always_comb begin
    lane_rdata = '0;
    eg_data    = '0;
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 2; h++) begin
        lane_rdata[64*h +: 64] = lane_rdata[64*h +: 64] | (macro_rdata[2*s+h] & {64{lane_pick[h][s]}});
      end
      eg_data = eg_data | ({macro_rdata[2*s], macro_rdata[2*s+1]} & {128{egress_pick[s]}});
    end
  end

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  logic row_start;
  logic row_last;
  logic row_whole;

  assign row_start = in_valid & (in_col == 8'd0);
  assign row_last  = in_valid & (in_col == 8'd254);

  // The row being written started at word 0 of this epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      row_whole <= 1'b0;
    end else if (row_start) begin
      row_whole <= 1'b1;
    end else if (in_realign) begin
      row_whole <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_good   <= 4'd0;
      slot_parity <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (in_realign) begin
          slot_good[s] <= 1'b0;
        end else if (row_start & slot_write[s]) begin
          slot_good[s] <= 1'b0;
        end else if (row_last & slot_write[s]) begin
          slot_good[s] <= row_whole & in_epoch_ok;
        end
        if (row_start & slot_write[s]) begin
          slot_parity[s] <= in_parity;
        end
      end
    end
  end

  // ==========================================================================
  // Raw row to the decoder
  // ==========================================================================

  always_ff @(posedge clk) begin
    dec_raw_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_raw_valid <= 1'b0;
      dec_raw_word  <= 8'd0;
      dec_raw_tag   <= 4'd0;
    end else begin
      dec_raw_valid <= in_valid;
      dec_raw_word  <= in_col;
      dec_raw_tag   <= {in_row, in_epoch, in_parity};
    end
  end

  // ==========================================================================
  // Egress word, aligned with the macro data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid  <= 1'b0;
      eg_row    <= 2'd0;
      eg_col    <= 8'd0;
      eg_good   <= 1'b0;
      eg_parity <= 1'b0;
    end else begin
      eg_valid  <= in_valid;
      eg_row    <= row_now + 2'd1;
      eg_col    <= in_col;
      eg_good   <= |(slot_good & slot_read) & ~in_realign;
      eg_parity <= |(slot_parity & slot_read);
    end
  end

endmodule
