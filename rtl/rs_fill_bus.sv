// Two flop stages of the L2 fill bus on its way across the spine.
module rs_fill_bus
  import rs_pkg::FILL_W;
#(
  parameter int GROUPS = 8
) (
  input  logic              core_clk,
  input  logic              scan_en,
  input  logic              fill_in_valid,
  input  logic [FILL_W-1:0] fill_in_data,
  output logic              fill_out_valid,
  output logic [FILL_W-1:0] fill_out_data
);

  localparam int GROUP_W = FILL_W / GROUPS;

  logic              west_valid;
  logic [FILL_W-1:0] west_data;

  // VALID
  // Neither stage has a reset, so the bus runs the same in and out of a core reset.
  always_ff @(posedge core_clk) begin
    west_valid <= fill_in_valid;
    fill_out_valid <= west_valid;
  end

  // DATA
  // One gate for every 69 flops keeps the load on each gate small.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic               west_clk;
    logic               east_clk;
    logic [GROUP_W-1:0] west_q;
    logic [GROUP_W-1:0] east_q;

    clock_gate u_west_gate (
      .clk         (core_clk),
      .enable      (fill_in_valid),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    clock_gate u_east_gate (
      .clk         (core_clk),
      .enable      (west_valid),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_q <= fill_in_data[g*GROUP_W +: GROUP_W];
    end

    always_ff @(posedge east_clk) begin
      east_q <= west_data[g*GROUP_W +: GROUP_W];
    end

    assign west_data[g*GROUP_W +: GROUP_W] = west_q;
    assign fill_out_data[g*GROUP_W +: GROUP_W] = east_q;
  end

endmodule
