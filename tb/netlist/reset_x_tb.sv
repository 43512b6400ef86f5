// Four-state reset of a gate-level netlist from unknown flops, checking that no control output stays unknown.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.066;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  PRE_CYCLES = 3;           // clocks run before the reset
  localparam int  POST_CYCLES = 40;         // core cycles checked after the release

  // DESIGN PORTS
`ifdef NETSIM_TOP
`include "../duckweed_rs_ports.svh"

  duckweed_rs u_dut (.*);

  assign ahb_hready = ahb_hreadyout;
`else
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         alloc0_valid;
  logic [39:0]  alloc0_uop;
  logic         alloc0_load;
  logic         alloc0_store;
  logic         alloc0_dest_valid;
  logic [7:0]   alloc0_dest_tag;
  logic [7:0]   alloc0_src1_tag;
  logic         alloc0_src1_ready;
  logic [7:0]   alloc0_src2_tag;
  logic         alloc0_src2_ready;
  logic         alloc0_barrier;
  logic [6:0]   alloc0_sptr;
  logic [9:0]   alloc0_age;
  logic         alloc1_valid;
  logic [39:0]  alloc1_uop;
  logic         alloc1_load;
  logic         alloc1_store;
  logic         alloc1_dest_valid;
  logic [7:0]   alloc1_dest_tag;
  logic [7:0]   alloc1_src1_tag;
  logic         alloc1_src1_ready;
  logic [7:0]   alloc1_src2_tag;
  logic         alloc1_src2_ready;
  logic         alloc1_barrier;
  logic [6:0]   alloc1_sptr;
  logic [9:0]   alloc1_age;
  logic         flush_valid;
  logic [9:0]   flush_age;
  logic [7:0]   bcast_valid;
  logic [63:0]  bcast_tag;
  logic [255:0] bcast_mask;
  logic [7:0]   ext_valid;
  logic [63:0]  ext_tag;
  logic [7:0]   cancel_pipe;
  logic [5:0]   stq_valid;
  logic [41:0]  stq_ptr;
  logic         issue_valid;
  logic [39:0]  issue_uop;
  logic         issue_load;
  logic         issue_store;
  logic         issue_dest_valid;
  logic [7:0]   issue_dest_tag;
  logic [7:0]   issue_src1_tag;
  logic [7:0]   issue_src2_tag;
  logic [6:0]   issue_sptr;
  logic [9:0]   issue_age;
  logic [31:0]  issue_mask;
  logic         grant_valid;
  logic [7:0]   grant_tag;
  logic [31:0]  grant_mask;
  logic [5:0]   free_count;
  logic [1:0]   drop_count;
  logic         busy;

  rs_tile u_dut (.*);
`endif

  // CLOCKS
  // The fabric clock starts at an odd offset, so that its edges do not line
  // up with the core clock's.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

`ifdef NETSIM_TOP
  initial begin
    fabric_clk = 1'b0;
    #(0.731);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end
`endif

  // INPUTS
  // Every valid and request is low and every data input unknown, as they
  // may be while the neighbours are in reset themselves.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
`ifdef NETSIM_TOP
    fabric_rst_n = 1'b1;
    disp_valid = '0;
    disp_queue = 'x;
    disp_uop = 'x;
    disp_load = 'x;
    disp_store = 'x;
    disp_dest_valid = 'x;
    disp_dest_tag = 'x;
    disp_src1_tag = 'x;
    disp_src2_tag = 'x;
    disp_src1_ready = 'x;
    disp_src2_ready = 'x;
    disp_barrier = 'x;
    disp_sptr = 'x;
    disp_flush = 1'b0;
    disp_flush_age = 'x;
    wake_valid = '0;
    wake_tag = 'x;
    cancel_pipe = '0;
    stq_resolve_valid = '0;
    stq_resolve_ptr = 'x;
    stq_retire_valid = '0;
    stq_retire_ptr = 'x;
    fill_in_valid = 1'b0;
    fill_in_data = 'x;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
`else
    alloc0_valid = 1'b0;
    alloc0_uop = 'x;
    alloc0_load = 1'bx;
    alloc0_store = 1'bx;
    alloc0_dest_valid = 1'bx;
    alloc0_dest_tag = 'x;
    alloc0_src1_tag = 'x;
    alloc0_src1_ready = 1'bx;
    alloc0_src2_tag = 'x;
    alloc0_src2_ready = 1'bx;
    alloc0_barrier = 1'bx;
    alloc0_sptr = 'x;
    alloc0_age = 'x;
    alloc1_valid = 1'b0;
    alloc1_uop = 'x;
    alloc1_load = 1'bx;
    alloc1_store = 1'bx;
    alloc1_dest_valid = 1'bx;
    alloc1_dest_tag = 'x;
    alloc1_src1_tag = 'x;
    alloc1_src1_ready = 1'bx;
    alloc1_src2_tag = 'x;
    alloc1_src2_ready = 1'bx;
    alloc1_barrier = 1'bx;
    alloc1_sptr = 'x;
    alloc1_age = 'x;
    flush_valid = 1'b0;
    flush_age = 'x;
    bcast_valid = '0;
    bcast_tag = 'x;
    bcast_mask = 'x;
    ext_valid = '0;
    ext_tag = 'x;
    cancel_pipe = '0;
    stq_valid = '0;
    stq_ptr = 'x;
`endif
  end

  // CHECKED OUTPUTS
  // Each output must be known from the cycle the specification gives,
  // counted from the first reset cycle, to the end of the run.
  typedef struct {
    string name;
    int    from_cycle;
    int    known_from;
    int    errors;
    logic [63:0] last;
  } checked_t;

`ifdef NETSIM_TOP
  localparam int OUTPUTS = 6;
  checked_t checked [OUTPUTS] = '{
    '{"credit_count", 2, -1, 0, 'x},
    '{"issue_valid", 4, -1, 0, 'x},
    '{"fill_out_valid", 2, -1, 0, 'x},
    '{"ahb_hreadyout", 1, -1, 0, 'x},
    '{"ahb_hresp", 1, -1, 0, 'x},
    '{"ahb_hrdata", 1, -1, 0, 'x}
  };

  function automatic logic [63:0] output_value(int index);
    case (index)
      0: return 64'(credit_count);
      1: return 64'(issue_valid);
      2: return 64'(fill_out_valid);
      3: return 64'(ahb_hreadyout);
      4: return 64'(ahb_hresp);
      default: return 64'(ahb_hrdata);
    endcase
  endfunction

  function automatic bit fabric_output(int index);
    return index >= 3;
  endfunction
`else
  // The tile's input is the top's second reset stage, so the top's cycle 4
  // is the tile's cycle 2.
  localparam int OUTPUTS = 5;
  checked_t checked [OUTPUTS] = '{
    '{"issue_valid", 2, -1, 0, 'x},
    '{"grant_valid", 2, -1, 0, 'x},
    '{"busy", 2, -1, 0, 'x},
    '{"free_count", 2, -1, 0, 'x},
    '{"drop_count", 2, -1, 0, 'x}
  };

  function automatic logic [63:0] output_value(int index);
    case (index)
      0: return 64'(issue_valid);
      1: return 64'(grant_valid);
      2: return 64'(busy);
      3: return 64'(free_count);
      default: return 64'(drop_count);
    endcase
  endfunction

  function automatic bit fabric_output(int index);
    return 1'b0;
  endfunction
`endif

  // One sample a cycle, at the falling edge of the output's clock. Cycle 0
  // is the first cycle with its reset low.
  function automatic void sample(bit fabric, int cycle);
    logic [63:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (fabric_output(index) != fabric) continue;
      value = output_value(index);
      if ($isunknown(value)) begin
        if (cycle >= checked[index].from_cycle) begin
          if (checked[index].errors < 3)
            $display("%s cycle %0d: %s is %h", fabric ? "fabric" : "core", cycle, checked[index].name, value);
          checked[index].errors++;
        end
        checked[index].known_from = -1;
      end else begin
        if (checked[index].known_from < 0) checked[index].known_from = cycle;
        if (value !== checked[index].last)
          $display("%s cycle %0d: %s = %0h", fabric ? "fabric" : "core", cycle, checked[index].name, value);
      end
      checked[index].last = value;
    end
  endfunction

  // RUN
  int core_reset_cycles;
  int fabric_reset_cycles;
  int failures;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 1;
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) fabric_reset_cycles = 1;
    repeat (PRE_CYCLES) @(negedge core_clk);
    for (int cycle = 0; cycle < core_reset_cycles + POST_CYCLES; cycle++) begin
      core_rst_n = cycle >= core_reset_cycles;
      @(negedge core_clk);
      sample(1'b0, cycle + 1);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s: checked from %s cycle %0d, known from %s, %0d unknown samples, last value %0h",
               checked[index].name, fabric_output(index) ? "fabric" : "core", checked[index].from_cycle,
               checked[index].known_from < 0 ? "never" : $sformatf("cycle %0d", checked[index].known_from),
               checked[index].errors, output_value(index));
      if (checked[index].errors > 0 || checked[index].known_from < 0) failures++;
    end
    $display("core reset %0d cycles, fabric reset %0d cycles, %0d core cycles run after the release",
             core_reset_cycles, fabric_reset_cycles, POST_CYCLES);
    if (failures == 0) begin
      $display("RESET X PASS: %0d outputs", OUTPUTS);
    end else begin
      $display("RESET X FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
      $error("unknown control output");
    end
    $finish;
  end

`ifdef NETSIM_TOP
  initial begin
    repeat (PRE_CYCLES) @(negedge fabric_clk);
    for (int cycle = 0; ; cycle++) begin
      fabric_rst_n = cycle >= fabric_reset_cycles;
      @(negedge fabric_clk);
      sample(1'b1, cycle + 1);
    end
  end
`endif

endmodule
