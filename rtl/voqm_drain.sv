// Drain scanner and reverse map

module voqm_drain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_start,
  output logic        init_busy,

  input  logic        cfg_scan_enable,
  input  logic [19:0] cfg_holdoff,
  input  logic        fab_reset_event,
  input  logic        poison_clear_valid,
  input  logic [9:0]  poison_clear_queue,
  output logic [1:0]  fence_start,
  input  logic [1:0]  fence_done,

  input  logic        bind_valid,
  input  logic [12:0] bind_pair,
  input  logic [9:0]  bind_queue,
  output logic        reverse_room_one,
  output logic        reverse_room_two,
  input  logic        map_room_two,
  output logic        unbind_pending,

  output logic        scan_valid,
  output logic [9:0]  scan_queue,
  output logic        scan_unbind,
  output logic        scan_may_unbind,
  output logic        scan_resend,
  output logic        scan_mark,
  output logic        scan_may_release,
  input  logic        scan_admit,

  input  logic        dequeue_credit,
  output logic        dequeue_take,
  output logic        dequeue_cancel,
  input  logic        return_credit,
  output logic        return_take,
  output logic        return_cancel,

  input  logic        result_valid,
  input  logic [9:0]  result_queue,
  input  logic        result_deq,
  input  logic [15:0] result_release,
  input  logic        result_empty,
  input  logic        result_corrected,
  input  logic [4:0]  result_packets,
  input  logic [3:0]  result_epoch,
  input  logic        result_return,
  input  logic [13:0] result_return_credits,
  input  logic        result_unbind,
  input  logic        grant_waiting,
  input  logic [3:0]  result_unbind_epoch,
  input  logic        result_abort,
  output logic [12:0] result_pair,

  output logic        dequeue_valid,
  output logic [39:0] dequeue_data,
  output logic        return_valid,
  output logic [31:0] return_data,

  output logic        clear_valid,
  output logic [12:0] clear_pair,
  output logic [9:0]  clear_queue,
  output logic [3:0]  clear_epoch,

  output logic        free_valid,
  output logic [9:0]  free_queue,

  output logic        event_unbind
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_CAPTURE,
    PHASE_ISSUE,
    PHASE_RESULT
  } phase_t;

  // Reverse map initialization clears one row a cycle
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_row <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // Scanner state
  phase_t      phase;
  logic        pass_marking;
  logic [20:0] idle_time;
  logic [7:0]  row;
  logic [7:0]  word_row;
  logic [1:0]  slot;
  logic [63:0] word_raw;
  logic [63:0] word;
  logic        poison_mode;
  logic        poison_pending;
  logic [9:0]  poison_queue;
  logic        poison_armed;
  logic [20:0] poison_wait;
  logic        poison_elapsed;
  logic        poison_ready;
  logic        resend_request;
  logic        resend_pass;
  logic [7:0]  top_row;

  // Free queues are offered lowest first, so a pass stops at the highest row ever bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_row <= '0;
    end else if (bind_valid && bind_queue[9:2] > top_row) begin
      top_row <= bind_queue[9:2];
    end
  end

  // Reverse map write buffer and macro
  logic [1:0]       put_valid;
  logic [1:0][2:0]  put_macro;
  logic [1:0][7:0]  put_row;
  logic [1:0][1:0]  put_slot;
  logic [1:0][15:0] put_entry;
  logic [3:0]       query_mask;
  logic [63:0]      query_word;
  logic             lookup_wants;
  logic             blocked;
  logic             buffer_enable;
  logic             buffer_write;
  logic [7:0]       buffer_row;
  logic [63:0]      buffer_word;
  logic [63:0]      read_data;
  logic             buffer_empty;
  logic [7:0]       read_row;

  assign put_valid = {clear_valid, bind_valid};
  assign put_macro = '0;
  assign put_row = {clear_queue[9:2], bind_queue[9:2]};
  assign put_slot = {clear_queue[1:0], bind_queue[1:0]};
  assign put_entry = {16'd0, {1'b1, bind_pair, 2'b00}};

  voqm_map_buffer #(
    .MACROS(1),
    .DEPTH(4)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .put_valid(put_valid),
    .put_macro(put_macro),
    .put_row(put_row),
    .put_slot(put_slot),
    .put_entry(put_entry),
    .query_macro(3'd0),
    .query_row(word_row),
    .query_mask(query_mask),
    .query_word(query_word),
    .load_macro(3'd0),
    .load_row(8'd0),
    .load_mask(),
    .load_word(),
    .lookup_wants(lookup_wants),
    .blocked(blocked),
    .op_enable(buffer_enable),
    .op_write(buffer_write),
    .op_row(buffer_row),
    .op_word(buffer_word),
    .read_data(read_data),
    .room_one(reverse_room_one),
    .room_two(reverse_room_two),
    .empty(buffer_empty)
  );

  logic prefetch;

  assign read_row = (phase == PHASE_ISSUE) ? row + 8'd1 : (poison_ready ? poison_queue[9:2] : row);
  assign lookup_wants = !init_active && (phase == PHASE_READ || prefetch);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_word;

  always_comb begin
    if (init_active) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = init_row;
      sram_word = '0;
    end else if (buffer_enable) begin
      sram_enable = 1'b1;
      sram_write = buffer_write;
      sram_address = buffer_row;
      sram_word = buffer_word;
    end else begin
      sram_enable = lookup_wants && !blocked;
      sram_write = 1'b0;
      sram_address = read_row;
      sram_word = buffer_word;
    end
  end

  voqm_sram_sp_256x64 u_sram (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wdata(sram_word),
    .rdata(read_data)
  );

  // Overlay the buffered entries on the held word every cycle
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word[16*s +: 16] = query_mask[s] ? query_word[16*s +: 16] : word_raw[16*s +: 16];
    end
  end

  // Operation for the lowest bound slot not yet visited in the row
  logic [3:0]  bound_slots;
  logic [3:0]  remaining;
  logic [1:0]  current;
  logic        has_current;
  logic        more_after;
  logic [14:2] entry;
  logic        reserving_ok;
  logic        issue;
  logic        skip;
  logic [2:0]  attempts;
  logic        row_done;
  logic        read_now;
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_unbind;
  logic [3:0]  pipe_reserving;
  logic [3:0]  pipe_release;
  logic [3:0][12:0] pipe_pair;
  logic [3:0][9:0]  pipe_queue;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bound_slots[s] = word[16*s + 15];
    end
    remaining = poison_mode ? (bound_slots & (4'd1 << poison_queue[1:0])) : (bound_slots & (4'hF << slot));
    current = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (remaining[s]) begin
        current = 2'(s);
      end
    end
  end

  assign has_current = remaining != 4'd0;
  assign more_after = (remaining & ~(4'd1 << current)) != 4'd0;
  assign entry = word[16*current+2 +: 13];
  assign unbind_pending = (pipe_valid[2:0] & pipe_reserving[2:0]) != 3'd0;

  // An unbind at its update can leave a held token, and one token is held at a time, so the
  // next unbind also waits for that cycle and for the token. Visits still go out meanwhile.
  logic unbind_updating;
  logic token_held;

  assign unbind_updating = pipe_valid[3] && pipe_reserving[3];
  assign reserving_ok = !unbind_pending && !unbind_updating && !token_held && return_credit && reverse_room_two && map_room_two;

  always_comb begin
    scan_valid = 1'b0;
    scan_unbind = 1'b0;
    scan_may_unbind = 1'b0;
    if (phase == PHASE_ISSUE && has_current) begin
      if (poison_mode) begin
        scan_valid = reserving_ok;
        scan_unbind = 1'b1;
        scan_may_unbind = poison_armed && poison_elapsed;
      end else begin
        // Wait a few cycles for an unbind in flight or for a command credit, then go without
        scan_valid = !(pass_marking && (unbind_pending || unbind_updating)) && (scan_may_release || attempts[2]);
        scan_may_unbind = pass_marking && reserving_ok;
      end
    end
  end

  assign scan_queue = {word_row, current};
  assign scan_resend = resend_pass;
  assign scan_mark = pass_marking;

  // One visit at a time holds a dequeue-command credit, so visits never starve grants
  assign scan_may_release = dequeue_credit && !scan_unbind && (pipe_valid[2:0] & pipe_release[2:0]) == 3'd0;
  assign issue = scan_valid && scan_admit;

  // Pass over a queue whose bank stays busy; the streams are serving it anyway
  assign skip = phase == PHASE_ISSUE && !poison_mode && has_current && !issue && attempts == 3'd7;

  // Read the next row while the last visit of this one goes out
  assign prefetch = phase == PHASE_ISSUE && !poison_mode && !poison_ready && !more_after && row != top_row;
  assign read_now = prefetch && !blocked;
  assign row_done = phase == PHASE_ISSUE && !poison_mode && (!has_current || ((issue || skip) && !more_after));

  // A clear that reaches the scanner in the cycle that it reads a waiting clear's row, or
  // while it works on that clear, restarts the work with the later queue. The earlier
  // queue's unbind, once sent to its bank, still completes.
  logic poison_restart;

  assign poison_restart = poison_clear_valid
                       && ((phase == PHASE_READ && poison_pending)
                           || (poison_mode && (phase == PHASE_CAPTURE || phase == PHASE_ISSUE || phase == PHASE_RESULT)));

  // Scanner sequence: passes run back to back, and a pass marks idle queues only when HOLDOFF
  // cycles have passed since every status request sent before the last marking pass ended has
  // left at the port. The hold-off of the fabric's answers runs from a request's departure, and
  // the fabric can hold back request-link credits for any time.
  logic        idle_fence_start;
  logic [8:0]  fence_time;

  assign idle_fence_start = phase == PHASE_ISSUE && !poison_mode && row_done && row == top_row && pass_marking;

  // Count the cycles that the fence holds the hold-off back, up to 256
  always_ff @(posedge clk) begin
    if (!rst_n || idle_fence_start) begin
      fence_time <= '0;
    end else if (!fence_done[0] && !fence_time[8]) begin
      fence_time <= fence_time + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pass_marking <= 1'b0;
      idle_time <= '0;
      row <= '0;
      slot <= '0;
      poison_mode <= 1'b0;
      resend_request <= 1'b0;
      resend_pass <= 1'b0;
      attempts <= '0;
    end else begin
      // After a fab_clk reset, the next whole pass resends every bound queue's demand
      if (fab_reset_event) begin
        resend_request <= 1'b1;
      end
      if (phase != PHASE_ISSUE || issue || skip || row_done) begin
        attempts <= '0;
      end else if (attempts != 3'd7) begin
        attempts <= attempts + 3'd1;
      end
      if (idle_time != 21'h1FFFFF && fence_done[0]) begin
        idle_time <= idle_time + 21'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          // Wait for a marking pass when it is near, else run a pass that only releases and resends.
          // Once the fence has held the hold-off back for 256 cycles, the request link is held,
          // so such passes go on until the fence ends. A shorter wait is a link that is only
          // busy, and passes then keep the spacing that the hold-off gives them.
          if (!init_active) begin
            if (cfg_scan_enable && idle_time >= {1'b0, cfg_holdoff}) begin
              phase <= PHASE_READ;
              pass_marking <= 1'b1;
              resend_pass <= resend_request;
              resend_request <= fab_reset_event;
            end else if (!cfg_scan_enable || (!fence_done[0] && fence_time[8]) || {1'b0, cfg_holdoff} > idle_time + 21'd1024) begin
              phase <= PHASE_READ;
              pass_marking <= 1'b0;
              resend_pass <= resend_request;
              resend_request <= fab_reset_event;
            end
          end
        end
        PHASE_READ: begin
          if (!blocked) begin
            phase <= PHASE_CAPTURE;
            word_row <= read_row;
            poison_mode <= poison_ready;
          end
        end
        PHASE_CAPTURE: begin
          phase <= PHASE_ISSUE;
          slot <= 2'd0;
        end
        PHASE_ISSUE: begin
          if (poison_mode) begin
            if (!has_current) begin
              phase <= PHASE_READ;
              poison_mode <= 1'b0;
            end else if (issue) begin
              phase <= PHASE_RESULT;
            end
          end else if (row_done) begin
            row <= row + 8'd1;
            if (row == top_row) begin
              row <= '0;
              phase <= PHASE_IDLE;
              resend_pass <= 1'b0;
              if (pass_marking) begin
                idle_time <= '0;
              end
            end else if (read_now) begin
              phase <= PHASE_CAPTURE;
              word_row <= row + 8'd1;
            end else begin
              phase <= PHASE_READ;
            end
          end else if (issue || skip) begin
            slot <= current + 2'd1;
          end
        end
        default: begin
          if (pipe_valid[3] && pipe_unbind[3]) begin
            phase <= PHASE_READ;
            poison_mode <= 1'b0;
          end
        end
      endcase
      // A clear that arrives while the scanner works on the previous one, up to that
      // one's unbind, replaces it, so the scanner reads the row again for the later queue
      if (poison_restart) begin
        phase <= PHASE_READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CAPTURE) begin
      word_raw <= read_data;
    end else begin
      word_raw <= word;
    end
  end

  // Poison clear command waits for the scanner
  logic poison_done;

  assign poison_done = poison_mode
                    && ((phase == PHASE_ISSUE && !has_current) || (phase == PHASE_RESULT && pipe_valid[3] && pipe_unbind[3] && !result_abort));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_pending <= 1'b0;
    end else if (poison_clear_valid) begin
      poison_pending <= 1'b1;
    end else if (poison_done) begin
      poison_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (poison_clear_valid) begin
      poison_queue <= poison_clear_queue;
    end
  end

  // Hold the unbind of a clear for HOLDOFF cycles after its first operation found the queue
  // poisoned and every status request sent before then has left at the port. A poisoned queue
  // sends no request and keeps its binding until this unbind, so the binding lasts a hold-off
  // past its bind and its last request's departure, as with an idle unbind, and a pair's epoch
  // still cannot come round while a grant of an earlier binding can arrive. The first
  // operation aborts on a poisoned word, after poisoning an uncorrectable one.
  logic poison_fence_start;

  assign poison_fence_start = !poison_clear_valid && pipe_valid[3] && pipe_unbind[3] && result_abort && pipe_queue[3] == poison_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_armed <= 1'b0;
    end else if (poison_clear_valid) begin
      poison_armed <= 1'b0;
    end else if (poison_fence_start) begin
      poison_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!poison_armed) begin
      poison_wait <= '0;
    end else if (poison_wait != 21'h1FFFFF && fence_done[1]) begin
      poison_wait <= poison_wait + 21'd1;
    end
  end

  assign fence_start = {poison_fence_start, idle_fence_start};

  assign poison_elapsed = poison_wait >= {1'b0, cfg_holdoff};
  assign poison_ready = poison_pending && (!poison_armed || poison_elapsed);

  // Operation beside the bank stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_unbind <= {pipe_unbind[2:0], scan_unbind};
    pipe_reserving <= {pipe_reserving[2:0], scan_unbind || scan_may_unbind};
    pipe_release <= {pipe_release[2:0], scan_may_release};
    pipe_pair <= {pipe_pair[2:0], entry[14:2]};
    pipe_queue <= {pipe_queue[2:0], scan_queue};
  end

  assign dequeue_take = issue && scan_may_release;
  assign return_take = issue && (scan_unbind || scan_may_unbind);
  assign dequeue_cancel = pipe_valid[3] && pipe_release[3] && !result_deq;
  assign return_cancel = pipe_valid[3] && pipe_reserving[3] && !result_return;

  assign result_pair = pipe_pair[3];
  assign dequeue_valid = pipe_valid[3] && !pipe_unbind[3] && result_deq;
  assign dequeue_data = {result_packets, result_corrected, result_empty, result_epoch, pipe_pair[3][2:0], result_release, result_queue};
  assign return_valid = pipe_valid[3] && result_return;
  assign return_data = {1'b1, result_epoch, pipe_pair[3], result_return_credits};

  // The clear is visible from the cycle after the unbind's update
  // Its queue comes from the scanner's own pipe and its flag and epoch straight from the bank
  // registers, because the clear feeds the map buffers' lookups in the same cycle.
  assign clear_valid = pipe_valid[3] && result_unbind;
  assign clear_pair = pipe_pair[3];
  assign clear_queue = pipe_queue[3];
  assign clear_epoch = result_unbind_epoch;
  assign event_unbind = clear_valid;

  // Release token: the queue is freed after every grant resolved before the clear has updated.
  // A grant that resolved in an earlier cycle and still waits at admission holds the token. The
  // token enters the cycle after that grant is admitted and frees the queue at the grant's update.
  logic [2:0]      token_valid;
  logic [2:0][9:0] token_queue;
  logic [9:0]      token_held_queue;
  logic            token_enter;

  assign token_enter = (clear_valid || token_held) && !grant_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_held <= 1'b0;
    end else begin
      token_valid <= {token_valid[1:0], token_enter};
      token_held <= (clear_valid || token_held) && grant_waiting;
    end
  end

  always_ff @(posedge clk) begin
    token_queue <= {token_queue[1:0], token_held ? token_held_queue : clear_queue};
    if (clear_valid) begin
      token_held_queue <= clear_queue;
    end
  end

  assign free_valid = token_valid[2];
  assign free_queue = token_queue[2];

`ifndef SYNTHESIS
  // Check only after a reset has acted, because the state before it is arbitrary
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    reset_seen = 1'b1;
  end

  property result_in_step;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pipe_valid[3] |-> result_valid;
  endproperty
  assert property (result_in_step);

  property held_token_alone;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) token_held |-> !clear_valid;
  endproperty
  assert property (held_token_alone);

  property one_reserving_unbind;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) return_take |-> !unbind_pending;
  endproperty
  assert property (one_reserving_unbind);

  property buffer_quiet_in_init;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) init_active |-> buffer_empty;
  endproperty
  assert property (buffer_quiet_in_init);
`endif

endmodule
