// Every SRAM of the chip is watched wherever it is instantiated, against
// the core clock and reset at the chip's pins and the steady window that
// the workload measures.
bind fakeregfile_128x64 sram_clock_monitor #(.KIND("regfile_128x64"), .PORT("read")) u_read_clock_monitor (
  .core_clk(nrx_tb.dut.clk),
  .core_rst_n(nrx_tb.dut.rst_n),
  .port_clk(rclk),
  .enable(ren_in),
  .steady_start(nrx_tb.window_start),
  .steady_end(nrx_tb.window_end)
);

bind fakeregfile_128x64 sram_clock_monitor #(.KIND("regfile_128x64"), .PORT("write")) u_write_clock_monitor (
  .core_clk(nrx_tb.dut.clk),
  .core_rst_n(nrx_tb.dut.rst_n),
  .port_clk(wclk),
  .enable(wen_in),
  .steady_start(nrx_tb.window_start),
  .steady_end(nrx_tb.window_end)
);

bind fakeram_256x64 sram_clock_monitor #(.KIND("ram_256x64"), .PORT("clk")) u_clock_monitor (
  .core_clk(nrx_tb.dut.clk),
  .core_rst_n(nrx_tb.dut.rst_n),
  .port_clk(clk),
  .enable(ce_in),
  .steady_start(nrx_tb.window_start),
  .steady_end(nrx_tb.window_end)
);
