// Single-error correction and double-error detection of a key-store row.
// The syndrome points at the flipped codeword position when the overall
// parity is odd. flip marks the data bit that the correction inverts, so a
// caller that already holds row XOR reference can compare without waiting
// for the corrected data.
module emt_secded_decode (
  input  logic [127:0]           row,
  output logic [119:0]           data,
  output logic [119:0]           flip,
  output logic                   corrected,
  output logic                   uncorrectable
);

  localparam int DATA_BITS  = 120;
  localparam int CHECK_BITS = 7;

  // Codeword position (1 to 127) of data bit j, skipping powers of two
  function automatic logic [6:0] data_position(int j);
    int count;
    logic [6:0] found;
    count = 0;
    found = '0;
    for (int n = 1; n < 128; n++) begin
      if ((n & (n - 1)) != 0) begin
        if (count == j)
          found = 7'(n);
        count++;
      end
    end
    return found;
  endfunction

  // Data bits covered by check bit i
  function automatic logic [DATA_BITS-1:0] cover_mask(logic [2:0] i);
    logic [DATA_BITS-1:0] mask;
    logic [6:0] position;
    for (int j = 0; j < DATA_BITS; j++) begin
      position = data_position(j);
      mask[j] = position[i];
    end
    return mask;
  endfunction

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(3'(i));
    assign syndrome[i] = (^(row[DATA_BITS-1:0] & COVER)) ^ row[DATA_BITS+i];
  end

  assign parity = ^row;

  for (genvar j = 0; j < DATA_BITS; j++) begin : g_flip
    localparam logic [6:0] POSITION = data_position(j);
    assign flip[j] = parity && (syndrome == POSITION);
  end

  assign data          = row[DATA_BITS-1:0] ^ flip;
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != '0);

endmodule
