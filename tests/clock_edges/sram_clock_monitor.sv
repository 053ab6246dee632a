`timescale 1ns/1ps

module sram_clock_monitor #(
  parameter string KIND = "",
  parameter string PORT = ""
) (
  input logic   core_clk,
  input logic   core_rst_n,
  input logic   port_clk,
  input logic   enable,
  input longint steady_start,
  input longint steady_end
);

  longint edges = 0;
  longint accesses = 0;
  longint cycles = 0;
  longint idle_edges = 0;
  longint missed_edges = 0;
  longint unknown_enables = 0;

  // counts at the start and the end of the steady window
  longint start_edges = 0;
  longint start_accesses = 0;
  longint start_cycles = 0;
  longint end_edges = 0;
  longint end_accesses = 0;
  longint end_cycles = 0;
  bit     steady_started = 0;
  bit     steady_ended = 0;

  bit counting = 0;
  bit access = 0;
  int window_edges = 0;

  // counts start at the release of the core reset, before which enables can be unknown
  always @(posedge core_rst_n)
    counting = 1;

  always @(posedge port_clk)
    if (counting) begin
      edges++;
      window_edges++;
    end

  // the enable as the SRAM samples it, before the edge's own updates
  always @(posedge core_clk)
    if (counting) begin
      cycles++;
      access = enable === 1'b1;
      if (enable !== 1'b0 && enable !== 1'b1)
        unknown_enables++;
      if (access)
        accesses++;
    end

  // Each cycle is judged at the falling core edge, so that a gated edge
  // that comes a few delta cycles after the core edge falls in its cycle.
  always @(negedge core_clk)
    if (counting) begin
      if (access && window_edges == 0)
        missed_edges++;
      else
        idle_edges += window_edges - (access ? 1 : 0);
      window_edges = 0;
      access = 0;

      if (!steady_started && steady_start != 0) begin
        steady_started = 1;
        start_edges = edges;
        start_accesses = accesses;
        start_cycles = cycles;
      end
      if (!steady_ended && steady_end != 0) begin
        steady_ended = 1;
        end_edges = edges;
        end_accesses = accesses;
        end_cycles = cycles;
      end
    end

  final
    $display("SRAM_PORT %m kind %s port %s edges %0d accesses %0d cycles %0d idle_edges %0d missed_edges %0d unknown_enables %0d steady_edges %0d steady_accesses %0d steady_cycles %0d",
             KIND, PORT, edges, accesses, cycles, idle_edges, missed_edges, unknown_enables,
             end_edges - start_edges, end_accesses - start_accesses, steady_ended ? end_cycles - start_cycles : 0);

endmodule
