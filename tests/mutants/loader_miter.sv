module nrx_loader_miter (
  input logic         reset_request,
  input logic         start,
  input logic [1:0]   command,
  input logic [11:0]  group,
  input logic [63:0]  data,
  input logic [3:0]   cfg_ready,
  input logic [3:0]   cfg_rvalid,
  input logic [255:0] cfg_rdata
);

  // clock and reset
  // Every prover step is half a clock period, so that the clock gates' latches are seen as built.
  // The reset is applied at the first edge, and may come again at any later one.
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

  // frozen loader and the mutant, on the same inputs with scan off
  logic         golden_done;
  logic [63:0]  golden_result;
  logic [3:0]   golden_valid;
  logic [3:0]   golden_write;
  logic [43:0]  golden_addr;
  logic [255:0] golden_wdata;
  logic         mutant_done;
  logic [63:0]  mutant_result;
  logic [3:0]   mutant_valid;
  logic [3:0]   mutant_write;
  logic [43:0]  mutant_addr;
  logic [255:0] mutant_wdata;

  nrx_loader u_golden (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .command(command),
    .group(group),
    .data(data),
    .done(golden_done),
    .result(golden_result),
    .cfg_valid(golden_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(golden_write),
    .cfg_addr(golden_addr),
    .cfg_wdata(golden_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  nrx_loader_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .command(command),
    .group(group),
    .data(data),
    .done(mutant_done),
    .result(mutant_result),
    .cfg_valid(mutant_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(mutant_write),
    .cfg_addr(mutant_addr),
    .cfg_wdata(mutant_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // operations that each bank has taken and not yet answered, the command in progress, and the
  // cycles since the reset ended (saturating at 3)
  logic [3:0][2:0] pending = '0;
  logic            busy = 1'b0;
  logic [1:0]      since_reset = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      busy <= 1'b0;
      since_reset <= 2'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pending[b] <= pending[b] + {2'b00, golden_valid[b] & cfg_ready[b]} - {2'b00, cfg_rvalid[b] && pending[b] != 3'd0};
      end
      if (start) begin
        busy <= 1'b1;
      end else if (golden_done) begin
        busy <= 1'b0;
      end
      if (since_reset != 2'd3) begin
        since_reset <= since_reset + 2'd1;
      end
    end
  end

  // A bank answers only operations that it has taken, but an operation taken before a core reset
  // can still be answered in the two cycles after it, before the bank's own reset stage clears
  // it. A command starts only after the last one is done, and not in the three cycles after a
  // reset, while the crossing holds the core in reset.
  always @* begin
    for (int b = 0; b < 4; b++) begin
      assume (!cfg_rvalid[b] || pending[b] != 3'd0 || since_reset < 2'd2);
    end
    assume (!start || !busy && since_reset == 2'd3);
  end

  // a command that reads a word back and then another, so that the assumptions leave traffic
  logic first_done = 1'b0;

  always @(posedge clk) begin
    if (golden_done) begin
      first_done <= 1'b1;
    end
  end

  always @* begin
    cover (golden_done && golden_result != 64'h0);
    cover (golden_done && first_done);
  end

  // every output in every step
  always @* begin
    assert (mutant_done == golden_done);
    assert (mutant_result == golden_result);
    assert (mutant_valid == golden_valid);
    assert (mutant_write == golden_write);
    assert (mutant_addr == golden_addr);
    assert (mutant_wdata == golden_wdata);
  end

endmodule
