// Sizes shared by the queue tiles and the top.
package rs_pkg;

  // QUEUE SIZE
  localparam int DEPTH = 16;              // entries per queue, 16 to 32

  // FIELD WIDTHS
  localparam int QUEUES = 8;
  localparam int SLOTS = 8;
  localparam int UOP_W = 40;
  localparam int TAG_W = 8;
  localparam int AGE_W = 10;
  localparam int SPTR_W = 7;              // wrap bit and 6-bit table index
  localparam int EXT_LANES = 8;
  localparam int STQ_EVENTS = 6;          // 4 address-resolved, then 2 retired
  localparam int FILL_W = 552;

  // SHADOW MASKS
  // A stored mask holds ages 2 to 6 of each pipe, a broadcast ages 3 to 6.
  localparam int MASK_W = 40;
  localparam int BMASK_W = 32;

endpackage
