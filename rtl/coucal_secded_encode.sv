// Directory SEC-DED encoder
module coucal_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Number the Hamming positions that are not powers of two, six bits each
  function automatic logic [341:0] positions();
    int index;
    positions = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index * 6 +: 6] = 6'(position);
        index++;
      end
    end
  endfunction

  localparam logic [341:0] POSITION = positions();

  logic [5:0] check;

  // Compute Hamming check bits
  always_comb begin
    check = '0;
    for (int i = 0; i < 57; i++) begin
      check = check ^ ({6{data[i]}} & POSITION[i * 6 +: 6]);
    end
  end

  // Append overall parity
  assign word = {^{data, check}, check, data};

endmodule
