package dbg_pkg;

  // size
  localparam int CROSS_EVALUATORS = 2;
  localparam int PARTIAL_CYCLES = (12 + CROSS_EVALUATORS - 1) / CROSS_EVALUATORS;

  // structure
  localparam int TILES = 8;
  localparam int PACKET_ENTRIES = 4;
  localparam int ENTRY_BITS = 3;
  localparam int LANES = 16;
  localparam int LANE_BITS = 4;
  localparam int SETUP_SLOTS = 64;
  localparam int TILE_QUEUE_DEPTH = 8;
  localparam int BANKS = 8;
  localparam int BANK_ENTRIES = 256;

  // scan
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // formats
  localparam int COORD_BITS = 22;
  localparam int TILE_COORD_BITS = 11;
  localparam int PACKET_BITS = 512;
  localparam int PACKET_USED_BITS = 368;
  localparam int UNORM_BITS = 24;
  localparam int TAG_BITS = 11;

  // packet fields
  localparam int P_X0 = 0;
  localparam int P_Y0 = 22;
  localparam int P_X1 = 44;
  localparam int P_Y1 = 66;
  localparam int P_X2 = 88;
  localparam int P_Y2 = 110;
  localparam int P_Z0 = 132;
  localparam int P_GX = 164;
  localparam int P_GY = 200;
  localparam int P_RX0 = 236;
  localparam int P_RX1 = 258;
  localparam int P_RX2 = 280;
  localparam int P_RY0 = 302;
  localparam int P_RY1 = 324;
  localparam int P_RY2 = 346;
  localparam int Z0_BITS = 32;
  localparam int GRAD_BITS = 36;
  localparam int RECIP_BITS = 22;

  // bank commands
  localparam logic [1:0] CMD_UPDATE = 2'd0;
  localparam logic [1:0] CMD_FLUSH = 2'd1;
  localparam logic [1:0] CMD_INVALIDATE = 2'd2;

endpackage
