// Core register end

module dfe_core_regs (
  input  logic               core_clk,
  input  logic               core_rst_sync_n,
  input  logic               hresetn,
  input  dfe_pkg::settings_t settings_written,
  input  logic               request_toggle,
  input  logic               request_write,
  input  logic [9:0]         request_address,
  input  logic [31:0]        request_wdata,
  output logic               response_toggle,
  output logic               response_error,
  output logic [31:0]        response_rdata,
  output dfe_pkg::settings_t settings,
  output logic               tw_req,
  output logic               tw_write,
  output logic [7:0]         tw_addr,
  output logic [31:0]        tw_wdata,
  input  logic               tw_done,
  input  logic               tw_error,
  input  logic [31:0]        tw_rdata,
  output logic               peak_fill_clear,
  input  logic               busy,
  input  logic [15:0]        fft_cycles,
  input  logic               saturated,
  input  logic               symbol_done,
  input  logic               overflow,
  input  logic [15:0]        drop_count,
  input  logic [10:0]        peak_fill,
  input  logic               late_update,
  input  logic [15:0]        time_offset,
  input  logic [31:0]        freq_corr,
  input  logic               core_is_fast
);

  // Word addresses
  localparam logic [9:0] ADDRESS_COMMIT       = 10'h020;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h021;
  localparam logic [9:0] ADDRESS_STATUS_CLEAR = 10'h022;
  localparam logic [9:0] ADDRESS_FFT_CYCLES   = 10'h023;
  localparam logic [9:0] ADDRESS_DROP_COUNT   = 10'h024;
  localparam logic [9:0] ADDRESS_PEAK_FILL    = 10'h025;
  localparam logic [9:0] ADDRESS_FREQ_CORR    = 10'h026;
  localparam logic [9:0] ADDRESS_TIME_OFFSET  = 10'h027;
  localparam logic [9:0] ADDRESS_SYMBOL_COUNT = 10'h028;

  localparam dfe_pkg::settings_t RESET_SETTINGS = '{
    part_size:      2'd2,
    part_num_rb:    7'd106,
    part_fast:      1'b1,
    window_backoff: 8'd8,
    schedule:       11'h7FF,
    default:        '0
  };

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TWIDDLE_WAIT,
    TWIDDLE_DRAIN
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic          bus_running;
  logic          core_running;
  logic          crossing_clear;
  logic          request_new;
  logic          access_write;
  logic [9:0]    access_address;
  logic [31:0]   access_wdata;
  logic          twiddle_access;
  logic          serving;
  logic          clear_write;
  logic          overflow_flag;
  logic          saturated_flag;
  logic          late_update_flag;
  logic [31:0]   symbol_count;
  logic [31:0]   status_rdata;

  // Follow the bus requests and the bus reset
  dfe_sync u_sync_request (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request_toggle),
    .q(request_seen)
  );

  dfe_sync u_sync_bus_reset (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(hresetn),
    .q(bus_running)
  );

  // Stay clear for one edge after the core reset, so that a request sent before the reset and seen only
  // after it is answered with ERROR rather than served
  always_ff @(posedge core_clk)
    core_running <= core_rst_sync_n;

  // While either end is in reset, follow the request toggle with an ERROR answer and serve nothing
  assign crossing_clear = !core_rst_sync_n || !core_running || !bus_running;

  // Capture the held request
  assign request_new = state == IDLE && request_seen != response_toggle;

  always_ff @(posedge core_clk) begin
    if (request_new) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  assign twiddle_access = access_address[9:8] == 2'b01;
  assign serving = state == DECODE && !crossing_clear;
  assign clear_write = serving && access_write && access_address == ADDRESS_STATUS_CLEAR;

  // Serve the access
  always_ff @(posedge core_clk) begin
    if (crossing_clear) begin
      // Let a twiddle access cut by a bus reset finish, so that its tw_done is not taken for the next request
      state <= IDLE;
      if (core_rst_sync_n && (state == TWIDDLE_WAIT || state == TWIDDLE_DRAIN) && !tw_done)
        state <= TWIDDLE_DRAIN;
      response_toggle <= request_seen;
      // Change the error word only with the toggle, or while the bus side is in reset and takes no answer,
      // since the bus side may be sampling it until it has seen the toggle
      if (request_seen != response_toggle || !bus_running)
        response_error <= 1'b1;
      tw_req <= 1'b0;
    end else begin
      tw_req <= 1'b0;
      case (state)
        IDLE: begin
          if (request_new)
            state <= DECODE;
        end
        DECODE: begin
          if (twiddle_access) begin
            state <= TWIDDLE_WAIT;
            tw_req <= 1'b1;
          end else begin
            state <= IDLE;
            response_toggle <= request_seen;
            response_error <= 1'b0;
          end
        end
        TWIDDLE_WAIT: begin
          if (tw_done) begin
            state <= IDLE;
            response_toggle <= request_seen;
            response_error <= tw_error;
          end
        end
        default: begin
          if (tw_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // Start the twiddle access
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      tw_write <= access_write;
      tw_addr <= access_address[7:0];
      tw_wdata <= access_wdata;
    end
  end

  // Return the read data
  always_comb begin
    status_rdata = '0;
    case (access_address)
      ADDRESS_STATUS: begin
        status_rdata[5:0] = {settings.enable, core_is_fast, late_update_flag, saturated_flag, overflow_flag, busy};
      end
      ADDRESS_FFT_CYCLES: begin
        status_rdata[15:0] = fft_cycles;
      end
      ADDRESS_DROP_COUNT: begin
        status_rdata[15:0] = drop_count;
      end
      ADDRESS_PEAK_FILL: begin
        status_rdata[10:0] = peak_fill;
      end
      ADDRESS_FREQ_CORR: begin
        status_rdata = freq_corr;
      end
      ADDRESS_TIME_OFFSET: begin
        status_rdata[15:0] = time_offset;
      end
      ADDRESS_SYMBOL_COUNT: begin
        status_rdata = symbol_count;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE)
      response_rdata <= access_write ? 32'd0 : status_rdata;
    else if (state == TWIDDLE_WAIT && tw_done)
      response_rdata <= tw_rdata;
  end

  // Take a commit
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      settings <= RESET_SETTINGS;
    end else begin
      if (serving && access_write && access_address == ADDRESS_COMMIT) begin
        settings <= settings_written;
      end
    end
  end

  // Keep the sticky flags, a new event wins over a clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      overflow_flag <= 1'b0;
      saturated_flag <= 1'b0;
      late_update_flag <= 1'b0;
      peak_fill_clear <= 1'b0;
    end else begin
      overflow_flag <= overflow || (overflow_flag && !(clear_write && access_wdata[1]));
      saturated_flag <= saturated || (saturated_flag && !(clear_write && access_wdata[2]));
      late_update_flag <= late_update || (late_update_flag && !(clear_write && access_wdata[3]));
      peak_fill_clear <= clear_write && access_wdata[8];
    end
  end

  // Count the symbols read out
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      symbol_count <= '0;
    else if (symbol_done)
      symbol_count <= symbol_count + 32'd1;
  end

endmodule
