// Memory reservation stations: eight queue tiles and the spine logic that feeds them.
module duckweed_rs
  import rs_pkg::QUEUES, rs_pkg::SLOTS, rs_pkg::UOP_W, rs_pkg::TAG_W, rs_pkg::AGE_W, rs_pkg::SPTR_W, rs_pkg::EXT_LANES, rs_pkg::STQ_EVENTS, rs_pkg::BMASK_W, rs_pkg::FILL_W;
(
  // CLOCKS, RESETS AND TEST
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]                   scan_in,         // 16 to 19 join the top's chains in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]                   scan_out,

  // DISPATCH
  input  logic [SLOTS-1:0]              disp_valid,
  input  logic [SLOTS*3-1:0]            disp_queue,
  input  logic [SLOTS*UOP_W-1:0]        disp_uop,
  input  logic [SLOTS-1:0]              disp_load,
  input  logic [SLOTS-1:0]              disp_store,
  input  logic [SLOTS-1:0]              disp_dest_valid,
  input  logic [SLOTS*TAG_W-1:0]        disp_dest_tag,
  input  logic [SLOTS*TAG_W-1:0]        disp_src1_tag,
  input  logic [SLOTS*TAG_W-1:0]        disp_src2_tag,
  input  logic [SLOTS-1:0]              disp_src1_ready,
  input  logic [SLOTS-1:0]              disp_src2_ready,
  input  logic [SLOTS-1:0]              disp_barrier,
  input  logic [SLOTS*SPTR_W-1:0]       disp_sptr,
  input  logic                          disp_flush,
  input  logic [AGE_W-1:0]              disp_flush_age,

  // CREDITS
  output logic [QUEUES*6-1:0]           credit_count,

  // WAKEUP AND CANCEL
  input  logic [EXT_LANES-1:0]          wake_valid,
  input  logic [EXT_LANES*TAG_W-1:0]    wake_tag,
  input  logic [QUEUES-1:0]             cancel_pipe,

  // STORE STATUS
  input  logic [3:0]                    stq_resolve_valid,
  input  logic [4*SPTR_W-1:0]           stq_resolve_ptr,
  input  logic [1:0]                    stq_retire_valid,
  input  logic [2*SPTR_W-1:0]           stq_retire_ptr,

  // FILL BUS
  input  logic                          fill_in_valid,
  input  logic [FILL_W-1:0]             fill_in_data,
  output logic                          fill_out_valid,
  output logic [FILL_W-1:0]             fill_out_data,

  // ISSUE
  output logic [QUEUES-1:0]             issue_valid,
  output logic [QUEUES*UOP_W-1:0]       issue_uop,
  output logic [QUEUES-1:0]             issue_load,
  output logic [QUEUES-1:0]             issue_store,
  output logic [QUEUES-1:0]             issue_dest_valid,
  output logic [QUEUES*TAG_W-1:0]       issue_dest_tag,
  output logic [QUEUES*TAG_W-1:0]       issue_src1_tag,
  output logic [QUEUES*TAG_W-1:0]       issue_src2_tag,
  output logic [QUEUES*SPTR_W-1:0]      issue_sptr,
  output logic [QUEUES*AGE_W-1:0]       issue_age,
  output logic [QUEUES*BMASK_W-1:0]     issue_mask,

  // AHB-LITE
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata
);

  localparam int QUEUE_W = 3;
  localparam int CREDIT_W = 6;
  localparam int COUNTERS = 16;
  localparam int COUNT_W = 48;
  localparam int SOURCE_W = 2 * TAG_W + 2;
  localparam int PAYLOAD_W = UOP_W + 3 + TAG_W + 1 + SPTR_W + AGE_W;

  // RESET
  logic                                  tile_rst_n;
  logic                                  gate_open;
  logic                                  startup;
  logic                                  top_rst_n;
  logic                                  take;

  // DISPATCH REGISTER
  logic [SLOTS-1:0]                      slot_present;    // before take
  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0][QUEUE_W-1:0]         slot_queue;
  logic [SLOTS-1:0]                      steer_present;
  logic [SLOTS-1:0][QUEUE_W-1:0]         steer_queue;
  logic [SLOTS-1:0][UOP_W-1:0]           slot_uop;
  logic [SLOTS-1:0]                      slot_load;
  logic [SLOTS-1:0]                      slot_store;
  logic [SLOTS-1:0]                      slot_dest_valid;
  logic [SLOTS-1:0][TAG_W-1:0]           slot_dest_tag;
  logic [SLOTS-1:0][TAG_W-1:0]           slot_src1_tag;
  logic [SLOTS-1:0]                      slot_src1_ready;
  logic [SLOTS-1:0][TAG_W-1:0]           slot_src2_tag;
  logic [SLOTS-1:0]                      slot_src2_ready;
  logic [SLOTS-1:0]                      slot_barrier;    // as dispatched
  logic [SLOTS-1:0][SPTR_W-1:0]          slot_sptr;
  logic [SLOTS-1:0][AGE_W-1:0]           slot_age;
  logic                                  flush_present;   // before take
  logic                                  flush_valid;
  logic                                  tile_flush;
  logic [AGE_W-1:0]                      flush_age;
  logic [SLOTS-1:0]                      barrier;         // after the table lookup
  logic [SLOTS-1:0][SOURCE_W-1:0]        slot_sources;
  logic [SLOTS-1:0][PAYLOAD_W-1:0]       slot_payload;

  // ALLOCATION PORTS
  logic [QUEUES-1:0]                     port0_valid;
  logic [QUEUES-1:0][SOURCE_W-1:0]       port0_sources;
  logic [QUEUES-1:0][PAYLOAD_W-1:0]      port0_payload;
  logic [QUEUES-1:0]                     port1_valid;
  logic [QUEUES-1:0][SOURCE_W-1:0]       port1_sources;
  logic [QUEUES-1:0][PAYLOAD_W-1:0]      port1_payload;
  logic [QUEUES-1:0][2:0]                steer_drop;
  logic [QUEUES-1:0][2:0]                steer_drop_q;    // in step with the tiles' drop counts
  logic [QUEUES-1:0][UOP_W-1:0]          alloc0_uop;
  logic [QUEUES-1:0]                     alloc0_load;
  logic [QUEUES-1:0]                     alloc0_store;
  logic [QUEUES-1:0]                     alloc0_dest_valid;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc0_dest_tag;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc0_src1_tag;
  logic [QUEUES-1:0]                     alloc0_src1_ready;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc0_src2_tag;
  logic [QUEUES-1:0]                     alloc0_src2_ready;
  logic [QUEUES-1:0]                     alloc0_barrier;
  logic [QUEUES-1:0][SPTR_W-1:0]         alloc0_sptr;
  logic [QUEUES-1:0][AGE_W-1:0]          alloc0_age;
  logic [QUEUES-1:0][UOP_W-1:0]          alloc1_uop;
  logic [QUEUES-1:0]                     alloc1_load;
  logic [QUEUES-1:0]                     alloc1_store;
  logic [QUEUES-1:0]                     alloc1_dest_valid;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc1_dest_tag;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc1_src1_tag;
  logic [QUEUES-1:0]                     alloc1_src1_ready;
  logic [QUEUES-1:0][TAG_W-1:0]          alloc1_src2_tag;
  logic [QUEUES-1:0]                     alloc1_src2_ready;
  logic [QUEUES-1:0]                     alloc1_barrier;
  logic [QUEUES-1:0][SPTR_W-1:0]         alloc1_sptr;
  logic [QUEUES-1:0][AGE_W-1:0]          alloc1_age;

  // EDGE REGISTERS
  logic [EXT_LANES-1:0]                  wake_valid_q;
  logic [QUEUES-1:0]                     cancel_q;
  logic [STQ_EVENTS-1:0]                 stq_valid_q;
  logic [STQ_EVENTS-1:0][SPTR_W-1:0]     stq_ptr_q;
  logic [EXT_LANES-1:0]                  ext_valid;
  logic [EXT_LANES*TAG_W-1:0]            ext_tag;
  logic [STQ_EVENTS-1:0]                 tile_stq_valid;
  logic [STQ_EVENTS*SPTR_W-1:0]          tile_stq_ptr;

  // TILES
  logic                                  tile_clk;
  logic                                  slot_any;
  logic                                  block_active;
  logic                                  root_enable;
  logic [QUEUES-1:0]                     tile_busy;
  logic [QUEUES-1:0][CREDIT_W-1:0]       free_count;
  logic [QUEUES-1:0][1:0]                tile_drop;
  logic [QUEUES-1:0]                     grant_valid;
  logic [QUEUES*TAG_W-1:0]               grant_tag;
  logic [QUEUES*BMASK_W-1:0]             grant_mask;
  logic [QUEUES-1:0]                     breach;

  // REGISTERS AND HANDSHAKE
  logic [COUNTERS-1:0]                   count_enable;
  logic [COUNTERS-1:0]                   count_clear;
  logic [COUNTERS-1:0][COUNT_W-1:0]      count;
  logic                                  req;
  logic [11:2]                           req_addr;
  logic                                  req_write;
  logic [15:0]                           req_wdata;
  logic                                  ack;
  logic [31:0]                           read_data;

  // RESET PIPELINE
  rs_reset u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_rst_n (tile_rst_n),
    .gate_open  (gate_open),
    .startup    (startup),
    .top_rst_n  (top_rst_n),
    .take       (take)
  );

  // DISPATCH REGISTER AND AGE TAGS
  rs_dispatch #(
    .QUEUE_W (QUEUE_W)
  ) u_dispatch (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .take            (take),
    .disp_valid      (disp_valid),
    .disp_queue      (disp_queue),
    .disp_uop        (disp_uop),
    .disp_load       (disp_load),
    .disp_store      (disp_store),
    .disp_dest_valid (disp_dest_valid),
    .disp_dest_tag   (disp_dest_tag),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src1_ready (disp_src1_ready),
    .disp_src2_tag   (disp_src2_tag),
    .disp_src2_ready (disp_src2_ready),
    .disp_barrier    (disp_barrier),
    .disp_sptr       (disp_sptr),
    .disp_flush      (disp_flush),
    .disp_flush_age  (disp_flush_age),
    .slot_present    (slot_present),
    .slot_any        (slot_any),
    .slot_valid      (slot_valid),
    .slot_queue      (slot_queue),
    .steer_present   (steer_present),
    .steer_queue     (steer_queue),
    .slot_uop        (slot_uop),
    .slot_load       (slot_load),
    .slot_store      (slot_store),
    .slot_dest_valid (slot_dest_valid),
    .slot_dest_tag   (slot_dest_tag),
    .slot_src1_tag   (slot_src1_tag),
    .slot_src1_ready (slot_src1_ready),
    .slot_src2_tag   (slot_src2_tag),
    .slot_src2_ready (slot_src2_ready),
    .slot_barrier    (slot_barrier),
    .slot_sptr       (slot_sptr),
    .slot_age        (slot_age),
    .flush_present   (flush_present),
    .flush_valid     (flush_valid),
    .tile_flush      (tile_flush),
    .flush_age       (flush_age)
  );

  // STORE-STATUS TABLE
  rs_store_table u_store_table (
    .core_clk       (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_present   (slot_present),
    .slot_load      (slot_load),
    .slot_store     (slot_store),
    .slot_barrier   (slot_barrier),
    .slot_sptr      (slot_sptr),
    .slot_age       (slot_age),
    .flush_present  (flush_present),
    .port_flush_age (disp_flush_age),
    .stq_valid      (stq_valid_q),
    .stq_ptr        (stq_ptr_q),
    .barrier        (barrier)
  );

  // STEERING CROSSBAR
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_sources[i] = {
      slot_src1_tag[i],
      slot_src1_ready[i],
      slot_src2_tag[i],
      slot_src2_ready[i]
    };
    assign slot_payload[i] = {
      slot_uop[i],
      slot_load[i],
      slot_store[i],
      slot_dest_valid[i],
      slot_dest_tag[i],
      barrier[i],
      slot_sptr[i],
      slot_age[i]
    };
  end

  rs_steer #(
    .QUEUE_W  (QUEUE_W),
    .SOURCE_W (SOURCE_W),
    .WIDTH    (PAYLOAD_W)
  ) u_steer (
    .take          (take),
    .steer_present (steer_present),
    .steer_queue   (steer_queue),
    .slot_sources  (slot_sources),
    .slot_present  (slot_present),
    .slot_queue    (slot_queue),
    .slot_payload  (slot_payload),
    .port0_valid   (port0_valid),
    .port0_sources (port0_sources),
    .port0_payload (port0_payload),
    .port1_valid   (port1_valid),
    .port1_sources (port1_sources),
    .port1_payload (port1_payload),
    .drop_count    (steer_drop)
  );

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign {
      alloc0_src1_tag[q],
      alloc0_src1_ready[q],
      alloc0_src2_tag[q],
      alloc0_src2_ready[q]
    } = port0_sources[q];
    assign {
      alloc0_uop[q],
      alloc0_load[q],
      alloc0_store[q],
      alloc0_dest_valid[q],
      alloc0_dest_tag[q],
      alloc0_barrier[q],
      alloc0_sptr[q],
      alloc0_age[q]
    } = port0_payload[q];
    assign {
      alloc1_src1_tag[q],
      alloc1_src1_ready[q],
      alloc1_src2_tag[q],
      alloc1_src2_ready[q]
    } = port1_sources[q];
    assign {
      alloc1_uop[q],
      alloc1_load[q],
      alloc1_store[q],
      alloc1_dest_valid[q],
      alloc1_dest_tag[q],
      alloc1_barrier[q],
      alloc1_sptr[q],
      alloc1_age[q]
    } = port1_payload[q];
    assign breach[q] = (|steer_drop_q[q]) | (|tile_drop[q]);
  end

  // WAKEUP, CANCEL AND STORE EVENTS
  // Slots count as captured here, so that take stays off the gate enables
  // and the wake_ lanes. A slot that the reset stages hold back only opens
  // them for a cycle. slot_any is its own register, so that the lanes at
  // the east end are not enabled through the dispatch register at the
  // centre of the spine.
  assign block_active = (|tile_busy) | slot_any;

  rs_wake_ports u_wake_ports (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .block_active      (block_active),
    .slot_any          (slot_any),
    .wake_valid        (wake_valid),
    .wake_tag          (wake_tag),
    .cancel_pipe       (cancel_pipe),
    .stq_resolve_valid (stq_resolve_valid),
    .stq_resolve_ptr   (stq_resolve_ptr),
    .stq_retire_valid  (stq_retire_valid),
    .stq_retire_ptr    (stq_retire_ptr),
    .wake_valid_q      (wake_valid_q),
    .cancel_q          (cancel_q),
    .stq_valid_q       (stq_valid_q),
    .stq_ptr_q         (stq_ptr_q),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .tile_stq_valid    (tile_stq_valid),
    .tile_stq_ptr      (tile_stq_ptr)
  );

  // ROOT CLOCK GATE
  assign root_enable = block_active | flush_valid | gate_open;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // QUEUE TILES
  rs_tile u_tile0 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .alloc0_valid      (port0_valid[0]),
    .alloc0_uop        (alloc0_uop[0]),
    .alloc0_load       (alloc0_load[0]),
    .alloc0_store      (alloc0_store[0]),
    .alloc0_dest_valid (alloc0_dest_valid[0]),
    .alloc0_dest_tag   (alloc0_dest_tag[0]),
    .alloc0_src1_tag   (alloc0_src1_tag[0]),
    .alloc0_src1_ready (alloc0_src1_ready[0]),
    .alloc0_src2_tag   (alloc0_src2_tag[0]),
    .alloc0_src2_ready (alloc0_src2_ready[0]),
    .alloc0_barrier    (alloc0_barrier[0]),
    .alloc0_sptr       (alloc0_sptr[0]),
    .alloc0_age        (alloc0_age[0]),
    .alloc1_valid      (port1_valid[0]),
    .alloc1_uop        (alloc1_uop[0]),
    .alloc1_load       (alloc1_load[0]),
    .alloc1_store      (alloc1_store[0]),
    .alloc1_dest_valid (alloc1_dest_valid[0]),
    .alloc1_dest_tag   (alloc1_dest_tag[0]),
    .alloc1_src1_tag   (alloc1_src1_tag[0]),
    .alloc1_src1_ready (alloc1_src1_ready[0]),
    .alloc1_src2_tag   (alloc1_src2_tag[0]),
    .alloc1_src2_ready (alloc1_src2_ready[0]),
    .alloc1_barrier    (alloc1_barrier[0]),
    .alloc1_sptr       (alloc1_sptr[0]),
    .alloc1_age        (alloc1_age[0]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[0]),
    .issue_uop         (issue_uop[0*UOP_W +: UOP_W]),
    .issue_load        (issue_load[0]),
    .issue_store       (issue_store[0]),
    .issue_dest_valid  (issue_dest_valid[0]),
    .issue_dest_tag    (issue_dest_tag[0*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[0*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[0*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[0*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[0*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[0*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[0]),
    .grant_tag         (grant_tag[0*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[0*BMASK_W +: BMASK_W]),
    .free_count        (free_count[0]),
    .drop_count        (tile_drop[0]),
    .busy              (tile_busy[0])
  );

  rs_tile u_tile1 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .alloc0_valid      (port0_valid[1]),
    .alloc0_uop        (alloc0_uop[1]),
    .alloc0_load       (alloc0_load[1]),
    .alloc0_store      (alloc0_store[1]),
    .alloc0_dest_valid (alloc0_dest_valid[1]),
    .alloc0_dest_tag   (alloc0_dest_tag[1]),
    .alloc0_src1_tag   (alloc0_src1_tag[1]),
    .alloc0_src1_ready (alloc0_src1_ready[1]),
    .alloc0_src2_tag   (alloc0_src2_tag[1]),
    .alloc0_src2_ready (alloc0_src2_ready[1]),
    .alloc0_barrier    (alloc0_barrier[1]),
    .alloc0_sptr       (alloc0_sptr[1]),
    .alloc0_age        (alloc0_age[1]),
    .alloc1_valid      (port1_valid[1]),
    .alloc1_uop        (alloc1_uop[1]),
    .alloc1_load       (alloc1_load[1]),
    .alloc1_store      (alloc1_store[1]),
    .alloc1_dest_valid (alloc1_dest_valid[1]),
    .alloc1_dest_tag   (alloc1_dest_tag[1]),
    .alloc1_src1_tag   (alloc1_src1_tag[1]),
    .alloc1_src1_ready (alloc1_src1_ready[1]),
    .alloc1_src2_tag   (alloc1_src2_tag[1]),
    .alloc1_src2_ready (alloc1_src2_ready[1]),
    .alloc1_barrier    (alloc1_barrier[1]),
    .alloc1_sptr       (alloc1_sptr[1]),
    .alloc1_age        (alloc1_age[1]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[1]),
    .issue_uop         (issue_uop[1*UOP_W +: UOP_W]),
    .issue_load        (issue_load[1]),
    .issue_store       (issue_store[1]),
    .issue_dest_valid  (issue_dest_valid[1]),
    .issue_dest_tag    (issue_dest_tag[1*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[1*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[1*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[1*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[1*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[1*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[1]),
    .grant_tag         (grant_tag[1*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[1*BMASK_W +: BMASK_W]),
    .free_count        (free_count[1]),
    .drop_count        (tile_drop[1]),
    .busy              (tile_busy[1])
  );

  rs_tile u_tile2 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .alloc0_valid      (port0_valid[2]),
    .alloc0_uop        (alloc0_uop[2]),
    .alloc0_load       (alloc0_load[2]),
    .alloc0_store      (alloc0_store[2]),
    .alloc0_dest_valid (alloc0_dest_valid[2]),
    .alloc0_dest_tag   (alloc0_dest_tag[2]),
    .alloc0_src1_tag   (alloc0_src1_tag[2]),
    .alloc0_src1_ready (alloc0_src1_ready[2]),
    .alloc0_src2_tag   (alloc0_src2_tag[2]),
    .alloc0_src2_ready (alloc0_src2_ready[2]),
    .alloc0_barrier    (alloc0_barrier[2]),
    .alloc0_sptr       (alloc0_sptr[2]),
    .alloc0_age        (alloc0_age[2]),
    .alloc1_valid      (port1_valid[2]),
    .alloc1_uop        (alloc1_uop[2]),
    .alloc1_load       (alloc1_load[2]),
    .alloc1_store      (alloc1_store[2]),
    .alloc1_dest_valid (alloc1_dest_valid[2]),
    .alloc1_dest_tag   (alloc1_dest_tag[2]),
    .alloc1_src1_tag   (alloc1_src1_tag[2]),
    .alloc1_src1_ready (alloc1_src1_ready[2]),
    .alloc1_src2_tag   (alloc1_src2_tag[2]),
    .alloc1_src2_ready (alloc1_src2_ready[2]),
    .alloc1_barrier    (alloc1_barrier[2]),
    .alloc1_sptr       (alloc1_sptr[2]),
    .alloc1_age        (alloc1_age[2]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[2]),
    .issue_uop         (issue_uop[2*UOP_W +: UOP_W]),
    .issue_load        (issue_load[2]),
    .issue_store       (issue_store[2]),
    .issue_dest_valid  (issue_dest_valid[2]),
    .issue_dest_tag    (issue_dest_tag[2*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[2*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[2*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[2*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[2*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[2*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[2]),
    .grant_tag         (grant_tag[2*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[2*BMASK_W +: BMASK_W]),
    .free_count        (free_count[2]),
    .drop_count        (tile_drop[2]),
    .busy              (tile_busy[2])
  );

  rs_tile u_tile3 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .alloc0_valid      (port0_valid[3]),
    .alloc0_uop        (alloc0_uop[3]),
    .alloc0_load       (alloc0_load[3]),
    .alloc0_store      (alloc0_store[3]),
    .alloc0_dest_valid (alloc0_dest_valid[3]),
    .alloc0_dest_tag   (alloc0_dest_tag[3]),
    .alloc0_src1_tag   (alloc0_src1_tag[3]),
    .alloc0_src1_ready (alloc0_src1_ready[3]),
    .alloc0_src2_tag   (alloc0_src2_tag[3]),
    .alloc0_src2_ready (alloc0_src2_ready[3]),
    .alloc0_barrier    (alloc0_barrier[3]),
    .alloc0_sptr       (alloc0_sptr[3]),
    .alloc0_age        (alloc0_age[3]),
    .alloc1_valid      (port1_valid[3]),
    .alloc1_uop        (alloc1_uop[3]),
    .alloc1_load       (alloc1_load[3]),
    .alloc1_store      (alloc1_store[3]),
    .alloc1_dest_valid (alloc1_dest_valid[3]),
    .alloc1_dest_tag   (alloc1_dest_tag[3]),
    .alloc1_src1_tag   (alloc1_src1_tag[3]),
    .alloc1_src1_ready (alloc1_src1_ready[3]),
    .alloc1_src2_tag   (alloc1_src2_tag[3]),
    .alloc1_src2_ready (alloc1_src2_ready[3]),
    .alloc1_barrier    (alloc1_barrier[3]),
    .alloc1_sptr       (alloc1_sptr[3]),
    .alloc1_age        (alloc1_age[3]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[3]),
    .issue_uop         (issue_uop[3*UOP_W +: UOP_W]),
    .issue_load        (issue_load[3]),
    .issue_store       (issue_store[3]),
    .issue_dest_valid  (issue_dest_valid[3]),
    .issue_dest_tag    (issue_dest_tag[3*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[3*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[3*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[3*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[3*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[3*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[3]),
    .grant_tag         (grant_tag[3*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[3*BMASK_W +: BMASK_W]),
    .free_count        (free_count[3]),
    .drop_count        (tile_drop[3]),
    .busy              (tile_busy[3])
  );

  rs_tile u_tile4 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .alloc0_valid      (port0_valid[4]),
    .alloc0_uop        (alloc0_uop[4]),
    .alloc0_load       (alloc0_load[4]),
    .alloc0_store      (alloc0_store[4]),
    .alloc0_dest_valid (alloc0_dest_valid[4]),
    .alloc0_dest_tag   (alloc0_dest_tag[4]),
    .alloc0_src1_tag   (alloc0_src1_tag[4]),
    .alloc0_src1_ready (alloc0_src1_ready[4]),
    .alloc0_src2_tag   (alloc0_src2_tag[4]),
    .alloc0_src2_ready (alloc0_src2_ready[4]),
    .alloc0_barrier    (alloc0_barrier[4]),
    .alloc0_sptr       (alloc0_sptr[4]),
    .alloc0_age        (alloc0_age[4]),
    .alloc1_valid      (port1_valid[4]),
    .alloc1_uop        (alloc1_uop[4]),
    .alloc1_load       (alloc1_load[4]),
    .alloc1_store      (alloc1_store[4]),
    .alloc1_dest_valid (alloc1_dest_valid[4]),
    .alloc1_dest_tag   (alloc1_dest_tag[4]),
    .alloc1_src1_tag   (alloc1_src1_tag[4]),
    .alloc1_src1_ready (alloc1_src1_ready[4]),
    .alloc1_src2_tag   (alloc1_src2_tag[4]),
    .alloc1_src2_ready (alloc1_src2_ready[4]),
    .alloc1_barrier    (alloc1_barrier[4]),
    .alloc1_sptr       (alloc1_sptr[4]),
    .alloc1_age        (alloc1_age[4]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[4]),
    .issue_uop         (issue_uop[4*UOP_W +: UOP_W]),
    .issue_load        (issue_load[4]),
    .issue_store       (issue_store[4]),
    .issue_dest_valid  (issue_dest_valid[4]),
    .issue_dest_tag    (issue_dest_tag[4*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[4*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[4*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[4*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[4*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[4*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[4]),
    .grant_tag         (grant_tag[4*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[4*BMASK_W +: BMASK_W]),
    .free_count        (free_count[4]),
    .drop_count        (tile_drop[4]),
    .busy              (tile_busy[4])
  );

  rs_tile u_tile5 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .alloc0_valid      (port0_valid[5]),
    .alloc0_uop        (alloc0_uop[5]),
    .alloc0_load       (alloc0_load[5]),
    .alloc0_store      (alloc0_store[5]),
    .alloc0_dest_valid (alloc0_dest_valid[5]),
    .alloc0_dest_tag   (alloc0_dest_tag[5]),
    .alloc0_src1_tag   (alloc0_src1_tag[5]),
    .alloc0_src1_ready (alloc0_src1_ready[5]),
    .alloc0_src2_tag   (alloc0_src2_tag[5]),
    .alloc0_src2_ready (alloc0_src2_ready[5]),
    .alloc0_barrier    (alloc0_barrier[5]),
    .alloc0_sptr       (alloc0_sptr[5]),
    .alloc0_age        (alloc0_age[5]),
    .alloc1_valid      (port1_valid[5]),
    .alloc1_uop        (alloc1_uop[5]),
    .alloc1_load       (alloc1_load[5]),
    .alloc1_store      (alloc1_store[5]),
    .alloc1_dest_valid (alloc1_dest_valid[5]),
    .alloc1_dest_tag   (alloc1_dest_tag[5]),
    .alloc1_src1_tag   (alloc1_src1_tag[5]),
    .alloc1_src1_ready (alloc1_src1_ready[5]),
    .alloc1_src2_tag   (alloc1_src2_tag[5]),
    .alloc1_src2_ready (alloc1_src2_ready[5]),
    .alloc1_barrier    (alloc1_barrier[5]),
    .alloc1_sptr       (alloc1_sptr[5]),
    .alloc1_age        (alloc1_age[5]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[5]),
    .issue_uop         (issue_uop[5*UOP_W +: UOP_W]),
    .issue_load        (issue_load[5]),
    .issue_store       (issue_store[5]),
    .issue_dest_valid  (issue_dest_valid[5]),
    .issue_dest_tag    (issue_dest_tag[5*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[5*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[5*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[5*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[5*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[5*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[5]),
    .grant_tag         (grant_tag[5*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[5*BMASK_W +: BMASK_W]),
    .free_count        (free_count[5]),
    .drop_count        (tile_drop[5]),
    .busy              (tile_busy[5])
  );

  rs_tile u_tile6 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .alloc0_valid      (port0_valid[6]),
    .alloc0_uop        (alloc0_uop[6]),
    .alloc0_load       (alloc0_load[6]),
    .alloc0_store      (alloc0_store[6]),
    .alloc0_dest_valid (alloc0_dest_valid[6]),
    .alloc0_dest_tag   (alloc0_dest_tag[6]),
    .alloc0_src1_tag   (alloc0_src1_tag[6]),
    .alloc0_src1_ready (alloc0_src1_ready[6]),
    .alloc0_src2_tag   (alloc0_src2_tag[6]),
    .alloc0_src2_ready (alloc0_src2_ready[6]),
    .alloc0_barrier    (alloc0_barrier[6]),
    .alloc0_sptr       (alloc0_sptr[6]),
    .alloc0_age        (alloc0_age[6]),
    .alloc1_valid      (port1_valid[6]),
    .alloc1_uop        (alloc1_uop[6]),
    .alloc1_load       (alloc1_load[6]),
    .alloc1_store      (alloc1_store[6]),
    .alloc1_dest_valid (alloc1_dest_valid[6]),
    .alloc1_dest_tag   (alloc1_dest_tag[6]),
    .alloc1_src1_tag   (alloc1_src1_tag[6]),
    .alloc1_src1_ready (alloc1_src1_ready[6]),
    .alloc1_src2_tag   (alloc1_src2_tag[6]),
    .alloc1_src2_ready (alloc1_src2_ready[6]),
    .alloc1_barrier    (alloc1_barrier[6]),
    .alloc1_sptr       (alloc1_sptr[6]),
    .alloc1_age        (alloc1_age[6]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[6]),
    .issue_uop         (issue_uop[6*UOP_W +: UOP_W]),
    .issue_load        (issue_load[6]),
    .issue_store       (issue_store[6]),
    .issue_dest_valid  (issue_dest_valid[6]),
    .issue_dest_tag    (issue_dest_tag[6*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[6*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[6*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[6*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[6*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[6*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[6]),
    .grant_tag         (grant_tag[6*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[6*BMASK_W +: BMASK_W]),
    .free_count        (free_count[6]),
    .drop_count        (tile_drop[6]),
    .busy              (tile_busy[6])
  );

  rs_tile u_tile7 (
    .core_clk          (tile_clk),
    .core_rst_n        (tile_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .alloc0_valid      (port0_valid[7]),
    .alloc0_uop        (alloc0_uop[7]),
    .alloc0_load       (alloc0_load[7]),
    .alloc0_store      (alloc0_store[7]),
    .alloc0_dest_valid (alloc0_dest_valid[7]),
    .alloc0_dest_tag   (alloc0_dest_tag[7]),
    .alloc0_src1_tag   (alloc0_src1_tag[7]),
    .alloc0_src1_ready (alloc0_src1_ready[7]),
    .alloc0_src2_tag   (alloc0_src2_tag[7]),
    .alloc0_src2_ready (alloc0_src2_ready[7]),
    .alloc0_barrier    (alloc0_barrier[7]),
    .alloc0_sptr       (alloc0_sptr[7]),
    .alloc0_age        (alloc0_age[7]),
    .alloc1_valid      (port1_valid[7]),
    .alloc1_uop        (alloc1_uop[7]),
    .alloc1_load       (alloc1_load[7]),
    .alloc1_store      (alloc1_store[7]),
    .alloc1_dest_valid (alloc1_dest_valid[7]),
    .alloc1_dest_tag   (alloc1_dest_tag[7]),
    .alloc1_src1_tag   (alloc1_src1_tag[7]),
    .alloc1_src1_ready (alloc1_src1_ready[7]),
    .alloc1_src2_tag   (alloc1_src2_tag[7]),
    .alloc1_src2_ready (alloc1_src2_ready[7]),
    .alloc1_barrier    (alloc1_barrier[7]),
    .alloc1_sptr       (alloc1_sptr[7]),
    .alloc1_age        (alloc1_age[7]),
    .flush_valid       (tile_flush),
    .flush_age         (flush_age),
    .bcast_valid       (grant_valid),
    .bcast_tag         (grant_tag),
    .bcast_mask        (grant_mask),
    .ext_valid         (ext_valid),
    .ext_tag           (ext_tag),
    .cancel_pipe       (cancel_q),
    .stq_valid         (tile_stq_valid),
    .stq_ptr           (tile_stq_ptr),
    .issue_valid       (issue_valid[7]),
    .issue_uop         (issue_uop[7*UOP_W +: UOP_W]),
    .issue_load        (issue_load[7]),
    .issue_store       (issue_store[7]),
    .issue_dest_valid  (issue_dest_valid[7]),
    .issue_dest_tag    (issue_dest_tag[7*TAG_W +: TAG_W]),
    .issue_src1_tag    (issue_src1_tag[7*TAG_W +: TAG_W]),
    .issue_src2_tag    (issue_src2_tag[7*TAG_W +: TAG_W]),
    .issue_sptr        (issue_sptr[7*SPTR_W +: SPTR_W]),
    .issue_age         (issue_age[7*AGE_W +: AGE_W]),
    .issue_mask        (issue_mask[7*BMASK_W +: BMASK_W]),
    .grant_valid       (grant_valid[7]),
    .grant_tag         (grant_tag[7*TAG_W +: TAG_W]),
    .grant_mask        (grant_mask[7*BMASK_W +: BMASK_W]),
    .free_count        (free_count[7]),
    .drop_count        (tile_drop[7]),
    .busy              (tile_busy[7])
  );

  // TOP SCAN CHAINS
  assign scan_out[19:16] = '0;

  // CREDITS
  rs_credit #(
    .CREDIT_W (CREDIT_W)
  ) u_credit (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .startup      (startup),
    .free_count   (free_count),
    .tile_drop    (tile_drop),
    .steer_drop   (steer_drop),
    .steer_drop_q (steer_drop_q),
    .credit_count (credit_count)
  );

  // PERFORMANCE COUNTERS
  rs_counters #(
    .COUNTERS (COUNTERS),
    .WIDTH    (COUNT_W)
  ) u_counters (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .issue_valid  (issue_valid),
    .slot_valid   (slot_valid),
    .flush_valid  (flush_valid),
    .cancel_q     (cancel_q),
    .wake_valid_q (wake_valid_q),
    .stq_valid_q  (stq_valid_q),
    .grant_valid  (grant_valid),
    .steer_drop_q (steer_drop_q),
    .tile_drop    (tile_drop),
    .count        (count)
  );

  // REGISTER ACCESS
  rs_ahb_core #(
    .COUNTERS (COUNTERS),
    .WIDTH    (COUNT_W)
  ) u_ahb_core (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .read_data    (read_data),
    .count        (count),
    .breach       (breach),
    .count_enable (count_enable),
    .count_clear  (count_clear)
  );

  rs_ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .read_data     (read_data)
  );

  // FILL BUS
  rs_fill_bus u_fill_bus (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

endmodule
