// One 48-bit performance counter with its enable and clear.
module rs_counter #(
  parameter int WIDTH = 48,
  parameter int EVENT_W = 4,
  parameter bit STAGED = 1'b1             // 0: events and enable already come from registers
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               clear,
  input  logic [EVENT_W-1:0] events,
  output logic [WIDTH-1:0]   value
);

  logic [EVENT_W-1:0] events_q;
  logic               count_clk;

  // EVENT REGISTER
  // Events are added one cycle late. A clear drops the events of its own
  // cycle here and those of the cycle before at the counter, which is what
  // an adder without this stage would give.
  if (STAGED) begin : g_stage
    always_ff @(posedge core_clk) begin
      if (!rst_n || clear || !enable) begin
        events_q <= '0;
      end else begin
        events_q <= events;
      end
    end
  end else begin : g_direct
    assign events_q = enable ? events : '0;
  end

  // COUNTER
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (~rst_n | clear | (|events_q)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else begin
      value <= value + WIDTH'(events_q);
    end
  end

endmodule
