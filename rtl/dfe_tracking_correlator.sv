// TRS correlator

module dfe_tracking_correlator (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        enable,
  input  logic        group_valid,
  input  logic [63:0] group_sum,
  input  logic [4:0]  group_index,
  input  logic        group_second,
  input  logic        group_last,
  output logic        group_take,
  output logic        result_valid,
  output logic [21:0] freq_re,
  output logic [21:0] freq_im,
  output logic [21:0] time_re,
  output logic [21:0] time_im
);

  // A group word holds ant1 im, ant1 re, ant0 im and ant0 re, 16 bits each.
  function automatic logic [15:0] part(input logic [63:0] word, input logic [1:0] index);
    return word[16 * index +: 16];
  endfunction

  function automatic logic fits(input logic [18:0] high);
    return high == '0 || high == '1;
  endfunction

  logic        write;
  logic        load;
  logic        busy;
  logic [3:0]  step;
  logic        last_step;

  assign write = group_valid && !group_second;
  assign load = group_valid && group_second && (!busy || step == 4'd15);
  assign group_take = write || load;
  assign last_step = busy && step == 4'd15;

  // hold the first-symbol sums in a ring
  // The ring turns 18 times for every symbol, so group 0 is back at the head afterwards.
  logic [63:0] reference [18];
  logic [4:0]  reference_groups;
  logic [4:0]  turns;
  logic        filling;
  logic        first_group;
  logic        last_group;
  logic        turn;

  assign turn = write || last_step || (filling && turns != 5'd18);

  always_ff @(posedge core_clk) begin
    if (turn) begin
      reference[0] <= write ? group_sum : reference[17];
      for (int index = 1; index < 18; index++) begin
        reference[index] <= reference[index - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((write && group_index == 5'd0) || (last_step && first_group)) begin
      turns <= 5'd1;
    end else if (turn) begin
      turns <= turns + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      filling <= 1'b0;
      reference_groups <= '0;
    end else begin
      if ((write && group_last) || (last_step && last_group)) begin
        filling <= 1'b1;
      end else if (turns == 5'd18) begin
        filling <= 1'b0;
      end
      if (write) begin
        reference_groups <= group_index + 5'd1;
      end
    end
  end

  // take a second-symbol group
  logic [63:0] current;
  logic [63:0] previous;
  logic        use_reference;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (last_step) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      step <= '0;
      current <= group_sum;
      previous <= current;
      first_group <= group_index == 5'd0;
      last_group <= group_last;
      use_reference <= group_index < reference_groups;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  // issue the sixteen real products of a group
  // Step bits are antenna, product, pair and part. The accumulator target follows the
  // two low bits: frequency re, frequency im, time re, time im.
  logic        antenna;
  logic        second_product;
  logic        time_pair;
  logic        imaginary;
  logic [63:0] partner;

  assign {antenna, second_product, time_pair, imaginary} = step;
  assign partner = time_pair ? previous : reference[17];

  logic               issue_valid;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic               issue_subtract;
  logic               issue_enable;
  logic               issue_restart;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= busy;
    end
  end

  always_ff @(posedge core_clk) begin
    factor_a <= part(current, {antenna, second_product ^ imaginary});
    factor_b <= part(partner, {antenna, second_product});
    issue_subtract <= second_product && imaginary;
    issue_enable <= time_pair ? !first_group : use_reference;
    issue_restart <= first_group && !antenna && !second_product;
  end

  // multiply in two halves of factor b
  logic               partial_valid;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic               partial_subtract;
  logic               partial_enable;
  logic               partial_restart;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    partial_low <= factor_a * $signed({1'b0, factor_b[7:0]});
    partial_high <= factor_a * $signed(factor_b[15:8]);
    partial_subtract <= issue_subtract;
    partial_enable <= issue_enable;
    partial_restart <= issue_restart;
  end

  logic               product_valid;
  logic signed [31:0] product;
  logic               product_subtract;
  logic               product_enable;
  logic               product_restart;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product <= (32'(partial_high) <<< 8) + 32'(partial_low);
    product_subtract <= partial_subtract;
    product_enable <= partial_enable;
    product_restart <= partial_restart;
  end

  // accumulate into a ring of four sums
  // Every product or normalization step turns the ring by one, so the head is always
  // the sum that the next product belongs to.
  logic [39:0] sums [4];
  logic [39:0] head_base;
  logic [39:0] addend;
  logic        carry;
  logic [39:0] total;
  logic        normalizing;
  logic        halve;

  assign head_base = product_valid && product_restart ? '0 : sums[0];
  assign addend = product_valid && product_enable ? 40'(product) ^ {40{product_subtract}} : '0;
  assign carry = product_valid && product_enable && product_subtract;
  assign total = head_base + addend + 40'(carry);

  always_ff @(posedge core_clk) begin
    if (product_valid || normalizing) begin
      sums[0] <= sums[1];
      sums[1] <= sums[2];
      sums[2] <= sums[3];
      sums[3] <= halve ? {total[39], total[39:1]} : total;
    end
  end

  // wait for the last products
  logic draining;
  logic [1:0] phase;
  logic pair_halve;
  logic round_halved;
  logic pair_needs;

  assign pair_needs = !(fits(sums[0][39:21]) && fits(sums[1][39:21]));
  assign halve = normalizing && (phase[0] ? pair_halve : pair_needs);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      draining <= 1'b0;
      normalizing <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (last_step && last_group) begin
        draining <= 1'b1;
      end else if (draining && !issue_valid && !partial_valid && !product_valid) begin
        draining <= 1'b0;
        normalizing <= 1'b1;
      end
      if (normalizing && phase == 2'd3 && !round_halved) begin
        normalizing <= 1'b0;
        result_valid <= 1'b1;
      end
    end
  end

  // halve each pair until both parts fit in 22 bits
  // A round passes the frequency pair and then the time pair across the head, and the
  // pass ends after a round in which no pair was halved.
  always_ff @(posedge core_clk) begin
    if (!normalizing) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (!phase[0]) begin
        pair_halve <= pair_needs;
      end
      round_halved <= (phase != 2'd0 && round_halved) || halve;
    end
  end

  assign freq_re = sums[0][21:0];
  assign freq_im = sums[1][21:0];
  assign time_re = sums[2][21:0];
  assign time_im = sums[3][21:0];

endmodule
