module nrx_lane_desc #(
  parameter int DESC_WB_DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [7:0]  sweep_index,
  input  logic        stage_valid,
  input  logic        stage_complete,
  input  logic        stage_root,
  input  logic        stage_read,
  input  logic        stage_write,
  input  logic [1:0]  stage_code,
  input  logic [8:0]  stage_entry,
  input  logic [1:0]  stage_bank,
  input  logic [1:0]  stage_step,
  input  logic [47:0] stage_data,
  output logic        freeze,
  input  logic        final_valid,
  input  logic [60:0] final_data,
  output logic        final_pop,
  input  logic        up_slot_free,
  input  logic        down_slot_free,
  output logic        admit_up,
  output logic        admit_down,
  output logic        cancel_down,
  output logic        word_up_valid,
  output logic        word_down_valid,
  output logic [60:0] word_data,
  output logic [8:0]  word_mask,
  output logic        done_valid,
  output logic [1:0]  done_step,
  output logic        err_valid,
  output logic [1:0]  err_code,
  output logic        descriptor_rvalid,
  output logic [39:0] descriptor_rdata
);

  localparam logic [2:0] KIND_ROOT = 3'd0;
  localparam logic [2:0] KIND_LEAF = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;
  localparam logic [2:0] KIND_WRITE = 3'd3;
  localparam logic [2:0] KIND_FINAL = 3'd4;
  localparam logic [2:0] KIND_DROP = 3'd5;

  logic        stage_reads;
  logic        stage_up;
  logic        stage_down;
  logic        stage_ready;
  logic        admit_stage;
  logic        admit_final;
  logic        read_request;
  logic [8:0]  read_entry;
  logic [1:0]  read_ram;
  logic [2:0]  admit_kind;

  logic        d1_valid;
  logic [2:0]  d1_kind;
  logic [8:0]  d1_entry;
  logic [1:0]  d1_bank;
  logic [1:0]  d1_step;
  logic [47:0] d1_data;
  logic [1:0]  d1_code;
  logic        d1_from_d2;

  logic        d2_valid;
  logic [2:0]  d2_kind;
  logic [8:0]  d2_entry;
  logic [1:0]  d2_bank;
  logic [1:0]  d2_step;
  logic [47:0] d2_data;
  logic [1:0]  d2_code;
  logic        d2_select_payload;
  logic        d2_select_bypass;
  logic [1:0]  d2_select_ram;
  logic [39:0] d2_bypass_word;
  logic [39:0] d2_ram_data [2];
  logic        d2_has_word;

  logic [39:0] word;
  logic [3:0]  expected;
  logic        root;
  logic [8:0]  mask;
  logic [1:0]  net_type;
  logic [23:0] last;
  logic [23:0] seen0;
  logic [23:0] seen1;
  logic [23:0] value;
  logic [23:0] conflict;
  logic        keeper;
  logic        root_complete;
  logic        final_ok;
  logic        changed;
  logic [39:0] new_word;
  logic        push_candidate;
  logic        push;

  logic        buffer_full;
  logic        buffer_hit;
  logic [39:0] buffer_word;
  logic [1:0]  drain;
  logic [7:0]  drain_address [2];
  logic [39:0] drain_word [2];
  logic [39:0] ram_read_data [2];
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write_enable;
  logic [7:0]  ram_address [2];
  logic [39:0] ram_write_data [2];

  // admission, completions and loader ops from W1 ahead of final words
  // Every condition comes from registers, so the freeze of the merge
  // pipeline is known early in the cycle.
  assign stage_reads = (stage_complete && stage_root) || stage_read;
  assign stage_up = stage_complete && !stage_root;
  assign stage_down = stage_complete && stage_root;
  assign stage_ready = (!stage_reads || !buffer_full) && (!stage_up || up_slot_free) && (!stage_down || down_slot_free);
  assign admit_stage = stage_valid && stage_ready;
  assign freeze = stage_valid && !stage_ready;
  assign admit_final = final_valid && !admit_stage && !buffer_full && down_slot_free && !sweep;
  assign final_pop = admit_final;
  assign admit_up = admit_stage && stage_up;
  assign admit_down = (admit_stage && stage_down) || admit_final;

  assign read_request = (admit_stage && stage_reads) || admit_final;
  assign read_entry = admit_stage ? stage_entry : final_data[10:2];
  assign read_ram[0] = read_request && !read_entry[0];
  assign read_ram[1] = read_request && read_entry[0];

  always_comb begin
    if (!admit_stage) begin
      admit_kind = KIND_FINAL;
    end else if (stage_complete) begin
      admit_kind = stage_root ? KIND_ROOT : KIND_LEAF;
    end else if (stage_read) begin
      admit_kind = KIND_READ;
    end else if (stage_write) begin
      admit_kind = KIND_WRITE;
    end else begin
      admit_kind = KIND_DROP;
    end
  end

  // descriptor memories, swept to zero after reset
  for (genvar s = 0; s < 2; s++) begin : g_port
    assign ram_enable[s] = sweep || read_ram[s] || drain[s];
    assign ram_write_enable[s] = sweep || drain[s];
    assign ram_address[s] = sweep ? sweep_index : read_ram[s] ? read_entry[8:1] : drain_address[s];
    assign ram_write_data[s] = sweep ? '0 : drain_word[s];
  end

  nrx_dram #(.WIDTH(40)) u_ram0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write_enable(ram_write_enable[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  nrx_dram #(.WIDTH(40)) u_ram1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write_enable(ram_write_enable[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  // D1, read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= admit_stage || admit_final;
    end
  end

  always_ff @(posedge clk) begin
    d1_kind <= admit_kind;
    d1_entry <= read_entry;
    d1_bank <= admit_stage ? stage_bank : final_data[1:0];
    d1_step <= admit_stage ? stage_step : final_data[60:59];
    d1_data <= admit_stage ? stage_data : final_data[58:11];
    d1_code <= stage_code;
  end

  // youngest descriptor copy from D2, else from the write buffer
  assign d1_from_d2 = d2_has_word && d2_entry == d1_entry;

  // D2, resolver
  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_kind <= d1_kind;
    d2_entry <= d1_entry;
    d2_bank <= d1_bank;
    d2_step <= d1_step;
    d2_data <= d1_data;
    d2_code <= d1_code;
    d2_select_payload <= d1_kind == KIND_WRITE;
    d2_select_bypass <= d1_kind != KIND_WRITE && (d1_from_d2 || buffer_hit);
    d2_select_ram[0] <= d1_kind != KIND_WRITE && !d1_from_d2 && !buffer_hit && !d1_entry[0];
    d2_select_ram[1] <= d1_kind != KIND_WRITE && !d1_from_d2 && !buffer_hit && d1_entry[0];
    d2_bypass_word <= d1_from_d2 ? new_word : buffer_word;
    d2_ram_data[0] <= ram_read_data[0];
    d2_ram_data[1] <= ram_read_data[1];
  end

  assign word = ({40{d2_select_payload}} & d2_data[39:0])
              | ({40{d2_select_bypass}} & d2_bypass_word)
              | ({40{d2_select_ram[0]}} & d2_ram_data[0])
              | ({40{d2_select_ram[1]}} & d2_ram_data[1]);

  assign expected = word[3:0];
  assign root = word[4];
  assign mask = word[13:5];
  assign net_type = word[15:14];
  assign last = word[39:16];
  assign seen0 = d2_data[23:0];
  assign seen1 = d2_data[47:24];

  always_comb begin
    case (net_type)
      2'd0: value = seen1 | (~seen0 & last);
      2'd1: value = seen1 | ~seen0;
      2'd2: value = ~seen0;
      default: value = seen1;
    endcase
  end

  assign conflict = net_type[1] ? '0 : seen0 & seen1;
  assign keeper = net_type == 2'd0;
  assign root_complete = d2_valid && d2_kind == KIND_ROOT;
  assign changed = value != last;
  assign new_word = {(root_complete && keeper) ? value : last, word[15:0]};
  assign push_candidate = d2_valid && (d2_kind == KIND_WRITE || (root_complete && keeper));
  assign push = d2_valid && (d2_kind == KIND_WRITE || (root_complete && keeper && changed));
  assign d2_has_word = d2_valid && d2_kind != KIND_LEAF && d2_kind != KIND_DROP;
  assign final_ok = expected != 4'd0 && !root;

  // words for the return queues
  assign word_down_valid = root_complete || (d2_valid && d2_kind == KIND_FINAL && final_ok);
  assign word_up_valid = d2_valid && d2_kind == KIND_LEAF;
  assign cancel_down = d2_valid && d2_kind == KIND_FINAL && !final_ok;
  assign word_data = {d2_step, d2_kind == KIND_ROOT ? {conflict, value} : d2_data, d2_entry, d2_bank};
  assign word_mask = mask;

  assign descriptor_rvalid = d2_valid && (d2_kind == KIND_READ || d2_kind == KIND_WRITE);
  assign descriptor_rdata = word;

  nrx_lane_desc_wb #(.DEPTH(DESC_WB_DEPTH)) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sweep(sweep),
    .read_ram(read_ram),
    .push_candidate(push_candidate),
    .push(push),
    .push_entry(d2_entry),
    .push_word(new_word),
    .lookup_entry(d1_entry),
    .lookup_hit(buffer_hit),
    .lookup_word(buffer_word),
    .full(buffer_full),
    .drain(drain),
    .drain_address(drain_address),
    .drain_word(drain_word)
  );

  // completion and drop events
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      done_valid <= word_down_valid;
      err_valid <= (d2_valid && d2_kind == KIND_DROP) || cancel_down;
    end
  end

  always_ff @(posedge clk) begin
    done_step <= d2_step;
    err_code <= d2_kind == KIND_DROP ? d2_code : 2'd3;
  end

endmodule
