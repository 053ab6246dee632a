module nrx_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [4:0]  request_index,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E52_5801;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT_ACK
  } state_t;

  state_t state;

  // core flags
  logic ack_sync;
  logic busy_sync;
  logic reset_sync;

  nrx_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk(pclk),
    .async_in({core_in_reset, core_busy, core_ack}),
    .sync_out({reset_sync, busy_sync, ack_sync})
  );

  // address decode
  logic [4:0] index;
  logic       is_id;
  logic       is_status;
  logic       in_core_block;
  logic       listed;

  assign index = apb_paddr[6:2];
  assign is_id = apb_paddr[11:2] == 10'h000;
  assign is_status = apb_paddr[11:2] == 10'h001;
  assign in_core_block = apb_paddr[11:7] == 5'b00010;

  always_comb begin
    case (index)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd8: listed = in_core_block;
      5'd12, 5'd13, 5'd14, 5'd15: listed = in_core_block;
      5'd16, 5'd17, 5'd18: listed = in_core_block;
      5'd20, 5'd21, 5'd22: listed = in_core_block;
      default: listed = 1'b0;
    endcase
  end

  // access start
  // An access starts on psel alone, so that one whose setup phase fell in the reset's release still
  // completes, one cycle late.
  logic start;
  logic capture;

  assign start = (state == IDLE) & apb_psel & !apb_pready;
  assign capture = start & rst_n & listed & !reset_sync & !is_id & !is_status;

  // holding registers
  logic hold_clk;

  nrx_clkgate u_hold_gate (
    .clk(pclk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_index <= index;
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // handshake and response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        IDLE: begin
          // the request is cleared here too, so that one left high or unknown without an APB reset
          // cannot hold the core side in reset
          request <= 1'b0;
          if (start) begin
            if (is_id) begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'h0 : ID_VALUE;
            end else if (is_status) begin
              apb_pready <= 1'b1;
              apb_prdata <= {31'h0, reset_sync & !apb_pwrite};
            end else if (!listed || reset_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          if (reset_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (!ack_sync && !busy_sync) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? 32'h0 : core_rdata;
            request <= 1'b0;
            state <= IDLE;
          end else if (reset_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
