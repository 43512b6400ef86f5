// Ready bit and shadow mask of one source operand of an entry.
module rs_tile_source
  import rs_pkg::QUEUES, rs_pkg::TAG_W, rs_pkg::EXT_LANES, rs_pkg::MASK_W, rs_pkg::BMASK_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 live,                    // entry valid
  input  logic [QUEUES-1:0]                    cancel,

  input  logic                                 write,
  input  logic                                 write_ready,
  input  logic [MASK_W-1:0]                    write_mask,
  input  logic [TAG_W-1:0]                     tag,

  input  logic [QUEUES-1:0]                    bcast_live,
  input  logic [QUEUES*TAG_W-1:0]              bcast_tag,
  input  logic [QUEUES*(BMASK_W-QUEUES)-1:0]   bcast_carry,
  input  logic [EXT_LANES-1:0]                 ext_valid,
  input  logic [EXT_LANES*TAG_W-1:0]           ext_tag,

  output logic                                 ready,
  output logic [MASK_W-1:0]                    mask,
  output logic                                 killed                   // holds a cancelled load at age 6
);

  logic                hit_bcast;
  logic                hit_ext;
  logic [MASK_W-1:0]   hit_mask;
  logic                capture_bcast;
  logic                capture_ext;
  logic [MASK_W-1:0]   aged;

  // WAKEUP
  rs_tile_wakeup u_wakeup (
    .tag         (tag),
    .bcast_live  (bcast_live),
    .bcast_tag   (bcast_tag),
    .bcast_carry (bcast_carry),
    .ext_valid   (ext_valid),
    .ext_tag     (ext_tag),
    .hit_bcast   (hit_bcast),
    .hit_ext     (hit_ext),
    .hit_mask    (hit_mask)
  );

  assign capture_bcast = live & hit_bcast;
  assign capture_ext = live & hit_ext;

  // CANCEL AND AGEING
  assign killed = |(mask[MASK_W-1 -: QUEUES] & cancel);
  assign aged = {mask[MASK_W-QUEUES-1:0], {QUEUES{1'b0}}};

  // An external wakeup means the data exists, so it wins over a speculative
  // capture, and any capture wins over a cancel of the old mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      mask <= '0;
    end else if (write) begin
      ready <= write_ready;
      mask <= write_mask;
    end else if (capture_ext) begin
      ready <= 1'b1;
      mask <= '0;
    end else if (capture_bcast) begin
      ready <= 1'b1;
      mask <= hit_mask;
    end else if (killed) begin
      ready <= 1'b0;
      mask <= '0;
    end else begin
      mask <= aged;
    end
  end

endmodule
