module magsgn_decoder
  import htj2k_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_last,
  input  logic         record_row_last,
  input  logic         record_qrow,
  input  logic [4:0]   record_pair,
  input  logic [3:0]   record_rho_first,
  input  logic [3:0]   record_rho_second,
  input  logic [4:0]   record_u_first,
  input  logic [4:0]   record_u_second,
  input  logic         record_error,
  input  logic [4:0]   record_limit,
  input  logic         stream_ready,
  input  logic [63:0]  window,
  input  logic [6:0]   count,
  input  logic         overrun,
  output logic [6:0]   consume,
  input  block_desc_t  block_desc,
  output logic         block_end,
  output logic         block_error,
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_qrow,
  output logic [5:0]   cw_pair,
  output logic [127:0] cw_data,
  output logic         cw_last,
  output block_desc_t  cw_desc,
  output logic         busy
);

  // exponent bounds of quad row 1, one entry per quad of quad row 0
  logic [3:0] kappa_store [64];

  // pair register
  logic pair_valid;
  logic pair_last;
  logic pair_row_last;
  logic pair_qrow;
  logic [4:0] pair_index;
  logic pair_error;
  logic [3:0] quad_rho [2];
  logic [4:0] quad_bound [2];
  logic [5:0] quad_double [2];
  logic [5:0] quad_triple [2];
  logic [6:0] quad_need [2];
  logic [15:0] quad_mask [2];

  // output register and the first quad's results
  logic half;
  logic [15:0] first_values [4];
  logic [4:0] first_exponent_1;
  logic [4:0] first_exponent_3;
  logic first_error;
  logic zeroing;

  // exponent bound update after a pair of quad row 0
  logic update_pending;
  logic [4:0] update_pair;
  logic update_row_last;
  logic [4:0] update_exponent [4];
  logic [4:0] previous_exponent_3;
  logic [4:0] pending_exponent;

  // preparation of a record
  logic [3:0] record_rho [2];
  logic [4:0] record_u [2];
  logic [3:0] kappa [2];
  logic [5:0] bound [2];
  logic [2:0] significant [2];
  logic [1:0] bad;
  logic prepared_error;
  logic pair_done;
  logic row0_busy;
  logic load;

  assign record_rho[0] = record_rho_first;
  assign record_rho[1] = record_rho_second;
  assign record_u[0] = record_u_first;
  assign record_u[1] = record_u_second;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      significant[q] = 3'(record_rho[q][0]) + 3'(record_rho[q][1]) + 3'(record_rho[q][2]) + 3'(record_rho[q][3]);
      if (record_qrow && significant[q] >= 3'd2) begin
        kappa[q] = kappa_store[{record_pair, 1'(q)}];
      end else begin
        kappa[q] = 4'd1;
      end
      bound[q] = {2'b00, kappa[q]} + {1'b0, record_u[q]};
      bad[q] = (record_rho[q] != 4'd0) & (bound[q] > {1'b0, record_limit});
    end
  end

  assign prepared_error = record_error | (bad != 2'b00);

  // quad row 1 reads bounds that the last pairs of quad row 0 may still be writing
  assign row0_busy = (pair_valid & ~pair_qrow) | update_pending;
  assign record_ready = (~pair_valid | pair_done) & ~(record_qrow & row0_busy);
  assign load = record_valid & record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (load) begin
      pair_valid <= 1'b1;
    end else if (pair_done) begin
      pair_valid <= 1'b0;
    end
  end

  logic go;

  // quad B moves into the quad A fields once quad A is done, so the extraction never selects between them
  always_ff @(posedge clk) begin
    if (go && !half) begin
      quad_rho[0] <= quad_rho[1];
      quad_bound[0] <= quad_bound[1];
      quad_double[0] <= quad_double[1];
      quad_triple[0] <= quad_triple[1];
      quad_need[0] <= quad_need[1];
      quad_mask[0] <= quad_mask[1];
    end
    if (load) begin
      pair_last <= record_last;
      pair_row_last <= record_row_last;
      pair_qrow <= record_qrow;
      pair_index <= record_pair;
      pair_error <= prepared_error;
      for (int q = 0; q < 2; q++) begin
        quad_rho[q] <= record_rho[q];
        quad_bound[q] <= bound[q][4:0];
        quad_double[q] <= {bound[q][4:0], 1'b0};
        quad_triple[q] <= {bound[q][4:0], 1'b0} + {1'b0, bound[q][4:0]};
        if (prepared_error) begin
          quad_need[q] <= 7'd0;
        end else begin
          case (significant[q])
            3'd1: quad_need[q] <= {2'b00, bound[q][4:0]};
            3'd2: quad_need[q] <= {1'b0, bound[q][4:0], 1'b0};
            3'd3: quad_need[q] <= {1'b0, bound[q][4:0], 1'b0} + {2'b00, bound[q][4:0]};
            3'd4: quad_need[q] <= {bound[q][4:0], 2'b00};
            default: quad_need[q] <= 7'd0;
          endcase
        end
        for (int b = 0; b < 16; b++) begin
          quad_mask[q][b] <= 5'(b) < bound[q][4:0];
        end
      end
    end
  end

  // one quad per cycle: samples of a quad share the bound, so sample n starts at bound * rank
  logic [3:0] rho;
  logic [4:0] shift_single;
  logic [5:0] shift_double;
  logic [5:0] shift_triple;
  logic [6:0] need;
  logic [15:0] mask;
  logic [15:0] field [4];
  logic [15:0] value [4];
  logic [14:0] magnitude [4];
  logic [15:0] coefficient [4];
  logic [4:0] exponent [4];
  logic quad_overflow;
  logic quad_error;
  logic out_free;

  assign rho = quad_rho[0];
  assign shift_single = quad_bound[0];
  assign shift_double = quad_double[0];
  assign shift_triple = quad_triple[0];
  assign need = quad_need[0];
  assign mask = quad_mask[0];

  assign field[0] = window[15:0];
  assign field[1] = 16'(window >> shift_single);
  assign field[2] = 16'(window >> shift_double);
  assign field[3] = 16'(window >> shift_triple);

  // quad B waits for an empty output register, so the writer's ready never reaches the stream shifter
  assign out_free = ~cw_valid;
  assign go = pair_valid & stream_ready & (count >= need) & (~half | out_free);
  assign consume = go ? need : 7'd0;
  assign pair_done = go & half;
  assign busy = pair_valid | update_pending;

  logic [1:0] rank [4];

  assign rank[0] = 2'd0;
  assign rank[1] = 2'(rho[0]);
  assign rank[2] = 2'(rho[0]) + 2'(rho[1]);
  assign rank[3] = 2'(rho[0]) + 2'(rho[1]) + 2'(rho[2]);

  always_comb begin
    quad_overflow = 1'b0;
    for (int n = 0; n < 4; n++) begin
      value[n] = rho[n] ? field[rank[n]] & mask : 16'd0;
      magnitude[n] = value[n][15:1] + 15'd1;
      coefficient[n] = rho[n] ? {value[n][0], magnitude[n]} : 16'd0;
      quad_overflow = quad_overflow | (rho[n] & (value[n][15:1] == 15'h7FFF));
      exponent[n] = 5'd0;
      if (rho[n]) begin
        exponent[n] = 5'd1;
        for (int b = 1; b < 16; b++) begin
          if (value[n][b]) begin
            exponent[n] = 5'(b + 1);
          end
        end
      end
    end
  end

  assign quad_error = quad_overflow | overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (go) begin
      half <= ~half;
    end
  end

  always_ff @(posedge clk) begin
    if (go && !half) begin
      for (int n = 0; n < 4; n++) begin
        first_values[n] <= coefficient[n];
      end
      first_exponent_1 <= exponent[1];
      first_exponent_3 <= exponent[3];
      first_error <= quad_error;
    end
  end

  // output register; pairs from the first bad one to the block end are zero
  logic out_error;
  logic out_zero;

  assign out_error = pair_error | first_error | quad_error;
  assign out_zero = zeroing | out_error;
  assign block_end = pair_done & pair_last;
  assign block_error = out_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      zeroing <= 1'b0;
    end else begin
      if (pair_done) begin
        cw_valid <= 1'b1;
        zeroing <= out_zero & ~pair_last;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      cw_qrow <= pair_qrow;
      cw_pair <= {1'b0, pair_index};
      cw_last <= pair_last;
      cw_desc <= block_desc;
      if (out_zero) begin
        cw_data <= 128'd0;
      end else begin
        cw_data <= {coefficient[3], coefficient[1], first_values[3], first_values[1],
                    coefficient[2], coefficient[0], first_values[2], first_values[0]};
      end
    end
  end

  // bounds of quad row 1: kappa = max(1, largest exponent of the four samples above - 1)
  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [3:0] bound_of(input logic [4:0] largest);
    return (largest > 5'd2) ? 4'(largest - 5'd1) : 4'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= pair_done & ~pair_qrow;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done && !pair_qrow) begin
      update_pair <= pair_index;
      update_row_last <= pair_row_last;
      update_exponent[0] <= first_exponent_1;
      update_exponent[1] <= first_exponent_3;
      update_exponent[2] <= exponent[1];
      update_exponent[3] <= exponent[3];
    end
  end

  logic [4:0] left_exponent;
  logic [4:0] own_largest;
  logic [4:0] right_partial;

  assign left_exponent = (update_pair == 5'd0) ? 5'd0 : previous_exponent_3;
  assign own_largest = larger(larger(left_exponent, update_exponent[0]), larger(update_exponent[1], update_exponent[2]));
  assign right_partial = larger(update_exponent[1], larger(update_exponent[2], update_exponent[3]));

  always_ff @(posedge clk) begin
    if (update_pending) begin
      previous_exponent_3 <= update_exponent[3];
      pending_exponent <= right_partial;
      for (int e = 0; e < 64; e++) begin
        if (update_pair != 5'd0 && 6'(e) == {update_pair - 5'd1, 1'b1}) begin
          kappa_store[e] <= bound_of(larger(pending_exponent, update_exponent[0]));
        end
        if (6'(e) == {update_pair, 1'b0}) begin
          kappa_store[e] <= bound_of(own_largest);
        end
        if (update_row_last && 6'(e) == {update_pair, 1'b1}) begin
          kappa_store[e] <= bound_of(right_partial);
        end
      end
    end
  end

endmodule
