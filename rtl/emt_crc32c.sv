// CRC-32C of a key, least significant byte first
module emt_crc32c #(
  parameter int BYTES = 12
) (
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc
);

  localparam int BITS = 8 * BYTES;
  localparam logic [31:0] POLY = 32'h82F6_3B78;

  // Reflected CRC, one data bit per step from bit 0 up
  function automatic logic [31:0] serial_crc(input logic [BITS-1:0] message);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      feedback = state[0] ^ message[bit_index];
      state = {1'b0, state[31:1]} ^ (feedback ? POLY : 32'h0);
    end
    return ~state;
  endfunction

  function automatic logic [BITS-1:0] input_mask(input logic [4:0] crc_bit);
    logic [BITS-1:0] mask;
    logic [31:0]     offset;
    offset = serial_crc('0);
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      logic [31:0] column;
      column = serial_crc(BITS'(1) << bit_index) ^ offset;
      mask[bit_index] = column[crc_bit];
    end
    return mask;
  endfunction

  localparam logic [31:0] OFFSET = serial_crc('0);

  // The serial form unrolls into a chain 96 steps deep, so each CRC bit is
  // built instead as one balanced XOR over the data bits that reach it.
  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : g_bit
    localparam logic [BITS-1:0] MASK = input_mask(crc_bit);
    assign crc[crc_bit] = ^(data & MASK) ^ OFFSET[crc_bit];
  end

endmodule
