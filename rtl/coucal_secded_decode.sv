// Directory SEC-DED decoder
module coucal_secded_decode (
  input  logic [56:0] data_in,
  input  logic [6:0]  syndrome,
  output logic [56:0] data_out,
  output logic        error_single,
  output logic        error_double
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

  logic parity;

  // Classify by overall parity, which is the parity of the whole syndrome
  assign parity = ^syndrome;
  assign error_single = parity;
  assign error_double = !parity && (syndrome[5:0] != 6'd0);

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data_out[i] = data_in[i] ^ (parity && (syndrome[5:0] == POSITION[i * 6 +: 6]));
    end
  end

endmodule
