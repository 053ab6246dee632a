module nrx_command_order (
  input logic         reset_request,
  input logic         request,
  input logic [4:0]   request_index,
  input logic [31:0]  request_wdata,
  input logic         request_write,
  input logic [12:0]  step_groups,
  input logic [51:0]  step_count,
  input logic [47:0]  drop_count,
  input logic [2:0]   irq_status,
  input logic         sweep_done,
  input logic [3:0]   cfg_ready,
  input logic [3:0]   cfg_rvalid,
  input logic [255:0] cfg_rdata
);

  // clock and reset as in the loader miter
  logic clk = 1'b0;
  logic reset_done = 1'b0;
  logic rst_n;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst_n = reset_done & !reset_request;

  // core side of the register crossing, the core registers and the frozen loader, wired as in the
  // top, with the APB side and the banks free
  logic        access_valid;
  logic [4:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        load_start;
  logic [1:0]  load_command;
  logic        load_done;
  logic [63:0] load_result;
  logic [11:0] group;
  logic [63:0] data;

  nrx_cdc_core u_cdc_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request(request),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .ack(),
    .busy(),
    .in_reset(),
    .rdata(),
    .access_valid(access_valid),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  nrx_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .groups_write(),
    .step_groups(step_groups),
    .step_count(step_count),
    .drop_count(drop_count),
    .drop_clear(),
    .irq_status(irq_status),
    .irq_clear(),
    .irq_enable(),
    .sweep_done(sweep_done)
  );

  nrx_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(load_start),
    .command(load_command),
    .group(group),
    .data(data),
    .done(load_done),
    .result(load_result),
    .cfg_valid(),
    .cfg_ready(cfg_ready),
    .cfg_write(),
    .cfg_addr(),
    .cfg_wdata(),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // the command in progress and the cycles since the reset ended, kept as in the loader miter
  logic       busy = 1'b0;
  logic [1:0] since_reset = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      since_reset <= 2'd0;
    end else begin
      if (load_start) begin
        busy <= 1'b1;
      end else if (load_done) begin
        busy <= 1'b0;
      end
      if (since_reset != 2'd3) begin
        since_reset <= since_reset + 2'd1;
      end
    end
  end

  always @* begin
    assert (!load_start || !busy && since_reset == 2'd3);
  end

endmodule
