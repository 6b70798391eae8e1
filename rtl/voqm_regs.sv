// Registers and configuration crossing

module voqm_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        tm_clk,
  input  logic        tm_rst_n,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [2:0]  bus_size,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  input  logic [31:0] grant_lost,
  output logic        snapshot_start,
  input  logic        snapshot_busy,
  output logic [3:0]  counter_index,
  input  logic [31:0] counter_data,

  input  logic        tm_ready,
  output logic        cfg_scan_enable,
  output logic [3:0]  cfg_credit_unit,
  output logic [19:0] cfg_holdoff,
  output logic [19:0] cfg_threshold0,
  output logic [19:0] cfg_threshold1,
  output logic [19:0] cfg_threshold2,
  output logic [19:0] cfg_threshold3,
  output logic        cmd_ecc_inject_valid,
  output logic [9:0]  cmd_ecc_inject_queue,
  output logic        cmd_ecc_inject_double,
  output logic        cmd_poison_clear_valid,
  output logic [9:0]  cmd_poison_clear_queue
);

  localparam logic [31:0] ID_VALUE = 32'h564F_514D;
  localparam logic [3:0]  CREDIT_UNIT_RESET = 4'd6;
  localparam logic [19:0] HOLDOFF_RESET = 20'h00400;
  localparam logic [19:0] THRESHOLD_RESET = 20'hFFFFF;

  // ------------------------------------------------------------------ decode

  logic       tm_ready_seen;
  logic [9:0] word;
  logic       aligned;
  logic       is_id;
  logic       is_ctrl;
  logic       is_credit_unit;
  logic       is_holdoff;
  logic       is_threshold;
  logic       is_status;
  logic       is_grant_lost;
  logic       is_ecc_inject;
  logic       is_poison_clear;
  logic       is_snapshot;
  logic       is_counter;
  logic       is_command;
  logic       listed;
  logic       tm_register;
  logic       command_busy;
  logic       must_wait;
  logic       do_write;

  voqm_sync u_sync_tm_ready (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(tm_ready),
    .q(tm_ready_seen)
  );

  assign word = bus_addr[11:2];
  assign aligned = (bus_addr[1:0] == 2'b00);
  assign is_id = aligned && (word == 10'h000);
  assign is_ctrl = aligned && (word == 10'h001);
  assign is_credit_unit = aligned && (word == 10'h002);
  assign is_holdoff = aligned && (word == 10'h003);
  assign is_threshold = aligned && (word[9:2] == 8'h01);
  assign is_status = aligned && (word == 10'h008);
  assign is_grant_lost = aligned && (word == 10'h009);
  assign is_ecc_inject = aligned && (word == 10'h010);
  assign is_poison_clear = aligned && (word == 10'h011);
  assign is_snapshot = aligned && (word == 10'h012);
  assign is_counter = aligned && (word[9:4] == 6'h02);
  assign is_command = is_ecc_inject || is_poison_clear;

  assign listed = is_id || is_ctrl || is_credit_unit || is_holdoff || is_threshold || is_status
                  || is_grant_lost || is_command || is_snapshot || is_counter;
  assign tm_register = is_command || is_snapshot || is_counter;

  // Hold a command until its channel is free, and a counter read until the
  // snapshot is complete
  assign must_wait = (bus_write && is_command && command_busy)
                     || (bus_write && is_snapshot && snapshot_busy)
                     || (!bus_write && is_counter && snapshot_busy);

  assign bus_error = (bus_size != 3'd2) || !listed || (tm_register && !tm_ready_seen);
  assign bus_done = bus_valid && (bus_error || !must_wait);
  assign do_write = bus_done && !bus_error && bus_write;

  // ------------------------------------------------------- configuration

  logic        ctrl_scan;
  logic [3:0]  credit_unit;
  logic [19:0] holdoff;
  logic [19:0] threshold [4];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_scan <= 1'b1;
      credit_unit <= CREDIT_UNIT_RESET;
      holdoff <= HOLDOFF_RESET;
      for (int i = 0; i < 4; i++) begin
        threshold[i] <= THRESHOLD_RESET;
      end
    end else if (do_write) begin
      if (is_ctrl) begin
        ctrl_scan <= bus_wdata[0];
      end
      if (is_credit_unit) begin
        credit_unit <= bus_wdata[3:0];
      end
      if (is_holdoff) begin
        holdoff <= bus_wdata[19:0];
      end
      if (is_threshold) begin
        threshold[word[1:0]] <= bus_wdata[19:0];
      end
    end
  end

  // Copy the configuration to tm_clk on a held bus. A write during a copy
  // marks it dirty, so the copy repeats. A tm_clk reset returns the tm_clk copy
  // to reset values and clears its loaded flag, and the copy repeats until
  // fab_clk sees the flag set again, also when that reset ends a request.
  // A fab_clk reset keeps a request that tm_clk has not acknowledged, because
  // tm_clk may still be loading the bus, and the bus reloads only once that
  // acknowledge has come and gone. A tm_clk reset holds the acknowledge high,
  // which ends any request without a load and gives it a known value at power-up.
  logic         copy_dirty;
  logic         copy_req;
  logic         copy_ack_seen;
  logic         copy_ack;
  logic         copy_req_seen;
  logic         copy_loaded;
  logic         copy_loaded_seen;
  logic [104:0] copy_bus;

  voqm_sync u_sync_copy_loaded (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(copy_loaded),
    .q(copy_loaded_seen)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      copy_dirty <= 1'b1;
      copy_req <= copy_req && !copy_ack_seen;
    end else begin
      if (!copy_req && !copy_ack_seen && (copy_dirty || !copy_loaded_seen)) begin
        copy_req <= 1'b1;
      end else if (copy_req && copy_ack_seen) begin
        copy_req <= 1'b0;
      end
      if (do_write && (is_ctrl || is_credit_unit || is_holdoff || is_threshold)) begin
        copy_dirty <= 1'b1;
      end else if (!copy_req && !copy_ack_seen) begin
        copy_dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!copy_req && !copy_ack_seen && (copy_dirty || !copy_loaded_seen)) begin
      copy_bus <= {ctrl_scan, credit_unit, holdoff, threshold[0], threshold[1], threshold[2],
                   threshold[3]};
    end
  end

  voqm_sync u_sync_copy_req (
    .clk(tm_clk),
    .rst_n(1'b1),
    .d(copy_req),
    .q(copy_req_seen)
  );

  voqm_sync u_sync_copy_ack (
    .clk(fab_clk),
    .rst_n(1'b1),
    .d(copy_ack),
    .q(copy_ack_seen)
  );

  // Take the copy in tm_clk, mapping an unsupported credit unit to 6
  logic [3:0] copied_unit;

  assign copied_unit = copy_bus[103:100];

  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      copy_ack <= 1'b1;
      copy_loaded <= 1'b0;
      cfg_scan_enable <= 1'b1;
      cfg_credit_unit <= CREDIT_UNIT_RESET;
      cfg_holdoff <= HOLDOFF_RESET;
      cfg_threshold0 <= THRESHOLD_RESET;
      cfg_threshold1 <= THRESHOLD_RESET;
      cfg_threshold2 <= THRESHOLD_RESET;
      cfg_threshold3 <= THRESHOLD_RESET;
    end else if (copy_req_seen && !copy_ack) begin
      copy_ack <= 1'b1;
      copy_loaded <= 1'b1;
      cfg_scan_enable <= copy_bus[104];
      if (copied_unit >= 4'd6 && copied_unit <= 4'd10) begin
        cfg_credit_unit <= copied_unit;
      end else begin
        cfg_credit_unit <= CREDIT_UNIT_RESET;
      end
      cfg_holdoff <= copy_bus[99:80];
      cfg_threshold0 <= copy_bus[79:60];
      cfg_threshold1 <= copy_bus[59:40];
      cfg_threshold2 <= copy_bus[39:20];
      cfg_threshold3 <= copy_bus[19:0];
    end else if (!copy_req_seen && copy_ack) begin
      copy_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------- commands

  logic       command_req;
  logic       command_ack;
  logic       command_req_seen;
  logic       command_ack_seen;
  logic       command_poison;
  logic [9:0] command_queue;
  logic       command_double;

  assign command_busy = command_req || command_ack_seen;

  // The command crossing keeps the same rules across resets as the configuration copy
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      command_req <= command_req && !command_ack_seen;
    end else if (do_write && is_command) begin
      command_req <= 1'b1;
    end else if (command_req && command_ack_seen) begin
      command_req <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (do_write && is_command) begin
      command_poison <= is_poison_clear;
      command_queue <= bus_wdata[9:0];
      command_double <= bus_wdata[16];
    end
  end

  voqm_sync u_sync_command_req (
    .clk(tm_clk),
    .rst_n(1'b1),
    .d(command_req),
    .q(command_req_seen)
  );

  voqm_sync u_sync_command_ack (
    .clk(fab_clk),
    .rst_n(1'b1),
    .d(command_ack),
    .q(command_ack_seen)
  );

  // Issue the command once in tm_clk; one that arrives while the domain is
  // not ready is acknowledged without effect
  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      command_ack <= 1'b1;
      cmd_ecc_inject_valid <= 1'b0;
      cmd_poison_clear_valid <= 1'b0;
    end else begin
      cmd_ecc_inject_valid <= 1'b0;
      cmd_poison_clear_valid <= 1'b0;
      if (command_req_seen && !command_ack) begin
        command_ack <= 1'b1;
        cmd_ecc_inject_valid <= tm_ready && !command_poison;
        cmd_poison_clear_valid <= tm_ready && command_poison;
      end else if (!command_req_seen && command_ack) begin
        command_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      cmd_ecc_inject_queue <= '0;
      cmd_ecc_inject_double <= 1'b0;
      cmd_poison_clear_queue <= '0;
    end else if (command_req_seen && !command_ack) begin
      cmd_ecc_inject_queue <= command_queue;
      cmd_ecc_inject_double <= command_double;
      cmd_poison_clear_queue <= command_queue;
    end
  end

  // ------------------------------------------------------- snapshot, reads

  assign snapshot_start = do_write && is_snapshot;
  assign counter_index = word[3:0];

  always_comb begin
    bus_rdata = 32'd0;
    if (is_id) begin
      bus_rdata = ID_VALUE;
    end else if (is_ctrl) begin
      bus_rdata[0] = ctrl_scan;
    end else if (is_credit_unit) begin
      bus_rdata[3:0] = credit_unit;
    end else if (is_holdoff) begin
      bus_rdata[19:0] = holdoff;
    end else if (is_threshold) begin
      bus_rdata[19:0] = threshold[word[1:0]];
    end else if (is_status) begin
      bus_rdata[2:0] = {copy_dirty || copy_req || copy_ack_seen || !copy_loaded_seen, snapshot_busy, tm_ready_seen};
    end else if (is_grant_lost) begin
      bus_rdata = grant_lost;
    end else if (is_counter) begin
      bus_rdata = counter_data;
    end
  end

endmodule
