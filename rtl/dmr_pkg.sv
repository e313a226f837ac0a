package dmr_pkg;

  // memory
  localparam int ADDR_WIDTH = 11;
  localparam int ROW_WIDTH = 8;
  localparam int DATA_WIDTH = 64;
  localparam int NUM_BANKS = 8;

  // bank requesters
  localparam int NUM_PROC = 4;
  localparam int NUM_REQUESTERS = 6;
  localparam int NUM_READERS = 5;
  localparam int REQ_DMA_READ = 4;
  localparam int REQ_DMA_WRITE = 5;

  // router ports
  localparam int NUM_PORTS = 5;
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_LOCAL = 4;

  // link sideband
  localparam int SIDE_WIDTH = 8;
  localparam int SIDE_HEAD = 0;
  localparam int SIDE_TAIL = 1;
  localparam int SIDE_PERSISTENT = 2;
  localparam int TAG_LSB = 3;
  localparam int TAG_WIDTH = 5;
  localparam int FLIT_WIDTH = DATA_WIDTH + SIDE_WIDTH;

  // wormhole head flit fields
  localparam int HEAD_DST_X_LSB = 0;
  localparam int HEAD_DST_Y_LSB = 2;
  localparam int HEAD_SRC_X_LSB = 4;
  localparam int HEAD_SRC_Y_LSB = 6;
  localparam int HEAD_ADDR_LSB = 8;
  localparam int HEAD_LENGTH_LSB = 19;
  localparam int HEAD_LENGTH_WIDTH = 6;
  localparam int MAX_PACKET_WORDS = 32;

  // buffer depths
  localparam int PERSISTENT_DEPTH = 6;
  localparam int RX_BUFFER_DEPTH = 6;
  localparam int DESC_QUEUE_DEPTH = 4;
  localparam int STATUS_QUEUE_DEPTH = 4;
  localparam int MAX_BLOCK_WORDS = 2048;

endpackage
