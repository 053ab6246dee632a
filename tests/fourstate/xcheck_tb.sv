`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.49;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int CORE_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // idle inputs
  logic [11:0]     apb_paddr = '0;
  logic            apb_psel = 1'b0;
  logic            apb_penable = 1'b0;
  logic            apb_pwrite = 1'b0;
  logic [31:0]     apb_pwdata = '0;
  logic [7:0]      cluster_in_valid = '0;
  logic [7:0][63:0] cluster_in_data = '0;
  logic [7:0]      cluster_out_credit = '0;
  logic            link_in_valid = 1'b0;
  logic [63:0]     link_in_data = '0;
  logic [1:0]      link_out_credit = '0;
  logic            scan_en = 1'b0;
  logic [8:0]      scan_in = '0;

  // outputs
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;
  logic [7:0]      cluster_in_ready;
  logic [7:0]      cluster_out_valid;
  logic [7:0][63:0] cluster_out_data;
  logic [1:0]      link_in_ready;
  logic            link_out_valid;
  logic [63:0]     link_out_data;
  logic            step_done;
  logic [1:0]      step_tag;
  logic            status_irq;
  logic [8:0]      scan_out;

  nrx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cluster0_in_valid(cluster_in_valid[0]),
    .cluster0_in_ready(cluster_in_ready[0]),
    .cluster0_in_data(cluster_in_data[0]),
    .cluster0_out_valid(cluster_out_valid[0]),
    .cluster0_out_data(cluster_out_data[0]),
    .cluster0_out_credit(cluster_out_credit[0]),
    .cluster1_in_valid(cluster_in_valid[1]),
    .cluster1_in_ready(cluster_in_ready[1]),
    .cluster1_in_data(cluster_in_data[1]),
    .cluster1_out_valid(cluster_out_valid[1]),
    .cluster1_out_data(cluster_out_data[1]),
    .cluster1_out_credit(cluster_out_credit[1]),
    .cluster2_in_valid(cluster_in_valid[2]),
    .cluster2_in_ready(cluster_in_ready[2]),
    .cluster2_in_data(cluster_in_data[2]),
    .cluster2_out_valid(cluster_out_valid[2]),
    .cluster2_out_data(cluster_out_data[2]),
    .cluster2_out_credit(cluster_out_credit[2]),
    .cluster3_in_valid(cluster_in_valid[3]),
    .cluster3_in_ready(cluster_in_ready[3]),
    .cluster3_in_data(cluster_in_data[3]),
    .cluster3_out_valid(cluster_out_valid[3]),
    .cluster3_out_data(cluster_out_data[3]),
    .cluster3_out_credit(cluster_out_credit[3]),
    .cluster4_in_valid(cluster_in_valid[4]),
    .cluster4_in_ready(cluster_in_ready[4]),
    .cluster4_in_data(cluster_in_data[4]),
    .cluster4_out_valid(cluster_out_valid[4]),
    .cluster4_out_data(cluster_out_data[4]),
    .cluster4_out_credit(cluster_out_credit[4]),
    .cluster5_in_valid(cluster_in_valid[5]),
    .cluster5_in_ready(cluster_in_ready[5]),
    .cluster5_in_data(cluster_in_data[5]),
    .cluster5_out_valid(cluster_out_valid[5]),
    .cluster5_out_data(cluster_out_data[5]),
    .cluster5_out_credit(cluster_out_credit[5]),
    .cluster6_in_valid(cluster_in_valid[6]),
    .cluster6_in_ready(cluster_in_ready[6]),
    .cluster6_in_data(cluster_in_data[6]),
    .cluster6_out_valid(cluster_out_valid[6]),
    .cluster6_out_data(cluster_out_data[6]),
    .cluster6_out_credit(cluster_out_credit[6]),
    .cluster7_in_valid(cluster_in_valid[7]),
    .cluster7_in_ready(cluster_in_ready[7]),
    .cluster7_in_data(cluster_in_data[7]),
    .cluster7_out_valid(cluster_out_valid[7]),
    .cluster7_out_data(cluster_out_data[7]),
    .cluster7_out_credit(cluster_out_credit[7]),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_in_data(link_in_data),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .step_done(step_done),
    .step_tag(step_tag),
    .status_irq(status_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // checked once both resets are released
  logic released = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int unknown_count = 0;

  task automatic report(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $error("%s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      core_checks++;
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(cluster_in_ready[n])) begin
          report($sformatf("cluster%0d_in_ready", n), $sformatf("%b", cluster_in_ready[n]));
        end
        if ($isunknown(cluster_out_valid[n])) begin
          report($sformatf("cluster%0d_out_valid", n), $sformatf("%b", cluster_out_valid[n]));
        end
      end
      if ($isunknown(link_in_ready)) begin
        report("link_in_ready", $sformatf("%b", link_in_ready));
      end
      if ($isunknown(link_out_valid)) begin
        report("link_out_valid", $sformatf("%b", link_out_valid));
      end
      if ($isunknown(step_done)) begin
        report("step_done", $sformatf("%b", step_done));
      end
      if ($isunknown(step_tag)) begin
        report("step_tag", $sformatf("%b", step_tag));
      end
      if ($isunknown(status_irq)) begin
        report("status_irq", $sformatf("%b", status_irq));
      end
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      apb_checks++;
      if ($isunknown(apb_pready)) begin
        report("apb_pready", $sformatf("%b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        report("apb_pslverr", $sformatf("%b", apb_pslverr));
      end
    end
  end

  // two-cycle access, held until apb_pready
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    $display("read 0x%03h: 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Both resets fall from x at time 0 and rise off every clock edge, so that
  // each synchronizer sees an asynchronous assertion and release.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #45.3;
    presetn = 1'b1;
    #5.1;
    rst_n = 1'b1;
    released = 1'b1;

    repeat (CORE_CYCLES) @(posedge clk);

    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h158);
    repeat (20) @(posedge clk);

    $display("checked %0d clk and %0d pclk cycles, %0d unknown control outputs", core_checks, apb_checks, unknown_count);
    if (unknown_count == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
