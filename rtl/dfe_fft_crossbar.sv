// FFT bank crossbar

module dfe_fft_crossbar #(
  parameter int NUM_BFU = 2
) (
  input  logic                            read_swap,
  input  logic                            read_last_stage,
  input  logic                            read_antenna,
  input  logic [1:0][1:0][63:0]           bank_words,
  output logic [NUM_BFU-1:0][31:0]        operand_a,
  output logic [NUM_BFU-1:0][31:0]        operand_b,
  input  logic                            write_swap,
  input  logic                            write_last_stage,
  input  logic [NUM_BFU-1:0][31:0]        sum_words,
  input  logic [NUM_BFU-1:0][31:0]        product_words,
  output logic [1:0][1:0][63:0]           write_words
);

  logic [1:0][63:0] low_word;
  logic [1:0][63:0] high_word;
  logic [1:0][63:0] new_low_word;
  logic [1:0][63:0] new_high_word;

  // Pick the low and high word of each antenna
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      low_word[half]  = bank_words[read_swap][half];
      high_word[half] = bank_words[!read_swap][half];
    end
  end

  // Pair samples across words, or within a word in the last stage
  always_comb begin
    for (int unit = 0; unit < NUM_BFU; unit++) begin
      automatic int  half = (NUM_BFU == 4) ? unit / 2 : int'(read_antenna);
      automatic int  odd  = unit % 2;
      automatic logic [63:0] own_word = (odd == 1) ? high_word[half] : low_word[half];
      if (read_last_stage) begin
        operand_a[unit] = own_word[31:0];
        operand_b[unit] = own_word[63:32];
      end else begin
        operand_a[unit] = low_word[half][32 * odd +: 32];
        operand_b[unit] = high_word[half][32 * odd +: 32];
      end
    end
  end

  // Gather the results of each antenna pair
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      automatic int even_unit = (NUM_BFU == 4) ? 2 * half : 0;
      automatic int odd_unit  = even_unit + 1;
      if (write_last_stage) begin
        new_low_word[half]  = {product_words[even_unit], sum_words[even_unit]};
        new_high_word[half] = {product_words[odd_unit], sum_words[odd_unit]};
      end else begin
        new_low_word[half]  = {sum_words[odd_unit], sum_words[even_unit]};
        new_high_word[half] = {product_words[odd_unit], product_words[even_unit]};
      end
    end
  end

  // Send each word back to its own bank
  // Each bank's word is selected outright, since writes at a variable index read back the vector and
  // leave a false loop through it.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      write_words[0][half] = write_swap ? new_high_word[half] : new_low_word[half];
      write_words[1][half] = write_swap ? new_low_word[half] : new_high_word[half];
    end
  end

endmodule
