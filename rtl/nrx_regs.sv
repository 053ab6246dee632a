module nrx_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_valid,
  input  logic [4:0]       access_index,
  input  logic [31:0]      access_wdata,
  input  logic             access_write,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic             load_start,
  output logic [1:0]       load_command,
  input  logic             load_done,
  input  logic [63:0]      load_result,
  output logic [11:0]      group,
  output logic [63:0]      data,

  output logic             groups_write,
  input  logic [12:0]      step_groups,
  input  logic [3:0][12:0] step_count,

  input  logic [2:0][15:0] drop_count,
  output logic [2:0]       drop_clear,
  input  logic [2:0]       irq_status,
  output logic [2:0]       irq_clear,
  output logic [2:0]       irq_enable,

  input  logic             sweep_done
);

  localparam logic [4:0] GROUP = 5'd0;
  localparam logic [4:0] DATA_LO = 5'd1;
  localparam logic [4:0] DATA_HI = 5'd2;
  localparam logic [4:0] CMD = 5'd3;
  localparam logic [4:0] RDATA_LO = 5'd4;
  localparam logic [4:0] RDATA_HI = 5'd5;
  localparam logic [4:0] STEP_GROUPS = 5'd8;
  localparam logic [4:0] STEP_COUNT0 = 5'd12;
  localparam logic [4:0] STEP_COUNT1 = 5'd13;
  localparam logic [4:0] STEP_COUNT2 = 5'd14;
  localparam logic [4:0] STEP_COUNT3 = 5'd15;
  localparam logic [4:0] DROP_STEP = 5'd16;
  localparam logic [4:0] DROP_UNCONF = 5'd17;
  localparam logic [4:0] DROP_FINAL = 5'd18;
  localparam logic [4:0] IRQ_STATUS = 5'd20;
  localparam logic [4:0] IRQ_ENABLE = 5'd21;
  localparam logic [4:0] CORE_STATUS = 5'd22;

  // write decode
  // The index and data are held from the edge before the access, so each decode is registered and
  // an access strobe is one gate from registers.
  logic       write_group;
  logic       write_data_lo;
  logic       write_data_hi;
  logic       write_command;
  logic       write_step_groups;
  logic [2:0] write_drop;
  logic       write_irq_status;
  logic       write_irq_enable;

  always_ff @(posedge clk) begin
    write_group <= access_write & (access_index == GROUP);
    write_data_lo <= access_write & (access_index == DATA_LO);
    write_data_hi <= access_write & (access_index == DATA_HI);
    write_command <= access_write & (access_index == CMD) & (access_wdata[1:0] != 2'd0);
    write_step_groups <= access_write & (access_index == STEP_GROUPS);
    write_drop[0] <= access_write & (access_index == DROP_STEP);
    write_drop[1] <= access_write & (access_index == DROP_UNCONF);
    write_drop[2] <= access_write & (access_index == DROP_FINAL);
    write_irq_status <= access_write & (access_index == IRQ_STATUS);
    write_irq_enable <= access_write & (access_index == IRQ_ENABLE);
  end

  // loader start
  assign load_command = access_wdata[1:0];
  assign load_start = access_valid & write_command;
  assign access_done = access_valid & !write_command | load_done;

  // strobes to the counters
  assign groups_write = access_valid & write_step_groups;
  assign drop_clear = {3{access_valid}} & write_drop;
  assign irq_clear = {3{access_valid & write_irq_status}} & access_wdata[2:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      irq_enable <= '0;
    end else if (access_valid) begin
      if (write_group) begin
        group <= access_wdata[11:0];
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // loader data word
  logic clear_q;
  logic data_lo_clk;
  logic data_hi_clk;

  always_ff @(posedge clk) begin
    clear_q <= !rst_n;
  end

  nrx_clkgate u_data_lo_gate (
    .clk(clk),
    .enable(clear_q | access_valid & write_data_lo),
    .scan_en(scan_en),
    .gated_clk(data_lo_clk)
  );

  nrx_clkgate u_data_hi_gate (
    .clk(clk),
    .enable(clear_q | access_valid & write_data_hi),
    .scan_en(scan_en),
    .gated_clk(data_hi_clk)
  );

  logic [31:0] data_lo;
  logic [31:0] data_hi;

  always_ff @(posedge data_lo_clk) begin
    data_lo <= clear_q ? 32'h0 : access_wdata;
  end

  always_ff @(posedge data_hi_clk) begin
    data_hi <= clear_q ? 32'h0 : access_wdata;
  end

  assign data = {data_hi, data_lo};

  // read mux
  always_comb begin
    case (access_index)
      GROUP: access_rdata = {20'h0, group};
      DATA_LO: access_rdata = data_lo;
      DATA_HI: access_rdata = data_hi;
      RDATA_LO: access_rdata = load_result[31:0];
      RDATA_HI: access_rdata = load_result[63:32];
      STEP_GROUPS: access_rdata = {19'h0, step_groups};
      STEP_COUNT0: access_rdata = {19'h0, step_count[0]};
      STEP_COUNT1: access_rdata = {19'h0, step_count[1]};
      STEP_COUNT2: access_rdata = {19'h0, step_count[2]};
      STEP_COUNT3: access_rdata = {19'h0, step_count[3]};
      DROP_STEP: access_rdata = {16'h0, drop_count[0]};
      DROP_UNCONF: access_rdata = {16'h0, drop_count[1]};
      DROP_FINAL: access_rdata = {16'h0, drop_count[2]};
      IRQ_STATUS: access_rdata = {29'h0, irq_status};
      IRQ_ENABLE: access_rdata = {29'h0, irq_enable};
      CORE_STATUS: access_rdata = {31'h0, sweep_done};
      default: access_rdata = 32'h0;
    endcase
  end

endmodule
