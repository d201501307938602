// Clock and reset control

module dfe_clock_ctrl (
  input  logic pll_fast_clk,
  input  logic pll_slow_clk,
  input  logic rf_clk,
  input  logic hclk,
  input  logic dfab_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic rf_rst_n,
  input  logic target_fast,
  input  logic fast_work_pending,
  input  logic backlog_small,
  input  logic link_idle,
  output logic core_clk,
  output logic core_clk_out,
  output logic rf_clk_int,
  output logic hclk_int,
  output logic dfab_clk_int,
  output logic core_rst_sync_n,
  output logic rf_rst_sync_n,
  output logic link_stop,
  output logic link_hold,
  output logic core_is_fast
);

  // Switch states, bit 0 is link_stop and bit 1 is link_hold
  typedef enum logic [1:0] {
    RUN    = 2'b00,
    STOP   = 2'b01,
    SETTLE = 2'b11
  } switch_state_t;

  switch_state_t state;
  logic [2:0]    settle_count;
  logic          slow_selected;
  logic          switch_wanted;
  logic          switch_cancelled;
  logic          slow_selected_fast;
  logic          slow_open_fast;
  logic          slow_parked_fast;
  logic          fast_open;
  logic          slow_running;
  logic          slow_selected_slow;
  logic          fast_open_slow;
  logic          slow_open;
  logic          slow_parked;
  logic          functional;
  logic          fast_gated;
  logic          slow_gated;
  logic          scan_gated;
  logic          rf_gated;
  logic          hclk_gated;
  logic          dfab_gated;
  logic          core_reset_pending;
  logic          rf_reset_pending;

  // Reset synchronizer, core domain
  // Stage 1 is preset and stage 2 cleared, so that QN of stage 2 is the active-low reset with no
  // inverter between the stages
  DFFASRHQNx1_ASAP7_75t_R u_core_rst_sync_stage1 (
    .CLK(core_clk),
    .D(1'b1),
    .RESETN(core_rst_n),
    .SETN(1'b1),
    .QN(core_reset_pending)
  );

  DFFASRHQNx1_ASAP7_75t_R u_core_rst_sync_stage2 (
    .CLK(core_clk),
    .D(core_reset_pending),
    .RESETN(1'b1),
    .SETN(core_rst_n),
    .QN(core_rst_sync_n)
  );

  // Reset synchronizer, rf domain
  DFFASRHQNx1_ASAP7_75t_R u_rf_rst_sync_stage1 (
    .CLK(rf_clk_int),
    .D(1'b1),
    .RESETN(rf_rst_n),
    .SETN(1'b1),
    .QN(rf_reset_pending)
  );

  DFFASRHQNx1_ASAP7_75t_R u_rf_rst_sync_stage2 (
    .CLK(rf_clk_int),
    .D(rf_reset_pending),
    .RESETN(1'b1),
    .SETN(rf_rst_n),
    .QN(rf_rst_sync_n)
  );

  // Decide on a switch
  assign switch_wanted = slow_selected ? target_fast : !target_fast && !fast_work_pending && backlog_small;
  assign switch_cancelled = target_fast != slow_selected;

  // Sequence the switch
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      state <= RUN;
      slow_selected <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (switch_wanted)
            state <= STOP;
        end
        STOP: begin
          if (switch_cancelled) begin
            state <= RUN;
          end else if (link_idle) begin
            state <= SETTLE;
            slow_selected <= !slow_selected;
          end
        end
        default: begin
          if (settle_count == 3'd7)
            state <= RUN;
        end
      endcase
    end
  end

  // Count the settling cycles
  always_ff @(posedge core_clk) begin
    if (state == SETTLE)
      settle_count <= settle_count + 3'd1;
    else
      settle_count <= 3'd0;
  end

  // Hold el_valid low from the moment core_rst_n falls, not only from the next core_clk edge
  assign link_stop = state[0];
  assign link_hold = state[1] || !core_rst_sync_n;
  assign core_is_fast = !slow_selected;

  // Open the fast gate once the slow gate is seen closed, or parked by a core reset
  dfe_sync u_sync_select_fast (
    .clk(pll_fast_clk),
    .rst_n(1'b1),
    .d(slow_selected),
    .q(slow_selected_fast)
  );

  dfe_sync u_sync_slow_open (
    .clk(pll_fast_clk),
    .rst_n(1'b1),
    .d(slow_open),
    .q(slow_open_fast)
  );

  dfe_sync u_sync_slow_parked (
    .clk(pll_fast_clk),
    .rst_n(1'b1),
    .d(slow_parked),
    .q(slow_parked_fast)
  );

  always_ff @(posedge pll_fast_clk)
    fast_open <= (!slow_selected_fast || slow_parked_fast) && !slow_open_fast;

  // Open the slow gate once the fast gate is seen closed
  dfe_sync u_sync_reset_slow (
    .clk(pll_slow_clk),
    .rst_n(1'b1),
    .d(core_rst_sync_n),
    .q(slow_running)
  );

  dfe_sync u_sync_select_slow (
    .clk(pll_slow_clk),
    .rst_n(slow_running),
    .d(slow_selected),
    .q(slow_selected_slow)
  );

  dfe_sync u_sync_fast_open (
    .clk(pll_slow_clk),
    .rst_n(1'b1),
    .d(fast_open),
    .q(fast_open_slow)
  );

  // A core reset closes the slow gate first and only then tells the fast side, a cycle later, because
  // switching the fast side at once could meet a slow gate that was just opening
  always_ff @(posedge pll_slow_clk) begin
    if (!slow_running)
      slow_open <= 1'b0;
    else
      slow_open <= slow_selected_slow && !fast_open_slow;
    slow_parked <= !slow_running && !slow_open;
  end

  // Gate the sources
  assign functional = !test_mode;

  dfe_clock_gate u_gate_fast (
    .clk(pll_fast_clk),
    .enable(fast_open && functional),
    .gated_clk(fast_gated)
  );

  dfe_clock_gate u_gate_slow (
    .clk(pll_slow_clk),
    .enable(slow_open && functional),
    .gated_clk(slow_gated)
  );

  dfe_clock_gate #(
    .LATCHED(0)
  ) u_gate_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .gated_clk(scan_gated)
  );

  // Merge into core_clk
  dfe_clock_mux #(
    .INPUTS(3)
  ) u_core_mux (
    .clocks({scan_gated, slow_gated, fast_gated}),
    .clock_out(core_clk)
  );

  assign core_clk_out = core_clk;

  // Test muxes of the other domains
  dfe_clock_gate #(
    .LATCHED(0)
  ) u_gate_rf (
    .clk(rf_clk),
    .enable(functional),
    .gated_clk(rf_gated)
  );

  dfe_clock_mux #(
    .INPUTS(2)
  ) u_rf_mux (
    .clocks({scan_gated, rf_gated}),
    .clock_out(rf_clk_int)
  );

  dfe_clock_gate #(
    .LATCHED(0)
  ) u_gate_h (
    .clk(hclk),
    .enable(functional),
    .gated_clk(hclk_gated)
  );

  dfe_clock_mux #(
    .INPUTS(2)
  ) u_h_mux (
    .clocks({scan_gated, hclk_gated}),
    .clock_out(hclk_int)
  );

  dfe_clock_gate #(
    .LATCHED(0)
  ) u_gate_dfab (
    .clk(dfab_clk),
    .enable(functional),
    .gated_clk(dfab_gated)
  );

  dfe_clock_mux #(
    .INPUTS(2)
  ) u_dfab_mux (
    .clocks({scan_gated, dfab_gated}),
    .clock_out(dfab_clk_int)
  );

endmodule
