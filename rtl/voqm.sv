// Juazeiro-VOQM top

module voqm #(
  parameter int NUM_BANKS = 8
) (
  input  logic        tm_clk,
  input  logic        tm_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        enq_valid,
  input  logic        enq_ready,
  output logic [79:0] enq_data,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [39:0] deq_data,

  input  logic        fab_grant_valid,
  input  logic [31:0] fab_grant_data,
  output logic        fab_grant_credit,
  output logic        fab_req_valid,
  output logic [31:0] fab_req_data,
  input  logic        fab_req_credit,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam logic [1:0] SOURCE_ENQ = 2'd0;
  localparam logic [1:0] SOURCE_GRANT = 2'd1;
  localparam logic [1:0] SOURCE_SCAN = 2'd2;
  localparam int BANK_COUNT_BITS = $clog2(NUM_BANKS);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic tm_rst_early_n;
  logic tm_reset_n;
  logic fab_rst_early_n;
  logic fab_reset_n;

  voqm_reset_sync u_tm_reset (
    .clk(tm_clk),
    .rst_n_in(tm_rst_n),
    .rst_early_n(tm_rst_early_n),
    .rst_n(tm_reset_n)
  );

  voqm_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n_in(fab_rst_n),
    .rst_early_n(fab_rst_early_n),
    .rst_n(fab_reset_n)
  );

  // Configuration and commands in the tm_clk domain
  logic        cfg_scan_enable;
  logic [3:0]  cfg_credit_unit;
  logic [19:0] cfg_holdoff;
  logic [19:0] cfg_threshold0;
  logic [19:0] cfg_threshold1;
  logic [19:0] cfg_threshold2;
  logic [19:0] cfg_threshold3;
  logic        cmd_ecc_inject_valid;
  logic [9:0]  cmd_ecc_inject_queue;
  logic        cmd_ecc_inject_double;
  logic        cmd_poison_clear_valid;
  logic [9:0]  cmd_poison_clear_queue;

  // Initialization after each tm_clk reset
  logic        init_start;
  logic        init_started;
  logic        tm_ready;
  logic        grants_ready;
  logic        enq_map_busy;
  logic        grant_map_busy;
  logic        drain_busy;
  logic [NUM_BANKS-1:0] bank_busy;
  logic [NUM_BANKS-1:0][23:0] bank_lost;
  logic [31:0] bal_lost;
  logic [16:0] lost_low;
  logic [15:0] lost_high;
  logic        bal_lost_valid;
  logic        init_busy;
  logic [BANK_COUNT_BITS:0] sum_count;
  logic        sum_taken;
  logic        sum_adding;
  logic [23:0] sum_term;
  logic        sum_done;
  logic        answers_done;
  logic        walk_done;
  logic        init_done;

  assign init_busy = enq_map_busy || grant_map_busy || drain_busy || bank_busy != '0;
  assign sum_taken = sum_count == (BANK_COUNT_BITS+1)'(NUM_BANKS);
  assign sum_done = sum_taken && !sum_adding && !lost_low[16];
  assign bal_lost = {lost_high, lost_low[15:0]};
  assign walk_done = init_started && !init_start && !init_busy && sum_done;
  assign init_done = walk_done && answers_done && !tm_ready;

  // Add the banks' lost balances one a cycle once they are done, while the maps finish
  // Each bank's sum is picked a cycle before it is added, to keep the pick out of the adder.
  // The low half's carry goes into the high half a cycle later, to keep the adder short.
  always_ff @(posedge tm_clk) begin
    if (!tm_reset_n) begin
      init_start <= 1'b0;
      init_started <= 1'b0;
      tm_ready <= 1'b0;
      grants_ready <= 1'b0;
      lost_low <= '0;
      lost_high <= '0;
      bal_lost_valid <= 1'b0;
      sum_count <= '0;
      sum_adding <= 1'b0;
    end else begin
      init_start <= !init_started;
      init_started <= 1'b1;
      bal_lost_valid <= init_done;
      if (init_done) begin
        tm_ready <= 1'b1;
      end
      if (walk_done) begin
        grants_ready <= 1'b1;
      end
      sum_adding <= init_started && !init_start && bank_busy == '0 && !sum_taken;
      if (sum_adding) begin
        lost_low <= 17'(lost_low[15:0]) + 17'(sum_term[15:0]);
      end else begin
        lost_low[16] <= 1'b0;
      end
      lost_high <= lost_high + 16'(sum_adding ? sum_term[23:16] : 8'd0) + 16'(lost_low[16]);
      if (init_started && !init_start && bank_busy == '0 && !sum_taken) begin
        sum_count <= sum_count + 1'b1;
      end
    end
  end

  always_ff @(posedge tm_clk) begin
    sum_term <= bank_lost[sum_count[BANK_COUNT_BITS-1:0]];
  end

  // Fabric reset seen from tm_clk
  // The flag has no reset, so it outlives the tm_clk reset whose initialization reads it. It is
  // set while the fab_clk logic is in reset, which holds at power-up, and kept until tm_ready
  // rises, so initialization clears the stored epochs instead of advancing them from unknown
  // values. A fab_clk reset alone finds tm_ready high, so the flag follows the synchronizer
  // and falls two cycles after that reset ends, before any later initialization can read it.
  logic fab_running_seen;
  logic epochs_clear;

  voqm_sync u_sync_fab_running (
    .clk(tm_clk),
    .rst_n(1'b1),
    .d(fab_reset_n),
    .q(fab_running_seen)
  );

  always_ff @(posedge tm_clk) begin
    epochs_clear <= !fab_running_seen || (epochs_clear && !tm_ready);
  end

  // Wait for the answers to requests sent before a tm_clk reset
  // The fabric answers a request within 16 hold-off periods, and a tm_clk reset alone advances
  // the epochs without a hold-off, so resets and binds could bring a pair's epoch round to one
  // that a late grant still carries. Descriptors therefore also wait until every request
  // sent while the domain was ready is past its answer window, with 64 cycles for requests
  // still on their way to the link. Grants are taken from the end of the walk, and as no pair
  // is bound until the wait ends, each of them is returned. The count holds the largest window left, so a lower
  // HOLDOFF does not shorten the wait for requests sent under a higher one, and resets during
  // the wait do not restart it. It has no reset, because it must outlive the tm_clk reset. A
  // fab_clk reset also resets the fabric's end, so the flag that clears the epochs clears the
  // count, which also gives it a known value at power-up.
  logic [24:0] answer_wait;
  logic [24:0] answer_window;

  assign answer_window = tm_ready ? 25'({cfg_holdoff, 4'd0}) + 25'd64 : 25'd0;
  assign answers_done = answer_wait == 25'd0;

  always_ff @(posedge tm_clk) begin
    if (epochs_clear) begin
      answer_wait <= '0;
    end else if (answer_wait > answer_window) begin
      answer_wait <= answer_wait - 25'd1;
    end else begin
      answer_wait <= answer_window;
    end
  end

  // ECC injection waits for the next write of its queue
  logic       inject_valid;
  logic [9:0] inject_queue;
  logic       inject_double;
  logic [NUM_BANKS-1:0] inject_done;

  always_ff @(posedge tm_clk) begin
    if (!tm_reset_n) begin
      inject_valid <= 1'b0;
    end else if (cmd_ecc_inject_valid) begin
      inject_valid <= 1'b1;
    end else if (inject_done != '0) begin
      inject_valid <= 1'b0;
    end
  end

  always_ff @(posedge tm_clk) begin
    if (cmd_ecc_inject_valid) begin
      inject_queue <= cmd_ecc_inject_queue;
      inject_double <= cmd_ecc_inject_double;
    end
  end

  // Fabric link
  logic        grant_valid;
  logic [31:0] grant_data;
  logic        grant_pop;
  logic        req_ready;
  logic        req_push;
  logic [31:0] req_data;
  logic        fab_reset_event;
  logic [31:0] grant_lost;
  logic [4:0]  req_written;
  logic [4:0]  req_departed;
  logic        req_running;

  voqm_fabric_link u_fabric_link (
    .scan_en(scan_en),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_reset_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .fab_rst_early_n(fab_rst_early_n),
    .fab_grant_valid(fab_grant_valid),
    .fab_grant_data(fab_grant_data),
    .fab_grant_credit(fab_grant_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_pop(grant_pop),
    .req_ready(req_ready),
    .req_push(req_push),
    .req_data(req_data),
    .grants_ready(grants_ready),
    .req_written(req_written),
    .req_departed(req_departed),
    .req_running(req_running),
    .fab_reset_event(fab_reset_event),
    .grant_lost(grant_lost)
  );

  // Map copies, binder and the enqueue stream
  logic        enq_front_valid;
  logic [12:0] enq_front_pair;
  logic        enq_front_take;
  logic        enq_select_load;
  logic        enq_select_valid;
  logic [15:1] enq_select_entry;
  logic [15:1] enq_select_stored;
  logic        enq_select_release;
  logic        enq_map_room_one;
  logic        enq_map_room_two;

  logic        grant_front_valid;
  logic [12:0] grant_front_pair;
  logic        grant_front_take;
  logic        grant_select_load;
  logic        grant_select_valid;
  logic [15:1] grant_select_entry;
  logic        grant_select_release;
  logic        grant_map_room_one;
  logic        grant_map_room_two;

  logic [1:0]       map_put_valid;
  logic [1:0][12:0] map_put_pair;
  logic [1:0][15:0] map_put_entry;

  logic        offer_valid;
  logic [9:0]  offer_queue;
  logic        free_exists;
  logic        bind_take;
  logic [12:0] bind_pair;
  logic [3:0]  bind_epoch;
  logic        bind_put_valid;
  logic [12:0] bind_put_pair;
  logic [9:0]  bind_put_queue;
  logic [3:0]  bind_put_epoch;
  logic        bind_room;

  logic        clear_valid;
  logic [12:0] clear_pair;
  logic [9:0]  clear_queue;
  logic [3:0]  clear_epoch;
  logic        free_valid;
  logic [9:0]  free_queue;
  logic        unbind_pending;
  logic        reverse_room_one;
  logic        reverse_room_two;

  assign map_put_valid = {clear_valid, bind_put_valid};
  assign map_put_pair = {clear_pair, bind_put_pair};
  assign map_put_entry = {{1'b0, clear_queue, clear_epoch, 1'b0}, {1'b1, bind_put_queue, bind_put_epoch, 1'b0}};

  // A bind leaves room for an unbind already admitted
  assign bind_room = unbind_pending ? (enq_map_room_two && grant_map_room_two && reverse_room_two)
                                    : (enq_map_room_one && grant_map_room_one && reverse_room_one);

  voqm_map_lookup u_enq_map (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .init_start(init_start),
    .init_clear(epochs_clear),
    .init_busy(enq_map_busy),
    .front_valid(enq_front_valid),
    .front_pair(enq_front_pair),
    .front_take(enq_front_take),
    .select_load(enq_select_load),
    .select_valid(enq_select_valid),
    .select_entry(enq_select_entry),
    .select_stored(enq_select_stored),
    .select_release(enq_select_release),
    .put_valid(map_put_valid),
    .put_pair(map_put_pair),
    .put_entry(map_put_entry),
    .room_one(enq_map_room_one),
    .room_two(enq_map_room_two)
  );

  voqm_map_lookup u_grant_map (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .init_start(init_start),
    .init_clear(epochs_clear),
    .init_busy(grant_map_busy),
    .front_valid(grant_front_valid),
    .front_pair(grant_front_pair),
    .front_take(grant_front_take),
    .select_load(grant_select_load),
    .select_valid(grant_select_valid),
    .select_entry(grant_select_entry),
    .select_stored(),
    .select_release(grant_select_release),
    .put_valid(map_put_valid),
    .put_pair(map_put_pair),
    .put_entry(map_put_entry),
    .room_one(grant_map_room_one),
    .room_two(grant_map_room_two)
  );

  voqm_binder #(
    .NUM_BANKS(NUM_BANKS)
  ) u_binder (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .offer_valid(offer_valid),
    .offer_queue(offer_queue),
    .free_exists(free_exists),
    .bind_take(bind_take),
    .bind_pair(bind_pair),
    .bind_epoch(bind_epoch),
    .put_valid(bind_put_valid),
    .put_pair(bind_put_pair),
    .put_queue(bind_put_queue),
    .put_epoch(bind_put_epoch),
    .free_valid(free_valid),
    .free_queue(free_queue)
  );

  // Bank request buses
  logic        enq_bank_valid;
  logic [9:0]  enq_bank_queue;
  logic        enq_bank_new_bind;
  logic [3:0]  enq_bank_epoch;
  logic [13:0] enq_bank_length;
  logic [20:0] enq_bank_limit;
  logic        resolve_valid;
  logic [9:0]  resolve_queue;
  logic        grant_bank_valid;
  logic [9:0]  grant_bank_queue;
  logic [13:0] grant_bank_credits;
  logic [3:0]  grant_bank_epoch;
  logic        scan_valid;
  logic [9:0]  scan_queue;
  logic        scan_unbind;
  logic        scan_may_unbind;
  logic        scan_resend;
  logic        scan_mark;
  logic        scan_may_release;

  logic [NUM_BANKS-1:0] enq_admit;
  logic [NUM_BANKS-1:0] grant_admit;
  logic [NUM_BANKS-1:0] scan_admit;

  // Bank results
  logic [NUM_BANKS-1:0]       res_valid;
  logic [NUM_BANKS-1:0][2:0]  res_from;
  logic [NUM_BANKS-1:0][9:0]  res_queue;
  logic [NUM_BANKS-1:0]       res_drop;
  logic [NUM_BANKS-1:0][1:0]  res_reason;
  logic [NUM_BANKS-1:0]       res_first;
  logic [NUM_BANKS-1:0]       res_corrected;
  logic [NUM_BANKS-1:0]       res_deq;
  logic [NUM_BANKS-1:0][15:0] res_release;
  logic [NUM_BANKS-1:0]       res_empty;
  logic [NUM_BANKS-1:0][4:0]  res_packets;
  logic [NUM_BANKS-1:0][3:0]  res_epoch;
  logic [NUM_BANKS-1:0]       res_return;
  logic [NUM_BANKS-1:0][13:0] res_return_credits;
  logic [NUM_BANKS-1:0]       res_unbind;
  logic [NUM_BANKS-1:0]       res_abort;
  logic [NUM_BANKS-1:0]       res_poison;
  logic [NUM_BANKS-1:0][2:0]  bank_status_from;
  logic [NUM_BANKS-1:0][9:0]  bank_status_queue;
  logic [NUM_BANKS-1:0][13:0] bank_status_demand;
  logic [NUM_BANKS-1:0][3:0]  bank_status_epoch;
  logic [NUM_BANKS-1:0][1:0]  bank_stall;
  logic                       status_room;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    voqm_state_bank #(
      .NUM_BANKS(NUM_BANKS),
      .BANK(b)
    ) u_bank (
      .clk(tm_clk),
      .rst_n(tm_reset_n),
      .init_start(init_start),
      .init_count_lost(!epochs_clear),
      .init_busy(bank_busy[b]),
      .lost_balance(bank_lost[b]),
      .cfg_credit_unit(cfg_credit_unit),
      .enq_valid(enq_bank_valid),
      .enq_queue(enq_bank_queue),
      .enq_new_bind(enq_bank_new_bind),
      .enq_epoch(enq_bank_epoch),
      .enq_length(enq_bank_length),
      .enq_limit(enq_bank_limit),
      .enq_admit(enq_admit[b]),
      .grant_valid(grant_bank_valid),
      .grant_queue(grant_bank_queue),
      .grant_credits(grant_bank_credits),
      .grant_epoch(grant_bank_epoch),
      .grant_admit(grant_admit[b]),
      .scan_valid(scan_valid),
      .scan_queue(scan_queue),
      .scan_unbind(scan_unbind),
      .scan_may_unbind(scan_may_unbind),
      .scan_resend(scan_resend),
      .scan_mark(scan_mark),
      .scan_may_release(scan_may_release),
      .scan_admit(scan_admit[b]),
      .resolve_valid(resolve_valid),
      .resolve_queue(resolve_queue),
      .status_room(status_room),
      .inject_valid(inject_valid),
      .inject_queue(inject_queue),
      .inject_double(inject_double),
      .inject_done(inject_done[b]),
      .res_valid(res_valid[b]),
      .res_source(),
      .res_from(res_from[b]),
      .res_queue(res_queue[b]),
      .res_drop(res_drop[b]),
      .res_reason(res_reason[b]),
      .res_first(res_first[b]),
      .res_corrected(res_corrected[b]),
      .res_deq(res_deq[b]),
      .res_release(res_release[b]),
      .res_empty(res_empty[b]),
      .res_packets(res_packets[b]),
      .res_epoch(res_epoch[b]),
      .res_return(res_return[b]),
      .res_return_credits(res_return_credits[b]),
      .res_unbind(res_unbind[b]),
      .res_abort(res_abort[b]),
      .res_poison(res_poison[b]),
      .status_valid(),
      .status_source(),
      .status_from(bank_status_from[b]),
      .status_queue(bank_status_queue[b]),
      .status_demand(bank_status_demand[b]),
      .status_epoch(bank_status_epoch[b]),
      .stall_count(bank_stall[b])
    );
  end

  // Gather each stream's result from the bank that holds its operation
  logic [2:0]       src_valid;
  logic [2:0][9:0]  src_queue;
  logic [2:0]       src_drop;
  logic [2:0][1:0]  src_reason;
  logic [2:0]       src_first;
  logic [2:0]       src_corrected;
  logic [2:0]       src_deq;
  logic [2:0][15:0] src_release;
  logic [2:0]       src_empty;
  logic [2:0][4:0]  src_packets;
  logic [2:0][3:0]  src_epoch;
  logic [2:0]       src_return;
  logic [2:0][13:0] src_return_credits;
  logic [2:0]       src_abort;
  logic [2:0]       status_push;
  logic [2:0][9:0]  status_queue;
  logic [2:0][13:0] status_demand;
  logic [2:0][3:0]  status_epoch;

  always_comb begin
    src_valid = '0;
    src_queue = '0;
    src_drop = '0;
    src_reason = '0;
    src_first = '0;
    src_corrected = '0;
    src_deq = '0;
    src_release = '0;
    src_empty = '0;
    src_packets = '0;
    src_epoch = '0;
    src_return = '0;
    src_return_credits = '0;
    src_abort = '0;
    status_push = '0;
    status_queue = '0;
    status_demand = '0;
    status_epoch = '0;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (res_from[b][s]) begin
          src_valid[s] = 1'b1;
          src_queue[s] = src_queue[s] | res_queue[b];
          src_drop[s] = src_drop[s] | res_drop[b];
          src_reason[s] = src_reason[s] | res_reason[b];
          src_first[s] = src_first[s] | res_first[b];
          src_corrected[s] = src_corrected[s] | res_corrected[b];
          src_deq[s] = src_deq[s] | res_deq[b];
          src_release[s] = src_release[s] | res_release[b];
          src_empty[s] = src_empty[s] | res_empty[b];
          src_packets[s] = src_packets[s] | res_packets[b];
          src_epoch[s] = src_epoch[s] | res_epoch[b];
          src_return[s] = src_return[s] | res_return[b];
          src_return_credits[s] = src_return_credits[s] | res_return_credits[b];
          src_abort[s] = src_abort[s] | res_abort[b];
        end
        if (bank_status_from[b][s]) begin
          status_push[s] = 1'b1;
          status_queue[s] = status_queue[s] | bank_status_queue[b];
          status_demand[s] = status_demand[s] | bank_status_demand[b];
          status_epoch[s] = status_epoch[s] | bank_status_epoch[b];
        end
      end
    end
  end

  // Unbind result, from the bank registers without the source decode
  logic       unbind_any;
  logic [3:0] unbind_epoch;

  always_comb begin
    unbind_any = 1'b0;
    unbind_epoch = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      unbind_any = unbind_any | res_unbind[b];
      unbind_epoch = unbind_epoch | (res_unbind[b] ? res_epoch[b] : 4'd0);
    end
  end

  // Enqueue stream
  logic [3:0]  enq_credits;
  logic        enq_credit_one;
  logic        enq_command_take;
  logic        enq_push_valid;
  logic [79:0] enq_push_data;
  logic [12:0] enq_result_pair;
  logic        ev_desc_accepted;
  logic        ev_enq_ok;
  logic        ev_drop_no_queue;
  logic        ev_drop_threshold;
  logic        ev_drop_ecc;
  logic        ev_bind;

  voqm_intake u_intake (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .rst_early_n(tm_rst_early_n),
    .ready(tm_ready),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cfg_threshold0(cfg_threshold0),
    .cfg_threshold1(cfg_threshold1),
    .cfg_threshold2(cfg_threshold2),
    .cfg_threshold3(cfg_threshold3),
    .front_valid(enq_front_valid),
    .front_pair(enq_front_pair),
    .front_take(enq_front_take),
    .select_load(enq_select_load),
    .select_valid(enq_select_valid),
    .select_entry(enq_select_entry),
    .select_stored(enq_select_stored),
    .select_release(enq_select_release),
    .offer_valid(offer_valid),
    .offer_queue(offer_queue),
    .free_exists(free_exists),
    .bind_room(bind_room),
    .bind_take(bind_take),
    .bind_pair(bind_pair),
    .bind_epoch(bind_epoch),
    .command_credit(enq_credit_one),
    .command_take(enq_command_take),
    .bank_valid(enq_bank_valid),
    .bank_queue(enq_bank_queue),
    .bank_new_bind(enq_bank_new_bind),
    .bank_epoch(enq_bank_epoch),
    .bank_length(enq_bank_length),
    .bank_limit(enq_bank_limit),
    .bank_admit(enq_admit != '0),
    .resolve_valid(resolve_valid),
    .resolve_queue(resolve_queue),
    .result_valid(src_valid[SOURCE_ENQ]),
    .result_drop(src_drop[SOURCE_ENQ]),
    .result_reason(src_reason[SOURCE_ENQ]),
    .result_first(src_first[SOURCE_ENQ]),
    .result_corrected(src_corrected[SOURCE_ENQ]),
    .result_pair(enq_result_pair),
    .push_valid(enq_push_valid),
    .push_data(enq_push_data),
    .event_accepted(ev_desc_accepted),
    .event_enqueued(ev_enq_ok),
    .event_no_queue(ev_drop_no_queue),
    .event_threshold(ev_drop_threshold),
    .event_ecc(ev_drop_ecc),
    .event_bind(ev_bind)
  );

  assign enq_credit_one = enq_credits != 4'd0;

  voqm_command_queue #(
    .WIDTH(80),
    .PUSHES(1)
  ) u_enq_queue (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .scan_en(scan_en),
    .push_valid(enq_push_valid),
    .push_data(enq_push_data),
    .take_count(2'(enq_command_take)),
    .cancel_count(2'd0),
    .credits(enq_credits),
    .out_valid(enq_valid),
    .out_data(enq_data),
    .out_ready(enq_ready)
  );

  // Grant stream
  logic [3:0]  deq_credits;
  logic        deq_credit_one;
  logic        deq_credit_two;
  logic        return_credit_one;
  logic        return_credit_two;
  logic        grant_deq_take;
  logic        grant_deq_cancel;
  logic        grant_return_take;
  logic        grant_return_cancel;
  logic [12:0] grant_result_pair;
  logic        grant_deq_valid;
  logic [39:0] grant_deq_data;
  logic        resolve_return_valid;
  logic [31:0] resolve_return_data;
  logic        update_return_valid;
  logic [31:0] update_return_data;
  logic        ev_grant_accepted;
  logic [1:0]  ev_grant_returned;
  logic        grant_resolved_waiting;

  voqm_grant u_grant (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .ready(grants_ready),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_pop(grant_pop),
    .front_valid(grant_front_valid),
    .front_pair(grant_front_pair),
    .front_take(grant_front_take),
    .select_load(grant_select_load),
    .select_valid(grant_select_valid),
    .select_entry(grant_select_entry),
    .select_release(grant_select_release),
    .dequeue_credit(deq_credit_one),
    .dequeue_take(grant_deq_take),
    .dequeue_cancel(grant_deq_cancel),
    .return_credit(return_credit_one),
    .return_take(grant_return_take),
    .return_cancel(grant_return_cancel),
    .bank_valid(grant_bank_valid),
    .bank_queue(grant_bank_queue),
    .bank_credits(grant_bank_credits),
    .bank_epoch(grant_bank_epoch),
    .bank_admit(grant_admit != '0),
    .resolved_waiting(grant_resolved_waiting),
    .result_valid(src_valid[SOURCE_GRANT]),
    .result_queue(src_queue[SOURCE_GRANT]),
    .result_deq(src_deq[SOURCE_GRANT]),
    .result_release(src_release[SOURCE_GRANT]),
    .result_empty(src_empty[SOURCE_GRANT]),
    .result_corrected(src_corrected[SOURCE_GRANT]),
    .result_packets(src_packets[SOURCE_GRANT]),
    .result_epoch(src_epoch[SOURCE_GRANT]),
    .result_return(src_return[SOURCE_GRANT]),
    .result_pair(grant_result_pair),
    .dequeue_valid(grant_deq_valid),
    .dequeue_data(grant_deq_data),
    .resolve_return_valid(resolve_return_valid),
    .resolve_return_data(resolve_return_data),
    .update_return_valid(update_return_valid),
    .update_return_data(update_return_data),
    .event_accepted(ev_grant_accepted),
    .event_returned(ev_grant_returned)
  );

  // Drain scanner
  logic        scan_deq_take;
  logic        scan_deq_cancel;
  logic        scan_return_take;
  logic        scan_return_cancel;
  logic [12:0] scan_result_pair;
  logic        scan_deq_valid;
  logic [39:0] scan_deq_data;
  logic        scan_return_valid;
  logic [31:0] scan_return_data;
  logic        ev_unbind;

  logic [1:0]  fence_start;
  logic [1:0]  fence_done;

  voqm_drain u_drain (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .init_start(init_start),
    .init_busy(drain_busy),
    .cfg_scan_enable(cfg_scan_enable),
    .cfg_holdoff(cfg_holdoff),
    .fab_reset_event(fab_reset_event),
    .poison_clear_valid(cmd_poison_clear_valid),
    .poison_clear_queue(cmd_poison_clear_queue),
    .fence_start(fence_start),
    .fence_done(fence_done),
    .bind_valid(bind_put_valid),
    .bind_pair(bind_put_pair),
    .bind_queue(bind_put_queue),
    .reverse_room_one(reverse_room_one),
    .reverse_room_two(reverse_room_two),
    .map_room_two(enq_map_room_two && grant_map_room_two),
    .unbind_pending(unbind_pending),
    .scan_valid(scan_valid),
    .scan_queue(scan_queue),
    .scan_unbind(scan_unbind),
    .scan_may_unbind(scan_may_unbind),
    .scan_resend(scan_resend),
    .scan_mark(scan_mark),
    .scan_may_release(scan_may_release),
    .scan_admit(scan_admit != '0),
    .dequeue_credit(deq_credit_two),
    .dequeue_take(scan_deq_take),
    .dequeue_cancel(scan_deq_cancel),
    .return_credit(return_credit_two),
    .return_take(scan_return_take),
    .return_cancel(scan_return_cancel),
    .result_valid(src_valid[SOURCE_SCAN]),
    .result_queue(src_queue[SOURCE_SCAN]),
    .result_deq(src_deq[SOURCE_SCAN]),
    .result_release(src_release[SOURCE_SCAN]),
    .result_empty(src_empty[SOURCE_SCAN]),
    .result_corrected(src_corrected[SOURCE_SCAN]),
    .result_packets(src_packets[SOURCE_SCAN]),
    .result_epoch(src_epoch[SOURCE_SCAN]),
    .result_return(src_return[SOURCE_SCAN]),
    .result_return_credits(src_return_credits[SOURCE_SCAN]),
    .result_unbind(unbind_any),
    .grant_waiting(grant_resolved_waiting),
    .result_unbind_epoch(unbind_epoch),
    .result_abort(src_abort[SOURCE_SCAN]),
    .result_pair(scan_result_pair),
    .dequeue_valid(scan_deq_valid),
    .dequeue_data(scan_deq_data),
    .return_valid(scan_return_valid),
    .return_data(scan_return_data),
    .clear_valid(clear_valid),
    .clear_pair(clear_pair),
    .clear_queue(clear_queue),
    .clear_epoch(clear_epoch),
    .free_valid(free_valid),
    .free_queue(free_queue),
    .event_unbind(ev_unbind)
  );

  // Dequeue commands from grants and from scanner releases
  assign deq_credit_one = deq_credits != 4'd0;
  assign deq_credit_two = deq_credits >= 4'd2;

  voqm_command_queue #(
    .WIDTH(40),
    .PUSHES(2)
  ) u_deq_queue (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .scan_en(scan_en),
    .push_valid({scan_deq_valid, grant_deq_valid}),
    .push_data({scan_deq_data, grant_deq_data}),
    .take_count(2'(grant_deq_take) + 2'(scan_deq_take)),
    .cancel_count(2'(grant_deq_cancel) + 2'(scan_deq_cancel)),
    .credits(deq_credits),
    .out_valid(deq_valid),
    .out_data(deq_data),
    .out_ready(deq_ready)
  );

  // Requests to the fabric
  logic [2:0][31:0] status_data;
  logic [2:0][12:0] status_pair;
  logic             ev_credit_return;
  logic             ev_status_req;

  // Status requests leave the banks a cycle after the results, so their pairs wait a cycle too
  always_ff @(posedge tm_clk) begin
    status_pair <= {scan_result_pair, grant_result_pair, enq_result_pair};
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      status_data[s] = {1'b0, status_epoch[s], status_pair[s], status_demand[s]};
    end
  end

  voqm_request u_request (
    .clk(tm_clk),
    .rst_n(tm_reset_n),
    .status_valid(status_push),
    .status_queue(status_queue),
    .status_data(status_data),
    .status_room(status_room),
    .drop_valid(clear_valid),
    .drop_queue(clear_queue),
    .return_valid({scan_return_valid, update_return_valid, resolve_return_valid}),
    .return_data({scan_return_data, update_return_data, resolve_return_data}),
    .return_take(2'(grant_return_take) + 2'(scan_return_take)),
    .return_cancel(2'(grant_return_cancel) + 2'(scan_return_cancel)),
    .return_credit_one(return_credit_one),
    .return_credit_two(return_credit_two),
    .req_ready(req_ready),
    .req_push(req_push),
    .req_data(req_data),
    .link_written(req_written),
    .link_departed(req_departed),
    .link_running(req_running),
    .fence_start(fence_start),
    .fence_done(fence_done),
    .event_return(ev_credit_return),
    .event_status(ev_status_req)
  );

  // Event counts for the counters
  logic [3:0] ev_ecc_corrected;
  logic [3:0] ev_ecc_uncorrectable;
  logic [3:0] ev_stall;

  always_comb begin
    ev_ecc_corrected = '0;
    ev_ecc_uncorrectable = '0;
    ev_stall = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      ev_ecc_corrected = ev_ecc_corrected + 4'(res_valid[b] && res_corrected[b]);
      ev_ecc_uncorrectable = ev_ecc_uncorrectable + 4'(res_valid[b] && res_poison[b]);
      ev_stall = ev_stall + 4'(bank_stall[b]);
    end
  end

  // AHB-Lite slave and registers
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [2:0]  bus_size;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        snapshot_start;
  logic        snapshot_busy;
  logic [3:0]  counter_index;
  logic [31:0] counter_data;

  voqm_ahb u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .fab_rst_early_n(fab_rst_early_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  voqm_regs u_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_reset_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .grant_lost(grant_lost),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .counter_index(counter_index),
    .counter_data(counter_data),
    .tm_ready(tm_ready),
    .cfg_scan_enable(cfg_scan_enable),
    .cfg_credit_unit(cfg_credit_unit),
    .cfg_holdoff(cfg_holdoff),
    .cfg_threshold0(cfg_threshold0),
    .cfg_threshold1(cfg_threshold1),
    .cfg_threshold2(cfg_threshold2),
    .cfg_threshold3(cfg_threshold3),
    .cmd_ecc_inject_valid(cmd_ecc_inject_valid),
    .cmd_ecc_inject_queue(cmd_ecc_inject_queue),
    .cmd_ecc_inject_double(cmd_ecc_inject_double),
    .cmd_poison_clear_valid(cmd_poison_clear_valid),
    .cmd_poison_clear_queue(cmd_poison_clear_queue)
  );

  // Register the event counts, so no counter adder hangs off an input port or a late select
  logic [14:0][3:0] events;
  logic [14:0][3:0] events_q;

  assign events = {ev_stall,
                   ev_ecc_uncorrectable,
                   ev_ecc_corrected,
                   4'(ev_status_req),
                   4'(ev_credit_return),
                   4'(ev_unbind),
                   4'(ev_bind),
                   4'(grant_deq_valid) + 4'(scan_deq_valid),
                   4'(ev_grant_returned),
                   4'(ev_grant_accepted),
                   4'(ev_drop_ecc),
                   4'(ev_drop_threshold),
                   4'(ev_drop_no_queue),
                   4'(ev_enq_ok),
                   4'(ev_desc_accepted)};

  always_ff @(posedge tm_clk) begin
    if (!tm_reset_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  voqm_counters u_counters (
    .scan_en(scan_en),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_reset_n),
    .ev_desc_accepted(events_q[0]),
    .ev_enq_ok(events_q[1]),
    .ev_drop_no_queue(events_q[2]),
    .ev_drop_threshold(events_q[3]),
    .ev_drop_ecc(events_q[4]),
    .ev_grant_accepted(events_q[5]),
    .ev_grant_returned(events_q[6]),
    .ev_deq_cmd(events_q[7]),
    .ev_bind(events_q[8]),
    .ev_unbind(events_q[9]),
    .ev_credit_return(events_q[10]),
    .ev_status_req(events_q[11]),
    .ev_ecc_corrected(events_q[12]),
    .ev_ecc_uncorrectable(events_q[13]),
    .ev_stall(events_q[14]),
    .bal_lost_valid(bal_lost_valid),
    .init_done(init_done),
    .bal_lost(bal_lost),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .counter_index(counter_index),
    .counter_data(counter_data)
  );

endmodule
