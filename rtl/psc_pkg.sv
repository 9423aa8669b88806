// PSC sizes and control word layouts
package psc_pkg;

  // Sizing
  localparam int BUFFER_DEPTH = 10;
  localparam int PTR_W = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);

  // Datapath
  localparam int PORTS = 8;
  localparam int LANES = 16;
  localparam int LANE_W = 32;
  localparam int VECTOR_W = LANES * LANE_W;
  localparam int TAG_W = 14;

  // Banks
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int ROWS = 128;
  localparam int ROW_W = 7;
  localparam int DEST_W = BANK_W + ROW_W;
  localparam int SLICES = LANES / 2;

  // Tree
  localparam int LEAVES = 4;
  localparam int MIDDLES = 2;
  localparam int POSITIONS = 4;

  // Node control word, one per middle node and one for the root
  //   [3:0]                      slot_write  position p writes its incoming vector into its slot
  //   [4+4*PTR_W-1:4]            write_ptr   entry written, PTR_W bits per position
  //   [4+8*PTR_W-1:4+4*PTR_W]    read_ptr    head entry read, PTR_W bits per position
  //   [8+8*PTR_W-1:4+8*PTR_W]    bypass      operand p takes the incoming vector
  //   [16+8*PTR_W-1:8+8*PTR_W]   sum_mask    bit 4*k+p: operand p adds into output k
  localparam int NODE_CTL_W = 16 + 8 * PTR_W;

  // Bank control, one bit per bank in each field
  localparam int BANK_CTL_W = 8 * BANKS;

  // Scan chains
  localparam int TILE_CHAINS = 6;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * TILE_CHAINS + TOP_CHAINS;

  // Result read latency, accepting edge to the first cycle of res_valid
  localparam int RESULT_LATENCY = 6;

  // Register map
  // ID[7:0] is the layout revision: 0x01 to release 1.1, 0x02 in release 1.2, 0x03 from release 1.3
  localparam logic [31:0] ID_VALUE = 32'h5053_4303;

endpackage
