// Gooseberry-SCE parameters
package sce_pkg;

  // sizing
  localparam int MAC_LANES = 16;
  localparam int LANE_INPUTS = MAC_LANES / 8;
  localparam int INPUT_GROUPS = 8 / LANE_INPUTS;

  // map geometry
  localparam int TILES = 32;
  localparam int ENGINES = 4;
  localparam int MAX_LAYERS = 8;

  // stream and bank words
  localparam int BEAT_BITS = 256;
  localparam int WORD_BITS = 128;
  localparam int MAP_BEATS = 512;
  localparam int WEIGHT_BEATS = 20;
  localparam int FILL_BEATS = 160;

  // scan chains
  localparam int ENGINE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_CHAINS + TOP_CLK_CHAINS + TOP_APB_CHAINS;

endpackage
