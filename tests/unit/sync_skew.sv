// Synchronizer with random resolution

// A bit that changed at the latest change of the input, after the previous
// sampling edge and within window_ns (plusarg sync_window_ns) of this one, is
// taken as old or new at random, as a metastable first stage would resolve.
// Separate synchronizers of one source can then disagree by a cycle, while a
// Gray count still moves by one step at most.
module voqm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real window_ns = 0.6;
  realtime latest_change = 0.0;
  realtime last_edge = 0.0;

  initial begin
    void'($value$plusargs("sync_window_ns=%f", window_ns));
  end

  logic [WIDTH-1:0] current_d;
  logic [WIDTH-1:0] previous_d;
  realtime changed_at [WIDTH];
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  // Record when each bit last changed
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== current_d[i]) begin
        previous_d[i] = current_d[i];
        current_d[i] = d[i];
        changed_at[i] = $realtime;
        latest_change = $realtime;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      stable <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (changed_at[i] == latest_change && changed_at[i] > last_edge
            && $realtime - changed_at[i] < window_ns && $urandom_range(1) == 0) begin
          meta[i] <= previous_d[i];
        end else begin
          meta[i] <= d[i];
        end
      end
      stable <= meta;
    end
    last_edge <= $realtime;
  end

  assign q = stable;

endmodule
