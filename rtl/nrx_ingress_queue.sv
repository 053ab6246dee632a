module nrx_ingress_queue #(
  parameter int DEPTH = 4,
  parameter bit INPUT_STAGE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        in_valid,
  input  logic [61:0] in_data,
  output logic        in_ready,
  output logic [7:0]  offer,
  input  logic [7:0]  dequeue_lane,
  output logic [61:3] read_data
);

  // rank_q[e] is one-hot: the number of older entries of the same lane.
  // A free entry has rank_q[e] == 0.
  logic [DEPTH-1:0] rank_q [DEPTH];
  logic [DEPTH-1:0] tail_q;
  logic [DEPTH-1:0] read_select_q;
  logic             ready_q;

  logic [7:0]       entry_lane [DEPTH];
  logic [61:3]      entry_data [DEPTH];

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] lane_leaves;
  logic [DEPTH-1:0] leaves;
  logic [DEPTH-1:0] same_lane_in;
  logic [DEPTH-1:0] tail_match;
  logic [DEPTH-1:0] tail_rank;
  logic [DEPTH-1:0] new_rank;
  logic [7:0]       in_lane;
  logic             in_lane_leaves;
  logic             has_tail;
  logic             accept;
  logic             fire;
  logic [61:0]      fire_data;
  logic             in_flight;
  logic [3:0]       free_count;

  // entry state
  for (genvar e = 0; e < DEPTH; e++) begin : gen_state
    assign valid[e] = |rank_q[e];
    assign head[e] = rank_q[e][0];
    assign lane_leaves[e] = |(entry_lane[e] & dequeue_lane);
    assign leaves[e] = head[e] & lane_leaves[e];
    assign same_lane_in[e] = |(entry_lane[e] & in_lane);
    assign tail_match[e] = tail_q[e] & same_lane_in[e];
  end

  // oldest entry of each lane
  always_comb begin
    offer = '0;
    for (int e = 0; e < DEPTH; e++) begin
      offer = offer | (head[e] ? entry_lane[e] : 8'h00);
    end
  end

  // free entries
  always_comb begin
    logic seen;
    seen = 1'b0;
    free_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      write_select[e] = ~valid[e] & ~seen;
      free_count = free_count + {3'b000, ~valid[e]};
      seen = seen | ~valid[e];
    end
  end

  // port register
  // With the input stage, a word is taken at the port and written into an entry at the next edge,
  // so the port's input pins see only a register. Ready then keeps an entry for the word in the stage.
  assign accept = in_valid & ready_q;

  if (INPUT_STAGE) begin : gen_stage
    logic        stage_valid_q;
    logic [61:0] stage_data_q;
    logic        stage_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid_q <= 1'b0;
      end else begin
        stage_valid_q <= accept;
      end
    end

    nrx_clkgate u_stage_gate (
      .clk(clk),
      .enable(ready_q),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data_q <= in_data;
    end

    assign fire = stage_valid_q;
    assign fire_data = stage_data_q;
    assign in_flight = accept;
  end else begin : gen_direct
    assign fire = accept;
    assign fire_data = in_data;
    assign in_flight = 1'b0;
  end

  // enqueue
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      in_lane[l] = (fire_data[2:0] == 3'(l));
    end
  end

  assign write = fire ? write_select : '0;
  assign in_lane_leaves = |(in_lane & dequeue_lane);
  assign has_tail = |tail_match;

  always_comb begin
    tail_rank = '0;
    for (int e = 0; e < DEPTH; e++) begin
      tail_rank = tail_rank | (tail_match[e] ? rank_q[e] : '0);
    end
  end

  // a new entry goes behind the youngest entry of its lane
  always_comb begin
    new_rank[0] = ~has_tail | (in_lane_leaves & tail_rank[0]);
    for (int k = 1; k < DEPTH; k++) begin
      new_rank[k] = in_lane_leaves ? tail_rank[k] : tail_rank[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        rank_q[e] <= '0;
      end
      tail_q <= '0;
      read_select_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write[e]) begin
          rank_q[e] <= new_rank;
        end else if (lane_leaves[e]) begin
          rank_q[e] <= rank_q[e] >> 1;
        end
      end
      tail_q <= write | (tail_q & ~leaves & ~(fire ? same_lane_in : '0));
      read_select_q <= leaves;
    end
  end

  // ready from the occupancy after this edge
  // An entry must stay free for a word taken at the next edge, after the word written at this edge
  // and the one in the stage. One entry at most leaves at an edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_enable & (free_count + 4'(|dequeue_lane) >= 4'd1 + 4'(fire) + 4'(in_flight));
    end
  end

  assign in_ready = ready_q;

  // entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic        entry_clk;
    logic [7:0]  lane_q;
    logic [61:3] data_q;

    nrx_clkgate u_clkgate (
      .clk(clk),
      .enable(write[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lane_q <= in_lane;
      data_q <= fire_data[61:3];
    end

    assign entry_lane[e] = lane_q;
    assign entry_data[e] = data_q;
  end

  // granted entry, read in the cycle after the grant
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (read_select_q[e] ? entry_data[e] : '0);
    end
  end

endmodule
