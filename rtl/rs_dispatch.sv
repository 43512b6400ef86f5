// Dispatch register with the flush, and age-tag allocation.
module rs_dispatch
  import rs_pkg::SLOTS, rs_pkg::UOP_W, rs_pkg::TAG_W, rs_pkg::AGE_W, rs_pkg::SPTR_W;
#(
  parameter int QUEUE_W = 3
) (
  input  logic                             core_clk,
  input  logic                             scan_en,
  input  logic                             take,          // reset stages allow the slots

  // DISPATCH PORTS
  input  logic [SLOTS-1:0]                 disp_valid,
  input  logic [SLOTS*QUEUE_W-1:0]         disp_queue,
  input  logic [SLOTS*UOP_W-1:0]           disp_uop,
  input  logic [SLOTS-1:0]                 disp_load,
  input  logic [SLOTS-1:0]                 disp_store,
  input  logic [SLOTS-1:0]                 disp_dest_valid,
  input  logic [SLOTS*TAG_W-1:0]           disp_dest_tag,
  input  logic [SLOTS*TAG_W-1:0]           disp_src1_tag,
  input  logic [SLOTS-1:0]                 disp_src1_ready,
  input  logic [SLOTS*TAG_W-1:0]           disp_src2_tag,
  input  logic [SLOTS-1:0]                 disp_src2_ready,
  input  logic [SLOTS-1:0]                 disp_barrier,
  input  logic [SLOTS*SPTR_W-1:0]          disp_sptr,
  input  logic                             disp_flush,
  input  logic [AGE_W-1:0]                 disp_flush_age,

  // REGISTERED SLOTS
  output logic [SLOTS-1:0]                 slot_present,  // as captured, for paths that take qualifies later
  output logic                             slot_any,      // some slot_present bit is set
  output logic [SLOTS-1:0]                 slot_valid,
  output logic [SLOTS-1:0][QUEUE_W-1:0]    slot_queue,
  output logic [SLOTS-1:0]                 steer_present, // copies that steer the source fields and valids
  output logic [SLOTS-1:0][QUEUE_W-1:0]    steer_queue,
  output logic [SLOTS-1:0][UOP_W-1:0]      slot_uop,
  output logic [SLOTS-1:0]                 slot_load,
  output logic [SLOTS-1:0]                 slot_store,
  output logic [SLOTS-1:0]                 slot_dest_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]      slot_dest_tag,
  output logic [SLOTS-1:0][TAG_W-1:0]      slot_src1_tag,
  output logic [SLOTS-1:0]                 slot_src1_ready,
  output logic [SLOTS-1:0][TAG_W-1:0]      slot_src2_tag,
  output logic [SLOTS-1:0]                 slot_src2_ready,
  output logic [SLOTS-1:0]                 slot_barrier,
  output logic [SLOTS-1:0][SPTR_W-1:0]     slot_sptr,
  output logic [SLOTS-1:0][AGE_W-1:0]      slot_age,
  output logic                             flush_present, // as captured
  output logic                             flush_valid,
  output logic                             tile_flush,    // for the tiles alone, so that the table's fan-out stays off it
  output logic [AGE_W-1:0]                 flush_age
);

  localparam int FIELDS_W = QUEUE_W + 3 + 3 * TAG_W + 3 + SPTR_W;

  logic             flush_clk;
  logic             tile_flush_q;
  logic [AGE_W-1:0] age_count;
  logic [AGE_W-1:0] age_next;
  logic [AGE_W-1:0] base;
  logic [3:0]       offset;

  // VALID AND FLUSH
  always_ff @(posedge core_clk) begin
    slot_present <= disp_valid;
    slot_any <= |disp_valid;
    steer_present <= disp_valid;
    flush_present <= disp_flush;
    tile_flush_q <= disp_flush;
  end

  assign slot_valid = slot_present & {SLOTS{take}};
  assign flush_valid = flush_present & take;
  assign tile_flush = tile_flush_q & take;

  clock_gate u_flush_gate (
    .clk         (core_clk),
    .enable      (disp_flush),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_age <= disp_flush_age;
  end

  // SLOT PAYLOAD
  // Two gates a slot keep the fan-out of each near 40 flops.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                uop_clk;
    logic                fields_clk;
    logic [UOP_W-1:0]    uop_q;
    logic [FIELDS_W-1:0] fields_q;
    logic [QUEUE_W-1:0]  steer_queue_q;

    clock_gate u_uop_gate (
      .clk         (core_clk),
      .enable      (disp_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (uop_clk)
    );

    clock_gate u_fields_gate (
      .clk         (core_clk),
      .enable      (disp_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge uop_clk) begin
      uop_q <= disp_uop[i*UOP_W +: UOP_W];
    end

    always_ff @(posedge fields_clk) begin
      fields_q <= {
        disp_queue[i*QUEUE_W +: QUEUE_W],
        disp_load[i],
        disp_store[i],
        disp_dest_valid[i],
        disp_dest_tag[i*TAG_W +: TAG_W],
        disp_src1_tag[i*TAG_W +: TAG_W],
        disp_src1_ready[i],
        disp_src2_tag[i*TAG_W +: TAG_W],
        disp_src2_ready[i],
        disp_barrier[i],
        disp_sptr[i*SPTR_W +: SPTR_W]
      };
      steer_queue_q <= disp_queue[i*QUEUE_W +: QUEUE_W];
    end

    assign slot_uop[i] = uop_q;
    assign steer_queue[i] = steer_queue_q;
    assign {
      slot_queue[i],
      slot_load[i],
      slot_store[i],
      slot_dest_valid[i],
      slot_dest_tag[i],
      slot_src1_tag[i],
      slot_src1_ready[i],
      slot_src2_tag[i],
      slot_src2_ready[i],
      slot_barrier[i],
      slot_sptr[i]
    } = fields_q;
  end

  // AGE TAGS
  // A flush restarts the numbering at its own age for the slots that come
  // with it. The counter is held at zero until take rises, so the ages can
  // count unqualified slots and keep take off their path.
  always_comb begin
    base = flush_present ? flush_age : age_count;
    offset = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_age[i] = base + AGE_W'(offset);
      offset = offset + 4'(slot_present[i]);
    end
    age_next = base + AGE_W'(offset);
  end

  always_ff @(posedge core_clk) begin
    if (!take) begin
      age_count <= '0;
    end else begin
      age_count <= age_next;
    end
  end

endmodule
