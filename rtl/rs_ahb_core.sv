// Core side of the register handshake, and the registers it reaches.
module rs_ahb_core
  import rs_pkg::DEPTH, rs_pkg::QUEUES;
#(
  parameter int COUNTERS = 16,
  parameter int WIDTH = 48
) (
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // HANDSHAKE
  input  logic                             req,           // from fabric_clk
  input  logic [11:2]                      req_addr,      // held while req is high
  input  logic                             req_write,
  input  logic [15:0]                      req_wdata,
  output logic                             ack,
  output logic [31:0]                      read_data,     // held while ack is high

  // REGISTERS
  input  logic [COUNTERS-1:0][WIDTH-1:0]   count,
  input  logic [QUEUES-1:0]                breach,
  output logic [COUNTERS-1:0]              count_enable,
  output logic [COUNTERS-1:0]              count_clear
);

  localparam int HIGH_W = WIDTH - 32;
  localparam logic [11:0] COUNT_HI_ADDR = 12'h040;
  localparam logic [11:0] COUNT_EN_ADDR = 12'h044;
  localparam logic [11:0] COUNT_CLEAR_ADDR = 12'h048;
  localparam logic [11:0] STATUS_ADDR = 12'h04c;
  localparam logic [11:0] CONFIG_ADDR = 12'h050;

  logic              req_seen;
  logic              seen_low;      // req was low since reset
  logic              start;
  logic              access;
  logic              capture_clk;
  logic              read_clk;
  logic [11:2]       addr;
  logic              write;
  logic [15:0]       wdata;
  logic              write_access;
  logic              read_access;
  logic              at_low;
  logic              at_high;
  logic              at_enable;
  logic              at_clear;
  logic              at_status;
  logic              at_config;
  logic [3:0]        index;
  logic [HIGH_W-1:0] count_high;
  logic [QUEUES-1:0] status;
  logic [QUEUES-1:0] status_clear;
  logic [31:0]       read_mux;

  // HANDSHAKE
  // The request synchronizer has no reset. After a core reset it must show
  // the real level of the request at once; cleared flops would pass for a
  // low request and let a transfer that the fabric side has already ended
  // with an error act on the freshly reset registers.
  sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // A request that was already high when the core left reset belongs to a
  // transfer that the fabric side has ended with an error, so it is skipped.
  assign start = req_seen & seen_low & ~ack & ~access;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        seen_low <= 1'b1;
      end
      access <= start;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    addr <= req_addr;
    write <= req_write;
    wdata <= req_wdata;
  end

  // DECODE
  assign write_access = access & write;
  assign read_access = access & ~write;
  assign at_low = addr[11:6] == '0;
  assign at_high = {addr, 2'b00} == COUNT_HI_ADDR;
  assign at_enable = {addr, 2'b00} == COUNT_EN_ADDR;
  assign at_clear = {addr, 2'b00} == COUNT_CLEAR_ADDR;
  assign at_status = {addr, 2'b00} == STATUS_ADDR;
  assign at_config = {addr, 2'b00} == CONFIG_ADDR;
  assign index = addr[5:2];

  // WRITES
  assign count_clear = {COUNTERS{write_access & at_clear}} & wdata[COUNTERS-1:0];
  assign status_clear = {QUEUES{write_access & at_status}} & wdata[QUEUES-1:0];

  // A breach in the cycle of its clear leaves the flag set.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_enable <= '0;
      status <= '0;
      count_high <= '0;
    end else begin
      if (write_access && at_enable) begin
        count_enable <= wdata[COUNTERS-1:0];
      end
      status <= (status & ~status_clear) | breach;
      if (read_access && at_low) begin
        count_high <= count[index][WIDTH-1:32];
      end
    end
  end

  // READS
  always_comb begin
    if (at_low) begin
      read_mux = count[index][31:0];
    end else if (at_high) begin
      read_mux = 32'(count_high);
    end else if (at_enable) begin
      read_mux = 32'(count_enable);
    end else if (at_status) begin
      read_mux = 32'(status);
    end else if (at_config) begin
      read_mux = 32'(DEPTH);
    end else begin
      read_mux = '0;
    end
  end

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_mux;
  end

endmodule
