// Check bits of a key-store row
module emt_secded_encode (
  input  logic [119:0]         data,
  output logic [7:0]           check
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

  logic [CHECK_BITS-1:0] hamming;

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(3'(i));
    assign hamming[i] = ^(data & COVER);
  end

  assign check = {(^data) ^ (^hamming), hamming};

endmodule
