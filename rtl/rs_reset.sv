// Core reset pipeline of the top and the start-up pulse for the credits.
module rs_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic tile_rst_n,      // second stage, registered once more in each tile
  output logic gate_open,       // holds the root gate open until the tiles leave reset
  output logic startup,         // one cycle, loads the start-up credits
  output logic top_rst_n,       // top registers, released with the start-up credits
  output logic take             // dispatch register contents may be used
);

  logic reset_q1;
  logic reset_q2;
  logic reset_q3;
  logic reset_q4;
  logic settled_q;              // port high in the second to fourth cycle back
  logic running_q;              // port high in the second to fifth cycle back

  // STAGES
  // The port is synchronous to core_clk, so these are plain scan flops.
  always_ff @(posedge core_clk) begin
    reset_q1 <= core_rst_n;
    reset_q2 <= reset_q1;
    reset_q3 <= reset_q2;
    reset_q4 <= reset_q3;
    settled_q <= reset_q1 & reset_q2 & reset_q3;
    running_q <= reset_q1 & reset_q2 & reset_q3 & reset_q4;
  end

  assign tile_rst_n = reset_q2;
  assign gate_open = ~(reset_q1 & reset_q2 & reset_q3);

  // RELEASE
  // Every stage takes part, so that a reset of one or two cycles holds the
  // top, the credits and the slots as long as a long one does. The start-up
  // credits are loaded at the end of the fourth cycle with the port high.
  assign startup = reset_q1 & reset_q2 & reset_q3 & ~reset_q4;
  assign top_rst_n = reset_q1 & settled_q;

  // A slot sampled in cycle d sits in the dispatch register in d+1 and is
  // taken only if the port was high from d-4 to d.
  assign take = reset_q1 & running_q;

endmodule
