module nrx_router_fwd_lane #(
  parameter int                QUEUES      = 10,
  parameter int                LANE_DEPTH  = 6,
  parameter logic [QUEUES-1:0] DOWN_QUEUES = '0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [QUEUES-1:0] match,
  input  logic [61:3]       queue_data [QUEUES],
  input  logic [1:0]        credit_in,
  output logic              available_up,
  output logic              available_down,
  output logic              out_valid,
  output logic              out_down,
  output logic [61:3]       out_data
);

  logic [QUEUES-1:0] select_q;
  logic              valid_q;
  logic              down_q;
  logic              used_down;
  logic [61:3]       crossbar;
  logic              data_clk;
  logic [61:3]       data_q;

  // grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= '0;
    end else begin
      select_q <= match;
    end
  end

  assign used_down = |(select_q & DOWN_QUEUES);

  // class credit pools
  nrx_router_credit #(
    .CREDITS(LANE_DEPTH)
  ) u_credit_up (
    .clk(clk),
    .reset_n(reset_n),
    .credit_in(credit_in[0]),
    .consume(|(match & ~DOWN_QUEUES)),
    .available(available_up)
  );

  nrx_router_credit #(
    .CREDITS(LANE_DEPTH)
  ) u_credit_down (
    .clk(clk),
    .reset_n(reset_n),
    .credit_in(credit_in[1]),
    .consume(|(match & DOWN_QUEUES)),
    .available(available_down)
  );

  // crossbar
  always_comb begin
    crossbar = '0;
    for (int q = 0; q < QUEUES; q++) begin
      crossbar = crossbar | (select_q[q] ? queue_data[q] : '0);
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      down_q <= 1'b0;
    end else begin
      valid_q <= |select_q;
      down_q <= used_down;
    end
  end

  nrx_clkgate u_clkgate (
    .clk(clk),
    .enable(|select_q),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= crossbar;
  end

  assign out_valid = valid_q;
  assign out_down = down_q;
  assign out_data = data_q;

endmodule
