// ============================================================================
// ohp_ahb_regs.sv          AHB-Lite register file on hclk
// ============================================================================

module ohp_ahb_regs (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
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
  input  logic          cfg_ack,
  input  logic          snap_ack,
  input  logic          core_rst,
  input  logic [191:0]  snap_counters,
  input  logic [511:0]  snap_tti,
  input  logic [7:0]    status,
  output logic          cfg_req,
  output logic [1127:0] cfg_bus,
  output logic [1:0]    cfg_bus_tim_mode,
  output logic          snap_req
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [5:0] PAGE_CONTROL      = 6'h00;
  localparam logic [5:0] PAGE_COUNT        = 6'h01;
  localparam logic [5:0] PAGE_TTI_EXPECTED = 6'h04;
  localparam logic [5:0] PAGE_TTI_TRANSMIT = 6'h05;
  localparam logic [5:0] PAGE_TTI_ACCEPTED = 6'h06;

  localparam logic [3:0] INDEX_ID             = 4'd0;
  localparam logic [3:0] INDEX_CONTROL        = 4'd1;
  localparam logic [3:0] INDEX_COMMIT         = 4'd2;
  localparam logic [3:0] INDEX_SNAPSHOT       = 4'd3;
  localparam logic [3:0] INDEX_STATUS         = 4'd4;
  localparam logic [3:0] INDEX_IRQ_STATUS     = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE     = 4'd6;
  localparam logic [3:0] INDEX_LOF_PERSIST    = 4'd8;
  localparam logic [3:0] INDEX_LOM_PERSIST    = 4'd9;
  localparam logic [3:0] INDEX_DEFECT_PERSIST = 4'd10;
  localparam logic [3:0] INDEX_TTI_MATCH      = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h4F48_5001;

  // ==========================================================================
  // Data phase states
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_COMMIT,
    STATE_SNAPSHOT,
    STATE_READ_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  logic          rst;
  // Kept as written: re-encoded by synthesis, the state machine would take
  // hreadyout and hresp into its new state bits, and the registers of the
  // netlist would no longer pair with these.
  (* fsm_encoding = "none" *)
  state_t        state;
  state_t        state_next;

  logic          accept;
  logic [5:0]    request_page;
  logic [3:0]    request_index;
  logic          request_commit;
  logic          request_snapshot;
  logic          request_shadow;

  logic          phase_valid;
  logic          phase_write;
  logic          phase_commit;
  logic          phase_snapshot;
  logic [5:0]    phase_page;
  logic [3:0]    phase_index;
  logic          write_strobe;
  logic          write_control_page;

  logic          core_in_reset;
  logic          core_reset_previous;
  logic          core_release;
  logic          hold;
  logic          cfg_ack_sync;
  logic          cfg_ack_seen;
  logic          cfg_ack_edge;
  logic          snap_ack_sync;
  logic          snap_ack_seen;
  logic          snap_ack_edge;
  logic          auto_commit;
  logic          auto_busy;
  logic          commit_start;
  logic          snapshot_start;
  logic          snapshot_copy;

  logic [3:0]    control;
  logic [1:0]    tim_mode;
  logic [31:0]   lof_persist;
  logic [31:0]   lom_persist;
  logic [31:0]   defect_persist;
  logic [3:0]    tti_match;
  logic [511:0]  tti_expected;
  logic [511:0]  tti_transmit;
  logic [191:0]  counts;
  logic [511:0]  tti_accepted;

  logic [7:0]    status_sync;
  logic [7:0]    status_previous;
  logic [7:0]    irq_status;
  logic [7:0]    irq_enable;
  logic [7:0]    irq_clear;

  logic          read_load;
  logic [5:0]    read_page;
  logic [3:0]    read_index;
  logic [31:0]   read_data;
  logic          unused_inputs;

  // hresetn is the domain reset as it stands, so a transfer in the first
  // cycle after it rises is served
  assign rst = ~hresetn;

  // Every access is a word access, and SEQ is served like NONSEQ
  assign unused_inputs = ^{hsize, haddr[1:0], htrans[0]};

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================

  ohp_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  ohp_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  ohp_sync u_snap_ack_sync (
    .clk (hclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  ohp_sync #(
    .WIDTH (8)
  ) u_status_sync (
    .clk (hclk),
    .d   (status),
    .q   (status_sync)
  );

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // While the core is in reset the toggles and their copies stay at zero,
  // the reset state of the core side
  assign hold          = rst | core_in_reset;
  assign cfg_ack_edge  = ~hold & (cfg_ack_sync ^ cfg_ack_seen);
  assign snap_ack_edge = ~hold & (snap_ack_sync ^ snap_ack_seen);
  assign core_release  = ~rst & core_reset_previous & ~core_in_reset;
  assign auto_busy     = auto_commit | core_release;
  assign snapshot_copy = (state == STATE_SNAPSHOT) & snap_ack_edge;

  always_ff @(posedge hclk) begin
    if (rst) begin
      core_reset_previous <= 1'b0;
    end else begin
      core_reset_previous <= core_in_reset;
    end
  end

  always_ff @(posedge hclk) begin
    if (hold) begin
      cfg_req       <= 1'b0;
      cfg_ack_seen  <= 1'b0;
      snap_req      <= 1'b0;
      snap_ack_seen <= 1'b0;
      auto_commit   <= 1'b0;
    end else begin
      if (core_release | commit_start) begin
        cfg_req <= ~cfg_req;
      end
      if (cfg_ack_edge) begin
        cfg_ack_seen <= cfg_ack_sync;
      end
      if (snapshot_start) begin
        snap_req <= ~snap_req;
      end
      if (snap_ack_edge) begin
        snap_ack_seen <= snap_ack_sync;
      end
      if (core_release) begin
        auto_commit <= 1'b1;
      end else if (cfg_ack_edge) begin
        auto_commit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign accept           = hsel & hready & htrans[1];
  assign request_page     = haddr[11:6];
  assign request_index    = haddr[5:2];
  assign request_commit   = (request_page == PAGE_CONTROL) & (request_index == INDEX_COMMIT);
  assign request_snapshot = (request_page == PAGE_CONTROL) & (request_index == INDEX_SNAPSHOT);

  always_comb begin
    request_shadow = 1'b0;
    case (request_page)
      PAGE_CONTROL: begin
        case (request_index)
          INDEX_CONTROL,
          INDEX_LOF_PERSIST,
          INDEX_LOM_PERSIST,
          INDEX_DEFECT_PERSIST,
          INDEX_TTI_MATCH: request_shadow = 1'b1;
          default:         request_shadow = 1'b0;
        endcase
      end
      PAGE_TTI_EXPECTED,
      PAGE_TTI_TRANSMIT: request_shadow = 1'b1;
      default:           request_shadow = 1'b0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      phase_valid    <= 1'b0;
      phase_write    <= 1'b0;
      phase_commit   <= 1'b0;
      phase_snapshot <= 1'b0;
      phase_page     <= '0;
      phase_index    <= '0;
    end else if (hready) begin
      phase_valid    <= accept;
      phase_write    <= accept & hwrite;
      phase_commit   <= accept & hwrite & request_commit;
      phase_snapshot <= accept & hwrite & request_snapshot;
      phase_page     <= request_page;
      phase_index    <= request_index;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // A write ends in the last cycle of its data phase, with hreadyout high
  assign write_strobe       = (state == STATE_IDLE) & phase_valid & phase_write;
  assign write_control_page = write_strobe & (phase_page == PAGE_CONTROL);

  always_comb begin
    state_next     = state;
    commit_start   = 1'b0;
    snapshot_start = 1'b0;
    case (state)
      STATE_IDLE,
      STATE_ERROR_LAST: begin
        state_next = STATE_IDLE;
        if (accept) begin
          if (!hwrite) begin
            // A read right behind a write waits one cycle for the new value
            if (write_strobe) begin
              state_next = STATE_READ_WAIT;
            end
          end else if ((request_commit | request_snapshot | request_shadow) & auto_busy) begin
            state_next = STATE_HOLD;
          end else if ((request_commit | request_snapshot) & core_in_reset) begin
            state_next = STATE_ERROR_FIRST;
          end else if (request_commit) begin
            state_next   = STATE_COMMIT;
            commit_start = 1'b1;
          end else if (request_snapshot) begin
            state_next     = STATE_SNAPSHOT;
            snapshot_start = 1'b1;
          end
        end
      end
      STATE_HOLD: begin
        if (!auto_busy) begin
          if ((phase_commit | phase_snapshot) & core_in_reset) begin
            state_next = STATE_ERROR_FIRST;
          end else if (phase_commit) begin
            state_next   = STATE_COMMIT;
            commit_start = 1'b1;
          end else if (phase_snapshot) begin
            state_next     = STATE_SNAPSHOT;
            snapshot_start = 1'b1;
          end else begin
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_COMMIT: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else if (cfg_ack_edge) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_SNAPSHOT: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else if (snap_ack_edge) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_READ_WAIT: begin
        state_next = STATE_IDLE;
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      state     <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_LAST);
      hresp     <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_LAST);
    end
  end

  // ==========================================================================
  // Shadow and control registers
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (rst) begin
      control        <= 4'd0;
      tim_mode       <= 2'd0;
      lof_persist    <= 32'h00F6_00F6;
      lom_persist    <= 32'h00F6_00F6;
      defect_persist <= 32'h0303_0505;
      tti_match      <= 4'd3;
      irq_enable     <= 8'd0;
    end else if (write_control_page) begin
      case (phase_index)
        INDEX_CONTROL: begin
          control  <= hwdata[3:0];
          tim_mode <= hwdata[5:4];
        end
        INDEX_IRQ_ENABLE:     irq_enable     <= hwdata[7:0];
        INDEX_LOF_PERSIST:    lof_persist    <= hwdata;
        INDEX_LOM_PERSIST:    lom_persist    <= hwdata;
        INDEX_DEFECT_PERSIST: defect_persist <= hwdata;
        INDEX_TTI_MATCH:      tti_match      <= hwdata[3:0];
        default:              ;
      endcase
    end
  end

  // TTI banks, one gated word each
  genvar word;

  for (word = 0; word < 16; word = word + 1) begin : g_tti_word
    ohp_reg_bank #(
      .WIDTH (32)
    ) u_expected (
      .clk     (hclk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (write_strobe & (phase_page == PAGE_TTI_EXPECTED) & (phase_index == word)),
      .d       (hwdata),
      .q       (tti_expected[32*word +: 32])
    );

    ohp_reg_bank #(
      .WIDTH (32)
    ) u_transmit (
      .clk     (hclk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (write_strobe & (phase_page == PAGE_TTI_TRANSMIT) & (phase_index == word)),
      .d       (hwdata),
      .q       (tti_transmit[32*word +: 32])
    );
  end

  assign cfg_bus = {tti_transmit, tti_expected, tti_match, defect_persist, lom_persist, lof_persist, control};

  // TIM_MODE crosses beside the bus, so the bus keeps its bit positions
  assign cfg_bus_tim_mode = tim_mode;

  // ==========================================================================
  // Snapshot copies
  // ==========================================================================

  // Loaded only on the synchronized acknowledge, when the held core data
  // have been stable for at least one hclk cycle
  ohp_reg_bank #(
    .WIDTH (704)
  ) u_snapshot (
    .clk     (hclk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (snapshot_copy),
    .d       ({snap_tti, snap_counters}),
    .q       ({tti_accepted, counts})
  );

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  assign irq_clear = (write_control_page & (phase_index == INDEX_IRQ_STATUS)) ? hwdata[7:0] : 8'd0;

  always_ff @(posedge hclk) begin
    if (rst) begin
      status_previous <= 8'd0;
      irq_status      <= 8'd0;
      irq             <= 1'b0;
    end else begin
      status_previous <= status_sync;
      irq_status      <= (irq_status & ~irq_clear) | (status_sync & ~status_previous);
      irq             <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign read_load  = (accept & ~hwrite & ~write_strobe) | (state == STATE_READ_WAIT);
  assign read_page  = (state == STATE_READ_WAIT) ? phase_page : request_page;
  assign read_index = (state == STATE_READ_WAIT) ? phase_index : request_index;

  always_comb begin
    read_data = 32'd0;
    case (read_page)
      PAGE_CONTROL: begin
        case (read_index)
          INDEX_ID:             read_data = ID_VALUE;
          INDEX_CONTROL:        read_data = {26'd0, tim_mode, control};
          INDEX_COMMIT:         read_data = {31'd0, cfg_req ^ cfg_ack_seen};
          INDEX_STATUS:         read_data = {23'd0, core_in_reset, status_sync};
          INDEX_IRQ_STATUS:     read_data = {24'd0, irq_status};
          INDEX_IRQ_ENABLE:     read_data = {24'd0, irq_enable};
          INDEX_LOF_PERSIST:    read_data = lof_persist;
          INDEX_LOM_PERSIST:    read_data = lom_persist;
          INDEX_DEFECT_PERSIST: read_data = defect_persist;
          INDEX_TTI_MATCH:      read_data = {28'd0, tti_match};
          default:              read_data = 32'd0;
        endcase
      end
      PAGE_COUNT: begin
        if (read_index < 4'd6) begin
          read_data = counts[32*read_index +: 32];
        end
      end
      PAGE_TTI_EXPECTED: read_data = tti_expected[32*read_index +: 32];
      PAGE_TTI_TRANSMIT: read_data = tti_transmit[32*read_index +: 32];
      PAGE_TTI_ACCEPTED: read_data = tti_accepted[32*read_index +: 32];
      default:           read_data = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      hrdata <= 32'd0;
    end else if (read_load) begin
      hrdata <= read_data;
    end
  end

endmodule
