module reg_port (
  input  logic        regclk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold,
  input  logic        clk_reset_flag
);

  typedef enum logic [1:0] {
    PORT_WAIT,
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        ack_sync;
  logic        flag_sync;
  logic        take;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (regclk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_flag_sync (
    .clk (regclk),
    .d   (clk_reset_flag),
    .q   (flag_sync)
  );

  assign take = reg_rst_n & (state == PORT_IDLE) & reg_req & ~ack_sync;

  // held access, no reset
  always_ff @(posedge regclk) begin
    if (take) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge regclk) begin
    if (!reg_rst_n) begin
      // a request level seen low in reset counts, since the requester may raise it at once after
      if (reg_req && state != PORT_IDLE)
        state <= PORT_WAIT;
      else
        state <= PORT_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_WAIT: begin
          if (!reg_req)
            state <= PORT_IDLE;
        end

        PORT_IDLE: begin
          if (reg_req && !ack_sync) begin
            state <= PORT_REQUEST;
            req_level <= ~flag_sync;
          end
        end

        // a clk reset withdraws the request until its flag falls
        PORT_REQUEST: begin
          if (flag_sync) begin
            req_level <= 1'b0;
          end else if (ack_sync) begin
            state <= PORT_ACKNOWLEDGE;
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= rdata_hold;
          end else begin
            req_level <= 1'b1;
          end
        end

        default: begin
          if (!reg_req) begin
            state <= PORT_WAIT;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
