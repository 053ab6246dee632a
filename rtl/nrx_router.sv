module nrx_router #(
  parameter int INGRESS_DEPTH       = 5,
  parameter int LANE_DEPTH          = 6,
  parameter int RETURN_UP_DEPTH     = 2,
  parameter int RETURN_DOWN_DEPTH   = 3,
  parameter int CLUSTER_CREDITS     = 6,
  parameter int LINK_CREDITS        = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        cluster0_in_valid,
  output logic        cluster0_in_ready,
  input  logic [63:0] cluster0_in_data,
  output logic        cluster0_out_valid,
  output logic [63:0] cluster0_out_data,
  input  logic        cluster0_out_credit,
  input  logic        cluster1_in_valid,
  output logic        cluster1_in_ready,
  input  logic [63:0] cluster1_in_data,
  output logic        cluster1_out_valid,
  output logic [63:0] cluster1_out_data,
  input  logic        cluster1_out_credit,
  input  logic        cluster2_in_valid,
  output logic        cluster2_in_ready,
  input  logic [63:0] cluster2_in_data,
  output logic        cluster2_out_valid,
  output logic [63:0] cluster2_out_data,
  input  logic        cluster2_out_credit,
  input  logic        cluster3_in_valid,
  output logic        cluster3_in_ready,
  input  logic [63:0] cluster3_in_data,
  output logic        cluster3_out_valid,
  output logic [63:0] cluster3_out_data,
  input  logic        cluster3_out_credit,
  input  logic        cluster4_in_valid,
  output logic        cluster4_in_ready,
  input  logic [63:0] cluster4_in_data,
  output logic        cluster4_out_valid,
  output logic [63:0] cluster4_out_data,
  input  logic        cluster4_out_credit,
  input  logic        cluster5_in_valid,
  output logic        cluster5_in_ready,
  input  logic [63:0] cluster5_in_data,
  output logic        cluster5_out_valid,
  output logic [63:0] cluster5_out_data,
  input  logic        cluster5_out_credit,
  input  logic        cluster6_in_valid,
  output logic        cluster6_in_ready,
  input  logic [63:0] cluster6_in_data,
  output logic        cluster6_out_valid,
  output logic [63:0] cluster6_out_data,
  input  logic        cluster6_out_credit,
  input  logic        cluster7_in_valid,
  output logic        cluster7_in_ready,
  input  logic [63:0] cluster7_in_data,
  output logic        cluster7_out_valid,
  output logic [63:0] cluster7_out_data,
  input  logic        cluster7_out_credit,
  input  logic        link_in_valid,
  output logic [1:0]  link_in_ready,
  input  logic [63:0] link_in_data,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic [1:0]  link_out_credit,
  output logic        fwd0_valid,
  output logic [63:0] fwd0_data,
  input  logic [1:0]  fwd0_credit,
  output logic        fwd1_valid,
  output logic [63:0] fwd1_data,
  input  logic [1:0]  fwd1_credit,
  output logic        fwd2_valid,
  output logic [63:0] fwd2_data,
  input  logic [1:0]  fwd2_credit,
  output logic        fwd3_valid,
  output logic [63:0] fwd3_data,
  input  logic [1:0]  fwd3_credit,
  output logic        fwd4_valid,
  output logic [63:0] fwd4_data,
  input  logic [1:0]  fwd4_credit,
  output logic        fwd5_valid,
  output logic [63:0] fwd5_data,
  input  logic [1:0]  fwd5_credit,
  output logic        fwd6_valid,
  output logic [63:0] fwd6_data,
  input  logic [1:0]  fwd6_credit,
  output logic        fwd7_valid,
  output logic [63:0] fwd7_data,
  input  logic [1:0]  fwd7_credit,
  input  logic        ret0_valid,
  input  logic [63:0] ret0_data,
  input  logic [8:0]  ret0_mask,
  output logic [1:0]  ret0_credit,
  input  logic        ret1_valid,
  input  logic [63:0] ret1_data,
  input  logic [8:0]  ret1_mask,
  output logic [1:0]  ret1_credit,
  input  logic        ret2_valid,
  input  logic [63:0] ret2_data,
  input  logic [8:0]  ret2_mask,
  output logic [1:0]  ret2_credit,
  input  logic        ret3_valid,
  input  logic [63:0] ret3_data,
  input  logic [8:0]  ret3_mask,
  output logic [1:0]  ret3_credit,
  input  logic        ret4_valid,
  input  logic [63:0] ret4_data,
  input  logic [8:0]  ret4_mask,
  output logic [1:0]  ret4_credit,
  input  logic        ret5_valid,
  input  logic [63:0] ret5_data,
  input  logic [8:0]  ret5_mask,
  output logic [1:0]  ret5_credit,
  input  logic        ret6_valid,
  input  logic [63:0] ret6_data,
  input  logic [8:0]  ret6_mask,
  output logic [1:0]  ret6_credit,
  input  logic        ret7_valid,
  input  logic [63:0] ret7_data,
  input  logic [8:0]  ret7_mask,
  output logic [1:0]  ret7_credit,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int                Queues     = 10;
  localparam int                LinkUp     = 8;
  localparam int                LinkDown   = 9;
  localparam logic [Queues-1:0] DownQueues = 10'b10_0000_0000;

  // local reset
  // The ready and valid outputs are gated by this register, and the logic behind them is reset by it
  // one edge later, so the outputs fall from flops before any register that they front is cleared.
  logic reset_q;
  logic port_enable_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      port_enable_q <= 1'b0;
    end else begin
      port_enable_q <= port_enable;
    end
  end

  // input ports
  logic [Queues-1:0] queue_valid;
  logic [61:0]       queue_in [Queues];
  logic [Queues-1:0] queue_ready;
  logic [7:0]        queue_offer [Queues];
  logic [7:0]        queue_match [Queues];
  logic [61:3]       queue_data [Queues];

  assign queue_valid[0] = cluster0_in_valid;
  assign queue_in[0] = cluster0_in_data[61:0];
  assign queue_valid[1] = cluster1_in_valid;
  assign queue_in[1] = cluster1_in_data[61:0];
  assign queue_valid[2] = cluster2_in_valid;
  assign queue_in[2] = cluster2_in_data[61:0];
  assign queue_valid[3] = cluster3_in_valid;
  assign queue_in[3] = cluster3_in_data[61:0];
  assign queue_valid[4] = cluster4_in_valid;
  assign queue_in[4] = cluster4_in_data[61:0];
  assign queue_valid[5] = cluster5_in_valid;
  assign queue_in[5] = cluster5_in_data[61:0];
  assign queue_valid[6] = cluster6_in_valid;
  assign queue_in[6] = cluster6_in_data[61:0];
  assign queue_valid[7] = cluster7_in_valid;
  assign queue_in[7] = cluster7_in_data[61:0];
  assign queue_valid[LinkUp] = link_in_valid & ~link_in_data[62];
  assign queue_valid[LinkDown] = link_in_valid & link_in_data[62];
  assign queue_in[LinkUp] = link_in_data[61:0];
  assign queue_in[LinkDown] = link_in_data[61:0];

  assign cluster0_in_ready = queue_ready[0] & reset_q;
  assign cluster1_in_ready = queue_ready[1] & reset_q;
  assign cluster2_in_ready = queue_ready[2] & reset_q;
  assign cluster3_in_ready = queue_ready[3] & reset_q;
  assign cluster4_in_ready = queue_ready[4] & reset_q;
  assign cluster5_in_ready = queue_ready[5] & reset_q;
  assign cluster6_in_ready = queue_ready[6] & reset_q;
  assign cluster7_in_ready = queue_ready[7] & reset_q;
  assign link_in_ready[0] = queue_ready[LinkUp] & reset_q;
  assign link_in_ready[1] = queue_ready[LinkDown] & reset_q;

  // ingress queues
  for (genvar q = 0; q < Queues; q++) begin : gen_ingress
    // cluster ports take their words into a port register first; the link's words come from the
    // link adapter's registers
    nrx_ingress_queue #(
      .DEPTH(INGRESS_DEPTH),
      .INPUT_STAGE(q < 8)
    ) u_queue (
      .clk(clk),
      .reset_n(reset_q),
      .scan_en(scan_en),
      .port_enable(port_enable_q),
      .in_valid(queue_valid[q]),
      .in_data(queue_in[q]),
      .in_ready(queue_ready[q]),
      .offer(queue_offer[q]),
      .dequeue_lane(queue_match[q]),
      .read_data(queue_data[q])
    );
  end

  // forward allocator
  logic [7:0] available_up;
  logic [7:0] available_down;

  nrx_router_fwd_alloc #(
    .QUEUES(Queues),
    .LANES(8),
    .DOWN_QUEUES(DownQueues)
  ) u_fwd_alloc (
    .clk(clk),
    .reset_n(reset_q),
    .offer(queue_offer),
    .available_up(available_up),
    .available_down(available_down),
    .match(queue_match)
  );

  // forward lanes
  logic [1:0]  fwd_credit [8];
  logic [7:0]  fwd_valid;
  logic [7:0]  fwd_down;
  logic [61:3] fwd_data [8];

  assign fwd_credit[0] = fwd0_credit;
  assign fwd_credit[1] = fwd1_credit;
  assign fwd_credit[2] = fwd2_credit;
  assign fwd_credit[3] = fwd3_credit;
  assign fwd_credit[4] = fwd4_credit;
  assign fwd_credit[5] = fwd5_credit;
  assign fwd_credit[6] = fwd6_credit;
  assign fwd_credit[7] = fwd7_credit;

  for (genvar k = 0; k < 8; k++) begin : gen_fwd
    logic [Queues-1:0] lane_match;

    for (genvar q = 0; q < Queues; q++) begin : gen_column
      assign lane_match[q] = queue_match[q][k];
    end

    nrx_router_fwd_lane #(
      .QUEUES(Queues),
      .LANE_DEPTH(LANE_DEPTH),
      .DOWN_QUEUES(DownQueues)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_q),
      .scan_en(scan_en),
      .match(lane_match),
      .queue_data(queue_data),
      .credit_in(fwd_credit[k]),
      .available_up(available_up[k]),
      .available_down(available_down[k]),
      .out_valid(fwd_valid[k]),
      .out_down(fwd_down[k]),
      .out_data(fwd_data[k])
    );
  end

  // a lane's words all carry its own number in group bits 2:0
  assign fwd0_valid = fwd_valid[0] & reset_q;
  assign fwd0_data = {1'b0, fwd_down[0], fwd_data[0], 3'd0};
  assign fwd1_valid = fwd_valid[1] & reset_q;
  assign fwd1_data = {1'b0, fwd_down[1], fwd_data[1], 3'd1};
  assign fwd2_valid = fwd_valid[2] & reset_q;
  assign fwd2_data = {1'b0, fwd_down[2], fwd_data[2], 3'd2};
  assign fwd3_valid = fwd_valid[3] & reset_q;
  assign fwd3_data = {1'b0, fwd_down[3], fwd_data[3], 3'd3};
  assign fwd4_valid = fwd_valid[4] & reset_q;
  assign fwd4_data = {1'b0, fwd_down[4], fwd_data[4], 3'd4};
  assign fwd5_valid = fwd_valid[5] & reset_q;
  assign fwd5_data = {1'b0, fwd_down[5], fwd_data[5], 3'd5};
  assign fwd6_valid = fwd_valid[6] & reset_q;
  assign fwd6_data = {1'b0, fwd_down[6], fwd_data[6], 3'd6};
  assign fwd7_valid = fwd_valid[7] & reset_q;
  assign fwd7_data = {1'b0, fwd_down[7], fwd_data[7], 3'd7};

  // return buffers
  logic [7:0]  ret_valid;
  logic [63:0] ret_data [8];
  logic [8:0]  ret_mask [8];
  logic [8:0]  down_mask [8];
  logic [8:0]  down_granted [8];
  logic [61:3] down_data [8];
  logic [7:0]  down_credit;
  logic [7:0]  up_head;
  logic [7:0]  up_granted;
  logic [61:3] up_data [8];
  logic [7:0]  up_credit;

  assign ret_valid[0] = ret0_valid;
  assign ret_data[0] = ret0_data;
  assign ret_mask[0] = ret0_mask;
  assign ret_valid[1] = ret1_valid;
  assign ret_data[1] = ret1_data;
  assign ret_mask[1] = ret1_mask;
  assign ret_valid[2] = ret2_valid;
  assign ret_data[2] = ret2_data;
  assign ret_mask[2] = ret2_mask;
  assign ret_valid[3] = ret3_valid;
  assign ret_data[3] = ret3_data;
  assign ret_mask[3] = ret3_mask;
  assign ret_valid[4] = ret4_valid;
  assign ret_data[4] = ret4_data;
  assign ret_mask[4] = ret4_mask;
  assign ret_valid[5] = ret5_valid;
  assign ret_data[5] = ret5_data;
  assign ret_mask[5] = ret5_mask;
  assign ret_valid[6] = ret6_valid;
  assign ret_data[6] = ret6_data;
  assign ret_mask[6] = ret6_mask;
  assign ret_valid[7] = ret7_valid;
  assign ret_data[7] = ret7_data;
  assign ret_mask[7] = ret7_mask;

  for (genvar k = 0; k < 8; k++) begin : gen_return
    nrx_router_ret_buffer #(
      .DEPTH(RETURN_UP_DEPTH),
      .MASK_WIDTH(1)
    ) u_buffer_up (
      .clk(clk),
      .reset_n(reset_q),
      .scan_en(scan_en),
      .in_valid(ret_valid[k] & ~ret_data[k][62]),
      .in_data(ret_data[k][61:3]),
      .in_mask(1'b1),
      .head_mask(up_head[k]),
      .granted(up_granted[k]),
      .send_data(up_data[k]),
      .credit(up_credit[k])
    );

    nrx_router_ret_buffer #(
      .DEPTH(RETURN_DOWN_DEPTH),
      .MASK_WIDTH(9)
    ) u_buffer_down (
      .clk(clk),
      .reset_n(reset_q),
      .scan_en(scan_en),
      .in_valid(ret_valid[k] & ret_data[k][62]),
      .in_data(ret_data[k][61:3]),
      .in_mask(ret_mask[k]),
      .head_mask(down_mask[k]),
      .granted(down_granted[k]),
      .send_data(down_data[k]),
      .credit(down_credit[k])
    );
  end

  assign ret0_credit = {down_credit[0], up_credit[0]};
  assign ret1_credit = {down_credit[1], up_credit[1]};
  assign ret2_credit = {down_credit[2], up_credit[2]};
  assign ret3_credit = {down_credit[3], up_credit[3]};
  assign ret4_credit = {down_credit[4], up_credit[4]};
  assign ret5_credit = {down_credit[5], up_credit[5]};
  assign ret6_credit = {down_credit[6], up_credit[6]};
  assign ret7_credit = {down_credit[7], up_credit[7]};

  // cluster output ports
  logic [7:0]  cluster_request [8];
  logic [7:0]  cluster_grant [8];
  logic [7:0]  cluster_credit;
  logic [7:0]  cluster_valid;
  logic [7:0]  cluster_down;
  logic [61:0] cluster_data [8];

  assign cluster_credit[0] = cluster0_out_credit;
  assign cluster_credit[1] = cluster1_out_credit;
  assign cluster_credit[2] = cluster2_out_credit;
  assign cluster_credit[3] = cluster3_out_credit;
  assign cluster_credit[4] = cluster4_out_credit;
  assign cluster_credit[5] = cluster5_out_credit;
  assign cluster_credit[6] = cluster6_out_credit;
  assign cluster_credit[7] = cluster7_out_credit;

  for (genvar n = 0; n < 8; n++) begin : gen_cluster
    for (genvar k = 0; k < 8; k++) begin : gen_row
      assign cluster_request[n][k] = down_mask[k][n];
    end

    nrx_router_ret_port #(
      .INPUTS(8),
      .CLASSES(1),
      .CREDITS(CLUSTER_CREDITS)
    ) u_port (
      .clk(clk),
      .reset_n(reset_q),
      .scan_en(scan_en),
      .request(cluster_request[n]),
      .in_data(down_data),
      .credit_in(cluster_credit[n]),
      .grant(cluster_grant[n]),
      .out_valid(cluster_valid[n]),
      .out_down(cluster_down[n]),
      .out_data(cluster_data[n])
    );
  end

  // link output port, up lanes first
  logic [15:0] link_request;
  logic [61:3] link_sources [16];
  logic [15:0] link_grant;
  logic        link_valid;
  logic        link_down;
  logic [61:0] link_data;

  for (genvar k = 0; k < 8; k++) begin : gen_link_source
    assign link_request[k] = up_head[k];
    assign link_request[8+k] = down_mask[k][8];
    assign link_sources[k] = up_data[k];
    assign link_sources[8+k] = down_data[k];
    assign up_granted[k] = link_grant[k];
  end

  nrx_router_ret_port #(
    .INPUTS(16),
    .CLASSES(2),
    .CREDITS(LINK_CREDITS)
  ) u_link_port (
    .clk(clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .request(link_request),
    .in_data(link_sources),
    .credit_in(link_out_credit),
    .grant(link_grant),
    .out_valid(link_valid),
    .out_down(link_down),
    .out_data(link_data)
  );

  // every output that granted a head clears its mask bit
  for (genvar k = 0; k < 8; k++) begin : gen_granted
    for (genvar n = 0; n < 8; n++) begin : gen_bit
      assign down_granted[k][n] = cluster_grant[n][k];
    end
    assign down_granted[k][8] = link_grant[8+k];
  end

  assign cluster0_out_valid = cluster_valid[0] & reset_q;
  assign cluster0_out_data = {1'b0, cluster_down[0], cluster_data[0]};
  assign cluster1_out_valid = cluster_valid[1] & reset_q;
  assign cluster1_out_data = {1'b0, cluster_down[1], cluster_data[1]};
  assign cluster2_out_valid = cluster_valid[2] & reset_q;
  assign cluster2_out_data = {1'b0, cluster_down[2], cluster_data[2]};
  assign cluster3_out_valid = cluster_valid[3] & reset_q;
  assign cluster3_out_data = {1'b0, cluster_down[3], cluster_data[3]};
  assign cluster4_out_valid = cluster_valid[4] & reset_q;
  assign cluster4_out_data = {1'b0, cluster_down[4], cluster_data[4]};
  assign cluster5_out_valid = cluster_valid[5] & reset_q;
  assign cluster5_out_data = {1'b0, cluster_down[5], cluster_data[5]};
  assign cluster6_out_valid = cluster_valid[6] & reset_q;
  assign cluster6_out_data = {1'b0, cluster_down[6], cluster_data[6]};
  assign cluster7_out_valid = cluster_valid[7] & reset_q;
  assign cluster7_out_data = {1'b0, cluster_down[7], cluster_data[7]};
  assign link_out_valid = link_valid & reset_q;
  assign link_out_data = {1'b0, link_down, link_data};

  assign scan_out = '0;

endmodule
