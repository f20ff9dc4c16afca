// Geyser-VFU shared sizes
package vfu_pkg;

  localparam int LANES = 32;
  localparam int SLICES = 8;
  localparam int SLICE_LANES = 4;

  localparam int ADDR_BITS = 48;
  localparam int LINE_BITS = 42;
  localparam int BEAT_BITS = 512;
  localparam int BEAT_DWORDS = 16;

  localparam int TAGS = 128;
  localparam int FETCHES = 16;
  localparam int FETCH_BITS = 4;
  localparam int DESCRIPTORS = 128;

  // Dwords placed per lane per cycle; see the run records for the choice
  localparam int MERGE_WIDTH = 2;

  // Return path length and the writeback slack that the 11-cycle bound leaves
  localparam int RETURN_PATH = 8;
  localparam int RETURN_SLACK = 3;

  localparam int MAX_CREDITS = 128;

  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Descriptor fields
  localparam int SIZE_8 = 0;
  localparam int SIZE_16 = 1;
  localparam int SIZE_32 = 2;
  localparam int SIZE_1010102 = 3;

  localparam int TYPE_UNORM = 0;
  localparam int TYPE_SNORM = 1;
  localparam int TYPE_UINT = 2;
  localparam int TYPE_SINT = 3;
  localparam int TYPE_FLOAT = 4;

endpackage
