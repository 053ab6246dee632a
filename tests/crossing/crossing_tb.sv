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


  // pclk edges so far, to count the edges between events
  int pclk_edges = 0;
  always @(posedge pclk) pclk_edges++;

  localparam logic [11:0] REG_APB_STATUS = 12'h004;
  localparam real SHORT_RESET_NS = 2.5 * PCLK_NS;

  int held_window_seen = 0;
  int held_second_edge = 0;
  int held_second_edge_set = 0;
  int effect_after_pslverr = 0;
  real effect_longest_ns = 0.0;
  real effect_shortest_ns = 1.0e9;

  // A write of DATA_LO raises its request at the end of the first cycle of
  // its access phase. rst_n falls u ns before that edge and is held for
  // hold clk edges, so the core's synchronized reset lasts hold clk
  // periods. A read of APB_STATUS then starts gap cycles after the write
  // ends, and DATA_LO is read once the reset has swept: the reset cleared
  // it, so it holds the written word only if the write took effect after
  // the reset.
  task automatic held_access_reset(real u, int hold, int gap);
    int cycles;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] status;
    bit slverr;
    bit status_slverr;
    bit request_first;
    int late_end;
    int n_assert;
    int n_release;
    int n_end;
    int x;
    realtime t_request;
    realtime t_assert;
    realtime t_release;
    string kind;
    wdata = $urandom | 32'h1;
    fork
      begin
        idle(5);
        access(REG_DATA_LO, 1'b1, wdata, cycles, rdata, slverr);
        n_end = pclk_edges;
        if (gap > 0)
          idle(gap);
        x = pclk_edges + 1;
        access(REG_APB_STATUS, 1'b0, '0, cycles, status, status_slverr);
      end
      begin
        // the access starts just after the fifth edge from here; its setup
        // phase ends at the sixth and the request rises at the seventh
        t_request = $realtime - 0.1 + 7 * PCLK_NS;
        #(t_request - $realtime - u);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        n_assert = pclk_edges;
        t_assert = $realtime;
        repeat (hold - 2) @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        n_release = pclk_edges;
        t_release = $realtime;
      end
    join
    idle(3);
    // The request reaches the core's synchronizer at once in this
    // simulation. The core holds its reset flag for it when its first stage
    // takes it at an edge before the release edge.
    request_first = t_request < t_release - period_ns;
    late_end = bound_cycles() == 5 ? 1 : 2;
    kind = $sformatf("core reset of %0d clk edges %0.2f ns before a held write's request, status read %0d cycles after",
                     hold, u, gap);
    if (x >= n_assert + 4 && (x <= n_release + 2 || request_first && x <= n_end + 1) && status[0] !== 1'b1)
      fail($sformatf("%s: APB_STATUS read %0d at edge %0d after the write ended, %0d after the release; the reset still shows",
                     kind, status[0], x - n_end, x - n_release));
    if ((x <= n_assert + 2 || x >= n_release + 4 && (!request_first || x >= n_end + late_end + 1)) && status[0] !== 1'b0)
      fail($sformatf("%s: APB_STATUS read %0d at edge %0d after the write ended, %0d after the release; the reset no longer shows",
                     kind, status[0], x - n_end, x - n_release));
    if (request_first && x == n_end + 1 && n_end + 1 > n_release + 2)
      held_window_seen++;
    if (request_first && x == n_end + 2 && x >= n_release + 4) begin
      held_second_edge++;
      if (status[0] === 1'b1)
        held_second_edge_set++;
    end
    idle(40);
    access(REG_DATA_LO, 1'b0, '0, cycles, rdata, status_slverr);
    if (status_slverr || rdata !== 32'h0 && rdata !== wdata)
      fail($sformatf("%s: DATA_LO read %08h (pslverr %0b) after the reset", kind, rdata, status_slverr));
    else if (slverr && rdata === wdata) begin
      effect_after_pslverr++;
      if (t_release - t_assert > effect_longest_ns)
        effect_longest_ns = t_release - t_assert;
      if (t_release - t_assert < effect_shortest_ns)
        effect_shortest_ns = t_release - t_assert;
      if (request_first || t_release - t_assert >= SHORT_RESET_NS)
        fail($sformatf("%s: the write ended with pslverr and took effect after a reset of %0.2f ns", kind,
                       t_release - t_assert));
    end
    idle(3);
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

    // a core reset that meets a write held in the crossing
    begin
      int holds[7] = '{4, 6, 8, 12, 16, 20, 24};
      foreach (holds[h])
        for (int k = 0; k < 30; k++)
          held_access_reset(-5.0 + k * 1.3 + h * 0.37, holds[h], k % 3);
    end
    if (held_window_seen == 0)
      fail("no status read fell in the window that a held write adds");
    $display("held write: %0d status reads in the window that it adds", held_window_seen);
    $display("held write: %0d of %0d status reads at the second edge after it ended read 1", held_second_edge_set,
             held_second_edge);
    if (effect_after_pslverr > 0)
      $display("held write: %0d ended with pslverr and took effect, synchronized reset %0.2f to %0.2f ns",
               effect_after_pslverr, effect_shortest_ns, effect_longest_ns);
    else
      $display("held write: none ended with pslverr and took effect");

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
