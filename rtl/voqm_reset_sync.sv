// Reset synchronizer

module voqm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_early_n,
  output logic rst_n
);

  logic meta_n;
  logic early_n;
  logic late_n;

  // Shift the port reset through three plain flops
  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    early_n <= meta_n;
    late_n <= early_n;
  end

  assign rst_early_n = early_n;
  assign rst_n = late_n;

endmodule
