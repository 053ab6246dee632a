module nrx_loader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [1:0]      command,
  input  logic [11:0]     group,
  input  logic [63:0]     data,
  output logic            done,
  output logic [63:0]     result,

  output logic [3:0]      cfg_valid,
  input  logic [3:0]      cfg_ready,
  output logic            cfg_write,
  output logic [10:0]     cfg_addr,
  output logic [63:0]     cfg_wdata,
  input  logic [3:0]      cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata
);

  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] READ_PARTIAL = 2'd3;

  logic [1:0]  bank;
  logic        accepted;
  logic        answer;
  logic        partial_q;
  logic        write_q;
  logic        second_q;
  logic        answered_q;
  logic [63:0] idle_partial;

  assign bank = group[2:1];
  assign accepted = |(cfg_valid & cfg_ready);
  assign answer = cfg_rvalid[bank];

  // operation sequence
  // A LOAD sends its partial write right behind the descriptor write, since the bank executes a
  // port's operations in order, and completes at the second answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      partial_q <= 1'b0;
      write_q <= 1'b0;
      second_q <= 1'b0;
      answered_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= answer & (answered_q | !write_q);
      if (start) begin
        cfg_valid <= 4'b0001 << bank;
        partial_q <= command == READ_PARTIAL;
        write_q <= command == LOAD;
        second_q <= command == LOAD;
        answered_q <= 1'b0;
      end else begin
        if (accepted) begin
          if (second_q) begin
            partial_q <= 1'b1;
            second_q <= 1'b0;
          end else begin
            cfg_valid <= '0;
          end
        end
        if (answer) begin
          answered_q <= 1'b1;
        end
      end
    end
  end

  // configuration bus registers
  // The descriptor word is loaded at the start and the idle partial when the descriptor write is taken.
  logic       bus_clk;
  logic [9:0] entry_q;

  assign idle_partial = {5'h0, data[4], 2'b00, data[3:0], data[3:0], 48'h0};

  nrx_clkgate u_bus_gate (
    .clk(clk),
    .enable(start | accepted & second_q),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    entry_q <= {group[0], group[11:3]};
    cfg_wdata <= start ? data : idle_partial;
  end

  assign cfg_write = write_q;
  assign cfg_addr = {partial_q, entry_q};

  // read result
  logic result_clk;

  nrx_clkgate u_result_gate (
    .clk(clk),
    .enable(!rst_n | answer & !write_q),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= rst_n ? cfg_rdata[bank] : 64'h0;
  end

endmodule
