// Queue-state bank

module voqm_state_bank #(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_start,
  input  logic        init_count_lost,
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
  output logic [2:0]  res_from,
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
  output logic [2:0]  status_from,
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

  // Bytes to whole credits, with the credit unit one-hot over 6 to 10
  function automatic logic [13:0] whole_credits(input logic [19:0] bytes, input logic [4:0] unit_hot);
    logic [13:0] credits;
    credits = '0;
    for (int k = 0; k < 5; k++) begin
      if (unit_hot[k]) begin
        credits = credits | 14'(bytes >> (6 + k));
      end
    end
    return credits;
  endfunction

  // Bytes below one credit
  function automatic logic [9:0] low_bytes(input logic [19:0] bytes, input logic [4:0] unit_hot);
    logic [9:0] mask;
    mask = '0;
    for (int k = 0; k < 5; k++) begin
      if (unit_hot[k]) begin
        mask = mask | 10'((11'd1 << (6 + k)) - 11'd1);
      end
    end
    return bytes[9:0] & mask;
  endfunction

  function automatic logic partial_credit(input logic [19:0] bytes, input logic [4:0] unit_hot);
    return low_bytes(bytes, unit_hot) != 10'd0;
  endfunction

  // Backlog less balance, and its clamps to the request field
  function automatic logic [17:0] excess_of(input logic [19:0] bytes, input logic [15:0] balance, input logic [4:0] unit_hot);
    return 18'(whole_credits(bytes, unit_hot)) + 18'(partial_credit(bytes, unit_hot)) - 18'(balance);
  endfunction

  function automatic logic excess_clamps_low(input logic [17:0] excess);
    return excess[17] || excess == 18'd0;
  endfunction

  function automatic logic excess_clamps_high(input logic [17:0] excess);
    return !excess[17] && (excess[16:14] != 3'd0 || excess[13:0] == 14'h3FFF);
  endfunction

  function automatic logic [13:0] demand_of(input logic [17:0] excess);
    if (excess_clamps_low(excess)) begin
      return 14'd0;
    end
    if (excess_clamps_high(excess)) begin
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

  // Alternate between the streams on every conflict, so neither starves the other on one queue
  always_comb begin
    enq_admit = 1'b0;
    grant_admit = 1'b0;
    if (enq_here && grant_here) begin
      enq_admit = !round_robin_grant;
      grant_admit = round_robin_grant;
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
    end else if (enq_here && grant_here) begin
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
  logic                  c_enq;
  logic                  c_grant;
  logic                  c_visit;
  logic [INDEX_BITS-1:0] c_index;
  logic                  c_new_bind;
  logic [3:0]            c_epoch;
  logic [13:0]           c_amount;
  logic [13:0]           c_credit;
  logic [27:0]           c_credit_bytes;
  logic [7:0]            c_amount_whole;
  logic [9:0]            c_amount_low;
  logic [17:0]           c_bind_excess;
  logic [20:0]           c_limit;
  logic                  c_may_unbind;
  logic                  c_resend;
  logic                  c_mark;
  logic                  c_may_release;
  queue_state_t          c_state;
  logic                  c_corrected;
  logic                  c_uncorrectable;
  queue_state_t          c_read_state;
  logic                  c_read_corrected;
  logic                  c_visit_clean;
  logic                  c_read_uncorrectable;
  logic                  c_older;
  queue_state_t          c_older_state;
  logic [3:0]            c_from_u;
  logic                  c_flags_from_s;

  // Stage U: updated state and results
  logic                  u_valid;
  logic [1:0]            u_kind;
  logic [2:0]            u_from;
  logic [INDEX_BITS-1:0] u_index;
  queue_state_t          u_state;
  logic                  u_write;
  logic                  u_keep_flags;
  logic                  u_resend;
  logic [17:0]           u_new_excess;
  logic [17:0]           u_old_excess;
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
  logic                  s_write;
  logic                  s_age_restart;

  // Stage W1: encoded word being written
  logic                  w1_valid;
  logic                  w1_write;
  logic [INDEX_BITS-1:0] w1_index;
  queue_state_t          w1_state;
  logic [63:0]           w1_word;

  // Stage W2: word written, still ahead of a read in flight
  logic                  w2_valid;
  logic [INDEX_BITS-1:0] w2_index;
  queue_state_t          w2_state;

  // Drive the macros
  // The word is encoded a cycle before its write, so the macro inputs come straight from registers.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_enable[m] = (a_valid || a_init) && macro_of(a_index) == m;
      if (a_init) begin
        write_enable[m] = macro_of(a_index) == m;
      end else begin
        write_enable[m] = w1_valid && w1_write && macro_of(w1_index) == m;
      end
    end
  end

  assign write_address = a_init ? a_index[6:0] : w1_index[6:0];
  assign write_word = a_init ? 64'd0 : w1_word;

  logic [63:0] encoded_word;

  voqm_secded_encode u_encode (
    .data(s_state),
    .word(encoded_word)
  );

  // Flip the injected bits on the next write of the chosen queue
  assign inject_done = inject_valid && !a_init && s_valid && s_write && queue_of(s_index) == inject_queue;

  always_ff @(posedge clk) begin
    w1_word <= encoded_word;
    if (inject_done) begin
      w1_word[0] <= !encoded_word[0];
      w1_word[1] <= encoded_word[1] ^ inject_double;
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

  // Decode the credit unit one-hot, with a copy for each shifter, so no update path starts on a
  // register of wide fan-out
  localparam int UNIT_COPIES = 4;
  localparam int UNIT_BYTES = 0;
  localparam int UNIT_LOW = 1;
  localparam int UNIT_BALANCE = 2;
  localparam int UNIT_CREDIT = 3;

  logic [4:0] unit_decoded;
  logic [UNIT_COPIES-1:0][4:0] unit_hot;

  always_comb begin
    case (cfg_credit_unit)
      4'd7: unit_decoded = 5'b00010;
      4'd8: unit_decoded = 5'b00100;
      4'd9: unit_decoded = 5'b01000;
      4'd10: unit_decoded = 5'b10000;
      default: unit_decoded = 5'b00001;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_hot <= {UNIT_COPIES{5'b00001}};
    end else begin
      unit_hot <= {UNIT_COPIES{unit_decoded}};
    end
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

  logic [27:0]  credit_bytes;

  // Shift the grant's credits to bytes ahead of the update
  always_comb begin
    credit_bytes = '0;
    for (int k = 0; k < 5; k++) begin
      if (unit_hot[UNIT_CREDIT][k]) begin
        credit_bytes = credit_bytes | (28'(b_amount) << (6 + k));
      end
    end
  end

  // Forward from the operations two to five ahead
  // The forwarded word and the corrected read are registered apart and chosen in C, so the
  // read and correct cycle holds no forwarding choice and the update only adds the one-ahead one.
  queue_state_t older_state;
  logic         older;
  logic         older_from_u;
  queue_state_t final_state;

  // Take the word from U without its status flags, which its status stage is still deciding;
  // the update reads them from S a cycle later
  always_comb begin
    older = 1'b1;
    older_from_u = 1'b0;
    if (u_valid && u_index == b_index) begin
      older_state = u_state;
      older_from_u = 1'b1;
    end else if (s_valid && s_index == b_index) begin
      older_state = s_state;
    end else if (w1_valid && w1_index == b_index) begin
      older_state = w1_state;
    end else if (w2_valid && w2_index == b_index) begin
      older_state = w2_state;
    end else begin
      older = 1'b0;
      older_state = w2_state;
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
    c_enq <= b_kind == KIND_ENQ;
    c_grant <= b_kind == KIND_GRANT;
    c_visit <= b_kind == KIND_VISIT;
    c_index <= b_index;
    c_new_bind <= b_new_bind;
    c_epoch <= b_epoch;
    c_amount <= b_amount;
    c_credit <= (b_kind == KIND_GRANT) ? b_amount : 14'd0;
    c_credit_bytes <= (b_kind == KIND_GRANT) ? credit_bytes : 28'd0;
    c_amount_whole <= 8'(whole_credits(20'(b_amount), unit_hot[UNIT_CREDIT]));
    c_amount_low <= low_bytes(20'(b_amount), unit_hot[UNIT_CREDIT]);
    c_bind_excess <= 18'(whole_credits(20'(b_amount), unit_hot[UNIT_CREDIT])) + 18'(partial_credit(20'(b_amount), unit_hot[UNIT_CREDIT]));
    c_limit <= b_limit;
    c_may_unbind <= b_may_unbind;
    c_resend <= b_resend;
    c_mark <= b_mark;
    c_may_release <= b_may_release;
    c_read_state <= decoded_state;
    c_read_corrected <= decoded_corrected && b_kind != KIND_VISIT;
    c_visit_clean <= !(decoded_corrected && b_kind == KIND_VISIT && !older);
    c_read_uncorrectable <= decoded_uncorrectable;
    c_older <= older;
    c_older_state <= older_state;
    c_flags_from_s <= older_from_u;
    c_from_u <= {4{c_valid && !c_init && c_index == b_index}};
  end

  assign c_state = c_older ? c_older_state : c_read_state;
  assign c_corrected = !c_older && c_read_corrected;

  // A visit reports the single error that its own read corrected, unless it takes its word
  // forwarded, so that the update treats it as any other visit and the status stage writes
  // the word back. Visits leave c_read_corrected clear. The forwarding tests are taken from
  // the flags' copy of the one-ahead select and from the older select before its register,
  // both off the byte-count path. The mark is held inverted, as c_visit_clean, because the
  // scan flop's only output is inverted and the mark is then read without a gate.
  logic visit_corrected;

  assign visit_corrected = !c_visit_clean && !c_from_u[3];
  assign c_uncorrectable = !c_older && c_read_uncorrectable;

  // Initialization adds up the balances of the bound words it clears, unless the words are
  // left from power-up or the fabric's end was reset as well
  // The sum is kept in two halves with a registered carry between them, and is complete one
  // cycle after the last balance, which keeps the adder short.
  logic        lost_valid;
  logic        lost_flush;
  logic [15:0] lost_term;
  logic [12:0] lost_low;
  logic [11:0] lost_high;

  always_ff @(posedge clk) begin
    if (!rst_n || init_start) begin
      lost_valid <= 1'b0;
      lost_flush <= 1'b0;
      lost_term <= '0;
      lost_low <= '0;
      lost_high <= '0;
    end else begin
      lost_valid <= c_init;
      lost_flush <= lost_valid;
      lost_term <= (init_count_lost && c_init && !c_uncorrectable && c_state.bound) ? c_state.balance : 16'd0;
      lost_low <= {1'b0, lost_low[11:0]} + 13'(lost_term[11:0]);
      lost_high <= lost_high + 12'(lost_term[15:12]) + 12'(lost_low[12]);
    end
  end

  assign lost_balance = {lost_high, lost_low[11:0]};
  assign init_busy = init_active || a_init || b_init || c_init || lost_valid || lost_flush;

  // Stage C to U: forwarding mux and update
  queue_state_t base;
  logic         base_uncorrectable;
  logic         base_corrected;
  logic         enq_behind;

  // Take the one-ahead result, else the word that C holds
  // The select is copied four times, one for each group of fields, to keep its fan-out low.
  always_comb begin
    base.bytes = c_from_u[0] ? u_state.bytes : c_state.bytes;
    base.balance = c_from_u[1] ? u_state.balance : c_state.balance;
    base.packets = c_from_u[2] ? u_state.packets : c_state.packets;
    base.epoch = c_from_u[3] ? u_state.epoch : c_state.epoch;
    base.poison = c_from_u[3] ? u_state.poison : c_state.poison;
    base.unsent = c_from_u[3] ? u_state.unsent : (c_flags_from_s ? s_state.unsent : c_state.unsent);
    base.bound = c_from_u[3] ? u_state.bound : c_state.bound;
    base.reported = c_from_u[3] ? u_state.reported : (c_flags_from_s ? s_state.reported : c_state.reported);
    base.age = c_from_u[3] ? u_state.age : (c_flags_from_s ? s_state.age : c_state.age);
    base_uncorrectable = !c_from_u[3] && c_uncorrectable;
    base_corrected = !c_from_u[3] && c_corrected;
  end

  // An enqueue that has resolved to this queue but not yet updated it blocks its unbind
  assign enq_behind = (a_valid && !a_init && a_kind == KIND_ENQ && a_index == c_index)
                   || (b_valid && !b_init && b_kind == KIND_ENQ && b_index == c_index)
                   || (resolve_valid && resolve_queue == queue_of(c_index));

  queue_state_t next_state;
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

  logic [13:0]  shifted_bytes;
  logic         partial;
  logic [27:0]  balance_bytes;
  logic [14:0]  backlog;
  logic [16:0]  balance_sum;
  logic [17:0]  surplus;
  logic [27:0]  remainder;
  logic         covered;
  logic [19:0]  bytes_added;
  logic         over_threshold;
  logic         idle;

  // Grant update
  // The surplus (balance plus credits less the backlog in whole credits) decides whether the
  // backlog is covered and gives the balance left. The remainder (bytes less balance plus
  // credits in bytes) gives the bytes left otherwise. Both adders start from the base word, so
  // neither waits for the other.
  assign shifted_bytes = whole_credits(base.bytes, unit_hot[UNIT_BYTES]);
  assign partial = partial_credit(base.bytes, unit_hot[UNIT_LOW]);

  always_comb begin
    balance_bytes = '0;
    for (int k = 0; k < 5; k++) begin
      if (unit_hot[UNIT_BALANCE][k]) begin
        balance_bytes = balance_bytes | (28'(base.balance) << (6 + k));
      end
    end
  end

  assign backlog = 15'(shifted_bytes) + 15'(partial);
  assign balance_sum = {1'b0, base.balance} + 17'(c_credit);
  assign surplus = {2'b0, base.balance} + 18'(c_credit) - 18'(shifted_bytes) - 18'(partial);
  assign remainder = 28'(base.bytes) - balance_bytes - c_credit_bytes;
  assign covered = !surplus[17];

  // Enqueue update
  assign bytes_added = base.bytes + 20'(c_amount);
  assign over_threshold = $signed({1'b0, base.bytes}) > $signed(c_limit);
  assign idle = base.bytes == 20'd0;

  // Backlog less balance before and after the update, for the status stage
  // Each comes from the base word in parallel with the update, so the status stage only
  // compares. An enqueue adds the whole credits of both byte counts, and one or two more for
  // the sum of the bytes below one credit.
  logic [9:0]  base_low;
  logic [10:0] low_sum;
  logic        low_above_unit;
  logic [17:0] old_excess;
  logic [17:0] grant_excess;
  logic [17:0] enq_excess;
  logic [17:0] next_excess;

  assign base_low = low_bytes(base.bytes, unit_hot[UNIT_LOW]);
  assign low_sum = 11'(base_low) + 11'(c_amount_low);

  always_comb begin
    low_above_unit = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (unit_hot[UNIT_LOW][k] && low_sum > (11'd1 << (6 + k))) begin
        low_above_unit = 1'b1;
      end
    end
  end

  assign old_excess = 18'(shifted_bytes) + 18'(partial) - 18'(base.balance);
  assign grant_excess = 18'(shifted_bytes) + 18'(partial) - 18'(base.balance) - 18'(c_credit);
  assign enq_excess = 18'(shifted_bytes) + 18'(c_amount_whole) + 18'(low_sum != 11'd0) + 18'(low_above_unit)
                    - 18'(base.balance);

  // A visit changes the word when it releases or moves the idle age
  logic visit_changes;

  assign visit_changes = (c_may_release && base.balance != 16'd0 && base.bytes != 20'd0)
                      || (idle ? (c_mark && base.age != 2'd3) : base.age != 2'd0);

  always_comb begin
    next_state = base;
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
    next_excess = old_excess;

    // Decoded kinds keep the operation type off the head of every update path
    if (c_enq) begin
      if (c_new_bind) begin
        // Start a fresh binding and ignore the free queue's word
        next_state = '0;
        next_state.bound = 1'b1;
        next_state.epoch = c_epoch;
        next_keep_flags = 1'b0;
        next_first = 1'b1;
        next_state.bytes = 20'(c_amount);
        next_state.packets = (c_amount == 14'd0) ? 11'd0 : 11'd1;
        next_excess = c_bind_excess;
        if ($signed(21'd0) > $signed(c_limit)) begin
          next_state.bytes = 20'd0;
          next_state.packets = 11'd0;
          next_excess = 18'd0;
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
        next_excess = enq_excess;
        if (bytes_added == 20'd0) begin
          next_state.packets = 11'd0;
        end else if (base.packets != 11'h7FF) begin
          next_state.packets = base.packets + 11'd1;
        end
        next_state.age = 2'd0;
      end
    end else if (c_grant || c_visit) begin
      // A visit has no epoch of its own, so its mark keeps the epoch as read
      if (base_uncorrectable) begin
        next_state = '0;
        next_state.bound = 1'b1;
        next_state.poison = 1'b1;
        next_state.epoch = c_grant ? c_epoch : base.epoch;
        next_keep_flags = 1'b0;
        next_poison = 1'b1;
        next_return = c_grant;
      end else if (base.poison || !base.bound) begin
        next_write = 1'b0;
        next_return = c_grant;
      end else if (balance_sum > 17'd16383) begin
        // Return a grant that would take the balance past the credit-return field
        next_write = 1'b0;
        next_return = 1'b1;
      end else begin
        // Release the lesser of balance and backlog; a visit releases only when it holds a command credit
        if (c_visit && !c_may_release) begin
          next_release = 16'd0;
        end else if (covered) begin
          next_excess = grant_excess;
          next_release = 16'(backlog);
          next_state.balance = surplus[15:0];
          next_state.bytes = 20'd0;
          next_state.packets = 11'd0;
        end else begin
          next_excess = grant_excess;
          next_release = balance_sum[15:0];
          next_state.balance = 16'd0;
          next_state.bytes = remainder[19:0];
        end
        next_deq = next_release != 16'd0;
        // Only visits of a marking pass count toward the two idle visits
        if (c_grant || !idle) begin
          next_state.age = 2'd0;
        end else if (c_mark && base.age != 2'd3) begin
          next_state.age = base.age + 2'd1;
        end
        // Unbind on the second idle visit when nothing is on its way to the queue, and
        // return whatever balance is left
        if (c_visit && c_may_unbind && idle && base.age != 2'd0) begin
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
    end else begin
      // Forced unbind of a poisoned queue, or of one whose word has an uncorrectable error,
      // which is poisoned first and returns no credit. The scanner's first operation of a
      // clear comes without leave to unbind, and aborts to start the clear's hold-off.
      if (base_uncorrectable || (base.bound && base.poison)) begin
        next_poison = base_uncorrectable;
        if (enq_behind || !c_may_unbind) begin
          next_abort = 1'b1;
          next_write = base_uncorrectable;
          if (base_uncorrectable) begin
            next_state = '0;
            next_state.bound = 1'b1;
            next_state.poison = 1'b1;
            next_state.epoch = base.epoch;
            next_keep_flags = 1'b0;
          end
        end else begin
          next_state = '0;
          next_keep_flags = 1'b0;
          next_unbind = 1'b1;
          next_return = 1'b1;
        end
      end else begin
        next_write = 1'b0;
      end
    end

    // A visit writes only what it changes, so an injected error waits for the next stream operation
    if (c_visit && !next_unbind && !next_poison && !visit_changes) begin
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
    u_from <= {c_valid && !c_init && !c_enq && !c_grant, c_valid && !c_init && c_grant, c_valid && !c_init && c_enq};
    u_index <= c_index;
    u_state <= next_state;
    u_write <= next_write;
    u_keep_flags <= next_keep_flags && c_from_u[3];
    u_resend <= c_resend;
    u_new_excess <= next_excess;
    u_old_excess <= (c_enq && c_new_bind) ? 18'd0 : old_excess;
    u_drop <= next_drop;
    u_reason <= next_reason;
    u_first <= next_first;
    u_corrected <= (base_corrected && !c_visit) || visit_corrected;
    u_deq <= next_deq;
    u_release <= next_release;
    u_packets <= (base.packets > 11'd31) ? 5'd31 : base.packets[4:0];
    u_return <= next_return;
    u_epoch <= (next_unbind || c_grant) ? ((c_grant) ? c_epoch : base.epoch) : next_state.epoch;
    u_unbind <= c_valid && !c_init && next_unbind;
    u_unbind_credits <= (next_unbind && c_visit) ? base.balance[13:0] : 14'd0;
    u_abort <= next_abort;
    u_poison <= next_poison;
  end

  // Results, read by the stream that owns the operation
  assign res_valid = u_valid;
  assign res_source = (u_kind == KIND_ENQ) ? SOURCE_ENQ : ((u_kind == KIND_GRANT) ? SOURCE_GRANT : SOURCE_SCAN);
  assign res_from = u_from;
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
  logic        demand_changed;
  logic        unsent_before;
  logic        reported_before;
  logic        status_active;
  logic        status_want;

  // Demand for the request
  assign new_demand = demand_of(u_new_excess);

  // Compare the demands before their clamps: two demands are equal when the differences are
  // equal or both clamp to the same end
  assign demand_changed = !(u_new_excess == u_old_excess
                            || (excess_clamps_low(u_new_excess) && excess_clamps_low(u_old_excess))
                            || (excess_clamps_high(u_new_excess) && excess_clamps_high(u_old_excess)));

  // The state forwarded from U lacks the flags that its own status stage set
  assign unsent_before = u_keep_flags ? s_state.unsent : u_state.unsent;
  assign reported_before = u_keep_flags ? s_state.reported : u_state.reported;
  assign status_active = u_valid && u_state.bound && !u_state.poison && !u_unbind;

  always_comb begin
    status_want = 1'b0;
    if (status_active && !(new_demand == 14'd0 && !reported_before)) begin
      if (u_kind == KIND_VISIT) begin
        status_want = unsent_before || u_resend;
      end else if (u_kind != KIND_UNBIND) begin
        status_want = demand_changed;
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
    status_from <= u_from & {3{status_want && status_room}};
    status_queue <= res_queue;
    status_demand <= new_demand;
    status_epoch <= u_state.epoch;
  end

  // A visit that sends a status restarts the idle age, so an unbind still waits a whole
  // hold-off after the queue's last request. The age forwarded from U lacks this restart.
  logic age_restart;

  assign age_restart = (u_kind == KIND_VISIT && status_want && status_room) || (u_keep_flags && s_age_restart);

  always_comb begin
    final_state = u_state;
    final_state.age = age_restart ? 2'd0 : u_state.age;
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
      w2_valid <= 1'b0;
    end else begin
      s_valid <= u_valid;
      w1_valid <= s_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_index <= u_index;
    s_state <= final_state;
    s_write <= u_write || u_corrected || (status_active && (final_state.unsent != unsent_before || final_state.reported != reported_before))
               || final_state.age != u_state.age;
    s_age_restart <= age_restart;
    w1_write <= s_write;
    w1_index <= s_index;
    w1_state <= s_state;
    w2_index <= w1_index;
    w2_state <= w1_state;
  end

`ifndef SYNTHESIS
  // Check only after a reset has acted, because the state before it is arbitrary
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    reset_seen = 1'b1;
  end

  // Admissions are one a cycle, and a kept balance always fits its field
  property one_admission;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0({enq_admit, grant_admit, scan_admit});
  endproperty
  assert property (one_admission);

  property balance_fits;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) c_valid && !c_init && !c_enq && !surplus[17] |-> !surplus[16];
  endproperty

  property partial_release_fits;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) c_valid && !c_init && !c_enq && surplus[17] |-> remainder[27:20] == 8'd0;
  endproperty
  assert property (partial_release_fits);
  assert property (balance_fits);

  // The status figures computed beside the update match the state they describe
  property status_excess_matches;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) status_active |-> u_new_excess == excess_of(u_state.bytes, u_state.balance, $past(unit_hot[UNIT_LOW]));
  endproperty
  assert property (status_excess_matches);

  property enqueue_finds_binding;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) c_valid && !c_init && c_enq && !c_new_bind |-> base.bound || base_uncorrectable;
  endproperty
  assert property (enqueue_finds_binding);

  // A visit never takes its age from a visit one or two ahead, whose status stage may still
  // restart it, because the scanner visits a queue at most once in four cycles
  logic s_visit;

  always_ff @(posedge clk) begin
    s_visit <= u_valid && u_kind == KIND_VISIT;
  end

  property visits_apart;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      c_valid && !c_init && c_visit |-> !(u_valid && u_kind == KIND_VISIT && u_index == c_index) && !(s_visit && s_index == c_index);
  endproperty
  assert property (visits_apart);
`endif

endmodule
