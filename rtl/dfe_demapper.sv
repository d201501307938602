// Readout lists and element link

module dfe_demapper (
  input  logic               core_clk,
  input  logic               core_rst_sync_n,
  input  dfe_pkg::settings_t settings,

  input  logic               transform_start,
  input  logic               readout_start,
  input  logic [1:0]         symbol_size,
  input  logic [6:0]         symbol_num_rb,
  input  logic [3:0]         symbol_index,
  input  logic [3:0]         symbol_slot,
  output logic               read_valid,
  output logic [10:0]        read_sample,
  input  logic [63:0]        read_data,
  output logic               readout_done,

  output logic               el_valid,
  output logic [63:0]        el_data,
  output logic [23:0]        el_tag,
  input  logic               el_ready,
  input  logic               link_stop,
  input  logic               link_hold,

  output logic               trs_valid,
  output logic [63:0]        trs_data,
  output logic               trs_first,
  output logic               trs_last,
  output logic               trs_second,
  output logic [3:0]         trs_slot
);

  localparam int          SKID_DEPTH    = 6;
  localparam logic [2:0]  SKID_LAST     = 3'(SKID_DEPTH - 1);
  localparam logic [2:0]  LINK_CAPACITY = 3'(SKID_DEPTH + 1);
  localparam int          READ_LATENCY  = 4;

  localparam logic [1:0]  KIND_SSB      = 2'd0;
  localparam logic [1:0]  KIND_CORESET  = 2'd1;
  localparam logic [1:0]  KIND_TRS      = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE_BUNDLES,
    DIVIDE_COLUMNS,
    DIVIDE_SHIFT,
    CHOOSE,
    SSB_RUN,
    BUNDLE_RB,
    BUNDLE_SC,
    TRS_RUN,
    EMIT,
    FINISH
  } sequencer_t;

  // Settings of the symbol
  logic [1:0]  size;
  logic [3:0]  symbol;
  logic [3:0]  slot;
  logic [10:0] offset;
  logic [10:0] mask;
  logic [11:0] ssb_first_sc;
  logic [15:0] ssb_symbols_wide;
  logic        ssb_here;
  logic [6:0]  coreset_first_rb;
  logic [1:0]  coreset_duration;
  logic [3:0]  coreset_start;
  logic [2:0]  bundle_rbs;
  logic [2:0]  interleave_rows;
  logic [8:0]  coreset_shift;
  logic        coreset_symbol;
  logic [6:0]  trs_rb;
  logic [6:0]  trs_num_rb;
  logic [1:0]  trs_k0;
  logic        trs_here;
  logic        trs_second_symbol;

  // Run sequencer
  sequencer_t   sequencer_state;
  logic [3:0]  divide_step;
  logic [8:0]  dividend;
  logic [6:0]  divisor;
  logic [6:0]  remainder;
  logic [7:0]  quotient;
  logic [7:0]  trial;
  logic        trial_fits;
  logic [6:0]  trial_left;
  logic [8:0]  quotient_next;
  logic        dividing;
  logic        divide_last;
  logic [6:0]  bundle_count;
  logic [6:0]  column_count;
  logic        ssb_pending;
  logic        coreset_pending;
  logic        trs_pending;
  logic [6:0]  column;
  logic [2:0]  row;
  logic [6:0]  bundle_first;
  logic [6:0]  bundle;
  logic [7:0]  bundle_sum;
  logic [6:0]  bundle_next;
  logic        last_bundle;
  logic [6:0]  bundle_first_next;
  logic [9:0]  bundle_offset;
  logic [9:0]  candidate_rb;
  logic [11:0] candidate_sc;
  logic [8:0]  candidate_length;
  logic [1:0]  candidate_kind;
  logic        candidate_region_end;
  logic [10:0] candidate_k;

  // Next run
  logic        next_valid;
  logic        next_end;
  logic [11:0] next_sc;
  logic [10:0] next_k;
  logic [8:0]  next_length;
  logic [1:0]  next_kind;
  logic        next_region_end;
  logic        emit;
  logic        consume;

  // Element generator
  logic        active;
  logic [8:0]  run_left;
  logic [1:0]  run_kind;
  logic        run_region_end;
  logic        have_run;
  logic        element_ready;
  logic [1:0]  element_kind;
  logic        link_element;
  logic        issue;
  logic        pass_end;
  logic [11:0] element_sc;
  logic [10:0] element_k;
  logic [8:0]  element_left;
  logic        element_region_end;
  logic [11:0] last_sc;
  logic [10:0] last_k;
  logic [2:0]  link_count;
  logic        link_transfer;

  // Tags, from the issue to the return of the data
  logic [READ_LATENCY:0]        tag_valid;
  logic [READ_LATENCY:0]        tag_trs;
  logic [READ_LATENCY:0][11:0]  tag_sc;
  logic [READ_LATENCY:0]        tag_last;
  logic [READ_LATENCY:0]        tag_dmrs;
  logic [READ_LATENCY:0]        tag_coreset;
  logic [READ_LATENCY:0]        tag_first;

  // Output register and skid buffer
  logic        land_link;
  logic [23:0] land_tag;
  logic        out_valid;
  logic        out_free;
  logic        out_load;
  logic [63:0] skid_data [SKID_DEPTH];
  logic [23:0] skid_tag [SKID_DEPTH];
  logic [63:0] skid_head_data;
  logic [23:0] skid_head_tag;
  logic [2:0]  skid_read;
  logic [2:0]  skid_write;
  logic [2:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;

  // Reverse the low log2 N bits
  function automatic logic [10:0] bit_reverse(input logic [10:0] value, input logic [1:0] code);
    logic [10:0] reversed;
    for (int bit_index = 0; bit_index < 11; bit_index++)
      reversed[bit_index] = value[10 - bit_index];
    case (code)
      2'd0:    return {2'b00, reversed[10:2]};
      2'd1:    return {1'b0, reversed[10:1]};
      default: return reversed;
    endcase
  endfunction

  // Latch the readout settings as the transform starts
  assign ssb_symbols_wide = {2'b00, settings.ssb_symbols};

  always_ff @(posedge core_clk) begin
    if (transform_start) begin
      size              <= symbol_size;
      symbol            <= symbol_index;
      slot              <= symbol_slot;
      offset            <= 11'd0 - 11'({symbol_num_rb, 2'b00}) - 11'({symbol_num_rb, 1'b0});
      ssb_first_sc      <= settings.ssb_first_sc;
      ssb_here          <= ssb_symbols_wide[symbol_index];
      coreset_first_rb  <= settings.coreset_first_rb;
      coreset_duration  <= settings.coreset_duration;
      coreset_start     <= settings.coreset_start;
      coreset_shift     <= settings.coreset_interleaved ? settings.coreset_shift : 9'd0;
      trs_rb            <= settings.trs_rb;
      trs_num_rb        <= settings.trs_num_rb;
      trs_k0            <= settings.trs_k0;
      trs_here          <= settings.trs_enable && settings.trs_num_rb != 7'd0
                           && (symbol_index == settings.trs_l1 || symbol_index == settings.trs_l2);
      trs_second_symbol <= symbol_index != settings.trs_l1;

      // Take L / D resource blocks a bundle
      case ({settings.coreset_l, settings.coreset_duration})
        {2'd0, 2'd1}: bundle_rbs <= 3'd2;
        {2'd1, 2'd1}: bundle_rbs <= 3'd3;
        {2'd2, 2'd2},
        {2'd3, 2'd2}: bundle_rbs <= 3'd3;
        {2'd2, 2'd1},
        {2'd3, 2'd1}: bundle_rbs <= 3'd6;
        {2'd2, 2'd3},
        {2'd3, 2'd3}: bundle_rbs <= 3'd2;
        default:      bundle_rbs <= 3'd1;
      endcase

      if (!settings.coreset_interleaved)
        interleave_rows <= 3'd1;
      else if (settings.coreset_r == 2'd0)
        interleave_rows <= 3'd2;
      else if (settings.coreset_r == 2'd1)
        interleave_rows <= 3'd3;
      else
        interleave_rows <= 3'd6;
    end
  end

  always_comb begin
    case (size)
      2'd0:    mask = 11'd511;
      2'd1:    mask = 11'd1023;
      default: mask = 11'd2047;
    endcase
  end

  assign coreset_symbol = (coreset_duration != 2'd0) && (symbol >= coreset_start)
                          && ({1'b0, symbol} < {1'b0, coreset_start} + {3'd0, coreset_duration});

  // Divide one step a cycle
  always_comb begin
    case (sequencer_state)
      DIVIDE_BUNDLES: divisor = {4'd0, bundle_rbs};
      DIVIDE_COLUMNS: divisor = {4'd0, interleave_rows};
      default:        divisor = bundle_count;
    endcase
  end

  assign trial          = {remainder, dividend[8]};
  assign trial_fits     = (trial >= {1'b0, divisor});
  assign trial_left     = trial_fits ? 7'(trial - {1'b0, divisor}) : trial[6:0];
  assign quotient_next  = {quotient[7:0], trial_fits};
  assign dividing       = (sequencer_state == DIVIDE_BUNDLES)
                          || (sequencer_state == DIVIDE_COLUMNS)
                          || (sequencer_state == DIVIDE_SHIFT);
  assign divide_last    = dividing && (divide_step == 4'd8);

  always_ff @(posedge core_clk) begin
    if (transform_start) begin
      dividend    <= {2'b00, settings.coreset_num_rb};
      remainder   <= 7'd0;
      divide_step <= 4'd0;
    end else if (divide_last) begin
      dividend    <= (sequencer_state == DIVIDE_BUNDLES) ? quotient_next : coreset_shift;
      remainder   <= 7'd0;
      divide_step <= 4'd0;
    end else if (dividing) begin
      dividend    <= {dividend[7:0], 1'b0};
      remainder   <= trial_left;
      quotient    <= quotient_next[7:0];
      divide_step <= divide_step + 4'd1;
    end
  end

  // Step through the bundles in CCE order
  assign bundle_sum        = {1'b0, bundle} + {1'b0, column_count};
  assign bundle_next       = (bundle_sum >= {1'b0, bundle_count}) ? 7'(bundle_sum - {1'b0, bundle_count})
                                                                 : bundle_sum[6:0];
  assign bundle_first_next = (bundle_first + 7'd1 == bundle_count) ? 7'd0 : bundle_first + 7'd1;
  assign last_bundle       = (column == column_count - 7'd1) && (row == interleave_rows - 3'd1);

  always_comb begin
    case (bundle_rbs)
      3'd2:    bundle_offset = {2'b00, bundle, 1'b0};
      3'd3:    bundle_offset = {3'b000, bundle} + {2'b00, bundle, 1'b0};
      3'd6:    bundle_offset = {2'b00, bundle, 1'b0} + {1'b0, bundle, 2'b00};
      default: bundle_offset = {3'b000, bundle};
    endcase
  end

  // Emit runs into the next-run register
  assign candidate_k = 11'(candidate_sc + {1'b0, offset}) & mask;
  assign emit        = (sequencer_state == EMIT || sequencer_state == FINISH) && !next_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      sequencer_state <= IDLE;
    end else if (transform_start) begin
      sequencer_state <= DIVIDE_BUNDLES;
    end else begin
      case (sequencer_state)
        DIVIDE_BUNDLES:
          if (divide_last)
            sequencer_state <= DIVIDE_COLUMNS;
        DIVIDE_COLUMNS:
          if (divide_last)
            sequencer_state <= DIVIDE_SHIFT;
        DIVIDE_SHIFT:
          if (divide_last)
            sequencer_state <= CHOOSE;
        CHOOSE:
          if (ssb_pending)
            sequencer_state <= SSB_RUN;
          else if (coreset_pending)
            sequencer_state <= BUNDLE_RB;
          else if (trs_pending)
            sequencer_state <= TRS_RUN;
          else
            sequencer_state <= FINISH;
        SSB_RUN,
        BUNDLE_SC,
        TRS_RUN:
          sequencer_state <= EMIT;
        BUNDLE_RB:
          sequencer_state <= BUNDLE_SC;
        EMIT:
          if (!next_valid)
            sequencer_state <= CHOOSE;
        FINISH:
          if (!next_valid)
            sequencer_state <= IDLE;
        default:
          sequencer_state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (sequencer_state)
      DIVIDE_BUNDLES:
        if (divide_last)
          bundle_count <= quotient_next[6:0];
      DIVIDE_COLUMNS:
        if (divide_last)
          column_count <= quotient_next[6:0];
      DIVIDE_SHIFT:
        if (divide_last) begin
          bundle_first    <= trial_left;
          bundle          <= trial_left;
          column          <= 7'd0;
          row             <= 3'd0;
          ssb_pending     <= ssb_here;
          coreset_pending <= coreset_symbol && bundle_count != 7'd0 && column_count != 7'd0;
          trs_pending     <= trs_here;
        end
      SSB_RUN: begin
        candidate_sc         <= ssb_first_sc;
        candidate_length     <= 9'd240;
        candidate_kind       <= KIND_SSB;
        candidate_region_end <= 1'b1;
        ssb_pending          <= 1'b0;
      end
      BUNDLE_RB: begin
        candidate_rb         <= {3'd0, coreset_first_rb} + bundle_offset;
        candidate_length     <= {3'b000, bundle_rbs, 3'b000} + {4'b0000, bundle_rbs, 2'b00};
        candidate_kind       <= KIND_CORESET;
        candidate_region_end <= last_bundle;
        coreset_pending      <= !last_bundle;
        if (row == interleave_rows - 3'd1) begin
          row          <= 3'd0;
          column       <= column + 7'd1;
          bundle_first <= bundle_first_next;
          bundle       <= bundle_first_next;
        end else begin
          row    <= row + 3'd1;
          bundle <= bundle_next;
        end
      end
      BUNDLE_SC:
        candidate_sc <= 12'({candidate_rb, 3'b000} + {candidate_rb, 2'b00});
      TRS_RUN: begin
        candidate_sc         <= {2'b00, trs_rb, 3'b000} + {3'b000, trs_rb, 2'b00} + {10'd0, trs_k0};
        candidate_length     <= {1'b0, trs_num_rb, 1'b0} + {2'b00, trs_num_rb};
        candidate_kind       <= KIND_TRS;
        candidate_region_end <= 1'b1;
        trs_pending          <= 1'b0;
      end
      default: ;
    endcase
  end

  // Hold one run ahead of the generator
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      next_valid <= 1'b0;
    end else begin
      if (emit)
        next_valid <= 1'b1;
      else if (consume)
        next_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit) begin
      next_end        <= (sequencer_state == FINISH);
      next_sc         <= candidate_sc;
      next_k          <= candidate_k;
      next_length     <= candidate_length;
      next_kind       <= candidate_kind;
      next_region_end <= candidate_region_end;
    end
  end

  // Issue one element a cycle while credit lasts
  assign have_run      = (run_left != 9'd0);
  assign element_ready = have_run || (next_valid && !next_end);
  assign element_kind  = have_run ? run_kind : next_kind;
  assign link_element  = (element_kind != KIND_TRS);
  assign issue         = active && element_ready
                         && (!link_element || (link_count < LINK_CAPACITY && !link_stop));
  assign pass_end      = active && !have_run && next_valid && next_end;
  assign consume       = (issue && !have_run) || pass_end;

  assign element_sc         = have_run ? 12'(last_sc + (run_kind == KIND_TRS ? 12'd4 : 12'd1)) : next_sc;
  assign element_k          = have_run ? (11'(last_k + (run_kind == KIND_TRS ? 11'd4 : 11'd1)) & mask)
                                       : next_k;
  assign element_left       = have_run ? run_left - 9'd1 : next_length - 9'd1;
  assign element_region_end = have_run ? run_region_end : next_region_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      active       <= 1'b0;
      run_left     <= 9'd0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= pass_end;
      if (readout_start)
        active <= 1'b1;
      else if (pass_end)
        active <= 1'b0;
      if (issue)
        run_left <= element_left;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      last_sc     <= element_sc;
      last_k      <= element_k;
      read_sample <= bit_reverse(element_k, size);
      if (!have_run) begin
        run_kind       <= next_kind;
        run_region_end <= next_region_end;
      end
    end
  end

  assign read_valid = tag_valid[0];

  // Count link words between issue and transfer
  assign link_transfer = el_valid && el_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      link_count <= 3'd0;
    else
      link_count <= link_count + 3'(issue && link_element) - 3'(link_transfer);
  end

  // Carry the tag along the read
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[READ_LATENCY-1:0], issue};
  end

  always_ff @(posedge core_clk) begin
    tag_trs[0]     <= (element_kind == KIND_TRS);
    tag_sc[0]      <= element_sc;
    tag_last[0]    <= (element_left == 9'd0) && element_region_end;
    tag_dmrs[0]    <= (element_kind == KIND_CORESET) && (element_sc[1:0] == 2'b01);
    tag_coreset[0] <= (element_kind == KIND_CORESET);
    tag_first[0]   <= !have_run;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      tag_trs[stage]     <= tag_trs[stage - 1];
      tag_sc[stage]      <= tag_sc[stage - 1];
      tag_last[stage]    <= tag_last[stage - 1];
      tag_dmrs[stage]    <= tag_dmrs[stage - 1];
      tag_coreset[stage] <= tag_coreset[stage - 1];
      tag_first[stage]   <= tag_first[stage - 1];
    end
  end

  // Send TRS elements to the tracking unit
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      trs_valid <= 1'b0;
    else
      trs_valid <= tag_valid[READ_LATENCY] && tag_trs[READ_LATENCY];
  end

  always_ff @(posedge core_clk) begin
    if (tag_valid[READ_LATENCY] && tag_trs[READ_LATENCY]) begin
      trs_data   <= read_data;
      trs_first  <= tag_first[READ_LATENCY];
      trs_last   <= tag_last[READ_LATENCY];
      trs_second <= trs_second_symbol;
      trs_slot   <= slot;
    end
  end

  // Land link elements in the output register or the skid buffer
  assign land_link = tag_valid[READ_LATENCY] && !tag_trs[READ_LATENCY];
  assign land_tag  = {slot, tag_last[READ_LATENCY], tag_dmrs[READ_LATENCY],
                      1'b0, tag_coreset[READ_LATENCY], symbol, tag_sc[READ_LATENCY]};

  assign el_valid  = out_valid && !link_hold && core_rst_sync_n;
  assign out_free  = !out_valid || link_transfer;
  assign out_load  = out_free && !link_stop && !link_hold && (skid_count != 3'd0 || land_link);
  assign skid_pop  = out_load && (skid_count != 3'd0);
  assign skid_push = land_link && !(out_load && skid_count == 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      out_valid  <= 1'b0;
      skid_read  <= 3'd0;
      skid_write <= 3'd0;
      skid_count <= 3'd0;
    end else begin
      if (out_load)
        out_valid <= 1'b1;
      else if (link_transfer)
        out_valid <= 1'b0;
      if (skid_pop)
        skid_read <= (skid_read == SKID_LAST) ? 3'd0 : skid_read + 3'd1;
      if (skid_push)
        skid_write <= (skid_write == SKID_LAST) ? 3'd0 : skid_write + 3'd1;
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  always_comb begin
    skid_head_data = '0;
    skid_head_tag  = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++)
      if (skid_read == 3'(entry)) begin
        skid_head_data = skid_data[entry];
        skid_head_tag  = skid_tag[entry];
      end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      el_data <= (skid_count != 3'd0) ? skid_head_data : read_data;
      el_tag  <= (skid_count != 3'd0) ? skid_head_tag : land_tag;
    end
    if (skid_push) begin
      skid_data[skid_write] <= read_data;
      skid_tag[skid_write]  <= land_tag;
    end
  end

endmodule
