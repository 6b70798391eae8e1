// Free queues and binds

module voqm_binder #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        offer_valid,
  output logic [9:0]  offer_queue,
  output logic        free_exists,

  input  logic        bind_take,
  input  logic [12:0] bind_pair,
  input  logic [3:0]  bind_epoch,

  output logic        put_valid,
  output logic [12:0] put_pair,
  output logic [9:0]  put_queue,
  output logic [3:0]  put_epoch,

  input  logic        free_valid,
  input  logic [9:0]  free_queue
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int INDEX_BITS = 10 - BANK_BITS;
  localparam int WORDS = 1 << INDEX_BITS;

  logic [1023:0]          free_map;
  logic [1:0]             slot_valid;
  logic [1:0][9:0]        slot_queue;
  logic [BANK_BITS-1:0]   next_bank;
  logic                   candidate_valid;
  logic [9:0]             candidate_queue;

  // Search every bank for its lowest free queue in parallel
  logic [NUM_BANKS-1:0]                 bank_has_free;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_first;
  logic                                 found;
  logic [BANK_BITS-1:0]                 found_bank;
  logic [9:0]                           found_queue;

  // Lowest set bit of each bank's free vector, found by a tree of pairwise choices
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [WORDS-1:0]                 level_valid;
      logic [WORDS-1:0][INDEX_BITS-1:0] level_index;
      for (int i = 0; i < WORDS; i++) begin
        level_valid[i] = free_map[i * NUM_BANKS + b];
        level_index[i] = INDEX_BITS'(i);
      end
      for (int width = WORDS / 2; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          level_index[i] = level_valid[2 * i] ? level_index[2 * i] : level_index[2 * i + 1];
          level_valid[i] = level_valid[2 * i] || level_valid[2 * i + 1];
        end
      end
      bank_has_free[b] = level_valid[0];
      bank_first[b] = level_index[0];
    end
  end

  // Try the banks in turn from the one after the last candidate, passing over the
  // candidate's own bank, whose lowest free queue is the candidate itself
  always_comb begin
    found = 1'b0;
    found_bank = '0;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      logic [BANK_BITS-1:0] bank;
      bank = next_bank + BANK_BITS'(k);
      if (bank_has_free[bank] && !(candidate_valid && candidate_queue[BANK_BITS-1:0] == bank)) begin
        found = 1'b1;
        found_bank = bank;
      end
    end
  end

  assign found_queue = {bank_first[found_bank], found_bank};

  // Two offers, so binds in consecutive cycles both find a queue
  logic [1:0]      after_valid;
  logic [1:0][9:0] after_queue;
  logic            fill;
  logic            candidate_free;

  always_comb begin
    after_valid = slot_valid;
    after_queue = slot_queue;
    if (bind_take) begin
      after_valid = {1'b0, slot_valid[1]};
      after_queue = {slot_queue[1], slot_queue[1]};
    end
  end

  // Decide the fill from registered state only, so a late bind does not reach the free map
  assign fill = candidate_valid && !slot_valid[1];
  assign candidate_free = !candidate_valid || fill;

  // The candidate leaves the free map when it moves into an offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      slot_valid <= '0;
      next_bank <= '0;
      candidate_valid <= 1'b0;
    end else begin
      slot_valid <= after_valid;
      if (fill) begin
        if (!after_valid[0]) begin
          slot_valid[0] <= 1'b1;
        end else begin
          slot_valid[1] <= 1'b1;
        end
      end
      if (candidate_free) begin
        candidate_valid <= found;
        if (found) begin
          next_bank <= found_bank + BANK_BITS'(1);
        end
      end
      for (int q = 0; q < 1024; q++) begin
        if (fill && candidate_queue == 10'(q)) begin
          free_map[q] <= 1'b0;
        end else if (free_valid && free_queue == 10'(q)) begin
          free_map[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_free) begin
      candidate_queue <= found_queue;
    end
    slot_queue <= after_queue;
    if (fill) begin
      if (!after_valid[0]) begin
        slot_queue[0] <= candidate_queue;
      end else begin
        slot_queue[1] <= candidate_queue;
      end
    end
  end

  assign offer_valid = slot_valid[0];

  // A free queue that the offers have not reached yet makes a bind wait rather than drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_exists <= 1'b1;
    end else begin
      free_exists <= free_map != '0 || candidate_valid || slot_valid[1];
    end
  end
  assign offer_queue = slot_queue[0];

  // Bind entry for both map copies and the reverse map, presented for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_valid <= 1'b0;
    end else begin
      put_valid <= bind_take;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_take) begin
      put_pair <= bind_pair;
      put_queue <= slot_queue[0];
      put_epoch <= bind_epoch;
    end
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

  // A bind takes only an offered queue, and a queue is freed only while bound
  property bind_has_offer;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) bind_take |-> slot_valid[0];
  endproperty
  assert property (bind_has_offer);

  property free_only_bound;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) free_valid |-> !free_map[free_queue]
      && !(slot_valid[0] && slot_queue[0] == free_queue) && !(slot_valid[1] && slot_queue[1] == free_queue);
  endproperty

  property offers_differ;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) slot_valid == 2'b11 |-> slot_queue[0] != slot_queue[1];
  endproperty
  assert property (offers_differ);
  assert property (free_only_bound);
`endif

endmodule
