// Scan shift bench for the voqm netlist

`timescale 1ns / 1ps

module voqm_scan_tb;

  localparam int TM_CHAINS = 14;
  localparam int TM_HALF_PS = 435;
  localparam int FAB_HALF_PS = 625;

  logic tm_clk = 0;
  logic fab_clk = 0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  int tm_cycles = 0;
  int fab_cycles = 0;
  bit tm_done = 0;
  bit fab_done = 0;

  // Functional inputs rest and both resets are released. The flops and the scan inputs start
  // unknown, so the first known bit at a scan output is the first pattern bit.
  voqm dut (
    .tm_clk(tm_clk),
    .tm_rst_n(1'b1),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data(64'd0),
    .enq_valid(),
    .enq_ready(1'b0),
    .enq_data(),
    .deq_valid(),
    .deq_ready(1'b0),
    .deq_data(),
    .fab_grant_valid(1'b0),
    .fab_grant_data(32'd0),
    .fab_grant_credit(),
    .fab_req_valid(),
    .fab_req_data(),
    .fab_req_credit(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Marker 11110, the chain number in four bits, then 0011 repeated
  function automatic bit pattern(int chain, int cycle);
    if (cycle < 5) return cycle != 4;
    if (cycle < 9) return chain[8 - cycle];
    return ((cycle - 9) % 4) >= 2;
  endfunction

  always #(TM_HALF_PS * 1ps) tm_clk = ~tm_clk;
  always #(FAB_HALF_PS * 1ps) fab_clk = ~fab_clk;

  // Sample each chain end and drive the next bit in the low phase of its clock
  initial begin
    wait (tm_cycles > 0);
    for (int cycle = 0; cycle < tm_cycles; cycle++) begin
      @(negedge tm_clk);
      $display("SHIFT tm %0d %b", cycle, scan_out[TM_CHAINS-1:0]);
      for (int chain = 0; chain < TM_CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
    end
    tm_done = 1;
  end

  initial begin
    wait (fab_cycles > 0);
    for (int cycle = 0; cycle < fab_cycles; cycle++) begin
      @(negedge fab_clk);
      $display("SHIFT fab %0d %b", cycle, scan_out[15:TM_CHAINS]);
      for (int chain = TM_CHAINS; chain < 16; chain++) scan_in[chain] = pattern(chain, cycle);
    end
    fab_done = 1;
  end

  initial begin
    if (!$value$plusargs("tm_cycles=%d", tm_cycles) || !$value$plusargs("fab_cycles=%d", fab_cycles)) begin
      $error("scan bench: +tm_cycles and +fab_cycles are required");
      $finish;
    end
    $display("scan bench: %0d tm_clk and %0d fab_clk shift cycles", tm_cycles, fab_cycles);
    wait (tm_done && fab_done);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
