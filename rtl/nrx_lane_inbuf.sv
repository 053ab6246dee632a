module nrx_lane_inbuf #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 61
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_new,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [PW-1:0] LAST = PW'(DEPTH - 1);

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [CW-1:0]    count;
  logic [PW-1:0]    capture_pointer;
  logic             capture;
  logic [WIDTH-1:0] entry [DEPTH];

  // The bus word is captured into the next free entry at every edge, and
  // in_new (the registered valid of that word) commits it a cycle later.
  // This keeps the port inputs free of logic in front of the entries.
  assign capture_pointer = !in_new ? write_pointer : (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign capture = count + CW'(in_new) < CW'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    nrx_clkgate u_gate (
      .clk(clk),
      .enable(capture && capture_pointer == PW'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= capture_pointer;
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CW'(in_new) - CW'(pop);
    end
  end

  assign head_valid = count != '0 || in_new;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer == PW'(i)}} & entry[i]);
    end
  end

endmodule
