module nrx_step_counter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      done_valid,
  input  logic [7:0][1:0] done_step,
  input  logic            groups_write,
  input  logic [12:0]     groups_wdata,
  output logic [12:0]     step_groups,
  output logic [3:0][12:0] step_count,
  output logic            step_done,
  output logic [1:0]      step_tag
);

  // lane events
  logic [7:0]      event_valid;
  logic [7:0][1:0] event_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_step <= done_step;
  end

  // completions per tag
  logic [3:0][3:0] tally;
  logic [3:0][3:0] tally_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tally_next[s] = 4'd0;
      for (int k = 0; k < 8; k++) begin
        tally_next[s] = tally_next[s] + {3'b000, event_valid[k] & (event_step[k] == s[1:0])};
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

  // completions still missing per tag
  // Each tag counts down from STEP_GROUPS, so that the test for the end of a step is a short compare
  // beside the subtraction rather than behind an addition. Completions beyond the end of a step in the
  // same cycle count towards the next one; below 8 groups a step, a second end in one cycle is lost.
  // A write of STEP_GROUPS restarts every count.
  logic [3:0][12:0] left;
  logic [3:0][12:0] carried;
  logic [3:0][3:0]  excess;
  logic [3:0]       reach;
  logic             enabled;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reach[s] = enabled & (tally[s] != 4'h0) & (left[s][12:4] == 9'h0) & (left[s][3:0] <= tally[s]);
      excess[s] = tally[s] - left[s][3:0];
      carried[s] = ({9'h0, excess[s]} < step_groups) ? step_groups - {9'h0, excess[s]} : step_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_groups <= '0;
      enabled <= 1'b0;
      left <= '0;
    end else if (groups_write) begin
      step_groups <= groups_wdata;
      enabled <= groups_wdata != 13'h0;
      for (int s = 0; s < 4; s++) begin
        left[s] <= groups_wdata;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        left[s] <= reach[s] ? carried[s] : left[s] - {9'h0, tally[s]};
      end
    end
  end

  // counts for reading
  // The count is formed in two steps of a cycle each, split at bit 7, so that a read selects
  // registers only and no borrow runs through all 13 bits in one cycle.
  logic [3:0][7:0] count_low;
  logic [3:0][5:0] count_left_upper;
  logic [5:0]      count_groups_upper;

  always_ff @(posedge clk) begin
    count_groups_upper <= step_groups[12:7];
    for (int s = 0; s < 4; s++) begin
      count_low[s] <= {1'b0, step_groups[6:0]} - {1'b0, left[s][6:0]};
      count_left_upper[s] <= left[s][12:7];
      step_count[s][6:0] <= count_low[s][6:0];
      step_count[s][12:7] <= count_groups_upper - count_left_upper[s] - {5'h0, count_low[s][7]};
    end
  end

  // pulses, lowest tag first
  logic [3:0] pending;
  logic [3:0] serve;
  logic [1:0] serve_tag;
  logic       step_done_q;

  always_comb begin
    serve = pending & (~pending + 4'd1);
    serve_tag = {serve[3] | serve[2], serve[3] | serve[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      step_done_q <= 1'b0;
      step_tag <= '0;
    end else begin
      pending <= pending & ~serve | reach;
      step_done_q <= |pending;
      step_tag <= serve_tag;
    end
  end

  assign step_done = step_done_q & rst_n;

endmodule
