// Tracking unit

module dfe_tracking
  import dfe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  // verilator lint_off UNUSEDSIGNAL
  input  settings_t   settings,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        desc_take,
  // verilator lint_off UNUSEDSIGNAL
  input  descriptor_t desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        loop_stop,
  input  logic        loop_restart,
  input  logic        transform_start,
  input  logic [1:0]  symbol_size,
  input  logic [3:0]  symbol_index,
  input  logic        trs_valid,
  input  logic [63:0] trs_data,
  input  logic        trs_first,
  input  logic        trs_last,
  input  logic        trs_second,
  input  logic [3:0]  trs_slot,
  output logic        trk_update,
  output logic [31:0] trk_freq_corr,
  output logic [1:0]  trk_step,
  output logic [3:0]  trk_slot,
  output logic [3:0]  trk_symbol,
  output logic        trk_restarted,
  output logic [31:0] freq_corr
);

  function automatic logic [17:0] signed_term(input logic [15:0] value, input logic negate);
    logic [17:0] extended;
    extended = {{2{value[15]}}, value};
    return negate ? -extended : extended;
  endfunction

  // round a sum by (sum + 4) >>> 3, from its bits 21 to 2, and saturate
  function automatic logic [15:0] group_value(input logic [19:0] sum_high);
    logic [19:0] rounded;
    rounded = {sum_high[19], sum_high[19:1]} + 20'(sum_high[0]);
    if (rounded[19:15] == 5'b00000 || rounded[19:15] == 5'b11111) begin
      return rounded[15:0];
    end
    return rounded[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  // turn of the window backoff across groups, bits 31 to 21 of (72 B) << (32 - log2 N)
  // Its bits 20 to 0 are 0, so only these bits of the timing error take the sum.
  function automatic logic [10:0] backoff_turn(input logic [7:0] backoff, input logic [1:0] size);
    logic [10:0] product;
    product = 11'({backoff, 6'b000000}) + 11'({backoff, 3'b000});
    case (size)
      2'd0:    return {product[8:0], 2'b00};
      2'd1:    return {product[9:0], 1'b0};
      default: return product;
    endcase
  endfunction

  // The unit is cleared while the committed enable is 0 and when the enable is set again
  // part-way, so that no L1 sums or update outlive a stop.
  logic enable;

  assign enable = settings.enable && !loop_stop;

  // register the stream
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        in_second;
  logic [3:0]  in_slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= trs_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= trs_data;
    in_first <= trs_first;
    in_last <= trs_last;
    in_second <= trs_second;
    in_slot <= trs_slot;
  end

  // place each element in its group
  // Elements past group 17 are ignored, because the sums hold 18 groups.
  logic       active;
  logic [4:0] group_count;
  logic [4:0] place_count;
  logic       symbol_second;
  logic [4:0] element_group;
  logic [4:0] element_place;
  logic       element_second;
  logic       in_symbol;
  logic       take;
  logic       group_end;
  logic       group_last;

  logic       symbol_stopped;

  assign in_symbol = in_valid && enable && !symbol_stopped && (in_first || active);
  assign element_group = in_first ? 5'd0 : group_count;
  assign element_place = in_first ? 5'd0 : place_count;
  assign element_second = in_first ? in_second : symbol_second;
  assign take = in_symbol && element_group != 5'd18;
  assign group_end = element_place == 5'd17 || in_last;
  assign group_last = in_last || (element_group == 5'd17 && element_place == 5'd17);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      active <= 1'b0;
    end else if (in_symbol) begin
      active <= !in_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      symbol_second <= element_second;
      if (element_place == 5'd17) begin
        group_count <= element_group + 5'd1;
        place_count <= 5'd0;
      end else begin
        group_count <= element_group;
        place_count <= element_place + 5'd1;
      end
    end
  end

  // take the window backoff and the marks of a symbol from its descriptor
  // The engine takes the next descriptor soon after a readout pass ends, while the last TRS
  // elements may still be on their way here, so they wait for the transform start. Each copy
  // of the marks takes a stop or restart of the timing loop as it happens.
  logic [7:0] taken_backoff;
  logic       taken_stopped;
  logic       taken_restarted;

  always_ff @(posedge core_clk) begin
    if (desc_take) begin
      taken_backoff <= desc.backoff;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      taken_stopped <= 1'b0;
      taken_restarted <= 1'b0;
    end else if (desc_take) begin
      taken_stopped <= desc.stopped || loop_stop;
      taken_restarted <= desc.restarted || loop_restart;
    end else begin
      taken_stopped <= taken_stopped || loop_stop;
      taken_restarted <= taken_restarted || loop_restart;
    end
  end

  // latch the tracking settings of a symbol as its transform starts
  // Tracking settings apply from the first symbol whose transform starts after a commit, as
  // the readout's do, so a commit taken while a symbol waits for its readout does not reach
  // that symbol. The symbol's c_init is chosen as the demapper tells L1 from L2. Its TRS
  // elements all arrive before the next transform starts.
  logic [30:0] symbol_cinit;
  logic [3:0]  symbol_number;
  logic [15:0] symbol_gain;
  logic [7:0]  symbol_threshold;
  logic        symbol_freq_enable;
  logic        symbol_time_enable;
  logic [10:0] symbol_turn;
  logic        symbol_restarted;

  // A stopped symbol gives no L1 sums and no update: its TRS elements are not taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      symbol_stopped <= 1'b0;
      symbol_restarted <= 1'b0;
    end else if (transform_start) begin
      symbol_stopped <= taken_stopped || loop_stop;
      symbol_restarted <= taken_restarted || loop_restart;
    end else begin
      symbol_stopped <= symbol_stopped || loop_stop;
      symbol_restarted <= symbol_restarted || loop_restart;
    end
  end

  always_ff @(posedge core_clk) begin
    if (transform_start) begin
      symbol_turn <= backoff_turn(taken_backoff, symbol_size);
      symbol_cinit <= symbol_index != settings.trs_l1 ? settings.trs_cinit1 : settings.trs_cinit0;
      symbol_number <= symbol_index;
      symbol_gain <= settings.loop_kf;
      symbol_threshold <= settings.loop_threshold;
      symbol_freq_enable <= settings.loop_freq_en;
      symbol_time_enable <= settings.loop_time_en;
    end
  end

  // take the slot and loop settings of the second symbol with its first element
  // The update of a pair uses the settings of its second symbol, even if another transform
  // starts while it is computed.
  logic [3:0]  update_slot;
  logic [3:0]  update_symbol;
  logic [15:0] gain;
  logic [7:0]  threshold;
  logic        freq_enable;
  logic        time_enable;
  logic [10:0] turn;
  logic        update_restarted;

  // An update whose second symbol arrived before an rf restart is marked as restarted, and so
  // is one whose second symbol meets a restart while the update is computed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      update_restarted <= 1'b0;
    end else if (take && in_first && in_second) begin
      update_restarted <= symbol_restarted || loop_restart;
    end else begin
      update_restarted <= update_restarted || loop_restart;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && in_first && in_second) begin
      turn <= symbol_turn;
      update_slot <= in_slot;
      update_symbol <= symbol_number;
      gain <= symbol_gain;
      threshold <= symbol_threshold;
      freq_enable <= symbol_freq_enable;
      time_enable <= symbol_time_enable;
    end
  end

  // descramble both antennas
  logic [1:0] chips;

  dfe_tracking_gold u_gold (
    .core_clk (core_clk),
    .first    (in_first),
    .advance  (take),
    .cinit    (symbol_cinit),
    .chips    (chips)
  );

  logic        descrambled_valid;
  logic        descrambled_start;
  logic        descrambled_end;
  logic        descrambled_last;
  logic        descrambled_second;
  logic [4:0]  descrambled_group;
  logic [17:0] descrambled_re [2];
  logic [17:0] descrambled_im [2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      descrambled_valid <= 1'b0;
    end else begin
      descrambled_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    descrambled_start <= element_place == 5'd0;
    descrambled_end <= group_end;
    descrambled_last <= group_last;
    descrambled_second <= element_second;
    descrambled_group <= element_group;
    for (int antenna = 0; antenna < 2; antenna++) begin
      descrambled_re[antenna] <= signed_term(in_data[32 * antenna +: 16], chips[0])
                               + signed_term(in_data[32 * antenna + 16 +: 16], chips[1]);
      descrambled_im[antenna] <= signed_term(in_data[32 * antenna + 16 +: 16], chips[0])
                               + signed_term(in_data[32 * antenna +: 16], !chips[1]);
    end
  end

  // sum the groups
  logic [21:0] sum_re [2];
  logic [21:0] sum_im [2];

  always_ff @(posedge core_clk) begin
    if (descrambled_valid) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (descrambled_start) begin
          sum_re[antenna] <= 22'(signed'(descrambled_re[antenna]));
          sum_im[antenna] <= 22'(signed'(descrambled_im[antenna]));
        end else begin
          sum_re[antenna] <= sum_re[antenna] + 22'(signed'(descrambled_re[antenna]));
          sum_im[antenna] <= sum_im[antenna] + 22'(signed'(descrambled_im[antenna]));
        end
      end
    end
  end

  // offer each finished group to the correlator
  // Groups of a symbol end at least 18 cycles apart, except the last, which may wait
  // in the sums while the correlator finishes the group before it.
  logic       group_ready;
  logic       group_take;
  logic [4:0] ready_group;
  logic       ready_last;
  logic       ready_second;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      group_ready <= 1'b0;
    end else if (descrambled_valid && descrambled_end) begin
      group_ready <= 1'b1;
    end else if (group_take) begin
      group_ready <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (descrambled_valid && descrambled_end) begin
      ready_group <= descrambled_group;
      ready_last <= descrambled_last;
      ready_second <= descrambled_second;
    end
  end

  logic        result_valid;
  logic [21:0] freq_re;
  logic [21:0] freq_im;
  logic [21:0] time_re;
  logic [21:0] time_im;

  dfe_tracking_correlator u_correlator (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .enable          (enable),
    .group_valid     (group_ready),
    .group_sum       ({group_value(sum_im[1][21:2]), group_value(sum_re[1][21:2]),
                       group_value(sum_im[0][21:2]), group_value(sum_re[0][21:2])}),
    .group_index     (ready_group),
    .group_second    (ready_second),
    .group_last      (ready_last),
    .group_take      (group_take),
    .result_valid    (result_valid),
    .freq_re         (freq_re),
    .freq_im         (freq_im),
    .time_re         (time_re),
    .time_im         (time_im)
  );

  // find the time angle, then the frequency angle
  typedef enum logic [2:0] {
    IDLE,
    TIME_ANGLE,
    FREQ_ANGLE,
    SCALE,
    UPDATE
  } loop_state_t;

  loop_state_t state;
  logic        angle_start;
  logic        angle_done;
  logic [31:0] theta;
  logic [3:0]  gain_bit;

  assign angle_start = (state == IDLE && result_valid) || (state == TIME_ANGLE && angle_done);

  dfe_tracking_cordic u_cordic (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .start           (angle_start),
    .x_in            (state == IDLE ? time_re : freq_re),
    .y_in            (state == IDLE ? time_im : freq_im),
    .done            (angle_done),
    .theta           (theta)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       if (result_valid) state <= TIME_ANGLE;
        TIME_ANGLE: if (angle_done) state <= FREQ_ANGLE;
        FREQ_ANGLE: if (angle_done) state <= SCALE;
        SCALE:      if (gain_bit == 4'd15) state <= UPDATE;
        default:    state <= IDLE;
      endcase
    end
  end

  // note zero correlations, which give no update
  logic freq_zero;
  logic time_zero;

  always_ff @(posedge core_clk) begin
    if (state == IDLE && result_valid) begin
      freq_zero <= freq_re == '0 && freq_im == '0;
      time_zero <= time_re == '0 && time_im == '0;
    end
  end

  // decide the window step
  // The timing error is theta_t + ((72 B) << (32 - log2 N)) modulo 2^32, with N and B of the
  // second symbol, so that a stream where the backoff places it gives no step.
  logic [31:0] limit;
  logic [31:0] time_error;
  logic [1:0]  step;

  assign limit = {8'd0, threshold, 16'd0};
  assign time_error = {theta[31:21] + turn, theta[20:0]};

  always_ff @(posedge core_clk) begin
    if (state == TIME_ANGLE && angle_done) begin
      if ($signed(time_error) < -$signed(limit)) begin
        step <= 2'b01;
      end else if ($signed(time_error) > $signed(limit)) begin
        step <= 2'b11;
      end else begin
        step <= 2'b00;
      end
    end
  end

  // scale the frequency angle by the gain, one gain bit a cycle
  // Halving after each add gives exactly floor(theta * KF / 2^16).
  logic [31:0] scaled;
  logic [32:0] scaled_sum;

  assign scaled_sum = {scaled[31], scaled}
                    + (gain[gain_bit] ? {theta[31], theta} : 33'd0);

  always_ff @(posedge core_clk) begin
    if (state == FREQ_ANGLE) begin
      scaled <= '0;
      gain_bit <= '0;
    end else if (state == SCALE) begin
      scaled <= 32'(scaled_sum >> 1);
      gain_bit <= gain_bit + 4'd1;
    end
  end

  // update the loops
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !enable) begin
      trk_update <= 1'b0;
      freq_corr <= '0;
    end else begin
      trk_update <= state == UPDATE && ((freq_enable && !freq_zero) || (time_enable && !time_zero));
      if (state == UPDATE && freq_enable && !freq_zero) begin
        freq_corr <= freq_corr - scaled;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == UPDATE) begin
      trk_step <= time_enable && !time_zero ? step : 2'b00;
      trk_slot <= update_slot;
      trk_symbol <= update_symbol;
      trk_restarted <= update_restarted || loop_restart;
    end
  end

  assign trk_freq_corr = freq_corr;

endmodule
