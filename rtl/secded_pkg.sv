// Extended Hamming (128,120) code of the TLB bank words
package secded_pkg;

  import tonlesap_pkg::DATA_BITS;
  import tonlesap_pkg::WORD_BITS;

  localparam int HAMMING_BITS = 7;

  // A stored word is {overall parity, Hamming check bits [6:0], data [119:0]}.
  // Data bit i sits at Hamming position position_of(i), skipping the powers of two.
  function automatic logic [HAMMING_BITS-1:0] position_of(input int index);
    if (index < 1) begin
      return HAMMING_BITS'(index + 3);
    end else if (index < 4) begin
      return HAMMING_BITS'(index + 4);
    end else if (index < 11) begin
      return HAMMING_BITS'(index + 5);
    end else if (index < 26) begin
      return HAMMING_BITS'(index + 6);
    end else if (index < 57) begin
      return HAMMING_BITS'(index + 7);
    end else begin
      return HAMMING_BITS'(index + 8);
    end
  endfunction

  function automatic logic [HAMMING_BITS-1:0] hamming_check(input logic [DATA_BITS-1:0] data);
    logic [HAMMING_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int k = 0; k < HAMMING_BITS; k++) begin
        if (position_of(i)[k]) begin
          check[k] = check[k] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [WORD_BITS-1:0] encode(input logic [DATA_BITS-1:0] data);
    logic [HAMMING_BITS-1:0] check;
    check = hamming_check(data);
    return {^{check, data}, check, data};
  endfunction

  // Syndrome bit 7 is the overall parity, bits 6:0 the Hamming position
  function automatic logic [HAMMING_BITS:0] syndrome(input logic [WORD_BITS-1:0] word);
    logic [HAMMING_BITS-1:0] position;
    position = hamming_check(word[DATA_BITS-1:0]) ^ word[WORD_BITS-2:DATA_BITS];
    return {^word, position};
  endfunction

  function automatic logic [DATA_BITS-1:0] correct(input logic [DATA_BITS-1:0] data,
                                                   input logic [HAMMING_BITS:0] word_syndrome);
    logic [DATA_BITS-1:0] fixed;
    fixed = data;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (word_syndrome[HAMMING_BITS] && word_syndrome[HAMMING_BITS-1:0] == position_of(i)) begin
        fixed[i] = !fixed[i];
      end
    end
    return fixed;
  endfunction

  // Odd overall parity is a single flip, even parity with a position is a double
  function automatic logic corrected(input logic [HAMMING_BITS:0] word_syndrome);
    return word_syndrome[HAMMING_BITS];
  endfunction

  function automatic logic uncorrectable(input logic [HAMMING_BITS:0] word_syndrome);
    return !word_syndrome[HAMMING_BITS] && word_syndrome[HAMMING_BITS-1:0] != '0;
  endfunction

endpackage
