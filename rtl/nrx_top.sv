module nrx_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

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

  output logic        step_done,
  output logic [1:0]  step_tag,
  output logic        status_irq,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  nrx_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_rst_n)
  );

  nrx_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .rst_n(apb_rst_n)
  );

  // lanes, lane k is bank k/2, lane k%2
  logic [7:0]       fwd_valid;
  logic [7:0][63:0] fwd_data;
  logic [7:0][1:0]  fwd_credit;
  logic [7:0]       ret_valid;
  logic [7:0][63:0] ret_data;
  logic [7:0][8:0]  ret_mask;
  logic [7:0][1:0]  ret_credit;
  logic [7:0]       done_valid;
  logic [7:0][1:0]  done_step;
  logic [7:0]       err_valid;
  logic [7:0][1:0]  err_code;

  // bank configuration
  logic [3:0]       sweep_done;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0]       cfg_write;
  logic [3:0][10:0] cfg_addr;
  logic [3:0][63:0] cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][63:0] cfg_rdata;

  // router link port
  logic             router_link_in_valid;
  logic [1:0]       router_link_in_ready;
  logic [63:0]      router_link_in_data;
  logic             router_link_out_valid;
  logic [63:0]      router_link_out_data;
  logic [1:0]       router_link_out_credit;

  // scan
  logic [7:0]       router_scan_out;
  logic [3:0][3:0]  bank_scan_out;

  // port enable after every sweep
  logic port_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= &sweep_done;
    end
  end

  nrx_router u_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(port_enable),
    .cluster0_in_valid(cluster0_in_valid),
    .cluster0_in_ready(cluster0_in_ready),
    .cluster0_in_data(cluster0_in_data),
    .cluster0_out_valid(cluster0_out_valid),
    .cluster0_out_data(cluster0_out_data),
    .cluster0_out_credit(cluster0_out_credit),
    .cluster1_in_valid(cluster1_in_valid),
    .cluster1_in_ready(cluster1_in_ready),
    .cluster1_in_data(cluster1_in_data),
    .cluster1_out_valid(cluster1_out_valid),
    .cluster1_out_data(cluster1_out_data),
    .cluster1_out_credit(cluster1_out_credit),
    .cluster2_in_valid(cluster2_in_valid),
    .cluster2_in_ready(cluster2_in_ready),
    .cluster2_in_data(cluster2_in_data),
    .cluster2_out_valid(cluster2_out_valid),
    .cluster2_out_data(cluster2_out_data),
    .cluster2_out_credit(cluster2_out_credit),
    .cluster3_in_valid(cluster3_in_valid),
    .cluster3_in_ready(cluster3_in_ready),
    .cluster3_in_data(cluster3_in_data),
    .cluster3_out_valid(cluster3_out_valid),
    .cluster3_out_data(cluster3_out_data),
    .cluster3_out_credit(cluster3_out_credit),
    .cluster4_in_valid(cluster4_in_valid),
    .cluster4_in_ready(cluster4_in_ready),
    .cluster4_in_data(cluster4_in_data),
    .cluster4_out_valid(cluster4_out_valid),
    .cluster4_out_data(cluster4_out_data),
    .cluster4_out_credit(cluster4_out_credit),
    .cluster5_in_valid(cluster5_in_valid),
    .cluster5_in_ready(cluster5_in_ready),
    .cluster5_in_data(cluster5_in_data),
    .cluster5_out_valid(cluster5_out_valid),
    .cluster5_out_data(cluster5_out_data),
    .cluster5_out_credit(cluster5_out_credit),
    .cluster6_in_valid(cluster6_in_valid),
    .cluster6_in_ready(cluster6_in_ready),
    .cluster6_in_data(cluster6_in_data),
    .cluster6_out_valid(cluster6_out_valid),
    .cluster6_out_data(cluster6_out_data),
    .cluster6_out_credit(cluster6_out_credit),
    .cluster7_in_valid(cluster7_in_valid),
    .cluster7_in_ready(cluster7_in_ready),
    .cluster7_in_data(cluster7_in_data),
    .cluster7_out_valid(cluster7_out_valid),
    .cluster7_out_data(cluster7_out_data),
    .cluster7_out_credit(cluster7_out_credit),
    .fwd0_valid(fwd_valid[0]),
    .fwd0_data(fwd_data[0]),
    .fwd0_credit(fwd_credit[0]),
    .fwd1_valid(fwd_valid[1]),
    .fwd1_data(fwd_data[1]),
    .fwd1_credit(fwd_credit[1]),
    .fwd2_valid(fwd_valid[2]),
    .fwd2_data(fwd_data[2]),
    .fwd2_credit(fwd_credit[2]),
    .fwd3_valid(fwd_valid[3]),
    .fwd3_data(fwd_data[3]),
    .fwd3_credit(fwd_credit[3]),
    .fwd4_valid(fwd_valid[4]),
    .fwd4_data(fwd_data[4]),
    .fwd4_credit(fwd_credit[4]),
    .fwd5_valid(fwd_valid[5]),
    .fwd5_data(fwd_data[5]),
    .fwd5_credit(fwd_credit[5]),
    .fwd6_valid(fwd_valid[6]),
    .fwd6_data(fwd_data[6]),
    .fwd6_credit(fwd_credit[6]),
    .fwd7_valid(fwd_valid[7]),
    .fwd7_data(fwd_data[7]),
    .fwd7_credit(fwd_credit[7]),
    .ret0_valid(ret_valid[0]),
    .ret0_data(ret_data[0]),
    .ret0_mask(ret_mask[0]),
    .ret0_credit(ret_credit[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_data(ret_data[1]),
    .ret1_mask(ret_mask[1]),
    .ret1_credit(ret_credit[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_data(ret_data[2]),
    .ret2_mask(ret_mask[2]),
    .ret2_credit(ret_credit[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_data(ret_data[3]),
    .ret3_mask(ret_mask[3]),
    .ret3_credit(ret_credit[3]),
    .ret4_valid(ret_valid[4]),
    .ret4_data(ret_data[4]),
    .ret4_mask(ret_mask[4]),
    .ret4_credit(ret_credit[4]),
    .ret5_valid(ret_valid[5]),
    .ret5_data(ret_data[5]),
    .ret5_mask(ret_mask[5]),
    .ret5_credit(ret_credit[5]),
    .ret6_valid(ret_valid[6]),
    .ret6_data(ret_data[6]),
    .ret6_mask(ret_mask[6]),
    .ret6_credit(ret_credit[6]),
    .ret7_valid(ret_valid[7]),
    .ret7_data(ret_data[7]),
    .ret7_mask(ret_mask[7]),
    .ret7_credit(ret_credit[7]),
    .link_in_valid(router_link_in_valid),
    .link_in_ready(router_link_in_ready),
    .link_in_data(router_link_in_data),
    .link_out_valid(router_link_out_valid),
    .link_out_data(router_link_out_data),
    .link_out_credit(router_link_out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(router_scan_out)
  );

  // banks
  nrx_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[0]),
    .fwd0_valid(fwd_valid[0]),
    .fwd0_data(fwd_data[0]),
    .fwd0_credit(fwd_credit[0]),
    .fwd1_valid(fwd_valid[1]),
    .fwd1_data(fwd_data[1]),
    .fwd1_credit(fwd_credit[1]),
    .ret0_valid(ret_valid[0]),
    .ret0_data(ret_data[0]),
    .ret0_mask(ret_mask[0]),
    .ret0_credit(ret_credit[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_data(ret_data[1]),
    .ret1_mask(ret_mask[1]),
    .ret1_credit(ret_credit[1]),
    .cfg_valid(cfg_valid[0]),
    .cfg_ready(cfg_ready[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .done0_valid(done_valid[0]),
    .done0_step(done_step[0]),
    .done1_valid(done_valid[1]),
    .done1_step(done_step[1]),
    .err0_valid(err_valid[0]),
    .err0_code(err_code[0]),
    .err1_valid(err_valid[1]),
    .err1_code(err_code[1]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[0][2], router_scan_out[1], bank_scan_out[0][0], router_scan_out[0]}),
    .scan_out(bank_scan_out[0])
  );

  nrx_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[1]),
    .fwd0_valid(fwd_valid[2]),
    .fwd0_data(fwd_data[2]),
    .fwd0_credit(fwd_credit[2]),
    .fwd1_valid(fwd_valid[3]),
    .fwd1_data(fwd_data[3]),
    .fwd1_credit(fwd_credit[3]),
    .ret0_valid(ret_valid[2]),
    .ret0_data(ret_data[2]),
    .ret0_mask(ret_mask[2]),
    .ret0_credit(ret_credit[2]),
    .ret1_valid(ret_valid[3]),
    .ret1_data(ret_data[3]),
    .ret1_mask(ret_mask[3]),
    .ret1_credit(ret_credit[3]),
    .cfg_valid(cfg_valid[1]),
    .cfg_ready(cfg_ready[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .done0_valid(done_valid[2]),
    .done0_step(done_step[2]),
    .done1_valid(done_valid[3]),
    .done1_step(done_step[3]),
    .err0_valid(err_valid[2]),
    .err0_code(err_code[2]),
    .err1_valid(err_valid[3]),
    .err1_code(err_code[3]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[1][2], router_scan_out[3], bank_scan_out[1][0], router_scan_out[2]}),
    .scan_out(bank_scan_out[1])
  );

  nrx_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[2]),
    .fwd0_valid(fwd_valid[4]),
    .fwd0_data(fwd_data[4]),
    .fwd0_credit(fwd_credit[4]),
    .fwd1_valid(fwd_valid[5]),
    .fwd1_data(fwd_data[5]),
    .fwd1_credit(fwd_credit[5]),
    .ret0_valid(ret_valid[4]),
    .ret0_data(ret_data[4]),
    .ret0_mask(ret_mask[4]),
    .ret0_credit(ret_credit[4]),
    .ret1_valid(ret_valid[5]),
    .ret1_data(ret_data[5]),
    .ret1_mask(ret_mask[5]),
    .ret1_credit(ret_credit[5]),
    .cfg_valid(cfg_valid[2]),
    .cfg_ready(cfg_ready[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .done0_valid(done_valid[4]),
    .done0_step(done_step[4]),
    .done1_valid(done_valid[5]),
    .done1_step(done_step[5]),
    .err0_valid(err_valid[4]),
    .err0_code(err_code[4]),
    .err1_valid(err_valid[5]),
    .err1_code(err_code[5]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[2][2], router_scan_out[5], bank_scan_out[2][0], router_scan_out[4]}),
    .scan_out(bank_scan_out[2])
  );

  nrx_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[3]),
    .fwd0_valid(fwd_valid[6]),
    .fwd0_data(fwd_data[6]),
    .fwd0_credit(fwd_credit[6]),
    .fwd1_valid(fwd_valid[7]),
    .fwd1_data(fwd_data[7]),
    .fwd1_credit(fwd_credit[7]),
    .ret0_valid(ret_valid[6]),
    .ret0_data(ret_data[6]),
    .ret0_mask(ret_mask[6]),
    .ret0_credit(ret_credit[6]),
    .ret1_valid(ret_valid[7]),
    .ret1_data(ret_data[7]),
    .ret1_mask(ret_mask[7]),
    .ret1_credit(ret_credit[7]),
    .cfg_valid(cfg_valid[3]),
    .cfg_ready(cfg_ready[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .done0_valid(done_valid[6]),
    .done0_step(done_step[6]),
    .done1_valid(done_valid[7]),
    .done1_step(done_step[7]),
    .err0_valid(err_valid[6]),
    .err0_code(err_code[6]),
    .err1_valid(err_valid[7]),
    .err1_code(err_code[7]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[3][2], router_scan_out[7], bank_scan_out[3][0], router_scan_out[6]}),
    .scan_out(bank_scan_out[3])
  );

  // chain c runs through router chain c, then chains 2*(c%2) and 2*(c%2)+1 of bank c/2
  for (genvar c = 0; c < 8; c++) begin : g_scan
    assign scan_out[c] = bank_scan_out[c / 2][2 * (c % 2) + 1];
  end

  assign scan_out[8] = 1'b0;

  nrx_link_adapter u_link_adapter (
    .clk(clk),
    .arst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_in_data(link_in_data[62:0]),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .router_in_valid(router_link_in_valid),
    .router_in_ready(router_link_in_ready),
    .router_in_data(router_link_in_data),
    .router_out_valid(router_link_out_valid),
    .router_out_data(router_link_out_data[62:0]),
    .router_out_credit(router_link_out_credit)
  );

  // configuration access from APB
  logic        request;
  logic [4:0]  request_index;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        core_ack;
  logic        core_busy;
  logic        core_in_reset;
  logic [31:0] core_rdata;

  nrx_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr[11:2]),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .core_rdata(core_rdata)
  );

  logic        access_valid;
  logic [4:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_done;
  logic [31:0] access_rdata;

  nrx_cdc_core u_cdc_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .ack(core_ack),
    .busy(core_busy),
    .in_reset(core_in_reset),
    .rdata(core_rdata),
    .access_valid(access_valid),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // core registers and their units
  logic             load_start;
  logic [1:0]       load_command;
  logic             load_done;
  logic [63:0]      load_result;
  logic [11:0]      group;
  logic [63:0]      data;
  logic             groups_write;
  logic [12:0]      step_groups;
  logic [3:0][12:0] step_count;
  logic [2:0][15:0] drop_count;
  logic [2:0]       drop_clear;
  logic [2:0]       irq_status;
  logic [2:0]       irq_clear;
  logic [2:0]       irq_enable;

  nrx_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .load_start(load_start),
    .load_command(load_command),
    .load_done(load_done),
    .load_result(load_result),
    .group(group),
    .data(data),
    .groups_write(groups_write),
    .step_groups(step_groups),
    .step_count(step_count),
    .drop_count(drop_count),
    .drop_clear(drop_clear),
    .irq_status(irq_status),
    .irq_clear(irq_clear),
    .irq_enable(irq_enable),
    .sweep_done(port_enable)
  );

  nrx_loader u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(load_start),
    .command(load_command),
    .group(group),
    .data(data),
    .done(load_done),
    .result(load_result),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  nrx_step_counter u_step_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .done_valid(done_valid),
    .done_step(done_step),
    .groups_write(groups_write),
    .groups_wdata(access_wdata[12:0]),
    .step_groups(step_groups),
    .step_count(step_count),
    .step_done(step_done),
    .step_tag(step_tag)
  );

  nrx_drop_counters u_drop_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .err_valid(err_valid),
    .err_code(err_code),
    .drop_clear(drop_clear),
    .irq_clear(irq_clear),
    .irq_enable(irq_enable),
    .drop_count(drop_count),
    .irq_status(irq_status),
    .status_irq(status_irq)
  );

endmodule
