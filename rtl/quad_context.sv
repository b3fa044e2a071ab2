module quad_context (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  input  logic [1:0] phase,
  input  logic       quad_row,
  input  logic [4:0] pair,
  input  logic       last_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] rho,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] context_code
);

  // bottom-row significance of quad row 0, one entry per pair: {s3 B, s1 B, s3 A, s1 A}
  logic [3:0] above [32];
  logic left;
  logic above_left;
  logic [1:0] first_bottom;

  logic above_here;
  logic above_diagonal;

  always_comb begin
    above_here = 1'b0;
    above_diagonal = 1'b0;
    if (quad_row) begin
      if (phase == 2'd0) begin
        above_here = above[0][0] | above[0][1];
        above_diagonal = above_left | above[0][2];
      end else begin
        above_here = above[0][2] | above[0][3];
        above_diagonal = above[0][1] | (above[1][0] & ~last_pair);
      end
    end
  end

  assign context_code = {above_diagonal, above_here, left};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 1'b0;
      above_left <= 1'b0;
      first_bottom <= 2'd0;
    end else if (clear) begin
      left <= 1'b0;
      above_left <= 1'b0;
      first_bottom <= 2'd0;
    end else if (advance) begin
      if (phase != 2'd2) begin
        left <= rho[2] | rho[3];
      end
      if (phase == 2'd0) begin
        first_bottom <= {rho[3], rho[1]};
      end
      if (phase == 2'd2) begin
        if (last_pair) begin
          left <= 1'b0;
          above_left <= 1'b0;
        end else begin
          above_left <= above[0][3];
        end
      end
    end
  end

  // written in quad row 0, shifted towards entry 0 once per pair in quad row 1
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (advance && phase == 2'd1 && !quad_row && pair == 5'(e)) begin
        above[e] <= {rho[3], rho[1], first_bottom};
      end else if (advance && phase == 2'd2 && quad_row) begin
        if (e < 31) begin
          above[e] <= above[e+1];
        end
      end
    end
  end

endmodule
