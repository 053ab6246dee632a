module nrx_dram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] read_word;
  logic [63:0] write_word;
  logic        macro_clk;

  // clocked only at the edges that read or write
  nrx_macro_clkgate u_gate (
    .clk(clk),
    .enable(enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(read_word),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word),
    .clk(macro_clk),
    .ce_in(enable)
  );

  assign write_word = 64'(write_data);
  assign read_data = read_word[WIDTH-1:0];

  if (WIDTH < 64) begin : g_unused
    logic unused_read_bits;
    assign unused_read_bits = ^read_word[63:WIDTH];
  end

endmodule
