// Arboga-WRP shared parameters
package wrp_pkg;

  // texel rows gathered per lane per cycle (R)
  localparam int ROWS = 1;

  // words per gather request, three per row
  localparam int WORDS = 3 * ROWS;

  // gather port queue places per lane, and the credits that the top sends
  localparam int QUEUE_DEPTH = 6;

  // entry stamp and gather wait
  localparam int STAMP_BITS = 12;

  // source buffer
  localparam int BANKS = 16;
  localparam int BANK_ADDR_BITS = 9;
  localparam int RING_SLOTS = 10;
  localparam int SOURCE_WIDTH = 1600;
  localparam int SOURCE_HEIGHT = 600;
  localparam int LINE_WORDS = 800;
  localparam int SLOT_WORDS = 50;

  // output planes
  localparam int FAR_WIDTH = 1200;
  localparam int NEAR_WIDTH = 400;
  localparam int FAR_MESH_COLUMNS = 39;
  localparam int NEAR_MESH_COLUMNS = 14;
  localparam int MESH_ROWS = 20;

  // mesh coordinate offset of 256.0 with 5 fraction bits
  localparam int MESH_OFFSET = 8192;

endpackage
