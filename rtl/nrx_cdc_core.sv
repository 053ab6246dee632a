module nrx_cdc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [4:0]  request_index,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        ack,
  output logic        busy,
  output logic        in_reset,
  output logic [31:0] rdata,

  output logic        access_valid,
  output logic [4:0]  access_index,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic latch;
  logic latched;

  nrx_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // After a reset the request must be seen low before a command is latched, because a request still
  // high from before the reset carries no valid command. Until then the core reports itself in reset.
  assign latch = !in_reset & !busy & request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      busy <= 1'b0;
      ack <= 1'b0;
      latched <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (!request_sync) begin
        in_reset <= 1'b0;
      end
      if (latch) begin
        busy <= 1'b1;
      end
      latched <= latch;
      access_valid <= latched;
      if (access_done) begin
        ack <= 1'b1;
      end
      if (ack && !request_sync) begin
        ack <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // command latch
  // The access is issued a cycle after the latch, so that read data selected by the index has a
  // register stage of its own.
  logic latch_clk;

  nrx_clkgate u_latch_gate (
    .clk(clk),
    .enable(latch),
    .scan_en(scan_en),
    .gated_clk(latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    access_index <= request_index;
    access_wdata <= request_wdata;
    access_write <= request_write;
  end

  // read data, held while ack is high
  logic rdata_clk;

  nrx_clkgate u_rdata_gate (
    .clk(clk),
    .enable(access_done),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= access_rdata;
  end

endmodule
