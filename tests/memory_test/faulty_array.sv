module faulty_array #(
  parameter int WIDTH = 64
) (
  input  logic             a_clk,
  input  logic             a_enable,
  input  logic             a_write,
  input  logic             a_read,
  input  logic [8:0]       a_address,
  input  logic [WIDTH-1:0] a_data,
  input  logic [WIDTH-1:0] a_mask,
  output logic [WIDTH-1:0] a_out,
  input  logic             b_clk,
  input  logic             b_enable,
  input  logic             b_write,
  input  logic             b_read,
  input  logic [8:0]       b_address,
  input  logic [WIDTH-1:0] b_data,
  input  logic [WIDTH-1:0] b_mask,
  output logic [WIDTH-1:0] b_out
);

  // fault kinds, triggers and effects in the order of the reference model's codes
  typedef enum int {
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    ALIAS,
    COUPLING,
    NONE
  } fault_t;

  typedef enum int {
    RISE,
    FALL,
    ANY_WRITE
  } trigger_t;

  typedef enum int {
    CLEAR,
    SET,
    INVERT
  } effect_t;

  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0] memory [512];
  /* verilator lint_on MULTIDRIVEN */

  fault_t kind = NONE;
  trigger_t trigger = RISE;
  effect_t effect = INVERT;
  int fault_address = 0;
  int fault_bit = 0;
  int other_address = 0;
  bit on_port_a = 1'b0;
  bit on_port_b = 1'b0;
  logic start_value = 1'b0;

  function automatic int code(input string text, input string names [$]);
    foreach (names[i]) begin
      if (text == names[i] || text == $sformatf("%0d", i)) return i;
    end
    $fatal(1, "faulty_array: '%s' is none of %p", text, names);
    return 0;
  endfunction

  // fault selection
  initial begin
    string text;
    int port;
    int both;
    int start;
    port = 0;
    both = 0;
    start = 0;
    if ($value$plusargs("fault=%s", text)) begin
      kind = fault_t'(code(text, '{"stuck0", "stuck1", "no-rise", "no-fall", "alias", "coupling"}));
    end
    if ($value$plusargs("trigger=%s", text)) trigger = trigger_t'(code(text, '{"rise", "fall", "write"}));
    if ($value$plusargs("effect=%s", text)) effect = effect_t'(code(text, '{"0", "1", "invert"}));
    void'($value$plusargs("address=%h", fault_address));
    void'($value$plusargs("bit=%h", fault_bit));
    void'($value$plusargs("other=%h", other_address));
    void'($value$plusargs("port=%h", port));
    void'($value$plusargs("both=%h", both));
    void'($value$plusargs("start=%h", start));
    start_value = start != 0;

    // ports 9 and 11 are the B ports of the segment macros, every other port is an A port
    on_port_b = both != 0 || port == 9 || port == 11;
    on_port_a = both != 0 || !on_port_b;

    if (fault_address < 0 || fault_address > 511 || other_address < 0 || other_address > 511
        || fault_bit < 0 || fault_bit >= WIDTH) begin
      $fatal(1, "faulty_array: fault outside the array (address %0d, other %0d, bit %0d)", fault_address,
        other_address, fault_bit);
    end
    if ((kind == ALIAS || kind == COUPLING) && other_address == fault_address) begin
      $fatal(1, "faulty_array: fault needs a second word besides %0d", fault_address);
    end

    // every bit holds the start value before the first write
    for (int i = 0; i < 512; i++) memory[i] = {WIDTH{start_value}};
  end

  function automatic bit active(input bit port_b);
    return kind != NONE && (port_b ? on_port_b : on_port_a);
  endfunction

  // an aliased address selects the other word
  function automatic int word_of(input bit port_b, input logic [8:0] address);
    if (kind == ALIAS && active(port_b) && int'(address) == fault_address) return other_address;
    return int'(address);
  endfunction

  // a write stores through the fault, then a change of the aggressor bit disturbs the victim
  task automatic write_word(input bit port_b, input logic [8:0] address, input logic [WIDTH-1:0] data,
                            input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old_value;
    logic [WIDTH-1:0] new_value;
    logic victim;
    bit triggered;
    int word;
    word = word_of(port_b, address);
    old_value = memory[word];
    new_value = (old_value & ~mask) | (data & mask);
    if (active(port_b) && word == fault_address) begin
      case (kind)
        STUCK_0: new_value[fault_bit] = 1'b0;
        STUCK_1: new_value[fault_bit] = 1'b1;
        NO_RISE: if (old_value[fault_bit] == 1'b0) new_value[fault_bit] = 1'b0;
        NO_FALL: if (old_value[fault_bit] == 1'b1) new_value[fault_bit] = 1'b1;
        default: ;
      endcase
    end
    memory[word] <= new_value;

    if (kind == COUPLING && active(port_b) && word == fault_address) begin
      case (trigger)
        RISE: triggered = old_value[fault_bit] == 1'b0 && new_value[fault_bit] == 1'b1;
        FALL: triggered = old_value[fault_bit] == 1'b1 && new_value[fault_bit] == 1'b0;
        default: triggered = 1'b1;
      endcase
      victim = memory[other_address][fault_bit];
      case (effect)
        CLEAR: victim = 1'b0;
        SET: victim = 1'b1;
        default: victim = ~victim;
      endcase
      if (triggered) memory[other_address][fault_bit] <= victim;
    end
  endtask

  // port a
  always @(posedge a_clk) begin
    if (a_enable && a_write) begin
      if (a_read) a_out <= memory[word_of(1'b0, a_address)] & ~a_mask | a_data & a_mask;
      write_word(1'b0, a_address, a_data, a_mask);
    end else if (a_enable && a_read) begin
      a_out <= memory[word_of(1'b0, a_address)];
    end
  end

  // port b
  always @(posedge b_clk) begin
    if (b_enable && b_write) begin
      if (b_read) b_out <= memory[word_of(1'b1, b_address)] & ~b_mask | b_data & b_mask;
      write_word(1'b1, b_address, b_data, b_mask);
    end else if (b_enable && b_read) begin
      b_out <= memory[word_of(1'b1, b_address)];
    end
  end

endmodule
