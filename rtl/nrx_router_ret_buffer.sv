module nrx_router_ret_buffer #(
  parameter int DEPTH      = 2,
  parameter int MASK_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [61:3]           in_data,
  input  logic [MASK_WIDTH-1:0] in_mask,
  output logic [MASK_WIDTH-1:0] head_mask,
  input  logic [MASK_WIDTH-1:0] granted,
  output logic [61:3]           send_data,
  output logic                  credit
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic [DEPTH-1:0] send_pointer_q;
  logic             head_valid_q;
  logic             credit_q;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] next_pointer;
  logic             next_valid;
  logic             pop;
  logic [61:3]      entry_data [DEPTH];

  assign write = in_valid ? write_pointer_q : '0;
  assign next_pointer = {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
  assign next_valid = |(valid_q & next_pointer);

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
      head_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~(pop ? read_pointer_q : '0)) | write;
      if (in_valid) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= next_pointer;
      end
      if (!head_valid_q) begin
        head_valid_q <= in_valid;
      end else if (pop) begin
        head_valid_q <= next_valid | in_valid;
      end
      credit_q <= pop;
    end
  end

  // the crossbar reads the entry that was head when the grant was made
  always_ff @(posedge clk) begin
    send_pointer_q <= read_pointer_q;
  end

  assign credit = credit_q;

  // destination mask of the head, kept apart so that the arbiters see a register
  if (MASK_WIDTH > 1) begin : gen_mask
    logic [MASK_WIDTH-1:0] head_mask_q;
    logic [MASK_WIDTH-1:0] next_mask;
    logic [MASK_WIDTH-1:0] entry_mask [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry_mask
      logic                  mask_clk;
      logic [MASK_WIDTH-1:0] mask_q;

      nrx_clkgate u_clkgate (
        .clk(clk),
        .enable(write[e]),
        .scan_en(scan_en),
        .gated_clk(mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        mask_q <= in_mask;
      end

      assign entry_mask[e] = mask_q;
    end

    always_comb begin
      next_mask = '0;
      for (int e = 0; e < DEPTH; e++) begin
        next_mask = next_mask | (next_pointer[e] ? entry_mask[e] : '0);
      end
    end

    assign pop = head_valid_q & ~|(head_mask_q & ~granted);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_mask_q <= '0;
      end else if (!head_valid_q) begin
        head_mask_q <= in_valid ? in_mask : '0;
      end else if (pop) begin
        head_mask_q <= next_valid ? next_mask : (in_valid ? in_mask : '0);
      end else begin
        head_mask_q <= head_mask_q & ~granted;
      end
    end

    assign head_mask = head_mask_q;
  end else begin : gen_single
    assign pop = head_valid_q & granted[0];
    assign head_mask = head_valid_q;
  end

  // entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic        entry_clk;
    logic [61:3] data_q;

    nrx_clkgate u_clkgate (
      .clk(clk),
      .enable(write[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_data[e] = data_q;
  end

  always_comb begin
    send_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      send_data = send_data | (send_pointer_q[e] ? entry_data[e] : '0);
    end
  end

endmodule
