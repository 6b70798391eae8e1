// VOQM counter testbench

`timescale 1ns / 1ps

module voqm_counter_tb;
  import voqm_ref_model_pkg::*;

  localparam bit [31:0] TOP = 32'hFFFFFFFF;

  voqm_tb bench ();

  voqm_counter_probe probe;

  initial begin
    probe = new();
    bench.counter_probe = probe;
  end

  // Check one register against the value that its last edge should have left, take a deposit,
  // and work out the value that the next edge should leave. Returns 1 when the register is to
  // be written with start.
  bit [31:0] expected[16];
  bit [31:0] previous[16];
  bit [32:0] added[16];
  bit known[16];

  function automatic bit advance(int slot, logic [31:0] value, logic [32:0] increment, logic reset_n, output bit [31:0] start);
    bit [32:0] sum;
    bit write = 0;
    start = value;
    if (probe.tracking && known[slot] && value !== expected[slot])
      bench.model.fail($sformatf("counter %s: register 0x%08h after 0x%08h plus %0d, expected 0x%08h",
                                 (slot < 15) ? bench.counter_names[slot] : "GRANT_LOST", value, previous[slot], added[slot],
                                 expected[slot]));
    probe.value[slot] = value;

    // Deposit a start value, or all ones less one just before an increment above one
    if (probe.deposit[slot]) begin
      start = probe.start[slot];
      probe.deposit[slot] = 0;
      write = 1;
    end else if (probe.armed[slot] && reset_n === 1'b1 && increment > 1) begin
      start = TOP - 1;
      probe.armed[slot] = 0;
      write = 1;
    end

    // Value after the next edge
    known[slot] = !$isunknown({start, increment, reset_n});
    previous[slot] = start;
    added[slot] = increment;
    if (reset_n !== 1'b1) begin
      expected[slot] = '0;
    end else begin
      sum = 33'(start) + increment;
      expected[slot] = sum[32] ? TOP : sum[31:0];
      if (known[slot] && increment > 0) begin
        if (int'(increment) > probe.largest[slot]) probe.largest[slot] = int'(increment);
        if (start == TOP) probe.held[slot]++;
        else if (start == TOP - 1 && increment == 1) probe.by_one[slot]++;
        else if (sum > 33'(TOP)) probe.past_top[slot]++;
      end
    end
    return write;
  endfunction

  // Event counters on tm_clk
  always @(negedge bench.tm_clk) begin
    for (int i = 0; i < 15; i++) begin
      bit [31:0] start;
      if (advance(i, bench.dut.u_counters.count[i], 33'(bench.dut.u_counters.increment[i]), bench.dut.u_counters.tm_rst_n, start))
        bench.dut.u_counters.count[i] = start;
    end
  end

  // GRANT_LOST on fab_clk, with its two sources of discarded credits
  always @(negedge bench.fab_clk) begin
    bit [31:0] start;
    logic [32:0] from_fifo;
    logic [32:0] on_arrival;
    bit both;
    bit write;
    from_fifo = 33'(bench.dut.u_fabric_link.lost_from_fifo);
    on_arrival = 33'(bench.dut.u_fabric_link.lost_on_arrival);
    both = from_fifo != 0 && on_arrival != 0 && bench.dut.u_fabric_link.fab_rst_n === 1'b1;

    // Deposit before a cycle that adds both sources, when asked to
    if (probe.armed_sum && both) begin
      probe.armed_sum = 0;
      probe.start[15] = TOP - 1;
      probe.deposit[15] = 1;
    end
    write = advance(15, bench.dut.u_fabric_link.grant_lost, from_fifo + on_arrival, bench.dut.u_fabric_link.fab_rst_n, start);
    if (both) begin
      probe.sums++;
      if (start != TOP && 33'(start) + from_fifo + on_arrival > 33'(TOP)) probe.sums_past_top++;
    end
    if (write) bench.dut.u_fabric_link.grant_lost = start;
  end

endmodule
