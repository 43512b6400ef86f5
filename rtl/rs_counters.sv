// Event counts of the sixteen performance counters.
module rs_counters
  import rs_pkg::SLOTS, rs_pkg::QUEUES, rs_pkg::EXT_LANES, rs_pkg::STQ_EVENTS;
#(
  parameter int COUNTERS = 16,
  parameter int WIDTH = 48
) (
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [COUNTERS-1:0]                count_enable,
  input  logic [COUNTERS-1:0]                count_clear,

  // EVENTS
  input  logic [QUEUES-1:0]                  issue_valid,
  input  logic [SLOTS-1:0]                   slot_valid,
  input  logic                               flush_valid,
  input  logic [QUEUES-1:0]                  cancel_q,
  input  logic [EXT_LANES-1:0]               wake_valid_q,
  input  logic [STQ_EVENTS-1:0]              stq_valid_q,
  input  logic [QUEUES-1:0]                  grant_valid,
  input  logic [QUEUES-1:0][2:0]             steer_drop_q,   // drops of the last cycle
  input  logic [QUEUES-1:0][1:0]             tile_drop,      // drops of the last cycle

  output logic [COUNTERS-1:0][WIDTH-1:0]     count
);

  localparam int EVENT_W = 4;
  localparam int DROPS = 14;

  logic [COUNTERS-1:0][EVENT_W-1:0] events;
  logic [COUNTERS-1:0]              enable;
  logic                             drops_on_q;     // counter 14 enabled and not cleared in the cycle of the drops

  // DROP ENABLE
  // The drops reach the top from registers, one cycle after the allocation
  // cycle, so counter 14 adds them without an event stage of its own. Its
  // enable and clear of the allocation cycle are registered to meet them,
  // which keeps the count exact and the delay that of the other counters.
  always_ff @(posedge core_clk) begin
    drops_on_q <= count_enable[DROPS] & ~count_clear[DROPS];
  end

  always_comb begin
    enable = count_enable;
    enable[DROPS] = drops_on_q;
  end

  // EVENTS OF EACH CYCLE
  always_comb begin
    for (int n = 0; n < QUEUES; n++) begin
      events[n] = EVENT_W'(issue_valid[n]);
    end
    events[8] = '0;
    for (int i = 0; i < SLOTS; i++) begin
      events[8] = events[8] + EVENT_W'(slot_valid[i]);
    end
    events[9] = EVENT_W'(flush_valid);
    events[10] = '0;
    events[13] = '0;
    events[DROPS] = '0;
    for (int q = 0; q < QUEUES; q++) begin
      events[10] = events[10] + EVENT_W'(cancel_q[q]);
      events[13] = events[13] + EVENT_W'(grant_valid[q]);
      events[DROPS] = events[DROPS] + EVENT_W'(steer_drop_q[q]) + EVENT_W'(tile_drop[q]);
    end
    events[11] = '0;
    for (int lane = 0; lane < EXT_LANES; lane++) begin
      events[11] = events[11] + EVENT_W'(wake_valid_q[lane]);
    end
    events[12] = '0;
    for (int k = 0; k < STQ_EVENTS; k++) begin
      events[12] = events[12] + EVENT_W'(stq_valid_q[k]);
    end
    events[15] = EVENT_W'(1);
  end

  // COUNTERS
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    rs_counter #(
      .WIDTH   (WIDTH),
      .EVENT_W (EVENT_W),
      .STAGED  (n != DROPS)
    ) u_counter (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (enable[n]),
      .clear    (count_clear[n]),
      .events   (events[n]),
      .value    (count[n])
    );
  end

endmodule
