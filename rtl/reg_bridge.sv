module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        main_rst_n,
  input  logic        test_mode,
  input  logic        port_req,
  input  logic        port_write,
  input  logic [15:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_done,
  output logic [31:0] port_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT_ACK,
    REG_WAIT_RELEASE
  } reg_state_t;

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_ACCESS,
    MAIN_ACK
  } main_state_t;

  reg_state_t reg_state;
  main_state_t main_state;

  logic main_reset_seen_n;
  logic bridge_rst_n;
  logic request;
  logic request_seen;
  logic released;
  logic release_seen;
  logic done;
  logic [31:0] held_rdata;

  // reg_clk view of the main reset
  reset_sync u_main_reset_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(main_reset_seen_n)
  );

  // a main reset also restarts the request, so an access in flight is repeated after release
  reset_sync u_bridge_reset_sync (
    .clk(reg_clk),
    .rst_n(rst_n & reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(bridge_rst_n)
  );

  // The acknowledge travels as its complement, so that a main reset clears the synchronizer to "acknowledge high"
  // and done can then only fall while rst_n is asserted, whichever of the two reset nets clears first.
  sync_2ff u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(main_reset_seen_n),
    .d(released),
    .q(release_seen)
  );

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(main_rst_n),
    .d(request),
    .q(request_seen)
  );

  // reg_clk side; every reset step of reg_state changes one bit, so its decode never passes through REG_WAIT_RELEASE
  assign done = (reg_state == REG_WAIT_RELEASE) && release_seen;

  always_ff @(posedge reg_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      reg_state <= REG_IDLE;
      request <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (port_req && release_seen) begin
            request <= 1'b1;
            reg_state <= REG_WAIT_ACK;
          end
        end
        REG_WAIT_ACK: begin
          if (!release_seen) begin
            request <= 1'b0;
            reg_state <= REG_WAIT_RELEASE;
          end
        end
        default: begin
          if (release_seen) begin
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // port_done and port_rdata change only at reg_clk edges, even while rst_n is asserted, because reg_port is not
  // reset by it. port_done needs no reset, since done is low through every reset.
  always_ff @(posedge reg_clk) begin
    port_done <= done;
    if ((reg_state == REG_WAIT_RELEASE) && !release_seen) begin
      port_rdata <= held_rdata;
    end
  end

  // clk side
  assign access_valid = main_state == MAIN_ACCESS;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      main_state <= MAIN_IDLE;
      released <= 1'b1;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          if (request_seen) begin
            main_state <= MAIN_ACCESS;
          end
        end
        MAIN_ACCESS: begin
          released <= 1'b0;
          main_state <= MAIN_ACK;
        end
        default: begin
          if (!request_seen) begin
            released <= 1'b1;
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((main_state == MAIN_IDLE) && request_seen) begin
      access_write <= port_write;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
    if (main_state == MAIN_ACCESS) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
