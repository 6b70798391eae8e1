// Grant stream

module voqm_grant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic        grant_valid,
  input  logic [31:0] grant_data,
  output logic        grant_pop,

  output logic        front_valid,
  output logic [12:0] front_pair,
  input  logic        front_take,
  input  logic        select_load,
  input  logic        select_valid,
  input  logic [15:1] select_entry,
  output logic        select_release,

  input  logic        dequeue_credit,
  output logic        dequeue_take,
  output logic        dequeue_cancel,
  input  logic        return_credit,
  output logic        return_take,
  output logic        return_cancel,

  output logic        bank_valid,
  output logic [9:0]  bank_queue,
  output logic [13:0] bank_credits,
  output logic [3:0]  bank_epoch,
  input  logic        bank_admit,
  output logic        resolved_waiting,

  input  logic        result_valid,
  input  logic [9:0]  result_queue,
  input  logic        result_deq,
  input  logic [15:0] result_release,
  input  logic        result_empty,
  input  logic        result_corrected,
  input  logic [4:0]  result_packets,
  input  logic [3:0]  result_epoch,
  input  logic        result_return,
  output logic [12:0] result_pair,

  output logic        dequeue_valid,
  output logic [39:0] dequeue_data,
  output logic        resolve_return_valid,
  output logic [31:0] resolve_return_data,
  output logic        update_return_valid,
  output logic [31:0] update_return_data,

  output logic        event_accepted,
  output logic [1:0]  event_returned
);

  // Grant: type, epoch, pair, credits
  assign front_valid = grant_valid && ready;
  assign front_pair = grant_data[26:14];
  assign grant_pop = front_take;

  // Payload beside the map read and select stages
  logic [31:0] read_grant;
  logic [31:0] select_grant;

  always_ff @(posedge clk) begin
    if (front_take) begin
      read_grant <= grant_data;
    end
    if (select_load) begin
      select_grant <= read_grant;
    end
  end

  // Resolve: a credit grant of the pair's current binding goes to its bank
  logic       fresh_applies;
  logic       applies;
  logic       admitted;
  logic       held;
  logic       held_applies;
  logic [9:0] held_queue;

  assign fresh_applies = select_grant[31] && select_entry[15] && select_entry[4:1] == select_grant[30:27];

  // Keep the decision of the first cycle while the grant waits for admission. A clear of its
  // pair after that cycle must not turn it into a return at resolve, because the release
  // token waits behind it and its update returns it once the queue is unbound.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= select_valid && !admitted;
    end
  end

  always_ff @(posedge clk) begin
    if (!held) begin
      held_applies <= fresh_applies;
      held_queue <= select_entry[14:5];
    end
  end

  assign applies = held ? held_applies : fresh_applies;
  assign resolved_waiting = select_valid && held;

  assign bank_valid = select_valid && applies && dequeue_credit && return_credit;
  assign bank_queue = held ? held_queue : select_entry[14:5];
  assign bank_credits = select_grant[13:0];
  assign bank_epoch = select_grant[30:27];

  assign admitted = select_valid && return_credit && (applies ? bank_admit : 1'b1);
  assign select_release = admitted;
  assign dequeue_take = admitted && applies;
  assign return_take = admitted;

  // Return a stale, unbound or null grant at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_return_valid <= 1'b0;
    end else begin
      resolve_return_valid <= admitted && !applies;
    end
  end

  always_ff @(posedge clk) begin
    resolve_return_data <= {1'b1, select_grant[30:0]};
  end

  // Grant beside the bank stages
  logic [3:0]       pipe_valid;
  logic [3:0][31:0] pipe_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], admitted && applies};
    end
  end

  always_ff @(posedge clk) begin
    pipe_grant <= {pipe_grant[2:0], select_grant};
  end

  // Dequeue command: packets, corrected, empty, epoch, class, released credits, queue
  assign dequeue_valid = pipe_valid[3] && result_deq;
  assign dequeue_data = {result_packets, result_corrected, result_empty, result_epoch, pipe_grant[3][16:14], result_release, result_queue};
  assign update_return_valid = pipe_valid[3] && result_return;
  assign update_return_data = {1'b1, pipe_grant[3][30:0]};
  assign result_pair = pipe_grant[3][26:14];

  assign dequeue_cancel = pipe_valid[3] && !result_deq;
  assign return_cancel = pipe_valid[3] && !result_return;

  assign event_accepted = grant_pop;
  assign event_returned = 2'(resolve_return_valid) + 2'(update_return_valid);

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
`endif

endmodule
