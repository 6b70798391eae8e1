// Status and credit-return requests

module voqm_request (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [2:0]      status_valid,
  input  logic [2:0][9:0] status_queue,
  input  logic [2:0][31:0] status_data,
  output logic            status_room,
  input  logic            drop_valid,
  input  logic [9:0]      drop_queue,

  input  logic [2:0]      return_valid,
  input  logic [2:0][31:0] return_data,
  input  logic [1:0]      return_take,
  input  logic [1:0]      return_cancel,
  output logic            return_credit_one,
  output logic            return_credit_two,

  input  logic            req_ready,
  output logic            req_push,
  output logic [31:0]     req_data,
  input  logic [4:0]      link_written,
  input  logic [4:0]      link_departed,
  input  logic            link_running,

  input  logic [1:0]      fence_start,
  output logic [1:0]      fence_done,

  output logic            event_return,
  output logic            event_status
);

  // Credit returns, with room reserved at admission
  logic [31:0] return_slots [8];
  logic [2:0]  return_head;
  logic [2:0]  return_tail;
  logic [3:0]  return_count;
  logic [3:0]  return_credits;

  // Status requests; a newer one of the same queue replaces an older one
  logic [31:0] status_slots [8];
  logic [9:0]  status_owner [8];
  logic [7:0]  status_live;
  logic [2:0]  status_head;
  logic [2:0]  status_tail;
  logic [3:0]  status_count;

  logic        send_return;
  logic        send_status;
  logic        skip_status;

  assign send_return = req_ready && return_count != 4'd0;
  assign send_status = req_ready && return_count == 4'd0 && status_count != 4'd0 && status_live[status_head];
  assign skip_status = status_count != 4'd0 && !status_live[status_head];
  assign req_push = send_return || send_status;
  assign req_data = send_return ? return_slots[return_head] : status_slots[status_head];

  // Leave room for the pushes at this edge and three more at the next
  logic [2:0] status_arriving;

  assign status_arriving = 3'(status_valid[0]) + 3'(status_valid[1]) + 3'(status_valid[2]);
  assign status_room = 5'(status_count) + 5'(status_arriving) <= 5'd5;

  logic [2:0] return_position [3];
  logic [2:0] status_position [3];
  logic [1:0] return_pushes;
  logic [1:0] status_pushes;

  always_comb begin
    return_pushes = '0;
    status_pushes = '0;
    for (int p = 0; p < 3; p++) begin
      return_position[p] = return_tail + 3'(return_pushes);
      status_position[p] = status_tail + 3'(status_pushes);
      return_pushes = return_pushes + 2'(return_valid[p]);
      status_pushes = status_pushes + 2'(status_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_head <= '0;
      return_tail <= '0;
      return_count <= '0;
      return_credits <= 4'd8;
      status_head <= '0;
      status_tail <= '0;
      status_count <= '0;
      status_live <= '0;
    end else begin
      return_head <= return_head + 3'(send_return);
      return_tail <= return_tail + 3'(return_pushes);
      return_count <= return_count + 4'(return_pushes) - 4'(send_return);
      return_credits <= return_credits - 4'(return_take) + 4'(return_cancel) + 4'(send_return);
      status_head <= status_head + 3'(send_status || skip_status);
      status_tail <= status_tail + 3'(status_pushes);
      status_count <= status_count + 4'(status_pushes) - 4'(send_status || skip_status);
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 3; p++) begin
          if (status_valid[p] && status_owner[s] == status_queue[p]) begin
            status_live[s] <= 1'b0;
          end
        end
        // An unbind drops the statuses of its binding that are still waiting
        if (drop_valid && status_owner[s] == drop_queue) begin
          status_live[s] <= 1'b0;
        end
        if ((send_status || skip_status) && status_head == 3'(s)) begin
          status_live[s] <= 1'b0;
        end
      end
      for (int p = 0; p < 3; p++) begin
        if (status_valid[p]) begin
          status_live[status_position[p]] <= !(drop_valid && status_queue[p] == drop_queue);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (return_valid[p]) begin
        return_slots[return_position[p]] <= return_data[p];
      end
      if (status_valid[p]) begin
        status_slots[status_position[p]] <= status_data[p];
        status_owner[status_position[p]] <= status_queue[p];
      end
    end
  end

  // Request-link fences
  // A fence ends once every status that was on its way to the fabric when it started has left
  // at the port or been dropped. It waits eight cycles for the statuses of operations updating
  // at its start to reach the status queue, then for the statuses queued by then to leave the
  // queue in order, then for the link FIFO to be read up to the last of them. A flush of the
  // FIFO discards what it holds, so it ends the wait as well.
  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_SETTLE,
    FENCE_QUEUE,
    FENCE_LINK
  } fence_phase_t;

  fence_phase_t [1:0] fence_phase;
  logic [1:0][3:0]    fence_count;
  logic [1:0][4:0]    fence_target;
  logic               status_advance;
  logic [3:0]         status_count_next;
  logic [1:0][4:0]    fence_ahead;

  assign status_advance = send_status || skip_status;
  assign status_count_next = status_count + 4'(status_pushes) - 4'(status_advance);

  for (genvar f = 0; f < 2; f++) begin : g_fence
    assign fence_ahead[f] = fence_target[f] - link_departed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fence_phase[f] <= FENCE_IDLE;
      end else if (fence_start[f]) begin
        fence_phase[f] <= FENCE_SETTLE;
        fence_count[f] <= '0;
      end else begin
        case (fence_phase[f])
          FENCE_SETTLE: begin
            fence_count[f] <= fence_count[f] + 4'd1;
            if (fence_count[f] == 4'd7) begin
              fence_phase[f] <= FENCE_QUEUE;
              fence_count[f] <= status_count_next;
            end
          end
          FENCE_QUEUE: begin
            if (fence_count[f] == 4'd0) begin
              fence_phase[f] <= FENCE_LINK;
              fence_target[f] <= link_written;
            end else begin
              fence_count[f] <= fence_count[f] - 4'(status_advance);
            end
          end
          FENCE_LINK: begin
            // The target is at most 16 ahead of the read pointer until it is reached, so more means passed
            if (!link_running || fence_ahead[f] == 5'd0 || fence_ahead[f] > 5'd16) begin
              fence_phase[f] <= FENCE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign fence_done[f] = fence_phase[f] == FENCE_IDLE && !fence_start[f];
  end

  assign return_credit_one = return_credits >= 4'd1;
  assign return_credit_two = return_credits >= 4'd2;

  assign event_return = send_return;
  assign event_status = send_status;

`ifndef SYNTHESIS
  // Check only after a reset has acted, because the state before it is arbitrary
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    reset_seen = 1'b1;
  end

  // Reserved room never runs out, and statuses never overrun the queue
  property return_room_reserved;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) {1'b0, return_credits} + {1'b0, return_count} <= 5'd8 && {2'b0, return_take} <= return_credits;
  endproperty
  assert property (return_room_reserved);

  property status_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) {1'b0, status_count} + {2'b0, status_arriving} <= 5'd8;
  endproperty
  assert property (status_no_overflow);
`endif

endmodule
