// Kantele-VCache testbench definitions
package vcache_tb_pkg;

  // TAP instruction codes and data registers, as set in the TAP's RTL
  localparam int TAP_IR_LENGTH = 4;
  localparam logic [TAP_IR_LENGTH-1:0] TAP_IDCODE = 4'b0010;
  localparam logic [TAP_IR_LENGTH-1:0] TAP_MBIST_CTRL = 4'b1000;
  localparam logic [TAP_IR_LENGTH-1:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [TAP_IR_LENGTH-1:0] TAP_BYPASS = 4'b1111;
  localparam logic [31:0] TAP_IDCODE_VALUE = 32'h14B5_6001;
  localparam int MBIST_CTRL_LENGTH = 3;
  localparam int MBIST_CTRL_START = 0;
  localparam int MBIST_CTRL_SKIP_CHECKERBOARD = 2;
  localparam int MBIST_STATUS_LENGTH = 19;
  localparam int MBIST_STATUS_DONE = 16;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PB_BASE = 12'h008;
  localparam logic [11:0] REG_NEXT_REF = 12'h00C;
  localparam logic [11:0] REG_CMD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_AXI_ERR = 12'h018;
  localparam logic [11:0] REG_EVT_TRI_IN = 12'h020;
  localparam logic [11:0] REG_EVT_TRI_OUT = 12'h024;
  localparam logic [11:0] REG_EVT_LOOKUPS = 12'h028;
  localparam logic [11:0] REG_EVT_MISSES = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4B56_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0030;
  localparam logic [31:0] CTRL_MASK = 32'h0000_07F1;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_INVALIDATE = 1;
  localparam int STATUS_BIST = 2;
  localparam int STATUS_CFG_VALID = 3;
  localparam int STATUS_AXI_ERROR = 4;

  // Block sizes
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int WINDOW_TRIANGLES = 128;
  localparam int INPUT_QUEUE_TRIANGLES = 6;
  localparam int OUTPUT_STAGE_TRIANGLES = 2;
  localparam int RESULT_QUEUE_DEPTH = 64;
  localparam int RETURN_BUFFER_DEPTH = 8;

  // Cycles from the hub opening or closing to tri_in_ready following it
  localparam int READY_LAG = 3;

  // Most cycles from a miss's dispatch to that of a miss reissued behind it from the bank's replay queue
  localparam int REPLAY_REISSUE_CYCLES = 12;

  // Must equal the default of PENDING_ENTRIES in vcache_bank, which the top does not override
  localparam int PENDING_ENTRIES = 21;
  localparam int SEQ_MODULUS = 32768;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef struct packed {
    logic first;
    logic [7:0] draw;
    logic [31:0] index2;
    logic [31:0] index1;
    logic [31:0] index0;
  } triangle_t;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // Position the shader model returns for a vertex, as in the reference model
  function automatic logic [127:0] shade(input logic [31:0] index, input logic [7:0] draw);
    logic [31:0] x, y, z, w;
    x = index;
    y = {draw, 24'h5A5A5A} ^ (index >> 8);
    z = mix32(index * 32'h9E3779B1 + {24'b0, draw} * 32'h85EBCA6B);
    w = ~index ^ {draw, draw, draw, draw};
    return {w, z, y, x};
  endfunction

  function automatic logic [8:0] fold(input logic [31:0] index, input int seq);
    logic [8:0] s;
    s = seq[8:0];
    return index[8:0] ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]} ^ s;
  endfunction

  function automatic int bank_of(input logic [31:0] index, input int seq);
    logic [8:0] f;
    f = fold(index, seq);
    return int'(f[2:0]);
  endfunction

  function automatic int set_of(input logic [31:0] index, input int seq);
    logic [8:0] f;
    f = fold(index, seq);
    return int'(f[8:3]);
  endfunction

  // Index with the given tag that lands in the given bank and set
  function automatic logic [31:0] index_for(input int bank, input int set, input logic [22:0] tag, input int seq);
    logic [8:0] low;
    logic [8:0] s;
    logic [5:0] set_bits;
    logic [2:0] bank_bits;
    s = seq[8:0];
    set_bits = set[5:0];
    bank_bits = bank[2:0];
    low = {set_bits, bank_bits} ^ tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]} ^ s;
    return {tag, low};
  endfunction

  function automatic longint vertex_key(input int instance_number, input logic [31:0] index);
    return {instance_number, index};
  endfunction

endpackage
