// =============================================================================
// cxs_pkg.sv : DIVOT-CXS shared widths and field positions
// =============================================================================

package cxs_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLOTS       = 256;
  localparam int SLOT_W      = 8;
  localparam int COLL_W      = 5;
  localparam int COUNT_W     = 16;
  localparam int ENTRIES     = 256;
  localparam int ENTRY_W     = 8;
  localparam int PRIO_W      = 2;
  localparam int DESC_W      = 128;
  localparam int PAYLOAD_W   = 116;
  localparam int COMP_W      = 32;
  localparam int CMD_W       = 128;
  localparam int BANK_ID_W   = 4;
  localparam int RELEASE_W   = PAYLOAD_W + ENTRY_W;
  localparam int RING_W      = 16;

  // ---------------------------------------------------------------- descriptor type, bits 127:126
  localparam logic [1:0] DESC_EMPTY    = 2'b00;
  localparam logic [1:0] DESC_ARM      = 2'b01;
  localparam logic [1:0] DESC_CHUNK    = 2'b10;
  localparam logic [1:0] DESC_RESERVED = 2'b11;

  localparam int DESC_TYPE_LSB = 126;

  // ---------------------------------------------------------------- arm descriptor
  localparam int ARM_SLOT_LSB  = 0;
  localparam int ARM_GEN_BIT   = 8;
  localparam int ARM_COLL_LSB  = 9;
  localparam int ARM_COUNT_LSB = 16;

  // ---------------------------------------------------------------- chunk descriptor
  localparam int CHUNK_WAIT_BIT = 125;
  localparam int CHUNK_SLOT_LSB = 117;
  localparam int CHUNK_GEN_BIT  = 116;
  localparam int CHUNK_PRIO_LSB = 114;
  localparam int CHUNK_LAST_BIT = 113;

  // ---------------------------------------------------------------- completion word
  localparam int COMP_SLOT_LSB  = 0;
  localparam int COMP_GEN_BIT   = 8;
  localparam int COMP_COLL_LSB  = 9;
  localparam int COMP_COUNT_LSB = 16;

  // ---------------------------------------------------------------- egress command
  localparam int CMD_LAST_BIT  = 113;
  localparam int CMD_PRIO_LSB  = 114;
  localparam int CMD_ENTRY_LSB = 116;
  localparam int CMD_BANK_LSB  = 124;

endpackage
