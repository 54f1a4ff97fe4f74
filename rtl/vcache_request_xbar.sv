// Hub input queue, acceptance and request crossbar
module vcache_request_xbar
  import vcache_pkg::*;
#(
  parameter int CREDITS = 6,
  localparam int TRIANGLE_BITS = 2 * BANKS + 5 + SEQ_BITS + DRAW_BITS + 3 * (TAG_BITS + SET_BITS + BANK_BITS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // Triangles from the input port
  input  logic                                 in_valid,
  input  logic                                 in_quiet,
  input  logic                                 in_wrap_wait,
  input  logic [TRIANGLE_BITS-1:0]             in_triangle,
  output logic                                 port_open,
  output logic                                 port_credit,
  output logic                                 port_wrap_go,

  // Sequencer
  input  logic                                 accept_enable,
  input  logic                                 issue_enable,
  input  logic                                 clear_done,
  output logic                                 wrap_request,
  output logic                                 arrived,
  output logic                                 input_empty,
  output logic [1:0]                           issued_lookups,

  // Window
  input  logic                                 window_free,
  output logic                                 issue,
  output logic [2:0][BANK_BITS-1:0]            issue_bank,
  output logic                                 issue_rank1,
  output logic [1:0]                           issue_rank2,
  output logic                                 empty,

  // Banks
  input  logic [BANKS-1:0]                     req_credit,
  output logic [BANKS-1:0]                     req_valid,
  output logic [BANKS-1:0][SET_BITS-1:0]       req_set,
  output logic [BANKS-1:0][SEQ_BITS-1:0]       req_seq,
  output logic [BANKS-1:0][TAG_BITS-1:0]       req_tag,
  output logic [BANKS-1:0][DRAW_BITS-1:0]      req_draw
);

  typedef struct packed {
    logic [BANKS-1:0][1:0]      need;
    logic [1:0]                 rank2;
    logic                       rank1;
    logic [2:1]                 lookup;
    logic [SEQ_BITS-1:0]        seq;
    logic [DRAW_BITS-1:0]       draw;
    logic [2:0][TAG_BITS-1:0]   tag;
    logic [2:0][SET_BITS-1:0]   set;
    logic [2:0][BANK_BITS-1:0]  bank;
  } triangle_t;

  typedef struct packed {
    logic [SET_BITS-1:0]  set;
    logic [SEQ_BITS-1:0]  seq;
    logic [TAG_BITS-1:0]  tag;
    logic [DRAW_BITS-1:0] draw;
  } request_t;

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic reset_n_q;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Input queue, one slot for each of the port's credits
  triangle_t              arriving;
  triangle_t              queue_word [CREDITS];
  triangle_t              head;
  logic [CREDITS-1:0]     queue_write_q;
  logic [CREDITS-1:0]     queue_read_q;
  logic [COUNT_BITS-1:0]  queue_count_q;
  logic                   head_valid;
  logic                   open_q;
  logic                   credit_q;
  logic                   wrap_ok_q;

  assign arriving = in_triangle;

  // Write every arrival, and read an arrival straight through when the queue is empty
  for (genvar i = 0; i < CREDITS; i++) begin : g_queue
    logic      entry_clk;
    triangle_t entry_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid && queue_write_q[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= arriving;
    end

    assign queue_word[i] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < CREDITS; i++) begin
      if (queue_read_q[i]) head = head | queue_word[i];
    end
    if (queue_count_q == '0) head = arriving;
  end

  assign head_valid = queue_count_q != '0 || in_valid;

  // Keep the head's lookup counts in a register, so that the issue does not wait on the read mux
  logic [BANKS-1:0][1:0] head_need_q;
  logic [BANKS-1:0][1:0] head_need;
  triangle_t             next_word;

  always_comb begin
    next_word = '0;
    for (int i = 0; i < CREDITS; i++) begin
      if (queue_read_q[(i + CREDITS - 1) % CREDITS]) next_word = next_word | queue_word[i];
    end
  end

  always_ff @(posedge clk) begin
    if (issue && queue_count_q >= COUNT_BITS'(2)) head_need_q <= next_word.need;
    else if (issue || queue_count_q == '0) head_need_q <= arriving.need;
  end

  assign head_need = (queue_count_q == '0) ? arriving.need : head_need_q;

  // Check room in every bank's request queue
  logic [BANKS-1:0][1:0] queue_room;
  logic [BANKS-1:0]      fits;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fits[b] = head_need[b] <= queue_room[b];
    end
  end

  // Issue into the window and the request queues
  assign issue = head_valid && issue_enable && window_free && (&fits);

  // Let a triangle that wraps the draw sequence in at the port once the block has drained and cleared
  assign wrap_request = in_wrap_wait && !wrap_ok_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      queue_write_q <= CREDITS'(1);
      queue_read_q <= CREDITS'(1);
      queue_count_q <= '0;
      open_q <= 1'b0;
      credit_q <= 1'b0;
      wrap_ok_q <= 1'b0;
    end else begin
      if (in_valid) queue_write_q <= {queue_write_q[CREDITS-2:0], queue_write_q[CREDITS-1]};
      if (issue) queue_read_q <= {queue_read_q[CREDITS-2:0], queue_read_q[CREDITS-1]};
      queue_count_q <= queue_count_q + COUNT_BITS'(in_valid) - COUNT_BITS'(issue);
      open_q <= accept_enable;
      credit_q <= issue;
      if (!in_wrap_wait) wrap_ok_q <= 1'b0;
      else if (clear_done) wrap_ok_q <= 1'b1;
    end
  end

  assign port_open = open_q;
  assign port_credit = credit_q;
  assign port_wrap_go = wrap_ok_q;
  assign arrived = in_valid;
  assign input_empty = queue_count_q == '0 && !in_valid && in_quiet;
  assign issued_lookups = issue ? 2'd1 + {1'b0, head.lookup[1]} + {1'b0, head.lookup[2]} : 2'd0;

  assign issue_bank = head.bank;
  assign issue_rank1 = head.rank1;
  assign issue_rank2 = head.rank2;

  // Request crossbar
  localparam int DEPTH = 4;
  localparam int BANK_CREDITS = BANK_REQUEST_DEPTH;

  logic [2:0]     lookup;
  logic [2:0][1:0] rank;
  request_t [2:0] lane;
  request_t       common;

  assign lookup = {head.lookup, 1'b1};
  assign rank = {head.rank2, {1'b0, head.rank1}, 2'd0};

  // Select only the vertex fields, since the sequence and draw are the triangle's
  assign common = '{set: '0, seq: head.seq, tag: '0, draw: head.draw};

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      lane[v] = '{set: head.set[v], seq: '0, tag: head.tag[v], draw: '0};
    end
  end

  logic [BANKS-1:0] bank_empty;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0]           count_q;
    logic [1:0]           write_q;
    logic [1:0]           read_q;
    logic [2:0]           credits_q;
    request_t             slot_word [DEPTH];
    logic [2:0]           in_bank;
    logic [1:0]           need;
    logic                 credit_ok;
    logic                 skip;
    logic                 from_queue;
    logic                 from_lane;
    logic                 launch;
    logic                 launch_load;
    logic                 launch_clk;
    logic [1:0]           push;
    logic                 launch_valid_q;
    request_t             launch_q;
    request_t             first_lane;

    assign need = head_need[b];

    for (genvar v = 0; v < 3; v++) begin : g_lane
      assign in_bank[v] = lookup[v] && head.bank[v] == BANK_BITS'(b);
    end

    // Send the queue head, or the first new lookup straight away when the queue is empty
    assign credit_ok = credits_q != 3'd0;
    assign skip = credit_ok && count_q == 3'd0;
    assign from_queue = credit_ok && count_q != 3'd0;
    assign from_lane = skip && issue && need != 2'd0;
    assign launch = from_queue || from_lane;
    assign push = !issue ? 2'd0 : (skip && need != 2'd0) ? need - 2'd1 : need;

    // Write the new lookups into free slots in rank order, and count them only on issue.
    // Writes without an issue, or from a wrapped source, land in free slots that are not counted.
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic [1:0] offset;
      logic [1:0] source;
      logic       slot_clk;
      request_t   chosen;
      request_t   slot_q;

      assign offset = 2'(s) - write_q;
      assign source = offset + {1'b0, skip};

      always_comb begin
        chosen = common;
        for (int v = 0; v < 3; v++) begin
          if (in_bank[v] && rank[v] == source) chosen = chosen | lane[v];
        end
      end

      vcache_clock_gate u_gate (
        .clk      (clk),
        .enable   ({1'b0, offset} < 3'(DEPTH) - count_q && source < need),
        .test_mode(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= chosen;
      end

      assign slot_word[s] = slot_q;
    end

    always_comb begin
      first_lane = common;
      for (int v = 0; v < 3; v++) begin
        if (in_bank[v] && rank[v] == 2'd0) first_lane = first_lane | lane[v];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        count_q <= '0;
        write_q <= '0;
        read_q <= '0;
        credits_q <= 3'(BANK_CREDITS);
        launch_valid_q <= 1'b0;
      end else begin
        count_q <= count_q - {2'b0, from_queue} + {1'b0, push};
        write_q <= write_q + push;
        read_q <= read_q + {1'b0, from_queue};
        credits_q <= credits_q - {2'b0, launch} + {2'b0, req_credit[b]};
        launch_valid_q <= launch;
      end
    end

    // Load the launch register whether or not the triangle issues; only its valid waits for issue
    assign launch_load = from_queue || (skip && need != 2'd0);

    vcache_clock_gate u_launch_gate (
      .clk      (clk),
      .enable   (launch_load),
      .test_mode(test_mode),
      .gated_clk(launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      launch_q <= (count_q != 3'd0) ? slot_word[read_q] : first_lane;
    end

    // Room for a whole triangle, at most three
    assign queue_room[b] = (count_q <= 3'd1) ? 2'd3 : 2'(3'(DEPTH) - count_q);
    assign bank_empty[b] = count_q == 3'd0 && !launch_valid_q;

    // Keep the request outputs bare flops, because they cross the spine to the bank unregistered
    assign req_valid[b] = launch_valid_q;
    assign req_set[b] = launch_q.set;
    assign req_seq[b] = launch_q.seq;
    assign req_tag[b] = launch_q.tag;
    assign req_draw[b] = launch_q.draw;
  end

  assign empty = &bank_empty;

endmodule
