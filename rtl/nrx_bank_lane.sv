module nrx_bank_lane #(
  parameter logic LANE = 1'b0,
  parameter int   LANE_DEPTH = 6,
  parameter int   RETURN_DEPTH = 4,
  parameter int   DESC_WB_DEPTH = 2,
  parameter int   RETURN_UP_CREDITS = 2,
  parameter int   RETURN_DOWN_CREDITS = 3
) (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [7:0]  sweep_index,
  input  logic        fwd_valid,
  input  logic [63:0] fwd_data,
  output logic [1:0]  fwd_credit,
  output logic        ret_valid,
  output logic [63:0] ret_data,
  output logic [8:0]  ret_mask,
  input  logic [1:0]  ret_credit,
  input  logic        load_valid,
  input  logic        load_write,
  input  logic        load_partial,
  input  logic [8:0]  load_entry,
  input  logic [58:0] load_data,
  output logic        load_accept,
  output logic        load_rvalid,
  output logic [58:0] load_rdata,
  output logic        done_valid,
  output logic [1:0]  done_step,
  output logic        err_valid,
  output logic [1:0]  err_code
);

  logic        reset;
  logic        fwd_valid_q;
  logic        fwd_final_q;
  logic        up_valid;
  logic [60:0] up_data;
  logic        up_pop;
  logic        final_valid;
  logic [60:0] final_data;
  logic        final_pop;

  logic        freeze;
  logic        stage_valid;
  logic        stage_complete;
  logic        stage_root;
  logic        stage_read;
  logic        stage_write;
  logic [1:0]  stage_code;
  logic [8:0]  stage_entry;
  logic [1:0]  stage_bank;
  logic [1:0]  stage_step;
  logic [47:0] stage_data;
  logic        partial_rvalid;
  logic [58:0] partial_rdata;
  logic        descriptor_rvalid;
  logic [39:0] descriptor_rdata;

  logic        up_slot_free;
  logic        down_slot_free;
  logic        admit_up;
  logic        admit_down;
  logic        cancel_down;
  logic        word_up_valid;
  logic        word_down_valid;
  logic [60:0] word_data;
  logic [8:0]  word_mask;

  logic        unused_fwd_bits;

  // local reset stage
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // forward port, one buffer per class
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid_q <= 1'b0;
      fwd_credit <= '0;
    end else begin
      fwd_valid_q <= fwd_valid;
      fwd_credit <= {final_pop, up_pop};
    end
  end

  always_ff @(posedge clk) begin
    fwd_final_q <= fwd_data[62];
  end

  assign unused_fwd_bits = fwd_data[63] ^ fwd_data[0];

  nrx_lane_inbuf #(.DEPTH(LANE_DEPTH), .WIDTH(61)) u_up_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_data(fwd_data[61:1]),
    .in_new(fwd_valid_q && !fwd_final_q),
    .pop(up_pop),
    .head_valid(up_valid),
    .head_data(up_data)
  );

  nrx_lane_inbuf #(.DEPTH(LANE_DEPTH), .WIDTH(61)) u_down_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_data(fwd_data[61:1]),
    .in_new(fwd_valid_q && fwd_final_q),
    .pop(final_pop),
    .head_valid(final_valid),
    .head_data(final_data)
  );

  // read-merge-write on the partials
  nrx_lane_partial u_partial (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sweep(sweep),
    .sweep_index(sweep_index[6:0]),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_partial(load_partial),
    .load_entry(load_entry),
    .load_data(load_data),
    .load_accept(load_accept),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_pop(up_pop),
    .freeze(freeze),
    .stage_valid(stage_valid),
    .stage_complete(stage_complete),
    .stage_root(stage_root),
    .stage_read(stage_read),
    .stage_write(stage_write),
    .stage_code(stage_code),
    .stage_entry(stage_entry),
    .stage_bank(stage_bank),
    .stage_step(stage_step),
    .stage_data(stage_data),
    .partial_rvalid(partial_rvalid),
    .partial_rdata(partial_rdata)
  );

  // descriptor read and resolver
  nrx_lane_desc #(.DESC_WB_DEPTH(DESC_WB_DEPTH)) u_descriptor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sweep(sweep),
    .sweep_index(sweep_index),
    .stage_valid(stage_valid),
    .stage_complete(stage_complete),
    .stage_root(stage_root),
    .stage_read(stage_read),
    .stage_write(stage_write),
    .stage_code(stage_code),
    .stage_entry(stage_entry),
    .stage_bank(stage_bank),
    .stage_step(stage_step),
    .stage_data(stage_data),
    .freeze(freeze),
    .final_valid(final_valid),
    .final_data(final_data),
    .final_pop(final_pop),
    .up_slot_free(up_slot_free),
    .down_slot_free(down_slot_free),
    .admit_up(admit_up),
    .admit_down(admit_down),
    .cancel_down(cancel_down),
    .word_up_valid(word_up_valid),
    .word_down_valid(word_down_valid),
    .word_data(word_data),
    .word_mask(word_mask),
    .done_valid(done_valid),
    .done_step(done_step),
    .err_valid(err_valid),
    .err_code(err_code),
    .descriptor_rvalid(descriptor_rvalid),
    .descriptor_rdata(descriptor_rdata)
  );

  // return queues and lane output
  nrx_lane_return #(
    .LANE(LANE),
    .RETURN_DEPTH(RETURN_DEPTH),
    .RETURN_UP_CREDITS(RETURN_UP_CREDITS),
    .RETURN_DOWN_CREDITS(RETURN_DOWN_CREDITS)
  ) u_return (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .admit_up(admit_up),
    .admit_down(admit_down),
    .cancel_down(cancel_down),
    .up_slot_free(up_slot_free),
    .down_slot_free(down_slot_free),
    .word_up_valid(word_up_valid),
    .word_down_valid(word_down_valid),
    .word_data(word_data),
    .word_mask(word_mask),
    .ret_credit(ret_credit),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_mask(ret_mask)
  );

  // loader answers, one op in the lane at a time
  assign load_rvalid = partial_rvalid || descriptor_rvalid;
  assign load_rdata = descriptor_rvalid ? {19'd0, descriptor_rdata} : partial_rdata;

endmodule
