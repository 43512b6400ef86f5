// Age matrix and oldest-first select of the queue.
module rs_tile_select #(
  parameter int DEPTH = rs_pkg::DEPTH
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] write,
  input  logic [DEPTH-1:0] eligible,
  output logic [DEPTH-1:0] grant
);

  logic [DEPTH-1:0][DEPTH-1:0] older;   // older[i][j]: entry j is older than entry i

  // AGE MATRIX
  // One flop per pair. A written entry is younger than every other entry,
  // and of two entries written together the lower index came on port 0.
  for (genvar a = 0; a < DEPTH; a++) begin : g_row
    assign older[a][a] = 1'b0;
    for (genvar b = a + 1; b < DEPTH; b++) begin : g_pair
      logic a_older;
      always_ff @(posedge clk) begin
        if (write[a] | write[b]) begin
          a_older <= write[b];
        end
      end
      assign older[b][a] = a_older;
      assign older[a][b] = ~a_older;
    end
  end

  // SELECT
  for (genvar i = 0; i < DEPTH; i++) begin : g_grant
    assign grant[i] = eligible[i] & ~|(eligible & older[i]);
  end

endmodule
