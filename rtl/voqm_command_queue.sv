// Command output queue

module voqm_command_queue #(
  parameter int WIDTH = 80,
  parameter int PUSHES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [PUSHES-1:0]            push_valid,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,

  input  logic [1:0]                   take_count,
  input  logic [1:0]                   cancel_count,
  output logic [3:0]                   credits,

  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data,
  input  logic                         out_ready
);

  localparam int STORE = 7;

  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [2:0]             stored;
  logic [WIDTH-1:0]       storage [STORE];

  // Line up the pushes of this cycle
  logic [1:0]             arriving;
  logic [1:0][WIDTH-1:0]  arriving_data;

  always_comb begin
    arriving = '0;
    arriving_data[0] = push_data[0];
    arriving_data[1] = push_data[PUSHES-1];
    if (push_valid[0]) begin
      arriving[0] = 1'b1;
      arriving[1] = PUSHES > 1 && push_valid[PUSHES-1];
    end else if (PUSHES > 1 && push_valid[PUSHES-1]) begin
      arriving[0] = 1'b1;
      arriving_data[0] = push_data[PUSHES-1];
    end
  end

  // Fill the port register from storage first, else straight from a push
  // Every push is also written to storage, and one that goes straight to the port is skipped by
  // the read pointer, so the ready input steers no storage write.
  logic       pop;
  logic       out_free;
  logic       from_storage;
  logic       from_push;
  logic       taken;
  logic [1:0] to_storage;

  assign pop = out_valid && out_ready;
  assign out_free = !out_valid || pop;
  assign from_storage = out_free && stored != 3'd0;
  assign from_push = out_free && stored == 3'd0 && arriving[0];
  assign taken = from_storage || from_push;
  assign to_storage = 2'(arriving[0]) + 2'(arriving[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_storage || from_push;
    end
  end

  // Read the oldest stored command
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = storage[0];
    for (int i = 1; i < STORE; i++) begin
      if (int'(read_pointer) == i) begin
        oldest = storage[i];
      end
    end
  end

  // Choose the next command without the ready input, which only enables the load
  logic [WIDTH-1:0] next_data;

  assign next_data = (stored != 3'd0) ? oldest : arriving_data[0];

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= next_data;
    end
  end

  // Count without the ready input, which only picks between the two sums
  logic [2:0] stored_after_push;
  logic [3:0] credits_after_take;

  assign stored_after_push = stored + 3'(to_storage);
  assign credits_after_take = credits - 4'(take_count) + 4'(cancel_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      credits <= 4'd8;
    end else begin
      if (taken) begin
        read_pointer <= (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      write_pointer <= 3'((int'(write_pointer) + int'(to_storage)) % STORE);
      stored <= taken ? stored_after_push - 3'd1 : stored_after_push;
      credits <= pop ? credits_after_take + 4'd1 : credits_after_take;
    end
  end

  // Storage entries, each clocked only when written
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic write_first;
    logic write_second;
    logic gated_clk;

    assign write_first = arriving[0] && int'(write_pointer) == i;
    assign write_second = arriving[1] && (int'(write_pointer) + 1) % STORE == i;

    voqm_clock_gate u_gate (
      .clk(clk),
      .enable(write_first || write_second),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge gated_clk) begin
      word <= write_first ? arriving_data[0] : arriving_data[1];
    end

    assign storage[i] = word;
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

  // Credits cover every command from admission to the port
  property credits_cover_queue;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) {1'b0, credits} + {2'b0, stored} + {4'b0, out_valid} <= 5'd8;
  endproperty
  assert property (credits_cover_queue);

  property take_within_credits;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) {2'b0, take_count} <= credits;
  endproperty
  assert property (take_within_credits);
`endif

endmodule
