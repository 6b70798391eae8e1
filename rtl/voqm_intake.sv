// Descriptor intake and enqueue stream

module voqm_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        ready,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic [19:0] cfg_threshold0,
  input  logic [19:0] cfg_threshold1,
  input  logic [19:0] cfg_threshold2,
  input  logic [19:0] cfg_threshold3,

  output logic        front_valid,
  output logic [12:0] front_pair,
  input  logic        front_take,
  input  logic        select_load,
  input  logic        select_valid,
  input  logic [15:1] select_entry,
  input  logic [15:1] select_stored,
  output logic        select_release,

  input  logic        offer_valid,
  input  logic [9:0]  offer_queue,
  input  logic        free_exists,
  input  logic        bind_room,
  output logic        bind_take,
  output logic [12:0] bind_pair,
  output logic [3:0]  bind_epoch,

  input  logic        command_credit,
  output logic        command_take,

  output logic        bank_valid,
  output logic [9:0]  bank_queue,
  output logic        bank_new_bind,
  output logic [3:0]  bank_epoch,
  output logic [13:0] bank_length,
  output logic [20:0] bank_limit,
  input  logic        bank_admit,
  output logic        resolve_valid,
  output logic [9:0]  resolve_queue,

  input  logic        result_valid,
  input  logic        result_drop,
  input  logic [1:0]  result_reason,
  input  logic        result_first,
  input  logic        result_corrected,
  output logic [12:0] result_pair,

  output logic        push_valid,
  output logic [79:0] push_data,

  output logic        event_accepted,
  output logic        event_enqueued,
  output logic        event_no_queue,
  output logic        event_threshold,
  output logic        event_ecc,
  output logic        event_bind
);

  // A pair is {destination, class}
  function automatic logic [12:0] pair_of(input logic [12:0] descriptor_low);
    return {descriptor_low[9:0], descriptor_low[12:10]};
  endfunction

  // Port register and skid entry
  logic        main_valid;
  logic [63:0] main_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        accept;
  logic        main_free;
  logic        skid_next;

  assign accept = desc_valid && desc_ready;
  assign main_free = !main_valid || front_take;

  always_comb begin
    if (main_free) begin
      skid_next = skid_valid && accept;
    end else begin
      skid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : desc_data;
    end
    if (accept && (skid_valid || !main_free)) begin
      skid_data <= desc_data;
    end
  end

  // Ready falls one edge before the domain's reset and rises after initialization
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready && rst_n && !skid_next;
    end
  end

  assign front_valid = main_valid;
  assign front_pair = pair_of(main_data[12:0]);

  // Payload beside the map read and select stages
  logic [63:0] read_data;
  logic [63:0] select_data;

  // Threshold less length, taken with the descriptor into the select stage
  logic [19:0] read_threshold;
  logic [20:0] select_limit;

  always_comb begin
    case (read_data[48:47])
      2'd0: read_threshold = cfg_threshold0;
      2'd1: read_threshold = cfg_threshold1;
      2'd2: read_threshold = cfg_threshold2;
      default: read_threshold = cfg_threshold3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (front_take) begin
      read_data <= main_data;
    end
    if (select_load) begin
      select_data <= read_data;
      select_limit <= {1'b0, read_threshold} - 21'(read_data[26:13]);
    end
  end

  // Resolve: hit, bind from the offered queue, or drop
  logic        hit;
  logic        binds;
  logic        no_queue;
  logic [13:0] length;
  logic        admitted;

  assign hit = select_entry[15];
  assign binds = !hit && offer_valid;
  assign no_queue = !hit && !offer_valid && !free_exists;
  assign length = select_data[26:13];

  assign bank_valid = select_valid && command_credit && (hit || (binds && bind_room));
  assign bank_queue = hit ? select_entry[14:5] : offer_queue;
  assign bank_new_bind = binds;
  assign bank_epoch = hit ? select_entry[4:1] : select_entry[4:1] + 4'd1;
  assign bank_length = length;
  assign bank_limit = select_limit;
  // The unbind check in the banks compares the resolving queue without this cycle's map puts.
  // A put in the same cycle binds a free queue or clears a queue whose unbind has already
  // updated, and neither can be the bound queue that another unbind is deciding on.
  assign resolve_valid = select_valid && select_stored[15];
  assign resolve_queue = select_stored[14:5];

  assign admitted = select_valid && command_credit && (no_queue || bank_admit);
  assign select_release = admitted;
  assign command_take = admitted;
  assign bind_take = admitted && binds;
  assign bind_pair = pair_of(select_data[12:0]);
  assign bind_epoch = bank_epoch;

  // Descriptor beside the bank stages, so the command forms at the port
  logic [3:0]        pipe_valid;
  logic [3:0]        pipe_bank;
  logic [3:0]        pipe_new_bind;
  logic [3:0][9:0]   pipe_queue;
  logic [3:0][63:0]  pipe_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], admitted};
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank <= {pipe_bank[2:0], !no_queue};
    pipe_new_bind <= {pipe_new_bind[2:0], binds};
    pipe_queue <= {pipe_queue[2:0], no_queue ? 10'd0 : bank_queue};
    pipe_data <= {pipe_data[2:0], select_data};
  end

  // Command: descriptor, queue, new binding, first packet, drop, reason, corrected
  logic       drop;
  logic [1:0] reason;
  logic       first;
  logic       corrected;

  always_comb begin
    if (pipe_bank[3]) begin
      drop = result_drop;
      reason = result_reason;
      first = result_first;
      corrected = result_corrected;
    end else begin
      drop = 1'b1;
      reason = 2'd1;
      first = 1'b0;
      corrected = 1'b0;
    end
  end

  assign push_valid = pipe_valid[3];
  assign push_data = {corrected, reason, drop, first, pipe_new_bind[3], pipe_queue[3], pipe_data[3]};
  assign result_pair = pair_of(pipe_data[3][12:0]);

  assign event_accepted = accept;
  assign event_enqueued = push_valid && !drop;
  assign event_no_queue = push_valid && drop && reason == 2'd1;
  assign event_threshold = push_valid && drop && reason == 2'd2;
  assign event_ecc = push_valid && drop && reason == 2'd3;
  assign event_bind = bind_take;

`ifndef SYNTHESIS
  // Check only after a reset has acted, because the state before it is arbitrary
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    reset_seen = 1'b1;
  end

  // Every admitted descriptor reaches its bank's result in step
  property result_in_step;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pipe_valid[3] && pipe_bank[3] |-> result_valid;
  endproperty
  assert property (result_in_step);

  property skid_never_overflows;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) accept |-> !skid_valid || main_free;
  endproperty
  assert property (skid_never_overflows);
`endif

endmodule
