// Store-status table and the barrier lookup of the dispatch group.
module rs_store_table
  import rs_pkg::SLOTS, rs_pkg::AGE_W, rs_pkg::SPTR_W, rs_pkg::STQ_EVENTS;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // DISPATCH REGISTER
  input  logic [SLOTS-1:0]                    slot_valid,
  input  logic [SLOTS-1:0]                    slot_present,  // before the reset stages qualify it
  input  logic [SLOTS-1:0]                    slot_load,
  input  logic [SLOTS-1:0]                    slot_store,
  input  logic [SLOTS-1:0]                    slot_barrier,
  input  logic [SLOTS-1:0][SPTR_W-1:0]        slot_sptr,
  input  logic [SLOTS-1:0][AGE_W-1:0]         slot_age,
  input  logic                                flush_present, // before the reset stages qualify it
  input  logic [AGE_W-1:0]                    port_flush_age, // disp_flush_age, a cycle ahead of flush_present

  // REGISTERED STORE EVENTS
  input  logic [STQ_EVENTS-1:0]               stq_valid,
  input  logic [STQ_EVENTS-1:0][SPTR_W-1:0]   stq_ptr,

  output logic [SLOTS-1:0]                    barrier
);

  localparam int ENTRIES = 64;
  localparam int INDEX_W = SPTR_W - 1;

  logic [ENTRIES-1:0]              pending;
  logic [ENTRIES-1:0]              wrap;
  logic [ENTRIES-1:0][AGE_W-1:0]   age;
  logic [ENTRIES-1:0]              write;
  logic [ENTRIES-1:0]              named;     // a store of the group names the index
  logic [ENTRIES-1:0]              write_wrap;
  logic [ENTRIES-1:0][AGE_W-1:0]   write_age;
  logic                            match;
  logic                            pick;
  logic [ENTRIES-1:0]              resolved;  // an stq_ event names the entry's store
  logic [ENTRIES-1:0]              flushed;   // the entry's store is as young as the flush or younger
  logic [ENTRIES-1:0][AGE_W-1:0]   next_age;
  logic [ENTRIES-1:0]              next_hit;
  logic [ENTRIES-1:0]              flush_hit;
  logic [AGE_W-1:0]                distance;
  logic [ENTRIES-1:0]              live;
  logic [2*ENTRIES-1:0]            lookup;    // indexed by the whole pointer
  logic [SLOTS-1:0]                table_hit;
  logic [SLOTS-1:0]                group_hit;

  // TABLE WRITES
  // Where two stores of one group name the same index, the younger one wins.
  // The fields are chosen from the slots as captured, and only the write
  // enables wait for the reset stages, which keeps take off the age path.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = 1'b0;
      named[e] = 1'b0;
      write_wrap[e] = 1'b0;
      write_age[e] = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        match = slot_store[i] & (slot_sptr[i][INDEX_W-1:0] == INDEX_W'(e));
        pick = slot_present[i] & match & ~named[e];
        write_wrap[e] = write_wrap[e] | (pick & slot_sptr[i][INDEX_W]);
        write_age[e] = write_age[e] | ({AGE_W{pick}} & slot_age[i]);
        named[e] = named[e] | pick;
        write[e] = write[e] | (slot_valid[i] & match);
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic             wrap_q;
    logic [AGE_W-1:0] age_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      wrap_q <= write_wrap[e];
      age_q <= write_age[e];
    end

    assign wrap[e] = wrap_q;
    assign age[e] = age_q;
  end

  // FLUSH COMPARE
  // Each entry's age is compared with the flush age at the port, a cycle
  // before the flush acts, so that the compare stays off the barrier path.
  // The age is the one the entry holds in the next cycle, after this
  // cycle's writes.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_age[e] = write[e] ? write_age[e] : age[e];
      distance = next_age[e] - port_flush_age;
      next_hit[e] = ~distance[AGE_W-1];
    end
  end

  always_ff @(posedge core_clk) begin
    flush_hit <= next_hit;
  end

  // EVENT AND FLUSH CLEARS
  // The flush is used as captured. The only cycle in which the reset stages
  // hold it back while the table is out of reset is the last one before
  // slots are taken, and no entry is pending then.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      resolved[e] = 1'b0;
      for (int k = 0; k < STQ_EVENTS; k++) begin
        resolved[e] = resolved[e] | (stq_valid[k] & (stq_ptr[k] == {wrap[e], INDEX_W'(e)}));
      end
      flushed[e] = flush_present & flush_hit[e];
    end
  end

  assign live = pending & ~resolved & ~flushed;

  // A store's own dispatch write wins over an event or a flush on its index.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= live | write;
    end
  end

  // BARRIER LOOKUP
  // The table is read after this cycle's events and flush. An older store
  // in the same group sets the barrier by itself. The barrier counts only
  // for valid slots, so the group may use the slots as captured.
  assign lookup = {live & wrap, live & ~wrap};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      table_hit[i] = lookup[slot_sptr[i]];
      group_hit[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        group_hit[i] = group_hit[i] | (slot_present[j] & slot_store[j] & (slot_sptr[j] == slot_sptr[i]));
      end
    end
  end

  assign barrier = slot_barrier & slot_load & (table_hit | group_hit);

endmodule
