// Sizes shared by the units of xgtc_ds
package xgtc_pkg;

  // Descriptor table size, 256 to 512
  localparam int ALLOC_IDS = 512;

  // Ports and tables are sized for 512 indices whatever ALLOC_IDS is
  localparam int INDEX_BITS = 9;

  // sys_clk cycles in one 125 us frame
  localparam int FRAME_CYCLES = 15552;

  // line_clk cycles in one 125 us frame
  localparam int LINE_FRAME_CYCLES = 19440;

  // Downstream FS frame, bytes and 128-bit beats
  localparam int FS_FRAME_BYTES = 135432;
  localparam int FS_FRAME_BEATS = 8465;

  // Frame number carried from phy_if to the sys side
  localparam int FRAME_NUMBER_BITS = 16;

endpackage
