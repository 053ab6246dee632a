module nrx_router_credit #(
  parameter int CREDITS = 6
) (
  input  logic clk,
  input  logic reset_n,
  input  logic credit_in,
  input  logic consume,
  output logic available
);

  localparam int CountWidth = $clog2(CREDITS + 1);

  logic [CountWidth-1:0] count_q;
  logic [CountWidth-1:0] count_next;
  logic                  credit_q;
  logic                  used_q;
  logic                  one_q;
  logic                  two_q;

  // count_q lags the grant and the credit pulse by a cycle, so the arbiter
  // sees count_q - used_q + credit_q, decoded from registers alone
  always_comb begin
    case ({credit_q, used_q})
      2'b00: available = one_q;
      2'b01: available = two_q;
      2'b10: available = 1'b1;
      default: available = one_q;
    endcase
  end

  assign count_next = count_q + CountWidth'(credit_q) - CountWidth'(used_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= CountWidth'(CREDITS);
      one_q <= 1'b1;
      two_q <= (CREDITS > 1);
      credit_q <= 1'b0;
      used_q <= 1'b0;
    end else begin
      count_q <= count_next;
      one_q <= (count_next != '0);
      two_q <= (count_next > CountWidth'(1));
      credit_q <= credit_in;
      used_q <= consume;
    end
  end

endmodule
