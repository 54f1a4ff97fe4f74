// Bank miss queue
module vcache_bank_miss_queue
  import vcache_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Push at the compare stage
  input  logic                  slot_write,
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic [SET_BITS-1:0]   push_set,
  input  logic [SEQ_BITS-1:0]   push_seq,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [DRAW_BITS-1:0]  push_draw,

  // Miss port
  input  logic                  miss_credit,
  output logic                  miss_valid,
  output logic [ENTRY_BITS-1:0] miss_entry,
  output logic [SET_BITS-1:0]   miss_set,
  output logic [SEQ_BITS-1:0]   miss_seq,
  output logic [TAG_BITS-1:0]   miss_tag,
  output logic [DRAW_BITS-1:0]  miss_draw,

  output logic                  empty
);

  // Every unsent miss holds its own pending-miss entry, so the queue cannot overflow
  localparam int DEPTH = ENTRIES;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ITEM_BITS = ENTRY_BITS + SET_BITS + SEQ_BITS + TAG_BITS + DRAW_BITS;
  localparam int CREDIT_BITS = $clog2(MISS_QUEUE_DEPTH + 1);

  logic [ITEM_BITS-1:0]  slot_data [DEPTH];
  logic [ITEM_BITS-1:0]  push_item;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  full;
  logic                  credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                  send;
  logic                  output_clk;

  assign push_item = {push_entry, push_set, push_seq, push_tag, push_draw};
  assign empty     = (count == '0);
  assign full      = (count == COUNT_BITS'(DEPTH));

  // Store misses
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                 slot_clk;
    logic [ITEM_BITS-1:0] data;

    vcache_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write && !full && (write_ptr == PTR_BITS'(i))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= push_item;
    end

    assign slot_data[i] = data;
  end

  // Send one miss for each credit
  assign send = ~empty & (credits != '0);

  vcache_clock_gate u_output_gate (
    .clk(clk),
    .enable(send),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {miss_entry, miss_set, miss_seq, miss_tag, miss_draw} <= slot_data[read_ptr];
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      count      <= '0;
      credit_in  <= 1'b0;
      credits    <= CREDIT_BITS'(MISS_QUEUE_DEPTH);
      miss_valid <= 1'b0;
    end else begin
      if (push) write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (send) read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      if (push && !send) count <= count + 1'b1;
      else if (send && !push) count <= count - 1'b1;
      credit_in  <= miss_credit;
      credits    <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_in);
      miss_valid <= send;
    end
  end

endmodule
