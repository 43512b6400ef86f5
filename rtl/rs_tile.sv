// Memory reservation station queue with two allocation ports and one issue port.
module rs_tile
  import rs_pkg::QUEUES, rs_pkg::UOP_W, rs_pkg::TAG_W, rs_pkg::AGE_W, rs_pkg::SPTR_W,
         rs_pkg::EXT_LANES, rs_pkg::STQ_EVENTS, rs_pkg::MASK_W, rs_pkg::BMASK_W;
#(
  parameter int DEPTH = rs_pkg::DEPTH
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 test_mode,
  input  logic [1:0]                           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                           scan_out,

  // ALLOCATION PORT 0
  input  logic                                 alloc0_valid,
  input  logic [UOP_W-1:0]                     alloc0_uop,
  input  logic                                 alloc0_load,
  input  logic                                 alloc0_store,
  input  logic                                 alloc0_dest_valid,
  input  logic [TAG_W-1:0]                     alloc0_dest_tag,
  input  logic [TAG_W-1:0]                     alloc0_src1_tag,
  input  logic                                 alloc0_src1_ready,
  input  logic [TAG_W-1:0]                     alloc0_src2_tag,
  input  logic                                 alloc0_src2_ready,
  input  logic                                 alloc0_barrier,
  input  logic [SPTR_W-1:0]                    alloc0_sptr,
  input  logic [AGE_W-1:0]                     alloc0_age,

  // ALLOCATION PORT 1
  input  logic                                 alloc1_valid,            // never without alloc0_valid
  input  logic [UOP_W-1:0]                     alloc1_uop,
  input  logic                                 alloc1_load,
  input  logic                                 alloc1_store,
  input  logic                                 alloc1_dest_valid,
  input  logic [TAG_W-1:0]                     alloc1_dest_tag,
  input  logic [TAG_W-1:0]                     alloc1_src1_tag,
  input  logic                                 alloc1_src1_ready,
  input  logic [TAG_W-1:0]                     alloc1_src2_tag,
  input  logic                                 alloc1_src2_ready,
  input  logic                                 alloc1_barrier,
  input  logic [SPTR_W-1:0]                    alloc1_sptr,
  input  logic [AGE_W-1:0]                     alloc1_age,

  // FLUSH
  input  logic                                 flush_valid,
  input  logic [AGE_W-1:0]                     flush_age,

  // WAKEUP, CANCEL AND STORE EVENTS
  input  logic [QUEUES-1:0]                    bcast_valid,
  input  logic [QUEUES*TAG_W-1:0]              bcast_tag,
  input  logic [QUEUES*BMASK_W-1:0]            bcast_mask,
  input  logic [EXT_LANES-1:0]                 ext_valid,
  input  logic [EXT_LANES*TAG_W-1:0]           ext_tag,
  input  logic [QUEUES-1:0]                    cancel_pipe,
  input  logic [STQ_EVENTS-1:0]                stq_valid,
  input  logic [STQ_EVENTS*SPTR_W-1:0]         stq_ptr,

  // ISSUE AND GRANT
  output logic                                 issue_valid,
  output logic [UOP_W-1:0]                     issue_uop,
  output logic                                 issue_load,
  output logic                                 issue_store,
  output logic                                 issue_dest_valid,
  output logic [TAG_W-1:0]                     issue_dest_tag,
  output logic [TAG_W-1:0]                     issue_src1_tag,
  output logic [TAG_W-1:0]                     issue_src2_tag,
  output logic [SPTR_W-1:0]                    issue_sptr,
  output logic [AGE_W-1:0]                     issue_age,
  output logic [BMASK_W-1:0]                   issue_mask,
  output logic                                 grant_valid,
  output logic [TAG_W-1:0]                     grant_tag,
  output logic [BMASK_W-1:0]                   grant_mask,

  // CREDITS AND ACTIVITY
  output logic [5:0]                           free_count,              // entries that left at the end of the last cycle
  output logic [1:0]                           drop_count,              // ports dropped in the last cycle
  output logic                                 busy
);

  localparam int CARRY_W = BMASK_W - QUEUES;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                            tile_rst_n;
  logic [QUEUES-1:0]               cancel_q;
  logic                            tile_clk;

  logic [QUEUES-1:0]               entry_bcast_live;
  logic [QUEUES*TAG_W-1:0]         entry_bcast_tag;
  logic [QUEUES*CARRY_W-1:0]       entry_bcast_carry;
  logic [EXT_LANES-1:0]            entry_ext_valid;
  logic [EXT_LANES*TAG_W-1:0]      entry_ext_tag;
  logic                            slot_bcast_enable;
  logic [QUEUES-1:0]               slot_bcast_live;
  logic [QUEUES*TAG_W-1:0]         slot_bcast_tag;
  logic [QUEUES*CARRY_W-1:0]       slot_bcast_carry;
  logic [EXT_LANES-1:0]            slot_ext_valid;
  logic [EXT_LANES*TAG_W-1:0]      slot_ext_tag;
  logic [STQ_EVENTS-1:0]           entry_stq_valid;
  logic [STQ_EVENTS*SPTR_W-1:0]    entry_stq_ptr;

  logic [DEPTH-1:0]                free;
  logic [DEPTH-1:0]                first_free;
  logic [DEPTH-1:0]                spare;            // free, other than the lowest
  logic [DEPTH-1:0]                second_free;
  logic [DEPTH-1:0]                write;
  logic                            drop0;
  logic                            drop1;
  logic                            taken;            // a slot is written into an entry
  logic [COUNT_W-1:0]              leave_count;
  logic [COUNT_W-1:0]              left_count;       // drives free_count

  logic [1:0][UOP_W-1:0]           slot_uop;
  logic [1:0]                      slot_load;
  logic [1:0]                      slot_store;
  logic [1:0]                      slot_dest_valid;
  logic [1:0][TAG_W-1:0]           slot_dest_tag;
  logic [1:0][TAG_W-1:0]           slot_src1_tag;
  logic [1:0][TAG_W-1:0]           slot_src2_tag;
  logic [1:0]                      slot_src1_given;  // ready at dispatch
  logic [1:0]                      slot_src2_given;
  logic [1:0]                      slot_barrier;
  logic [1:0][SPTR_W-1:0]          slot_sptr;
  logic [1:0][AGE_W-1:0]           slot_age;
  logic [1:0]                      slot_src1_ready;
  logic [1:0]                      slot_src2_ready;
  logic [1:0][MASK_W-1:0]          slot_src1_mask;
  logic [1:0][MASK_W-1:0]          slot_src2_mask;

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                eligible;
  logic [DEPTH-1:0]                leaving;
  logic [DEPTH-1:0]                removed;
  logic [DEPTH-1:0]                wakes;
  logic [DEPTH-1:0]                grant;
  logic [DEPTH-1:0][UOP_W-1:0]     entry_uop;
  logic [DEPTH-1:0]                entry_load;
  logic [DEPTH-1:0]                entry_store;
  logic [DEPTH-1:0]                entry_dest_valid;
  logic [DEPTH-1:0][TAG_W-1:0]     entry_dest_tag;
  logic [DEPTH-1:0][TAG_W-1:0]     entry_src1_tag;
  logic [DEPTH-1:0][TAG_W-1:0]     entry_src2_tag;
  logic [DEPTH-1:0][SPTR_W-1:0]    entry_sptr;
  logic [DEPTH-1:0][AGE_W-1:0]     entry_age;
  logic [DEPTH-1:0][BMASK_W-1:0]   entry_mask;

  logic                            any_eligible;
  logic                            wake_eligible;
  logic                            granted_wakes;
  logic                            granted_removed;
  logic                            issue_next;
  logic [UOP_W-1:0]                read_uop;
  logic                            read_load;
  logic                            read_store;
  logic                            read_dest_valid;
  logic [TAG_W-1:0]                read_dest_tag;
  logic [TAG_W-1:0]                read_src1_tag;
  logic [TAG_W-1:0]                read_src2_tag;
  logic [SPTR_W-1:0]               read_sptr;
  logic [AGE_W-1:0]                read_age;
  logic [BMASK_W-1:0]              read_mask;
  logic                            issue_clk;
  logic                            grant_clk;

  // RESET AND CANCEL
  // Both sit on the tile's input clock ahead of the tile gate.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      cancel_q <= '0;
    end else begin
      cancel_q <= cancel_pipe;
    end
  end

  // TILE CLOCK GATE
  clock_gate u_tile_gate (
    .clk         (core_clk),
    .enable      (busy | alloc0_valid | ~core_rst_n | ~tile_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // WAKEUP INPUTS
  // Entries use the wakeups only while the tile is busy and the allocation
  // slots only while port 0 is valid, so the entry copy starts from a register.
  rs_tile_wakeup_bus u_entry_bus (
    .bcast_enable   (busy),
    .ext_enable     (busy),
    .cancel         (cancel_q),
    .bcast_valid    (bcast_valid),
    .bcast_tag      (bcast_tag),
    .bcast_mask     (bcast_mask),
    .ext_valid      (ext_valid),
    .ext_tag        (ext_tag),
    .live_valid     (entry_bcast_live),
    .live_tag       (entry_bcast_tag),
    .live_carry     (entry_bcast_carry),
    .live_ext_valid (entry_ext_valid),
    .live_ext_tag   (entry_ext_tag)
  );

  // The slots of a flush group take only the wake_ lanes. A load that this
  // flush removes can still broadcast now, and rename may have given its tag
  // to a micro-op of the group.
  assign slot_bcast_enable = alloc0_valid & ~flush_valid;

  rs_tile_wakeup_bus u_slot_bus (
    .bcast_enable   (slot_bcast_enable),
    .ext_enable     (alloc0_valid),
    .cancel         (cancel_q),
    .bcast_valid    (bcast_valid),
    .bcast_tag      (bcast_tag),
    .bcast_mask     (bcast_mask),
    .ext_valid      (ext_valid),
    .ext_tag        (ext_tag),
    .live_valid     (slot_bcast_live),
    .live_tag       (slot_bcast_tag),
    .live_carry     (slot_bcast_carry),
    .live_ext_valid (slot_ext_valid),
    .live_ext_tag   (slot_ext_tag)
  );

  // Only valid entries wait on a store, so the store events are held at zero
  // while the tile is idle.
  assign entry_stq_valid = stq_valid & {STQ_EVENTS{busy}};
  assign entry_stq_ptr = stq_ptr & {(STQ_EVENTS*SPTR_W){busy}};

  // ENTRY CHOICE
  assign free = ~entry_valid;

  assign spare = free & ~first_free;

  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    localparam logic [DEPTH-1:0] BELOW = (DEPTH'(1) << i) - DEPTH'(1);
    assign first_free[i] = free[i] & ~|(free & BELOW);
    assign second_free[i] = spare[i] & ~|(spare & BELOW);
  end

  assign write = (first_free & {DEPTH{alloc0_valid}}) | (second_free & {DEPTH{alloc1_valid}});
  assign drop0 = alloc0_valid & ~|free;
  assign drop1 = alloc1_valid & ~|spare;
  assign taken = (alloc0_valid & ~drop0) | (alloc1_valid & ~drop1);

  // ALLOCATION SLOTS
  assign slot_uop = {alloc1_uop, alloc0_uop};
  assign slot_load = {alloc1_load, alloc0_load};
  assign slot_store = {alloc1_store, alloc0_store};
  assign slot_dest_valid = {alloc1_dest_valid, alloc0_dest_valid};
  assign slot_dest_tag = {alloc1_dest_tag, alloc0_dest_tag};
  assign slot_src1_tag = {alloc1_src1_tag, alloc0_src1_tag};
  assign slot_src2_tag = {alloc1_src2_tag, alloc0_src2_tag};
  assign slot_src1_given = {alloc1_src1_ready, alloc0_src1_ready};
  assign slot_src2_given = {alloc1_src2_ready, alloc0_src2_ready};
  assign slot_barrier = {alloc1_barrier, alloc0_barrier};
  assign slot_sptr = {alloc1_sptr, alloc0_sptr};
  assign slot_age = {alloc1_age, alloc0_age};

  // Sources being allocated see the same wakeups as the entries.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic              src1_hit_bcast;
    logic              src1_hit_ext;
    logic [MASK_W-1:0] src1_hit_mask;
    logic              src2_hit_bcast;
    logic              src2_hit_ext;
    logic [MASK_W-1:0] src2_hit_mask;

    rs_tile_wakeup u_src1_wakeup (
      .tag         (slot_src1_tag[s]),
      .bcast_live  (slot_bcast_live),
      .bcast_tag   (slot_bcast_tag),
      .bcast_carry (slot_bcast_carry),
      .ext_valid   (slot_ext_valid),
      .ext_tag     (slot_ext_tag),
      .hit_bcast   (src1_hit_bcast),
      .hit_ext     (src1_hit_ext),
      .hit_mask    (src1_hit_mask)
    );

    rs_tile_wakeup u_src2_wakeup (
      .tag         (slot_src2_tag[s]),
      .bcast_live  (slot_bcast_live),
      .bcast_tag   (slot_bcast_tag),
      .bcast_carry (slot_bcast_carry),
      .ext_valid   (slot_ext_valid),
      .ext_tag     (slot_ext_tag),
      .hit_bcast   (src2_hit_bcast),
      .hit_ext     (src2_hit_ext),
      .hit_mask    (src2_hit_mask)
    );

    assign slot_src1_ready[s] = slot_src1_given[s] | src1_hit_bcast | src1_hit_ext;
    assign slot_src2_ready[s] = slot_src2_given[s] | src2_hit_bcast | src2_hit_ext;
    assign slot_src1_mask[s] = src1_hit_mask & {MASK_W{~src1_hit_ext}};
    assign slot_src2_mask[s] = src2_hit_mask & {MASK_W{~src2_hit_ext}};
  end

  // ENTRIES
  // Port 1 always lands in the second free entry, so that select bit also
  // steers each entry's write data.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rs_tile_entry u_entry (
      .clk              (tile_clk),
      .rst_n            (tile_rst_n),
      .scan_en          (scan_en),
      .cancel           (cancel_q),
      .write            (write[i]),
      .write_uop        (slot_uop[second_free[i]]),
      .write_load       (slot_load[second_free[i]]),
      .write_store      (slot_store[second_free[i]]),
      .write_dest_valid (slot_dest_valid[second_free[i]]),
      .write_dest_tag   (slot_dest_tag[second_free[i]]),
      .write_src1_tag   (slot_src1_tag[second_free[i]]),
      .write_src1_ready (slot_src1_ready[second_free[i]]),
      .write_src1_mask  (slot_src1_mask[second_free[i]]),
      .write_src2_tag   (slot_src2_tag[second_free[i]]),
      .write_src2_ready (slot_src2_ready[second_free[i]]),
      .write_src2_mask  (slot_src2_mask[second_free[i]]),
      .write_barrier    (slot_barrier[second_free[i]]),
      .write_sptr       (slot_sptr[second_free[i]]),
      .write_age        (slot_age[second_free[i]]),
      .bcast_live       (entry_bcast_live),
      .bcast_tag        (entry_bcast_tag),
      .bcast_carry      (entry_bcast_carry),
      .ext_valid        (entry_ext_valid),
      .ext_tag          (entry_ext_tag),
      .stq_valid        (entry_stq_valid),
      .stq_ptr          (entry_stq_ptr),
      .flush_valid      (flush_valid),
      .flush_age        (flush_age),
      .grant            (grant[i]),
      .valid            (entry_valid[i]),
      .eligible         (eligible[i]),
      .leaving          (leaving[i]),
      .removed          (removed[i]),
      .uop              (entry_uop[i]),
      .load             (entry_load[i]),
      .store            (entry_store[i]),
      .dest_valid       (entry_dest_valid[i]),
      .dest_tag         (entry_dest_tag[i]),
      .src1_tag         (entry_src1_tag[i]),
      .src2_tag         (entry_src2_tag[i]),
      .sptr             (entry_sptr[i]),
      .age              (entry_age[i]),
      .issue_mask       (entry_mask[i]),
      .wakes            (wakes[i])
    );
  end

  // SELECT
  rs_tile_select #(
    .DEPTH (DEPTH)
  ) u_select (
    .clk      (tile_clk),
    .write    (write),
    .eligible (eligible),
    .grant    (grant)
  );

  // READ
  always_comb begin
    read_uop = '0;
    read_load = 1'b0;
    read_store = 1'b0;
    read_dest_valid = 1'b0;
    read_dest_tag = '0;
    read_src1_tag = '0;
    read_src2_tag = '0;
    read_sptr = '0;
    read_age = '0;
    read_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_uop = read_uop | ({UOP_W{grant[i]}} & entry_uop[i]);
      read_load = read_load | (grant[i] & entry_load[i]);
      read_store = read_store | (grant[i] & entry_store[i]);
      read_dest_valid = read_dest_valid | (grant[i] & entry_dest_valid[i]);
      read_dest_tag = read_dest_tag | ({TAG_W{grant[i]}} & entry_dest_tag[i]);
      read_src1_tag = read_src1_tag | ({TAG_W{grant[i]}} & entry_src1_tag[i]);
      read_src2_tag = read_src2_tag | ({TAG_W{grant[i]}} & entry_src2_tag[i]);
      read_sptr = read_sptr | ({SPTR_W{grant[i]}} & entry_sptr[i]);
      read_age = read_age | ({AGE_W{grant[i]}} & entry_age[i]);
      read_mask = read_mask | ({BMASK_W{grant[i]}} & entry_mask[i]);
    end
  end

  // ISSUE AND GRANT REGISTERS
  // An entry that the flush removes in its grant cycle issues nothing.
  assign any_eligible = |eligible;
  assign wake_eligible = |(eligible & wakes);
  assign granted_wakes = |(grant & wakes);
  assign granted_removed = |(grant & removed);
  assign issue_next = any_eligible & ~granted_removed;

  clock_gate u_issue_gate (
    .clk         (tile_clk),
    .enable      (any_eligible),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_uop <= read_uop;
    issue_load <= read_load;
    issue_store <= read_store;
    issue_dest_valid <= read_dest_valid;
    issue_dest_tag <= read_dest_tag;
    issue_src1_tag <= read_src1_tag;
    issue_src2_tag <= read_src2_tag;
    issue_sptr <= read_sptr;
    issue_age <= read_age;
    issue_mask <= read_mask;
  end

  // The broadcast copies load only when some eligible entry could wake
  // others, which keeps the spine quiet for stores.
  clock_gate u_grant_gate (
    .clk         (tile_clk),
    .enable      (wake_eligible),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_tag <= read_dest_tag;
    grant_mask <= read_mask;
  end

  always_ff @(posedge tile_clk) begin
    if (!tile_rst_n) begin
      issue_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
      grant_valid <= granted_wakes & ~granted_removed;
    end
  end

  // CREDITS
  // Both counts leave through registers, because the flush compare, the
  // count and the spine to the credit adders do not fit in one cycle.
  always_comb begin
    leave_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leave_count = leave_count + COUNT_W'(leaving[i] | removed[i]);
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!tile_rst_n) begin
      left_count <= '0;
      drop_count <= '0;
    end else begin
      left_count <= leave_count;
      drop_count <= {drop0 & drop1, drop0 ^ drop1};
    end
  end

  assign free_count = 6'(left_count);

  // BUSY
  // A valid entry either stays or is counted in the next free_count, so the
  // valid bits alone keep the gate open until that count is back to zero.
  always_ff @(posedge tile_clk) begin
    if (!tile_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|entry_valid) | taken | issue_next | drop0 | drop1;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
