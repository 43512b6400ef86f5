module duckweed_rs_tb;
  import rs_bench_pkg::*;

  // DESIGN PORTS
  `include "duckweed_rs_ports.svh"

  duckweed_rs dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .disp_valid       (disp_valid),
    .disp_queue       (disp_queue),
    .disp_uop         (disp_uop),
    .disp_load        (disp_load),
    .disp_store       (disp_store),
    .disp_dest_valid  (disp_dest_valid),
    .disp_dest_tag    (disp_dest_tag),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_src2_ready  (disp_src2_ready),
    .disp_barrier     (disp_barrier),
    .disp_sptr        (disp_sptr),
    .disp_flush       (disp_flush),
    .disp_flush_age   (disp_flush_age),
    .credit_count     (credit_count),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .cancel_pipe      (cancel_pipe),
    .stq_resolve_valid(stq_resolve_valid),
    .stq_resolve_ptr  (stq_resolve_ptr),
    .stq_retire_valid (stq_retire_valid),
    .stq_retire_ptr   (stq_retire_ptr),
    .fill_in_valid    (fill_in_valid),
    .fill_in_data     (fill_in_data),
    .fill_out_valid   (fill_out_valid),
    .fill_out_data    (fill_out_data),
    .issue_valid      (issue_valid),
    .issue_uop        (issue_uop),
    .issue_load       (issue_load),
    .issue_store      (issue_store),
    .issue_dest_valid (issue_dest_valid),
    .issue_dest_tag   (issue_dest_tag),
    .issue_src1_tag   (issue_src1_tag),
    .issue_src2_tag   (issue_src2_tag),
    .issue_sptr       (issue_sptr),
    .issue_age        (issue_age),
    .issue_mask       (issue_mask),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // Single slave on the bus, so its own ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  // Half periods are rounded to whole picoseconds, so that every simulator places the edges alike. The fabric
  // clock starts at an odd offset so that its edges seldom meet those of the core clock.
  localparam real FABRIC_START_NS = 0.731;
  localparam real FABRIC_HALF_NS = 1.25;

  real core_period_ns;
  real core_half_ns;

  initial begin
    core_period_ns = 1.06667;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.06667;
    core_half_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_clk = 1'b0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_START_NS);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // rising fabric edges with core_rst_n high since its last release
  int core_high_edges;

  always @(posedge fabric_clk) begin
    if (core_rst_n !== 1'b1) core_high_edges <= 0;
    else if (core_high_edges < 1000) core_high_edges <= core_high_edges + 1;
  end

  // The edge count after a release is defined only when core_rst_n does not change within a flop's setup and hold
  // window of a rising fabric edge. Directed releases wait for a falling core edge at least 0.2 ns from one.
  function automatic bit release_clear_of_fabric();
    real phase;
    phase = $realtime + 2.0 * core_half_ns - FABRIC_START_NS;
    phase = phase - 2.0 * FABRIC_HALF_NS * $floor(phase / (2.0 * FABRIC_HALF_NS));
    return phase > 0.2 && phase < 2.0 * FABRIC_HALF_NS - 0.2;
  endfunction

  // RUN CONTROL
  string            test_name;
  int               seed;
  bench_environment env;

  task automatic end_failed();
    $display("BENCH FAIL test=%s seed=%0d cycle=%0d", test_name, seed, env.core_cycle);
    $error("bench failed");
    $finish;
  endtask

  function automatic design_outputs_t sample_outputs();
    design_outputs_t out;
    out.issue_valid = issue_valid;
    out.issue_uop = issue_uop;
    out.issue_load = issue_load;
    out.issue_store = issue_store;
    out.issue_dest_valid = issue_dest_valid;
    out.issue_dest_tag = issue_dest_tag;
    out.issue_src1_tag = issue_src1_tag;
    out.issue_src2_tag = issue_src2_tag;
    out.issue_sptr = issue_sptr;
    out.issue_age = issue_age;
    out.issue_mask = issue_mask;
    out.credit_count = credit_count;
    out.fill_out_valid = fill_out_valid;
    out.fill_out_data = fill_out_data;
    return out;
  endfunction

  function automatic void drive_inputs();
    core_rst_n = !env.core_reset_hold;
    for (int n = 0; n < 8; n++) begin
      disp_valid[n] = env.cycle_slot[n].valid;
      disp_queue[3 * n +: 3] = env.cycle_slot[n].queue;
      disp_uop[40 * n +: 40] = env.cycle_slot[n].uop;
      disp_load[n] = env.cycle_slot[n].load;
      disp_store[n] = env.cycle_slot[n].store;
      disp_dest_valid[n] = env.cycle_slot[n].dest_valid;
      disp_dest_tag[8 * n +: 8] = env.cycle_slot[n].dest_tag;
      disp_src1_tag[8 * n +: 8] = env.cycle_slot[n].src1_tag;
      disp_src2_tag[8 * n +: 8] = env.cycle_slot[n].src2_tag;
      disp_src1_ready[n] = env.cycle_slot[n].src1_ready;
      disp_src2_ready[n] = env.cycle_slot[n].src2_ready;
      disp_barrier[n] = env.cycle_slot[n].barrier;
      disp_sptr[7 * n +: 7] = env.cycle_slot[n].sptr;
      wake_valid[n] = env.cycle_wake_valid[n];
      wake_tag[8 * n +: 8] = env.cycle_wake_tag[n];
    end
    disp_flush = env.cycle_flush;
    disp_flush_age = env.cycle_flush_age;
    cancel_pipe = env.cycle_cancel;
    stq_resolve_valid = env.cycle_resolve_valid;
    for (int n = 0; n < 4; n++) stq_resolve_ptr[7 * n +: 7] = env.cycle_resolve_ptr[n];
    stq_retire_valid = env.cycle_retire_valid;
    for (int n = 0; n < 2; n++) stq_retire_ptr[7 * n +: 7] = env.cycle_retire_ptr[n];
    fill_in_valid = env.cycle_fill_valid;
    fill_in_data = env.cycle_fill_data;
  endfunction

  // One process does the work of every core cycle, and the run sequences wait for it.
  event      cycle_done;
  bit        bench_started;

  int        mismatch_cycles;
  int        failing_cycles;

  // In four states the clock's first value at time zero is a falling edge, which is not a cycle.
  always @(negedge core_clk) begin
    if (bench_started && $realtime > 0.0) begin
      env.begin_cycle(sample_outputs());
      drive_inputs();
      env.end_cycle();
      if (env.failed) begin
        failing_cycles++;
        env.failed = 1'b0;
        if (failing_cycles >= mismatch_cycles || env.core_cycle > env.cycle_limit) end_failed();
      end
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    for (int n = 0; n < count; n++) tick();
  endtask

  // AHB MASTER
  // It drives and samples at falling edges of fabric_clk, so every value it reads is the one the next rising edge takes.
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_DATA = 1;
  localparam int MASTER_NONE = 2;

  bit        ahb_request;
  bit        ahb_finished;
  bit        request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [2:0]  request_size;
  bit [1:0]  request_trans;
  bit        request_select;
  bit        result_error;
  bit [31:0] result_data;
  int        result_start;
  int        result_end;
  int        result_waits;
  bit        result_abandoned;
  bit        result_started;
  bit        result_transfer;
  int        fabric_reset_request;
  int        fabric_reset_left;
  int        fabric_reset_at_wait;
  int        fabric_reset_length;
  int        master_state;
  bit        data_first;
  bit        error_first;
  bit        bus_checks_on;
  int        ahb_transfers;
  int        request_edge;    // 0, or the fabric edge after a core reset release that takes the address phase

  task automatic finish_transfer();
    fabric_reset_at_wait = 0;
    result_end = env.core_cycle;
    master_state = MASTER_IDLE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_finished = 1'b1;
  endtask

  task automatic fabric_edge();
    bit reset_sampled;
    reset_sampled = fabric_rst_n === 1'b0;

    // bus state seen by the next rising edge
    if (reset_sampled) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        env.fail($sformatf("AHB: hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end else if (master_state != MASTER_DATA && bus_checks_on) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        env.fail($sformatf("AHB: idle bus shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end

    // transfer under way
    if (master_state == MASTER_NONE) begin
      result_started = 1'b1;
      result_start = env.core_cycle;
      finish_transfer();
    end else if (master_state == MASTER_DATA) begin
      if (reset_sampled) begin
        result_abandoned = 1'b1;
        result_started = 1'b1;
        finish_transfer();
      end else begin
        if (data_first) begin
          data_first = 1'b0;
          result_started = 1'b1;
          result_start = env.core_cycle;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr = '0;
          ahb_hwrite = 1'b0;
          ahb_hwdata = request_data;
        end
        if (ahb_hreadyout === 1'b1) begin
          result_error = ahb_hresp === 1'b1;
          result_data = ahb_hrdata;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) env.fail("AHB: hresp unknown at the end of a transfer");
          if (ahb_hresp === 1'b1 && !error_first) env.fail("AHB: ERROR response without its first cycle");
          if (ahb_hresp === 1'b0 && error_first) env.fail("AHB: ERROR response ended as OKAY");
          if (!request_write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) env.fail("AHB: read data unknown");
          finish_transfer();
        end else if (ahb_hreadyout === 1'b0) begin
          if (ahb_hresp === 1'b1 && error_first) env.fail("AHB: ERROR response held hreadyout low for more than one cycle");
          if (ahb_hresp === 1'b1) error_first = 1'b1;
          else if (ahb_hresp === 1'b0 && error_first) env.fail("AHB: hresp fell inside an ERROR response");
          else if (ahb_hresp !== 1'b0) env.fail("AHB: hresp unknown");
          result_waits++;
          if (fabric_reset_at_wait > 0 && result_waits == fabric_reset_at_wait) fabric_reset_request = fabric_reset_length;
          if (result_waits > 2000) begin
            env.fail("AHB: transfer never completed");
            finish_transfer();
          end
        end else begin
          env.fail("AHB: hreadyout unknown");
          finish_transfer();
        end
      end
    end

    // fabric reset for the next rising edge
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) fabric_rst_n = 1'b1;
    end else if (fabric_reset_request > 0) begin
      fabric_rst_n = 1'b0;
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
    end

    // next address phase
    if (ahb_request && request_edge > 0 && core_rst_n === 1'b1 && core_high_edges >= request_edge) begin
      env.fail($sformatf("bench: transfer missed fabric edge %0d after the core reset", request_edge));
      request_edge = 0;
    end
    if (master_state == MASTER_IDLE && ahb_request && fabric_rst_n === 1'b1 && !reset_sampled
        && (request_edge == 0 || (core_rst_n === 1'b1 && core_high_edges == request_edge - 1))) begin
      ahb_request = 1'b0;
      request_edge = 0;
      ahb_transfers++;
      result_error = 1'b0;
      result_data = '0;
      result_waits = 0;
      result_abandoned = 1'b0;
      result_transfer = request_select && request_trans[1];
      error_first = 1'b0;
      data_first = 1'b1;
      ahb_hsel = request_select;
      ahb_haddr = request_address;
      ahb_htrans = request_trans;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      master_state = result_transfer ? MASTER_DATA : MASTER_NONE;
    end
  endtask

  initial begin
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_request = 1'b0;
    ahb_finished = 1'b0;
    fabric_reset_request = 0;
    fabric_reset_left = 4;
    fabric_reset_at_wait = 0;
    fabric_reset_length = 0;
    master_state = MASTER_IDLE;
    bus_checks_on = 1'b0;
    ahb_transfers = 0;
    request_edge = 0;
    forever begin
      @(negedge fabric_clk);
      fabric_edge();
      if (fabric_rst_n === 1'b1 && fabric_reset_left == 0) bus_checks_on = 1'b1;
    end
  end

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                              bit [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_post(write, address, data, size, trans, select);
    ahb_wait();
  endtask

  task automatic ahb_post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                          bit [1:0] trans = 2'b10, bit select = 1'b1);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_select = select;
    result_started = 1'b0;
    ahb_finished = 1'b0;
    ahb_request = 1'b1;
  endtask

  task automatic ahb_wait();
    while (!ahb_finished) tick();
    ahb_finished = 1'b0;
  endtask

  function automatic void check_okay(string what);
    if (result_abandoned) env.fail($sformatf("AHB: %s abandoned", what));
    else if (result_error) env.fail($sformatf("AHB: %s answered ERROR", what));
    else if (result_waits < 4) env.fail($sformatf("AHB: %s answered after %0d wait states, fewer than four", what, result_waits));
  endfunction

  task automatic reg_read(bit [11:0] address);
    ahb_transfer(1'b0, address, '0);
    check_okay($sformatf("read of %h", address));
    if (!result_error && !result_abandoned) env.check_register(address, result_data, result_start, result_end);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    ahb_transfer(1'b1, address, data);
    check_okay($sformatf("write of %h", address));
    if (!result_error && !result_abandoned) env.apply_write(address, data, result_start, result_end);
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size);
    ahb_transfer(write, address, data, size);
    if (!result_error) env.fail($sformatf("AHB: size %0d access to %h was not answered ERROR", size, address));
  endtask

  task automatic read_all_counters();
    for (int n = 0; n < 16; n++) reg_read(12'(4 * n));
    reg_read(ADDRESS_COUNT_HI);
  endtask

  // The model leaves unjudged whatever the first reset has not yet defined.
  task automatic start_run();
    int release_cycle;
    env.core_reset_hold = 1'b1;
    env.checks_on = 1'b1;
    ticks(6);
    env.core_reset_hold = 1'b0;
    release_cycle = env.core_cycle + 1;
    while (!env.rename_on) tick();
    read_after_core_reset(ADDRESS_CONFIG, release_cycle);
  endtask

  task automatic drain();
    int waited;
    env.auto_dispatch = 1'b0;
    waited = 0;
    while (!env.settled()) begin
      tick();
      waited++;
      if (waited > 4000) begin
        env.fail($sformatf("drain: %0d micro-ops live, oldest age %0d in queue %0d (left %b, done %b)",
                       env.rob_count, env.rob_head, env.rob[env.rob_head].queue, env.rob[env.rob_head].left, env.rob[env.rob_head].done));
        end_failed();
      end
    end
    ticks(4);
  endtask

  task automatic finish_run();
    longint expected;
    drain();
    for (int queue = 0; queue < 8; queue++) begin
      if (env.credits[queue] + env.credits_arriving[queue] != env.depth) begin
        env.fail($sformatf("credit balance: rename holds %0d env.credits for queue %0d after the drain, DEPTH is %0d",
                       env.credits[queue] + env.credits_arriving[queue], queue, env.depth));
      end
      expected = env.sent_total[queue] + longint'(env.depth) * env.startups - env.lost_at_reset[queue];
      if (env.returned_total[queue] != expected) begin
        env.fail($sformatf("credit balance: queue %0d returned %0d env.credits, expected %0d", queue,
                       env.returned_total[queue], expected));
      end
    end
    $display("CREDITS returned %0d for %0d micro-ops sent, %0d start-ups of %0d, %0d lost in resets",
             env.returned_total.sum(), env.sent_total.sum(), env.startups, env.depth, env.lost_at_reset.sum());
    reg_read(ADDRESS_STATUS);
    if (!env.breach_allowed && result_data != 0) env.fail($sformatf("STATUS reads %h at the end", result_data));
    if (env.breach_allowed && result_data != 0) env.fail($sformatf("STATUS reads %h after it was cleared", result_data));
    if (env.failed || env.mismatches != 0) end_failed();
    $display("RUN test=%s seed=%0d cycles=%0d transfers=%0d loads missed=%0d dropped=%0d", test_name, seed,
             env.core_cycle, ahb_transfers, env.loads_missed, env.loads_dropped);
    $display("BENCH PASS");
    $finish;
  endtask

  // every queue in the mask filled to DEPTH with micro-ops waiting for the gate tag
  task automatic fill_behind(int gate, bit [7:0] queues, int per_cycle);
    bit any;
    bit with_dest;
    int kind;
    int queued [8];
    do begin
      any = 1'b0;
      for (int queue = 0; queue < 8; queue++) queued[queue] = 0;
      for (int round = 0; round < per_cycle; round++) begin
        for (int queue = 0; queue < 8; queue++) begin
          if (queues[queue] && env.credits[queue] - queued[queue] > 0 && env.directed_slot.size() < 8) begin
            kind = env.workload_kind(queue);
            with_dest = kind == 1 && env.tag_free.size() > 16 && env.rng.chance(75);
            void'(env.put_op(queue, kind, with_dest, gate));
            queued[queue]++;
            any = 1'b1;
          end
        end
      end
      if (any) tick();
    end while (any);
  endtask

  // WORKLOAD
  
  task automatic run_workload();
    int  gate;
    int  previous;
    int  queue;
    real rate;
    env.quiet_profile();
    env.fill_percent = 50;
    env.load_percent = 60;
    env.store_percent = 40;
    env.dest_percent = 75;
    env.hit_delay_low = 3;
    env.hit_delay_high = 4;
    start_run();

    // full queues, then eight dispatches and eight issues a cycle
    gate = env.take_tag();
    fill_behind(gate, 8'hFF, 1);
    env.wake_gate(gate);
    env.one_per_queue = 1'b1;
    env.depend_percent = 50;
    env.ready_sources_only = 1'b1;
    env.barrier_percent = 0;
    env.miss_percent = 2;
    env.auto_dispatch = 1'b1;
    ticks(12);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    env.window_open = 1'b1;
    ticks(STEADY_CYCLES);
    env.window_open = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    env.report_window();
    rate = real'(env.issued_in_window) / (8.0 * real'(env.window_cycles));
    if (env.dispatched_in_window != 8 * env.window_cycles) begin
      env.fail($sformatf("workload dispatched %0d micro-ops in %0d cycles", env.dispatched_in_window, env.window_cycles));
    end
    if (env.unused_in_window.sum() != 0) env.fail("workload left credits unused, so its queues were not full");

    // load chains across tiles and inside one tile
    env.auto_dispatch = 1'b0;
    while (!env.model.empty()) tick();
    ticks(4);
    for (int round = 0; round < 6; round++) begin
      previous = 0;
      for (int n = 0; n < 8; n++) begin
        queue = round == 5 ? n / 2 : (round + n) % 8;
        previous = env.put_op(queue, 1, 1'b1, previous);
      end
      tick();
      ticks(30);
    end

    $display("FIGURE issue_rate %0.3f", rate);
    $display("FIGURE dispatch_to_issue_cycles %0d", env.dispatch_to_issue_best);
    $display("FIGURE wakeup_loop_cycles %0d", env.wakeup_loop_best);
    if (rate < 1.0) env.fail($sformatf("issue rate %0.3f below 1.0", rate));
    if (env.dispatch_to_issue_best > 6) env.fail($sformatf("dispatch to issue %0d cycles, more than 6", env.dispatch_to_issue_best));
    if (env.wakeup_loop_best != 2) env.fail($sformatf("wakeup loop %0d cycles, not 2", env.wakeup_loop_best));
    finish_run();
  endtask

  // IDLE AND PARTIAL LOAD
  task automatic empty_block_wakes();
    int gate;
    for (int variant = 0; variant < 4; variant++) begin
      ticks(16);
      gate = env.take_tag();
      case (variant)
        0: begin
          void'(env.put_op(1, 1, 1'b1, gate));
          env.wake_gate(gate, 0);
          tick();
        end
        1: begin
          void'(env.put_op(3, 1, 1'b1, gate));
          env.wake_gate(gate, 1);
          tick();
        end
        2: begin
          void'(env.put_op(5, 2, 1'b0, 0, gate));
          env.wake_gate(gate, 2);
          tick();
        end
        default: begin
          env.wake_gate(gate, 0);
          tick();
          void'(env.put_op(6, 1, 1'b1, gate));
          tick();
        end
      endcase
      ticks(12);
    end
    env.require_seen(SEEN_ALLOC_WAKE, "wake_ with the first dispatch into an empty block");
  endtask

  task automatic run_idle();
    env.quiet_profile();
    env.noise_wake_percent = 50;
    env.noise_cancel_percent = 30;
    env.noise_stq_percent = 30;
    start_run();
    $display("FIGURE window_start_ns %0.1f", $realtime);
    env.window_open = 1'b1;
    ticks(QUIET_CYCLES);
    env.window_open = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    env.report_window();
    if (env.dispatched_in_window != 0 || env.issued_in_window != 0 || env.occupied_in_window.sum() != 0) begin
      env.fail($sformatf("idle window dispatched %0d and issued %0d micro-ops", env.dispatched_in_window,
                         env.issued_in_window));
    end
    empty_block_wakes();
    finish_run();
  endtask

  task automatic run_partial();
    int gate;
    env.quiet_profile();
    env.noise_wake_percent = 40;
    env.noise_cancel_percent = 30;
    env.noise_stq_percent = 30;
    env.load_percent = 60;
    env.store_percent = 40;
    env.dest_percent = 75;
    start_run();
    gate = env.take_tag();
    fill_behind(gate, 8'h11, 2);
    env.wake_gate(gate);
    env.one_per_queue = 1'b1;
    env.dispatch_queues = 8'h11;
    env.depend_percent = 50;
    env.ready_sources_only = 1'b1;
    env.barrier_percent = 0;
    env.auto_dispatch = 1'b1;
    ticks(12);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    env.window_open = 1'b1;
    ticks(QUIET_CYCLES);
    env.window_open = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    env.report_window();
    for (int queue = 0; queue < 8; queue++) begin
      if (queue % 4 != 0 && env.occupied_in_window[queue] != 0) begin
        env.fail($sformatf("queue %0d held entries in the partial window", queue));
      end
    end
    if (env.issued_in_window != 2 * env.window_cycles || env.dispatched_in_window != 2 * env.window_cycles) begin
      env.fail($sformatf("partial load dispatched %0d and issued %0d micro-ops in %0d cycles on two pipes",
                         env.dispatched_in_window, env.issued_in_window, env.window_cycles));
    end
    env.auto_dispatch = 1'b0;
    empty_block_wakes();
    finish_run();
  endtask

  // ISSUE LOG
  // The directed cases below also judge issue_ from the design's own outputs, so that each expected cycle stands
  // apart from the model.
  int        issue_log_cycle [$];
  int        issue_log_pipe [$];
  bit [39:0] issue_log_uop [$];
  bit [31:0] issue_log_mask [$];

  task automatic log_ticks(int count);
    for (int n = 0; n < count; n++) begin
      tick();
      for (int pipe = 0; pipe < 8; pipe++) begin
        if (env.last_out.issue_valid[pipe] === 1'b1) begin
          issue_log_cycle.push_back(env.core_cycle);
          issue_log_pipe.push_back(pipe);
          issue_log_uop.push_back(env.last_out.issue_uop[40 * pipe +: 40]);
          issue_log_mask.push_back(env.last_out.issue_mask[32 * pipe +: 32]);
        end
      end
    end
  endtask

  task automatic settle_and_clear();
    while (!env.settled()) tick();
    issue_log_cycle.delete();
    issue_log_pipe.delete();
    issue_log_uop.delete();
    issue_log_mask.delete();
  endtask

  function automatic string cycle_list(int first, int second);
    if (first < 0) return " none";
    if (second < 0) return $sformatf(" %0d", first);
    return $sformatf(" %0d %0d", first, second);
  endfunction

  // the micro-op is on issue_ of its pipe in exactly these cycles, and never for -1
  function automatic void expect_issues(string name, int pipe, bit [39:0] uop, int first, int second = -1);
    string seen;
    int    count;
    bit    good;
    seen = "";
    count = 0;
    good = 1'b1;
    foreach (issue_log_uop[n]) begin
      if (issue_log_uop[n] == uop) begin
        seen = {seen, $sformatf(" %0d", issue_log_cycle[n])};
        if (issue_log_pipe[n] != pipe) good = 1'b0;
        if (count == 0 && issue_log_cycle[n] != first) good = 1'b0;
        if (count == 1 && issue_log_cycle[n] != second) good = 1'b0;
        count++;
      end
    end
    if (count != (first < 0 ? 0 : (second < 0 ? 1 : 2))) good = 1'b0;
    if (!good) begin
      env.fail($sformatf("%s on issue_ in cycles%s, expected%s on pipe %0d", name, count == 0 ? " none" : seen,
                         cycle_list(first, second), pipe));
    end
  endfunction

  function automatic void expect_mask(string name, bit [39:0] uop, int cycle, bit [31:0] mask);
    foreach (issue_log_uop[n]) begin
      if (issue_log_uop[n] == uop && issue_log_cycle[n] == cycle) begin
        if (issue_log_mask[n] != mask) begin
          env.fail($sformatf("%s issued in cycle %0d with mask %h, expected %h", name, cycle, issue_log_mask[n], mask));
        end
        return;
      end
    end
    env.fail($sformatf("%s not on issue_ in cycle %0d", name, cycle));
  endfunction

  function automatic int put_missing_load(int queue, int delay);
    int tag;
    tag = env.put_op(queue, 1, 1'b1);
    env.force_miss[tag] = 1'b1;
    env.forced_delay[tag] = delay;
    return tag;
  endfunction

  // micro-op that reads one source and names a tag in the other, which it does not use
  function automatic bit [39:0] put_unused(int queue, int tag, int used, bit first_unused);
    if (first_unused) void'(env.put_op(queue, 0, 1'b0, tag, used));
    else void'(env.put_op(queue, 0, 1'b0, used, tag));
    env.mark_unused(first_unused ? 1 : 2);
    return env.last_uop();
  endfunction

  // UNUSED SOURCES, REUSED TAGS AND REUSED ENTRIES
  // A source sent ready still compares its tag field with every broadcast. When the field names a load L that
  // misses, the source takes L's mask, loses its ready bit in the apply cycle and waits for L's wake_.
  task automatic unused_source_case(int variant, bit first_unused, bit same_tile);
    int        queue_load;
    int        queue_user;
    int        tag;
    int        gate;
    int        other;
    int        dispatch;
    bit [9:0]  load_age;
    bit [39:0] user;
    string     name;
    queue_load = 2;
    queue_user = same_tile ? 2 : 5;
    name = $sformatf("micro-op with unused source %0d, case %0d in queue %0d", first_unused ? 1 : 2, variant, queue_user);
    settle_and_clear();
    case (variant)

      // granted in the broadcast cycle, so the mask reaches the entry after its grant
      0: begin
        tag = put_missing_load(queue_load, 8);
        if (same_tile) user = put_unused(queue_user, tag, 0, first_unused);
        log_ticks(1);
        dispatch = env.core_cycle;
        if (!same_tile) user = put_unused(queue_user, tag, 0, first_unused);
        log_ticks(24);
        expect_issues(name, queue_user, user, dispatch + 4, dispatch + 14);
        expect_mask(name, user, dispatch + 4, 32'b0);
      end

      // captured at allocation
      1: begin
        tag = put_missing_load(queue_load, 8);
        log_ticks(2);
        dispatch = env.core_cycle - 1;
        user = put_unused(queue_user, tag, 0, first_unused);
        log_ticks(24);
        expect_issues(name, queue_user, user, dispatch + 5, dispatch + 14);
        expect_mask(name, user, dispatch + 5, 32'(1) << queue_load);
      end

      // other source woken between the apply cycle and L's wake_
      2: begin
        gate = env.take_tag();
        tag = put_missing_load(queue_load, 8);
        user = put_unused(queue_user, tag, gate, first_unused);
        log_ticks(1);
        dispatch = env.core_cycle;
        log_ticks(8);
        env.wake_gate(gate);
        log_ticks(20);
        expect_issues(name, queue_user, user, dispatch + 14);
      end

      // issued behind a load on pipe 1 that hits
      3: begin
        tag = env.take_tag();
        other = env.put_op(1, 1, 1'b1);
        user = put_unused(queue_user, tag, other, first_unused);
        log_ticks(3);
        env.put_load_on_tag(queue_load, tag);
        env.force_miss[tag] = 1'b1;
        env.forced_delay[tag] = 8;
        log_ticks(1);
        dispatch = env.core_cycle;
        log_ticks(24);
        expect_issues(name, queue_user, user, dispatch + 2, dispatch + 14);
        expect_mask(name, user, dispatch + 2, 32'(1) << 1);
        env.drop_ref(tag);
      end

      // No wake_ follows a flushed load, so the older micro-op waits for the next wake_ on the tag.
      default: begin
        gate = env.take_tag();
        tag = env.take_tag();
        user = put_unused(queue_user, tag, gate, first_unused);
        load_age = env.coming_age();
        env.put_load_on_tag(queue_load, tag);
        env.force_miss[tag] = 1'b1;
        env.forced_delay[tag] = 8;
        log_ticks(1);
        dispatch = env.core_cycle;
        log_ticks(8);
        env.put_flush(load_age);
        log_ticks(3);
        env.wake_gate(gate);
        log_ticks(4);
        env.wake_gate(tag);
        log_ticks(20);
        expect_issues(name, queue_user, user, dispatch + 19);
      end
    endcase
  endtask

  // Rename gives a tag to a new load while readers of its old value are still queued. Issued readers in another
  // load's shadow take the new load's broadcast, so its miss re-arms them, and readers that have left stay gone.
  task automatic reused_tag_case();
    int        tag;
    int        other;
    int        first;
    int        dispatch;
    bit [39:0] old_load;
    bit [39:0] other_load;
    bit [39:0] new_load;
    bit [39:0] reader_freed;
    bit [39:0] reader_shadow;
    bit [39:0] reader_shadow_here;
    bit [39:0] bystander;
    bit [39:0] reader_gone;
    bit [39:0] reader_leaving;
    bit [39:0] dependent;
    settle_and_clear();
    env.hit_delay_low = 3;
    env.hit_delay_high = 3;

    // old value of the tag, read once
    tag = env.put_op(0, 1, 1'b1);
    old_load = env.last_uop();
    env.add_ref(tag);
    void'(env.put_op(2, 0, 1'b0, tag));
    reader_freed = env.last_uop();
    log_ticks(1);
    first = env.core_cycle;
    log_ticks(12);

    // readers of the old value behind load U on pipe 1
    other = env.put_op(1, 1, 1'b1);
    other_load = env.last_uop();
    void'(env.put_op(2, 0, 1'b0, tag, other));
    reader_shadow = env.last_uop();
    void'(env.put_op(4, 0, 1'b0, other, tag));
    reader_shadow_here = env.last_uop();
    void'(env.put_op(3, 0, 1'b0, other));
    bystander = env.last_uop();
    log_ticks(1);
    dispatch = env.core_cycle;
    void'(env.put_op(6, 0, 1'b0, tag));
    reader_gone = env.last_uop();
    log_ticks(2);

    // the tag given again to a missing load on pipe 4, after one more reader of the old value in its group
    void'(env.put_op(6, 0, 1'b0, tag));
    reader_leaving = env.last_uop();
    env.put_load_on_tag(4, tag);
    new_load = env.last_uop();
    env.force_miss[tag] = 1'b1;
    env.forced_delay[tag] = 8;
    void'(env.put_op(5, 0, 1'b0, tag));
    dependent = env.last_uop();
    log_ticks(30);

    expect_issues("load of the old value", 0, old_load, first + 3);
    expect_issues("freed reader of the old value", 2, reader_freed, first + 5);
    expect_issues("load U", 1, other_load, dispatch + 3);
    expect_issues("reader of the old value in U's shadow", 2, reader_shadow, dispatch + 5, dispatch + 17);
    expect_mask("reader of the old value in U's shadow", reader_shadow, dispatch + 5, 32'(1) << 1);
    expect_issues("reader of the old value in the new load's tile", 4, reader_shadow_here, dispatch + 5, dispatch + 17);
    expect_issues("reader of U alone", 3, bystander, dispatch + 5);
    expect_issues("reader of the old value freed before the broadcast", 6, reader_gone, dispatch + 4);
    expect_issues("reader of the old value leaving in the broadcast cycle", 6, reader_leaving, dispatch + 6);
    expect_issues("load of the new value", 4, new_load, dispatch + 6);
    expect_issues("reader of the new value", 5, dependent, dispatch + 8, dispatch + 17);
    expect_mask("reader of the new value", dependent, dispatch + 8, 32'(1) << 4);
    env.drop_ref(tag);
    env.hit_delay_low = 3;
    env.hit_delay_high = 5;
  endtask

  // Entries 0 to 3 of queue 6 hold dependents of a missing load, a flush removes them before the load's apply
  // cycle, and new micro-ops take the same entries in the two cycles up to and including the apply cycle.
  task automatic flushed_entries_case();
    int        tag;
    int        gate;
    int        dispatch;
    bit [9:0]  flush_age;
    bit [39:0] load;
    bit [39:0] removed [4];
    bit [39:0] fresh [4];
    settle_and_clear();

    // four dependents woken by the load's broadcast
    tag = put_missing_load(0, 8);
    load = env.last_uop();
    flush_age = env.coming_age();
    for (int n = 0; n < 4; n++) begin
      void'(env.put_op(6, 0, 1'b0, tag));
      removed[n] = env.last_uop();
      if (n == 1) begin
        log_ticks(1);
        dispatch = env.core_cycle;
      end
    end
    log_ticks(4);

    // flush acting in the grant cycle of the third one
    env.put_flush(flush_age);
    log_ticks(1);

    // one ready, one on the load's tag, one with the tag unused, one on a gate
    gate = env.take_tag();
    void'(env.put_op(6, 0, 1'b0));
    fresh[0] = env.last_uop();
    void'(env.put_op(6, 0, 1'b0, tag));
    fresh[1] = env.last_uop();
    log_ticks(1);
    void'(env.put_op(6, 0, 1'b0, tag));
    env.mark_unused(1);
    fresh[2] = env.last_uop();
    void'(env.put_op(6, 0, 1'b0, 0, gate));
    fresh[3] = env.last_uop();
    log_ticks(9);
    env.wake_gate(gate);
    log_ticks(20);

    expect_issues("load of the flushed dependents", 0, load, dispatch + 3);
    expect_issues("flushed dependent 0", 6, removed[0], dispatch + 5);
    expect_mask("flushed dependent 0", removed[0], dispatch + 5, 32'h0000_0001);
    expect_issues("flushed dependent 1", 6, removed[1], dispatch + 6);
    expect_mask("flushed dependent 1", removed[1], dispatch + 6, 32'h0000_0100);
    expect_issues("flushed dependent 2", 6, removed[2], -1);
    expect_issues("flushed dependent 3", 6, removed[3], -1);
    expect_issues("ready micro-op in a flushed entry", 6, fresh[0], dispatch + 9);
    expect_issues("dependent in a flushed entry", 6, fresh[1], dispatch + 14);
    expect_issues("unused source in a flushed entry", 6, fresh[2], dispatch + 10);
    expect_issues("gated micro-op in a flushed entry", 6, fresh[3], dispatch + 19);
  endtask

  // Entries 0 to 3 of queue 7 leave one a cycle and are written again at once, while entries 4 to 7 wait on a
  // gate. The old occupants name a tag in an unused source, and a load on that tag broadcasts and misses around the
  // new writes.
  task automatic reused_entries_case();
    int        hold;
    int        gate;
    int        late_gate;
    int        tag;
    int        start;
    bit [39:0] load;
    bit [39:0] old [4];
    bit [39:0] waiting [4];
    bit [39:0] fresh [4];
    settle_and_clear();
    hold = env.take_tag();
    gate = env.take_tag();
    late_gate = env.take_tag();
    tag = env.take_tag();

    // entries 0 to 3, then 4 to 7
    for (int n = 0; n < 4; n++) begin
      void'(env.put_op(7, 0, 1'b0, hold, tag));
      env.mark_unused(2);
      old[n] = env.last_uop();
      if (n % 2 == 1) log_ticks(1);
    end
    for (int n = 0; n < 4; n++) begin
      void'(env.put_op(7, 0, 1'b0, gate));
      waiting[n] = env.last_uop();
      if (n % 2 == 1) log_ticks(1);
    end
    log_ticks(4);

    // old occupants on issue_ from start + 3, one a cycle
    env.wake_gate(hold);
    log_ticks(1);
    start = env.core_cycle;
    log_ticks(2);

    // load on the tag, granted in start + 5, and one new micro-op a cycle into entries 0 to 3
    env.put_load_on_tag(0, tag);
    load = env.last_uop();
    env.force_miss[tag] = 1'b1;
    env.forced_delay[tag] = 6;
    void'(env.put_op(7, 0, 1'b0, late_gate));
    fresh[0] = env.last_uop();
    log_ticks(1);
    void'(env.put_op(7, 0, 1'b0));
    fresh[1] = env.last_uop();
    log_ticks(1);
    void'(env.put_op(7, 0, 1'b0, tag));
    fresh[2] = env.last_uop();
    log_ticks(1);
    void'(env.put_op(7, 0, 1'b0, tag));
    fresh[3] = env.last_uop();
    log_ticks(15);

    // both gates together: the four older entries go first
    env.wake_gate(gate);
    env.wake_gate(late_gate);
    log_ticks(20);

    for (int n = 0; n < 4; n++) begin
      expect_issues($sformatf("old occupant of entry %0d", n), 7, old[n], start + 3 + n);
      expect_issues($sformatf("micro-op waiting in entry %0d", 4 + n), 7, waiting[n], start + 24 + n);
    end
    expect_issues("load on the old occupants' unused tag", 0, load, start + 6);
    expect_issues("new gated micro-op in entry 0", 7, fresh[0], start + 28);
    expect_issues("new ready micro-op in entry 1", 7, fresh[1], start + 7);
    expect_issues("dependent allocated in the broadcast cycle in entry 2", 7, fresh[2], start + 8, start + 15);
    expect_mask("dependent allocated in the broadcast cycle in entry 2", fresh[2], start + 8, 32'h0000_0001);
    expect_issues("dependent dispatched in the broadcast cycle in entry 3", 7, fresh[3], start + 16);
    env.drop_ref(tag);
  endtask

  // CANCEL
  task automatic run_cancel();
    int gate;
    int load;
    int other;
    int dependent;
    int second;
    int queue_load;
    int queue_dependent;
    env.quiet_profile();
    env.garbage_payload = 1'b1;
    env.noise_cancel_percent = 15;
    start_run();

    // chain L, D, E across tiles with L missing; D is granted 2 to 6 cycles after L
    for (int older = 1; older <= 5; older++) begin
      queue_load = older % 8;
      queue_dependent = (older + 1) % 8;
      gate = env.take_tag();
      for (int n = 0; n < older; n++) begin
        void'(env.put_op(queue_dependent, 0, 1'b0, gate));
        if (n % 2 == 1 || n == older - 1) tick();
      end
      load = env.put_op(queue_load, 1, 1'b1);
      env.force_miss[load] = 1'b1;
      env.forced_delay[load] = 12;
      dependent = env.put_op(queue_dependent, 1, 1'b1, load);
      second = env.put_op((older + 2) % 8, 1, 1'b1, dependent);
      void'(env.put_op(4 + older % 4, 2, 1'b0, second));
      env.wake_gate(gate, 2);
      tick();
      ticks(40);
    end

    // wake_ and cancel on one source in the same cycle
    load = env.put_op(0, 1, 1'b1);
    env.force_miss[load] = 1'b1;
    env.forced_delay[load] = 4;
    dependent = env.put_op(1, 1, 1'b1, load);
    void'(env.put_op(2, 0, 1'b1, dependent));
    tick();
    ticks(30);

    // two loads missing together, with a dependent on both
    load = env.put_op(0, 1, 1'b1);
    other = env.put_op(4, 1, 1'b1);
    env.force_miss[load] = 1'b1;
    env.forced_delay[load] = 9;
    env.force_miss[other] = 1'b1;
    env.forced_delay[other] = 14;
    void'(env.put_op(2, 1, 1'b1, load, other));
    void'(env.put_op(3, 0, 1'b0, load));
    tick();
    ticks(40);

    // a store behind a missing load in the load's own tile
    load = env.put_op(5, 1, 1'b1);
    env.force_miss[load] = 1'b1;
    env.forced_delay[load] = 7;
    void'(env.put_op(5, 2, 1'b0, load));
    dependent = env.put_op(6, 1, 1'b1, load);
    void'(env.put_op(6, 1, 1'b1, dependent));
    tick();
    ticks(30);

    // unused sources, a reused tag and reused entries
    for (int variant = 0; variant < 4; variant++) begin
      for (int form = 0; form < 4; form++) unused_source_case(variant, form % 2 == 1, form / 2 == 1);
    end
    unused_source_case(4, 1'b0, 1'b0);
    unused_source_case(4, 1'b1, 1'b1);
    reused_tag_case();
    flushed_entries_case();
    reused_entries_case();

    // random traffic with frequent misses
    env.auto_dispatch = 1'b1;
    env.depend_percent = 60;
    env.load_percent = 60;
    env.store_percent = 25;
    env.dest_percent = 90;
    env.miss_percent = 35;
    env.hit_delay_high = 6;
    env.miss_delay_low = 4;
    env.miss_delay_high = 16;
    env.idle_percent = 10;
    ticks(RANDOM_CYCLES);
    env.auto_dispatch = 1'b0;

    env.require_seen(SEEN_SOURCE_KILLED, "source killed by a cancel");
    env.require_seen(SEEN_REARMED, "issued entry re-armed");
    env.require_seen(SEEN_CAST_KILLED, "broadcast with a cancelled bit");
    env.require_seen(SEEN_GRANT_CANCELLED, "grant stopped by a cancel");
    env.require_seen(SEEN_WAKE_AND_KILL, "wake_ and cancel on one source");
    env.require_seen(SEEN_ALLOC_CAST, "broadcast caught at allocation");
    env.require_seen(SEEN_RECAPTURE, "broadcast caught by a ready source");
    finish_run();
  endtask

  // FLUSH
  task automatic wide_span_flushes();
    int       gate;
    int       hold;
    int       stalled;
    bit [9:0] stuck;
    bit       waiting;
    // move the age counter on, so that the span crosses the wrap
    env.auto_dispatch = 1'b1;
    env.dest_percent = 0;
    env.store_percent = 0;
    env.load_percent = 70;
    env.depend_percent = 0;
    env.barrier_percent = 0;
    env.miss_percent = 0;
    env.idle_percent = 0;
    while (env.next_age < 10'd640 || env.next_age > 10'd700) tick();
    env.auto_dispatch = 1'b0;

    // one old micro-op held back while younger ones flow past it, then fill every queue
    gate = env.take_tag();
    hold = env.take_tag();
    stuck = env.next_age;
    void'(env.put_op(0, 0, 1'b0, gate));
    tick();
    stalled = 0;
    while (env.rob_count < 505 && stalled < 12) begin
      waiting = env.rob_count >= 505 - 8 * env.depth;
      for (int queue = 0; queue < 8; queue++) begin
        if (env.credits[queue] > 0 && env.rob_count + env.directed_slot.size() < 505) begin
          void'(env.put_op(queue, queue < 4 ? 1 : 0, 1'b0, waiting ? hold : 0));
        end
      end
      stalled = env.directed_pending ? 0 : stalled + 1;
      tick();
    end
    $display("Flush at a span of %0d micro-ops (%0d live), stuck micro-op age %0d, age counter %0d",
             env.model.widest_span, env.rob_count, stuck, env.next_age);
    env.put_flush(env.next_age - 10'(4 * env.depth));
    tick();
    ticks(3);
    env.put_flush(stuck + 10'd1);
    void'(env.put_op(3, 0, 1'b0));
    tick();
    ticks(3);
    env.wake_gate(gate);
    env.wake_gate(hold);
    ticks(20);
    env.dest_percent = 85;
    env.store_percent = 30;
    env.load_percent = 55;
  endtask

  task automatic run_flush();
    int       gate;
    int       load;
    bit [9:0] first;
    bit [9:0] target;
    env.quiet_profile();
    env.garbage_payload = 1'b1;
    start_run();

    // flush with slots in transit and two slots to one queue in the flush group
    gate = env.take_tag();
    for (int n = 0; n < 3; n++) begin
      void'(env.put_op(2, 0, 1'b0, gate));
      void'(env.put_op(2, 1, 1'b1, gate));
      tick();
    end
    first = env.next_age;
    void'(env.put_op(2, 1, 1'b1, gate));
    void'(env.put_op(2, 0, 1'b0, gate));
    void'(env.put_op(3, 1, 1'b1, gate));
    void'(env.put_op(5, 2, 1'b0, gate));
    tick();
    env.put_flush(first);
    void'(env.put_op(2, 1, 1'b1, gate));
    void'(env.put_op(2, 0, 1'b0, gate));
    void'(env.put_op(6, 1, 1'b1, gate));
    tick();
    ticks(4);
    env.wake_gate(gate);
    ticks(20);

    // entries in a shadow removed, a removed grant and an older grant in the flush cycle
    env.hit_delay_low = 9;
    env.hit_delay_high = 9;
    gate = env.take_tag();
    void'(env.put_op(4, 0, 1'b0, gate));
    load = env.put_op(0, 1, 1'b1);
    target = env.next_age + 10'd2;
    void'(env.put_op(1, 0, 1'b0, load));
    void'(env.put_op(2, 1, 1'b1, load));
    tick();
    ticks(3);
    void'(env.put_op(3, 0, 1'b0));
    env.wake_gate(gate, 0);
    tick();
    env.put_flush(target);
    tick();
    ticks(20);
    env.hit_delay_low = 3;
    env.hit_delay_high = 5;

    // flush and cancel on one entry: the flush acts in the cancel's apply cycle
    load = env.put_op(0, 1, 1'b1);
    env.force_miss[load] = 1'b1;
    env.forced_delay[load] = 10;
    target = env.next_age + 10'd1;
    void'(env.put_op(1, 1, 1'b1, load));
    tick();
    ticks(6);
    env.put_flush(target);
    tick();
    ticks(25);

    // a flush group allocated in the cycle of an older load's grant broadcast, on that load's tag
    // (once removing nothing, once removing a younger micro-op in transit)
    while (!env.model.empty()) tick();
    load = env.put_op(0, 1, 1'b1);
    tick();
    tick();
    env.put_flush(env.next_age);
    void'(env.put_op(1, 0, 1'b0, load));
    void'(env.put_op(2, 1, 1'b1, load, load));
    tick();
    ticks(20);
    gate = env.take_tag();
    load = env.put_op(4, 1, 1'b1);
    tick();
    target = env.next_age;
    void'(env.put_op(5, 0, 1'b0, gate));
    tick();
    env.put_flush(target);
    void'(env.put_op(4, 1, 1'b1, load));
    void'(env.put_op(6, 0, 1'b0, 0, load));
    tick();
    ticks(20);
    env.wake_gate(gate);
    ticks(4);

    // back-to-back flushes, a flush without slots and one that removes nothing
    gate = env.take_tag();
    for (int queue = 0; queue < 4; queue++) begin
      void'(env.put_op(queue, 0, 1'b0, gate));
      void'(env.put_op(queue + 4, 1, 1'b1, gate));
    end
    tick();
    env.put_flush(env.next_age - 10'd4);
    void'(env.put_op(1, 0, 1'b0, gate));
    tick();
    env.put_flush(env.next_age - 10'd1);
    tick();
    env.put_flush(env.next_age);
    void'(env.put_op(2, 1, 1'b1, gate));
    void'(env.put_op(2, 0, 1'b0, gate));
    tick();
    ticks(3);
    env.wake_gate(gate);
    ticks(20);

    // the widest age span
    wide_span_flushes();

    // random traffic with frequent flushes
    env.auto_dispatch = 1'b1;
    env.flush_per_mille = 40;
    env.depend_percent = 50;
    env.miss_percent = 20;
    env.miss_delay_low = 4;
    env.dispatch_rate = 6;
    env.idle_percent = 15;
    env.barrier_percent = 20;
    ticks(RANDOM_CYCLES);
    env.auto_dispatch = 1'b0;

    env.require_seen(SEEN_FLUSH_IN_TRANSIT, "flush of micro-ops in transit");
    env.require_seen(SEEN_FLUSH_GROUP, "slots that arrive with the flush");
    env.require_seen(SEEN_FLUSH_GROUP_CAST, "grant broadcast on the tag of a flush group's slot");
    env.require_seen(SEEN_FLUSH_SHADOW, "flush of issued entries in a shadow");
    env.require_seen(SEEN_GRANT_FLUSHED, "grant of a removed entry");
    env.require_seen(SEEN_GRANT_OLDER_FLUSH, "grant of an older entry in a flush cycle");
    env.require_seen(SEEN_SPAN_WIDE, "age span beyond eight full queues");
    finish_run();
  endtask

  // STORE BARRIER
  // A load that names a flushed store must issue three cycles after dispatch, because no event will ever come
  // for that store. Each round flushes eight stores before they issue, then sends loads on exactly their pointers
  // in the flush group and in a later group. Correct-path stores take the pointers again, so eight rounds visit
  // every index of the store-status table.
  task automatic flushed_store_sweep();
    int        gate;
    bit [9:0]  flush_age;
    bit [6:0]  pointer [8];
    bit [9:0]  load_age [16];
    bit [31:0] load_serial [16];
    bit [63:0] visited;
    int        span;
    visited = '0;
    for (int round = 0; round < 8; round++) begin
      while (!env.settled()) tick();

      // wrong path, waiting on a tag that comes only after the flush
      gate = env.take_tag();
      flush_age = env.next_age;
      for (int n = 0; n < 8; n++) begin
        void'(env.put_op(4 + n / 2, 2, 1'b0, gate));
        pointer[n] = env.last_store_pointer(0);
        visited[pointer[n][5:0]] = 1'b1;
      end
      tick();
      ticks(2);

      // loads with the flush
      env.put_flush(flush_age);
      for (int n = 0; n < 8; n++) void'(env.put_op(n, 1, 1'b1, 0, 0, 1'b1, int'(pointer[n])));
      tick();
      for (int n = 0; n < 8; n++) begin
        load_age[n] = flush_age + 10'(n);
        load_serial[n] = env.rob[load_age[n]].serial;
        if (!env.stq_watch[pointer[n]]) env.fail($sformatf("bench: store %h was not flushed", pointer[n]));
      end
      ticks(2);

      // loads in a later group
      for (int n = 0; n < 8; n++) void'(env.put_op((n + 3) % 8, 1, 1'b1, 0, 0, 1'b1, int'(pointer[n])));
      tick();
      for (int n = 0; n < 8; n++) begin
        load_age[8 + n] = env.next_age - 10'd8 + 10'(n);
        load_serial[8 + n] = env.rob[load_age[8 + n]].serial;
      end
      ticks(6);
      for (int n = 0; n < 16; n++) begin
        if (env.rob[load_age[n]].sptr != pointer[n % 8] || !env.rob[load_age[n]].load) begin
          env.fail($sformatf("bench: micro-op of age %0d is not the load on %h", load_age[n], pointer[n % 8]));
        end
        span = env.issue_span(load_age[n], load_serial[n]);
        if (span != 3) begin
          env.fail($sformatf("load of age %0d on flushed store %h issued %0d cycles after dispatch, not 3",
                             load_age[n], pointer[n % 8], span));
        end
      end
      env.wake_gate(gate);

      // correct path on the same pointers
      for (int n = 0; n < 8; n++) begin
        void'(env.put_op(4 + n / 2, 2, 1'b0));
        if (env.last_store_pointer(0) != pointer[n]) env.fail("bench: store pointer was not reused after the flush");
      end
      tick();
    end
    if (visited != '1) env.fail($sformatf("bench: flushed-store sweep left indices out: %h", ~visited));
    env.require_seen(SEEN_BARRIER_FLUSH, "flushed store at lookup");
  endtask

  task automatic run_barrier();
    int       gate;
    int       other;
    bit [6:0] pointer;
    bit [6:0] reused;
    bit [9:0] store_age;
    int       guard;
    env.quiet_profile();
    env.garbage_payload = 1'b1;
    env.resolve_delay_low = 4;
    env.resolve_delay_high = 6;
    start_run();

    // store and a younger load in one group on the same pointer
    gate = env.take_tag();
    void'(env.put_op(4, 2, 1'b0, gate));
    pointer = env.last_store_pointer(0);
    void'(env.put_op(0, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    ticks(8);
    env.wake_gate(gate);
    ticks(20);

    // a pending store of an earlier group, released by its retire event alone
    gate = env.take_tag();
    void'(env.put_op(5, 2, 1'b0, gate));
    pointer = env.last_store_pointer(0);
    tick();
    void'(env.put_op(1, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    ticks(6);
    env.extra_retire.push_back(pointer);
    ticks(6);
    env.wake_gate(gate);
    ticks(20);

    // a stq_ event in the lookup cycle
    gate = env.take_tag();
    void'(env.put_op(6, 2, 1'b0, gate));
    pointer = env.last_store_pointer(0);
    tick();
    ticks(2);
    void'(env.put_op(2, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    env.extra_resolve.push_back(pointer);
    tick();
    ticks(6);
    env.wake_gate(gate);
    ticks(20);

    // store dispatch and events on its index in one cycle, then two events on one pointer
    gate = env.take_tag();
    void'(env.put_op(7, 2, 1'b0, gate));
    pointer = env.last_store_pointer(0);
    env.extra_resolve.push_back(pointer);
    env.extra_resolve.push_back(pointer ^ 7'h40);
    tick();
    void'(env.put_op(3, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    ticks(6);
    env.extra_resolve.push_back(pointer);
    env.extra_resolve.push_back(pointer);
    env.extra_retire.push_back(pointer);
    tick();
    ticks(6);
    env.wake_gate(gate);
    ticks(20);

    // pointer reuse: the index comes back with the other wrap bit
    pointer = env.store_next;
    guard = 0;
    while (env.store_next != (pointer ^ 7'h40) && guard < 400) begin
      for (int queue = 4; queue < 8; queue++) begin
        if (env.credits[queue] > 0 && env.live_stores < 48 && env.store_next != (pointer ^ 7'h40)) void'(env.put_op(queue, 2, 1'b0));
      end
      tick();
      guard++;
    end
    gate = env.take_tag();
    void'(env.put_op(4, 2, 1'b0, gate));
    reused = env.last_store_pointer(0);
    tick();
    void'(env.put_op(0, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    void'(env.put_op(1, 1, 1'b1, 0, 0, 1'b1, int'(reused)));
    tick();
    ticks(6);
    env.wake_gate(gate);
    ticks(20);

    // a flushed store must not hold a later load, and its pointer serves a new store
    gate = env.take_tag();
    store_age = env.next_age;
    void'(env.put_op(5, 2, 1'b0, gate));
    pointer = env.last_store_pointer(0);
    tick();
    ticks(2);
    env.put_flush(store_age);
    void'(env.put_op(0, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    ticks(2);
    void'(env.put_op(1, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    other = env.take_tag();
    void'(env.put_op(6, 2, 1'b0, other));
    if (env.last_store_pointer(0) != pointer) env.fail("bench: store pointer was not reused after the flush");
    tick();
    void'(env.put_op(2, 1, 1'b1, 0, 0, 1'b1, int'(pointer)));
    tick();
    ticks(6);
    env.wake_gate(other);
    env.wake_gate(gate);
    ticks(20);

    flushed_store_sweep();

    // random traffic with many barriers
    env.auto_dispatch = 1'b1;
    env.barrier_percent = 50;
    env.load_percent = 50;
    env.store_percent = 40;
    env.resolve_delay_low = 3;
    env.resolve_delay_high = 30;
    env.depend_percent = 30;
    env.miss_percent = 10;
    env.flush_per_mille = 5;
    ticks(RANDOM_CYCLES);
    env.auto_dispatch = 1'b0;

    env.require_seen(SEEN_BARRIER_GROUP, "store and load in one group");
    env.require_seen(SEEN_BARRIER_TABLE, "barrier on a pending store");
    env.require_seen(SEEN_BARRIER_EVENT, "stq_ event in the lookup cycle");
    env.require_seen(SEEN_BARRIER_FLUSH, "flushed store at lookup");
    env.require_seen(SEEN_BARRIER_CLEARED, "barrier cleared by an event");
    env.require_seen(SEEN_STORE_OVER_EVENT, "store dispatch and event on one index");
    env.require_seen(SEEN_WRAP_MISMATCH, "pointer reuse with the other wrap bit");
    finish_run();
  endtask

  // CONTRACT BREACH
  task automatic run_breach();
    int        gate;
    int        returned;
    bit [31:0] dropped_before;
    env.quiet_profile();
    start_run();
    env.breach_allowed = 1'b1;
    reg_write(ADDRESS_COUNT_EN, 32'h0000_C100);

    // a third slot to one queue
    void'(env.put_op(5, 0, 1'b0));
    void'(env.put_op(5, 1, 1'b1));
    void'(env.put_op(5, 0, 1'b0));
    void'(env.put_op(1, 0, 1'b0));
    tick();
    ticks(6);

    // slots that find no free entry: both ports in queue 6, port 1 in queue 7
    gate = env.take_tag();
    for (int n = 0; n < env.depth; n++) begin
      void'(env.put_op(6, 0, 1'b0, gate));
      if (n < env.depth - 1) void'(env.put_op(7, 0, 1'b0, gate));
      tick();
    end
    ticks(3);
    void'(env.put_op(6, 0, 1'b0));
    void'(env.put_op(6, 0, 1'b0));
    void'(env.put_op(7, 0, 1'b0));
    void'(env.put_op(7, 0, 1'b0));
    tick();
    ticks(6);

    reg_read(ADDRESS_STATUS);
    if (result_data != 32'h0000_00E0) env.fail($sformatf("STATUS reads %h after breaches in queues 5, 6 and 7", result_data));
    reg_read(12'h038);
    reg_write(ADDRESS_STATUS, 32'h0000_0020);
    ticks(3);
    reg_read(ADDRESS_STATUS);
    if (result_data != 32'h0000_00C0) env.fail($sformatf("STATUS reads %h after clearing bit 5", result_data));
    reg_write(ADDRESS_STATUS, 32'h0000_00FF);
    ticks(3);
    reg_read(ADDRESS_STATUS);
    env.wake_gate(gate);
    ticks(10);

    // all eight slots to one queue: two taken, six dropped, for each queue in turn
    for (int queue = 0; queue < 8; queue++) begin
      reg_read(12'h038);
      dropped_before = result_data;
      for (int n = 0; n < 8; n++) void'(env.put_op(queue, 0, 1'b0));
      tick();
      ticks(3);
      returned = int'(env.last_out.credit_count[6 * queue +: 6]);
      if (returned != 6) env.fail($sformatf("credit_count[%0d] is %0d two cycles after six drops, not 6", queue, returned));
      ticks(4);
      reg_read(ADDRESS_STATUS);
      if (result_data != 32'(1) << queue) env.fail($sformatf("STATUS reads %h after six drops in queue %0d", result_data, queue));
      reg_read(12'h038);
      if (result_data - dropped_before != 32'd6) begin
        env.fail($sformatf("counter 14 rose by %0d for six drops in queue %0d", result_data - dropped_before, queue));
      end
      reg_write(ADDRESS_STATUS, 32'(1) << queue);
    end
    ticks(3);
    reg_read(ADDRESS_STATUS);
    reg_write(ADDRESS_COUNT_EN, 32'h0);
    reg_read(12'h020);
    reg_read(12'h038);
    reg_read(12'h03C);
    env.require_seen(SEEN_BREACH_STEERING, "third slot to one queue");
    env.require_seen(SEEN_BREACH_FULL, "slot without a free entry");
    finish_run();
  endtask

  // AHB REGISTERS
  task automatic run_ahb();
    env.quiet_profile();
    start_run();

    // register map after reset
    for (int address = 0; address <= 'h50; address += 4) reg_read(12'(address));
    reg_read(12'h054);
    reg_read(12'h100);
    reg_read(12'hFFC);
    reg_write(12'h060, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'h1234_5678);
    reg_write(ADDRESS_CONFIG, 32'h0);
    reg_write(12'h00C, 32'h5);
    reg_write(ADDRESS_COUNT_HI, 32'h7);
    reg_read(12'h060);
    reg_read(12'hFFC);
    reg_read(ADDRESS_CONFIG);
    reg_read(12'h00C);
    reg_read(ADDRESS_COUNT_HI);

    // sizes and alignment that the slave refuses
    expect_error(1'b0, ADDRESS_COUNT_EN, '0, 3'd0);
    expect_error(1'b1, ADDRESS_COUNT_EN, 32'hFFFF, 3'd1);
    expect_error(1'b1, ADDRESS_COUNT_EN, 32'hFFFF, 3'd3);
    expect_error(1'b0, 12'h046, '0, 3'd2);
    expect_error(1'b1, 12'h045, 32'hFFFF, 3'd2);
    expect_error(1'b1, 12'h047, 32'hFFFF, 3'd0);
    reg_read(ADDRESS_COUNT_EN);

    // cycles that are not transfers, and a burst beat taken as a single transfer
    ahb_transfer(1'b1, ADDRESS_COUNT_EN, 32'hFFFF, 3'd2, 2'b10, 1'b0);
    ahb_transfer(1'b1, ADDRESS_COUNT_EN, 32'hFFFF, 3'd2, 2'b00, 1'b1);
    ahb_transfer(1'b1, ADDRESS_COUNT_EN, 32'hFFFF, 3'd2, 2'b01, 1'b1);
    reg_read(ADDRESS_COUNT_EN);
    ahb_transfer(1'b1, ADDRESS_COUNT_EN, 32'h0003, 3'd2, 2'b11, 1'b1);
    check_okay("SEQ write");
    env.apply_write(ADDRESS_COUNT_EN, 32'h0003, result_start, result_end);
    reg_read(ADDRESS_COUNT_EN);
    reg_write(ADDRESS_COUNT_EN, 32'h0);
    reg_read(12'h000);
    reg_read(12'h004);

    // only bits 15:0 of the write data are stored
    reg_write(ADDRESS_COUNT_EN, 32'hFFFF_0000);
    reg_read(ADDRESS_COUNT_EN);
    reg_write(ADDRESS_COUNT_EN, 32'h8001_0006);
    reg_read(ADDRESS_COUNT_EN);
    reg_write(ADDRESS_COUNT_EN, 32'h0);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FF00);
    reg_read(ADDRESS_STATUS);

    // counters under traffic
    env.traffic_profile();
    env.noise_wake_percent = 10;
    env.noise_stq_percent = 10;
    reg_write(ADDRESS_COUNT_CLEAR, 32'hFFFF);
    reg_write(ADDRESS_COUNT_EN, 32'hFFFF);
    ticks(150);
    reg_write(ADDRESS_COUNT_CLEAR, 32'hFFFF_0000);
    read_all_counters();
    reg_write(ADDRESS_COUNT_EN, 32'h0);
    read_all_counters();
    read_all_counters();
    reg_write(ADDRESS_COUNT_CLEAR, 32'h00FF);
    read_all_counters();
    reg_write(ADDRESS_COUNT_EN, 32'hA5A5);
    ticks(100);
    read_all_counters();
    reg_write(ADDRESS_COUNT_CLEAR, 32'h0F0F);
    ticks(50);
    read_all_counters();
    reg_write(ADDRESS_COUNT_EN, 32'h0);
    read_all_counters();
    reg_read(ADDRESS_COUNT_CLEAR);
    reg_read(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'hFF);
    reg_read(ADDRESS_STATUS);
    env.auto_dispatch = 1'b0;
    finish_run();
  endtask

  // RESETS
  task automatic read_after_core_reset(bit [11:0] address, int release_cycle);
    do begin
      ahb_transfer(1'b0, address, '0);
      if (result_abandoned) env.fail("AHB: transfer abandoned after a core reset");
      if (result_error && result_start > release_cycle + 40) env.fail("AHB: ERROR long after the core reset ended");
      if (!result_error) begin
        check_okay($sformatf("read of %h after a core reset", address));
        env.check_register(address, result_data, result_start, result_end);
      end
    end while (result_error && !env.failed);
  endtask

  // every counter enabled in mid-traffic, with a flush among its events, ahead of the next reset
  task automatic count_in_traffic();
    reg_write(ADDRESS_COUNT_EN, 32'hFFFF);
    ticks(100);
    env.put_flush(env.next_age);
    tick();
    ticks(49);
  endtask

  // A transfer on fabric edge 4 after the release still meets the core in reset, and one on edge 5 is the first that
  // is served.
  task automatic first_edge_after_core_reset(int number);
    int release_cycle;
    env.core_reset_hold = 1'b1;
    ticks(8);
    while (!release_clear_of_fabric()) tick();
    env.core_reset_hold = 1'b0;
    release_cycle = env.core_cycle + 1;
    request_edge = number;
    ahb_post(1'b0, 12'h024, '0);
    ahb_wait();
    if (number <= 4 && !result_error) begin
      env.fail($sformatf("AHB: transfer on fabric edge %0d after a core reset was not answered ERROR", number));
    end
    if (number > 4) begin
      check_okay($sformatf("read on fabric edge %0d after a core reset", number));
      if (!result_error && !result_abandoned) env.check_register(12'h024, result_data, result_start, result_end);
    end
    read_after_core_reset(ADDRESS_COUNT_EN, release_cycle);
    read_all_counters();
  endtask

  // A write whose address phase is sampled on the first fabric edge after core_rst_n falls for one cycle. The slave
  // takes it before it sees the reset and still holds it when it does, so it ends with ERROR, and a transfer answered
  // with ERROR has no effect: COUNT_EN reads its reset value once the fabric side serves again. The falling edge of
  // the reset is stepped across a whole fabric period, 0.1 ns at a time.
  task automatic write_as_core_reset_falls();
    int  release_cycle;
    real phase;
    for (int step = 0; step < 25; step++) begin
      // phase: where the next falling core edge, which drives core_rst_n low, lies after a rising fabric edge
      do begin
        tick();
        phase = $realtime + 2.0 * core_half_ns - FABRIC_START_NS;
        phase = phase - 2.0 * FABRIC_HALF_NS * $floor(phase / (2.0 * FABRIC_HALF_NS));
      end while (phase < 0.1 * step || phase >= 0.1 * (step + 1));
      ahb_post(1'b1, ADDRESS_COUNT_EN, 32'h0000_A5A5);
      env.core_reset_hold = 1'b1;
      tick();
      env.core_reset_hold = 1'b0;
      release_cycle = env.core_cycle + 1;
      ahb_wait();
      if (result_abandoned) env.fail("AHB: write abandoned by a core reset");
      if (!result_error) begin
        env.fail($sformatf("AHB: write on the first fabric edge after a core reset fell (phase %0.2f ns) answered OKAY", phase));
      end
      read_after_core_reset(ADDRESS_COUNT_EN, release_cycle);
      ticks(20);
    end
  endtask

  task automatic run_reset_core();
    int release_cycle;
    env.quiet_profile();
    env.attempt_always = 1'b1;
    start_run();
    env.traffic_profile();
    count_in_traffic();

    // one-cycle reset; access, dispatch attempt and fill beat in the first cycle after
    env.core_reset_hold = 1'b1;
    tick();
    env.core_reset_hold = 1'b0;
    release_cycle = env.core_cycle + 1;
    env.attempt_dispatch();
    env.fill_force = 1'b1;
    read_after_core_reset(ADDRESS_COUNT_EN, release_cycle);
    read_after_core_reset(12'h03C, release_cycle);
    read_all_counters();
    count_in_traffic();

    // reset during a write; beats cross during the reset; dispatch attempts until the start-up env.credits
    ahb_post(1'b1, ADDRESS_COUNT_EN, 32'hFFFF);
    while (!result_started) tick();
    tick();
    env.core_reset_hold = 1'b1;
    ticks(6);
    env.core_reset_hold = 1'b0;
    release_cycle = env.core_cycle + 1;
    env.credit_same_cycle = 1'b1;
    env.fill_force = 1'b1;
    for (int n = 0; n < 4; n++) begin
      env.attempt_dispatch();
      tick();
    end
    tick();
    env.credit_same_cycle = 1'b0;
    ahb_wait();
    if (result_abandoned) env.fail("AHB: write abandoned by a core reset");
    read_after_core_reset(ADDRESS_COUNT_EN, release_cycle);
    read_all_counters();
    count_in_traffic();

    // one-cycle reset during a write
    ahb_post(1'b1, ADDRESS_COUNT_EN, 32'hFFFF);
    while (!result_started) tick();
    env.core_reset_hold = 1'b1;
    tick();
    env.core_reset_hold = 1'b0;
    release_cycle = env.core_cycle + 1;
    ahb_wait();
    if (result_abandoned) env.fail("AHB: write abandoned by a core reset");
    read_after_core_reset(ADDRESS_COUNT_EN, release_cycle);
    read_all_counters();
    count_in_traffic();

    // one-cycle resets, each with a write taken on the first fabric edge after the reset fell
    write_as_core_reset_falls();
    read_all_counters();
    count_in_traffic();

    // the last fabric edge that answers ERROR after a release, then the first that is served
    first_edge_after_core_reset(4);
    count_in_traffic();
    first_edge_after_core_reset(5);
    count_in_traffic();

    // long reset with a transfer started inside it; the fill bus held low as the load-store unit does
    env.fill_hold_low = 1'b1;
    env.core_reset_hold = 1'b1;
    ticks(3);
    ahb_post(1'b0, ADDRESS_STATUS, '0);
    ticks(21);
    env.core_reset_hold = 1'b0;
    env.fill_hold_low = 1'b0;
    release_cycle = env.core_cycle + 1;
    env.attempt_dispatch();
    env.fill_force = 1'b1;
    tick();
    ahb_wait();
    if (!result_error) env.fail("AHB: transfer during a core reset was not answered ERROR");
    read_after_core_reset(12'h03C, release_cycle);
    read_all_counters();
    reg_write(ADDRESS_COUNT_EN, 32'hFFFF);
    ticks(150);
    read_all_counters();
    env.require_seen(SEEN_RESET_GRANT, "grant in the first two cycles of a reset");
    finish_run();
  endtask

  // A write cut by a fabric reset either takes effect whole or not at all, and the read that follows in the
  // first cycle after the reset shows which.
  task automatic abandoned_write(bit [31:0] value);
    int        write_start;
    bit [15:0] earlier;
    earlier = env.count_enable;
    if (fabric_reset_at_wait == 0) begin
      ahb_post(1'b1, ADDRESS_COUNT_EN, value);
      while (!result_started) tick();
      tick();
      fabric_reset_request = 5;
    end else begin
      ahb_post(1'b1, ADDRESS_COUNT_EN, value);
    end
    ahb_wait();
    write_start = result_start;
    if (!result_abandoned) begin
      check_okay("write of COUNT_EN");
      env.apply_write(ADDRESS_COUNT_EN, value, result_start, result_end);
      reg_read(ADDRESS_COUNT_EN);
    end else begin
      ahb_transfer(1'b0, ADDRESS_COUNT_EN, '0);
      check_okay("read of COUNT_EN after a fabric reset");
      if (result_data == {16'b0, value[15:0]}) env.apply_enable(value[15:0], write_start - 3, result_end + 3);
      else if (result_data != {16'b0, earlier}) begin
        env.fail($sformatf("AHB: COUNT_EN reads %h after an abandoned write of %h over %h", result_data, value, earlier));
      end
    end
  endtask

  task automatic run_reset_fabric();
    env.quiet_profile();
    start_run();
    env.traffic_profile();
    reg_write(ADDRESS_COUNT_EN, 32'h5A5A);
    ticks(100);

    // reset during a read; the next transfer in the first cycle after
    ahb_post(1'b0, ADDRESS_CONFIG, '0);
    while (!result_started) tick();
    fabric_reset_request = 3;
    ahb_wait();
    if (!result_abandoned) check_okay("read of CONFIG");
    reg_read(ADDRESS_COUNT_EN);
    read_all_counters();

    // reset during a write of COUNT_EN
    abandoned_write(32'hC3A5_00F0);
    read_all_counters();

    // a reset at each wait state of a read and of a write, with the next transfer in the first cycle after
    for (int point = 1; point <= 12; point++) begin
      fabric_reset_length = 1 + point % 3;
      fabric_reset_at_wait = point;
      ahb_post(1'b0, ADDRESS_CONFIG, '0);
      ahb_wait();
      if (!result_abandoned) begin
        check_okay("read of CONFIG");
        env.check_register(ADDRESS_CONFIG, result_data, result_start, result_end);
      end
      reg_read(ADDRESS_COUNT_EN);
      fabric_reset_length = 1 + (point + 1) % 3;
      fabric_reset_at_wait = point;
      abandoned_write({16'(point * 32'h1357), env.count_enable ^ 16'(32'h0F0F * point + 1)});
    end
    read_all_counters();

    // long reset with the bus idle
    fabric_reset_request = 12;
    ticks(40);
    reg_read(ADDRESS_STATUS);
    read_all_counters();
    ticks(100);
    finish_run();
  endtask

  // RANDOM
  task automatic run_random();
    env.quiet_profile();
    start_run();
    reg_write(ADDRESS_COUNT_EN, 32'hFFFF);
    for (int phase = 0; phase < 12; phase++) begin
      env.random_profile();
      for (int n = 0; n < 4; n++) begin
        ticks(70);
        reg_read(12'(4 * env.rng.below(16)));
      end
    end
    env.auto_dispatch = 1'b0;
    finish_run();
  endtask

  // MAIN
  initial begin
    longint mix;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    mix = longint'(seed);
    for (int n = 0; n < test_name.len(); n++) mix = mix * 131 + longint'(test_name[n]);
    env = new(mix);
    if (!$value$plusargs("mismatch_cycles=%d", mismatch_cycles)) mismatch_cycles = 1;
    failing_cycles = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_inputs();
    bench_started = 1'b1;
    $display("RUN test=%s seed=%0d core period %0.3f ns", test_name, seed, 2.0 * core_half_ns);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "cancel": run_cancel();
      "flush": run_flush();
      "barrier": run_barrier();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "breach": run_breach();
      "ahb": run_ahb();
      "random": run_random();
      default: begin
        env.fail($sformatf("unknown test '%s'", test_name));
        end_failed();
      end
    endcase
  end

  // Backstop for a bench that stops advancing cycles.
  initial begin
    #(200_000.0);
    env.fail("watchdog: simulation time limit reached");
    end_failed();
  end

endmodule
