// FFT engine

module dfe_fft #(
  parameter int NUM_BFU = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_sync_n,
  input  dfe_pkg::settings_t   settings,

  input  logic                 desc_valid,
  input  dfe_pkg::descriptor_t desc,
  output logic                 desc_take,
  input  logic                 cap_valid,
  input  logic [63:0]          cap_data,
  output logic                 cap_ready,
  input  logic                 cap_abort,

  output logic                 transform_start,
  output logic                 readout_start,
  output logic [1:0]           symbol_size,
  output logic [6:0]           symbol_num_rb,
  output logic [3:0]           symbol_index,
  output logic [3:0]           symbol_slot,
  input  logic                 read_valid,
  input  logic [10:0]          read_sample,
  output logic [63:0]          read_data,
  input  logic                 readout_done,

  input  logic                 tw_req,
  input  logic                 tw_write,
  input  logic [7:0]           tw_addr,
  input  logic [31:0]          tw_wdata,
  output logic                 tw_done,
  output logic                 tw_error,
  output logic [31:0]          tw_rdata,

  output logic                 busy,
  output logic [15:0]          fft_cycles,
  output logic                 saturated,
  output logic                 symbol_done,
  output logic                 cur_fast_active
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    READOUT
  } state_t;

  logic        aborted;
  state_t      state;
  logic        symbol_fast;
  logic [10:0] load_count;
  logic [10:0] load_last;
  logic        loaded;
  logic        take_word;
  logic [9:0]  load_word_index;
  logic        load_swap;
  logic [63:0] even_sample;
  logic [1:0][63:0] load_words;
  logic        load_write;
  logic        start;
  logic [10:0] schedule;
  logic [15:0] schedule_wide;
  logic [15:0] cycle_count;
  logic        access_pending;

  // Schedule outputs, read side
  logic        read_issue;
  logic        read_antenna;
  logic [3:0]  read_stage;
  logic        read_last_stage;
  logic        read_swap;
  logic [9:0]  read_low_word;
  logic [9:0]  read_high_word;
  logic [9:0]  angle_even;
  logic [9:0]  angle_odd;
  logic        transform_done;

  // Schedule outputs, write side
  logic [6:0]  write_start_delay;
  logic        write_issue;
  logic        write_antenna;
  logic        write_last_stage;
  logic        write_swap;
  logic [9:0]  write_low_word;
  logic [9:0]  write_high_word;

  // Bank ports
  logic [1:0][7:0]        ram_read_enable;
  logic [1:0][1:0][6:0]   ram_read_row;
  logic [1:0][7:0][63:0]  ram_read_data;
  logic [1:0][7:0]        ram_write_enable;
  logic [1:0][1:0][6:0]   ram_write_row;
  logic [1:0][1:0][63:0]  ram_write_data;

  logic [1:0][9:0]        port_word;
  logic [1:0][1:0]        port_active;
  logic [1:0][1:0][1:0]   read_select;
  logic [1:0][1:0][1:0]   read_select_1;
  logic [1:0][1:0][63:0]  bank_words;
  logic [9:0]             readout_word;
  logic                   readout_bank;

  // Read pipeline, one entry per stage after the schedule
  logic [2:0]  issue_valid;
  logic [2:0]  issue_swap;
  logic [2:0]  issue_last_stage;
  logic [2:0]  issue_antenna;
  logic [2:0]  issue_scale;
  logic [2:0]  readout_bank_pipe;
  logic [2:0]  readout_half_pipe;

  // Butterflies
  logic [NUM_BFU-1:0][31:0] operand_a;
  logic [NUM_BFU-1:0][31:0] operand_b;
  logic [NUM_BFU-1:0][31:0] sum_words;
  logic [NUM_BFU-1:0][31:0] product_words;
  logic [NUM_BFU-1:0]       unit_saturated;
  logic [16:0]              cosine_even;
  logic [16:0]              sine_even;
  logic [16:0]              cosine_odd;
  logic [16:0]              sine_odd;
  logic [1:0][1:0][63:0]    result_words;
  logic [1:0][9:0]          write_port_word;

  // Take a descriptor once the previous readout pass has ended
  assign desc_take = (state == IDLE) && desc_valid;
  assign cap_ready = (state == LOAD) && !loaded;
  assign take_word = cap_valid && cap_ready;
  assign start     = (state == LOAD) && loaded && !aborted && !tw_req && !access_pending;

  always_comb begin
    case (symbol_size)
      2'd0:    load_last = 11'd511;
      2'd1:    load_last = 11'd1023;
      default: load_last = 11'd2047;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      state         <= IDLE;
      readout_start <= 1'b0;
      symbol_done   <= 1'b0;
      fft_cycles    <= 16'd0;
    end else begin
      readout_start <= 1'b0;
      symbol_done   <= 1'b0;
      case (state)
        IDLE:
          if (desc_valid)
            state <= LOAD;
        LOAD:
          if (loaded && aborted)
            state <= IDLE;
          else if (start)
            state <= TRANSFORM;
        TRANSFORM:
          if (transform_done) begin
            state         <= READOUT;
            readout_start <= 1'b1;
            fft_cycles    <= cycle_count;
          end
        default:
          if (readout_done) begin
            state       <= IDLE;
            symbol_done <= 1'b1;
          end
      endcase
    end
  end

  // Mark a symbol that the arrival side withdrew during its load
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || desc_take) begin
      aborted <= 1'b0;
    end else if (cap_abort && state == LOAD) begin
      aborted <= 1'b1;
    end
  end

  // Hold the descriptor for the whole symbol
  always_ff @(posedge core_clk) begin
    if (desc_take) begin
      symbol_size   <= desc.size;
      symbol_num_rb <= desc.num_rb;
      symbol_fast   <= desc.fast;
      symbol_index  <= desc.symbol;
      symbol_slot   <= desc.slot;
    end
  end

  assign busy            = (state == TRANSFORM);
  assign cur_fast_active = (state != IDLE) && symbol_fast;
  assign transform_start = start;

  // Count the load
  always_ff @(posedge core_clk) begin
    if (desc_take) begin
      load_count <= 11'd0;
      loaded     <= 1'b0;
    end else if (take_word) begin
      load_count <= load_count + 11'd1;
      loaded     <= (load_count == load_last);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_word && !load_count[0])
      even_sample <= cap_data;
  end

  // Pair sample times into one word of each antenna
  assign load_word_index = load_count[10:1];
  assign load_swap       = ^load_word_index;
  assign load_write      = take_word && load_count[0];
  assign load_words[0]   = {cap_data[31:0], even_sample[31:0]};
  assign load_words[1]   = {cap_data[63:32], even_sample[63:32]};

  // Latch the scaling and count the transform
  always_ff @(posedge core_clk) begin
    if (start)
      schedule <= settings.schedule;
  end

  assign schedule_wide = {5'd0, schedule};

  always_ff @(posedge core_clk) begin
    if (start)
      cycle_count <= 16'd0;
    else if (busy)
      cycle_count <= cycle_count + 16'd1;
  end

  dfe_fft_address #(
    .NUM_BFU (NUM_BFU)
  ) u_read_address (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .start           (start),
    .size            (symbol_size),
    .valid           (read_issue),
    .antenna         (read_antenna),
    .stage           (read_stage),
    .last_stage      (read_last_stage),
    .swap            (read_swap),
    .low_word        (read_low_word),
    .high_word       (read_high_word),
    .angle_even      (angle_even),
    .angle_odd       (angle_odd),
    .done            (transform_done)
  );

  // Start the write-back schedule as many cycles behind as the butterflies take
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      write_start_delay <= 7'd0;
    else
      write_start_delay <= {write_start_delay[5:0], start};
  end

  dfe_fft_address #(
    .NUM_BFU (NUM_BFU)
  ) u_write_address (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .start           (write_start_delay[6]),
    .size            (symbol_size),
    .valid           (write_issue),
    .antenna         (write_antenna),
    .stage           (),
    .last_stage      (write_last_stage),
    .swap            (write_swap),
    .low_word        (write_low_word),
    .high_word       (write_high_word),
    .angle_even      (),
    .angle_odd       (),
    .done            ()
  );

  // Address the read ports
  assign readout_word = read_sample[10:1];
  assign readout_bank = ^readout_word;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_issue) begin
        port_word[bank] = (read_swap == bank[0]) ? read_low_word : read_high_word;
        for (int half = 0; half < 2; half++)
          port_active[bank][half] = (NUM_BFU == 4) || (read_antenna == half[0]);
      end else begin
        port_word[bank] = readout_word;
        for (int half = 0; half < 2; half++)
          port_active[bank][half] = read_valid && (readout_bank == bank[0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ram_read_enable <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++)
        for (int macro = 0; macro < 8; macro++)
          ram_read_enable[bank][macro] <= port_active[bank][macro / 4]
                                          && (port_word[bank][9:8] == macro[1:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++) begin
        ram_read_row[bank][half] <= port_word[bank][7:1];
        read_select[bank][half]  <= port_word[bank][9:8];
      end
  end

  // Register one macro of each antenna half
  always_ff @(posedge core_clk) begin
    read_select_1 <= read_select;
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++)
        bank_words[bank][half] <= ram_read_data[bank][{half[0], read_select_1[bank][half]}];
  end

  // Carry the butterfly pair along the read
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      issue_valid <= 3'd0;
    else
      issue_valid <= {issue_valid[1:0], read_issue};
  end

  always_ff @(posedge core_clk) begin
    issue_swap        <= {issue_swap[1:0], read_swap};
    issue_last_stage  <= {issue_last_stage[1:0], read_last_stage};
    issue_antenna     <= {issue_antenna[1:0], read_antenna};
    issue_scale       <= {issue_scale[1:0], schedule_wide[read_stage]};
    readout_bank_pipe <= {readout_bank_pipe[1:0], readout_bank};
    readout_half_pipe <= {readout_half_pipe[1:0], read_sample[0]};
  end

  // Hand the element of the readout to the demapper
  always_ff @(posedge core_clk) begin
    for (int half = 0; half < 2; half++)
      read_data[32 * half +: 32] <= bank_words[readout_bank_pipe[2]][half][32 * readout_half_pipe[2] +: 32];
  end

  dfe_twiddle u_twiddle (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .busy            (busy),
    .angle_valid     (read_issue),
    .angle_even      (angle_even),
    .angle_odd       (angle_odd),
    .cosine_even     (cosine_even),
    .sine_even       (sine_even),
    .cosine_odd      (cosine_odd),
    .sine_odd        (sine_odd),
    .tw_req          (tw_req),
    .tw_write        (tw_write),
    .tw_addr         (tw_addr),
    .tw_wdata        (tw_wdata),
    .tw_done         (tw_done),
    .tw_error        (tw_error),
    .tw_rdata        (tw_rdata),
    .access_pending  (access_pending)
  );

  dfe_fft_crossbar #(
    .NUM_BFU (NUM_BFU)
  ) u_crossbar (
    .read_swap        (issue_swap[2]),
    .read_last_stage  (issue_last_stage[2]),
    .read_antenna     (issue_antenna[2]),
    .bank_words       (bank_words),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .write_swap       (write_swap),
    .write_last_stage (write_last_stage),
    .sum_words        (sum_words),
    .product_words    (product_words),
    .write_words      (result_words)
  );

  for (genvar unit = 0; unit < NUM_BFU; unit++) begin : g_bfu
    dfe_fft_bfu u_bfu (
      .core_clk        (core_clk),
      .core_rst_sync_n (core_rst_sync_n),
      .valid           (issue_valid[2]),
      .scale           (issue_scale[2]),
      .operand_a       (operand_a[unit]),
      .operand_b       (operand_b[unit]),
      .cosine          ((unit % 2 == 0) ? cosine_even : cosine_odd),
      .sine            ((unit % 2 == 0) ? sine_even : sine_odd),
      .sum_word        (sum_words[unit]),
      .product_word    (product_words[unit]),
      .saturated       (unit_saturated[unit])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      saturated <= 1'b0;
    else
      saturated <= |unit_saturated;
  end

  // Address the write ports, from the load or from the butterflies
  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      write_port_word[bank] = load_write ? load_word_index
                            : (write_swap == bank[0]) ? write_low_word : write_high_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ram_write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++)
        for (int macro = 0; macro < 8; macro++)
          ram_write_enable[bank][macro] <= (write_port_word[bank][9:8] == macro[1:0])
            && (load_write ? (load_swap == bank[0])
                           : write_issue && ((NUM_BFU == 4) || (write_antenna == (macro >= 4))));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++) begin
        ram_write_row[bank][half]  <= write_port_word[bank][7:1];
        ram_write_data[bank][half] <= load_write ? load_words[half] : result_words[bank][half];
      end
  end

  // Bank 0 macros
  dfe_ram_bank u_bank0_ram0 (
    .clk (core_clk), .read_enable (ram_read_enable[0][0]), .read_address (ram_read_row[0][0]),
    .read_data (ram_read_data[0][0]), .write_enable (ram_write_enable[0][0]),
    .write_address (ram_write_row[0][0]), .write_data (ram_write_data[0][0]));
  dfe_ram_bank u_bank0_ram1 (
    .clk (core_clk), .read_enable (ram_read_enable[0][1]), .read_address (ram_read_row[0][0]),
    .read_data (ram_read_data[0][1]), .write_enable (ram_write_enable[0][1]),
    .write_address (ram_write_row[0][0]), .write_data (ram_write_data[0][0]));
  dfe_ram_bank u_bank0_ram2 (
    .clk (core_clk), .read_enable (ram_read_enable[0][2]), .read_address (ram_read_row[0][0]),
    .read_data (ram_read_data[0][2]), .write_enable (ram_write_enable[0][2]),
    .write_address (ram_write_row[0][0]), .write_data (ram_write_data[0][0]));
  dfe_ram_bank u_bank0_ram3 (
    .clk (core_clk), .read_enable (ram_read_enable[0][3]), .read_address (ram_read_row[0][0]),
    .read_data (ram_read_data[0][3]), .write_enable (ram_write_enable[0][3]),
    .write_address (ram_write_row[0][0]), .write_data (ram_write_data[0][0]));
  dfe_ram_bank u_bank0_ram4 (
    .clk (core_clk), .read_enable (ram_read_enable[0][4]), .read_address (ram_read_row[0][1]),
    .read_data (ram_read_data[0][4]), .write_enable (ram_write_enable[0][4]),
    .write_address (ram_write_row[0][1]), .write_data (ram_write_data[0][1]));
  dfe_ram_bank u_bank0_ram5 (
    .clk (core_clk), .read_enable (ram_read_enable[0][5]), .read_address (ram_read_row[0][1]),
    .read_data (ram_read_data[0][5]), .write_enable (ram_write_enable[0][5]),
    .write_address (ram_write_row[0][1]), .write_data (ram_write_data[0][1]));
  dfe_ram_bank u_bank0_ram6 (
    .clk (core_clk), .read_enable (ram_read_enable[0][6]), .read_address (ram_read_row[0][1]),
    .read_data (ram_read_data[0][6]), .write_enable (ram_write_enable[0][6]),
    .write_address (ram_write_row[0][1]), .write_data (ram_write_data[0][1]));
  dfe_ram_bank u_bank0_ram7 (
    .clk (core_clk), .read_enable (ram_read_enable[0][7]), .read_address (ram_read_row[0][1]),
    .read_data (ram_read_data[0][7]), .write_enable (ram_write_enable[0][7]),
    .write_address (ram_write_row[0][1]), .write_data (ram_write_data[0][1]));

  // Bank 1 macros
  dfe_ram_bank u_bank1_ram0 (
    .clk (core_clk), .read_enable (ram_read_enable[1][0]), .read_address (ram_read_row[1][0]),
    .read_data (ram_read_data[1][0]), .write_enable (ram_write_enable[1][0]),
    .write_address (ram_write_row[1][0]), .write_data (ram_write_data[1][0]));
  dfe_ram_bank u_bank1_ram1 (
    .clk (core_clk), .read_enable (ram_read_enable[1][1]), .read_address (ram_read_row[1][0]),
    .read_data (ram_read_data[1][1]), .write_enable (ram_write_enable[1][1]),
    .write_address (ram_write_row[1][0]), .write_data (ram_write_data[1][0]));
  dfe_ram_bank u_bank1_ram2 (
    .clk (core_clk), .read_enable (ram_read_enable[1][2]), .read_address (ram_read_row[1][0]),
    .read_data (ram_read_data[1][2]), .write_enable (ram_write_enable[1][2]),
    .write_address (ram_write_row[1][0]), .write_data (ram_write_data[1][0]));
  dfe_ram_bank u_bank1_ram3 (
    .clk (core_clk), .read_enable (ram_read_enable[1][3]), .read_address (ram_read_row[1][0]),
    .read_data (ram_read_data[1][3]), .write_enable (ram_write_enable[1][3]),
    .write_address (ram_write_row[1][0]), .write_data (ram_write_data[1][0]));
  dfe_ram_bank u_bank1_ram4 (
    .clk (core_clk), .read_enable (ram_read_enable[1][4]), .read_address (ram_read_row[1][1]),
    .read_data (ram_read_data[1][4]), .write_enable (ram_write_enable[1][4]),
    .write_address (ram_write_row[1][1]), .write_data (ram_write_data[1][1]));
  dfe_ram_bank u_bank1_ram5 (
    .clk (core_clk), .read_enable (ram_read_enable[1][5]), .read_address (ram_read_row[1][1]),
    .read_data (ram_read_data[1][5]), .write_enable (ram_write_enable[1][5]),
    .write_address (ram_write_row[1][1]), .write_data (ram_write_data[1][1]));
  dfe_ram_bank u_bank1_ram6 (
    .clk (core_clk), .read_enable (ram_read_enable[1][6]), .read_address (ram_read_row[1][1]),
    .read_data (ram_read_data[1][6]), .write_enable (ram_write_enable[1][6]),
    .write_address (ram_write_row[1][1]), .write_data (ram_write_data[1][1]));
  dfe_ram_bank u_bank1_ram7 (
    .clk (core_clk), .read_enable (ram_read_enable[1][7]), .read_address (ram_read_row[1][1]),
    .read_data (ram_read_data[1][7]), .write_enable (ram_write_enable[1][7]),
    .write_address (ram_write_row[1][1]), .write_data (ram_write_data[1][1]));

endmodule
