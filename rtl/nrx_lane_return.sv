module nrx_lane_return #(
  parameter logic LANE = 1'b0,
  parameter int   RETURN_DEPTH = 4,
  parameter int   RETURN_UP_CREDITS = 2,
  parameter int   RETURN_DOWN_CREDITS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        admit_up,
  input  logic        admit_down,
  input  logic        cancel_down,
  output logic        up_slot_free,
  output logic        down_slot_free,
  input  logic        word_up_valid,
  input  logic        word_down_valid,
  input  logic [60:0] word_data,
  input  logic [8:0]  word_mask,
  input  logic [1:0]  ret_credit,
  output logic        ret_valid,
  output logic [63:0] ret_data,
  output logic [8:0]  ret_mask
);

  localparam int RW = $clog2(RETURN_DEPTH + 1);
  localparam int CW = $clog2((RETURN_DOWN_CREDITS > RETURN_UP_CREDITS ? RETURN_DOWN_CREDITS : RETURN_UP_CREDITS) + 1);
  localparam logic [8:0] LINK_MASK = 9'h100;

  logic [1:0]    credit_pulse;
  logic [CW-1:0] up_credit;
  logic [CW-1:0] down_credit;
  logic [RW-1:0] up_reserved;
  logic [RW-1:0] down_reserved;
  logic          prefer_up;
  logic          up_ready;
  logic          down_ready;
  logic          send_up;
  logic          send_down;
  logic          up_empty;
  logic          down_empty;
  logic [60:0]   up_head;
  logic [69:0]   down_head;
  logic [60:0]   up_word;
  logic [69:0]   down_word;

  // a slot is reserved at admission to the descriptor stage
  assign up_slot_free = up_reserved != RW'(RETURN_DEPTH);
  assign down_slot_free = down_reserved != RW'(RETURN_DEPTH);

  // class choice, round robin when both hold a credit
  assign up_ready = up_credit != '0 && (!up_empty || word_up_valid);
  assign down_ready = down_credit != '0 && (!down_empty || word_down_valid);
  assign send_up = up_ready && (!down_ready || prefer_up);
  assign send_down = down_ready && !send_up;

  assign up_word = up_empty ? word_data : up_head;
  assign down_word = down_empty ? {word_mask, word_data} : down_head;

  nrx_lane_retq #(.DEPTH(RETURN_DEPTH), .WIDTH(61)) u_up_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(word_up_valid && !(send_up && up_empty)),
    .push_data(word_data),
    .pop(send_up && !up_empty),
    .empty(up_empty),
    .head_data(up_head)
  );

  nrx_lane_retq #(.DEPTH(RETURN_DEPTH), .WIDTH(70)) u_down_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(word_down_valid && !(send_down && down_empty)),
    .push_data({word_mask, word_data}),
    .pop(send_down && !down_empty),
    .empty(down_empty),
    .head_data(down_head)
  );

  // credits and reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= '0;
      up_credit <= CW'(RETURN_UP_CREDITS);
      down_credit <= CW'(RETURN_DOWN_CREDITS);
      up_reserved <= '0;
      down_reserved <= '0;
      prefer_up <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      credit_pulse <= ret_credit;
      up_credit <= up_credit - CW'(send_up) + CW'(credit_pulse[0]);
      down_credit <= down_credit - CW'(send_down) + CW'(credit_pulse[1]);
      up_reserved <= up_reserved + RW'(admit_up) - RW'(send_up);
      down_reserved <= down_reserved + RW'(admit_down) - RW'(send_down) - RW'(cancel_down);
      if (send_up || send_down) begin
        prefer_up <= send_down;
      end
      ret_valid <= send_up || send_down;
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (send_down) begin
      ret_data <= {1'b0, 1'b1, down_word[60:0], LANE};
      ret_mask <= down_word[69:61];
    end else begin
      ret_data <= {1'b0, 1'b0, up_word, LANE};
      ret_mask <= LINK_MASK;
    end
  end

endmodule
