// AHB-Lite slave on fabric_clk, with the fabric side of the register handshake.
module rs_ahb_slave (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,   // bit 0 marks a burst beat, and bursts are taken as single transfers
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,   // the registers use bits 15:0
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // HANDSHAKE
  output logic         req,
  output logic [11:2]  req_addr,
  output logic         req_write,
  output logic [15:0]  req_wdata,
  input  logic         ack,          // from core_clk
  input  logic [31:0]  read_data     // from core_clk, held while ack is high
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ERROR
  } state_t;

  state_t      state;
  logic        core_sync_n;
  logic        core_run_q1;
  logic        core_run_q2;   // core domain out of reset
  logic        ack_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        start;
  logic        unsupported;
  logic        raise;
  logic        finish;
  logic        address_clk;
  logic        data_clk;

  // CORE RESET
  // The synchronizer clears at once, and the two plain flops after it keep
  // its asynchronous edge away from the slave logic.
  sync_reset u_core_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (core_rst_n | test_mode),
    .rst_n       (core_sync_n)
  );

  always_ff @(posedge fabric_clk) begin
    core_run_q1 <= core_sync_n;
    core_run_q2 <= core_run_q1;
  end

  // ACKNOWLEDGE
  sync_bit u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // After a fabric reset the core side may still finish a handshake that
  // the reset cut off, and its acknowledge can be high until three core
  // cycles (3.2 ns) after the reset edge. Requests are held for three cycles
  // after the reset, so the first one rests on a sample of ack taken 5 ns
  // after that edge, and a stale acknowledge cannot end the next transfer.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // TRANSFER CONTROL
  assign start = (state == IDLE) & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign raise = (state == BUSY) & ~req & ~ack_seen & settled;
  assign finish = (state == BUSY) & req & ack_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && (unsupported || !core_run_q2)) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (start) begin
            state <= BUSY;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        BUSY: begin
          if (!core_run_q2) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
            req <= 1'b0;
          end else if (raise) begin
            req <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= read_data;
            req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // REQUEST PAYLOAD
  // The address is taken in the address phase and the write data as req
  // rises, which the master holds for the whole data phase. The core side
  // reads them only while req is high.
  clock_gate u_address_gate (
    .clk         (fabric_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_addr <= ahb_haddr[11:2];
    req_write <= ahb_hwrite;
  end

  clock_gate u_data_gate (
    .clk         (fabric_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_wdata <= ahb_hwdata[15:0];
  end

endmodule
