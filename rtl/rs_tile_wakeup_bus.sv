// Wakeup inputs of one group of compares, held at zero while the group is idle.
module rs_tile_wakeup_bus
  import rs_pkg::QUEUES, rs_pkg::TAG_W, rs_pkg::EXT_LANES, rs_pkg::BMASK_W;
(
  input  logic                                 bcast_enable,            // the group can use the grant broadcasts
  input  logic                                 ext_enable,              // the group can use the wake_ lanes
  input  logic [QUEUES-1:0]                    cancel,

  input  logic [QUEUES-1:0]                    bcast_valid,
  input  logic [QUEUES*TAG_W-1:0]              bcast_tag,
  input  logic [QUEUES*BMASK_W-1:0]            bcast_mask,
  input  logic [EXT_LANES-1:0]                 ext_valid,
  input  logic [EXT_LANES*TAG_W-1:0]           ext_tag,

  output logic [QUEUES-1:0]                    live_valid,              // valid and not cancelled
  output logic [QUEUES*TAG_W-1:0]              live_tag,
  output logic [QUEUES*(BMASK_W-QUEUES)-1:0]   live_carry,              // ages 3 to 5 of each broadcast mask
  output logic [EXT_LANES-1:0]                 live_ext_valid,
  output logic [EXT_LANES*TAG_W-1:0]           live_ext_tag
);

  localparam int CARRY_W = BMASK_W - QUEUES;

  logic [QUEUES-1:0]         held_valid;
  logic [QUEUES*BMASK_W-1:0] held_mask;
  logic [QUEUES-1:0]         dead;

  // ISOLATION
  assign held_valid = bcast_valid & {QUEUES{bcast_enable}};
  assign held_mask = bcast_mask & {(QUEUES*BMASK_W){bcast_enable}};
  assign live_tag = bcast_tag & {(QUEUES*TAG_W){bcast_enable}};
  assign live_ext_valid = ext_valid & {EXT_LANES{ext_enable}};
  assign live_ext_tag = ext_tag & {(EXT_LANES*TAG_W){ext_enable}};

  // CANCELLED BROADCASTS
  // A broadcast that carries a cancelled load at age 6 wakes nobody this cycle.
  always_comb begin
    for (int j = 0; j < QUEUES; j++) begin
      dead[j] = |(held_mask[j*BMASK_W + CARRY_W +: QUEUES] & cancel);
      live_carry[j*CARRY_W +: CARRY_W] = held_mask[j*BMASK_W +: CARRY_W];
    end
  end

  assign live_valid = held_valid & ~dead;

endmodule
