package wsb_pkg;

  // sizing
  localparam int TRACKER_ENTRIES = 44;
  localparam int TXN_BITS = $clog2(TRACKER_ENTRIES);

  // block shape
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 2;
  localparam int DOMAINS = 32;
  localparam int DOMAIN_BITS = 5;
  localparam int EPOCHS = 4;
  localparam int EPOCH_BITS = 2;
  localparam int STREAMS = 256;
  localparam int STREAM_BITS = 8;

  // addresses and data
  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 34;
  localparam int ID_BITS = 10;
  localparam int DATA_BITS = 256;
  localparam int STRB_BITS = 32;
  localparam int LINE_STRB_BITS = 64;

  // merge store
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int SETS = 32;
  localparam int SET_BITS = 5;
  localparam int LINES = WAYS * SETS;
  localparam int LINE_INDEX_BITS = WAY_BITS + SET_BITS;
  localparam int TAG_ADDR_BITS = LINE_BITS - SET_BITS;

  // response queues
  localparam int RQ_DEPTH = 64;
  localparam int RQ_BITS = 6;
  localparam int TAG_BITS = 1 + RQ_BITS;

  // chi flits
  localparam int REQ_FLIT_BITS = 63;
  localparam int DAT_FLIT_BITS = 302;
  localparam int RSP_FLIT_BITS = 27;
  localparam int LINK_CREDITS = 15;

  localparam logic [6:0] REQ_LCRD_RETURN = 7'h00;
  localparam logic [6:0] REQ_WRITE_UNIQUE_PTL = 7'h18;
  localparam logic [6:0] REQ_WRITE_UNIQUE_FULL = 7'h19;
  localparam logic [3:0] DAT_LCRD_RETURN = 4'h0;
  localparam logic [3:0] DAT_NON_COPY_BACK_WR_DATA = 4'h3;
  localparam logic [4:0] RSP_LCRD_RETURN = 5'h00;
  localparam logic [4:0] RSP_RETRY_ACK = 5'h03;
  localparam logic [4:0] RSP_COMP = 5'h04;
  localparam logic [4:0] RSP_COMP_DBID_RESP = 5'h05;
  localparam logic [4:0] RSP_DBID_RESP = 5'h06;
  localparam logic [4:0] RSP_PCRD_GRANT = 5'h07;

  typedef struct packed {
    logic [3:0] pcrd_type;
    logic allow_retry;
    logic [2:0] size;
    logic [39:0] addr;
    logic [6:0] opcode;
    logic [7:0] txn_id;
  } req_flit_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] be;
    logic [1:0] data_id;
    logic [3:0] opcode;
    logic [7:0] txn_id;
  } dat_flit_t;

  typedef struct packed {
    logic [3:0] pcrd_type;
    logic [7:0] dbid;
    logic [1:0] resp_err;
    logic [4:0] opcode;
    logic [7:0] txn_id;
  } rsp_flit_t;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // memory bist broadcast
  localparam int BIST_ADDR_BITS = 8;

  typedef struct packed {
    logic clear;
    logic ce;
    logic we;
    logic [BIST_ADDR_BITS-1:0] addr;
    logic data;
  } bist_cmd_t;

endpackage
