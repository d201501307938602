// Arrival timing loop

module dfe_timing_loop
  import dfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  settings_t     settings,

  input  logic          fifo_valid,
  input  logic [63:0]   fifo_data,
  input  logic          fifo_restart,
  output logic          fifo_pop,

  input  logic          trk_update,
  input  logic [31:0]   trk_freq_corr,
  input  logic [1:0]    trk_step,
  input  logic [3:0]    trk_slot,
  input  logic [3:0]    trk_symbol,
  input  logic          trk_restarted,

  output logic          nco_advance,
  output logic          nco_clear,
  output logic          nco_load,
  output logic [31:0]   nco_freq,
  output logic [15:0]   nco_phase,

  output logic          rot_valid,
  output logic [63:0]   rot_data,
  output logic          rot_first,
  output logic          rot_last,
  output logic          rot_abort,

  output descriptor_t   arrival_desc,
  output logic          arrival_active,
  output logic          loop_stop,
  output logic          loop_restart,

  output logic          late_update,
  output logic [15:0]   time_offset
);

  logic        running;
  logic        idle;
  logic        pop_wait;
  logic        pop;
  logic        start;
  logic        step_sample;
  logic        boundary;
  logic        stop;
  logic        abort;
  logic        cleared;
  logic        rearm;
  logic        update_seen;

  logic [11:0] count;
  logic        in_window;
  logic        windowed;
  logic        window_begin;
  logic        window_end;
  logic        symbol_end;
  logic [11:0] window_first;
  logic [11:0] window_last;
  logic [11:0] symbol_last;
  logic [3:0]  symbol;
  logic [3:0]  slot;

  logic [3:0]  symbol_next;
  logic [3:0]  slot_next;
  logic [1:0]  size_next;
  logic [7:0]  cp_short;
  logic [7:0]  cp_long;
  logic [7:0]  cp_next;
  logic [7:0]  backoff;
  logic [15:0] phase_next;

  logic        next_enable;
  logic [1:0]  next_size;
  logic [6:0]  next_num_rb;
  logic        next_fast;
  logic [7:0]  next_cp;
  logic [7:0]  next_window_start;
  logic [7:0]  next_backoff;
  logic [15:0] next_phase;
  logic [31:0] next_freq;

  logic        pending;
  logic        pending_stale;
  logic        stale;
  logic [31:0] pending_corr;
  logic [1:0]  pending_step;
  logic [3:0]  target_symbol;
  logic [3:0]  target_slot;
  logic [4:0]  target_raw;
  logic [31:0] corr_applied;
  logic        before_target;
  logic        due_now;
  logic        due;
  logic        due_late;
  logic        apply;
  logic        step_later;
  logic        step_earlier;
  logic [11:0] next_fft_size;

  // Pace the FIFO reads
  // Samples wait in the FIFO while a symbol is dropped for a restart of the enable.
  assign pop      = fifo_valid && !pop_wait && !rearm;
  assign fifo_pop = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_wait <= 1'b0;
    end else begin
      pop_wait <= pop;
    end
  end

  // Place the sample in its symbol
  assign window_begin = count == window_first;
  assign window_end   = count == window_last;
  assign symbol_end   = count == symbol_last;
  assign windowed     = window_begin || in_window;

  // A commit that clears CTRL.ENABLE stops the loop at the next boundary. If one that sets it
  // again comes first, the loop drops the symbol that it has left part-way, as at an rf restart,
  // and starts again from symbol 0 of slot 0. A start waits two cycles after an update, until
  // the frequency word for the NCO holds its correction.
  assign rearm       = running && cleared && next_enable;
  assign step_sample = pop && running;
  assign boundary    = step_sample && symbol_end;
  assign stop        = boundary && !next_enable;
  assign start       = !running && idle && next_enable && !fifo_restart && !trk_update && !update_seen;
  assign apply       = boundary && next_enable && due;
  assign abort       = running && (fifo_restart || rearm) && !rot_valid;

  // Choose the next symbol
  always_comb begin
    if (!running) begin
      symbol_next = 4'd0;
      slot_next   = 4'd0;
    end else if (symbol == 4'd13) begin
      symbol_next = 4'd0;
      slot_next   = slot + 4'd1;
    end else begin
      symbol_next = symbol + 4'd1;
      slot_next   = slot;
    end
  end

  // Derive the cyclic prefix of the next symbol
  assign size_next = settings.part_size == 2'd3 ? 2'd2 : settings.part_size;

  always_comb begin
    case (size_next)
      2'd0: begin
        cp_short = 8'd36;
        cp_long  = 8'd40;
      end
      2'd1: begin
        cp_short = 8'd72;
        cp_long  = 8'd80;
      end
      default: begin
        cp_short = 8'd144;
        cp_long  = 8'd160;
      end
    endcase
  end

  assign cp_next = (symbol_next == 4'd0 || symbol_next == 4'd7) ? cp_long : cp_short;

  // Clamp the backoff to one sample less than the short prefix, so that no window starts at
  // sample index 0 and a step of -1 always finds a sample to start one earlier.
  assign backoff = settings.window_backoff < cp_short ? settings.window_backoff : cp_short - 8'd1;

  // Pick the phase term of the next symbol
  always_comb begin
    phase_next = '0;
    for (int l = 0; l < 14; l++) begin
      if (symbol_next == 4'(l)) begin
        phase_next = settings.phase[l*16 +: 16];
      end
    end
  end

  // Sample the settings one cycle ahead of the boundary
  // A commit taken in the cycle of a boundary therefore waits for the next boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_enable <= 1'b0;
    end else begin
      next_enable <= settings.enable;
    end
  end

  always_ff @(posedge clk) begin
    next_size         <= size_next;
    next_num_rb       <= settings.part_num_rb;
    next_fast         <= settings.part_fast;
    next_cp           <= cp_next;
    next_window_start <= cp_next - backoff;
    next_backoff      <= backoff;
    next_phase        <= phase_next;
    next_freq         <= settings.freq + (due_now ? pending_corr : corr_applied);
  end

  // Note a clearing commit while the loop runs
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      cleared <= 1'b0;
    end else if (!next_enable) begin
      cleared <= 1'b1;
    end
  end

  // Mark the symbols held in the core at each stop and restart
  // Every symbol that has arrived is marked as stopped in each cycle in which the committed
  // enable is 0, and when the enable is set again part-way. The loop can only start again from
  // one of these, whether or not an rf restart came between, so the tracking unit takes no TRS
  // elements of an earlier run and clears its L1 sums. An rf restart marks the symbols as
  // restarted: their updates apply the correction at the next boundary and drop the step. The
  // marks are sticky, so they hold across any number of stops and restarts.
  assign loop_stop    = !next_enable || (abort && rearm);
  assign loop_restart = abort && fifo_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
    end else begin
      update_seen <= trk_update;
    end
  end

  assign stale = trk_restarted;

  // Hold the correction until its symbol
  // The target counts from the update's own second TRS symbol, whose index is the L2 that
  // held as its transform started. An update measured before an rf restart and computed after
  // the loop has started again counts its symbol in the slots before the restart, so it takes
  // symbol 0 of the current slot as its target, is applied at the next boundary without
  // counting as late, and its step is dropped.
  assign target_raw = {1'b0, trk_symbol} + 5'd2;

  assign before_target = (slot == target_slot && symbol < target_symbol) || (slot + 4'd1 == target_slot);
  assign due_now       = pending && (!before_target || (slot_next == target_slot && symbol_next == target_symbol));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      due      <= 1'b0;
      due_late <= 1'b0;
    end else begin
      due      <= due_now && running;
      due_late <= pending && !pending_stale && !before_target;
      if (!running || stop || abort) begin
        pending <= 1'b0;
      end else if (trk_update) begin
        pending <= 1'b1;
      end else if (apply) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trk_update) begin
      pending_corr  <= trk_freq_corr;
      pending_step  <= stale ? 2'b00 : trk_step;
      pending_stale <= stale;
      if (stale) begin
        target_symbol <= 4'd0;
        target_slot   <= slot;
      end else if (target_raw >= 5'd14) begin
        target_symbol <= 4'(target_raw - 5'd14);
        target_slot   <= trk_slot + 4'd1;
      end else begin
        target_symbol <= target_raw[3:0];
        target_slot   <= trk_slot;
      end
    end
  end

  // Track the applied correction
  // A restart keeps FREQ_CORR, which holds every correction computed so far: one that was
  // pending at the restart or that is computed before the loop starts again reaches the NCO
  // from the first sample, and its step is dropped. A restart of the enable finds FREQ_CORR
  // at 0, since it is cleared while the enable is.
  always_ff @(posedge clk) begin
    if (!rst_n || stop || (!running && !next_enable)) begin
      corr_applied <= '0;
    end else if (abort || !running) begin
      corr_applied <= trk_freq_corr;
    end else if (apply) begin
      corr_applied <= pending_corr;
    end
  end

  // Set the window of the next symbol
  assign step_later   = apply && pending_step == 2'b01;
  assign step_earlier = apply && pending_step == 2'b11;

  always_comb begin
    case (next_size)
      2'd0:    next_fft_size = 12'd512;
      2'd1:    next_fft_size = 12'd1024;
      default: next_fft_size = 12'd2048;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start || boundary) begin
      symbol_last  <= next_fft_size + 12'(next_cp) - 12'd1 + 12'(step_later) - 12'(step_earlier);
      window_first <= 12'(next_window_start) + 12'(step_later) - 12'(step_earlier);
      window_last  <= 12'(next_window_start) + next_fft_size - 12'd1 + 12'(step_later) - 12'(step_earlier);
    end
  end

  // Count the applied steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_offset <= '0;
      late_update <= 1'b0;
    end else begin
      late_update <= apply && due_late;
      if (step_later) begin
        time_offset <= time_offset + 16'd1;
      end else if (step_earlier) begin
        time_offset <= time_offset - 16'd1;
      end
    end
  end

  // Run the symbol counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      idle      <= 1'b0;
      rot_abort <= 1'b0;
    end else begin
      idle      <= !running;
      rot_abort <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end else if (abort) begin
        running   <= 1'b0;
        rot_abort <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || boundary) begin
      count     <= '0;
      in_window <= 1'b0;
    end else if (step_sample) begin
      count     <= count + 12'd1;
      in_window <= windowed && !window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= '0;
      slot   <= '0;
    end else if (start || boundary) begin
      symbol <= symbol_next;
      slot   <= slot_next;
    end
  end

  // Describe the arriving symbol
  always_ff @(posedge clk) begin
    if (start || boundary) begin
      arrival_desc.size    <= next_size;
      arrival_desc.num_rb  <= next_num_rb;
      arrival_desc.fast    <= next_fast;
      arrival_desc.cp      <= next_cp;
      arrival_desc.backoff <= next_backoff;
      arrival_desc.phase   <= next_phase;
      arrival_desc.symbol  <= symbol_next;
      arrival_desc.slot    <= slot_next;
      arrival_desc.stopped   <= 1'b0;
      arrival_desc.restarted <= 1'b0;
    end
  end

  assign arrival_active = running;

  // Drive the NCO
  assign nco_advance = step_sample;
  assign nco_clear   = start;
  assign nco_load    = boundary;
  assign nco_freq    = next_freq;
  assign nco_phase   = arrival_desc.phase;

  // Pass window samples to the rotator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= step_sample && windowed;
    end
  end

  always_ff @(posedge clk) begin
    if (step_sample) begin
      rot_data  <= fifo_data;
      rot_first <= window_begin;
      rot_last  <= window_end;
    end
  end

endmodule
