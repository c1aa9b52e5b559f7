// Engine-wide sizes, field positions and the configuration address map
package ofi_pkg;

  // sizing
  localparam int HORIZONS = 6;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int KEYS = 512;
  localparam int KEY_W = 9;

  // field widths
  localparam int INST_W = 11;
  localparam int TS_W = 48;
  localparam int PRICE_W = 32;
  localparam int SIZE_W = 24;
  localparam int DELTA_W = 32;
  localparam int LEVEL_W = 4;
  localparam int VALUE_W = 32;
  localparam int WEIGHT_W = 16;
  localparam int FACTOR_W = 16;
  localparam int INDEX_W = 8;

  // ingress word, least significant bit of each field
  localparam int IN_W = 208;
  localparam int IN_INST_LSB = 0;
  localparam int IN_SIDE_LSB = 11;
  localparam int IN_LEVEL_LSB = 12;
  localparam int IN_DELTA_LSB = 16;
  localparam int IN_ASK_SIZE_LSB = 48;
  localparam int IN_BID_SIZE_LSB = 72;
  localparam int IN_ASK_PRICE_LSB = 96;
  localparam int IN_BID_PRICE_LSB = 128;
  localparam int IN_TS_LSB = 160;

  // front-end event
  localparam int EV_W = 123;
  localparam int EV_PRICE_LSB = 0;
  localparam int EV_OFI_LSB = 32;
  localparam int EV_TS_LSB = 64;
  localparam int EV_INST_LSB = 112;

  // output record: instrument, timestamp, OFI accumulators, then EMAs
  localparam int REC_W = 59 + 64 * HORIZONS;
  localparam int REC_EMA_LSB = 0;
  localparam int REC_OFI_LSB = 32 * HORIZONS;
  localparam int REC_TS_LSB = 64 * HORIZONS;
  localparam int REC_INST_LSB = 64 * HORIZONS + 48;

  // memory words
  localparam int STATE_W = (HORIZONS <= 4) ? 128 : 256;
  localparam int STAMP_W = 64;
  localparam int DECAY_W = (HORIZONS <= 4) ? 64 : 128;
  localparam int SEEN_BIT = 48;

  // elapsed time
  localparam int REORDER_WINDOW_LOG2 = 24;

  // scan chains per level
  localparam int BANK_CHAINS = 4;
  localparam int FRONTEND_CHAINS = 12;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_CHAINS + FRONTEND_CHAINS + BANKS * BANK_CHAINS;

  // ring word
  localparam int RING_W = 64;
  localparam int RING_OP_LSB = 62;
  localparam int RING_STATUS_LSB = 60;
  localparam int RING_NODE_LSB = 48;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_DATA_LSB = 0;
  localparam logic [7:0] RING_NODE = 8'h01;
  localparam int RING_DELAY = 8;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [1:0] STATUS_BUSY = 2'b11;

  // configuration address map (16-bit word addresses, 32-bit data)
  localparam logic [15:0] ADDR_BID_WEIGHT = 16'h0000;
  localparam logic [15:0] ADDR_ASK_WEIGHT = 16'h0010;
  localparam logic [15:0] ADDR_EVENTS = 16'h0100;
  localparam logic [15:0] ADDR_LEVEL_ERRORS = 16'h0104;
  localparam logic [15:0] ADDR_RECORDS = 16'h0108;
  localparam logic [15:0] ADDR_SWEEP_DONE = 16'h010C;
  localparam logic [15:0] ADDR_DECAY = 16'h1000;
  localparam int DECAY_BANK_STRIDE = 'h400;
  localparam int DECAY_PARTS = (FACTOR_W * HORIZONS + 31) / 32;

  localparam logic [WEIGHT_W-1:0] WEIGHT_ONE = 16'h8000;

endpackage
