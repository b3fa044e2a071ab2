module mel_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [5:0] window,
  input  logic [5:0] count,
  input  logic       overrun,
  output logic [2:0] consume,
  input  logic       take,
  output logic       symbol_valid,
  output logic       symbol,
  output logic       symbol_overrun
);

  logic [3:0] state;
  logic current_valid;
  logic [5:0] current_zeros;
  logic current_one;
  logic current_overrun;
  logic next_valid;
  logic [5:0] next_zeros;
  logic next_one;
  logic next_overrun;

  // exponent of the run length
  logic [2:0] exponent;

  always_comb begin
    case (state)
      4'd0, 4'd1, 4'd2: exponent = 3'd0;
      4'd3, 4'd4, 4'd5: exponent = 3'd1;
      4'd6, 4'd7, 4'd8: exponent = 3'd2;
      4'd9, 4'd10: exponent = 3'd3;
      4'd11: exponent = 3'd4;
      default: exponent = 3'd5;
    endcase
  end

  // one event: a 1 is a full run of 2^exponent zeros, a 0 is a shorter run ended by a one
  logic [5:0] run;
  logic [5:0] event_zeros;
  logic event_one;
  logic [2:0] event_length;
  logic [3:0] event_state;

  always_comb begin
    run = 6'd0;
    for (int i = 1; i <= 5; i++) begin
      if (3'(i) <= exponent) begin
        run = {run[4:0], window[i]};
      end
    end
  end

  always_comb begin
    if (window[0]) begin
      event_zeros = 6'd1 << exponent;
      event_one = 1'b0;
      event_length = 3'd1;
      event_state = (state == 4'd12) ? state : state + 4'd1;
    end else begin
      event_zeros = run;
      event_one = 1'b1;
      event_length = exponent + 3'd1;
      event_state = (state == 4'd0) ? state : state - 4'd1;
    end
  end

  // two event registers, so that a symbol is ready in every cycle
  logic last_symbol;
  logic finishing;
  logic current_free;
  logic decode;

  assign last_symbol = (current_zeros == 6'd0) | ((current_zeros == 6'd1) & ~current_one);
  assign finishing = take & current_valid & last_symbol;
  assign current_free = ~current_valid | finishing;
  assign decode = (count >= 6'd6) & ~(next_valid & ~current_free);
  assign consume = decode ? event_length : 3'd0;

  assign symbol_valid = current_valid;
  assign symbol = current_zeros == 6'd0;
  assign symbol_overrun = current_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
      current_valid <= 1'b0;
      current_zeros <= 6'd0;
      current_one <= 1'b0;
      current_overrun <= 1'b0;
      next_valid <= 1'b0;
      next_zeros <= 6'd0;
      next_one <= 1'b0;
      next_overrun <= 1'b0;
    end else if (clear) begin
      state <= 4'd0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (decode) begin
        state <= event_state;
      end

      if (current_free) begin
        if (next_valid) begin
          current_valid <= 1'b1;
          current_zeros <= next_zeros;
          current_one <= next_one;
          current_overrun <= next_overrun;
        end else begin
          current_valid <= decode;
          current_zeros <= event_zeros;
          current_one <= event_one;
          current_overrun <= overrun;
        end
      end else if (take) begin
        current_zeros <= current_zeros - 6'd1;
      end

      if (next_valid && current_free) begin
        next_valid <= decode;
        next_zeros <= event_zeros;
        next_one <= event_one;
        next_overrun <= overrun;
      end else if (!next_valid && !current_free) begin
        next_valid <= decode;
        next_zeros <= event_zeros;
        next_one <= event_one;
        next_overrun <= overrun;
      end
    end
  end

endmodule
