module nrx_link_adapter (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        link_in_valid,
  output logic [1:0]  link_in_ready,
  input  logic [62:0] link_in_data,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic [1:0]  link_out_credit,

  output logic        router_in_valid,
  input  logic [1:0]  router_in_ready,
  output logic [63:0] router_in_data,
  input  logic        router_out_valid,
  input  logic [62:0] router_out_data,
  output logic [1:0]  router_out_credit
);

  // reset beside the link pins
  // The pin gate takes a synchronizer of its own, because the core reset's synchronizer stands at the
  // opposite edge of the die. The adapter's registers are reset one edge after the gate falls, so that
  // no word is taken by a register that is being cleared.
  logic pin_rst_n;
  logic rst_n;

  nrx_reset_sync u_pin_reset (
    .clk(clk),
    .arst_n(arst_n),
    .rst_n(pin_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_n <= pin_rst_n;
  end

  // two-entry queue per class, head always in its own register
  logic [1:0]  head_valid;
  logic [1:0]  skid_valid;
  logic [61:0] head_data [2];
  logic [1:0]  ready_q;
  logic        select_q;
  logic        last_q;

  logic [1:0]  push;
  logic [1:0]  pop;
  logic [1:0]  head_load;
  logic [1:0]  skid_load;
  logic [1:0]  head_next;
  logic [1:0]  skid_next;
  logic [1:0]  offer;
  logic [1:0]  want;
  logic        select_next;
  logic        transfer;

  assign router_in_valid = head_valid[select_q];
  assign router_in_data = {1'b0, select_q, head_data[select_q]};
  assign transfer = router_in_valid & router_in_ready[select_q];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      push[c] = link_in_valid & (link_in_data[62] == c[0]) & ready_q[c];
      pop[c] = transfer & (select_q == c[0]);
      head_load[c] = push[c] & (!head_valid[c] | pop[c]) | pop[c] & skid_valid[c];
      skid_load[c] = push[c] & head_valid[c] & !pop[c];
      head_next[c] = skid_valid[c] | push[c] | head_valid[c] & !pop[c];
      skid_next[c] = skid_valid[c] & !pop[c] | skid_load[c];
      offer[c] = head_next[c] & router_in_ready[c];
    end
  end

  // class offered next cycle
  // The router's ready bits are registered, so this cycle's value predicts the next one. A class whose
  // router queue turns full costs one idle cycle, and a word never blocks the other class.
  assign want = (|offer) ? offer : head_next;
  assign select_next = (&want) ? !last_q : want[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      skid_valid <= '0;
      ready_q <= '0;
      select_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      ready_q <= {2{port_enable}} & ~skid_next;
      select_q <= select_next;
      if (transfer) begin
        last_q <= select_q;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_class
    logic head_clk;
    logic skid_clk;

    nrx_clkgate u_head_gate (
      .clk(clk),
      .enable(head_load[c]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    nrx_clkgate u_skid_gate (
      .clk(clk),
      .enable(skid_load[c]),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    logic [61:0] head_q;
    logic [61:0] skid_q;

    always_ff @(posedge head_clk) begin
      head_q <= skid_valid[c] ? skid_q : link_in_data[61:0];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= link_in_data[61:0];
    end

    assign head_data[c] = head_q;
  end

  // output register
  logic        out_valid_q;
  logic [62:0] out_data_q;
  logic [1:0]  credit_q;
  logic        out_clk;

  nrx_clkgate u_out_gate (
    .clk(clk),
    .enable(router_out_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= router_out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      credit_q <= '0;
    end else begin
      out_valid_q <= router_out_valid;
      credit_q <= link_out_credit;
    end
  end

  assign link_in_ready = ready_q & {2{pin_rst_n}};
  assign link_out_valid = out_valid_q & pin_rst_n;
  assign link_out_data = {1'b0, out_data_q};
  assign router_out_credit = credit_q;

endmodule
