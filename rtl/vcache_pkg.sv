// Kantele-VCache shared definitions
package vcache_pkg;

  // Key and hash
  localparam int INDEX_BITS = 32;
  localparam int DRAW_BITS = 8;
  localparam int SEQ_BITS = 15;
  localparam int TAG_BITS = 23;
  localparam int SET_BITS = 6;
  localparam int BANK_BITS = 3;
  localparam int BANKS = 8;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;

  // Results and references
  localparam int REF_BITS = 24;
  localparam int POSITION_BITS = 128;
  localparam int ENTRY_BITS = 5;
  localparam int SHADER_TAG_BITS = BANK_BITS + ENTRY_BITS;

  // Tag SRAM way layout
  localparam int WAY_WORD_BITS = 64;
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_PENDING = 2'b01;
  localparam logic [1:0] STATE_VALID = 2'b10;

  // Flow control between the top and each bank
  localparam int BANK_REQUEST_DEPTH = 4;
  localparam int RETURN_BUFFER_DEPTH = 8;
  localparam int MISS_QUEUE_DEPTH = 2;

  // Bank address from an index and the draw sequence
  function automatic logic [8:0] hash_fold(input logic [INDEX_BITS-1:0] index, input logic [SEQ_BITS-1:0] seq);
    hash_fold = index[8:0] ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]} ^ seq[8:0];
  endfunction

  // Index from bank, set, tag and sequence
  function automatic logic [INDEX_BITS-1:0] rebuild_index(input logic [BANK_BITS-1:0] bank,
                                                          input logic [SET_BITS-1:0] set,
                                                          input logic [TAG_BITS-1:0] tag,
                                                          input logic [SEQ_BITS-1:0] seq);
    logic [8:0] low;
    low = {set, bank} ^ tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]} ^ seq[8:0];
    rebuild_index = {tag, low};
  endfunction

endpackage
