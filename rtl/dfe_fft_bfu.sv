// FFT butterfly unit

module dfe_fft_bfu (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        valid,
  input  logic        scale,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [16:0] cosine,
  input  logic [16:0] sine,
  output logic [31:0] sum_word,
  output logic [31:0] product_word,
  output logic        saturated
);

  // Clip to 16 bits, flag on top
  function automatic logic [16:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return {1'b1, 16'h7fff};
    else if (value < -20'sd32768)
      return {1'b1, 16'h8000};
    else
      return {1'b0, value[15:0]};
  endfunction

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [16:0]        cosine_1;
  logic [16:0]        sine_1;
  logic               scale_1;
  logic               valid_1;

  logic signed [19:0] rounded_re_1;
  logic signed [19:0] rounded_im_1;
  logic [16:0]        x_re_1;
  logic [16:0]        x_im_1;
  logic signed [22:0] part_re [4];
  logic signed [22:0] part_im [4];
  logic [31:0]        x_2;
  logic               x_clip_2;
  logic               scale_2;
  logic               valid_2;

  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic [31:0]        x_3;
  logic               x_clip_3;
  logic               scale_3;
  logic               valid_3;

  logic signed [19:0] shifted_re_3;
  logic signed [19:0] shifted_im_3;
  logic [16:0]        y_re_3;
  logic [16:0]        y_im_3;

  // Add and subtract in 17 bits
  always_ff @(posedge core_clk) begin
    sum_re        <= $signed(operand_a[15:0])  + $signed(operand_b[15:0]);
    sum_im        <= $signed(operand_a[31:16]) + $signed(operand_b[31:16]);
    difference_re <= $signed(operand_a[15:0])  - $signed(operand_b[15:0]);
    difference_im <= $signed(operand_a[31:16]) - $signed(operand_b[31:16]);
    cosine_1      <= cosine;
    sine_1        <= sine;
    scale_1       <= scale;
  end

  // Scale the sum
  assign rounded_re_1 = (20'(sum_re) + (scale_1 ? 20'sd1 : 20'sd0)) >>> scale_1;
  assign rounded_im_1 = (20'(sum_im) + (scale_1 ? 20'sd1 : 20'sd0)) >>> scale_1;
  assign x_re_1       = sat16(rounded_re_1);
  assign x_im_1       = sat16(rounded_im_1);

  // Multiply by four-bit slices of the twiddle
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      part_re[slice] <= difference_re * $signed({1'b0, cosine_1[4 * slice +: 4]})
                      + difference_im * $signed({1'b0, sine_1[4 * slice +: 4]});
      part_im[slice] <= difference_im * $signed({1'b0, cosine_1[4 * slice +: 4]})
                      - difference_re * $signed({1'b0, sine_1[4 * slice +: 4]});
    end
    part_re[3] <= difference_re * $signed(cosine_1[16:12]) + difference_im * $signed(sine_1[16:12]);
    part_im[3] <= difference_im * $signed(cosine_1[16:12]) - difference_re * $signed(sine_1[16:12]);
    x_2      <= {x_im_1[15:0], x_re_1[15:0]};
    x_clip_2 <= x_re_1[16] | x_im_1[16];
    scale_2  <= scale_1;
  end

  // Join the slices, round and drop the fraction
  always_ff @(posedge core_clk) begin
    product_re <= 20'((35'(part_re[0]) + (35'(part_re[1]) <<< 4) + (35'(part_re[2]) <<< 8)
                      + (35'(part_re[3]) <<< 12) + (scale_2 ? 35'sd32768 : 35'sd16384)) >>> 15);
    product_im <= 20'((35'(part_im[0]) + (35'(part_im[1]) <<< 4) + (35'(part_im[2]) <<< 8)
                      + (35'(part_im[3]) <<< 12) + (scale_2 ? 35'sd32768 : 35'sd16384)) >>> 15);
    x_3        <= x_2;
    x_clip_3   <= x_clip_2;
    scale_3    <= scale_2;
  end

  // Shift and clip the product
  assign shifted_re_3 = product_re >>> scale_3;
  assign shifted_im_3 = product_im >>> scale_3;
  assign y_re_3       = sat16(shifted_re_3);
  assign y_im_3       = sat16(shifted_im_3);

  always_ff @(posedge core_clk) begin
    sum_word     <= x_3;
    product_word <= {y_im_3[15:0], y_re_3[15:0]};
  end

  // Flag clips of valid butterflies
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      saturated <= 1'b0;
    end else begin
      valid_1   <= valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      saturated <= valid_3 & (x_clip_3 | y_re_3[16] | y_im_3[16]);
    end
  end

endmodule
