`timescale 1ns/1ps

module crossing_tb;

  localparam real PCLK_NS = 10.0;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DATA_LO = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h4E525801;

  real period_ns = 0.98;
  int rounds = 60;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rounds=%d", rounds));
  end

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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
    .cluster0_in_valid(1'b0),
    .cluster0_in_ready(),
    .cluster0_in_data('0),
    .cluster0_out_valid(),
    .cluster0_out_data(),
    .cluster0_out_credit(1'b0),
    .cluster1_in_valid(1'b0),
    .cluster1_in_ready(),
    .cluster1_in_data('0),
    .cluster1_out_valid(),
    .cluster1_out_data(),
    .cluster1_out_credit(1'b0),
    .cluster2_in_valid(1'b0),
    .cluster2_in_ready(),
    .cluster2_in_data('0),
    .cluster2_out_valid(),
    .cluster2_out_data(),
    .cluster2_out_credit(1'b0),
    .cluster3_in_valid(1'b0),
    .cluster3_in_ready(),
    .cluster3_in_data('0),
    .cluster3_out_valid(),
    .cluster3_out_data(),
    .cluster3_out_credit(1'b0),
    .cluster4_in_valid(1'b0),
    .cluster4_in_ready(),
    .cluster4_in_data('0),
    .cluster4_out_valid(),
    .cluster4_out_data(),
    .cluster4_out_credit(1'b0),
    .cluster5_in_valid(1'b0),
    .cluster5_in_ready(),
    .cluster5_in_data('0),
    .cluster5_out_valid(),
    .cluster5_out_data(),
    .cluster5_out_credit(1'b0),
    .cluster6_in_valid(1'b0),
    .cluster6_in_ready(),
    .cluster6_in_data('0),
    .cluster6_out_valid(),
    .cluster6_out_data(),
    .cluster6_out_credit(1'b0),
    .cluster7_in_valid(1'b0),
    .cluster7_in_ready(),
    .cluster7_in_data('0),
    .cluster7_out_valid(),
    .cluster7_out_data(),
    .cluster7_out_credit(1'b0),
    .link_in_valid(1'b0),
    .link_in_ready(),
    .link_in_data('0),
    .link_out_valid(),
    .link_out_data(),
    .link_out_credit('0),
    .step_done(),
    .step_tag(),
    .status_irq(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  int errors = 0;
  int longest[string];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic int bound_cycles();
    return PCLK_NS >= 6.5 * period_ns ? 5 : 6;
  endfunction

  function automatic void note(string kind, int cycles);
    if (!longest.exists(kind) || cycles > longest[kind])
      longest[kind] = cycles;
  endfunction

  // The setup phase is the rest of the current pclk cycle. Returns just
  // after the edge that ends the access, with psel still high.
  task automatic access(input logic [11:0] addr, input bit write, input logic [31:0] wdata, output int cycles,
                        output logic [31:0] rdata, output bit slverr);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      cycles++;
      if (apb_pready === 1'b1)
        break;
      if (cycles >= 50) begin
        fail($sformatf("access to %03h not ended after 50 cycles", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b0;
  endtask

  task automatic idle(int count);
    apb_psel = 1'b0;
    repeat (count) @(posedge pclk);
    #0.1;
  endtask

  // a core register access held to the bound, late cycles added
  logic [31:0] shadow = '0;

  task automatic core_access(string kind, bit write, int late);
    int cycles;
    logic [31:0] rdata;
    logic [31:0] wdata;
    bit slverr;
    wdata = $urandom;
    access(REG_DATA_LO, write, wdata, cycles, rdata, slverr);
    note(kind, cycles);
    if (slverr)
      fail($sformatf("%s: DATA_LO access ended with pslverr", kind));
    else if (cycles > bound_cycles() + late)
      fail($sformatf("%s: DATA_LO access took %0d cycles, bound %0d", kind, cycles, bound_cycles() + late));
    if (write)
      shadow = wdata;
    else if (rdata !== shadow)
      fail($sformatf("%s: DATA_LO read %08h, %08h written", kind, rdata, shadow));
  endtask

  task automatic id_read(string kind, int late);
    int cycles;
    logic [31:0] rdata;
    bit slverr;
    access(REG_ID, 1'b0, '0, cycles, rdata, slverr);
    note(kind, cycles);
    if (cycles != 1 + late || slverr || rdata !== ID_VALUE)
      fail($sformatf("%s: ID read %08h in %0d cycles (pslverr %0b), %0d expected", kind, rdata, cycles, slverr,
                     1 + late));
  endtask

  // presetn falls a little after an edge, is sampled low at four edges and
  // rises a fraction of a cycle after the fourth; returns at the rise
  task automatic apb_reset(real fraction);
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    #(0.2 + fraction * 9.0);
    presetn = 1'b1;
  endtask

  // the j-th pclk edge after the core's synchronized reset changes, which
  // is the second clk edge after rst_n does
  task automatic to_core_reset_edge(bit level, int edges, real fraction);
    #(fraction * PCLK_NS);
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = level;
    repeat (2) @(posedge clk);
    repeat (edges - 1) @(posedge pclk);
    #0.1;
  endtask

  task automatic core_reset_window(int j, bit asserting, real fraction);
    int cycles;
    logic [31:0] rdata;
    bit slverr;
    string kind;
    kind = $sformatf("%s, access at edge %0d", asserting ? "core reset asserts" : "core reset releases", j);
    to_core_reset_edge(!asserting, j, fraction);
    access(REG_DATA_LO, 1'b0, '0, cycles, rdata, slverr);
    note(kind, cycles);
    if (asserting && j >= 4 && !(slverr && cycles == 1))
      fail($sformatf("%s: %0d cycles, pslverr %0b; the reset shows, so pslverr at once", kind, cycles, slverr));
    if (asserting && j <= 3 && !slverr)
      fail($sformatf("%s: ended without pslverr", kind));
    if (!asserting && j <= 2 && !(slverr && cycles == 1))
      fail($sformatf("%s: %0d cycles, pslverr %0b; the reset still shows, so pslverr at once", kind, cycles, slverr));
    if (!asserting && j >= 4 && (slverr || cycles > bound_cycles()))
      fail($sformatf("%s: %0d cycles, pslverr %0b; the reset no longer shows", kind, cycles, slverr));
    idle(2);
    if (!asserting)
      shadow = '0;
  endtask

  initial begin
    int cycles;
    logic [31:0] rdata;
    bit slverr;
    $display("clk %0.3f ns, pclk %0.1f ns, ratio %0.2f, bound %0d cycles", period_ns, PCLK_NS, PCLK_NS / period_ns,
             bound_cycles());
    repeat (6) @(posedge pclk);
    #0.4;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (40) @(posedge pclk);
    #0.1;
    for (int i = 0; i < rounds; i++) begin
      real fraction;
      fraction = (i * 0.37) - $floor(i * 0.37);

      // alone, and two at once
      core_access("alone", i % 2, 0);
      idle(2 + i % 3);
      core_access("first of two", 1'b1, 0);
      core_access("second of two", 1'b0, 0);
      idle(1);
      id_read("ID", 0);
      idle(1 + i % 2);

      // setup phase in the cycle in which presetn rises, and in the one after
      apb_reset(fraction);
      core_access("setup in the cycle presetn rises", 1'b0, 2);
      idle(3);
      apb_reset(fraction);
      @(posedge pclk);
      #0.1;
      core_access("setup in the cycle after", 1'b1, 1);
      idle(3);
      apb_reset(fraction);
      id_read("ID, setup in the cycle presetn rises", 2);
      idle(3);

      // an access that presetn cuts, then one in the cycle presetn rises
      fork
        access(REG_DATA_LO, 1'b0, '0, cycles, rdata, slverr);
        begin
          repeat (i % 7) @(posedge pclk);
          #(0.5 + fraction * 9.0);
        end
      join_any
      disable fork;
      apb_reset(fraction);
      core_access("after a cut access", 1'b0, 2);
      idle(3 + i % 4);
    end

    // the core's reset state on the APB side
    for (int r = 0; r < rounds / 6; r++) begin
      for (int j = 1; j <= 5; j++) begin
        real fraction;
        fraction = (r * 5 + j) * 0.37 - $floor((r * 5 + j) * 0.37);
        core_reset_window(j, 1'b1, fraction);
        idle(20 + r % 3);
        core_reset_window(j, 1'b0, 1.0 - fraction);
        idle(40 + j);
      end
    end

    foreach (longest[kind])
      $display("longest %s: %0d cycles", kind, longest[kind]);
    if (errors == 0)
      $display("CROSSING PASS");
    else begin
      $display("CROSSING FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
