// One queue entry: payload, two sources, store barrier and state.
module rs_tile_entry
  import rs_pkg::QUEUES, rs_pkg::UOP_W, rs_pkg::TAG_W, rs_pkg::AGE_W, rs_pkg::SPTR_W,
         rs_pkg::EXT_LANES, rs_pkg::STQ_EVENTS, rs_pkg::MASK_W, rs_pkg::BMASK_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [QUEUES-1:0]                    cancel,

  // ALLOCATION
  input  logic                                 write,
  input  logic [UOP_W-1:0]                     write_uop,
  input  logic                                 write_load,
  input  logic                                 write_store,
  input  logic                                 write_dest_valid,
  input  logic [TAG_W-1:0]                     write_dest_tag,
  input  logic [TAG_W-1:0]                     write_src1_tag,
  input  logic                                 write_src1_ready,
  input  logic [MASK_W-1:0]                    write_src1_mask,
  input  logic [TAG_W-1:0]                     write_src2_tag,
  input  logic                                 write_src2_ready,
  input  logic [MASK_W-1:0]                    write_src2_mask,
  input  logic                                 write_barrier,
  input  logic [SPTR_W-1:0]                    write_sptr,
  input  logic [AGE_W-1:0]                     write_age,

  // WAKEUP, STORE EVENTS AND FLUSH
  input  logic [QUEUES-1:0]                    bcast_live,
  input  logic [QUEUES*TAG_W-1:0]              bcast_tag,
  input  logic [QUEUES*(BMASK_W-QUEUES)-1:0]   bcast_carry,
  input  logic [EXT_LANES-1:0]                 ext_valid,
  input  logic [EXT_LANES*TAG_W-1:0]           ext_tag,
  input  logic [STQ_EVENTS-1:0]                stq_valid,
  input  logic [STQ_EVENTS*SPTR_W-1:0]         stq_ptr,
  input  logic                                 flush_valid,
  input  logic [AGE_W-1:0]                     flush_age,

  // SELECT
  input  logic                                 grant,
  output logic                                 valid,
  output logic                                 eligible,
  output logic                                 leaving,                 // issued with empty masks
  output logic                                 removed,                 // hit by this cycle's flush

  // READ
  output logic [UOP_W-1:0]                     uop,
  output logic                                 load,
  output logic                                 store,
  output logic                                 dest_valid,
  output logic [TAG_W-1:0]                     dest_tag,
  output logic [TAG_W-1:0]                     src1_tag,
  output logic [TAG_W-1:0]                     src2_tag,
  output logic [SPTR_W-1:0]                    sptr,                    // a load's barrier pointer
  output logic [AGE_W-1:0]                     age,
  output logic [BMASK_W-1:0]                   issue_mask,
  output logic                                 wakes                    // load with a destination
);

  logic                issued;
  logic                barrier;
  logic                payload_clk;
  logic                src1_ready;
  logic                src2_ready;
  logic [MASK_W-1:0]   src1_mask;
  logic [MASK_W-1:0]   src2_mask;
  logic                src1_killed;
  logic                src2_killed;
  logic                store_seen;
  logic [AGE_W-1:0]    flush_offset;

  // PAYLOAD
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    uop <= write_uop;
    load <= write_load;
    store <= write_store;
    dest_valid <= write_dest_valid;
    dest_tag <= write_dest_tag;
    src1_tag <= write_src1_tag;
    src2_tag <= write_src2_tag;
    sptr <= write_sptr;
    age <= write_age;
  end

  // SOURCES
  rs_tile_source u_src1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .live        (valid),
    .cancel      (cancel),
    .write       (write),
    .write_ready (write_src1_ready),
    .write_mask  (write_src1_mask),
    .tag         (src1_tag),
    .bcast_live  (bcast_live),
    .bcast_tag   (bcast_tag),
    .bcast_carry (bcast_carry),
    .ext_valid   (ext_valid),
    .ext_tag     (ext_tag),
    .ready       (src1_ready),
    .mask        (src1_mask),
    .killed      (src1_killed)
  );

  rs_tile_source u_src2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .live        (valid),
    .cancel      (cancel),
    .write       (write),
    .write_ready (write_src2_ready),
    .write_mask  (write_src2_mask),
    .tag         (src2_tag),
    .bcast_live  (bcast_live),
    .bcast_tag   (bcast_tag),
    .bcast_carry (bcast_carry),
    .ext_valid   (ext_valid),
    .ext_tag     (ext_tag),
    .ready       (src2_ready),
    .mask        (src2_mask),
    .killed      (src2_killed)
  );

  // STORE BARRIER
  always_comb begin
    store_seen = 1'b0;
    for (int e = 0; e < STQ_EVENTS; e++) begin
      store_seen = store_seen | (stq_valid[e] & (stq_ptr[e*SPTR_W +: SPTR_W] == sptr));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier <= 1'b0;
    end else if (write) begin
      barrier <= write_barrier & write_load;
    end else if (store_seen) begin
      barrier <= 1'b0;
    end
  end

  // FLUSH
  assign flush_offset = age - flush_age;
  assign removed = valid & flush_valid & ~flush_offset[AGE_W-1];

  // STATE
  assign eligible = valid & ~issued & src1_ready & src2_ready & ~barrier & ~src1_killed & ~src2_killed;
  assign leaving = valid & issued & ~|src1_mask & ~|src2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (leaving | removed) begin
      valid <= 1'b0;
    end
  end

  // A cancel re-arms an issued entry, which then waits for its source again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (write) begin
      issued <= 1'b0;
    end else if (grant) begin
      issued <= 1'b1;
    end else if (src1_killed | src2_killed) begin
      issued <= 1'b0;
    end
  end

  // READ
  // Stored ages 2 to 5 become the broadcast's ages 3 to 6 in the next cycle,
  // which share their bit positions, so the low bits pass unshifted.
  assign issue_mask = src1_mask[BMASK_W-1:0] | src2_mask[BMASK_W-1:0];
  assign wakes = load & dest_valid;

endmodule
