// Queue-state bank

module voqm_state_bank #(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_start,
  output logic        init_busy,
  output logic [23:0] lost_balance,

  input  logic [3:0]  cfg_credit_unit,

  input  logic        enq_valid,
  input  logic [9:0]  enq_queue,
  input  logic        enq_new_bind,
  input  logic [3:0]  enq_epoch,
  input  logic [13:0] enq_length,
  input  logic [20:0] enq_limit,
  output logic        enq_admit,

  input  logic        grant_valid,
  input  logic [9:0]  grant_queue,
  input  logic [13:0] grant_credits,
  input  logic [3:0]  grant_epoch,
  output logic        grant_admit,

  input  logic        scan_valid,
  input  logic [9:0]  scan_queue,
  input  logic        scan_unbind,
  input  logic        scan_may_unbind,
  input  logic        scan_resend,
  input  logic        scan_mark,
  input  logic        scan_may_release,
  output logic        scan_admit,

  input  logic        resolve_valid,
  input  logic [9:0]  resolve_queue,

  input  logic        status_room,
  input  logic        inject_valid,
  input  logic [9:0]  inject_queue,
  input  logic        inject_double,
  output logic        inject_done,

  output logic        res_valid,
  output logic [1:0]  res_source,
  output logic [9:0]  res_queue,
  output logic        res_drop,
  output logic [1:0]  res_reason,
  output logic        res_first,
  output logic        res_corrected,
  output logic        res_deq,
  output logic [15:0] res_release,
  output logic        res_empty,
  output logic [4:0]  res_packets,
  output logic [3:0]  res_epoch,
  output logic        res_return,
  output logic [13:0] res_return_credits,
  output logic        res_unbind,
  output logic        res_abort,
  output logic        res_poison,

  output logic        status_valid,
  output logic [1:0]  status_source,
  output logic [9:0]  status_queue,
  output logic [13:0] status_demand,
  output logic [3:0]  status_epoch,

  output logic [1:0]  stall_count
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int INDEX_BITS = 10 - BANK_BITS;
  localparam int WORDS = 1 << INDEX_BITS;
  localparam int MACROS = 8 / NUM_BANKS;

  localparam logic [1:0] KIND_ENQ = 2'd0;
  localparam logic [1:0] KIND_GRANT = 2'd1;
  localparam logic [1:0] KIND_VISIT = 2'd2;
  localparam logic [1:0] KIND_UNBIND = 2'd3;

  localparam logic [1:0] SOURCE_ENQ = 2'd0;
  localparam logic [1:0] SOURCE_GRANT = 2'd1;
  localparam logic [1:0] SOURCE_SCAN = 2'd2;

  typedef struct packed {
    logic [3:0]  epoch;
    logic        poison;
    logic        unsent;
    logic        bound;
    logic        reported;
    logic [1:0]  age;
    logic [15:0] balance;
    logic [10:0] packets;
    logic [19:0] bytes;
  } queue_state_t;

  // Bytes to credits, rounded up
  function automatic logic [14:0] backlog_credits(input logic [19:0] bytes, input logic [3:0] unit);
    logic [19:0] mask;
    mask = (20'd1 << unit) - 20'd1;
    return 15'(bytes >> unit) + 15'(|(bytes & mask));
  endfunction

  // Backlog less balance, clamped to the request field
  function automatic logic [13:0] demand_of(input logic [19:0] bytes, input logic [15:0] balance, input logic [3:0] unit);
    logic [14:0] backlog;
    logic [15:0] excess;
    backlog = backlog_credits(bytes, unit);
    if ({1'b0, backlog} <= balance) begin
      return 14'd0;
    end
    excess = {1'b0, backlog} - balance;
    if (excess > 16'd16383) begin
      return 14'd16383;
    end
    return excess[13:0];
  endfunction

  function automatic int macro_of(input logic [INDEX_BITS-1:0] index);
    return int'(32'(index) >> 7);
  endfunction

  function automatic logic [9:0] queue_of(input logic [INDEX_BITS-1:0] index);
    return {index, BANK_BITS'(BANK)};
  endfunction

  // Admission
  logic enq_here;
  logic grant_here;
  logic scan_here;
  logic round_robin_grant;
  logic init_active;
  logic [INDEX_BITS:0] init_count;

  assign enq_here = enq_valid && enq_queue[BANK_BITS-1:0] == BANK_BITS'(BANK) && !init_active;
  assign grant_here = grant_valid && grant_queue[BANK_BITS-1:0] == BANK_BITS'(BANK) && !init_active;
  assign scan_here = scan_valid && scan_queue[BANK_BITS-1:0] == BANK_BITS'(BANK) && !init_active;

  // Pick enqueue on the same queue, else alternate between the streams
  always_comb begin
    enq_admit = 1'b0;
    grant_admit = 1'b0;
    if (enq_here && grant_here) begin
      if (enq_queue == grant_queue || !round_robin_grant) begin
        enq_admit = 1'b1;
      end else begin
        grant_admit = 1'b1;
      end
    end else begin
      enq_admit = enq_here;
      grant_admit = grant_here;
    end
  end

  assign scan_admit = scan_here && !enq_here && !grant_here;
  assign stall_count = 2'(enq_here && !enq_admit) + 2'(grant_here && !grant_admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_grant <= 1'b0;
    end else if (enq_here && grant_here && enq_queue != grant_queue) begin
      round_robin_grant <= !round_robin_grant;
    end
  end

  // Initialization walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
      if (init_count == (INDEX_BITS+1)'(WORDS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  // Stage A: admitted operation
  logic                  a_valid;
  logic                  a_init;
  logic [1:0]            a_kind;
  logic [INDEX_BITS-1:0] a_index;
  logic                  a_new_bind;
  logic [3:0]            a_epoch;
  logic [13:0]           a_amount;
  logic [20:0]           a_limit;
  logic                  a_may_unbind;
  logic                  a_resend;
  logic                  a_mark;
  logic                  a_may_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_init <= 1'b0;
    end else begin
      a_valid <= enq_admit || grant_admit || scan_admit;
      a_init <= init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      a_index <= init_count[INDEX_BITS-1:0];
      a_kind <= KIND_VISIT;
    end else if (enq_admit) begin
      a_kind <= KIND_ENQ;
      a_index <= enq_queue[9:BANK_BITS];
    end else if (grant_admit) begin
      a_kind <= KIND_GRANT;
      a_index <= grant_queue[9:BANK_BITS];
    end else begin
      a_kind <= scan_unbind ? KIND_UNBIND : KIND_VISIT;
      a_index <= scan_queue[9:BANK_BITS];
    end
    a_new_bind <= enq_new_bind && enq_admit;
    a_epoch <= enq_admit ? enq_epoch : grant_epoch;
    a_amount <= enq_admit ? enq_length : grant_credits;
    a_limit <= enq_limit;
    a_may_unbind <= scan_may_unbind;
    a_resend <= scan_resend;
    a_mark <= scan_mark;
    a_may_release <= scan_may_release;
  end

  // State macros
  logic [MACROS-1:0]     read_enable;
  logic [MACROS-1:0]     write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_word;
  logic [63:0]           read_words [MACROS];
  logic [63:0]           read_word;

  // Stage B: read in flight
  logic                  b_valid;
  logic                  b_init;
  logic [1:0]            b_kind;
  logic [INDEX_BITS-1:0] b_index;
  logic                  b_new_bind;
  logic [3:0]            b_epoch;
  logic [13:0]           b_amount;
  logic [20:0]           b_limit;
  logic                  b_may_unbind;
  logic                  b_resend;
  logic                  b_mark;
  logic                  b_may_release;

  // Stage C: corrected word
  logic                  c_valid;
  logic                  c_init;
  logic [1:0]            c_kind;
  logic [INDEX_BITS-1:0] c_index;
  logic                  c_new_bind;
  logic [3:0]            c_epoch;
  logic [13:0]           c_amount;
  logic [13:0]           c_credit;
  logic [20:0]           c_limit;
  logic                  c_may_unbind;
  logic                  c_resend;
  logic                  c_mark;
  logic                  c_may_release;
  queue_state_t          c_state;
  logic                  c_corrected;
  logic                  c_uncorrectable;
  logic                  c_from_u;

  // Stage U: updated state and results
  logic                  u_valid;
  logic [1:0]            u_kind;
  logic [INDEX_BITS-1:0] u_index;
  queue_state_t          u_state;
  logic                  u_uncorrectable;
  logic                  u_write;
  logic                  u_hold;
  logic                  u_keep_flags;
  logic                  u_resend;
  logic [13:0]           u_old_demand;
  logic                  u_drop;
  logic [1:0]            u_reason;
  logic                  u_first;
  logic                  u_corrected;
  logic                  u_deq;
  logic [15:0]           u_release;
  logic [4:0]            u_packets;
  logic                  u_return;
  logic [3:0]            u_epoch;
  logic                  u_unbind;
  logic [13:0]           u_unbind_credits;
  logic                  u_abort;
  logic                  u_poison;

  // Stage S: status decided, word to write
  logic                  s_valid;
  logic [INDEX_BITS-1:0] s_index;
  queue_state_t          s_state;
  logic                  s_uncorrectable;
  logic                  s_write;

  // Stage W1: word written, still ahead of a read in flight
  logic                  w1_valid;
  logic [INDEX_BITS-1:0] w1_index;
  queue_state_t          w1_state;
  logic                  w1_uncorrectable;

  // Drive the macros
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_enable[m] = (a_valid || a_init) && macro_of(a_index) == m;
      if (a_init) begin
        write_enable[m] = macro_of(a_index) == m;
      end else begin
        write_enable[m] = s_valid && s_write && macro_of(s_index) == m;
      end
    end
  end

  assign write_address = a_init ? a_index[6:0] : s_index[6:0];

  logic [63:0] encoded_word;

  voqm_secded_encode u_encode (
    .data(s_state),
    .word(encoded_word)
  );

  // Flip the injected bits on the next write of the chosen queue
  assign inject_done = inject_valid && !a_init && s_valid && s_write && queue_of(s_index) == inject_queue;

  always_comb begin
    write_word = encoded_word;
    if (a_init) begin
      write_word = '0;
    end else if (inject_done) begin
      write_word[0] = !encoded_word[0];
      write_word[1] = encoded_word[1] ^ inject_double;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    voqm_sram_1r1w_128x64 u_sram (
      .clk(clk),
      .ren(read_enable[m]),
      .raddr(a_index[6:0]),
      .rdata(read_words[m]),
      .wen(write_enable[m]),
      .waddr(write_address),
      .wdata(write_word)
    );
  end

  if (MACROS == 1) begin : g_one_macro
    assign read_word = read_words[0];
  end else begin : g_two_macros
    assign read_word = read_words[macro_of(b_index)];
  end

  // Stage A to B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_init <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_init <= a_init;
    end
  end

  always_ff @(posedge clk) begin
    b_kind <= a_kind;
    b_index <= a_index;
    b_new_bind <= a_new_bind;
    b_epoch <= a_epoch;
    b_amount <= a_amount;
    b_limit <= a_limit;
    b_may_unbind <= a_may_unbind;
    b_resend <= a_resend;
    b_mark <= a_mark;
    b_may_release <= a_may_release;
  end

  // Stage B to C: correct the word, and choose its forwarding source one cycle early
  queue_state_t decoded_state;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;

  voqm_secded_decode u_decode (
    .word(read_word),
    .data(decoded_state),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  // Forward from the operations two to four ahead while the word is still in C, so the
  // update cycle keeps only the one-ahead choice
  queue_state_t older_state;
  logic         older_corrected;
  logic         older_uncorrectable;
  queue_state_t final_state;

  always_comb begin
    older_corrected = 1'b0;
    if (u_valid && u_index == b_index) begin
      older_state = final_state;
      older_uncorrectable = u_uncorrectable;
    end else if (s_valid && s_index == b_index) begin
      older_state = s_state;
      older_uncorrectable = s_uncorrectable;
    end else if (w1_valid && w1_index == b_index) begin
      older_state = w1_state;
      older_uncorrectable = w1_uncorrectable;
    end else begin
      older_state = decoded_state;
      older_uncorrectable = decoded_uncorrectable;
      older_corrected = decoded_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_init <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_init <= b_init;
    end
  end

  always_ff @(posedge clk) begin
    c_kind <= b_kind;
    c_index <= b_index;
    c_new_bind <= b_new_bind;
    c_epoch <= b_epoch;
    c_amount <= b_amount;
    c_credit <= (b_kind == KIND_GRANT) ? b_amount : 14'd0;
    c_limit <= b_limit;
    c_may_unbind <= b_may_unbind;
    c_resend <= b_resend;
    c_mark <= b_mark;
    c_may_release <= b_may_release;
    c_state <= older_state;
    c_corrected <= older_corrected;
    c_uncorrectable <= older_uncorrectable;
    c_from_u <= c_valid && !c_init && c_index == b_index;
  end

  // Initialization adds up the balances of the bound words it clears
  always_ff @(posedge clk) begin
    if (!rst_n || init_start) begin
      lost_balance <= '0;
    end else if (c_init && !c_uncorrectable && c_state.bound) begin
      lost_balance <= lost_balance + 24'(c_state.balance);
    end
  end
  assign init_busy = init_active || a_init || b_init || c_init;

  // Stage C to U: forwarding mux and update
  queue_state_t base;
  logic         base_uncorrectable;
  logic         base_corrected;
  logic         enq_behind;
  logic [3:0]   unit;

  // Keep a local copy of the credit unit, whose fan-out would otherwise lead every update path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit <= 4'd6;
    end else begin
      unit <= cfg_credit_unit;
    end
  end

  // Take the one-ahead result, else the word that C holds
  always_comb begin
    base_corrected = 1'b0;
    if (c_from_u) begin
      base = u_state;
      base_uncorrectable = u_uncorrectable;
    end else begin
      base = c_state;
      base_uncorrectable = c_uncorrectable;
      base_corrected = c_corrected;
    end
  end

  // An enqueue that has resolved to this queue but not yet updated it blocks its unbind
  assign enq_behind = (a_valid && !a_init && a_kind == KIND_ENQ && a_index == c_index)
                   || (b_valid && !b_init && b_kind == KIND_ENQ && b_index == c_index)
                   || (resolve_valid && resolve_queue == queue_of(c_index));

  queue_state_t next_state;
  logic         next_uncorrectable;
  logic         next_write;
  logic         next_keep_flags;
  logic         next_drop;
  logic [1:0]   next_reason;
  logic         next_first;
  logic         next_deq;
  logic [15:0]  next_release;
  logic         next_return;
  logic         next_unbind;
  logic         next_abort;
  logic         next_poison;
  logic [13:0]  next_old_demand;

  logic [14:0]  shifted_bytes;
  logic [19:0]  low_bytes;
  logic         partial_credit;
  logic [14:0]  backlog;
  logic [16:0]  balance_sum;
  logic [17:0]  surplus;
  logic [17:0]  deficit;
  logic [19:0]  bytes_after_partial;
  logic [19:0]  bytes_added;
  logic         over_threshold;
  logic         idle;

  // Each result comes from one adder on the base word, so no adder waits for another.
  // The surplus (balance plus credits less backlog) picks the release; a partial release
  // leaves the deficit in whole credits above the bytes below one credit.
  assign shifted_bytes = 15'(base.bytes >> unit);
  assign low_bytes = base.bytes & ((20'd1 << unit) - 20'd1);
  assign partial_credit = low_bytes != 20'd0;
  assign backlog = shifted_bytes + 15'(partial_credit);
  assign balance_sum = {1'b0, base.balance} + 17'(c_credit);
  assign surplus = {2'b0, base.balance} + 18'(c_credit) - 18'(shifted_bytes) - 18'(partial_credit);
  assign deficit = 18'(shifted_bytes) - {2'b0, base.balance} - 18'(c_credit);
  assign bytes_after_partial = (20'(deficit[14:0]) << unit) | low_bytes;
  assign bytes_added = base.bytes + 20'(c_amount);
  assign over_threshold = $signed({1'b0, base.bytes}) > $signed(c_limit);
  assign idle = base.bytes == 20'd0;

  // A visit changes the word when it releases or moves the idle age
  logic visit_changes;

  assign visit_changes = (c_may_release && base.balance != 16'd0 && base.bytes != 20'd0)
                      || (idle ? (c_mark && base.age != 2'd3) : base.age != 2'd0);

  always_comb begin
    next_state = base;
    next_uncorrectable = 1'b0;
    next_write = 1'b1;
    next_keep_flags = 1'b1;
    next_drop = 1'b0;
    next_reason = 2'd0;
    next_first = 1'b0;
    next_deq = 1'b0;
    next_release = 16'd0;
    next_return = 1'b0;
    next_unbind = 1'b0;
    next_abort = 1'b0;
    next_poison = 1'b0;
    next_old_demand = demand_of(base.bytes, base.balance, unit);

    case (c_kind)
      KIND_ENQ: begin
        if (c_new_bind) begin
          // Start a fresh binding and ignore the free queue's word
          next_state = '0;
          next_state.bound = 1'b1;
          next_state.epoch = c_epoch;
          next_keep_flags = 1'b0;
          next_old_demand = 14'd0;
          next_first = 1'b1;
          next_state.bytes = 20'(c_amount);
          next_state.packets = (c_amount == 14'd0) ? 11'd0 : 11'd1;
          if ($signed(21'd0) > $signed(c_limit)) begin
            next_state.bytes = 20'd0;
            next_state.packets = 11'd0;
            next_drop = 1'b1;
            next_reason = 2'd2;
          end
        end else if (base_uncorrectable) begin
          next_state = '0;
          next_state.bound = 1'b1;
          next_state.poison = 1'b1;
          next_state.epoch = c_epoch;
          next_keep_flags = 1'b0;
          next_poison = 1'b1;
          next_drop = 1'b1;
          next_reason = 2'd3;
        end else if (base.poison || !base.bound) begin
          next_drop = 1'b1;
          next_reason = 2'd3;
        end else if (over_threshold) begin
          next_first = base.bytes == 20'd0;
          next_drop = 1'b1;
          next_reason = 2'd2;
        end else begin
          next_first = base.bytes == 20'd0;
          next_state.bytes = bytes_added;
          if (bytes_added == 20'd0) begin
            next_state.packets = 11'd0;
          end else if (base.packets != 11'h7FF) begin
            next_state.packets = base.packets + 11'd1;
          end
          next_state.age = 2'd0;
        end
      end

      KIND_GRANT, KIND_VISIT: begin
        if (base_uncorrectable && c_kind == KIND_GRANT) begin
          next_state = '0;
          next_state.bound = 1'b1;
          next_state.poison = 1'b1;
          next_state.epoch = c_epoch;
          next_keep_flags = 1'b0;
          next_poison = 1'b1;
          next_return = 1'b1;
        end else if (c_kind == KIND_VISIT && base_corrected) begin
          // Leave a corrected word to the next stream operation, which reports it
          next_write = 1'b0;
        end else if (base_uncorrectable || base.poison || !base.bound) begin
          // Leave the word alone, so a double error stays visible to later operations
          next_uncorrectable = base_uncorrectable;
          next_write = 1'b0;
          next_return = c_kind == KIND_GRANT;
        end else if (balance_sum > 17'd16383) begin
          // Return a grant that would take the balance past the credit-return field
          next_write = 1'b0;
          next_return = 1'b1;
        end else begin
          // Release the lesser of balance and backlog; a visit releases only when it holds a command credit
          if (c_kind == KIND_VISIT && !c_may_release) begin
            next_release = 16'd0;
          end else if (!surplus[17]) begin
            next_release = 16'(backlog);
            next_state.balance = surplus[15:0];
            next_state.bytes = 20'd0;
            next_state.packets = 11'd0;
          end else begin
            next_release = balance_sum[15:0];
            next_state.balance = 16'd0;
            next_state.bytes = bytes_after_partial;
          end
          next_deq = next_release != 16'd0;
          // Only visits of a marking pass count toward the two idle visits
          if (c_kind == KIND_GRANT || !idle) begin
            next_state.age = 2'd0;
          end else if (c_mark && base.age != 2'd3) begin
            next_state.age = base.age + 2'd1;
          end
          // Unbind on the second idle visit when nothing is on its way to the queue, and
          // return whatever balance is left
          if (c_kind == KIND_VISIT && c_may_unbind && idle && base.age != 2'd0) begin
            if (enq_behind) begin
              next_abort = 1'b1;
            end else begin
              next_state = '0;
              next_keep_flags = 1'b0;
              next_unbind = 1'b1;
              next_return = 1'b1;
            end
          end
        end
      end

      default: begin
        // Forced unbind of a poisoned queue
        if (base.bound && base.poison && !base_uncorrectable) begin
          if (enq_behind) begin
            next_abort = 1'b1;
            next_write = 1'b0;
          end else begin
            next_state = '0;
            next_keep_flags = 1'b0;
            next_unbind = 1'b1;
            next_return = 1'b1;
          end
        end else begin
          next_uncorrectable = base_uncorrectable;
          next_write = 1'b0;
        end
      end
    endcase

    // A visit writes only what it changes, so an injected error waits for the next stream operation
    if (c_kind == KIND_VISIT && !next_unbind && !visit_changes) begin
      next_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= c_valid && !c_init;
    end
  end

  always_ff @(posedge clk) begin
    u_kind <= c_kind;
    u_index <= c_index;
    u_state <= next_state;
    u_uncorrectable <= next_uncorrectable;
    u_write <= next_write;
    u_hold <= c_kind == KIND_VISIT && base_corrected;
    u_keep_flags <= next_keep_flags && c_from_u;
    u_resend <= c_resend;
    u_old_demand <= next_old_demand;
    u_drop <= next_drop;
    u_reason <= next_reason;
    u_first <= next_first;
    u_corrected <= base_corrected && c_kind != KIND_VISIT;
    u_deq <= next_deq;
    u_release <= next_release;
    u_packets <= (base.packets > 11'd31) ? 5'd31 : base.packets[4:0];
    u_return <= next_return;
    u_epoch <= (next_unbind || c_kind == KIND_GRANT) ? ((c_kind == KIND_GRANT) ? c_epoch : base.epoch) : next_state.epoch;
    u_unbind <= next_unbind;
    u_unbind_credits <= (next_unbind && c_kind == KIND_VISIT) ? base.balance[13:0] : 14'd0;
    u_abort <= next_abort;
    u_poison <= next_poison;
  end

  // Results, read by the stream that owns the operation
  assign res_valid = u_valid;
  assign res_source = (u_kind == KIND_ENQ) ? SOURCE_ENQ : ((u_kind == KIND_GRANT) ? SOURCE_GRANT : SOURCE_SCAN);
  assign res_queue = queue_of(u_index);
  assign res_drop = u_drop;
  assign res_reason = u_reason;
  assign res_first = u_first;
  assign res_corrected = u_corrected;
  assign res_deq = u_deq;
  assign res_release = u_release;
  assign res_empty = u_state.bytes == 20'd0;
  assign res_packets = u_packets;
  assign res_epoch = u_epoch;
  assign res_return = u_return;
  assign res_return_credits = u_unbind_credits;
  assign res_unbind = u_unbind;
  assign res_abort = u_abort;
  assign res_poison = u_poison;

  // Stage U to S: status request and unsent mark
  logic [13:0] new_demand;
  logic        unsent_before;
  logic        reported_before;
  logic        status_active;
  logic        status_want;

  assign new_demand = demand_of(u_state.bytes, u_state.balance, unit);

  // The state forwarded from U lacks the flags that its own status stage set
  assign unsent_before = u_keep_flags ? s_state.unsent : u_state.unsent;
  assign reported_before = u_keep_flags ? s_state.reported : u_state.reported;
  assign status_active = u_valid && u_state.bound && !u_state.poison && !u_uncorrectable && !u_unbind;

  always_comb begin
    status_want = 1'b0;
    if (status_active && !(new_demand == 14'd0 && !reported_before)) begin
      if (u_kind == KIND_VISIT) begin
        status_want = unsent_before || u_resend;
      end else if (u_kind != KIND_UNBIND) begin
        status_want = new_demand != u_old_demand;
      end
    end
  end

  // Register the request, so it leaves the bank a cycle after its status is decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= status_want && status_room;
    end
  end

  always_ff @(posedge clk) begin
    status_source <= res_source;
    status_queue <= res_queue;
    status_demand <= new_demand;
    status_epoch <= u_state.epoch;
  end

  always_comb begin
    final_state = u_state;
    final_state.unsent = status_want ? !status_room : unsent_before;
    final_state.reported = reported_before || (status_want && new_demand != 14'd0);
    if (!status_active) begin
      final_state.unsent = unsent_before && u_state.bound && !u_unbind;
      final_state.reported = reported_before && u_state.bound && !u_unbind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      s_valid <= u_valid;
      w1_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_index <= u_index;
    s_state <= final_state;
    s_uncorrectable <= u_uncorrectable;
    s_write <= u_write || (status_active && !u_hold && (final_state.unsent != unsent_before || final_state.reported != reported_before));
    w1_index <= s_index;
    w1_state <= s_state;
    w1_uncorrectable <= s_uncorrectable;
  end

  // Admissions are one a cycle, and a kept balance always fits its field
  property one_admission;
    @(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({enq_admit, grant_admit, scan_admit});
  endproperty
  assert property (one_admission);

  property balance_fits;
    @(posedge clk) disable iff (rst_n !== 1'b1) c_valid && !c_init && c_kind != KIND_ENQ && !surplus[17] |-> !surplus[16];
  endproperty

  property partial_release_fits;
    @(posedge clk) disable iff (rst_n !== 1'b1) c_valid && !c_init && c_kind != KIND_ENQ && surplus[17] |-> deficit[17:15] == 3'd0;
  endproperty
  assert property (partial_release_fits);
  assert property (balance_fits);

  property enqueue_finds_binding;
    @(posedge clk) disable iff (rst_n !== 1'b1) c_valid && !c_init && c_kind == KIND_ENQ && !c_new_bind |-> base.bound || base_uncorrectable;
  endproperty
  assert property (enqueue_finds_binding);

endmodule
