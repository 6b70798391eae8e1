// Binder and map write buffer unit testbench

`timescale 1ns/1ps

module binder_tb;

  localparam int NUM_BANKS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Binder
  logic        offer_valid;
  logic [9:0]  offer_queue;
  logic        free_exists;
  logic        bind_take = 1'b0;
  logic [12:0] bind_pair = '0;
  logic [3:0]  bind_epoch = '0;
  logic        put_valid;
  logic [12:0] put_pair;
  logic [9:0]  put_queue;
  logic [3:0]  put_epoch;
  logic        free_valid = 1'b0;
  logic [9:0]  free_queue = '0;

  voqm_binder #(
    .NUM_BANKS(NUM_BANKS)
  ) u_binder (
    .clk(clk), .rst_n(rst_n),
    .offer_valid(offer_valid), .offer_queue(offer_queue), .free_exists(free_exists),
    .bind_take(bind_take), .bind_pair(bind_pair), .bind_epoch(bind_epoch),
    .put_valid(put_valid), .put_pair(put_pair), .put_queue(put_queue), .put_epoch(put_epoch),
    .free_valid(free_valid), .free_queue(free_queue)
  );

  // One map copy with its write buffer
  logic             init_start = 1'b0;
  logic             init_busy;
  logic             front_valid = 1'b0;
  logic [12:0]      front_pair = '0;
  logic             front_take;
  logic             select_load;
  logic             select_valid;
  logic [15:1]      select_entry;
  logic             select_release = 1'b0;
  logic [1:0]       map_put_valid = '0;
  logic [1:0][12:0] map_put_pair = '0;
  logic [1:0][15:0] map_put_entry = '0;
  logic             room_one;
  logic             room_two;

  voqm_map_lookup u_map (
    .clk(clk), .rst_n(rst_n),
    .init_start(init_start), .init_clear(1'b0), .init_busy(init_busy),
    .front_valid(front_valid), .front_pair(front_pair), .front_take(front_take),
    .select_load(select_load), .select_valid(select_valid), .select_entry(select_entry), .select_stored(),
    .select_release(select_release),
    .put_valid(map_put_valid), .put_pair(map_put_pair), .put_entry(map_put_entry),
    .room_one(room_one), .room_two(room_two)
  );

  int errors = 0;
  int compares = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Reference map: what every resolve must see, puts included from the cycle they are presented
  logic [15:0] reference [8192];

  // Lookup payload beside the map stages
  logic [12:0] read_pair;
  logic [12:0] select_pair;

  always @(posedge clk) begin
    if (front_take) read_pair <= front_pair;
    if (select_load) select_pair <= read_pair;
  end

  // Compare each held lookup with the reference in every cycle
  always @(negedge clk) begin
    if (rst_n && !init_busy && select_valid) begin
      compares++;
      if (select_entry != reference[select_pair][15:1])
        fail($sformatf("pair %0d: entry %h, expected %h", select_pair, {select_entry, 1'b0}, reference[select_pair]));
    end
  end

  // Pairs that share macros and rows, so that puts and lookups collide
  function automatic logic [12:0] pick_pair();
    logic [12:0] pair;
    pair[2:0] = 3'($urandom_range(0, 1));
    pair[4:3] = 2'($urandom_range(0, 3));
    pair[12:5] = 8'($urandom_range(0, 2));
    return pair;
  endfunction

  task automatic binder_checks();
    int taken [$];
    int banks [$];
    bit seen [1024];
    $display("binder: offers rotate over the banks");
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      if (!offer_valid) fail("no offer after reset");
      if (seen[offer_queue]) fail($sformatf("queue %0d offered twice", offer_queue));
      seen[offer_queue] = 1;
      taken.push_back(offer_queue);
      banks.push_back(offer_queue % NUM_BANKS);
      bind_take = 1'b1;
      bind_pair = 13'(i);
      bind_epoch = 4'(i);
      @(negedge clk);
      bind_take = 1'b0;
      if (!put_valid || put_queue != 10'(taken[$]) || put_pair != 13'(i)) fail("bind put does not carry the bind");
    end
    for (int i = 1; i < banks.size(); i++) begin
      if (banks[i] == banks[i-1]) fail($sformatf("binds %0d and %0d went to bank %0d", i - 1, i, banks[i]));
    end

    $display("binder: binds in consecutive cycles");
    for (int i = 0; i < 1100; i++) begin
      @(negedge clk);
      bind_take = 1'b0;
      if (!offer_valid) break;
      if (seen[offer_queue]) fail($sformatf("queue %0d offered twice", offer_queue));
      seen[offer_queue] = 1;
      taken.push_back(offer_queue);
      bind_take = 1'b1;
    end
    @(negedge clk);
    bind_take = 1'b0;
    repeat (4) @(negedge clk);
    if (taken.size() != 1024) fail($sformatf("%0d queues bound before exhaustion, expected 1024", taken.size()));
    if (offer_valid) fail("offer with every queue bound");
    if (free_exists) fail("free queue reported with every queue bound");

    $display("binder: freed queues are offered again");
    free_valid = 1'b1;
    free_queue = 10'd77;
    @(negedge clk);
    free_queue = 10'd78;
    @(negedge clk);
    free_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (!offer_valid || (offer_queue != 10'd77 && offer_queue != 10'd78)) fail("freed queue not offered");
    for (int i = 0; i < 2; i++) begin
      @(negedge clk);
      bind_take = 1'b1;
    end
    @(negedge clk);
    bind_take = 1'b0;
    if (offer_valid) fail("offer after the freed queues were bound");
  endtask

  // Apply a put to the reference and present it for one cycle
  task automatic put_cycle(input bit use0, input logic [12:0] pair0, input logic [15:0] entry0,
                           input bit use1, input logic [12:0] pair1, input logic [15:0] entry1);
    map_put_valid = {use1, use0};
    map_put_pair = {pair1, pair0};
    map_put_entry = {entry1, entry0};
    if (use0) reference[pair0] = entry0;
    if (use1) reference[pair1] = entry1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("map: initialization clears valid bits and advances epochs");
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    while (init_busy) @(negedge clk);
    for (int p = 0; p < 8192; p++) reference[p] = {1'b0, 10'd0, 4'd1, 1'b0};

    binder_checks();

    $display("map: binds sharing a word in consecutive cycles, then lookups");
    put_cycle(1'b1, 13'h0000, {1'b1, 10'd5, 4'd2, 1'b0}, 1'b0, '0, '0);
    @(negedge clk);
    put_cycle(1'b1, 13'h0008, {1'b1, 10'd6, 4'd2, 1'b0}, 1'b0, '0, '0);
    @(negedge clk);
    put_cycle(1'b0, '0, '0, 1'b1, 13'h0000, {1'b0, 10'd5, 4'd2, 1'b0});
    @(negedge clk);
    put_cycle(1'b1, 13'h0010, {1'b1, 10'd7, 4'd2, 1'b0}, 1'b1, 13'h0008, {1'b0, 10'd6, 4'd2, 1'b0});
    @(negedge clk);
    put_cycle(1'b0, '0, '0, 1'b0, '0, '0);
    for (int i = 0; i < 4; i++) begin
      front_valid = 1'b1;
      front_pair = 13'(8 * i);
      select_release = 1'b1;
      @(negedge clk);
      while (!front_take) @(negedge clk);
    end
    front_valid = 1'b0;
    repeat (40) @(negedge clk);

    $display("map: random lookups, stalls and puts on three rows of two macros");
    for (int i = 0; i < 20000; i++) begin
      logic [12:0] pair0;
      logic [12:0] pair1;
      bit          do0;
      bit          do1;
      // Lookup stream with random resolve stalls
      if (!front_valid || front_take) begin
        front_valid = $urandom_range(0, 9) != 0;
        front_pair = pick_pair();
      end
      select_release = $urandom_range(0, 3) != 0;
      // Puts within the room the buffer reports
      pair0 = pick_pair();
      pair1 = pick_pair();
      do0 = $urandom_range(0, 3) == 0;
      do1 = $urandom_range(0, 5) == 0 && pair1 != pair0;
      if (do0 && do1 && !room_two) do1 = 0;
      if (do0 && !room_one) do0 = 0;
      if (do1 && !room_one) do1 = 0;
      put_cycle(do0, pair0, {!reference[pair0][15], 10'($urandom_range(0, 1023)), 4'($urandom_range(0, 15)), 1'b0},
                do1, pair1, {1'b0, 10'($urandom_range(0, 1023)), 4'($urandom_range(0, 15)), 1'b0});
      @(negedge clk);
    end
    put_cycle(1'b0, '0, '0, 1'b0, '0, '0);
    front_valid = 1'b0;
    select_release = 1'b1;
    repeat (50) @(negedge clk);

    $display("map: every pair of the rows reads back from the macros");
    for (int m = 0; m < 2; m++) begin
      for (int r = 0; r < 3; r++) begin
        for (int s = 0; s < 4; s++) begin
          front_valid = 1'b1;
          front_pair = {8'(r), 2'(s), 3'(m)};
          @(negedge clk);
          while (!front_take) @(negedge clk);
        end
      end
    end
    front_valid = 1'b0;
    repeat (10) @(negedge clk);

    $display("binder and map: %0d lookups compared, %0d errors", compares, errors);
    if (errors == 0 && compares > 10000) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
