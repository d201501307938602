// Walpolar-DFE top level

module walpolar_dfe #(
  parameter int NUM_BFU = 4
) (
  input  logic         rf_clk,
  input  logic         rf_rst_n,
  input  logic         rx_valid,
  input  logic [15:0]  rx_ant0_i,
  input  logic [15:0]  rx_ant0_q,
  input  logic [15:0]  rx_ant1_i,
  input  logic [15:0]  rx_ant1_q,
  input  logic         pll_fast_clk,
  input  logic         pll_slow_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  // scan_en reaches the scan flops only once the flow inserts them
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         el_valid,
  output logic [63:0]  el_data,
  output logic [23:0]  el_tag,
  input  logic         el_ready,
  output logic         core_clk_out,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Burst, protection and lock carry nothing that the slave needs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         dfab_clk,
  input  logic         dfab_rst_n,
  input  logic [287:0] dfab_in,
  output logic [287:0] dfab_out
);

  import dfe_pkg::*;

  // Clocks and resets
  logic        core_clk;
  logic        rf_clk_int;
  logic        hclk_int;
  logic        dfab_clk_int;
  logic        core_rst_sync_n;
  logic        rf_rst_sync_n;
  logic        link_stop;
  logic        link_hold;
  logic        core_is_fast;
  logic        fast_work_pending;
  logic        link_idle;

  // Settings and register crossing
  settings_t   settings;
  settings_t   settings_written;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // Sample path
  logic        fifo_pop;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_restart;
  logic        nco_advance;
  logic        nco_clear;
  logic        nco_load;
  logic [31:0] nco_freq;
  logic [15:0] nco_phase;
  logic [31:0] rotation_phase;
  logic        rotation_valid;
  logic [63:0] rotation_data;
  logic        rotation_first;
  logic        rotation_last;
  logic        rotation_abort;
  logic        rotated_valid;
  logic [63:0] rotated_data;
  logic        rotated_first;
  logic        rotated_last;
  logic        rotated_abort;
  logic        rotated_saturated;
  logic        cap_abort;
  descriptor_t arrival_desc;
  logic        arrival_active;

  // Capture to engine
  logic        desc_valid;
  descriptor_t desc;
  logic        desc_take;
  logic        cap_valid;
  logic [63:0] cap_data;
  logic        cap_ready;

  // Engine to readout
  logic        transform_start;
  logic        readout_start;
  logic [1:0]  symbol_size;
  logic [6:0]  symbol_num_rb;
  logic [3:0]  symbol_index;
  logic [3:0]  symbol_slot;
  logic        read_valid;
  logic [10:0] read_sample;
  logic [63:0] read_data;
  logic        readout_done;

  // Tracking
  logic        trs_valid;
  logic [63:0] trs_data;
  logic        trs_first;
  logic        trs_last;
  logic        trs_second;
  logic [3:0]  trs_slot;
  logic        trk_update;
  logic [31:0] trk_freq_corr;
  logic [1:0]  trk_step;
  logic [3:0]  trk_slot;
  logic [3:0]  trk_symbol;
  logic        trk_restarted;
  logic        loop_stop;
  logic        loop_restart;
  logic [31:0] freq_corr;

  // Twiddle access
  logic        tw_req;
  logic        tw_write;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;
  logic        tw_done;
  logic        tw_error;
  logic [31:0] tw_rdata;

  // Status
  logic [10:0] peak_fill;
  logic        overflow;
  logic [15:0] drop_count;
  logic        queue_has_fast;
  logic        backlog_small;
  logic        peak_fill_clear;
  logic        late_update;
  logic [15:0] time_offset;
  logic        busy;
  logic [15:0] fft_cycles;
  logic        saturated;
  logic        symbol_done;
  logic        cur_fast_active;

  // Clock control
  assign fast_work_pending = cur_fast_active || queue_has_fast;
  assign link_idle = !el_valid;

  dfe_clock_ctrl u_clock_ctrl (
    .pll_fast_clk(pll_fast_clk),
    .pll_slow_clk(pll_slow_clk),
    .rf_clk(rf_clk),
    .hclk(hclk),
    .dfab_clk(dfab_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .rf_rst_n(rf_rst_n),
    .target_fast(settings.part_fast),
    .fast_work_pending(fast_work_pending),
    .backlog_small(backlog_small),
    .link_idle(link_idle),
    .core_clk(core_clk),
    .core_clk_out(core_clk_out),
    .rf_clk_int(rf_clk_int),
    .hclk_int(hclk_int),
    .dfab_clk_int(dfab_clk_int),
    .core_rst_sync_n(core_rst_sync_n),
    .rf_rst_sync_n(rf_rst_sync_n),
    .link_stop(link_stop),
    .link_hold(link_hold),
    .core_is_fast(core_is_fast)
  );

  // Sample path
  dfe_rf_if u_rf_if (
    .rf_clk_int(rf_clk_int),
    .rf_rst_sync_n(rf_rst_sync_n),
    .rx_valid(rx_valid),
    .rx_ant0_i(rx_ant0_i),
    .rx_ant0_q(rx_ant0_q),
    .rx_ant1_i(rx_ant1_i),
    .rx_ant1_q(rx_ant1_q),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .fifo_pop(fifo_pop),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_restart(fifo_restart)
  );

  dfe_timing_loop u_timing_loop (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .settings(settings),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_restart(fifo_restart),
    .fifo_pop(fifo_pop),
    .trk_update(trk_update),
    .trk_freq_corr(trk_freq_corr),
    .trk_step(trk_step),
    .trk_slot(trk_slot),
    .trk_symbol(trk_symbol),
    .trk_restarted(trk_restarted),
    .nco_advance(nco_advance),
    .nco_clear(nco_clear),
    .nco_load(nco_load),
    .nco_freq(nco_freq),
    .nco_phase(nco_phase),
    .rot_valid(rotation_valid),
    .rot_data(rotation_data),
    .rot_first(rotation_first),
    .rot_last(rotation_last),
    .rot_abort(rotation_abort),
    .arrival_desc(arrival_desc),
    .arrival_active(arrival_active),
    .loop_stop(loop_stop),
    .loop_restart(loop_restart),
    .late_update(late_update),
    .time_offset(time_offset)
  );

  dfe_nco u_nco (
    .clk(core_clk),
    .advance(nco_advance),
    .clear(nco_clear),
    .load(nco_load),
    .freq(nco_freq),
    .phase_term(nco_phase),
    .phase(rotation_phase)
  );

  dfe_rotator u_rotator (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(rotation_valid),
    .in_phase(rotation_phase),
    .in_data(rotation_data),
    .in_first(rotation_first),
    .in_last(rotation_last),
    .in_abort(rotation_abort),
    .out_valid(rotated_valid),
    .out_data(rotated_data),
    .out_first(rotated_first),
    .out_last(rotated_last),
    .out_abort(rotated_abort),
    .out_saturated(rotated_saturated)
  );

  dfe_capture u_capture (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(rotated_valid),
    .in_data(rotated_data),
    .in_first(rotated_first),
    .in_last(rotated_last),
    .in_abort(rotated_abort),
    .arrival_desc(arrival_desc),
    .arrival_active(arrival_active),
    .loop_stop(loop_stop),
    .loop_restart(loop_restart),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_take(desc_take),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .cap_abort(cap_abort),
    // The fill level has no register of its own, only its peak
    // verilator lint_off PINCONNECTEMPTY
    .fill(),
    // verilator lint_on PINCONNECTEMPTY
    .peak_fill(peak_fill),
    .overflow(overflow),
    .drop_count(drop_count),
    .queue_has_fast(queue_has_fast),
    .backlog_small(backlog_small),
    .peak_fill_clear(peak_fill_clear)
  );

  // Engine, readout and tracking
  dfe_fft #(
    .NUM_BFU(NUM_BFU)
  ) u_fft (
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .settings(settings),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_take(desc_take),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .cap_abort(cap_abort),
    .transform_start(transform_start),
    .readout_start(readout_start),
    .symbol_size(symbol_size),
    .symbol_num_rb(symbol_num_rb),
    .symbol_index(symbol_index),
    .symbol_slot(symbol_slot),
    .read_valid(read_valid),
    .read_sample(read_sample),
    .read_data(read_data),
    .readout_done(readout_done),
    .tw_req(tw_req),
    .tw_write(tw_write),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_done(tw_done),
    .tw_error(tw_error),
    .tw_rdata(tw_rdata),
    .busy(busy),
    .fft_cycles(fft_cycles),
    .saturated(saturated),
    .symbol_done(symbol_done),
    .cur_fast_active(cur_fast_active)
  );

  dfe_demapper u_demapper (
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .settings(settings),
    .transform_start(transform_start),
    .readout_start(readout_start),
    .symbol_size(symbol_size),
    .symbol_num_rb(symbol_num_rb),
    .symbol_index(symbol_index),
    .symbol_slot(symbol_slot),
    .read_valid(read_valid),
    .read_sample(read_sample),
    .read_data(read_data),
    .readout_done(readout_done),
    .el_valid(el_valid),
    .el_data(el_data),
    .el_tag(el_tag),
    .el_ready(el_ready),
    .link_stop(link_stop),
    .link_hold(link_hold),
    .trs_valid(trs_valid),
    .trs_data(trs_data),
    .trs_first(trs_first),
    .trs_last(trs_last),
    .trs_second(trs_second),
    .trs_slot(trs_slot)
  );

  dfe_tracking u_tracking (
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .settings(settings),
    .desc_take(desc_take),
    .desc(desc),
    .loop_stop(loop_stop),
    .loop_restart(loop_restart),
    .transform_start(transform_start),
    .symbol_size(symbol_size),
    .symbol_index(symbol_index),
    .trs_valid(trs_valid),
    .trs_data(trs_data),
    .trs_first(trs_first),
    .trs_last(trs_last),
    .trs_second(trs_second),
    .trs_slot(trs_slot),
    .trk_update(trk_update),
    .trk_freq_corr(trk_freq_corr),
    .trk_step(trk_step),
    .trk_slot(trk_slot),
    .trk_symbol(trk_symbol),
    .trk_restarted(trk_restarted),
    .freq_corr(freq_corr)
  );

  // Registers
  dfe_ahb_regs u_ahb_regs (
    .hclk_int(hclk_int),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_rst_sync_n(core_rst_sync_n),
    .settings_written(settings_written),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  dfe_core_regs u_core_regs (
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .hresetn(hresetn),
    .settings_written(settings_written),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .settings(settings),
    .tw_req(tw_req),
    .tw_write(tw_write),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_done(tw_done),
    .tw_error(tw_error),
    .tw_rdata(tw_rdata),
    .peak_fill_clear(peak_fill_clear),
    .busy(busy),
    .fft_cycles(fft_cycles),
    .saturated(saturated || rotated_saturated),
    .symbol_done(symbol_done),
    .overflow(overflow),
    .drop_count(drop_count),
    .peak_fill(peak_fill),
    .late_update(late_update),
    .time_offset(time_offset),
    .freq_corr(freq_corr),
    .core_is_fast(core_is_fast)
  );

  // Fabric pass-through
  dfe_passthru u_passthru (
    .dfab_clk_int(dfab_clk_int),
    .dfab_rst_n(dfab_rst_n),
    .dfab_in(dfab_in),
    .dfab_out(dfab_out)
  );

  // Scan outputs, held at 0 outside test mode
  dfe_scan_gate u_scan_gate0 (
    .scan_tail(scan_in[0]),
    .test_mode(test_mode),
    .scan_out(scan_out[0])
  );

  dfe_scan_gate u_scan_gate1 (
    .scan_tail(scan_in[1]),
    .test_mode(test_mode),
    .scan_out(scan_out[1])
  );

  dfe_scan_gate u_scan_gate2 (
    .scan_tail(scan_in[2]),
    .test_mode(test_mode),
    .scan_out(scan_out[2])
  );

  dfe_scan_gate u_scan_gate3 (
    .scan_tail(scan_in[3]),
    .test_mode(test_mode),
    .scan_out(scan_out[3])
  );

  dfe_scan_gate u_scan_gate4 (
    .scan_tail(scan_in[4]),
    .test_mode(test_mode),
    .scan_out(scan_out[4])
  );

  dfe_scan_gate u_scan_gate5 (
    .scan_tail(scan_in[5]),
    .test_mode(test_mode),
    .scan_out(scan_out[5])
  );

  dfe_scan_gate u_scan_gate6 (
    .scan_tail(scan_in[6]),
    .test_mode(test_mode),
    .scan_out(scan_out[6])
  );

  dfe_scan_gate u_scan_gate7 (
    .scan_tail(scan_in[7]),
    .test_mode(test_mode),
    .scan_out(scan_out[7])
  );

  dfe_scan_gate u_scan_gate8 (
    .scan_tail(scan_in[8]),
    .test_mode(test_mode),
    .scan_out(scan_out[8])
  );

  dfe_scan_gate u_scan_gate9 (
    .scan_tail(scan_in[9]),
    .test_mode(test_mode),
    .scan_out(scan_out[9])
  );

  dfe_scan_gate u_scan_gate10 (
    .scan_tail(scan_in[10]),
    .test_mode(test_mode),
    .scan_out(scan_out[10])
  );

  dfe_scan_gate u_scan_gate11 (
    .scan_tail(scan_in[11]),
    .test_mode(test_mode),
    .scan_out(scan_out[11])
  );

  dfe_scan_gate u_scan_gate12 (
    .scan_tail(scan_in[12]),
    .test_mode(test_mode),
    .scan_out(scan_out[12])
  );

  dfe_scan_gate u_scan_gate13 (
    .scan_tail(scan_in[13]),
    .test_mode(test_mode),
    .scan_out(scan_out[13])
  );

  dfe_scan_gate u_scan_gate14 (
    .scan_tail(scan_in[14]),
    .test_mode(test_mode),
    .scan_out(scan_out[14])
  );

  dfe_scan_gate u_scan_gate15 (
    .scan_tail(scan_in[15]),
    .test_mode(test_mode),
    .scan_out(scan_out[15])
  );

endmodule
