// Request credits of one partition queue
module emt_credit_counter #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_pulse,
  input  logic take,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic               credit_captured;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_returned;

  // The take comes late, so it only picks between two counts
  assign count_returned = count + COUNT_W'(credit_captured);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_captured <= 1'b0;
      count           <= COUNT_W'(CREDITS);
    end else begin
      credit_captured <= credit_pulse;
      count           <= take ? count_returned - 1'b1 : count_returned;
    end
  end

  assign available = count != '0;

  no_take_without_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> available);
  no_excess_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credit_captured |-> (int'(count) < CREDITS || take));

endmodule
