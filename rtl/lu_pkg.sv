// Shared sizes, word layouts and codes of the LU solver.
package lu_pkg;

  // SIZING
  localparam int REMOTE_READS = 16;       // outstanding remote entries per unit
  localparam int UNITS = 8;
  localparam int COLUMNS = 128;           // columns per unit
  localparam int ENTRIES = 1024;          // factor entries per unit
  localparam int GROUP = 8;               // entries per remote request
  localparam int TAG_WIDTH = 5;

  // HEADER MARKER
  localparam logic [15:0] HEADER_MARK = 16'hFFA5;

  // ARITHMETIC
  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;   // every NaN that the block produces

  // INPUT FRAME KINDS
  localparam logic [3:0] FRAME_LOAD_FACTOR = 4'd1;
  localparam logic [3:0] FRAME_LOAD_COLUMN = 4'd2;
  localparam logic [3:0] FRAME_CONDUCTANCE = 4'd3;
  localparam logic [3:0] FRAME_REFACTOR = 4'd4;
  localparam logic [3:0] FRAME_INJECTION = 4'd5;

  // OUTPUT FRAME KINDS
  localparam logic [3:0] FRAME_VOLTAGE = 4'd6;
  localparam logic [3:0] FRAME_SKIPPED = 4'd7;

  // UPDATE BUS KINDS
  localparam logic [2:0] UPDATE_FACTOR = 3'd0;
  localparam logic [2:0] UPDATE_COLUMN = 3'd1;
  localparam logic [2:0] UPDATE_VALUE_PAIR = 3'd2;
  localparam logic [2:0] UPDATE_VALUE = 3'd3;
  localparam logic [2:0] UPDATE_INJECTION = 3'd4;
  localparam logic [2:0] UPDATE_INJECTION_ORDERED = 3'd6;

  // SWEEP MODES
  localparam logic [1:0] MODE_REFACTOR = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_BACK = 2'd2;

  // PIPELINE OPERATIONS
  localparam logic [2:0] OP_UPDATE = 3'd0;
  localparam logic [2:0] OP_FIRST = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_FIRST_READ = 3'd4;
  localparam logic [2:0] OP_UPDATE_READ = 3'd5;
  localparam logic [2:0] OP_WORD_WRITE = 3'd6;
  localparam logic [2:0] OP_WORD_READ = 3'd7;

  // REMOTE REQUEST KINDS
  localparam logic [1:0] REQUEST_FACTOR = 2'd0;
  localparam logic [1:0] REQUEST_PARTIAL = 2'd1;

  // CREDITS
  localparam int REQUEST_STATION_CREDITS = 2;
  localparam int SERVER_FIFO_CREDITS = 4;
  localparam int RESPONSE_STATION_CREDITS = 16;
  localparam int UPDATE_CREDITS = 8;

  // RING
  localparam logic [7:0] RING_ACCEPTED = 8'hA5;
  localparam logic [7:0] RING_REJECTED = 8'h5A;
  localparam logic [3:0] RING_TOP_NODE = 4'd8;

  // FACTOR ENTRY
  typedef struct packed {
    logic order;                          // the entry holds eight injection order fields
    logic independent;                    // U entry: no earlier remote U entry of the column writes its row
    logic single;                         // U entry: column row has at most seven L entries a section
    logic first;
    logic a;
    logic [6:0] slot;
    logic [6:0] local_index;
    logic [2:0] owner;
    logic [9:0] row;
    logic [31:0] value;
  } entry_t;

  // COLUMN TABLE WORD
  typedef struct packed {
    logic [5:0] barrier;
    logic [3:0] back_sources;
    logic [3:0] forward_sources;
    logic [7:0] diag;
    logic [7:0] fend;
    logic [7:0] sec3;
    logic [7:0] sec2;
    logic [7:0] sec1;
    logic [9:0] start;
  } column_t;

  // REMOTE REQUEST
  typedef struct packed {
    logic [2:0] server;
    logic [6:0] column;
    logic [1:0] section;
    logic [4:0] group;
    logic [TAG_WIDTH-1:0] tag;
    logic [1:0] kind;
  } request_t;

  // REMOTE RESPONSE
  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [31:0] value;
    logic [9:0] row;
    logic last;
  } response_t;

endpackage
