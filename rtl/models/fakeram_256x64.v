// Single-port 256x64 SRAM model

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] mem [0:255];
  reg [63:0] rd_out;

  // Write replaces the word, read registers it, idle holds the output
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        mem[addr_in] <= {64{1'bx}};
      end
    end
  end

endmodule
