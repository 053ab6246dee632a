module nrx_bank #(
  parameter int LANE_DEPTH = 6,
  parameter int RETURN_DEPTH = 4,
  parameter int DESC_WB_DEPTH = 2,
  parameter int RETURN_UP_CREDITS = 2,
  parameter int RETURN_DOWN_CREDITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep_done,

  input  logic        fwd0_valid,
  input  logic [63:0] fwd0_data,
  output logic [1:0]  fwd0_credit,
  input  logic        fwd1_valid,
  input  logic [63:0] fwd1_data,
  output logic [1:0]  fwd1_credit,

  output logic        ret0_valid,
  output logic [63:0] ret0_data,
  output logic [8:0]  ret0_mask,
  input  logic [1:0]  ret0_credit,
  output logic        ret1_valid,
  output logic [63:0] ret1_data,
  output logic [8:0]  ret1_mask,
  input  logic [1:0]  ret1_credit,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,

  output logic        done0_valid,
  output logic [1:0]  done0_step,
  output logic        err0_valid,
  output logic [1:0]  err0_code,
  output logic        done1_valid,
  output logic [1:0]  done1_step,
  output logic        err1_valid,
  output logic [1:0]  err1_code,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        reset_early;
  logic        reset;
  logic        sweep;
  logic [7:0]  sweep_index;
  logic        sweep_done_q;

  logic        cfg_accept;
  logic        cfg_ready_q;
  logic        cfg_rvalid_q;
  logic        load_clk;
  logic        load_pending;
  logic        load_busy;
  logic        load_write;
  logic [10:0] load_address;
  logic [58:0] load_data;
  logic [1:0]  load_valid;
  logic [1:0]  load_accept;
  logic [1:0]  load_rvalid;
  logic [58:0] load_rdata [2];
  logic        load_done;

  logic        ret0_valid_q;
  logic        ret1_valid_q;
  logic        done0_valid_q;
  logic        done1_valid_q;
  logic        err0_valid_q;
  logic        err1_valid_q;

  logic        unused_inputs;

  // reset pipeline, rst_n is already synchronized at the top
  always_ff @(posedge clk) begin
    reset_early <= !rst_n;
    reset <= reset_early;
  end

  // sweep of every partial and descriptor after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= 1'b1;
      sweep_index <= '0;
      sweep_done_q <= 1'b0;
    end else if (sweep) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        sweep <= 1'b0;
        sweep_done_q <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // configuration port, one operation at a time
  assign cfg_accept = cfg_valid && cfg_ready_q;
  assign load_done = load_rvalid != '0;

  nrx_clkgate u_load_gate (
    .clk(clk),
    .enable(cfg_accept),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_write <= cfg_write;
    load_address <= cfg_addr;
    load_data <= cfg_wdata[58:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      load_busy <= 1'b0;
      cfg_ready_q <= 1'b0;
      cfg_rvalid_q <= 1'b0;
    end else begin
      if (cfg_accept) begin
        load_pending <= 1'b1;
      end else if (load_accept != '0) begin
        load_pending <= 1'b0;
      end
      if (cfg_accept) begin
        load_busy <= 1'b1;
      end else if (load_done) begin
        load_busy <= 1'b0;
      end
      cfg_ready_q <= sweep_done_q && !cfg_accept && !(load_busy && !load_done);
      cfg_rvalid_q <= load_done;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= {5'd0, load_rvalid[1] ? load_rdata[1] : load_rdata[0]};
  end

  assign load_valid[0] = load_pending && !load_address[9];
  assign load_valid[1] = load_pending && load_address[9];

  // lanes
  nrx_bank_lane #(
    .LANE(1'b0),
    .LANE_DEPTH(LANE_DEPTH),
    .RETURN_DEPTH(RETURN_DEPTH),
    .DESC_WB_DEPTH(DESC_WB_DEPTH),
    .RETURN_UP_CREDITS(RETURN_UP_CREDITS),
    .RETURN_DOWN_CREDITS(RETURN_DOWN_CREDITS)
  ) u_lane0 (
    .clk(clk),
    .reset_in(reset_early),
    .scan_en(scan_en),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .fwd_valid(fwd0_valid),
    .fwd_data(fwd0_data),
    .fwd_credit(fwd0_credit),
    .ret_valid(ret0_valid_q),
    .ret_data(ret0_data),
    .ret_mask(ret0_mask),
    .ret_credit(ret0_credit),
    .load_valid(load_valid[0]),
    .load_write(load_write),
    .load_partial(load_address[10]),
    .load_entry(load_address[8:0]),
    .load_data(load_data),
    .load_accept(load_accept[0]),
    .load_rvalid(load_rvalid[0]),
    .load_rdata(load_rdata[0]),
    .done_valid(done0_valid_q),
    .done_step(done0_step),
    .err_valid(err0_valid_q),
    .err_code(err0_code)
  );

  nrx_bank_lane #(
    .LANE(1'b1),
    .LANE_DEPTH(LANE_DEPTH),
    .RETURN_DEPTH(RETURN_DEPTH),
    .DESC_WB_DEPTH(DESC_WB_DEPTH),
    .RETURN_UP_CREDITS(RETURN_UP_CREDITS),
    .RETURN_DOWN_CREDITS(RETURN_DOWN_CREDITS)
  ) u_lane1 (
    .clk(clk),
    .reset_in(reset_early),
    .scan_en(scan_en),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .fwd_valid(fwd1_valid),
    .fwd_data(fwd1_data),
    .fwd_credit(fwd1_credit),
    .ret_valid(ret1_valid_q),
    .ret_data(ret1_data),
    .ret_mask(ret1_mask),
    .ret_credit(ret1_credit),
    .load_valid(load_valid[1]),
    .load_write(load_write),
    .load_partial(load_address[10]),
    .load_entry(load_address[8:0]),
    .load_data(load_data),
    .load_accept(load_accept[1]),
    .load_rvalid(load_rvalid[1]),
    .load_rdata(load_rdata[1]),
    .done_valid(done1_valid_q),
    .done_step(done1_step),
    .err_valid(err1_valid_q),
    .err_code(err1_code)
  );

  // ready and valid outputs fall with rst_n
  assign cfg_ready = cfg_ready_q && rst_n;
  assign cfg_rvalid = cfg_rvalid_q && rst_n;
  assign ret0_valid = ret0_valid_q && rst_n;
  assign ret1_valid = ret1_valid_q && rst_n;
  assign done0_valid = done0_valid_q && rst_n;
  assign done1_valid = done1_valid_q && rst_n;
  assign err0_valid = err0_valid_q && rst_n;
  assign err1_valid = err1_valid_q && rst_n;

  // chains are stitched in the layout
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, cfg_wdata[63:59]};

  // reset gate: the rise of rst_n has two cycles to reach the gated outputs
  assert property (@(posedge clk) $rose(rst_n) |-> {cfg_ready_q, cfg_rvalid_q, ret0_valid_q, ret1_valid_q, done0_valid_q, done1_valid_q, err0_valid_q, err1_valid_q} == '0);
  assert property (@(posedge clk) $rose(rst_n) |=> {cfg_ready_q, cfg_rvalid_q, ret0_valid_q, ret1_valid_q, done0_valid_q, done1_valid_q, err0_valid_q, err1_valid_q} == '0);

endmodule
