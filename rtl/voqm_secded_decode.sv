// SECDED decoder, 57 data bits

module voqm_secded_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [341:0] hamming_positions();
    logic [341:0] table_bits;
    int count;
    table_bits = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_bits[6*count +: 6] = 6'(position);
        count++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [341:0] POSITIONS = hamming_positions();

  logic [5:0] syndrome;
  logic       parity_error;

  // Recompute the checks against the stored ones
  always_comb begin
    syndrome = word[62:57];
    for (int i = 0; i < 57; i++) begin
      if (word[i]) begin
        syndrome = syndrome ^ POSITIONS[6*i +: 6];
      end
    end
  end

  assign parity_error = ^word;

  // Flip the data bit named by the syndrome on a single error
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data[i] = word[i] ^ (parity_error && syndrome == POSITIONS[6*i +: 6]);
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
