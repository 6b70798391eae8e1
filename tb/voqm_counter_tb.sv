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

  // Held buses of the crossings
  // Zero-delay simulation loads a bus whole even when it changes next to the loading edge, so the
  // checks watch the handshake. The configuration and command buses may change on a fab_clk edge
  // only while request and acknowledge are low on both sides, and the snapshot registers on a
  // tm_clk edge only while fab_clk cannot read them (ready flag seen low, or a snapshot under way).
  logic [104:0] config_bus;
  logic [11:0]  command_bus;
  logic [31:0]  snapshot_words [16];
  bit           config_rest;
  bit           command_rest;
  bit           snapshot_readable;
  string        config_handshake;
  string        command_handshake;

  always @(posedge bench.fab_clk) begin
    config_bus = bench.dut.u_regs.copy_bus;
    command_bus = {bench.dut.u_regs.command_poison, bench.dut.u_regs.command_queue, bench.dut.u_regs.command_double};
    config_rest = !bench.dut.u_regs.copy_req && !bench.dut.u_regs.copy_ack_seen && !bench.dut.u_regs.copy_req_seen &&
                  !bench.dut.u_regs.copy_ack;
    command_rest = !bench.dut.u_regs.command_req && !bench.dut.u_regs.command_ack_seen && !bench.dut.u_regs.command_req_seen &&
                   !bench.dut.u_regs.command_ack;
    config_handshake = $sformatf("request %b, acknowledge seen %b, request seen in tm_clk %b, acknowledge %b", bench.dut.u_regs.copy_req,
                                 bench.dut.u_regs.copy_ack_seen, bench.dut.u_regs.copy_req_seen, bench.dut.u_regs.copy_ack);
    command_handshake = $sformatf("request %b, acknowledge seen %b, request seen in tm_clk %b, acknowledge %b",
                                  bench.dut.u_regs.command_req, bench.dut.u_regs.command_ack_seen, bench.dut.u_regs.command_req_seen,
                                  bench.dut.u_regs.command_ack);
  end

  always @(negedge bench.fab_clk) begin
    if (probe.tracking) begin
      if (bench.dut.u_regs.copy_bus !== config_bus) begin
        probe.bus_changes[0]++;
        if (!config_rest) begin
          probe.bus_changes_open[0]++;
          bench.model.fail($sformatf("configuration bus changed while tm_clk may load it (%s)", config_handshake));
        end
      end
      if ({bench.dut.u_regs.command_poison, bench.dut.u_regs.command_queue, bench.dut.u_regs.command_double} !== command_bus) begin
        probe.bus_changes[1]++;
        if (!command_rest) begin
          probe.bus_changes_open[1]++;
          bench.model.fail($sformatf("command bus changed while tm_clk may load it (%s)", command_handshake));
        end
      end
    end
  end

  always @(posedge bench.tm_clk) begin
    for (int i = 0; i < 16; i++) snapshot_words[i] = bench.dut.u_counters.snapshot[i];
    snapshot_readable = bench.dut.u_regs.tm_ready_seen && !bench.dut.u_counters.snapshot_busy;
  end

  always @(negedge bench.tm_clk) begin
    if (probe.tracking) begin
      bit changed;
      int first;
      changed = 0;
      first = -1;
      for (int i = 0; i < 16; i++)
        if (bench.dut.u_counters.snapshot[i] !== snapshot_words[i]) begin
          changed = 1;
          if (first < 0) first = i;
        end
      if (changed) begin
        probe.bus_changes[2]++;
        if (snapshot_readable) begin
          probe.bus_changes_open[2]++;
          bench.model.fail($sformatf("snapshot register 0x%03h changed from 0x%08h to 0x%08h while fab_clk could read it (ready flag seen, no snapshot under way)",
                                     12'h080 + 4 * first, snapshot_words[first], bench.dut.u_counters.snapshot[first]));
        end
      end
    end
  end

endmodule
