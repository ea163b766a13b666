// Constants and entry layouts shared by the reduction cache units.
package rcc_pkg;

  // OPCODES
  localparam logic [3:0] OPCODE_ADD          = 4'h2;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'hE;
  localparam logic [3:0] OPCODE_CONFIG_READ  = 4'hF;

  // LIST STATES
  localparam logic [2:0] LIST_FREE    = 3'd0;
  localparam logic [2:0] LIST_OPEN    = 3'd1;
  localparam logic [2:0] LIST_CLOSING = 3'd2;
  localparam logic [2:0] LIST_QUEUED  = 3'd3;
  localparam logic [2:0] LIST_SENT    = 3'd4;
  localparam logic [2:0] LIST_SPLIT   = 3'd5;

  // CONFIGURATION
  localparam logic [6:0]  WINDOW_RESET = 7'd16;
  localparam logic [6:0]  WINDOW_MIN   = 7'd8;
  localparam logic [6:0]  WINDOW_MAX   = 7'd64;
  localparam logic [15:0] ENABLE_RESET = 16'hFFFF;

  // SIZES
  localparam int LIST_COUNT    = 128;
  localparam int SET_COUNT     = 128;
  localparam int POOL_SLOTS    = 384;
  localparam int QUARANTINE    = 4096;
  localparam int FORCE_CYCLES  = 16;
  localparam int STARVE_CYCLES = 32;
  localparam int CLAIM_CYCLES  = 16;

  // RESPONSE ENTRY
  typedef struct packed {
    logic        release_list;  // last response of its list
    logic [6:0]  list_id;
    logic [3:0]  opcode;
    logic [11:0] source;
    logic [11:0] tag;
    logic [63:0] value;
  } response_t;

  // CROSSBAR REQUEST ENTRY
  typedef struct packed {
    logic [11:0] destination;
    logic [6:0]  list_id;
    logic [3:0]  opcode;
    logic [47:0] address;
    logic [63:0] operand;
  } crossbar_t;

endpackage
