// ======================================================================
// mib_pkg.sv                    Engine-wide sizes and vector fields
// ======================================================================
package mib_pkg;

  // ---------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------
  localparam int SLOTS          = 16;
  localparam int BANKS          = 4;
  localparam int STREAMS        = 16;
  localparam int PORTS          = 8;
  localparam int INTAKES        = 4;
  localparam int STREAMS_PER_IN = 4;
  localparam int ROWS           = 64;
  localparam int ROW_BITS       = 6;
  localparam int SLOT_BITS      = 4;
  localparam int ROW_SLOTS      = 16;
  localparam int DELTA_BITS     = 14;
  localparam int DELTA_VECTOR   = ROW_SLOTS * DELTA_BITS;
  localparam int COUNT_BITS     = 56;
  localparam int CHECK_BITS     = 8;
  localparam int WORD_BITS      = COUNT_BITS + CHECK_BITS;
  localparam int RAM_BITS       = 256;
  localparam int RAMS           = 4;
  localparam int VECTOR_BITS    = 48;
  localparam int FIFO_DEPTH     = 16;
  localparam int FIFO_BITS      = 64;
  localparam int BATCH_MAX      = 8;
  localparam int FLUSH_LIMIT    = 256;
  localparam int CREDITS        = 3;
  localparam int ADDR_BITS      = 12;

  // ---------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------
  localparam int BANK_CHAINS    = 4;
  localparam int TOP_CHAINS     = 20;

  // ---------------------------------------------------------------
  // Status vector fields
  // ---------------------------------------------------------------
  localparam int LENGTH_LSB     = 0;
  localparam int LENGTH_BITS    = 14;
  localparam int CAST_LSB       = 14;
  localparam int CAST_BITS      = 2;
  localparam int PRIORITY_LSB   = 16;
  localparam int PRIORITY_BITS  = 3;
  localparam int QUEUE_LSB      = 19;
  localparam int QUEUE_BITS     = 3;
  localparam int SIZE_LSB       = 22;
  localparam int SIZE_BITS      = 3;
  localparam int ERRORS_LSB     = 25;
  localparam int ERRORS_BITS    = 4;
  localparam int RESERVED_LSB   = 29;
  localparam int RESERVED_BITS  = 19;

  // ---------------------------------------------------------------
  // Cast codes
  // ---------------------------------------------------------------
  localparam logic [1:0] CAST_UNICAST   = 2'd0;
  localparam logic [1:0] CAST_MULTICAST = 2'd1;
  localparam logic [1:0] CAST_BROADCAST = 2'd2;

endpackage
