module nrx_router_ret_port #(
  parameter int INPUTS  = 8,
  parameter int CLASSES = 1,
  parameter int CREDITS = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [INPUTS-1:0]  request,
  input  logic [61:3]        in_data [INPUTS],
  input  logic [CLASSES-1:0] credit_in,
  output logic [INPUTS-1:0]  grant,
  output logic               out_valid,
  output logic               out_down,
  output logic [61:0]        out_data
);

  // inputs are grouped by class, lanes 0 to 7 within each group
  localparam int Lanes = INPUTS / CLASSES;

  logic [CLASSES-1:0] available;
  logic [CLASSES-1:0] consume;
  logic [INPUTS-1:0]  eligible;
  logic [INPUTS-1:0]  select_q;
  logic               valid_q;
  logic [61:3]        crossbar;
  logic [2:0]         lane;
  logic               data_clk;
  logic [61:0]        data_q;

  // output credit by class
  for (genvar c = 0; c < CLASSES; c++) begin : gen_class
    assign consume[c] = |grant[c*Lanes +: Lanes];

    nrx_router_credit #(
      .CREDITS(CREDITS)
    ) u_credit (
      .clk(clk),
      .reset_n(reset_n),
      .credit_in(credit_in[c]),
      .consume(consume[c]),
      .available(available[c])
    );
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      eligible[i] = request[i] & available[i / Lanes];
    end
  end

  nrx_rr_arbiter #(
    .WIDTH(INPUTS)
  ) u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(eligible),
    .advance(|eligible),
    .grant(grant)
  );

  // return grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= '0;
      valid_q <= 1'b0;
    end else begin
      select_q <= grant;
      valid_q <= |select_q;
    end
  end

  // crossbar
  always_comb begin
    crossbar = '0;
    lane = '0;
    for (int i = 0; i < INPUTS; i++) begin
      crossbar = crossbar | (select_q[i] ? in_data[i] : '0);
      lane = lane | (select_q[i] ? 3'(i % Lanes) : 3'd0);
    end
  end

  // output port register
  nrx_clkgate u_clkgate (
    .clk(clk),
    .enable(|select_q),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= {crossbar, lane};
  end

  // a single-class port carries final words only
  if (CLASSES > 1) begin : gen_down
    logic down_q;

    always_ff @(posedge data_clk) begin
      down_q <= |select_q[INPUTS-1 -: Lanes];
    end

    assign out_down = down_q;
  end else begin : gen_final_only
    assign out_down = 1'b1;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
