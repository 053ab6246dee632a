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
  output logic [1:0]       count_tag,
  input  logic [12:0]      step_count,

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

  logic write;

  assign write = access_valid & access_write;

  // loader start
  assign load_command = access_wdata[1:0];
  assign load_start = write & (access_index == CMD) & (load_command != 2'd0);
  assign access_done = access_valid & !load_start | load_done;

  // strobes to the counters
  assign groups_write = write & (access_index == STEP_GROUPS);
  assign count_tag = access_index[1:0];
  assign drop_clear[0] = write & (access_index == DROP_STEP);
  assign drop_clear[1] = write & (access_index == DROP_UNCONF);
  assign drop_clear[2] = write & (access_index == DROP_FINAL);
  assign irq_clear = (write & (access_index == IRQ_STATUS)) ? access_wdata[2:0] : 3'b000;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      irq_enable <= '0;
    end else if (write) begin
      if (access_index == GROUP) begin
        group <= access_wdata[11:0];
      end
      if (access_index == IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // loader data word
  logic data_lo_clk;
  logic data_hi_clk;

  nrx_clkgate u_data_lo_gate (
    .clk(clk),
    .enable(!rst_n | write & (access_index == DATA_LO)),
    .scan_en(scan_en),
    .gated_clk(data_lo_clk)
  );

  nrx_clkgate u_data_hi_gate (
    .clk(clk),
    .enable(!rst_n | write & (access_index == DATA_HI)),
    .scan_en(scan_en),
    .gated_clk(data_hi_clk)
  );

  logic [31:0] data_lo;
  logic [31:0] data_hi;

  always_ff @(posedge data_lo_clk) begin
    data_lo <= rst_n ? access_wdata : 32'h0;
  end

  always_ff @(posedge data_hi_clk) begin
    data_hi <= rst_n ? access_wdata : 32'h0;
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
      STEP_COUNT0, STEP_COUNT1, STEP_COUNT2, STEP_COUNT3: access_rdata = {19'h0, step_count};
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
