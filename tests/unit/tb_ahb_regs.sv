// AHB, register and counter bench

`timescale 1ns/1ps

module tb_ahb_regs;

  int errors = 0;
  int seed = 1;

  logic tm_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #0.435 tm_clk = ~tm_clk;
  always #0.625 fab_clk = ~fab_clk;

  logic tm_port_rst_n = 1'b0;
  logic fab_port_rst_n = 1'b0;
  logic tm_rst_early_n;
  logic tm_rst_n;
  logic fab_rst_early_n;
  logic fab_rst_n;

  voqm_reset_sync u_tm_reset (
    .clk(tm_clk),
    .rst_n_in(tm_port_rst_n),
    .rst_early_n(tm_rst_early_n),
    .rst_n(tm_rst_n)
  );

  voqm_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n_in(fab_port_rst_n),
    .rst_early_n(fab_rst_early_n),
    .rst_n(fab_rst_n)
  );

  // AHB-Lite bus: hready is this slave's hreadyout, held low by another slave
  // while bus_hold is set
  logic        bus_hold = 1'b0;
  logic        hready;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  assign hready = hreadyout && !bus_hold;

  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [2:0]  bus_size;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        snapshot_start;
  logic        snapshot_busy;
  logic [3:0]  counter_index;
  logic [31:0] counter_data;

  logic [31:0] grant_lost = 32'h1234_5678;
  logic        tm_ready = 1'b0;
  logic        cfg_scan_enable;
  logic [3:0]  cfg_credit_unit;
  logic [19:0] cfg_holdoff;
  logic [19:0] cfg_threshold0;
  logic [19:0] cfg_threshold1;
  logic [19:0] cfg_threshold2;
  logic [19:0] cfg_threshold3;
  logic        cmd_ecc_inject_valid;
  logic [9:0]  cmd_ecc_inject_queue;
  logic        cmd_ecc_inject_double;
  logic        cmd_poison_clear_valid;
  logic [9:0]  cmd_poison_clear_queue;

  logic [3:0]  events [15];
  logic        bal_lost_valid = 1'b0;
  logic        init_done = 1'b0;
  logic [31:0] bal_lost = '0;

  voqm_ahb u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .fab_rst_early_n(fab_rst_early_n),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hready),
    .ahb_hreadyout(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hresp(hresp),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  voqm_regs u_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .grant_lost(grant_lost),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .counter_index(counter_index),
    .counter_data(counter_data),
    .tm_ready(tm_ready),
    .cfg_scan_enable(cfg_scan_enable),
    .cfg_credit_unit(cfg_credit_unit),
    .cfg_holdoff(cfg_holdoff),
    .cfg_threshold0(cfg_threshold0),
    .cfg_threshold1(cfg_threshold1),
    .cfg_threshold2(cfg_threshold2),
    .cfg_threshold3(cfg_threshold3),
    .cmd_ecc_inject_valid(cmd_ecc_inject_valid),
    .cmd_ecc_inject_queue(cmd_ecc_inject_queue),
    .cmd_ecc_inject_double(cmd_ecc_inject_double),
    .cmd_poison_clear_valid(cmd_poison_clear_valid),
    .cmd_poison_clear_queue(cmd_poison_clear_queue)
  );

  voqm_counters u_counters (
    .scan_en(1'b0),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_rst_n),
    .ev_desc_accepted(events[0]),
    .ev_enq_ok(events[1]),
    .ev_drop_no_queue(events[2]),
    .ev_drop_threshold(events[3]),
    .ev_drop_ecc(events[4]),
    .ev_grant_accepted(events[5]),
    .ev_grant_returned(events[6]),
    .ev_deq_cmd(events[7]),
    .ev_bind(events[8]),
    .ev_unbind(events[9]),
    .ev_credit_return(events[10]),
    .ev_status_req(events[11]),
    .ev_ecc_corrected(events[12]),
    .ev_ecc_uncorrectable(events[13]),
    .ev_stall(events[14]),
    .bal_lost_valid(bal_lost_valid),
    .bal_lost(bal_lost),
    .init_done(init_done),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .counter_index(counter_index),
    .counter_data(counter_data)
  );

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t %s", $realtime, what);
    end
  endtask

  // ------------------------------------------------------------- tm_clk side

  // The core model: ready 512 cycles after its reset, events while enabled.
  // The snapshot model is taken on the tm_clk edge that copies it.
  int tm_cycles = 0;
  longint snapshot_model [16];
  bit events_on = 1'b0;
  longint model [16];
  int ecc_pulses = 0;
  int poison_pulses = 0;
  logic [9:0] last_ecc_queue;
  logic last_ecc_double;
  logic [9:0] last_poison_queue;

  always @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      tm_cycles = 0;
      tm_ready <= 1'b0;
      init_done <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        model[i] = 0;
      end
    end else begin
      tm_cycles++;
      init_done <= tm_cycles == 511;
      if (tm_cycles == 512) begin
        tm_ready <= 1'b1;
      end

      // The snapshot keeps its words through the reset and is cleared as initialization ends
      if (init_done) begin
        for (int i = 0; i < 16; i++) begin
          snapshot_model[i] = 0;
        end
      end
      if (u_counters.snapshot_copy) begin
        for (int i = 0; i < 16; i++) begin
          snapshot_model[i] = model[i];
        end
      end
      for (int i = 0; i < 15; i++) begin
        model[i] = (model[i] + events[i]) % 64'h1_0000_0000;
      end
      if (bal_lost_valid) begin
        model[15] = bal_lost;
      end
    end
    if (cmd_ecc_inject_valid) begin
      ecc_pulses++;
      last_ecc_queue = cmd_ecc_inject_queue;
      last_ecc_double = cmd_ecc_inject_double;
    end
    if (cmd_poison_clear_valid) begin
      poison_pulses++;
      last_poison_queue = cmd_poison_clear_queue;
    end
    for (int i = 0; i < 15; i++) begin
      events[i] <= events_on ? 4'($urandom_range(15)) : 4'd0;
    end
  end

  // ----------------------------------------------------------- AHB master

  logic [31:0] read_data;
  logic read_resp;
  int transfer_waits;

  // One transfer: the address phase, then the data phase until hreadyout.
  // An ERROR must take two cycles, the first with hreadyout low.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] data);
    @(posedge fab_clk);
    #0.05;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      @(negedge fab_clk);
    end while (!hready);
    @(posedge fab_clk);
    #0.05;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    transfer_waits = 0;
    read_resp = 1'b0;
    forever begin
      @(negedge fab_clk);
      if (hresp && !hreadyout) begin
        read_resp = 1'b1;
      end else if (hresp && hreadyout) begin
        if (!read_resp) begin
          fail("ERROR response without its first cycle");
        end
        break;
      end else if (hreadyout) begin
        if (read_resp) begin
          fail("ERROR response ended without hresp");
        end
        break;
      end
      transfer_waits++;
      if (transfer_waits > 4000) begin
        fail($sformatf("transfer to 0x%03h hangs", addr));
        break;
      end
    end
    read_data = hrdata;
    @(posedge fab_clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    transfer(1'b1, addr, 3'd2, data);
    if (read_resp != expect_error) begin
      fail($sformatf("write 0x%03h: response %0d, expected %0d", addr, read_resp, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] expected,
                          input bit expect_error = 1'b0);
    transfer(1'b0, addr, 3'd2, 32'd0);
    if (read_resp != expect_error) begin
      fail($sformatf("read 0x%03h: response %0d, expected %0d", addr, read_resp, expect_error));
    end else if (!expect_error && read_data !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, read_data, expected));
    end
  endtask

  task automatic wait_copy();
    int guard;
    guard = 0;
    do begin
      transfer(1'b0, 12'h020, 3'd2, 32'd0);
      guard++;
    end while (read_data[2] && guard < 100);
    if (guard >= 100) begin
      fail("configuration copy never ends");
    end
    repeat (4) @(posedge tm_clk);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    do begin
      transfer(1'b0, 12'h020, 3'd2, 32'd0);
      guard++;
    end while (!read_data[0] && guard < 200);
  endtask

  task automatic check_config(input logic scan, input logic [3:0] unit, input logic [19:0] holdoff,
                              input logic [19:0] t0, input logic [19:0] t1, input logic [19:0] t2,
                              input logic [19:0] t3, input string where);
    if ({cfg_scan_enable, cfg_credit_unit, cfg_holdoff, cfg_threshold0, cfg_threshold1,
         cfg_threshold2, cfg_threshold3} !== {scan, unit, holdoff, t0, t1, t2, t3}) begin
      fail($sformatf("%s: tm_clk configuration %0b %0d 0x%05h 0x%05h 0x%05h 0x%05h 0x%05h", where,
                     cfg_scan_enable, cfg_credit_unit, cfg_holdoff, cfg_threshold0,
                     cfg_threshold1, cfg_threshold2, cfg_threshold3));
    end
  endtask

  task automatic check_snapshot(input string where);
    for (int i = 0; i < 16; i++) begin
      transfer(1'b0, 12'h080 + 12'(4 * i), 3'd2, 32'd0);
      if (read_resp || read_data !== 32'(snapshot_model[i])) begin
        fail($sformatf("%s: counter %0d reads 0x%08h (response %0d), snapshot 0x%08h", where, i,
                       read_data, read_resp, 32'(snapshot_model[i])));
      end
    end
    if (verbose) begin
      $display("%s: counter 0 snapshot %0d", where, snapshot_model[0]);
    end
  endtask

  bit verbose = 1'b0;

  // A write to HOLDOFF whose last data cycle carries the address phase of a
  // read of HOLDOFF, which must see the new value
  task automatic pipelined_pair();
    @(posedge fab_clk);
    #0.05;
    hsel = 1'b1;
    haddr = 12'h00C;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    do begin
      @(negedge fab_clk);
    end while (!hready);
    @(posedge fab_clk);
    #0.05;
    hwdata = 32'h0000_0777;
    haddr = 12'h00C;
    hwrite = 1'b0;
    do begin
      @(negedge fab_clk);
    end while (!hready);
    if (hresp) begin
      fail("pipelined write failed");
    end
    @(posedge fab_clk);
    #0.05;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hDEAD_BEEF;
    do begin
      @(negedge fab_clk);
    end while (!hready);
    if (hresp || hrdata !== 32'h0000_0777) begin
      fail($sformatf("pipelined read 0x%08h", hrdata));
    end
    @(posedge fab_clk);
    write_reg(12'h00C, 32'h400);
  endtask

  // An address phase held by another slave's wait states is taken only when
  // hready rises
  task automatic stalled_address();
    @(posedge fab_clk);
    #0.05;
    bus_hold = 1'b1;
    hsel = 1'b1;
    haddr = 12'h000;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    repeat (3) @(posedge fab_clk);
    if (hreadyout !== 1'b1) begin
      fail("hreadyout fell for an address phase that was not taken");
    end
    #0.05;
    bus_hold = 1'b0;
    @(posedge fab_clk);
    #0.05;
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(negedge fab_clk);
    end while (!hready);
    if (hresp || hrdata !== 32'h564F_514D) begin
      fail($sformatf("read after a stalled address phase 0x%08h", hrdata));
    end
    @(posedge fab_clk);
  endtask

  initial begin
    int ecc_before;
    int poison_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < 15; i++) begin
      events[i] = 4'd0;
    end

    $display("ahb_regs: power-up");
    #(20.0);
    if (hreadyout !== 1'b1) begin
      fail("hreadyout not high in reset");
    end
    tm_port_rst_n = 1'b1;
    fab_port_rst_n = 1'b1;
    @(posedge fab_clk);
    #(5.0);
    if ($isunknown({hreadyout, hresp, cmd_ecc_inject_valid, cmd_poison_clear_valid, snapshot_busy})) begin
      fail("unknown control output after reset");
    end

    $display("ahb_regs: reset values");
    read_reg(12'h000, 32'h564F_514D);
    read_reg(12'h004, 32'h1);
    read_reg(12'h008, 32'h6);
    read_reg(12'h00C, 32'h400);
    for (int i = 0; i < 4; i++) begin
      read_reg(12'h010 + 12'(4 * i), 32'hFFFFF);
    end
    read_reg(12'h024, 32'h1234_5678);
    check_config(1'b1, 4'd6, 20'h400, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, "reset");

    $display("ahb_regs: tm_clk registers before the core is ready");
    read_reg(12'h020, 32'h0);
    write_reg(12'h040, 32'h0001_0005, 1'b1);
    write_reg(12'h044, 32'h5, 1'b1);
    write_reg(12'h048, 32'h0, 1'b1);
    read_reg(12'h080, 32'h0, 1'b1);
    read_reg(12'h0BC, 32'h0, 1'b1);
    wait_ready();
    read_reg(12'h020, 32'h1);
    if (ecc_pulses != 0 || poison_pulses != 0) begin
      fail("command issued while the core was not ready");
    end

    $display("ahb_regs: pipelined transfers and a stalled bus");
    pipelined_pair();
    stalled_address();

    $display("ahb_regs: errors");
    transfer(1'b0, 12'h000, 3'd1, 32'd0);
    if (!read_resp) begin
      fail("halfword read not rejected");
    end
    transfer(1'b1, 12'h004, 3'd0, 32'h0);
    if (!read_resp) begin
      fail("byte write not rejected");
    end
    read_reg(12'h004, 32'h1);
    read_reg(12'h028, 32'h0, 1'b1);
    read_reg(12'h03C, 32'h0, 1'b1);
    read_reg(12'h04C, 32'h0, 1'b1);
    read_reg(12'h07C, 32'h0, 1'b1);
    read_reg(12'h0C0, 32'h0, 1'b1);
    read_reg(12'hFFC, 32'h0, 1'b1);
    write_reg(12'h002, 32'h0, 1'b1);
    write_reg(12'h081, 32'h0, 1'b1);

    $display("ahb_regs: configuration and its copy");
    write_reg(12'h004, 32'hFFFF_FFFE);
    write_reg(12'h008, 32'hFFFF_FFF8);
    write_reg(12'h00C, 32'hFFF1_2345);
    write_reg(12'h010, 32'h0000_0100);
    write_reg(12'h014, 32'h0000_0200);
    write_reg(12'h018, 32'h0000_0300);
    write_reg(12'h01C, 32'h000F_0400);
    read_reg(12'h004, 32'h0);
    read_reg(12'h008, 32'h8);
    read_reg(12'h00C, 32'h12345);
    read_reg(12'h01C, 32'hF0400);
    wait_copy();
    check_config(1'b0, 4'd8, 20'h12345, 20'h100, 20'h200, 20'h300, 20'hF0400, "copy");
    write_reg(12'h000, 32'h0);
    write_reg(12'h020, 32'h7);
    write_reg(12'h024, 32'h0);
    read_reg(12'h000, 32'h564F_514D);
    read_reg(12'h024, 32'h1234_5678);

    $display("ahb_regs: credit unit mapping");
    for (int unit = 0; unit < 16; unit++) begin
      write_reg(12'h008, 32'(unit));
      wait_copy();
      check_config(1'b0, (unit >= 6 && unit <= 10) ? 4'(unit) : 4'd6, 20'h12345, 20'h100,
                   20'h200, 20'h300, 20'hF0400, $sformatf("unit %0d", unit));
    end

    $display("ahb_regs: writes during a copy");
    write_reg(12'h00C, 32'h1);
    read_reg(12'h020, 32'h5);
    write_reg(12'h00C, 32'h2);
    write_reg(12'h010, 32'h3);
    wait_copy();
    check_config(1'b0, 4'd6, 20'h2, 20'h3, 20'h200, 20'h300, 20'hF0400,
                 "writes during a copy");

    $display("ahb_regs: commands");
    write_reg(12'h040, 32'hFFFF_FD55);
    write_reg(12'h044, 32'h0000_02AA);
    repeat (20) @(posedge tm_clk);
    if (ecc_pulses != 1 || last_ecc_queue != 10'h155 || last_ecc_double != 1'b1) begin
      fail($sformatf("ECC injection: %0d pulses, queue 0x%03h, double %0b", ecc_pulses,
                     last_ecc_queue, last_ecc_double));
    end
    if (poison_pulses != 1 || last_poison_queue != 10'h2AA) begin
      fail($sformatf("poison clear: %0d pulses, queue 0x%03h", poison_pulses, last_poison_queue));
    end
    if (transfer_waits < 2) begin
      fail("second command did not wait for the first");
    end
    read_reg(12'h040, 32'h0);
    write_reg(12'h040, 32'h0000_0003);
    repeat (20) @(posedge tm_clk);
    if (ecc_pulses != 2 || last_ecc_double != 1'b0) begin
      fail("single-bit injection not issued once");
    end

    $display("ahb_regs: counters and snapshots");
    events_on = 1'b1;
    repeat (300) @(posedge tm_clk);
    bal_lost = 32'hCAFE_0042;
    @(posedge tm_clk);
    #0.05;
    bal_lost_valid = 1'b1;
    @(posedge tm_clk);
    #0.05;
    bal_lost_valid = 1'b0;
    write_reg(12'h048, 32'h0);
    check_snapshot("first snapshot");
    if (snapshot_model[15] != 64'hCAFE_0042 || snapshot_model[0] == 0) begin
      fail("snapshot model not filled");
    end
    for (int round = 0; round < 5; round++) begin
      repeat ($urandom_range(200)) @(posedge tm_clk);
      write_reg(12'h048, 32'h0);
      read_reg(12'h020, 32'h3, 1'b0);
      check_snapshot($sformatf("snapshot %0d", round));
    end
    write_reg(12'h048, 32'h0);
    write_reg(12'h048, 32'h0);
    if (transfer_waits < 2) begin
      fail("second snapshot did not wait");
    end
    check_snapshot("back-to-back snapshots");

    $display("ahb_regs: tm_clk reset alone");
    write_reg(12'h048, 32'h0);
    #(1.0);
    tm_port_rst_n = 1'b0;
    repeat (10) @(posedge tm_clk);
    check_config(1'b1, 4'd6, 20'h400, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, "tm_clk reset");
    read_reg(12'h080, 32'h0, 1'b1);
    write_reg(12'h040, 32'h1, 1'b1);
    read_reg(12'h00C, 32'h2);
    #0.05;
    tm_port_rst_n = 1'b1;
    wait_ready();
    wait_copy();
    check_config(1'b0, 4'd6, 20'h2, 20'h3, 20'h200, 20'h300, 20'hF0400, "after tm_clk reset");
    write_reg(12'h048, 32'h0);
    check_snapshot("after tm_clk reset");

    // Reset tm_clk again while it initializes, once after its copy has landed and once while a
    // copy of a write is on its way, and check that the configuration reaches tm_clk each time
    $display("ahb_regs: tm_clk resets during initialization");
    tm_port_rst_n = 1'b0;
    repeat (10) @(posedge tm_clk);
    #0.05;
    tm_port_rst_n = 1'b1;
    repeat (200) @(posedge tm_clk);
    check_config(1'b0, 4'd6, 20'h2, 20'h3, 20'h200, 20'h300, 20'hF0400, "copy during initialization");
    tm_port_rst_n = 1'b0;
    repeat (10) @(posedge tm_clk);
    #0.05;
    tm_port_rst_n = 1'b1;
    repeat (100) @(posedge tm_clk);
    write_reg(12'h008, 32'h8);
    tm_port_rst_n = 1'b0;
    repeat (10) @(posedge tm_clk);
    #0.05;
    tm_port_rst_n = 1'b1;
    wait_ready();
    wait_copy();
    check_config(1'b0, 4'd8, 20'h2, 20'h3, 20'h200, 20'h300, 20'hF0400, "after tm_clk resets during initialization");
    write_reg(12'h008, 32'h6);
    wait_copy();

    $display("ahb_regs: fab_clk reset alone, with an access on the first cycle after it");
    fork
      begin
        write_reg(12'h040, 32'h7);
      end
      begin
        repeat (2) @(posedge fab_clk);
        #0.1;
        fab_port_rst_n = 1'b0;
      end
    join_any
    disable fork;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (4) @(posedge fab_clk);
    if (hreadyout !== 1'b1) begin
      fail("hreadyout not high in the fab_clk reset");
    end
    repeat (6) @(posedge fab_clk);
    #0.1;
    fab_port_rst_n = 1'b1;
    @(posedge fab_rst_n);
    read_reg(12'h00C, 32'h400);
    wait_copy();
    check_config(1'b1, 4'd6, 20'h400, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF,
                 "after fab_clk reset");
    read_reg(12'h020, 32'h1);
    write_reg(12'h048, 32'h0);
    check_snapshot("after fab_clk reset");
    ecc_before = ecc_pulses;
    write_reg(12'h040, 32'h9);
    repeat (20) @(posedge tm_clk);
    if (ecc_pulses != ecc_before + 1 || last_ecc_queue != 10'h9) begin
      fail("command after fab_clk reset not issued once");
    end

    $display("ahb_regs: command racing a tm_clk reset");
    ecc_before = ecc_pulses;
    poison_before = poison_pulses;
    write_reg(12'h044, 32'h11);
    tm_port_rst_n = 1'b0;
    repeat (12) @(posedge tm_clk);
    #0.05;
    tm_port_rst_n = 1'b1;
    wait_ready();
    wait_copy();
    if (poison_pulses > poison_before + 1 || ecc_pulses != ecc_before) begin
      fail("command repeated across a tm_clk reset");
    end
    write_reg(12'h044, 32'h12);
    repeat (20) @(posedge tm_clk);
    if (last_poison_queue != 10'h12) begin
      fail("command channel stuck after a tm_clk reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS ahb_regs");
    end else begin
      $display("UNIT FAIL ahb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("UNIT FAIL ahb_regs: watchdog");
    $finish;
  end

endmodule
