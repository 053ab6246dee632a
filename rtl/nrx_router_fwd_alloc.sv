module nrx_router_fwd_alloc #(
  parameter int                QUEUES      = 10,
  parameter int                LANES       = 8,
  parameter logic [QUEUES-1:0] DOWN_QUEUES = '0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [LANES-1:0]  offer [QUEUES],
  input  logic [LANES-1:0]  available_up,
  input  logic [LANES-1:0]  available_down,
  output logic [LANES-1:0]  match [QUEUES]
);

  logic [QUEUES-1:0] lane_request [LANES];
  logic [QUEUES-1:0] lane_grant [LANES];
  logic [LANES-1:0]  lane_accepted;
  logic [LANES-1:0]  queue_request [QUEUES];

  // requests with class credit
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < QUEUES; q++) begin
        lane_request[l][q] = offer[q][l] & (DOWN_QUEUES[q] ? available_down[l] : available_up[l]);
      end
    end
  end

  // lane arbiters
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    nrx_rr_arbiter #(
      .WIDTH(QUEUES)
    ) u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(lane_request[l]),
      .advance(lane_accepted[l]),
      .grant(lane_grant[l])
    );
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int l = 0; l < LANES; l++) begin
        queue_request[q][l] = lane_grant[l][q];
      end
    end
  end

  // queue arbiters
  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    nrx_rr_arbiter #(
      .WIDTH(LANES)
    ) u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(queue_request[q]),
      .advance(|queue_request[q]),
      .grant(match[q])
    );
  end

  always_comb begin
    lane_accepted = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lane_accepted = lane_accepted | match[q];
    end
  end

endmodule
