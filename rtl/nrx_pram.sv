module nrx_pram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  logic [63:0] read_word;
  logic [63:0] write_word;
  logic        read_clk;
  logic        write_clk;

  // each port is clocked only at the edges that use it
  nrx_macro_clkgate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .gated_clk(read_clk)
  );

  nrx_macro_clkgate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_word),
    .raddr_in(read_address),
    .rclk(read_clk),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .wclk(write_clk),
    .wdata_in(write_word),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}})
  );

  assign write_word = 64'(write_data);
  assign read_data = read_word[WIDTH-1:0];

  if (WIDTH < 64) begin : g_unused
    logic unused_read_bits;
    assign unused_read_bits = ^read_word[63:WIDTH];
  end

endmodule
