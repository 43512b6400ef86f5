// Credit registers of the eight queues at the north edge.
module rs_credit
  import rs_pkg::DEPTH, rs_pkg::QUEUES;
#(
  parameter int CREDIT_W = 6
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              startup,
  input  logic [QUEUES-1:0][CREDIT_W-1:0]   free_count,     // registered in the tiles
  input  logic [QUEUES-1:0][1:0]            tile_drop,      // registered in the tiles
  input  logic [QUEUES-1:0][2:0]            steer_drop,     // allocation cycle
  output logic [QUEUES-1:0][2:0]            steer_drop_q,   // in step with tile_drop
  output logic [QUEUES*CREDIT_W-1:0]        credit_count
);

  // CROSSBAR DROPS
  // The tiles give their counts one cycle after the allocation cycle, so the
  // crossbar's drops wait one cycle here to join them. The dispatch register
  // gives no slot while the reset stages run, so this needs no reset.
  always_ff @(posedge core_clk) begin
    steer_drop_q <= steer_drop;
  end

  // CREDIT REGISTERS
  // Start-up credits come once, while the rest of the top is still held in reset.
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (startup) begin
        credit_count[q*CREDIT_W +: CREDIT_W] <= CREDIT_W'(DEPTH);
      end else if (!rst_n) begin
        credit_count[q*CREDIT_W +: CREDIT_W] <= '0;
      end else begin
        credit_count[q*CREDIT_W +: CREDIT_W] <= free_count[q] + CREDIT_W'(tile_drop[q]) + CREDIT_W'(steer_drop_q[q]);
      end
    end
  end

endmodule
