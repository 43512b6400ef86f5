// Wakeup and cancel registers of the east edge and store-event registers of the west edge.
module rs_wake_ports
  import rs_pkg::QUEUES, rs_pkg::TAG_W, rs_pkg::EXT_LANES, rs_pkg::STQ_EVENTS, rs_pkg::SPTR_W;
#(
  parameter int RESOLVE = 4,
  parameter int RETIRE = 2
) (
  input  logic                                core_clk,
  input  logic                                scan_en,
  input  logic                                block_active,   // a tile is busy or a slot is in transit
  input  logic                                slot_any,       // a slot is in transit

  // PORTS
  input  logic [EXT_LANES-1:0]                wake_valid,
  input  logic [EXT_LANES*TAG_W-1:0]          wake_tag,
  input  logic [QUEUES-1:0]                   cancel_pipe,
  input  logic [RESOLVE-1:0]                  stq_resolve_valid,
  input  logic [RESOLVE*SPTR_W-1:0]           stq_resolve_ptr,
  input  logic [RETIRE-1:0]                   stq_retire_valid,
  input  logic [RETIRE*SPTR_W-1:0]            stq_retire_ptr,

  // REGISTERED EVENTS
  output logic [EXT_LANES-1:0]                wake_valid_q,
  output logic [QUEUES-1:0]                   cancel_q,
  output logic [STQ_EVENTS-1:0]               stq_valid_q,
  output logic [STQ_EVENTS-1:0][SPTR_W-1:0]   stq_ptr_q,

  // TO THE TILES
  output logic [EXT_LANES-1:0]                ext_valid,
  output logic [EXT_LANES*TAG_W-1:0]          ext_tag,
  output logic [STQ_EVENTS-1:0]               tile_stq_valid,
  output logic [STQ_EVENTS*SPTR_W-1:0]        tile_stq_ptr
);

  logic [STQ_EVENTS-1:0]          event_valid;
  logic [STQ_EVENTS*SPTR_W-1:0]   event_ptr;
  logic [EXT_LANES*TAG_W-1:0]     wake_tag_q;
  logic                           active_q;
  logic                           ext_enable;

  // VALIDS
  // Events 0 to 3 are address resolutions and 4 and 5 retirements.
  assign event_valid = {stq_retire_valid, stq_resolve_valid};
  assign event_ptr = {stq_retire_ptr, stq_resolve_ptr};

  always_ff @(posedge core_clk) begin
    wake_valid_q <= wake_valid;
    cancel_q <= cancel_pipe;
    stq_valid_q <= event_valid;
  end

  // WAKEUP TAGS
  for (genvar lane = 0; lane < EXT_LANES; lane++) begin : g_lane
    logic             tag_clk;
    logic [TAG_W-1:0] tag_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (wake_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= wake_tag[lane*TAG_W +: TAG_W];
    end

    assign wake_tag_q[lane*TAG_W +: TAG_W] = tag_q;
  end

  // STORE POINTERS
  for (genvar k = 0; k < STQ_EVENTS; k++) begin : g_event
    logic              ptr_clk;
    logic [SPTR_W-1:0] ptr_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (event_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (ptr_clk)
    );

    always_ff @(posedge ptr_clk) begin
      ptr_q <= event_ptr[k*SPTR_W +: SPTR_W];
    end

    assign stq_ptr_q[k] = ptr_q;
  end

  // ISOLATION
  // With no entry and no slot in transit nothing can use these, so the
  // tiles see zeros and their comparators stay still. An entry valid in
  // this cycle was valid or in transit in the last one, so a registered
  // copy of block_active covers the entries, and keeps the late busy
  // outputs of the tiles off these paths. Slots in transit of this cycle
  // still need the wakeup lanes.
  always_ff @(posedge core_clk) begin
    active_q <= block_active;
  end

  assign ext_enable = active_q | slot_any;
  assign ext_valid = wake_valid_q & {EXT_LANES{ext_enable}};
  assign ext_tag = wake_tag_q & {(EXT_LANES*TAG_W){ext_enable}};
  assign tile_stq_valid = stq_valid_q & {STQ_EVENTS{active_q}};
  assign tile_stq_ptr = stq_ptr_q & {(STQ_EVENTS*SPTR_W){active_q}};

endmodule
