// CRC-32C of a key, least significant byte first
module emt_crc32c #(
  parameter int BYTES = 12
) (
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;

  // Reflected CRC, one data bit per step from bit 0 up
  always_comb begin
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int bit_index = 0; bit_index < 8*BYTES; bit_index++) begin
      feedback = state[0] ^ data[bit_index];
      state = {1'b0, state[31:1]} ^ (feedback ? POLY : 32'h0);
    end
    crc = ~state;
  end

endmodule
