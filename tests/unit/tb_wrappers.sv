// Wrapper and memory model bench

`timescale 1ns/1ps

module tb_wrappers;

  logic clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  // Reset synchronizer
  logic rst_port_n = 1'b0;
  logic rst_early_n;
  logic rst_n;

  voqm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_port_n),
    .rst_early_n(rst_early_n),
    .rst_n(rst_n)
  );

  // Synchronizer
  logic [3:0] sync_d = 4'h0;
  logic [3:0] sync_q;

  voqm_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_d),
    .q(sync_q)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int gated_edges = 0;

  voqm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Single-port SRAM
  logic sp_ce = 1'b0;
  logic sp_we = 1'b0;
  logic [7:0] sp_addr = 8'h0;
  logic [63:0] sp_wdata = 64'h0;
  logic [63:0] sp_rdata;

  voqm_sram_sp_256x64 u_sp (
    .clk(clk),
    .ce(sp_ce),
    .we(sp_we),
    .addr(sp_addr),
    .wdata(sp_wdata),
    .rdata(sp_rdata)
  );

  // Two-port register file
  logic rf_ren = 1'b0;
  logic [6:0] rf_raddr = 7'h0;
  logic [63:0] rf_rdata;
  logic rf_wen = 1'b0;
  logic [6:0] rf_waddr = 7'h0;
  logic [63:0] rf_wdata = 64'h0;

  voqm_sram_1r1w_128x64 u_rf (
    .clk(clk),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  logic [63:0] expected [0:255];

  initial begin
    $display("wrappers: reset synchronizer");
    repeat (4) tick();
    check(rst_early_n == 1'b0 && rst_n == 1'b0, "reset held low");
    rst_port_n = 1'b1;
    tick();
    check(rst_early_n == 1'b0 && rst_n == 1'b0, "release after one edge");
    tick();
    check(rst_early_n == 1'b1 && rst_n == 1'b0, "early release on second edge");
    tick();
    check(rst_early_n == 1'b1 && rst_n == 1'b1, "late release on third edge");
    rst_port_n = 1'b0;
    tick();
    tick();
    check(rst_early_n == 1'b0 && rst_n == 1'b1, "early stage enters reset one edge first");
    tick();
    check(rst_n == 1'b0, "late stage in reset");
    rst_port_n = 1'b1;
    repeat (3) tick();

    $display("wrappers: synchronizer");
    sync_d = 4'hA;
    tick();
    check(sync_q == 4'h0, "synchronizer first edge");
    tick();
    check(sync_q == 4'hA, "synchronizer second edge");

    $display("wrappers: clock gate");
    gated_edges = 0;
    repeat (4) tick();
    check(gated_edges == 0, "gate closed");
    gate_enable = 1'b1;
    repeat (4) tick();
    check(gated_edges == 4, "gate open");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    repeat (3) tick();
    check(gated_edges == 3, "test enable opens gate");
    gate_test = 1'b0;

    $display("wrappers: single-port SRAM");
    for (int i = 0; i < 256; i++) begin
      expected[i] = {$urandom, $urandom};
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = i[7:0];
      sp_wdata = expected[i];
      tick();
    end
    sp_wdata = 64'h0;
    for (int i = 0; i < 256; i++) begin
      sp_ce = 1'b1;
      sp_we = 1'b0;
      sp_addr = i[7:0];
      tick();
      check(sp_rdata == expected[i], $sformatf("sp read %0d", i));
    end
    sp_ce = 1'b0;
    sp_addr = 8'h3;
    tick();
    check(sp_rdata == expected[255], "sp output held with ce low");
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_addr = 8'h7;
    sp_wdata = 64'h0123_4567_89AB_CDEF;
    tick();
    sp_we = 1'b0;
    tick();
    check(sp_rdata == 64'h0123_4567_89AB_CDEF, "sp write replaces the word");
    sp_ce = 1'b0;

    $display("wrappers: two-port register file");
    for (int i = 0; i < 128; i++) begin
      expected[i] = {$urandom, $urandom};
      rf_wen = 1'b1;
      rf_waddr = i[6:0];
      rf_wdata = expected[i];
      tick();
    end
    rf_wen = 1'b0;
    for (int i = 0; i < 128; i++) begin
      rf_ren = 1'b1;
      rf_raddr = i[6:0];
      tick();
      check(rf_rdata == expected[i], $sformatf("rf read %0d", i));
    end
    rf_ren = 1'b1;
    rf_raddr = 7'd9;
    rf_wen = 1'b1;
    rf_waddr = 7'd9;
    rf_wdata = ~expected[9];
    tick();
    check(rf_rdata == expected[9], "rf same-cycle read returns the old word");
    rf_wen = 1'b0;
    tick();
    check(rf_rdata == ~expected[9], "rf write replaces the word");
    rf_ren = 1'b0;
    rf_raddr = 7'd1;
    tick();
    check(rf_rdata == ~expected[9], "rf output held with ren low");

    if (errors == 0) begin
      $display("UNIT PASS wrappers");
    end else begin
      $display("UNIT FAIL wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
