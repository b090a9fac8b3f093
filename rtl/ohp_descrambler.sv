// ============================================================================
// ohp_descrambler.sv         Frame-synchronous OTUk descrambler
// ============================================================================

module ohp_descrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,
  input  logic         frame_start,
  input  logic [127:0] data_in,
  output logic [127:0] data_out
);

  localparam logic [15:0] SEED = 16'hFFFF;

  // ==========================================================================
  // Keystream tables
  // ==========================================================================

  // Each entry is the set of state bits whose XOR gives one output bit, so
  // the parallel step is a fixed XOR network of at most 16 inputs.
  function automatic logic [16*128-1:0] keystream_masks();
    logic [15:0] state_mask [16];
    logic [15:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state_mask[i] = 16'(1) << i;
    end
    for (int t = 0; t < 128; t++) begin
      keystream_masks[16 * (127 - t) +: 16] = state_mask[15];
      feedback = state_mask[15] ^ state_mask[11] ^ state_mask[2] ^ state_mask[0];
      for (int i = 15; i > 0; i--) begin
        state_mask[i] = state_mask[i - 1];
      end
      state_mask[0] = feedback;
    end
  endfunction

  function automatic logic [16*16-1:0] next_state_masks();
    logic [15:0] state_mask [16];
    logic [15:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state_mask[i] = 16'(1) << i;
    end
    for (int t = 0; t < 128; t++) begin
      feedback = state_mask[15] ^ state_mask[11] ^ state_mask[2] ^ state_mask[0];
      for (int i = 15; i > 0; i--) begin
        state_mask[i] = state_mask[i - 1];
      end
      state_mask[0] = feedback;
    end
    for (int i = 0; i < 16; i++) begin
      next_state_masks[16 * i +: 16] = state_mask[i];
    end
  endfunction

  // Row 0 word 0 carries keystream only from the MFAS byte on
  function automatic logic [127:0] first_keystream();
    logic [15:0] state;
    first_keystream = '0;
    state = SEED;
    for (int t = 0; t < 80; t++) begin
      first_keystream[79 - t] = state[15];
      state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
    end
  endfunction

  function automatic logic [15:0] first_next_state();
    logic [15:0] state;
    state = SEED;
    for (int t = 0; t < 80; t++) begin
      state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
    end
    first_next_state = state;
  endfunction

  localparam logic [16*128-1:0] KEYSTREAM_MASK  = keystream_masks();
  localparam logic [16*16-1:0]  NEXT_STATE_MASK = next_state_masks();
  localparam logic [127:0]      FIRST_KEYSTREAM = first_keystream();
  localparam logic [15:0]       FIRST_STATE     = first_next_state();

  // ==========================================================================
  // State and keystream
  // ==========================================================================

  logic [15:0]  state;
  logic [15:0]  state_step;
  logic [127:0] keystream_step;
  logic [127:0] keystream;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_step[i] = ^(state & NEXT_STATE_MASK[16 * i +: 16]);
    end
    for (int b = 0; b < 128; b++) begin
      keystream_step[b] = ^(state & KEYSTREAM_MASK[16 * b +: 16]);
    end
    keystream = frame_start ? FIRST_KEYSTREAM : keystream_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FIRST_STATE;
    end else if (valid) begin
      if (frame_start) begin
        state <= FIRST_STATE;
      end else begin
        state <= state_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in ^ keystream;
  end

endmodule
