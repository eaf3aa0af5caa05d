// Shared widths, codes and record fields of the seeding accelerator.
package seed_pkg;

  // INDEX
  localparam int BOUND_W      = 24;
  localparam int ROW_W        = 18;
  localparam int WORD_W       = 36;
  localparam int ROW_WORDS    = 26;
  localparam int COUNT_WORDS  = 16;
  localparam int SYMBOL_BASE  = 16;
  localparam int CODES_PER_WORD = 7;
  localparam int SRAM_ADDR_W  = 21;
  localparam logic [20:0] SAMPLE_BASE = 21'h194000;

  localparam logic [4:0] CODE_SEP_FIRST = 5'd20;  // preceding symbol is a separator
  localparam logic [4:0] CODE_PAD       = 5'd31;

  // ENGINE SIZES
  localparam int LANES        = 4;
  localparam int BANKS        = 4;
  localparam int CONTEXTS     = 16;
  localparam int SLOT_W       = 11;               // 2,048-record completion buffer
  localparam int TAG_W        = 6;                // reads in flight
  localparam int MAX_SEED     = 32;
  localparam int MIN_SEED     = 14;
  localparam int PREFIX_K     = 7;
  localparam int PREFIX_W     = 14;

  // RECORDS
  localparam int RECORD_W     = 72;

  typedef enum logic [2:0] {
    STATUS_EXACT     = 3'd0,
    STATUS_MISMATCH  = 3'd1,
    STATUS_NONE      = 3'd2,
    STATUS_AMBIGUOUS = 3'd3,
    STATUS_ABORTED   = 3'd4,
    STATUS_INDEX_ERROR = 3'd5
  } status_t;

  function automatic logic [71:0] header_record(
      input logic [23:0] lo, input logic [23:0] hi, input logic [7:0] seed,
      input logic [7:0] read, input status_t status, input logic [2:0] following);
    return {2'b00, following, status, read, seed, hi, lo};
  endfunction

  // Header bits 71:70 of a located seed
  localparam logic [1:0] LOCATED_EXACT    = 2'd1;
  localparam logic [1:0] LOCATED_MISMATCH = 2'd2;

  function automatic logic [71:0] located_header(
      input logic [23:0] lo, input logic [23:0] hi, input logic [7:0] seed, input logic [7:0] read,
      input status_t status, input logic [2:0] following, input logic [1:0] located);
    return {located, following, status, read, seed, hi, lo};
  endfunction

  // Variant key {case, base, position}, as in variant record bits 55:48 and position record bits 31:24
  function automatic logic [7:0] variant_key(input logic [4:0] position, input logic [1:0] base, input logic case_b);
    return {case_b, base, position};
  endfunction

  function automatic logic [71:0] variant_record(
      input logic [23:0] lo, input logic [23:0] hi, input logic [4:0] position,
      input logic [1:0] base, input logic case_b);
    return {16'd0, case_b, base, position, hi, lo};
  endfunction

  // FRAMES
  localparam logic [15:0] ETHERTYPE       = 16'h88B5;
  localparam logic [47:0] DEVICE_MAC      = 48'h02_53_45_45_44_01;
  localparam logic [7:0]  TYPE_COMMAND    = 8'd1;
  localparam logic [7:0]  TYPE_BATCH      = 8'd2;
  localparam logic [7:0]  TYPE_RESULT     = 8'd3;
  localparam logic [7:0]  TYPE_HOST_ACK   = 8'd4;
  localparam logic [7:0]  TYPE_STATUS     = 8'd5;
  localparam logic [7:0]  TYPE_RESPONSE   = 8'd6;
  localparam int          RESULT_RECORDS_PER_FRAME = 160;
  localparam int          BATCH_SLOTS     = 8;

endpackage
