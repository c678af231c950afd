// Wrapping event counter, split in two halves so that no carry crosses 32 bits
// in one cycle. The upper half takes the carry from a registered flag that
// tells whether the lower half is all ones, so the value is exact every cycle.
module emt_part_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count
);

  localparam int LOW_W  = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  logic [LOW_W-1:0]  low;
  logic [HIGH_W-1:0] high;
  logic              low_full_q;

  // The counter is clocked only to count or to reset
  logic count_clk;

  emt_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      low        <= '0;
      high       <= '0;
      low_full_q <= 1'b0;
    end else if (event_pulse) begin
      low        <= low + 1'b1;
      low_full_q <= (low == {{(LOW_W-1){1'b1}}, 1'b0});
      if (low_full_q)
        high <= high + 1'b1;
    end
  end

  assign count = {high, low};

endmodule
