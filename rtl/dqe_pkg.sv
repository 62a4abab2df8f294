package dqe_pkg;

  // engine size
  localparam int SLICES = 4;
  localparam int QUEUES_PER_SLICE = 64;
  localparam int QUEUES = 256;
  localparam int PORTS = 8;

  // widths
  localparam int QUEUE_BITS = 8;
  localparam int LOCAL_QUEUE_BITS = 6;
  localparam int PORT_BITS = 3;
  localparam int COUNT_BITS = 16;
  localparam int CREDIT_BITS = 8;
  localparam int REQUEST_CREDIT_BITS = 4;
  localparam int BLOCK_ADDR_BITS = 58;
  localparam int BEAT_BITS = 256;
  localparam int DESC_BITS = 128;
  localparam int WORD_BITS = 64;
  localparam int PBUF_BITS = 576;

  // flow control between slice and top
  localparam int FETCH_CREDITS = 4;
  localparam int RECEIVE_DEPTH = 20;
  // A port that holds none of a slice's descriptors may take one. A port
  // that holds one or more may take another while it holds fewer than
  // PORT_SHARE and, with each port that holds none counted as one, the
  // slice's ports then hold at most RECEIVE_DEPTH. Seven stalled ports then
  // hold at most 19 entries, so the remaining port always finds one.
  localparam int PORT_SHARE = 7;

  // register port
  localparam int CFG_ADDR_BITS = 16;
  localparam int SREG_ADDR_BITS = 12;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_FT_CHAINS = 2;
  localparam int TOP_REG_CHAINS = 1;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_FT_CHAINS + TOP_REG_CHAINS;

  // slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  // register regions
  localparam logic [3:0] REGION_GLOBAL = 4'd0;
  localparam logic [3:0] REGION_QUEUE = 4'd1;
  localparam logic [3:0] REGION_WINDOW = 4'd2;
  localparam logic [3:0] REGION_SLICE = 4'd3;

  // sreg select field
  localparam logic [1:0] SELECT_QUEUE = 2'd0;
  localparam logic [1:0] SELECT_WINDOW = 2'd1;
  localparam logic [1:0] SELECT_SLICE = 2'd2;

  // global register indices
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_STALE_BEATS = 4'd1;
  localparam logic [3:0] REG_ERROR_RESPONSES = 4'd2;
  localparam logic [3:0] REG_LAST_ERROR_ADDR = 4'd3;
  localparam logic [3:0] REG_LAST_ERROR_QUEUE = 4'd4;

  // queue register indices
  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_NEXT_ADDR = 4'd1;
  localparam logic [3:0] REG_DOORBELL = 4'd2;
  localparam logic [3:0] REG_COUNTS = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_DROPPED_DOORBELLS = 4'd5;

  // slice register indices
  localparam logic [3:0] REG_DROPPED_REQUESTS = 4'd0;

endpackage
