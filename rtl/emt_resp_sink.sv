// Response slots of one trip for all partitions, drained round-robin
module emt_resp_sink #(
  parameter int PARTS = 8,
  parameter int SLOTS = 3,
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PARTS-1:0]       rsp_valid,
  input  logic [PARTS*WIDTH-1:0] rsp_data,
  output logic [PARTS-1:0]       rsp_credit,
  input  logic                   take_enable,
  output logic                   take_valid,
  output logic [WIDTH-1:0]       take_data
);

  logic [PARTS-1:0] waiting;
  logic [WIDTH-1:0] head [PARTS];
  logic [PARTS-1:0] grant;

  // Slots, written straight from the crossing
  for (genvar part = 0; part < PARTS; part++) begin : g_slots
    logic empty;

    emt_lookup_port_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (SLOTS)
    ) u_slots (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rsp_valid[part]),
      .push_data (rsp_data[part*WIDTH +: WIDTH]),
      .pop       (grant[part]),
      .head      (head[part]),
      .empty     (empty)
    );

    assign waiting[part] = !empty;
  end

  // Round-robin pick: the lowest waiting partition above the last one
  // served, else the lowest waiting one
  logic [PARTS-1:0] request;
  logic [PARTS-1:0] request_above;
  logic [PARTS-1:0] above_last;

  assign request       = take_enable ? waiting : '0;
  assign request_above = request & above_last;
  assign grant         = request_above != '0 ? request_above & (~request_above + 1'b1)
                                             : request & (~request + 1'b1);

  always_comb begin
    take_data = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (grant[part])
        take_data = take_data | head[part];
    end
  end

  assign take_valid = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      rsp_credit <= '0;
    end else begin
      rsp_credit <= grant;
      if (grant != '0)
        above_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
