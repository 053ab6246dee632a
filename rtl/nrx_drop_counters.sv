module nrx_drop_counters (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       err_valid,
  input  logic [7:0][1:0]  err_code,
  input  logic [2:0]       drop_clear,
  input  logic [2:0]       irq_clear,
  input  logic [2:0]       irq_enable,
  output logic [2:0][15:0] drop_count,
  output logic [2:0]       irq_status,
  output logic             status_irq
);

  // lane events
  logic [7:0]      event_valid;
  logic [7:0][1:0] event_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_code <= err_code;
  end

  // drops per kind, codes 1 to 3
  logic [2:0][3:0] tally;
  logic [2:0][3:0] tally_next;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      tally_next[d] = 4'd0;
      for (int k = 0; k < 8; k++) begin
        tally_next[d] = tally_next[d] + {3'b000, event_valid[k] & (event_code[k] == 2'(d + 1))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally <= '0;
    end else begin
      tally <= tally_next;
    end
  end

  // saturating counts
  // Drops that reach this stage in the cycle of a clearing write are counted after the clear.
  // The tally is added to the low four bits alone, and their carry takes the upper twelve bits from
  // a register that holds them plus one, so no carry runs past bit 4.
  logic [2:0][4:0]  low_sum;
  logic [2:0][11:0] upper_more;
  logic [2:0]       upper_full;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      low_sum[d] = {1'b0, drop_count[d][3:0]} + {1'b0, tally[d]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      upper_more <= {3{12'h001}};
      upper_full <= '0;
      irq_status <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        if (drop_clear[d]) begin
          drop_count[d] <= {12'h0, tally[d]};
          upper_more[d] <= 12'h001;
          upper_full[d] <= 1'b0;
        end else if (low_sum[d][4] && upper_full[d]) begin
          drop_count[d][3:0] <= 4'hF;
        end else if (low_sum[d][4]) begin
          drop_count[d] <= {upper_more[d], low_sum[d][3:0]};
          upper_more[d] <= upper_more[d] + 12'd1;
          upper_full[d] <= upper_more[d] == 12'hFFF;
        end else begin
          drop_count[d][3:0] <= low_sum[d][3:0];
        end
        irq_status[d] <= irq_status[d] & !irq_clear[d] | (tally[d] != 4'h0);
      end
    end
  end

  assign status_irq = |(irq_status & irq_enable) & rst_n;

endmodule
