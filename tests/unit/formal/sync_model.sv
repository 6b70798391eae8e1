// Synchronizer and clock gate models for the formal check

// A bit that changed in the step just before the sampling edge may be taken
// as its old value, as a metastable first stage may resolve.
module voqm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] previous_d;
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;
  (* anyseq *) logic [WIDTH-1:0] late;

  always @($global_clock) begin
    previous_d <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      stable <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != previous_d[i] && late[i]) begin
          meta[i] <= previous_d[i];
        end else begin
          meta[i] <= d[i];
        end
      end
      stable <= meta;
    end
  end

  assign q = stable;

endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
