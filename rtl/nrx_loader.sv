module nrx_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [1:0]       command,
  input  logic [11:0]      group,
  input  logic [63:0]      data,
  output logic             done,
  output logic [63:0]      result,

  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_ready,
  output logic [3:0]       cfg_write,
  output logic [3:0][10:0] cfg_addr,
  output logic [3:0][63:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata
);

  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] READ_PARTIAL = 2'd3;

  // bank responses
  // Each bank's response is registered on its own before any select, because the banks' pins lie
  // far apart and far from the rest of the loader.
  logic [3:0]       ready_q;
  logic [3:0]       rvalid_q;
  logic [3:0][63:0] rdata_q;
  logic [3:0]       select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      rvalid_q <= '0;
    end else begin
      ready_q <= cfg_ready;
      rvalid_q <= cfg_rvalid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_response
    logic rdata_clk;

    nrx_clkgate u_rdata_gate (
      .clk(clk),
      .enable(select_q[b] & !rvalid_q[b]),
      .scan_en(scan_en),
      .gated_clk(rdata_clk)
    );

    logic [63:0] rdata_held;

    always_ff @(posedge rdata_clk) begin
      rdata_held <= cfg_rdata[b];
    end

    assign rdata_q[b] = rdata_held;
  end

  // operation sequence
  // Every operation is offered for one cycle, and the bank's registered ready tells a cycle later
  // whether it was taken; if not, it is offered again. A LOAD sends its partial write once the
  // descriptor write is taken, and completes at the second answer.
  logic       start_q;
  logic       write_q;
  logic       partial_q;
  logic       second_q;
  logic       read_q;
  logic       sent_q;
  logic       answer_q;
  logic [1:0] answers_q;
  logic       taken;
  logic       advance;
  logic       issue;

  assign taken = sent_q & |(ready_q & select_q);
  assign advance = taken & second_q;
  assign issue = start_q | sent_q & !taken | advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      select_q <= '0;
      write_q <= 1'b0;
      partial_q <= 1'b0;
      second_q <= 1'b0;
      read_q <= 1'b0;
      sent_q <= 1'b0;
      answer_q <= 1'b0;
      answers_q <= '0;
      cfg_valid <= '0;
      done <= 1'b0;
    end else begin
      start_q <= start;
      sent_q <= |cfg_valid;
      cfg_valid <= issue ? select_q : 4'b0000;
      answer_q <= |(rvalid_q & select_q);
      done <= answer_q & (answers_q == 2'd1);
      if (start) begin
        select_q <= 4'b0001 << group[2:1];
        write_q <= command == LOAD;
        partial_q <= command == READ_PARTIAL;
        second_q <= command == LOAD;
        read_q <= command != LOAD;
        answers_q <= (command == LOAD) ? 2'd2 : 2'd1;
      end else begin
        if (advance) begin
          second_q <= 1'b0;
        end
        if (answer_q) begin
          answers_q <= answers_q - 2'd1;
          if (answers_q == 2'd1) begin
            select_q <= '0;
          end
        end
      end
    end
  end

  // configuration drive, one copy for each bank
  logic [63:0] idle_partial;

  assign idle_partial = {5'h0, data[4], 2'b00, data[3:0], data[3:0], 48'h0};

  for (genvar b = 0; b < 4; b++) begin : g_drive
    logic drive_clk;
    logic start_bank_q;

    // start copy beside each bank's drive registers
    // It is set only for the addressed bank, so that synthesis keeps the four copies apart.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_bank_q <= 1'b0;
      end else begin
        start_bank_q <= start & (group[2:1] == 2'(b));
      end
    end

    nrx_clkgate u_drive_gate (
      .clk(clk),
      .enable(start_bank_q | advance & select_q[b]),
      .scan_en(scan_en),
      .gated_clk(drive_clk)
    );

    logic        write_drive;
    logic [10:0] addr_drive;
    logic [63:0] wdata_drive;

    always_ff @(posedge drive_clk) begin
      write_drive <= write_q;
      addr_drive <= {!start_bank_q | partial_q, group[0], group[11:3]};
      wdata_drive <= start_bank_q ? data : idle_partial;
    end

    assign cfg_write[b] = write_drive;
    assign cfg_addr[b] = addr_drive;
    assign cfg_wdata[b] = wdata_drive;
  end

  // read result
  // The clear is a register of its own, so that the result gate's enable does not hang on the
  // reset's spread across the die. The banks' answers are picked in pairs a cycle ahead, since the
  // two pairs lie on opposite sides of the router; the held answers are stable by then.
  logic        clear_q;
  logic        result_clk;
  logic        pair_clk;
  logic [63:0] pair_q [2];

  always_ff @(posedge clk) begin
    clear_q <= !rst_n;
  end

  nrx_clkgate u_pair_gate (
    .clk(clk),
    .enable(|(rvalid_q & select_q)),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q[0] <= (rdata_q[0] & {64{select_q[0]}}) | (rdata_q[1] & {64{select_q[1]}});
    pair_q[1] <= (rdata_q[2] & {64{select_q[2]}}) | (rdata_q[3] & {64{select_q[3]}});
  end

  nrx_clkgate u_result_gate (
    .clk(clk),
    .enable(clear_q | answer_q & read_q),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= clear_q ? 64'h0 : pair_q[0] | pair_q[1];
  end

endmodule
