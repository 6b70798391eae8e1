// Map word write buffer

module voqm_map_buffer #(
  parameter int MACROS = 8,
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              put_valid,
  input  logic [1:0][2:0]         put_macro,
  input  logic [1:0][7:0]         put_row,
  input  logic [1:0][1:0]         put_slot,
  input  logic [1:0][15:0]        put_entry,

  input  logic [2:0]              query_macro,
  input  logic [7:0]              query_row,
  output logic [3:0]              query_mask,
  output logic [63:0]             query_word,
  input  logic [2:0]              load_macro,
  input  logic [7:0]              load_row,
  output logic [3:0]              load_mask,
  output logic [63:0]             load_word,

  input  logic [MACROS-1:0]       lookup_wants,
  output logic [MACROS-1:0]       blocked,

  output logic [MACROS-1:0]       op_enable,
  output logic [MACROS-1:0]       op_write,
  output logic [MACROS-1:0][7:0]  op_row,
  output logic [MACROS-1:0][63:0] op_word,
  input  logic [MACROS-1:0][63:0] read_data,

  output logic                    room_one,
  output logic                    room_two,
  output logic                    empty
);

  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;

  // A single-macro buffer always uses index 0
  function automatic logic [MACRO_BITS-1:0] macro_index(input logic [2:0] macro);
    return MACRO_BITS'({1'b0, macro} % 4'(MACROS));
  endfunction

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][2:0]  entry_macro;
  logic [DEPTH-1:0][7:0]  entry_row;
  logic [DEPTH-1:0][63:0] entry_word;
  logic [DEPTH-1:0][3:0]  entry_mask;
  logic [DEPTH-1:0]       entry_reading;
  logic [DEPTH-1:0]       entry_written;
  logic [DEPTH-1:0][2:0]  entry_age;

  logic [MACROS-1:0]                 merge_pending;
  logic [MACROS-1:0][ENTRY_BITS-1:0] merge_entry;

  // Count free entries against the puts that land at this edge
  logic [ENTRY_BITS:0] free_count;
  logic [1:0]          put_count;
  logic                pressure;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_count = free_count + (ENTRY_BITS+1)'(!entry_valid[e]);
    end
  end

  assign put_count = 2'(put_valid[0]) + 2'(put_valid[1]);
  assign room_one = free_count >= (ENTRY_BITS+1)'(put_count) + (ENTRY_BITS+1)'(1);
  assign room_two = free_count >= (ENTRY_BITS+1)'(put_count) + (ENTRY_BITS+1)'(2);
  assign pressure = free_count <= (ENTRY_BITS+1)'(1);
  assign empty = entry_valid == '0;

  // Overlay buffered entries and the puts of this cycle on a word
  // The puts are placed by shifts, because Yosys's SystemVerilog reader got the variable
  // part-select writes wrong.
  always_comb begin
    query_mask = '0;
    query_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && entry_macro[e] == query_macro && entry_row[e] == query_row) begin
        query_mask = query_mask | entry_mask[e];
        query_word = query_word | entry_word[e];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (put_valid[p] && put_macro[p] == query_macro && put_row[p] == query_row) begin
        query_mask = query_mask | (4'd1 << put_slot[p]);
        query_word = (query_word & ~(64'hFFFF << {put_slot[p], 4'd0})) | (64'(put_entry[p]) << {put_slot[p], 4'd0});
      end
    end
  end

  // The same overlay on a word that is being loaded
  always_comb begin
    load_mask = '0;
    load_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && entry_macro[e] == load_macro && entry_row[e] == load_row) begin
        load_mask = load_mask | entry_mask[e];
        load_word = load_word | entry_word[e];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (put_valid[p] && put_macro[p] == load_macro && put_row[p] == load_row) begin
        load_mask = load_mask | (4'd1 << put_slot[p]);
        load_word = (load_word & ~(64'hFFFF << {put_slot[p], 4'd0})) | (64'(put_entry[p]) << {put_slot[p], 4'd0});
      end
    end
  end

  // Choose one entry per macro that needs a merge read or a write
  logic [MACROS-1:0]                 candidate_found;
  logic [MACROS-1:0][ENTRY_BITS-1:0] candidate;
  logic [MACROS-1:0]                 candidate_aged;
  logic [DEPTH-1:0]                  entry_needs_op;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_needs_op[e] = entry_valid[e] && !entry_reading[e] && !entry_written[e];
    end
    for (int m = 0; m < MACROS; m++) begin
      candidate_found[m] = 1'b0;
      candidate[m] = '0;
      candidate_aged[m] = 1'b0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (entry_needs_op[e] && int'(entry_macro[e]) == m) begin
          candidate_found[m] = 1'b1;
          candidate[m] = ENTRY_BITS'(e);
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_needs_op[e] && int'(entry_macro[e]) == m && entry_age[e] == 3'd7) begin
          candidate_aged[m] = 1'b1;
        end
      end
    end
  end

  // A full buffer or a stale entry takes the macro ahead of a lookup
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      blocked[m] = candidate_found[m] && (pressure || candidate_aged[m]);
      op_enable[m] = candidate_found[m] && (blocked[m] || !lookup_wants[m]);
      op_write[m] = entry_mask[candidate[m]] == 4'hF;
      op_row[m] = entry_row[candidate[m]];
      op_word[m] = entry_word[candidate[m]];
    end
  end

  // Place the puts: merge into the row's entry, else take a free one
  logic [DEPTH-1:0] put_target [2];
  logic [DEPTH-1:0] put_new [2];

  always_comb begin
    logic [DEPTH-1:0] match [2];
    logic [DEPTH-1:0] taken;
    logic             same_row;
    taken = '0;
    same_row = put_valid[0] && put_valid[1] && put_macro[0] == put_macro[1] && put_row[0] == put_row[1];
    for (int p = 0; p < 2; p++) begin
      put_target[p] = '0;
      put_new[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        match[p][e] = put_valid[p] && entry_valid[e] && entry_macro[e] == put_macro[p] && entry_row[e] == put_row[p];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (match[p] != '0) begin
        put_target[p] = match[p];
      end else if (p == 1 && same_row) begin
        put_target[1] = put_target[0];
      end else if (put_valid[p]) begin
        for (int e = DEPTH - 1; e >= 0; e--) begin
          if (!entry_valid[e] && !taken[e]) begin
            put_new[p] = DEPTH'(1) << e;
          end
        end
        put_target[p] = put_new[p];
        taken = taken | put_new[p];
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_reading <= '0;
      entry_written <= '0;
      merge_pending <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        merge_pending[m] <= op_enable[m] && !op_write[m];
      end
      for (int e = 0; e < DEPTH; e++) begin
        logic touched;
        logic issued_write;
        logic issued_read;
        touched = put_target[0][e] || put_target[1][e];
        issued_write = 1'b0;
        issued_read = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
          if (op_enable[m] && int'(candidate[m]) == e && int'(entry_macro[e]) == m) begin
            issued_write = op_write[m];
            issued_read = !op_write[m];
          end
        end
        if (put_new[0][e] || put_new[1][e]) begin
          entry_valid[e] <= 1'b1;
          entry_reading[e] <= 1'b0;
          entry_written[e] <= 1'b0;
        end else if (entry_written[e] && !touched) begin
          // Keep a written word one more cycle for the lookup that read before it
          entry_valid[e] <= 1'b0;
          entry_written[e] <= 1'b0;
        end else begin
          if (issued_read) begin
            entry_reading[e] <= 1'b1;
          end else if (merge_pending[macro_index(entry_macro[e])] && merge_entry[macro_index(entry_macro[e])] == ENTRY_BITS'(e)) begin
            entry_reading[e] <= 1'b0;
          end
          entry_written[e] <= issued_write && !touched;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      merge_entry[m] <= candidate[m];
    end
    for (int e = 0; e < DEPTH; e++) begin
      logic [63:0] word;
      logic [3:0]  mask;
      logic        fresh;
      fresh = put_new[0][e] || put_new[1][e];
      word = fresh ? '0 : entry_word[e];
      mask = fresh ? '0 : entry_mask[e];
      if (!fresh && entry_reading[e] && merge_pending[macro_index(entry_macro[e])] && merge_entry[macro_index(entry_macro[e])] == ENTRY_BITS'(e)) begin
        for (int s = 0; s < 4; s++) begin
          if (!mask[s]) begin
            word[16*s +: 16] = read_data[macro_index(entry_macro[e])][16*s +: 16];
          end
        end
        mask = 4'hF;
      end
      // Write the put's slot by a constant index. Yosys's SystemVerilog reader got a variable
      // part-select write here wrong, and binds were lost from the buffer in its netlist.
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 4; s++) begin
          if (put_target[p][e] && put_slot[p] == 2'(s)) begin
            word[16*s +: 16] = put_entry[p];
            mask[s] = 1'b1;
          end
        end
      end
      entry_word[e] <= word;
      entry_mask[e] <= mask;
      if (fresh) begin
        entry_macro[e] <= put_macro[(put_new[1][e]) ? 1 : 0];
        entry_row[e] <= put_row[(put_new[1][e]) ? 1 : 0];
        entry_age[e] <= '0;
      end else if (entry_age[e] != 3'd7) begin
        entry_age[e] <= entry_age[e] + 3'd1;
      end
    end
  end

endmodule
