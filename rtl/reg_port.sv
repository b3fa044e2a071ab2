module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_req,
  output logic        port_write,
  output logic [15:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_done,
  input  logic [31:0] port_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // the acknowledge follows port_done in the same cycle, and the bridge is kept from restarting the access it has
  // just finished
  assign reg_ack = (state == ACKNOWLEDGE) || ((state == ISSUE) && port_done);
  assign port_req = (state == ISSUE) && !port_done;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (port_done) begin
            state <= reg_req ? ACKNOWLEDGE : IDLE;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held for the clk domain until the access is done; the bridge holds port_rdata before port_done rises
  always_ff @(posedge reg_clk) begin
    if ((state == IDLE) && reg_req) begin
      port_write <= reg_write;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
    if (state == ISSUE) begin
      reg_rdata <= port_rdata;
    end
  end

endmodule
