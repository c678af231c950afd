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

  localparam int PART_W = $clog2(PARTS);

  logic [PARTS-1:0] waiting;
  logic [WIDTH-1:0] head [PARTS];
  logic [PARTS-1:0] grant;
  logic [PART_W-1:0] last;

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

  // Round-robin pick, starting after the last partition served
  always_comb begin
    logic              found;
    logic [PART_W-1:0] candidate;
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= PARTS; offset++) begin
      candidate = last + PART_W'(offset);
      if (!found && waiting[candidate] && take_enable) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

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
      last       <= PART_W'(PARTS - 1);
      rsp_credit <= '0;
    end else begin
      rsp_credit <= grant;
      for (int part = 0; part < PARTS; part++) begin
        if (grant[part])
          last <= PART_W'(part);
      end
    end
  end

endmodule
