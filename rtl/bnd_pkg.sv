// Celestine-BND shared sizes
package bnd_pkg;

  // traffic classes per carrier, 4 to 8
  localparam int CLASSES = 7;

  localparam int CARRIERS = 4;
  localparam int TABLE_ROWS = 128;
  localparam int ROW_ENTRIES = 16;
  localparam int BUCKETS = TABLE_ROWS * ROW_ENTRIES;

  // packet limits in bytes
  localparam int MIN_PACKET = 60;
  localparam int MAX_PACKET = 1536;

  // partition buffer pool
  localparam int BLOCKS = 128;
  localparam int BLOCK_LINES = 8;
  localparam int ADMIT_BLOCKS = 12;
  localparam int ROOM_BLOCKS = 24;

  localparam int PARK_LINES = 512;
  localparam int INGRESS_DEPTH = 16;

  localparam logic [31:0] BLOCK_ID = 32'h424E_4402;

endpackage
