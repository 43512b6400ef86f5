// Steering crossbar from the dispatch slots to the allocation ports of the tiles.
module rs_steer
  import rs_pkg::SLOTS, rs_pkg::QUEUES;
#(
  parameter int QUEUE_W = 3,
  parameter int SOURCE_W = 18,
  parameter int WIDTH = 69
) (
  input  logic                             take,            // reset stages allow the slots

  // SOURCE FIELDS AND VALIDS
  input  logic [SLOTS-1:0]                 steer_present,
  input  logic [SLOTS-1:0][QUEUE_W-1:0]    steer_queue,
  input  logic [SLOTS-1:0][SOURCE_W-1:0]   slot_sources,

  // OTHER FIELDS
  input  logic [SLOTS-1:0]                 slot_present,
  input  logic [SLOTS-1:0][QUEUE_W-1:0]    slot_queue,
  input  logic [SLOTS-1:0][WIDTH-1:0]      slot_payload,

  output logic [QUEUES-1:0]                port0_valid,
  output logic [QUEUES-1:0][SOURCE_W-1:0]  port0_sources,
  output logic [QUEUES-1:0][WIDTH-1:0]     port0_payload,
  output logic [QUEUES-1:0]                port1_valid,
  output logic [QUEUES-1:0][SOURCE_W-1:0]  port1_sources,
  output logic [QUEUES-1:0][WIDTH-1:0]     port1_payload,
  output logic [QUEUES-1:0][2:0]           drop_count       // third and later slots to the queue
);

  logic [QUEUES-1:0]      first_seen;
  logic [QUEUES-1:0]      second_seen;
  logic [QUEUES-1:0][2:0] dropped;
  logic                   source_match;
  logic                   source_first;
  logic                   source_second;
  logic                   source_dropped;
  logic                   source_seen_one;
  logic                   source_seen_two;
  logic                   payload_match;
  logic                   payload_first;
  logic                   payload_second;
  logic                   payload_seen_one;
  logic                   payload_seen_two;

  // FIRST TWO SLOTS OF EACH QUEUE
  // The source fields, which the tiles compare with the wakeups in this
  // cycle, get selects of their own from a copy of the valid and queue
  // flops, so that each select drives 18 bits and not 69. These selects
  // also give the valids and drops. All selects follow the slots as
  // captured, and the reset stages qualify only the valids and drops at
  // the end, which keeps take and its fan-out off the selects.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      source_seen_one = 1'b0;
      source_seen_two = 1'b0;
      port0_sources[q] = '0;
      port1_sources[q] = '0;
      dropped[q] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        source_match = steer_present[i] & (steer_queue[i] == QUEUE_W'(q));
        source_first = source_match & ~source_seen_one;
        source_second = source_match & source_seen_one & ~source_seen_two;
        port0_sources[q] = port0_sources[q] | ({SOURCE_W{source_first}} & slot_sources[i]);
        port1_sources[q] = port1_sources[q] | ({SOURCE_W{source_second}} & slot_sources[i]);
        source_dropped = source_match & source_seen_two;
        dropped[q] = dropped[q] + 3'(source_dropped);
        source_seen_two = source_seen_two | (source_match & source_seen_one);
        source_seen_one = source_seen_one | source_match;
      end
      first_seen[q] = source_seen_one;
      second_seen[q] = source_seen_two;
    end
  end

  // VALIDS AND DROPS
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      port0_valid[q] = first_seen[q] & take;
      port1_valid[q] = second_seen[q] & take;
      drop_count[q] = dropped[q] & {3{take}};
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      payload_seen_one = 1'b0;
      payload_seen_two = 1'b0;
      port0_payload[q] = '0;
      port1_payload[q] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        payload_match = slot_present[i] & (slot_queue[i] == QUEUE_W'(q));
        payload_first = payload_match & ~payload_seen_one;
        payload_second = payload_match & payload_seen_one & ~payload_seen_two;
        port0_payload[q] = port0_payload[q] | ({WIDTH{payload_first}} & slot_payload[i]);
        port1_payload[q] = port1_payload[q] | ({WIDTH{payload_second}} & slot_payload[i]);
        payload_seen_two = payload_seen_two | (payload_match & payload_seen_one);
        payload_seen_one = payload_seen_one | payload_match;
      end
    end
  end

endmodule
