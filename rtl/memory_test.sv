module memory_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,
  input  logic        status_busy,
  input  logic        set_waiting,
  output logic        running,
  output logic        unit_clock_enable,
  output logic        bist_enable,
  output logic        bist_port_b,
  output logic        bist_access,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_background,
  output logic        bist_value,
  output logic [11:0] bist_mask,
  input  logic [11:0] bist_fail
);

  import htj2k_pkg::*;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_LEAD,
    TEST_MARCH,
    TEST_TAIL
  } test_state_t;

  logic gated_clk;
  logic clock_enable;
  logic in_reset;

  test_state_t state;
  logic [2:0] step;
  logic finish;
  logic done;
  logic refused;

  // register decode
  logic [13:0] word;
  logic control_word;
  logic status_word;
  logic fail_word;
  logic own_write;
  logic control_write;
  logic start;
  logic accept;
  logic refuse;

  always_comb begin
    word = access_addr[15:2];
    control_word = word == ADDR_MBIST_CONTROL[15:2];
    status_word = word == ADDR_MBIST_STATUS[15:2];
    fail_word = word == ADDR_MBIST_FAIL[15:2];
    own_write = access_valid && access_write && (control_word || status_word || fail_word);
    control_write = own_write && control_word;
    start = control_write && access_wdata[0];
    // a set that waits for ingest is taken in this very cycle, so it wins over the start
    accept = start && !running && !status_busy && !set_waiting;
    refuse = control_write && (running || (start && !accept));
  end

  // unit clock
  // a simulator applies a reset that is low from time zero only at a clock edge, so a free-running flag opens the
  // gates in reset, this one and the collars'
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  assign unit_clock_enable = in_reset || running;
  assign clock_enable = unit_clock_enable || own_write;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // control and status
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mask <= '0;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (control_write && !refuse) begin
        bist_mask <= access_wdata[15:4];
      end
      if (accept) begin
        running <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
      end else if (refuse) begin
        refused <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // march position of the access on the broadcast
  logic [2:0] element;
  logic second;

  // next access
  logic two_accesses;
  logic descending;
  logic element_end;
  logic last_access;
  logic next_second;
  logic [2:0] next_element;
  logic [8:0] next_address;
  logic next_background;
  logic next_port_b;
  logic next_write;
  logic next_value;

  always_comb begin
    two_accesses = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    element_end = descending ? (bist_address == 9'd0) : (bist_address == 9'd511);
    last_access = bist_port_b && bist_background && (element == 3'd5) && element_end;
    next_second = two_accesses && !second;
    next_element = element;
    next_address = bist_address;
    next_background = bist_background;
    next_port_b = bist_port_b;
    if (!next_second) begin
      if (!element_end) begin
        next_address = descending ? bist_address - 9'd1 : bist_address + 9'd1;
      end else if (element == 3'd5) begin
        next_element = 3'd0;
        next_address = 9'd0;
        next_background = !bist_background;
        next_port_b = bist_port_b ^ bist_background;
      end else begin
        next_element = element + 3'd1;
        next_address = ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
      end
    end
    // element 0 writes 0, elements 1 to 4 read the old value and write its complement, element 5 reads 0
    next_write = next_second || (next_element == 3'd0);
    next_value = next_second ? next_element[0] : ((next_element != 3'd0) && !next_element[0]);
  end

  // The enable leads the first access and trails the last by one quiet broadcast, so that every macro sees its
  // BIST enable change with both of its enables low for a cycle on either side.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_IDLE;
      step <= '0;
      bist_enable <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_value <= 1'b0;
      bist_port_b <= 1'b0;
      bist_background <= 1'b0;
      bist_address <= '0;
      element <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        TEST_IDLE: begin
          if (accept) begin
            state <= TEST_LEAD;
            step <= '0;
          end
        end

        TEST_LEAD: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            bist_enable <= 1'b1;
          end
          // first access: w0 at address 0
          if (step == 3'd2) begin
            state <= TEST_MARCH;
            bist_access <= 1'b1;
            bist_write <= 1'b1;
            bist_value <= 1'b0;
          end
        end

        // the last access wraps the position back to the first of the next test
        TEST_MARCH: begin
          second <= next_second;
          element <= next_element;
          bist_address <= next_address;
          bist_background <= next_background;
          bist_port_b <= next_port_b;
          bist_write <= next_write;
          bist_value <= next_value;
          if (last_access) begin
            state <= TEST_TAIL;
            bist_access <= 1'b0;
            step <= '0;
          end
        end

        default: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            bist_enable <= 1'b0;
          end
          if (step == 3'd4) begin
            state <= TEST_IDLE;
          end
        end
      endcase
    end
  end

  // the last read is in the return register at the fourth step of the tail
  assign finish = (state == TEST_TAIL) && (step == 3'd4);

  // position of each access on its way through collar, macro, read register, compare and return register
  logic [4:0] delay_read;
  logic [4:0][2:0] delay_element;
  logic [4:0] delay_background;
  logic [4:0][8:0] delay_address;
  logic [11:0] returned;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_read <= '0;
      delay_element <= '0;
      delay_background <= '0;
      delay_address <= '0;
      returned <= '0;
    end else begin
      delay_read <= {delay_read[3:0], bist_access && !bist_write};
      delay_element <= {delay_element[3:0], element};
      delay_background <= {delay_background[3:0], bist_background};
      delay_address <= {delay_address[3:0], bist_address};
      returned <= bist_fail;
    end
  end

  // results
  // A fail flop first rises with the compare of a read, so the returned flags are taken with a read alone. That
  // also passes over the flags of the previous test, which the collars clear as the test starts.
  logic [11:0] port_fail;
  logic fail_valid;
  logic [3:0] fail_port;
  logic [2:0] fail_element;
  logic fail_background;
  logic [8:0] fail_address;
  logic [3:0] lowest_port;

  always_comb begin
    lowest_port = '0;
    for (int i = 11; i >= 0; i--) begin
      if (returned[i]) begin
        lowest_port = 4'(i);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_fail <= '0;
      fail_valid <= 1'b0;
      fail_port <= '0;
      fail_element <= '0;
      fail_background <= 1'b0;
      fail_address <= '0;
    end else if (accept) begin
      port_fail <= '0;
      fail_valid <= 1'b0;
      fail_port <= '0;
      fail_element <= '0;
      fail_background <= 1'b0;
      fail_address <= '0;
    end else if (delay_read[4]) begin
      port_fail <= port_fail | returned;
      if (!fail_valid && (returned != '0)) begin
        fail_valid <= 1'b1;
        fail_port <= lowest_port;
        fail_element <= delay_element[4];
        fail_background <= delay_background[4];
        fail_address <= delay_address[4];
      end
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    if (control_word) begin
      access_rdata = {16'd0, bist_mask, 4'd0};
    end
    if (status_word) begin
      access_rdata = {16'd0, port_fail, |port_fail, refused, done, running};
    end
    if (fail_word) begin
      access_rdata = {fail_valid, 3'd0, fail_port, 5'd0, fail_element, 3'd0, fail_background, 3'd0, fail_address};
    end
  end

endmodule
