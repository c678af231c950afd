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

  // Data bits whose position has an even weight, which are all that p[7] keeps
  function automatic logic [DATA_BITS-1:0] even_mask();
    logic [DATA_BITS-1:0] mask;
    for (int j = 0; j < DATA_BITS; j++)
      mask[j] = !(^data_position(j));
    return mask;
  endfunction

  localparam logic [DATA_BITS-1:0] EVEN = even_mask();

  // p[7] is taken from the data in one tree rather than from p[6:0], which
  // keeps it as shallow as the other check bits.
  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(3'(i));
    assign check[i] = ^(data & COVER);
  end

  assign check[7] = ^(data & EVEN);

endmodule
