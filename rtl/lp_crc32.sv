// One 128-bit step of the link CRC-32 (reflected IEEE 802.3 polynomial).
module lp_crc32 (
  input  logic [31:0]  state,
  input  logic [127:0] data,
  input  logic         control,
  output logic [31:0]  next_state
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // BIT-SERIAL REFERENCE
  // Bits go in from data[0] upwards, the order of zlib.crc32 over little-endian bytes.
  function automatic logic [31:0] advance(logic [31:0] start, logic [127:0] bits, int count);
    logic [31:0] value;
    logic        feedback;
    value = start;
    for (int i = 0; i < count; i++) begin
      feedback = value[0] ^ bits[i];
      value = value >> 1;
      if (feedback) begin
        value = value ^ POLY;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0][127:0] data_matrix();
    logic [31:0][127:0] matrix;
    logic [31:0]        column;
    matrix = '0;
    for (int k = 0; k < 128; k++) begin
      column = advance(32'd0, 128'd1 << k, 128);
      for (int o = 0; o < 32; o++) begin
        matrix[o][k] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] state_matrix(int count);
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, 128'd0, count);
      for (int o = 0; o < 32; o++) begin
        matrix[o][j] = column[o];
      end
    end
    return matrix;
  endfunction

  // A control word puts only bits [127:32] into the message. Its low 32 bits are zeroed so
  // that the data matrix serves both cases, and the state is advanced by 96 steps, not 128.
  localparam logic [31:0][127:0] DATA_MATRIX = data_matrix();
  localparam logic [31:0][31:0] WORD_STATE_MATRIX = state_matrix(128);
  localparam logic [31:0][31:0] CONTROL_STATE_MATRIX = state_matrix(96);

  logic [127:0] message;

  assign message = control ? {data[127:32], 32'd0} : data;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      next_state[o] = ^(message & DATA_MATRIX[o]);
      if (control) begin
        next_state[o] = next_state[o] ^ (^(state & CONTROL_STATE_MATRIX[o]));
      end else begin
        next_state[o] = next_state[o] ^ (^(state & WORD_STATE_MATRIX[o]));
      end
    end
  end

endmodule
