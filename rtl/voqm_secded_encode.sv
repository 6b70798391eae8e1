// SECDED encoder, 57 data bits

module voqm_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Data bit i sits at the i-th Hamming position that is not a power of two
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

  logic [5:0] check;

  // Build each check bit over the positions that carry its weight
  always_comb begin
    check = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        check = check ^ POSITIONS[6*i +: 6];
      end
    end
  end

  assign word = {^{data, check}, check, data};

endmodule
