module nrx_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters above the last one served go first
  logic [WIDTH-1:1] above_q;
  logic [WIDTH-1:1] above_next;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] masked_seen;
  logic [WIDTH-1:0] plain_seen;

  assign masked = request & {above_q, 1'b0};

  // lowest requester of each vector
  always_comb begin
    logic masked_any;
    logic plain_any;
    masked_any = 1'b0;
    plain_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_seen[i] = masked_any;
      plain_seen[i] = plain_any;
      masked_any = masked_any | masked[i];
      plain_any = plain_any | request[i];
    end
  end

  assign masked_grant = masked & ~masked_seen;
  assign plain_grant = request & ~plain_seen;
  assign grant = (|masked) ? masked_grant : plain_grant;

  // the requesters above the grant, taken from the same prefixes
  assign above_next = (|masked) ? masked_seen[WIDTH-1:1] : plain_seen[WIDTH-1:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_q <= '0;
    end else if (advance) begin
      above_q <= above_next;
    end
  end

endmodule
