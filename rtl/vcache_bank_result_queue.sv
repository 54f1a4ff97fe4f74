// Bank result queue
module vcache_bank_result_queue
  import vcache_pkg::*;
#(
  localparam int ENTRY_SPACE = 1 << ENTRY_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Credits from the return buffer
  input  logic [1:0]             res_credit,

  // Push at the compare stage
  input  logic                   slot_write,
  input  logic                   push,
  input  logic [SET_BITS-1:0]    push_set,
  input  logic [WAY_BITS-1:0]    push_way,
  input  logic                   push_hit,
  input  logic [REF_BITS-1:0]    push_value,
  output logic                   full,
  output logic [5:0]             tail_index,

  // Head of the queue
  input  logic [ENTRY_SPACE-1:0] entry_ready_next,
  input  logic                   hold,
  output logic                   send,
  output logic [SET_BITS-1:0]    head_set,
  output logic [WAY_BITS-1:0]    head_way,
  output logic                   head_hit,
  output logic [REF_BITS-1:0]    head_value,
  output logic [5:0]             head_index,
  output logic                   empty,
  output logic                   credits_home
);

  localparam int DEPTH = 64;
  localparam int PTR_BITS = 6;
  localparam int ITEM_BITS = SET_BITS + WAY_BITS + 1 + REF_BITS;
  localparam int CREDIT_BITS = $clog2(RETURN_BUFFER_DEPTH + 1);

  logic [ITEM_BITS-1:0] slot_data [DEPTH];
  logic [ITEM_BITS-1:0] push_item;
  logic [ITEM_BITS-1:0] next_item;
  logic [ITEM_BITS-1:0] next_load_item;
  logic [ITEM_BITS-1:0] head_item;
  logic [ITEM_BITS-1:0] head_load_item;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  read_after_next_ptr;
  logic                 next_load;
  logic                 next_hit;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS:0]    count;
  logic                 head_ready;
  logic                 head_load;
  logic                 head_load_ready;
  logic [1:0]           credit_in;
  logic [CREDIT_BITS-1:0] credits;

  assign push_item = {push_set, push_way, push_hit, push_value};
  assign {head_set, head_way, head_hit, head_value} = head_item;

  assign full         = (count == (PTR_BITS + 1)'(DEPTH));
  assign empty        = (count == '0);
  assign credits_home = (credits == CREDIT_BITS'(RETURN_BUFFER_DEPTH));
  assign tail_index   = write_ptr;
  assign head_index   = read_ptr;

  // Store items
  // Every compare writes the tail slot, so the gate does not wait for the late commit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                 slot_clk;
    logic [ITEM_BITS-1:0] data;

    vcache_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write && (write_ptr == PTR_BITS'(i))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= push_item;
    end

    assign slot_data[i] = data;
  end

  // Send the head
  assign send = ~empty & head_ready & (credits != '0) & ~hold;

  // Keep the head and the item behind it in flops
  // The slot read for the second item is a cycle ahead of its use, so the head's ready
  // logic starts from flops. A push lands in whichever copy it reaches first.
  assign next_hit   = next_item[REF_BITS];
  assign next_entry = next_item[ENTRY_BITS-1:0];

  always_comb begin
    head_load      = 1'b0;
    head_load_item = push_item;
    if (send) begin
      head_load = 1'b1;
      if (count != (PTR_BITS + 1)'(1)) head_load_item = next_item;
    end else if (empty) begin
      head_load = 1'b1;
    end
  end

  always_comb begin
    next_load      = send | (count <= (PTR_BITS + 1)'(1));
    next_load_item = push_item;
    if (send && (count > (PTR_BITS + 1)'(2))) next_load_item = slot_data[read_after_next_ptr];
  end

  // A pushed miss or merge is never released yet
  always_comb begin
    if (head_load) begin
      if (send && (count != (PTR_BITS + 1)'(1))) begin
        head_load_ready = next_hit | entry_ready_next[next_entry];
      end else begin
        head_load_ready = push_hit;
      end
    end else begin
      head_load_ready = head_hit | entry_ready_next[head_value[ENTRY_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) head_item <= head_load_item;
    if (next_load) next_item <= next_load_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) head_ready <= 1'b0;
    else head_ready <= head_load_ready;
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr            <= '0;
      read_after_next_ptr <= PTR_BITS'(2);
      write_ptr           <= '0;
      count               <= '0;
      credit_in           <= '0;
      credits             <= CREDIT_BITS'(RETURN_BUFFER_DEPTH);
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (send) begin
        read_ptr            <= read_ptr + 1'b1;
        read_after_next_ptr <= read_after_next_ptr + 1'b1;
      end
      if (push && !send) count <= count + 1'b1;
      else if (send && !push) count <= count - 1'b1;
      credit_in <= res_credit;
      credits   <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_in);
    end
  end

endmodule
