// AHB-Lite register slave

module dfe_ahb_regs (
  input  logic               hclk_int,
  input  logic               hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  // Only htrans[1] tells a transfer from IDLE or BUSY, since the slave treats SEQ like NONSEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic               ahb_hready,
  input  logic [31:0]        ahb_hwdata,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  input  logic               core_rst_sync_n,
  output dfe_pkg::settings_t settings_written,
  output logic               request_toggle,
  output logic               request_write,
  output logic [9:0]         request_address,
  output logic [31:0]        request_wdata,
  input  logic               response_toggle,
  input  logic               response_error,
  input  logic [31:0]        response_rdata
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL          = 10'h001;
  localparam logic [9:0] ADDRESS_PART          = 10'h002;
  localparam logic [9:0] ADDRESS_WINDOW        = 10'h003;
  localparam logic [9:0] ADDRESS_SCHEDULE      = 10'h004;
  localparam logic [9:0] ADDRESS_FREQ          = 10'h005;
  localparam logic [9:0] ADDRESS_LOOP          = 10'h006;
  localparam logic [9:0] ADDRESS_SSB_CFG       = 10'h007;
  localparam logic [9:0] ADDRESS_CORESET_CFG   = 10'h008;
  localparam logic [9:0] ADDRESS_CORESET_SHIFT = 10'h009;
  localparam logic [9:0] ADDRESS_TRS_CFG       = 10'h00A;
  localparam logic [9:0] ADDRESS_TRS_CINIT0    = 10'h00B;
  localparam logic [9:0] ADDRESS_TRS_CINIT1    = 10'h00C;
  localparam logic [9:0] ADDRESS_REVISION      = 10'h00D;
  localparam logic [9:0] ADDRESS_PHASE0        = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h5744_4645;

  localparam dfe_pkg::settings_t RESET_SETTINGS = '{
    part_size:      2'd2,
    part_num_rb:    7'd106,
    part_fast:      1'b1,
    window_backoff: 8'd8,
    schedule:       11'h7FF,
    default:        '0
  };

  typedef enum logic [2:0] {
    IDLE,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND,
    LOCAL_WAIT
  } bus_state_t;

  bus_state_t  state;
  logic        phase_end;
  logic        take;
  logic        word_access;
  logic        core_address;
  logic        setting_write;
  logic        data_write;
  logic [9:0]  data_address;
  logic        core_ready;
  logic        response_seen;
  logic        settled;
  logic        words_free;
  logic        issue;
  logic [1:0]  bus_reset_edges;
  logic        crossing_restart;
  logic        clear_pending;
  logic [31:0] core_rdata;
  logic [31:0] local_rdata;
  logic [3:0]  metal_revision;

  // Decode the address phase, only once the own data phase has ended
  assign phase_end = ahb_hready && ahb_hreadyout;
  assign take = ahb_hsel && phase_end && ahb_htrans[1];
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign core_address = ahb_haddr[11:10] == 2'b01 || (ahb_haddr[11:7] == 5'b00001 && ahb_haddr[6:2] <= 5'd8);

  // Follow the core reset and the responses
  dfe_sync u_sync_core_ready (
    .clk(hclk_int),
    .rst_n(1'b1),
    .d(core_rst_sync_n),
    .q(core_ready)
  );

  dfe_sync u_sync_response (
    .clk(hclk_int),
    .rst_n(1'b1),
    .d(response_toggle),
    .q(response_seen)
  );

  // The core reads the request words and the written settings until its answer is seen here, also across
  // a bus reset. While the core is seen in reset it serves nothing, so they need not wait then, which also
  // keeps the bus side from waiting on a core whose clocks are stopped in reset.
  assign settled = response_seen == request_toggle;
  assign words_free = settled || !core_ready;

  // Run the bus transfers
  always_ff @(posedge hclk_int) begin
    if (!hresetn) begin
      state <= IDLE;
      setting_write <= 1'b0;
    end else begin
      if (phase_end) begin
        setting_write <= take && word_access && !core_address && ahb_hwrite;
        if (!take)
          state <= IDLE;
        else if (!word_access)
          state <= ERROR_FIRST;
        else if (!core_address)
          state <= words_free ? IDLE : LOCAL_WAIT;
        else if (!core_ready)
          state <= ERROR_FIRST;
        else
          state <= CORE_ISSUE;
      end else begin
        case (state)
          CORE_ISSUE: begin
            if (!core_ready)
              state <= ERROR_FIRST;
            else if (settled)
              state <= CORE_WAIT;
          end
          CORE_WAIT: begin
            if (settled)
              state <= response_error ? ERROR_FIRST : CORE_DONE;
          end
          LOCAL_WAIT: begin
            if (words_free)
              state <= IDLE;
          end
          ERROR_FIRST: begin
            state <= ERROR_SECOND;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Issue a core request once the core has answered the one before
  assign issue = hresetn && state == CORE_ISSUE && core_ready && settled;

  // Count the edges of a bus reset
  always_ff @(posedge hclk_int)
    bus_reset_edges <= {bus_reset_edges[0], !hresetn};

  // Restart the handshake from 0 only with both ends in reset. A request in flight is carried across a bus
  // reset alone, and after three edges of it any earlier request has been answered in time for its answer
  // to arrive before the next request. The write flag restarts with the toggle, so that the core can see
  // no more than a read.
  assign crossing_restart = !hresetn && &bus_reset_edges && !core_ready;

  always_ff @(posedge hclk_int) begin
    if (crossing_restart) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
      request_write <= data_write;
    end
  end

  // Hold the data phase and the core request
  always_ff @(posedge hclk_int) begin
    if (take) begin
      data_write <= ahb_hwrite;
      data_address <= ahb_haddr[11:2];
    end
    if (issue) begin
      request_address <= data_address;
      request_wdata <= ahb_hwdata;
    end
    if (state == CORE_WAIT && settled)
      core_rdata <= response_rdata;
  end

  // Read the metal revision from its tie cells
  dfe_metal_revision #(
    .WIDTH(4),
    .VALUE(dfe_pkg::METAL_REVISION)
  ) u_revision (
    .value(metal_revision)
  );

  // Clear the setting registers after a bus reset only once the core has answered, since a commit in
  // flight may still take them
  always_ff @(posedge hclk_int) begin
    if (!hresetn)
      clear_pending <= 1'b1;
    else if (words_free)
      clear_pending <= 1'b0;
  end

  // Write the setting registers
  always_ff @(posedge hclk_int) begin
    if (clear_pending && words_free) begin
      settings_written <= RESET_SETTINGS;
    end else if (setting_write && state == IDLE) begin
      case (data_address)
        ADDRESS_CTRL: begin
          settings_written.enable <= ahb_hwdata[0];
        end
        ADDRESS_PART: begin
          settings_written.part_size <= ahb_hwdata[1:0];
          settings_written.part_num_rb <= ahb_hwdata[8:2];
          settings_written.part_fast <= ahb_hwdata[9];
        end
        ADDRESS_WINDOW: begin
          settings_written.window_backoff <= ahb_hwdata[7:0];
        end
        ADDRESS_SCHEDULE: begin
          settings_written.schedule <= ahb_hwdata[10:0];
        end
        ADDRESS_FREQ: begin
          settings_written.freq <= ahb_hwdata;
        end
        ADDRESS_LOOP: begin
          settings_written.loop_kf <= ahb_hwdata[15:0];
          settings_written.loop_threshold <= ahb_hwdata[23:16];
          settings_written.loop_freq_en <= ahb_hwdata[24];
          settings_written.loop_time_en <= ahb_hwdata[25];
        end
        ADDRESS_SSB_CFG: begin
          settings_written.ssb_first_sc <= ahb_hwdata[11:0];
          settings_written.ssb_symbols <= ahb_hwdata[25:12];
        end
        ADDRESS_CORESET_CFG: begin
          settings_written.coreset_num_rb <= ahb_hwdata[6:0];
          settings_written.coreset_first_rb <= ahb_hwdata[13:7];
          settings_written.coreset_duration <= ahb_hwdata[15:14];
          settings_written.coreset_l <= ahb_hwdata[17:16];
          settings_written.coreset_r <= ahb_hwdata[19:18];
          settings_written.coreset_interleaved <= ahb_hwdata[20];
          settings_written.coreset_start <= ahb_hwdata[24:21];
        end
        ADDRESS_CORESET_SHIFT: begin
          settings_written.coreset_shift <= ahb_hwdata[8:0];
        end
        ADDRESS_TRS_CFG: begin
          settings_written.trs_l1 <= ahb_hwdata[3:0];
          settings_written.trs_l2 <= ahb_hwdata[7:4];
          settings_written.trs_k0 <= ahb_hwdata[9:8];
          settings_written.trs_rb <= ahb_hwdata[16:10];
          settings_written.trs_num_rb <= ahb_hwdata[23:17];
          settings_written.trs_enable <= ahb_hwdata[24];
        end
        ADDRESS_TRS_CINIT0: begin
          settings_written.trs_cinit0 <= ahb_hwdata[30:0];
        end
        ADDRESS_TRS_CINIT1: begin
          settings_written.trs_cinit1 <= ahb_hwdata[30:0];
        end
        default: begin
          for (int l = 0; l < 14; l++)
            if (data_address == ADDRESS_PHASE0 + 10'(l))
              settings_written.phase[l * 16 +: 16] <= ahb_hwdata[15:0];
        end
      endcase
    end
  end

  // Read the setting registers
  always_comb begin
    local_rdata = '0;
    case (data_address)
      ADDRESS_ID: begin
        local_rdata = ID_VALUE;
      end
      ADDRESS_REVISION: begin
        local_rdata[3:0] = metal_revision;
      end
      ADDRESS_CTRL: begin
        local_rdata[0] = settings_written.enable;
      end
      ADDRESS_PART: begin
        local_rdata[9:0] = {settings_written.part_fast, settings_written.part_num_rb, settings_written.part_size};
      end
      ADDRESS_WINDOW: begin
        local_rdata[7:0] = settings_written.window_backoff;
      end
      ADDRESS_SCHEDULE: begin
        local_rdata[10:0] = settings_written.schedule;
      end
      ADDRESS_FREQ: begin
        local_rdata = settings_written.freq;
      end
      ADDRESS_LOOP: begin
        local_rdata[25:0] = {settings_written.loop_time_en, settings_written.loop_freq_en,
                             settings_written.loop_threshold, settings_written.loop_kf};
      end
      ADDRESS_SSB_CFG: begin
        local_rdata[25:0] = {settings_written.ssb_symbols, settings_written.ssb_first_sc};
      end
      ADDRESS_CORESET_CFG: begin
        local_rdata[24:0] = {settings_written.coreset_start, settings_written.coreset_interleaved,
                             settings_written.coreset_r, settings_written.coreset_l,
                             settings_written.coreset_duration, settings_written.coreset_first_rb,
                             settings_written.coreset_num_rb};
      end
      ADDRESS_CORESET_SHIFT: begin
        local_rdata[8:0] = settings_written.coreset_shift;
      end
      ADDRESS_TRS_CFG: begin
        local_rdata[24:0] = {settings_written.trs_enable, settings_written.trs_num_rb, settings_written.trs_rb,
                             settings_written.trs_k0, settings_written.trs_l2, settings_written.trs_l1};
      end
      ADDRESS_TRS_CINIT0: begin
        local_rdata[30:0] = settings_written.trs_cinit0;
      end
      ADDRESS_TRS_CINIT1: begin
        local_rdata[30:0] = settings_written.trs_cinit1;
      end
      default: begin
        for (int l = 0; l < 14; l++)
          if (data_address == ADDRESS_PHASE0 + 10'(l))
            local_rdata[15:0] = settings_written.phase[l * 16 +: 16];
      end
    endcase
  end

  // Drive the data phase
  assign ahb_hreadyout = !(state == CORE_ISSUE || state == CORE_WAIT || state == LOCAL_WAIT ||
                           state == ERROR_FIRST);
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;
  assign ahb_hrdata = state == CORE_DONE ? core_rdata : local_rdata;

endmodule
