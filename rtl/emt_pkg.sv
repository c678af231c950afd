// Jubail-EMT sizes and field widths
package emt_pkg;

  // Sizing
  localparam int QUEUE_DEPTH  = 10;
  localparam int RESP_CREDITS = 3;
  localparam int INFLIGHT     = 64;
  localparam int PARTS        = 8;
  localparam int PORTS        = 2;

  // Lookup fields
  localparam int KEY_W    = 96;
  localparam int TAG_W    = 7;
  localparam int ACTION_W = 24;
  localparam int ID_W     = 6;
  localparam int PART_W   = 3;
  localparam int BUCKET_W = 8;
  localparam int DIGEST_W = 18;
  localparam int SLOTS    = 8;
  localparam int SLOT_W   = 3;
  localparam int PTR_W    = 13;
  localparam int ENTRY_W  = 10;

  // Slot word
  localparam int SLOT_VALID_BIT = 31;
  localparam int SLOT_PTR_LSB   = 18;
  localparam int SLOT_DIGEST_LSB = 0;

  // Key-store row
  localparam int ROW_W   = 128;
  localparam int DATA_W  = 120;
  localparam int CHECK_W = 8;

  // Configuration bus and ring
  localparam int CFG_ADDR_W = 16;
  localparam int CFG_DATA_W = 32;

  // Scan chains
  localparam int PART_CHAINS = 24;
  localparam int TOP_CHAINS  = 32;

endpackage
