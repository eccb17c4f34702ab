// Types, command codes and DRAM timing shared by the scheduler units
package sweetgum_pkg;

  // Sizes
  localparam int REQUESTORS = 8;
  localparam int BANKS = 8;
  localparam int BACKLOG_DEPTH = 256;
  localparam int ROW_BITS = 14;
  localparam int COLUMN_BITS = 10;

  // Queue header, exactly one SRAM word
  typedef struct packed {
    logic [13:0] row;
    logic [9:0]  column;
    logic [2:0]  requestor;
    logic [3:0]  id;
    logic        write;
  } header_t;

  // Request as stored in a FIFO
  typedef struct packed {
    logic        critical;
    logic [3:0]  id;
    logic        write;
    logic [26:0] address;
  } fifo_word_t;

  // Commands
  typedef enum logic [2:0] {
    CMD_ACT   = 3'd0,
    CMD_PRE   = 3'd1,
    CMD_RD    = 3'd2,
    CMD_WR    = 3'd3,
    CMD_PREAB = 3'd4,
    CMD_REFAB = 3'd5,
    CMD_MRW   = 3'd6
  } command_t;

  // Bank candidate, valid for one cycle
  typedef struct packed {
    logic        valid;
    command_t    kind;
    logic [13:0] row;
    logic [9:0]  column;
    logic [2:0]  requestor;
    logic [3:0]  id;
    logic [4:0]  entry;
    logic [1:0]  phase;
    logic        act_reserved;
  } candidate_t;

  // Issue register, broadcast to every unit
  typedef struct packed {
    logic        valid;
    command_t    kind;
    logic        from_bank;
    logic [2:0]  bank;
    logic [13:0] row;
    logic [9:0]  column;
    logic [2:0]  requestor;
    logic [3:0]  id;
    logic [4:0]  entry;
    logic [1:0]  phase;
    logic [15:0] mrw;
    logic        release_act;
  } issue_t;

  // DRAM timing in memory clocks (nCK at 300 MHz)
  localparam int T_RCD = 6;
  localparam int T_RAS = 13;
  localparam int T_RP_PB = 6;
  localparam int T_RP_AB = 7;
  localparam int T_RRD = 3;
  localparam int T_FAW = 15;
  localparam int T_CCD = 4;
  localparam int T_RD_TO_PRE = 5;
  localparam int T_WR_TO_PRE = 12;
  localparam int T_WR_TO_RD = 10;
  localparam int T_RD_TO_WR = 10;
  localparam int T_RFC_AB = 39;
  localparam int T_MRW = 5;

  // Manual command codes of MANUAL_CMD
  localparam logic [1:0] MANUAL_NONE = 2'd0;
  localparam logic [1:0] MANUAL_MRW = 2'd1;
  localparam logic [1:0] MANUAL_PREAB = 2'd2;
  localparam logic [1:0] MANUAL_REFAB = 2'd3;

  // MRW to this mode register address is the device RESET
  localparam logic [7:0] MA_RESET = 8'd63;

endpackage
