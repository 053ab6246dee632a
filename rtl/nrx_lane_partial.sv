module nrx_lane_partial (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [6:0]  sweep_index,
  input  logic        load_valid,
  input  logic        load_write,
  input  logic        load_partial,
  input  logic [8:0]  load_entry,
  input  logic [58:0] load_data,
  output logic        load_accept,
  input  logic        up_valid,
  input  logic [60:0] up_data,
  output logic        up_pop,
  input  logic        freeze,
  output logic        stage_valid,
  output logic        stage_complete,
  output logic        stage_root,
  output logic        stage_read,
  output logic        stage_write,
  output logic [1:0]  stage_code,
  output logic [8:0]  stage_entry,
  output logic [1:0]  stage_bank,
  output logic [1:0]  stage_step,
  output logic [47:0] stage_data,
  output logic        partial_rvalid,
  output logic [58:0] partial_rdata
);

  localparam logic [2:0] KIND_CONTRIBUTION = 3'd0;
  localparam logic [2:0] KIND_PARTIAL_WRITE = 3'd1;
  localparam logic [2:0] KIND_PARTIAL_READ = 3'd2;
  localparam logic [2:0] KIND_DESCRIPTOR_WRITE = 3'd3;
  localparam logic [2:0] KIND_DESCRIPTOR_READ = 3'd4;

  logic        advance;
  logic        stage_clk;
  logic        issue_load;
  logic        issue_up;
  logic [2:0]  issue_kind;
  logic [8:0]  issue_entry;
  logic [58:0] issue_payload;
  logic        issue_read;

  logic        r1_valid;
  logic [2:0]  r1_kind;
  logic [8:0]  r1_entry;
  logic [58:0] r1_payload;
  logic        r1_read;

  logic        r2_valid;
  logic [2:0]  r2_kind;
  logic [8:0]  r2_entry;
  logic [58:0] r2_payload;
  logic        r2_select_w1;
  logic        r2_select_w2;
  logic        r2_select_w3;
  logic [3:0]  r2_select_ram;
  logic        r2_partial_op;

  logic        w1_valid;
  logic [2:0]  w1_kind;
  logic [8:0]  w1_entry;
  logic [1:0]  w1_bank;
  logic [58:0] w1_partial;
  logic        w1_complete;
  logic        w1_write;
  logic [1:0]  w1_code;
  logic [58:0] w1_value;
  logic        w1_partial_op;

  logic        w2_valid;
  logic [8:0]  w2_entry;
  logic [58:0] w2_value;
  logic [58:0] w3_value;

  logic        hit_w1;
  logic        hit_w2;
  logic        hit_w3;

  logic [8:0]  read_entry;
  logic        read_request;
  logic [3:0]  ram_read_enable;
  logic [3:0]  ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [58:0] ram_write_data;
  logic [58:0] ram_read_data [4];
  logic [58:0] ram_data [4];

  logic [58:0] current;
  logic [23:0] current_seen0;
  logic [23:0] current_seen1;
  logic [3:0]  current_remaining;
  logic [3:0]  current_expected;
  logic [1:0]  current_step;
  logic        current_root;
  logic [23:0] drive0;
  logic [23:0] drive1;
  logic [1:0]  step;
  logic        contribution;
  logic        unconfigured;
  logic        idle;
  logic        step_drop;
  logic        accept;
  logic        complete;
  logic [3:0]  remaining;
  logic [58:0] merged;
  logic [58:0] w1_next_partial;
  logic [1:0]  w1_next_code;

  // issue, loader operations ahead of the buffer
  assign advance = !freeze;
  assign issue_load = load_valid && advance && !sweep;
  assign issue_up = up_valid && !load_valid && advance && !sweep;
  assign load_accept = issue_load;
  assign up_pop = issue_up;

  always_comb begin
    if (load_valid) begin
      if (load_partial) begin
        issue_kind = load_write ? KIND_PARTIAL_WRITE : KIND_PARTIAL_READ;
      end else begin
        issue_kind = load_write ? KIND_DESCRIPTOR_WRITE : KIND_DESCRIPTOR_READ;
      end
      issue_entry = load_entry;
      issue_payload = load_data;
    end else begin
      issue_kind = KIND_CONTRIBUTION;
      issue_entry = up_data[10:2];
      issue_payload = {7'd0, up_data[1:0], up_data[60:59], up_data[58:35], up_data[34:11]};
    end
  end

  assign issue_read = issue_kind == KIND_CONTRIBUTION || issue_kind == KIND_PARTIAL_READ;

  // partial read port
  // A frozen R1 reads its entry again at every edge, because its first read
  // data is gone by the time R1 can move on.
  assign r1_read = r1_kind == KIND_CONTRIBUTION || r1_kind == KIND_PARTIAL_READ;
  assign read_entry = freeze ? r1_entry : issue_entry;
  assign read_request = freeze ? r1_valid && r1_read : (issue_load || issue_up) && issue_read;

  for (genvar i = 0; i < 4; i++) begin : g_read
    logic        capture_clk;
    logic [58:0] captured;

    assign ram_read_enable[i] = read_request && read_entry[1:0] == 2'(i);

    nrx_clkgate u_gate (
      .clk(clk),
      .enable(advance && r1_valid && r1_read && r1_entry[1:0] == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= ram_read_data[i];
    end

    assign ram_data[i] = captured;
  end

  // partial write port, swept to zero after reset
  assign w1_value = {w1_partial[58:48], w1_partial[47:0] & ~{48{w1_complete}}};
  assign ram_write_address = sweep ? sweep_index : w1_entry[8:2];
  assign ram_write_data = sweep ? '0 : w1_value;

  for (genvar i = 0; i < 4; i++) begin : g_write
    assign ram_write_enable[i] = sweep || (w1_valid && w1_write && w1_entry[1:0] == 2'(i));
  end

  nrx_pram #(.WIDTH(59)) u_ram0 (
    .clk(clk),
    .read_enable(ram_read_enable[0]),
    .read_address(read_entry[8:2]),
    .read_data(ram_read_data[0]),
    .write_enable(ram_write_enable[0]),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  nrx_pram #(.WIDTH(59)) u_ram1 (
    .clk(clk),
    .read_enable(ram_read_enable[1]),
    .read_address(read_entry[8:2]),
    .read_data(ram_read_data[1]),
    .write_enable(ram_write_enable[1]),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  nrx_pram #(.WIDTH(59)) u_ram2 (
    .clk(clk),
    .read_enable(ram_read_enable[2]),
    .read_address(read_entry[8:2]),
    .read_data(ram_read_data[2]),
    .write_enable(ram_write_enable[2]),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  nrx_pram #(.WIDTH(59)) u_ram3 (
    .clk(clk),
    .read_enable(ram_read_enable[3]),
    .read_address(read_entry[8:2]),
    .read_data(ram_read_data[3]),
    .write_enable(ram_write_enable[3]),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  // bypass compares, one cycle ahead of the merge
  assign r2_partial_op = r2_kind == KIND_CONTRIBUTION || r2_kind == KIND_PARTIAL_WRITE || r2_kind == KIND_PARTIAL_READ;
  assign w1_partial_op = w1_kind == KIND_CONTRIBUTION || w1_kind == KIND_PARTIAL_WRITE || w1_kind == KIND_PARTIAL_READ;
  assign hit_w1 = r2_valid && r2_partial_op && r2_entry == r1_entry;
  assign hit_w2 = w1_valid && w1_partial_op && w1_entry == r1_entry;
  assign hit_w3 = w2_valid && w2_entry == r1_entry;

  // merge
  assign current = ({59{r2_select_w1}} & w1_value)
                 | ({59{r2_select_w2}} & w2_value)
                 | ({59{r2_select_w3}} & w3_value)
                 | ({59{r2_select_ram[0]}} & ram_data[0])
                 | ({59{r2_select_ram[1]}} & ram_data[1])
                 | ({59{r2_select_ram[2]}} & ram_data[2])
                 | ({59{r2_select_ram[3]}} & ram_data[3]);

  assign current_seen0 = current[23:0];
  assign current_seen1 = current[47:24];
  assign current_remaining = current[51:48];
  assign current_expected = current[55:52];
  assign current_step = current[57:56];
  assign current_root = current[58];

  assign drive0 = r2_payload[23:0];
  assign drive1 = r2_payload[47:24];
  assign step = r2_payload[49:48];

  assign contribution = r2_kind == KIND_CONTRIBUTION;
  assign unconfigured = current_expected == 4'd0;
  assign idle = current_remaining == current_expected;
  assign step_drop = !idle && step != current_step;
  assign accept = !unconfigured && !step_drop;
  assign complete = accept && current_remaining == 4'd1;
  assign remaining = complete ? current_expected : current_remaining - 4'd1;
  assign merged = {current_root, step, current_expected, remaining, current_seen1 | drive1, current_seen0 | drive0};

  always_comb begin
    case (r2_kind)
      KIND_CONTRIBUTION: w1_next_partial = accept ? merged : current;
      KIND_PARTIAL_READ: w1_next_partial = current;
      default: w1_next_partial = r2_payload;
    endcase
  end

  always_comb begin
    if (!contribution) begin
      w1_next_code = 2'd0;
    end else if (unconfigured) begin
      w1_next_code = 2'd2;
    end else if (step_drop) begin
      w1_next_code = 2'd1;
    end else begin
      w1_next_code = 2'd0;
    end
  end

  // pipeline registers
  nrx_clkgate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= issue_load || issue_up;
      r2_valid <= r1_valid;
      w1_valid <= r2_valid;
      w2_valid <= w1_valid && w1_partial_op;
    end
  end

  always_ff @(posedge stage_clk) begin
    r1_kind <= issue_kind;
    r1_entry <= issue_entry;
    r1_payload <= issue_payload;

    r2_kind <= r1_kind;
    r2_entry <= r1_entry;
    r2_payload <= r1_payload;
    r2_select_w1 <= hit_w1;
    r2_select_w2 <= !hit_w1 && hit_w2;
    r2_select_w3 <= !hit_w1 && !hit_w2 && hit_w3;
    for (int i = 0; i < 4; i++) begin
      r2_select_ram[i] <= !hit_w1 && !hit_w2 && !hit_w3 && r1_entry[1:0] == 2'(i);
    end

    w1_kind <= r2_kind;
    w1_entry <= r2_entry;
    w1_bank <= r2_payload[51:50];
    w1_partial <= w1_next_partial;
    w1_complete <= r2_valid && contribution && complete;
    w1_write <= r2_valid && ((contribution && accept) || r2_kind == KIND_PARTIAL_WRITE);
    w1_code <= w1_next_code;

    w2_entry <= w1_entry;
    w2_value <= w1_value;
    w3_value <= w2_value;
  end

  // W1 towards the descriptor stage
  assign stage_valid = w1_valid && (w1_complete || w1_code != 2'd0 || w1_kind == KIND_DESCRIPTOR_WRITE || w1_kind == KIND_DESCRIPTOR_READ);
  assign stage_complete = w1_valid && w1_complete;
  assign stage_root = w1_partial[58];
  assign stage_read = w1_valid && w1_kind == KIND_DESCRIPTOR_READ;
  assign stage_write = w1_valid && w1_kind == KIND_DESCRIPTOR_WRITE;
  assign stage_code = w1_code;
  assign stage_entry = w1_entry;
  assign stage_bank = w1_bank;
  assign stage_step = w1_partial[57:56];
  assign stage_data = w1_partial[47:0];

  assign partial_rvalid = w1_valid && (w1_kind == KIND_PARTIAL_WRITE || w1_kind == KIND_PARTIAL_READ);
  assign partial_rdata = w1_value;

endmodule
