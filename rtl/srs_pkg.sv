// Kamacite-SRS package

package srs_pkg;

  // Sizing
  parameter int BFLY_UNITS = 2;
  parameter int BLOCKS = (BFLY_UNITS == 1) ? 1 : 2;
  parameter int LAGS = 1024 * BLOCKS;
  parameter int ANTENNAS = 4;

  // Samples and sample ring
  parameter int SAMPLE_BITS = 32;
  parameter int RING_WORDS = 1024;
  parameter int RING_ADDR_BITS = 10;
  parameter int SHORT_PREFIX = 72;
  parameter int LONG_PREFIX = 88;
  parameter int BODY_SAMPLES = 1024;
  parameter int FFT_POINTS = 2048;

  // Reference spectrum, 4 bins a word, 512 words
  parameter int REF_WORDS = 512;
  parameter int REF_ADDR_BITS = 9;

  // Partition commands
  typedef enum logic [1:0] {
    OP_NONE  = 2'd0,
    OP_ARM   = 2'd1,
    OP_BLOCK = 2'd2,
    OP_READ  = 2'd3
  } part_op_e;

  // Block schedule, cycles counted from the command in the partition's command register
  parameter int BLOCK_CYCLES = 12967;
  parameter int REF_LEAD = 6230;
  parameter int READ_LEAD = 5;

  // Scan chains
  parameter int PART_SCAN_CHAINS = 16;
  parameter int SPINE_SCAN_CHAINS = 16;
  parameter int RING_SCAN_CHAINS = 2;
  parameter int TOP_SCAN_CHAINS = ANTENNAS * PART_SCAN_CHAINS + SPINE_SCAN_CHAINS + RING_SCAN_CHAINS;

  // Memory BIST
  parameter int PART_MACROS = 14;
  parameter int SPINE_MACROS = 2;
  parameter int ALL_MACROS = ANTENNAS * PART_MACROS + SPINE_MACROS;

  // One BIST operation, broadcast to every collar of a controller.
  // background is the data bit of the even columns at this address, and
  // checkerboard inverts the odd columns.
  typedef struct packed {
    logic       rd;
    logic       wr;
    logic [7:0] addr;
    logic       background;
    logic       checkerboard;
  } bist_op_t;

  // Register ring
  parameter int RING_BITS = 36;
  parameter logic [5:0] RING_NODE_ID = 6'h2B;

endpackage
