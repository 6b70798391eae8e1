// Pair map copy

module voqm_map_lookup (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             init_start,
  input  logic             init_clear,
  output logic             init_busy,

  input  logic             front_valid,
  input  logic [12:0]      front_pair,
  output logic             front_take,

  output logic             select_load,
  output logic             select_valid,
  output logic [15:1]      select_entry,
  output logic [15:1]      select_stored,
  input  logic             select_release,

  input  logic [1:0]       put_valid,
  input  logic [1:0][12:0] put_pair,
  input  logic [1:0][15:0] put_entry,
  output logic             room_one,
  output logic             room_two
);

  // Map entry: valid, queue, epoch, spare
  function automatic logic [15:0] advance_entry(input logic [14:0] entry);
    return {1'b0, entry[14:5], entry[4:1] + 4'd1, entry[0]};
  endfunction

  // Initialization walk: read a row, then write it back with every epoch advanced, or cleared
  // when the fabric's end was reset as well
  logic       init_active;
  logic [8:0] init_count;
  logic       init_write;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd511) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_write = init_count[0];
  assign init_row = init_count[8:1];
  assign init_busy = init_active;

  // Read stage: the lookup whose word is coming out of a macro
  logic        read_valid;
  logic        read_fresh;
  logic [12:0] read_pair;

  // Select stage: the word chosen for the resolve
  logic [12:0] select_pair;
  logic [15:1] select_raw;

  logic [7:0]       lookup_wants;
  logic [7:0]       blocked;
  logic [7:0]       buffer_enable;
  logic [7:0]       buffer_write;
  logic [7:0][7:0]  buffer_row;
  logic [7:0][63:0] buffer_word;
  logic [7:0][63:0] read_data;
  logic [3:0]       load_mask;
  logic [63:0]      load_word;
  logic             buffer_empty;

  logic        replay;
  logic [2:0]  read_macro;
  logic [7:0]  read_row;
  logic        read_issue;

  // Re-read a lookup whose word was lost to a resolve stall, ahead of a new one
  assign replay = read_valid && !read_fresh;
  assign read_macro = replay ? read_pair[2:0] : front_pair[2:0];
  assign read_row = replay ? read_pair[12:5] : front_pair[12:5];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lookup_wants[m] = !init_active && (replay || front_valid) && int'(read_macro) == m;
    end
  end

  assign read_issue = !init_active && (replay || front_valid) && !blocked[read_macro];
  assign select_load = read_valid && read_fresh && (!select_valid || select_release);
  assign front_take = read_issue && !replay && (!read_valid || select_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else if (front_take) begin
      read_valid <= 1'b1;
      read_fresh <= 1'b1;
    end else if (select_load) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else if (replay) begin
      read_fresh <= read_issue;
    end else begin
      read_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_take) begin
      read_pair <= front_pair;
    end
  end

  // Select the entry beside its macro; refresh a held entry from the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= 1'b1;
    end else if (select_release) begin
      select_valid <= 1'b0;
    end
  end

  // The held entry takes every buffered entry and put up to this edge, so it differs from
  // the current map only by the puts of the cycle in which it is read
  always_ff @(posedge clk) begin
    if (select_load) begin
      select_pair <= read_pair;
      if (load_mask[read_pair[4:3]]) begin
        select_raw <= load_word[16*read_pair[4:3]+1 +: 15];
      end else begin
        select_raw <= read_data[read_pair[2:0]][16*read_pair[4:3]+1 +: 15];
      end
    end else begin
      select_raw <= select_entry;
    end
  end

  // Apply this cycle's puts of the pair, the only change since the held entry was taken
  always_comb begin
    select_entry = select_raw;
    for (int p = 0; p < 2; p++) begin
      if (put_valid[p] && put_pair[p] == select_pair) begin
        select_entry = put_entry[p][15:1];
      end
    end
  end

  // The same entry without this cycle's puts, for checks that those puts cannot change
  assign select_stored = select_raw;

  // Write buffer
  logic [1:0][2:0] put_macro;
  logic [1:0][7:0] put_row;
  logic [1:0][1:0] put_slot;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      put_macro[p] = put_pair[p][2:0];
      put_row[p] = put_pair[p][12:5];
      put_slot[p] = put_pair[p][4:3];
    end
  end

  voqm_map_buffer #(
    .MACROS(8),
    .DEPTH(4)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .put_valid(put_valid),
    .put_macro(put_macro),
    .put_row(put_row),
    .put_slot(put_slot),
    .put_entry(put_entry),
    .query_macro(select_pair[2:0]),
    .query_row(select_pair[12:5]),
    .query_mask(),
    .query_word(),
    .load_macro(read_pair[2:0]),
    .load_row(read_pair[12:5]),
    .load_mask(load_mask),
    .load_word(load_word),
    .lookup_wants(lookup_wants),
    .blocked(blocked),
    .op_enable(buffer_enable),
    .op_write(buffer_write),
    .op_row(buffer_row),
    .op_word(buffer_word),
    .read_data(read_data),
    .room_one(room_one),
    .room_two(room_two),
    .empty(buffer_empty)
  );

  // Macros: initialization, then buffer, then lookup
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] word;

    always_comb begin
      if (init_active) begin
        enable = 1'b1;
        write = init_write;
        address = init_row;
        for (int s = 0; s < 4; s++) begin
          word[16*s +: 16] = init_clear ? 16'd0 : advance_entry(read_data[m][16*s +: 15]);
        end
      end else if (buffer_enable[m]) begin
        enable = 1'b1;
        write = buffer_write[m];
        address = buffer_row[m];
        word = buffer_word[m];
      end else begin
        enable = read_issue && int'(read_macro) == m;
        write = 1'b0;
        address = read_row;
        word = buffer_word[m];
      end
    end

    voqm_sram_sp_256x64 u_sram (
      .clk(clk),
      .ce(enable),
      .we(write),
      .addr(address),
      .wdata(word),
      .rdata(read_data[m])
    );
  end

`ifndef SYNTHESIS
  // Check only after a reset has acted, because the state before it is arbitrary
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    reset_seen = 1'b1;
  end

  // The buffer drains before initialization starts, and initialization sees no lookup
  property buffer_quiet_in_init;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) init_active |-> buffer_empty && !select_valid && !read_valid;
  endproperty
  assert property (buffer_quiet_in_init);
`endif

endmodule
