// Tag compare of one source against the sixteen wakeups of the cycle.
module rs_tile_wakeup
  import rs_pkg::QUEUES, rs_pkg::TAG_W, rs_pkg::EXT_LANES, rs_pkg::MASK_W, rs_pkg::BMASK_W;
(
  input  logic [TAG_W-1:0]                     tag,
  input  logic [QUEUES-1:0]                    bcast_live,              // valid and not cancelled
  input  logic [QUEUES*TAG_W-1:0]              bcast_tag,
  input  logic [QUEUES*(BMASK_W-QUEUES)-1:0]   bcast_carry,             // ages 3 to 5 of each broadcast mask
  input  logic [EXT_LANES-1:0]                 ext_valid,
  input  logic [EXT_LANES*TAG_W-1:0]           ext_tag,
  output logic                                 hit_bcast,
  output logic                                 hit_ext,
  output logic [MASK_W-1:0]                    hit_mask                 // union of the matching broadcasts
);

  localparam int CARRY_W = BMASK_W - QUEUES;

  logic [QUEUES-1:0]    bcast_match;
  logic [EXT_LANES-1:0] ext_match;
  logic [CARRY_W-1:0]   carried;

  // COMPARE
  always_comb begin
    for (int j = 0; j < QUEUES; j++) begin
      bcast_match[j] = bcast_live[j] & (bcast_tag[j*TAG_W +: TAG_W] == tag);
    end
  end

  always_comb begin
    for (int l = 0; l < EXT_LANES; l++) begin
      ext_match[l] = ext_valid[l] & (ext_tag[l*TAG_W +: TAG_W] == tag);
    end
  end

  assign hit_bcast = |bcast_match;
  assign hit_ext = |ext_match;

  // MASK UNION
  always_comb begin
    carried = '0;
    for (int j = 0; j < QUEUES; j++) begin
      carried = carried | ({CARRY_W{bcast_match[j]}} & bcast_carry[j*CARRY_W +: CARRY_W]);
    end
  end

  // Age 2 holds the granting tiles themselves, and age 3 starts empty.
  assign hit_mask = {carried, {QUEUES{1'b0}}, bcast_match};

endmodule
