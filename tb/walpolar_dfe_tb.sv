// Walpolar-DFE top-level testbench

module walpolar_dfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import walpolar_dfe_tb_pkg::*;

  // RF samples
  logic         rf_clk = 0;
  logic         rf_rst_n = 0;
  logic         rx_valid = 0;
  logic [15:0]  rx_ant0_i = 0;
  logic [15:0]  rx_ant0_q = 0;
  logic [15:0]  rx_ant1_i = 0;
  logic [15:0]  rx_ant1_q = 0;

  // Core clocks, reset and test
  logic         pll_fast_clk = 0;
  logic         pll_slow_clk = 0;
  logic         core_rst_n = 0;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  // Element link
  wire          el_valid;
  wire  [63:0]  el_data;
  wire  [23:0]  el_tag;
  logic         el_ready = 0;
  wire          core_clk_out;

  // AHB-Lite
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 0;
  logic [31:0]  ahb_hwdata = 0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  // The only slave on the bus closes its own transfers
  assign ahb_hready = ahb_hreadyout;

  // Fabric pass-through
  logic         dfab_clk = 0;
  logic         dfab_rst_n = 0;
  logic [287:0] dfab_in = 0;
  wire  [287:0] dfab_out;

  walpolar_dfe dut (
    .rf_clk        (rf_clk),
    .rf_rst_n      (rf_rst_n),
    .rx_valid      (rx_valid),
    .rx_ant0_i     (rx_ant0_i),
    .rx_ant0_q     (rx_ant0_q),
    .rx_ant1_i     (rx_ant1_i),
    .rx_ant1_q     (rx_ant1_q),
    .pll_fast_clk  (pll_fast_clk),
    .pll_slow_clk  (pll_slow_clk),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .el_valid      (el_valid),
    .el_data       (el_data),
    .el_tag        (el_tag),
    .el_ready      (el_ready),
    .core_clk_out  (core_clk_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .dfab_clk      (dfab_clk),
    .dfab_rst_n    (dfab_rst_n),
    .dfab_in       (dfab_in),
    .dfab_out      (dfab_out)
  );

  // Run settings
  string   test_name = "workload";
  string   cases_root = "tests/cases/";
  string   case_dir = "";
  real     fast_period_ns = 0.904224;
  real     slow_period_ns = 1.808449;
  real     rf_period_ns = 32.552;
  real     hclk_period_ns = 5.0;
  real     dfab_period_ns = 1.25;
  real     scan_period_ns = 10.0;
  realtime watchdog_ns = 2_000_000;
  bit      clocks_set = 0;
  bit      fast_on = 1;
  bit      slow_on = 1;
  bit      rf_on = 1;
  bit      hclk_on = 1;
  bit      dfab_on = 0;
  bit      scan_on = 0;

  // Case parameters
  real         rate_mhz = 0.0;
  int          case_fast = -1;
  int          case_points = 0;
  int          case_symbols = -1;
  int          case_words = -1;
  int          case_samples = -1;
  int          stall_cycles = 0;
  int          stall_percent = 20;
  bit          drops_allowed = 0;
  string       expect_names [$];
  logic [31:0] expect_values [$];

  //--------------------------------------------------------------------------
  // Reporting
  //--------------------------------------------------------------------------

  int failures = 0;
  bit run_over = 0;

  function automatic string stamp();
    return $sformatf("%10.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(input string message);
    if (!run_over) $display("[%s] %s", stamp(), message);
  endfunction

  // Edges and accesses of the gated macro clock pins, one line a group
  function automatic void report_macro_clocks();
    for (int group = 0; group < MACRO_GROUPS; group++) begin
      $display("[%s] macro clocks: %-10s %2d pins, %0d edges, %0d accesses", stamp(), MACRO_GROUP_NAME[group],
               macro_pins[group], macro_edges[group], macro_accesses[group]);
      if (macro_pins[group] != MACRO_GROUP_PINS[group]) begin
        failures++;
        $display("BENCH FAIL [%s] macro clocks: %0d %s pins checked, the design has %0d", stamp(),
                 macro_pins[group], MACRO_GROUP_NAME[group], MACRO_GROUP_PINS[group]);
      end
    end
    if (macro_faults > 0) begin
      failures++;
      $display("BENCH FAIL [%s] macro clocks: %0d edges without their enable", stamp(), macro_faults);
    end
  endfunction

  // Processes still active in the last time step must not print after the verdict
  task automatic finish_run();
    if (run_over) return;
    if (macro_check) report_macro_clocks();
    run_over = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d checks failed in run %s", failures, test_name);
    end
  endtask

  task automatic fail(input string message);
    if (run_over) return;
    failures++;
    $display("BENCH FAIL [%s] %s", stamp(), message);
    if (failures >= 40) begin
      note("stopping after 40 failures");
      finish_run();
    end
  endtask

  // Deterministic in every simulator and netlist
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // Each edge is placed from time zero, so the rounding to picoseconds never
  // accumulates and every clock keeps its exact mean period.
  initial begin : fast_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(edges * fast_period_ns / 2.0 - $realtime);
      pll_fast_clk = fast_on && !pll_fast_clk;
    end
  end

  initial begin : slow_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(0.2 + edges * slow_period_ns / 2.0 - $realtime);
      pll_slow_clk = slow_on && !pll_slow_clk;
    end
  end

  initial begin : rf_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(1.1 + edges * rf_period_ns / 2.0 - $realtime);
      rf_clk = rf_on && !rf_clk;
    end
  end

  initial begin : hclk_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(0.7 + edges * hclk_period_ns / 2.0 - $realtime);
      hclk = hclk_on && !hclk;
    end
  end

  initial begin : dfab_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(0.35 + edges * dfab_period_ns / 2.0 - $realtime);
      dfab_clk = dfab_on && !dfab_clk;
    end
  end

  initial begin : scan_source
    longint edges;
    edges = 0;
    wait (clocks_set);
    forever begin
      edges++;
      #(0.55 + edges * scan_period_ns / 2.0 - $realtime);
      scan_clk = scan_on && !scan_clk;
    end
  end

  //--------------------------------------------------------------------------
  // Software view of the settings
  //--------------------------------------------------------------------------

  logic [31:0] shadow_ctrl = 0;
  logic [31:0] shadow_part = 32'h3AA;
  logic [31:0] committed_ctrl = 0;
  logic [31:0] committed_part = 32'h3AA;
  logic [31:0] twiddle_table [int];
  bit          expect_fast = 1;
  int          expected_clock_changes = 0;
  int          commits = 0;

  function automatic void register_written(input logic [11:0] address, input logic [31:0] data);
    if (address == REG_CTRL) shadow_ctrl = data;
    if (address == REG_PART) shadow_part = data;
    if (is_twiddle(address)) twiddle_table[int'(address[9:2])] = data;
    if (address == REG_COMMIT) begin
      committed_ctrl = shadow_ctrl;
      committed_part = shadow_part;
      commits++;
      if (shadow_part[9] != expect_fast) begin
        expect_fast = shadow_part[9];
        expected_clock_changes++;
      end
    end
  endfunction

  function automatic void settings_cleared();
    shadow_ctrl = 0;
    shadow_part = 32'h3AA;
  endfunction

  function automatic void core_cleared();
    committed_ctrl = 0;
    committed_part = 32'h3AA;
    if (!expect_fast) begin
      expect_fast = 1;
      expected_clock_changes++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  bit ahb_locked = 0;
  int ahb_transfers = 0;

  // In test mode scan_clk clocks the AHB side, so the master follows it there.
  // Switch only while both clocks are low.
  bit  bus_on_scan = 0;
  wire bus_clk = bus_on_scan ? scan_clk : hclk;

  task automatic ahb_lock();
    while (ahb_locked) @(negedge bus_clk);
    ahb_locked = 1;
  endtask

  // Run a batch back to back. The bus is driven and the response sampled on
  // the falling edge of the bus clock, so nothing races with the rising edge. With
  // release_reset set, hresetn (1) or core_rst_n (2) rises together with the first
  // address phase, which the slave then sees in its first cycle out of reset.
  task automatic ahb_run(input AhbBatch batch, input int release_reset = 0);
    int          count = batch.count();
    int          next = 0;
    int          presented = -1;
    int          in_data = -1;
    int          done = 0;
    int          wait_cycles = 0;
    logic        ready_seen = 1'b1;
    logic        error_seen = 1'b0;
    logic        ready_before = 1'b1;
    logic        error_before = 1'b0;
    logic [31:0] rdata_seen = '0;

    while (done < count) begin
      @(negedge bus_clk);

      // settle the rising edge just passed
      if (ready_seen === 1'b1) begin
        if (in_data >= 0) begin
          batch.rdata[in_data] = rdata_seen;
          batch.error[in_data] = error_seen === 1'b1;
          batch.waits[in_data] = wait_cycles;
          if (error_seen !== 1'b0 && error_seen !== 1'b1)
            fail($sformatf("ahb_hresp unknown at the end of the transfer to %h", batch.address[in_data]));
          if (error_seen === 1'b1 && !(error_before === 1'b1 && ready_before === 1'b0))
            fail($sformatf("ERROR response to %h took a single cycle", batch.address[in_data]));
          if (error_seen === 1'b0 && batch.write[in_data])
            register_written(batch.address[in_data], batch.wdata[in_data]);
          done++;
          ahb_transfers++;
        end
        in_data = presented;
        presented = -1;
        wait_cycles = 0;
      end else if (++wait_cycles > 400) begin
        fail($sformatf("AHB transfer to %h got no response in 400 cycles",
                       batch.address[in_data >= 0 ? in_data : 0]));
        break;
      end
      ready_before = ready_seen;
      error_before = error_seen;

      // sample what the next rising edge will see
      ready_seen = ahb_hreadyout;
      error_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;

      // drive the next rising edge
      if (presented < 0 && next < count) presented = next++;
      if (presented >= 0) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = batch.address[presented];
        ahb_hwrite = batch.write[presented];
        ahb_hsize  = batch.size[presented];
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (in_data >= 0 && batch.write[in_data]) ahb_hwdata = batch.wdata[in_data];

      // release a reset with the first address phase
      if (release_reset != 0 && presented == 0 && next == 1 && in_data < 0) begin
        if (release_reset == 1) begin
          hresetn = 1'b1;
          if (ready_seen !== 1'b1) fail("ahb_hreadyout is not 1 as hresetn rises");
        end else begin
          core_rst_n = 1'b1;
        end
        release_reset = 0;
      end
    end

    if (done < count) begin
      @(negedge bus_clk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'd2);
    AhbBatch batch = new;
    batch.add(write, address, wdata, size);
    ahb_lock();
    ahb_run(batch);
    ahb_locked = 0;
    rdata = batch.rdata[0];
    error = batch.error[0];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 0, input string what = "");
    logic [31:0] unused;
    bit          error;
    ahb_single(1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("%swrite of %h to %h answered %s, expected %s", what == "" ? "" : {what, ": "},
                     data, address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_single(0, address, '0, data, error);
  endtask

  // Read a register that must answer OKAY
  task automatic read_okay(input logic [11:0] address, output logic [31:0] data, input string what);
    bit error;
    read_register(address, data, error);
    if (error) fail($sformatf("%s: read of %h answered ERROR", what, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [31:0] mask = register_mask(address);
    bit          error;
    read_register(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h answered ERROR", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // ID and REVISION are answered by the slave itself, OKAY and with no wait state
  task automatic expect_identity(input string what);
    AhbBatch batch = new;
    batch.add(0, REG_ID);
    batch.add(0, REG_REVISION);
    ahb_lock();
    ahb_run(batch);
    ahb_locked = 0;
    foreach (batch.address[i]) begin
      if (batch.error[i])
        fail($sformatf("%s: read of %h answered ERROR", what, batch.address[i]));
      else if (batch.waits[i] != 0)
        fail($sformatf("%s: read of %h took %0d wait states", what, batch.address[i], batch.waits[i]));
      if (!batch.error[i] && batch.rdata[i] !== register_reset(batch.address[i]))
        fail($sformatf("%s: %h reads %h, expected %h", what, batch.address[i], batch.rdata[i],
                       register_reset(batch.address[i])));
    end
  endtask

  task automatic expect_error_read(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit          error;
    read_register(address, data, error);
    if (!error) fail($sformatf("%s: read of %h answered OKAY, expected ERROR", what, address));
  endtask

  // Poll STATUS until the core answers
  task automatic wait_core_served(input string what);
    logic [31:0] data;
    bit          error = 1;
    for (int tries = 0; tries < 50 && error; tries++) begin
      read_register(REG_STATUS, data, error);
      if (error) repeat (4) @(negedge hclk);
    end
    if (error) fail($sformatf("%s: STATUS still answers ERROR after 50 reads", what));
  endtask

  //--------------------------------------------------------------------------
  // Case files
  //--------------------------------------------------------------------------

  logic [11:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [23:0] expect_tag [$];
  logic [63:0] expect_data [$];
  int          symbol_first [$];
  int          symbol_words [$];
  int          symbol_slot [$];
  int          symbol_number [$];
  int          samples_total = 0;
  int          gap_total = 0;

  task automatic open_case_file(input string name, output int file);
    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) fail($sformatf("cannot open %s/%s", case_dir, name));
  endtask

  task automatic read_params();
    int          file;
    int          line_number = 0;
    string       line;
    string_list  words;
    open_case_file("params.txt", file);
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (is_comment(line)) continue;
      words = split_words(line);
      if (words.size() != 2) begin
        fail($sformatf("params.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      case (words[0])
        "rate_mhz":      rate_mhz = words[1].atoreal();
        "fast":          case_fast = words[1].atoi();
        "n":             case_points = words[1].atoi();
        "symbols":       case_symbols = words[1].atoi();
        "words":         case_words = words[1].atoi();
        "sample_times":  case_samples = words[1].atoi();
        "stall_cycles":  stall_cycles = words[1].atoi();
        "stall_percent": stall_percent = words[1].atoi();
        default: begin
          if (words[0].len() > 7 && words[0].substr(0, 6) == "expect_") begin
            expect_names.push_back(words[0].substr(7, words[0].len() - 1));
            expect_values.push_back(32'(words[1].atohex()));
          end else begin
            note($sformatf("params.txt: %s is not used by the testbench", words[0]));
          end
        end
      endcase
    end
    $fclose(file);
    if (rate_mhz <= 0.0) fail("params.txt gives no rate_mhz");
  endtask

  task automatic read_setup();
    int          file;
    int          line_number = 0;
    string       line;
    logic [11:0] address;
    logic [31:0] data;
    open_case_file("setup.txt", file);
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (is_comment(line)) continue;
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("setup.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      setup_address.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(file);
    if (setup_address.size() == 0 || setup_address[setup_address.size() - 1] != REG_COMMIT)
      fail("setup.txt does not end with a COMMIT");
  endtask

  task automatic read_expected();
    int          file;
    int          line_number = 0;
    int          slot;
    int          number;
    string       line;
    logic [23:0] tag;
    logic [63:0] data;
    open_case_file("el.txt", file);
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "# SYMBOL slot %d symbol %d", slot, number) == 2) begin
        symbol_first.push_back(expect_tag.size());
        symbol_words.push_back(0);
        symbol_slot.push_back(slot);
        symbol_number.push_back(number);
        continue;
      end
      if (is_comment(line)) continue;
      if ($sscanf(line, "%h %h", tag, data) != 2 || symbol_first.size() == 0) begin
        fail($sformatf("el.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      expect_tag.push_back(tag);
      expect_data.push_back(data);
      symbol_words[symbol_words.size() - 1]++;
    end
    $fclose(file);
    if (expect_tag.size() == 0) fail("el.txt holds no element words");
  endtask

  // Count the samples and gaps for the watchdog and the progress report
  task automatic count_stream();
    int         file;
    string      line;
    string_list words;
    open_case_file("rx.txt", file);
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      if (!is_comment(line)) begin
        samples_total++;
      end else begin
        words = split_words(line);
        if (words.size() == 4 && words[1] == "EVENT" && words[2] == "gap") gap_total += words[3].atoi();
      end
    end
    $fclose(file);
  endtask

  // The sizes in params.txt must agree with the other files
  task automatic check_case_sizes();
    if (case_symbols >= 0 && case_symbols != symbol_first.size())
      fail($sformatf("case: params.txt gives %0d symbols, el.txt holds %0d", case_symbols, symbol_first.size()));
    if (case_words >= 0 && case_words != expect_tag.size())
      fail($sformatf("case: params.txt gives %0d words, el.txt holds %0d", case_words, expect_tag.size()));
    if (case_samples >= 0 && case_samples != samples_total)
      fail($sformatf("case: params.txt gives %0d sample times, rx.txt holds %0d", case_samples, samples_total));
  endtask

  //--------------------------------------------------------------------------
  // Element link
  //--------------------------------------------------------------------------

  bit          link_watch = 0;
  int          current_symbol = 0;
  int          current_word = 0;
  int          symbol_errors = 0;
  int          symbols_exact = 0;
  int          symbols_wrong = 0;
  int          symbols_skipped = 0;
  int          words_received = 0;
  int          extra_words = 0;
  int          stall_left = 0;
  int          stall_total = 0;
  realtime     last_word_time = 0;
  bit          held = 0;
  logic [63:0] held_data = 0;
  logic [23:0] held_tag = 0;
  bit          offered_known = 0;
  logic [7:0]  offered_symbol = 0;
  bit          valid_in_interval = 0;
  int          hold_until_commit = -1;
  bit          hold_until_release = 0;
  int          hold_cycles = 0;
  bit          hold_tag_seen = 0;
  logic [23:0] hold_first_tag = 0;

  function automatic logic [7:0] expected_symbol_id(input int index);
    return {4'(symbol_slot[index] % 16), 4'(symbol_number[index])};
  endfunction

  function automatic void restart_link();
    current_symbol = 0;
    current_word = 0;
    symbol_errors = 0;
    symbols_exact = 0;
    symbols_wrong = 0;
    symbols_skipped = 0;
    extra_words = 0;
    held = 0;
    offered_known = 0;
    stall_left = 0;
    hold_until_release = 0;
  endfunction

  task automatic check_word(input logic [23:0] tag, input logic [63:0] data);
    logic [7:0] id = {tag[23:20], tag[15:12]};
    int         index;
    words_received++;
    last_word_time = $realtime;

    // match a whole symbol where the design may have dropped some
    if (current_word == 0 && drops_allowed) begin
      while (current_symbol < symbol_first.size() && expected_symbol_id(current_symbol) != id) begin
        note($sformatf("link: slot %0d symbol %0d not streamed (dropped)",
                       symbol_slot[current_symbol], symbol_number[current_symbol]));
        symbols_skipped++;
        current_symbol++;
      end
    end
    if (current_symbol >= symbol_first.size()) begin
      extra_words++;
      if (extra_words <= 3)
        fail($sformatf("link: word %h %h beyond the expected stream", tag, data));
      return;
    end

    index = symbol_first[current_symbol] + current_word;
    if (tag !== expect_tag[index] || data !== expect_data[index]) begin
      symbol_errors++;
      if (symbol_errors <= 3)
        fail($sformatf("link: slot %0d symbol %0d word %0d is %h %h, expected %h %h",
                       symbol_slot[current_symbol], symbol_number[current_symbol], current_word,
                       tag, data, expect_tag[index], expect_data[index]));
    end
    current_word++;

    if (current_word == symbol_words[current_symbol]) begin
      if (symbol_errors == 0) begin
        symbols_exact++;
        note($sformatf("link: slot %0d symbol %0d, %0d elements exact",
                       symbol_slot[current_symbol], symbol_number[current_symbol], current_word));
      end else begin
        symbols_wrong++;
        fail($sformatf("link: slot %0d symbol %0d has %0d of %0d elements wrong",
                       symbol_slot[current_symbol], symbol_number[current_symbol], symbol_errors, current_word));
      end
      current_symbol++;
      current_word = 0;
      symbol_errors = 0;
    end
  endtask

  // The link is sampled and el_ready driven on the falling edge, so that a
  // word is taken on the next rising edge exactly when both are 1 here.
  always @(negedge core_clk_out) begin
    bit take;
    if (!link_watch) begin
      held = 0;
      el_ready = 0;
    end else if (el_valid !== 1'b0 && el_valid !== 1'b1) begin
      fail("link: el_valid is unknown");
    end else begin
      if (held && (el_valid !== 1'b1 || el_data !== held_data || el_tag !== held_tag))
        fail($sformatf("link: word %h %h changed before it was taken (now valid %b, %h %h)",
                       held_tag, held_data, el_valid, el_tag, el_data));
      if (el_valid) valid_in_interval = 1;

      // stall at the first word of each symbol
      if (el_valid && (!offered_known || {el_tag[23:20], el_tag[15:12]} != offered_symbol)) begin
        offered_known = 1;
        offered_symbol = {el_tag[23:20], el_tag[15:12]};
        stall_left = stall_cycles;
      end
      if (stall_left > 0) begin
        take = 0;
        stall_left--;
      end else begin
        take = stall_percent == 0 || random_below(100) >= stall_percent;
      end

      // hold the readout until a commit has been taken or the stall is released
      if ((hold_until_commit >= 0 && commits < hold_until_commit) || hold_until_release) begin
        take = 0;
        if (el_valid) begin
          hold_cycles++;
          if (!hold_tag_seen) hold_first_tag = el_tag;
          hold_tag_seen = 1;
        end
      end
      if (el_valid && !take) stall_total++;
      el_ready = take;

      if (el_valid && take) check_word(el_tag, el_data);
      held = el_valid && !take;
      held_data = el_data;
      held_tag = el_tag;
    end
  end

  //--------------------------------------------------------------------------
  // core_clk_out
  //--------------------------------------------------------------------------

  bit      clock_watch = 0;
  bit      gap_watch = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  int      clock_class = 0;
  bit      switching = 0;
  realtime switch_start = 0;
  realtime longest_switch = 0;
  int      clock_changes = 0;
  int      clock_stops = 0;
  real     min_pulse_ns = 0.452;
  real     switch_limit_ns = 28.935;
  realtime shortest_high = 1.0e6;
  realtime shortest_low = 1.0e6;
  realtime select_time = 0;
  bit      select_pending = 0;
  int      select_switches = 0;
  realtime longest_select_switch = 0;

  // Select of the core_clk mux, watched only where a netlist run names its net
  // The bench itself stays at the ports, so without the define a switch is timed at core_clk_out alone.
`ifdef CORE_CLOCK_SELECT
  wire core_clock_select = `CORE_CLOCK_SELECT ;

  always @(core_clock_select) begin
    if (clock_watch) begin
      select_time = $realtime;
      select_pending = 1;
    end
  end
`endif

  // 1 for a pll_fast period, 2 for a pll_slow period, 0 for anything else
  function automatic int period_class(input realtime interval);
    if (interval > fast_period_ns - 0.005 && interval < fast_period_ns + 0.005) return 1;
    if (interval > slow_period_ns - 0.005 && interval < slow_period_ns + 0.005) return 2;
    return 0;
  endfunction

  function automatic string class_name(input int period);
    return period == 1 ? "pll_fast" : period == 2 ? "pll_slow" : "none";
  endfunction

  always @(posedge core_clk_out) begin
    realtime interval;
    realtime duration;
    int      period;
    if (clock_watch && last_rise >= 0.0) begin
      if (last_fall > last_rise && $realtime - last_fall < min_pulse_ns - 0.0005)
        fail($sformatf("core_clk_out low pulse of %0.3f ns", $realtime - last_fall));
      if (last_fall > last_rise && $realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
      interval = $realtime - last_rise;
      period = period_class(interval);
      if (period == 0) begin
        if (!switching) begin
          switching = 1;
          switch_start = last_rise;
        end
        if (valid_in_interval)
          fail("link: el_valid was 1 while core_clk_out was stopped or switching");
      end else if (switching || clock_class != 0 && period != clock_class) begin
        duration = switching ? last_rise - switch_start : 0.0;
        if (duration > longest_switch) longest_switch = duration;
        if (gap_watch && duration > switch_limit_ns)
          fail($sformatf("core_clk_out took %0.3f ns to switch, more than %0.3f ns", duration, switch_limit_ns));
        if (clock_class != 0 && period != clock_class) begin
          clock_changes++;
          note($sformatf("core_clk_out: %s to %s in %0.3f ns",
                         class_name(clock_class), class_name(period), duration));

          // A core reset moves the select only after the clock has changed, so such a change has no select time
          if (select_pending && select_time <= switch_start) begin
            duration = last_rise - select_time;
            select_switches++;
            if (duration > longest_select_switch) longest_select_switch = duration;
            note($sformatf("core_clk_out: first %s edge %0.3f ns after the select changed", class_name(period),
                           duration));
            if (gap_watch && duration > switch_limit_ns)
              fail($sformatf("core_clk_out took %0.3f ns from the select change to switch, more than %0.3f ns",
                             duration, switch_limit_ns));
          end
          select_pending = 0;
        end else begin
          clock_stops++;
        end
        switching = 0;
      end
      if (period != 0) clock_class = period;
    end
    last_rise = $realtime;
    valid_in_interval = 0;
  end

  always @(negedge core_clk_out) begin
    if (clock_watch && last_rise >= 0.0 && $realtime - last_rise < min_pulse_ns - 0.0005)
      fail($sformatf("core_clk_out high pulse of %0.3f ns", $realtime - last_rise));
    if (clock_watch && last_rise >= 0.0 && $realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  //--------------------------------------------------------------------------
  // Pass-through
  //--------------------------------------------------------------------------

  bit           pass_watch = 0;
  bit           pass_resets = 0;
  bit           pass_armed = 0;
  bit           pass_reset_before = 0;
  logic [287:0] stage1_model = 0;
  logic [287:0] stage2_model = 0;
  longint       pass_cycles = 0;
  longint       first_word_cycle = -1;
  int           pass_reset_left = 4;
  int           pass_words = 0;
  int           pass_errors = 0;
  int           pass_reset_count = 1;
  int           pass_first_words = 0;

  always @(negedge dfab_clk) begin
    bit sampled_reset;
    pass_cycles++;

    // model the rising edge just passed
    sampled_reset = !dfab_rst_n;
    stage2_model = sampled_reset ? '0 : stage1_model;
    stage1_model = sampled_reset ? '0 : dfab_in;
    if (sampled_reset) pass_armed = 1;
    if (!sampled_reset && pass_reset_before) first_word_cycle = pass_cycles + 1;
    pass_reset_before = sampled_reset;

    // compare
    if (pass_watch && pass_armed) begin
      if (dfab_out !== stage2_model) begin
        pass_errors++;
        if (pass_errors <= 5)
          fail($sformatf("pass-through: dfab_out %h, expected %h", dfab_out[63:0], stage2_model[63:0]));
      end else begin
        pass_words++;
        if (pass_cycles == first_word_cycle) pass_first_words++;
      end
    end

    // next word and reset
    for (int i = 0; i < 9; i++) dfab_in[32 * i +: 32] = random_word();
    if (pass_reset_left == 0 && pass_resets && random_below(300) == 0) begin
      pass_reset_left = 1 + random_below(3);
      pass_reset_count++;
    end
    if (pass_reset_left > 0) begin
      dfab_rst_n = 0;
      pass_reset_left--;
    end else begin
      dfab_rst_n = 1;
    end
  end

  //--------------------------------------------------------------------------
  // Scan
  //--------------------------------------------------------------------------

  bit scan_watch = 0;

  always @(scan_out or test_mode or scan_watch) begin
    if (scan_watch && test_mode === 1'b0 && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h while test_mode is 0", scan_out));
  end

  // With test_mode 1 and scan_en 0, scan_clk must clock the rf side, the core and the
  // AHB side. Commit a 512-point part over the bus and drive sample times, all on
  // scan_clk with the functional clocks stopped, and see them reach the capture buffer.
  task automatic test_mode_capture(input int sample_times);
    logic [31:0] data;
    logic [31:0] part = {22'h0, 1'b1, 7'd25, 2'd0};

    // window opens at the long prefix of 40 less a backoff of 8
    int          window_samples = sample_times - 32;

    note("test mode: functional clocks stopped, scan_clk clocks every domain");
    link_watch = 0;
    clock_watch = 0;
    gap_watch = 0;
    pass_watch = 0;
    fast_on = 0;
    slow_on = 0;
    rf_on = 0;
    hclk_on = 0;
    dfab_on = 0;
    #50;
    test_mode = 1;
    scan_en = 0;
    bus_on_scan = 1;
    scan_on = 1;
    repeat (8) @(negedge scan_clk);

    // start from an empty capture buffer
    write_register(REG_STATUS_CLEAR, 32'h100, 0, "test mode");
    expect_register(REG_PEAK_FILL, 0, "test mode, PEAK_FILL before the samples");

    // commit the part and enable the timing loop
    write_register(REG_PART, part, 0, "test mode");
    write_register(REG_WINDOW, 32'h8, 0, "test mode");
    write_register(REG_CTRL, 32'h1, 0, "test mode");
    write_register(REG_COMMIT, 32'h1, 0, "test mode");
    repeat (8) @(negedge scan_clk);
    check_committed_status("test mode");

    // drive one sample time in every fourth cycle, below the rotator's rate
    for (int sample = 0; sample < sample_times; sample++) begin
      @(negedge scan_clk);
      {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = {random_word(), random_word()};
      rx_valid = 1;
      @(negedge scan_clk);
      rx_valid = 0;
      repeat (2) @(negedge scan_clk);
    end
    repeat (40) @(negedge scan_clk);

    // check that the samples crossed the rf FIFO
    read_okay(REG_PEAK_FILL, data, "test mode");
    if (data[10:0] == 0 || data[10:0] > 11'(window_samples))
      fail($sformatf("test mode: PEAK_FILL is %0d after %0d window samples on scan_clk", data[10:0],
                     window_samples));
    else
      note($sformatf("test mode: %0d sample times on scan_clk, PEAK_FILL %0d", sample_times, data[10:0]));

    // hand the bus back to hclk with both clocks low
    @(negedge scan_clk);
    scan_on = 0;
    bus_on_scan = 0;
    #20;
    test_mode = 0;
  endtask

  // Shift random data and find, for each chain, the delay after which
  // scan_out repeats scan_in, either polarity. The RTL has no chains, so
  // the delay there is zero, and a stitched netlist shows its chain lengths.
  task automatic scan_shift(input int depth);
    int          window = 64;
    int          cycles = depth + window;
    logic [15:0] inputs [$];
    logic [15:0] outputs [$];
    logic [15:0] word;
    int          found [16];
    bit          match_true;
    bit          match_inverted;
    int          shortest = depth;
    int          longest = 0;

    note("scan: stopping the functional clocks, test_mode 1");

    // Stop the macro clock check for good. In a netlist scan_en opens every macro clock gate,
    // and after the shift the flops hold scan data.
    macro_watch = 0;
    link_watch = 0;
    clock_watch = 0;
    gap_watch = 0;
    pass_watch = 0;
    fast_on = 0;
    slow_on = 0;
    rf_on = 0;
    hclk_on = 0;
    dfab_on = 0;
    #50;
    test_mode = 1;
    scan_en = 1;
    scan_on = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      word = 16'(random_word());
      scan_in = word;
      inputs.push_back(word);
      #1;
      outputs.push_back(scan_out);
    end

    // find the chain delays
    for (int chain = 0; chain < 16; chain++) begin
      found[chain] = -1;
      for (int delay = 0; delay <= depth && found[chain] < 0; delay++) begin
        match_true = 1;
        match_inverted = 1;
        for (int cycle = cycles - window; cycle < cycles; cycle++) begin
          if (outputs[cycle][chain] !== inputs[cycle - delay][chain]) match_true = 0;
          if (outputs[cycle][chain] !== !inputs[cycle - delay][chain]) match_inverted = 0;
        end
        // a chain of no flops cannot invert
        if (match_true || (match_inverted && delay > 0)) found[chain] = delay;
      end
      if (found[chain] < 0) begin
        fail($sformatf("scan: scan_out[%0d] does not follow scan_in[%0d] within %0d cycles", chain, chain, depth));
      end else begin
        if (found[chain] < shortest) shortest = found[chain];
        if (found[chain] > longest) longest = found[chain];
      end
    end
    note($sformatf("scan: %0d cycles shifted, scan_out follows scan_in through %0d to %0d flops",
                   cycles, shortest, longest));

    @(negedge scan_clk);
    scan_en = 0;
    test_mode = 0;
    #20;
    if (scan_out !== 16'h0) fail($sformatf("scan: scan_out is %h after test_mode fell", scan_out));
    scan_on = 0;
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  realtime core_reset_time = 0;

  // hresetn rises with a write whose read-back follows in the next cycle
  task automatic hresetn_with_access(input string what);
    AhbBatch    batch = new;
    logic [7:0] backoff = 8'(random_word()) | 8'h01;
    batch.add(1, REG_WINDOW, {24'h0, backoff});
    batch.add(0, REG_WINDOW);
    ahb_lock();
    @(negedge hclk);
    hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    repeat (3) @(negedge hclk);
    settings_cleared();
    ahb_run(batch, 1);
    ahb_locked = 0;
    if (batch.error[0] || batch.error[1])
      fail($sformatf("%s: access in the first cycle after hresetn answered ERROR", what));
    else if (batch.rdata[1][7:0] !== backoff)
      fail($sformatf("%s: WINDOW written in the first cycle after hresetn reads %h, expected %h",
                     what, batch.rdata[1][7:0], backoff));
    else
      note($sformatf("%s: write and read-back in the first cycles after hresetn", what));
    write_register(REG_WINDOW, register_reset(REG_WINDOW));
  endtask

  task automatic expect_setting_resets(input string what);
    for (logic [11:0] address = REG_CTRL; address <= REG_TRS_CINIT1; address += 4)
      expect_register(address, register_reset(address), what);
    for (logic [11:0] address = REG_PHASE0; address <= REG_PHASE13; address += 4)
      expect_register(address, register_reset(address), what);
  endtask

  task automatic expect_status_resets(input string what);
    expect_register(REG_STATUS, STATUS_RESET, what);
    expect_register(REG_FFT_CYCLES, 0, what);
    expect_register(REG_DROP_COUNT, 0, what);
    expect_register(REG_PEAK_FILL, 0, what);
    expect_register(REG_FREQ_CORR, 0, what);
    expect_register(REG_TIME_OFFSET, 0, what);
    expect_register(REG_SYMBOL_COUNT, 0, what);
  endtask

  task automatic reset_design();
    logic [31:0] data;
    bit          error;

    note("reset: all domains");
    core_rst_n = 0;
    rf_rst_n = 0;
    hresetn = 0;
    repeat (8) @(negedge hclk);

    // hold every reset for at least three edges of each running clock
    repeat (3) @(posedge rf_clk);
    #0.41;
    core_rst_n = 1;
    rf_rst_n = 1;
    hresetn_with_access("reset");
    wait_core_served("reset");
    clock_watch = 1;
    macro_watch = macro_check;
    link_watch = 1;
    scan_watch = 1;

    // register map after reset
    expect_identity("reset values");
    expect_setting_resets("reset values");
    expect_status_resets("reset values");
    expect_register(REG_COMMIT, 0, "COMMIT reads 0");
    expect_register(REG_STATUS_CLEAR, 0, "STATUS_CLEAR reads 0");
    ahb_single(1, REG_UNMAPPED, random_word(), data, error);
    expect_register(REG_UNMAPPED, 0, "unmapped address");
    ahb_single(1, REG_WINDOW, 32'h55, data, error, 3'd0);
    if (!error) fail("byte write to WINDOW answered OKAY, expected ERROR");
    expect_register(REG_WINDOW, register_reset(REG_WINDOW), "byte write has no effect");
    gap_watch = 1;
    if (clock_class != 1) fail($sformatf("core_clk_out runs from %s after reset", class_name(clock_class)));
    note($sformatf("reset: register map checked, core_clk_out from %s", class_name(clock_class)));
  endtask

  task automatic core_reset_assert();
    link_watch = 0;
    gap_watch = 0;
    #0.37;
    core_rst_n = 0;
    core_reset_time = $realtime;
    core_cleared();
    fork
      begin
        bit reported = 0;
        while (core_rst_n === 1'b0) begin
          #2;
          if (!reported && $realtime - core_reset_time > 20.0 && el_valid !== 1'b0) begin
            fail("el_valid is not 0 during core reset");
            reported = 1;
          end
        end
      end
    join_none
  endtask

  // core_rst_n rises together with a STATUS read, which is ERROR or OKAY
  task automatic core_reset_release(input string what);
    AhbBatch batch = new;
    batch.add(0, REG_STATUS);
    ahb_lock();
    ahb_run(batch, 2);
    ahb_locked = 0;
    if (!batch.error[0] && (batch.rdata[0] & register_mask(REG_STATUS)) !== STATUS_RESET)
      fail($sformatf("%s: STATUS in the first cycle after core reset reads %h", what, batch.rdata[0]));
    note($sformatf("%s: core reset released, STATUS read in the first cycle answered %s",
                   what, batch.error[0] ? "ERROR" : "OKAY"));
    wait_core_served(what);
    link_watch = 1;
    #200;
    gap_watch = 1;
  endtask

  //--------------------------------------------------------------------------
  // Stream
  //--------------------------------------------------------------------------

  int samples_driven = 0;
  bit rf_reset_in_stream = 0;
  int event_threads = 0;
  int poll_threads = 0;
  bit stream_done = 0;

  task automatic commit_event(input AhbBatch batch, input int at_sample);
    ahb_lock();
    ahb_run(batch);
    ahb_locked = 0;
    for (int i = 0; i < batch.count(); i++)
      if (batch.error[i]) fail($sformatf("commit at sample %0d: write to %h answered ERROR", at_sample, batch.address[i]));
    note($sformatf("stream: commit at sample %0d taken, %0d writes", at_sample, batch.count()));
    event_threads--;
  endtask

  task automatic rf_reset_event();
    @(negedge rf_clk);
    rx_valid = 0;
    rf_rst_n = 0;
    repeat (3) @(negedge rf_clk);

    // this sample falls in the synchronizer's release and must be dropped
    rf_rst_n = 1;
    {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = {random_word(), random_word()};
    rx_valid = 1;
    @(negedge rf_clk);
    rx_valid = 0;
    repeat (4) @(negedge rf_clk);
  endtask

  // Hold rf_rst_n low for hold_ns and at least four rf_clk edges, while the core goes on
  task automatic rf_reset_hold(input int hold_ns);
    realtime start;
    int      edges = 0;
    @(negedge rf_clk);
    rx_valid = 0;
    rf_rst_n = 0;
    start = $realtime;
    while (edges < 4 || $realtime - start < real'(hold_ns)) begin
      @(negedge rf_clk);
      edges++;
    end
    note($sformatf("stream: rf_rst_n released after %0.1f us and %0d rf_clk edges", ($realtime - start) / 1000.0,
                   edges));
    rf_reset_rise();
  endtask

  // Let rf_rst_n rise with a sample that falls in the synchronizer's release and must be dropped
  task automatic rf_reset_rise();
    rf_rst_n = 1;
    {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = {random_word(), random_word()};
    rx_valid = 1;
    @(negedge rf_clk);
    rx_valid = 0;
    repeat (4) @(negedge rf_clk);
  endtask

  realtime rf_low_start = 0;

  // Hold rf_rst_n low from an rf_reset_begin line while the events up to rf_reset_end run
  task automatic rf_reset_begin();
    @(negedge rf_clk);
    rx_valid = 0;
    rf_rst_n = 0;
    rf_low_start = $realtime;
  endtask

  // Release rf_rst_n after at least four rf_clk edges low
  task automatic rf_reset_end();
    int edges;
    @(negedge rf_clk);
    rx_valid = 0;
    edges = int'(($realtime - rf_low_start) / rf_period_ns);
    while (edges < 4) begin
      @(negedge rf_clk);
      edges++;
    end
    note($sformatf("stream: rf_rst_n released after %0.1f us and %0d rf_clk edges", ($realtime - rf_low_start) / 1000.0,
                   edges));
    rf_reset_rise();
  endtask

  // Wait until the core has taken every commit and STATUS.ENABLED gives the committed CTRL.ENABLE
  // The readout may be held, so the design is not waited for as in a drain.
  task automatic settle_event();
    logic [31:0] status;
    int          reads = 0;
    @(negedge rf_clk);
    rx_valid = 0;
    wait (event_threads == 0 && poll_threads == 0);
    do begin
      if (reads > 0) repeat (4) @(negedge hclk);
      read_okay(REG_STATUS, status, $sformatf("settle after sample %0d", samples_driven));
      reads++;
    end while (status[STATUS_ENABLED] !== committed_ctrl[0] && reads < 50);
    if (status[STATUS_ENABLED] !== committed_ctrl[0])
      fail($sformatf("settle after sample %0d: STATUS.ENABLED still %b after %0d reads, the committed CTRL.ENABLE is %b",
                     samples_driven, status[STATUS_ENABLED], reads, committed_ctrl[0]));
    else
      note($sformatf("stream: STATUS.ENABLED reads %0d after sample %0d, read %0d times", committed_ctrl[0],
                     samples_driven, reads));
  endtask

  // Compare a register with the model's value at this point of the stream
  task automatic stream_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [31:0] mask = register_mask(address);
    read_okay(address, data, $sformatf("read after sample %0d", samples_driven));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read after sample %0d: %h reads %h, the model gives %h", samples_driven, address,
                     data & mask, expected & mask));
    else
      note($sformatf("stream: %h reads %h after sample %0d, as the model gives", address, data & mask,
                     samples_driven));
  endtask

  // Read a register back to back from the commits in flight until count more samples have been driven
  task automatic poll_event(input logic [11:0] address, input int count, input logic [31:0] expected);
    logic [31:0] data;
    logic [31:0] mask = register_mask(address);
    int          start = samples_driven;
    int          reads = 0;
    int          wrong = 0;
    realtime     commit_time;
    realtime     first_gap;
    realtime     last_time;
    realtime     longest = 0;

    wait (event_threads == 0);
    commit_time = $realtime;
    last_time = commit_time;
    while (samples_driven < start + count) begin
      read_okay(address, data, $sformatf("poll after sample %0d", samples_driven));
      if (reads == 0) first_gap = $realtime - commit_time;
      if ($realtime - last_time > longest) longest = $realtime - last_time;
      last_time = $realtime;
      reads++;
      if ((data & mask) !== (expected & mask)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("poll after sample %0d: %h reads %h, the model gives %h", samples_driven, address,
                         data & mask, expected & mask));
      end
    end

    if (reads == 0) fail($sformatf("poll from sample %0d: no read done", start));
    else if (wrong > 0) fail($sformatf("poll from sample %0d: %0d of %0d reads wrong", start, wrong, reads));
    else
      note($sformatf("stream: %h read %0d times from the commit to sample %0d, all %h as the model gives; first %0.1f ns after the commit, at most %0.1f ns (%0d core cycles) apart",
                     address, reads, samples_driven, expected & mask, first_gap, longest,
                     int'(longest / fast_period_ns)));
    poll_threads--;
  endtask

  task automatic run_event(input string_list words, input int line_number);
    AhbBatch batch;
    case (words[2])
      "commit": begin
        batch = new;
        if (words.size() < 5 || words.size() % 2 == 0) begin
          fail($sformatf("rx.txt line %0d: commit needs address and data pairs", line_number));
          return;
        end
        for (int i = 3; i + 1 < words.size(); i += 2)
          batch.add(1, 12'(words[i].atohex()), 32'(words[i + 1].atohex()));
        if (batch.address[batch.count() - 1] != REG_COMMIT) batch.add(1, REG_COMMIT, 32'h1);
        event_threads++;
        fork
          commit_event(batch, samples_driven);
        join_none
      end
      "rf_reset": begin
        rf_reset_in_stream = 1;
        if (words.size() > 3) begin
          note($sformatf("stream: rf_rst_n low for %0s ns after sample %0d", words[3], samples_driven));
          rf_reset_hold(words[3].atoi());
        end else begin
          note($sformatf("stream: rf_rst_n pulse after sample %0d", samples_driven));
          rf_reset_event();
        end
      end
      "rf_reset_begin": begin
        if (!rf_rst_n) begin
          fail($sformatf("rx.txt line %0d: rf_reset_begin with rf_rst_n already low", line_number));
        end else begin
          rf_reset_in_stream = 1;
          rf_reset_begin();
          note($sformatf("stream: rf_rst_n low after sample %0d until rf_reset_end", samples_driven));
        end
      end
      "rf_reset_end": begin
        if (rf_rst_n) fail($sformatf("rx.txt line %0d: rf_reset_end without rf_reset_begin", line_number));
        else rf_reset_end();
      end
      "drain": begin
        @(negedge rf_clk);
        rx_valid = 0;
        wait (event_threads == 0 && poll_threads == 0);
        quiesce();
        check_committed_status($sformatf("drain after sample %0d", samples_driven));
        note($sformatf("stream: drained after sample %0d, %0d symbols compared, STATUS.ENABLED %0d",
                       samples_driven, symbols_exact + symbols_wrong, committed_ctrl[0]));
      end
      "read": begin
        if (words.size() != 5) begin
          fail($sformatf("rx.txt line %0d: read needs an address and a value", line_number));
        end else begin
          // Pause the samples during the read, since rx_valid left high would take the last one again
          @(negedge rf_clk);
          rx_valid = 0;
          stream_read(12'(words[3].atohex()), 32'(words[4].atohex()));
        end
      end
      "poll": begin
        if (words.size() != 6) begin
          fail($sformatf("rx.txt line %0d: poll needs an address, a sample count and a value", line_number));
        end else begin
          poll_threads++;
          fork
            poll_event(12'(words[3].atohex()), words[4].atoi(), 32'(words[5].atohex()));
          join_none
        end
      end
      "hold": begin
        hold_until_commit = commits + 1;
        hold_cycles = 0;
        hold_tag_seen = 0;
        note($sformatf("stream: el_ready held low after sample %0d until the next commit", samples_driven));
        fork
          begin
            wait (commits >= hold_until_commit);
            if (!hold_tag_seen)
              fail("hold: no word was offered while el_ready was held low");
            else
              note($sformatf("stream: el_ready released with the commit, slot %0d symbol %0d offered first, %0d cycles held",
                             hold_first_tag[23:20], hold_first_tag[15:12], hold_cycles));
          end
        join_none
      end
      "stall": begin
        hold_until_release = 1;
        hold_cycles = 0;
        hold_tag_seen = 0;
        note($sformatf("stream: el_ready held low after sample %0d until the release", samples_driven));
      end
      "release": begin
        if (!hold_until_release) begin
          fail($sformatf("rx.txt line %0d: release without a stall", line_number));
        end else begin
          hold_until_release = 0;
          if (!hold_tag_seen)
            fail($sformatf("release after sample %0d: no word was offered while el_ready was held low",
                           samples_driven));
          else
            note($sformatf("stream: el_ready released after sample %0d, slot %0d symbol %0d offered first, %0d cycles held",
                           samples_driven, hold_first_tag[23:20], hold_first_tag[15:12], hold_cycles));
        end
      end
      "settle": settle_event();
      "gap": begin
        if (words.size() != 4) fail($sformatf("rx.txt line %0d: gap needs a length", line_number));
        else repeat (words[3].atoi()) begin
          @(negedge rf_clk);
          rx_valid = 0;
        end
      end
      default: fail($sformatf("rx.txt line %0d: unknown event %s", line_number, words[2]));
    endcase
  endtask

  // Drive rx.txt, one sample time a cycle, and stop after limit samples if limit > 0
  task automatic stream_samples(input int limit);
    int          file;
    int          line_number = 0;
    int          report_step = samples_total / 4 > 0 ? samples_total / 4 : 1;
    string       line;
    string_list  words;
    logic [63:0] word;

    open_case_file("rx.txt", file);
    if (file == 0) return;
    samples_driven = 0;
    rf_reset_in_stream = 0;
    stream_done = 0;
    note($sformatf("stream: %0d sample times at %0.2f MS/s", limit > 0 ? limit : samples_total, rate_mhz));
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (is_comment(line)) begin
        words = split_words(line);
        if (words.size() >= 3 && words[1] == "EVENT") run_event(words, line_number);
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        fail($sformatf("rx.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      if (!rf_rst_n) fail($sformatf("rx.txt line %0d: sample while rf_rst_n is held low", line_number));
      @(negedge rf_clk);
      {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = word;
      rx_valid = 1;
      samples_driven++;
      if (samples_driven % report_step == 0)
        note($sformatf("stream: %0d of %0d samples, %0d symbols compared", samples_driven, samples_total,
                       symbols_exact + symbols_wrong));
      if (limit > 0 && samples_driven >= limit) break;
    end
    $fclose(file);
    if (!rf_rst_n) fail("rx.txt ends with rf_rst_n held low");
    @(negedge rf_clk);
    rx_valid = 0;
    wait (event_threads == 0 && poll_threads == 0);
    stream_done = 1;
  endtask

  // Wait until every expected symbol is in, or the link has been idle too long
  task automatic wait_for_link();
    realtime idle_limit = drops_allowed ? 40_000.0 : 150_000.0;
    realtime start = $realtime;
    note($sformatf("stream: done, %0d of %0d symbols compared", symbols_exact + symbols_wrong, symbol_first.size()));
    while (current_symbol < symbol_first.size()) begin
      #1000;
      if ($realtime - (last_word_time > start ? last_word_time : start) > idle_limit) break;
    end
    if (current_symbol < symbol_first.size()) begin
      if (drops_allowed && current_word == 0) begin
        note($sformatf("link: last %0d symbols not streamed (dropped)", symbol_first.size() - current_symbol));
        symbols_skipped += symbol_first.size() - current_symbol;
      end else begin
        fail($sformatf("link: %0d of %0d symbols not received (stopped in slot %0d symbol %0d after %0d words)",
                       symbol_first.size() - current_symbol, symbol_first.size(), symbol_slot[current_symbol],
                       symbol_number[current_symbol], current_word));
      end
    end
  endtask

  // Wait until no transform runs and the symbol count has settled
  task automatic quiesce();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] count_before = '1;
    int          words_before = -1;
    bit          busy_before = 1;
    for (int tries = 0; tries < 40; tries++) begin
      read_okay(REG_STATUS, status, "settle");
      read_okay(REG_SYMBOL_COUNT, count, "settle");
      if (!status[STATUS_BUSY] && !busy_before && count == count_before && words_received == words_before
          && el_valid !== 1'b1)
        return;
      busy_before = status[STATUS_BUSY];
      count_before = count;
      words_before = words_received;
      #5000;
    end
    fail("the design did not settle within 200 us after the stream");
  endtask

  //--------------------------------------------------------------------------
  // Checks at the end of a stream
  //--------------------------------------------------------------------------

  int fft_cycles_seen = 0;

  task automatic check_end_status();
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] address;
    int          points = part_points(committed_part);
    int          symbols_seen = symbols_exact + symbols_wrong;
    bit          error;

    check_committed_status("end");
    read_okay(REG_STATUS, status, "end");
    if (status[STATUS_LATE_UPDATE] !== 1'b0) fail("STATUS.LATE_UPDATE is set");
    if (!drops_allowed && !rf_reset_in_stream && status[STATUS_OVERFLOW] !== 1'b0) fail("STATUS.OVERFLOW is set");

    // transform cycles against the schedule
    read_okay(REG_FFT_CYCLES, data, "end");
    fft_cycles_seen = int'(data[15:0]);
    if (symbols_seen > 0) begin
      if (fft_cycles_seen == transform_cycles(points, 2))
        note($sformatf("FFT_CYCLES %0d for %0d points, as with two butterfly units", fft_cycles_seen, points));
      else if (fft_cycles_seen == transform_cycles(points, 4))
        note($sformatf("FFT_CYCLES %0d for %0d points, as with four butterfly units", fft_cycles_seen, points));
      else
        fail($sformatf("FFT_CYCLES %0d for %0d points, expected %0d or %0d", fft_cycles_seen, points,
                       transform_cycles(points, 2), transform_cycles(points, 4)));
    end

    read_okay(REG_DROP_COUNT, data, "end");
    if (!drops_allowed && data[15:0] != 0) fail($sformatf("DROP_COUNT is %0d", data[15:0]));
    read_okay(REG_SYMBOL_COUNT, data, "end");
    if (data < 32'(symbols_seen))
      fail($sformatf("SYMBOL_COUNT %0d is below the %0d symbols streamed", data, symbols_seen));

    // values given by the model
    foreach (expect_names[i]) begin
      if (!register_by_name(expect_names[i], address)) begin
        fail($sformatf("params.txt: no register named %s", expect_names[i]));
        continue;
      end
      read_register(address, data, error);
      if (error) fail($sformatf("%s answered ERROR", expect_names[i]));
      else if ((data & register_mask(address)) !== (expect_values[i] & register_mask(address)))
        fail($sformatf("%s is %h, the model gives %h", expect_names[i], data & register_mask(address),
                       expect_values[i] & register_mask(address)));
      else note($sformatf("%s is %h as the model gives", expect_names[i], data));
    end

    // clock source and switches
    if (clock_class != (expect_fast ? 1 : 2))
      fail($sformatf("core_clk_out runs from %s, the committed part asks for %s", class_name(clock_class),
                     class_name(expect_fast ? 1 : 2)));
    if (clock_changes != expected_clock_changes)
      fail($sformatf("core_clk_out changed source %0d times, the commits ask for %0d", clock_changes,
                     expected_clock_changes));
    note($sformatf("core_clk_out: %0d source changes, longest switch %0.3f ns", clock_changes, longest_switch));

    if (symbols_wrong == 0 && extra_words == 0 && current_word == 0)
      note($sformatf("link: %0d symbols exact, %0d words, el_ready low in %0d cycles",
                     symbols_exact, words_received, stall_total));
  endtask

  task automatic finish_stream();
    wait_for_link();
    quiesce();
    check_end_status();
  endtask

  //--------------------------------------------------------------------------
  // Directed checks
  //--------------------------------------------------------------------------

  bit twiddle_busy_checked = 0;

  function automatic int loaded_row(input int wanted);
    int row = wanted;
    if (twiddle_table.exists(row)) return row;
    if (twiddle_table.first(row)) return row;
    return -1;
  endfunction

  // Access a twiddle row as a transform starts, then read it back after it
  task automatic twiddle_busy_probe();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] loaded;
    bit          error = 1;
    bit          busy_before = 1;
    int          row = loaded_row(100);
    logic [11:0] address;

    if (row < 0) begin
      fail("twiddle: the setup loads no twiddle row");
      return;
    end
    address = REG_TWIDDLE + 12'(4 * row);
    loaded = twiddle_table[row];
    while (!twiddle_busy_checked && !stream_done) begin
      read_register(REG_STATUS, status, error);
      if (!error && status[STATUS_BUSY] && !busy_before) begin
        write_register(address, ~loaded, 1, "twiddle write during a transform");
        expect_error_read(address, "twiddle read during a transform");
        note($sformatf("twiddle: write and read of row %0d during a transform answered ERROR", row));
        do begin
          #200;
          read_register(REG_STATUS, status, error);
        end while (error || status[STATUS_BUSY]);
        error = 1;
        for (int tries = 0; tries < 100 && error; tries++) begin
          read_register(address, data, error);
          if (error) #200;
        end
        if (error) fail("twiddle: row read-back answered ERROR 100 times");
        else if (data !== loaded) fail($sformatf("twiddle: row %0d reads %h after the transform, loaded %h", row, data, loaded));
        else note($sformatf("twiddle: row %0d unchanged after a write during a transform", row));
        twiddle_busy_checked = 1;
      end
      if (!error) busy_before = status[STATUS_BUSY];
      #40;
    end
  endtask

  task automatic twiddle_reset_probe();
    int          row = loaded_row(37);
    logic [11:0] address = REG_TWIDDLE + 12'(4 * row);
    int          failures_before;
    if (row < 0) return;
    core_reset_assert();
    repeat (8) @(negedge hclk);
    write_register(address, ~twiddle_table[row], 1, "twiddle write during core reset");
    expect_error_read(address, "twiddle read during core reset");
    note($sformatf("twiddle: write and read of row %0d during core reset answered ERROR", row));
    core_reset_release("twiddle");
    failures_before = failures;
    expect_register(address, twiddle_table[row], "twiddle row after a write during core reset");
    if (failures == failures_before) note($sformatf("twiddle: row %0d unchanged after a write during core reset", row));
  endtask

  // Core reset while symbols are in flight, with accesses against it
  task automatic core_reset_in_traffic();
    note($sformatf("core reset: after sample %0d, %0d symbols compared", samples_driven, symbols_exact + symbols_wrong));
    core_reset_assert();

    // samples that arrive in reset are dropped
    repeat (16) begin
      @(negedge rf_clk);
      {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = {random_word(), random_word()};
      rx_valid = 1;
    end
    @(negedge rf_clk);
    rx_valid = 0;

    repeat (6) @(negedge hclk);
    expect_error_read(REG_STATUS, "STATUS during core reset");
    write_register(REG_COMMIT, 32'h1, 1, "COMMIT during core reset");
    expect_register(REG_CTRL, shadow_ctrl, "setting read during core reset");
    note("core reset: STATUS and COMMIT answered ERROR, settings OKAY");
    core_reset_release("core reset");

    // a COMMIT in reset hands nothing over
    expect_status_resets("status after core reset");
    note("core reset: status registers at their reset values");

    // pulse the core reset for 10 ns between two rf_clk edges while samples arrive
    for (int sample = 0; sample < 20; sample++) begin
      @(negedge rf_clk);
      {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i} = {random_word(), random_word()};
      rx_valid = 1;
      if (sample == 8) begin
        @(posedge rf_clk);
        #3;
        core_rst_n = 0;
        core_cleared();
        #10;
        core_rst_n = 1;
      end
    end
    rx_valid = 0;
    note("core reset: 10 ns pulse between two rf_clk edges");
    wait_core_served("short core reset");
    expect_status_resets("status after the short core reset");
  endtask

  // STATUS.FAST and STATUS.ENABLED against the last commit
  task automatic check_committed_status(input string what);
    logic [31:0] status;
    read_okay(REG_STATUS, status, what);
    if (status[STATUS_FAST] !== committed_part[9])
      fail($sformatf("%s: STATUS.FAST is %b, the committed part asks for %b", what, status[STATUS_FAST],
                     committed_part[9]));
    if (status[STATUS_ENABLED] !== committed_ctrl[0])
      fail($sformatf("%s: STATUS.ENABLED is %b, the committed CTRL.ENABLE is %b", what, status[STATUS_ENABLED],
                     committed_ctrl[0]));
  endtask

  //--------------------------------------------------------------------------
  // hresetn against a commit in flight
  //--------------------------------------------------------------------------

  // hresetn falls within its 2.25 ns input budget after the edge that raises the commit request,
  // over this range of delays and over core_clk phases against that edge
  localparam int  CUT_DELAYS = 8;
  localparam int  CUT_PHASES = 12;
  localparam real CUT_EARLIEST_NS = 1.85;
  localparam real CUT_LATEST_NS = 2.25;

  int  cut_rounds = 0;
  int  cut_wrong = 0;
  real cut_lowest_phase = 1.0e6;
  real cut_highest_phase = 0.0;

  // Write the settings of the case that differ from reset, FREQ last
  function automatic void add_case_settings(AhbBatch batch);
    logic [31:0] freq = 0;
    foreach (setup_address[i]) begin
      if (setup_address[i] == REG_FREQ) freq = setup_data[i];
      else if (is_setting(setup_address[i]) && setup_data[i] != register_reset(setup_address[i]))
        batch.add(1, setup_address[i], setup_data[i]);
    end
    batch.add(1, REG_FREQ, freq);
  endfunction

  // Time from an instant to the next rising edge of core_clk_out, which runs from pll_slow
  function automatic real core_phase(input realtime instant);
    real since = instant - last_rise;
    return slow_period_ns - (since - slow_period_ns * $floor(since / slow_period_ns));
  endfunction

  task automatic wait_slow_clock(input string what);
    for (int tries = 0; tries < 200 && (clock_class != 2 || switching); tries++) #100;
    if (clock_class != 2 || switching) fail($sformatf("%s: core_clk_out does not run from pll_slow", what));
  endtask

  // Commit the case settings again, after a round that left others committed
  task automatic restore_settings(input int round);
    AhbBatch     batch = new;
    logic [31:0] status;
    bit          error = 1;
    add_case_settings(batch);
    batch.add(1, REG_COMMIT, 32'h1);
    ahb_run(batch);
    foreach (batch.error[i])
      if (batch.error[i]) fail($sformatf("hresetn round %0d: restoring write to %h answered ERROR", round, batch.address[i]));
    for (int tries = 0; tries < 100; tries++) begin
      ahb_run_status(status, error);
      if (!error && status[STATUS_ENABLED] && !status[STATUS_FAST]) break;
      #200;
    end
    wait_slow_clock($sformatf("hresetn round %0d, restored", round));
  endtask

  task automatic ahb_run_status(output logic [31:0] status, output bit error);
    AhbBatch batch = new;
    batch.add(0, REG_STATUS);
    ahb_run(batch);
    status = batch.rdata[0];
    error = batch.error[0];
  endtask

  // One round: write the settings, COMMIT at E0, hresetn low at E2, STATUS in the first cycle after it
  task automatic hresetn_commit_round(input real target, input real tolerance, input real delay);
    AhbBatch     batch = new;
    logic [31:0] status;
    bit          error;
    real         phase = 0.0;
    realtime     request_edge;
    int          round;

    cut_rounds++;
    round = cut_rounds;

    // write the settings again, FREQ last
    add_case_settings(batch);
    ahb_run(batch);
    foreach (batch.error[i])
      if (batch.error[i]) fail($sformatf("hresetn round %0d: write to %h answered ERROR", round, batch.address[i]));

    // find the cycle whose request edge E1 leads core_clk by the phase wanted
    for (int tries = 0; tries < 200; tries++) begin
      @(negedge hclk);
      phase = core_phase($realtime + 1.5 * hclk_period_ns);
      if (phase > target - tolerance && phase <= target + tolerance) break;
    end

    // drive the COMMIT address phase for E0 and its data phase for E1
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_COMMIT;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h1;
    if (ahb_hreadyout !== 1'b0) fail($sformatf("hresetn round %0d: COMMIT answered without wait states", round));

    // cut it with hresetn late in E1's cycle, sampled low at E2 and high at E3
    @(posedge hclk);
    request_edge = $realtime;
    #(delay);
    hresetn = 1'b0;

    // take the phase of the first core_clk_out edge after E1
    phase = last_rise - request_edge;
    while (phase > slow_period_ns + 0.001) phase -= slow_period_ns;
    if (phase < cut_lowest_phase) cut_lowest_phase = phase;
    if (phase > cut_highest_phase) cut_highest_phase = phase;

    @(posedge hclk);
    #(delay);
    hresetn = 1'b1;
    settings_cleared();

    // the core must hold the old or the new settings, both with ENABLED 1 and FAST 0
    ahb_run_status(status, error);
    if (error) begin
      fail($sformatf("hresetn round %0d: STATUS in the first cycle after hresetn answered ERROR", round));
    end else if (!status[STATUS_ENABLED] || status[STATUS_FAST]) begin
      cut_wrong++;
      if (cut_wrong <= 3)
        fail($sformatf("hresetn round %0d, %0.3f ns after E1, core_clk edge %0.3f ns after E1: STATUS reads %h, ENABLED %b FAST %b, old and new settings have ENABLED 1 FAST 0",
                       round, delay, phase, status & register_mask(REG_STATUS), status[STATUS_ENABLED],
                       status[STATUS_FAST]));
      else
        note($sformatf("hresetn round %0d, %0.3f ns after E1, core_clk edge %0.3f ns after E1: STATUS reads %h",
                       round, delay, phase, status & register_mask(REG_STATUS)));
      restore_settings(round);
    end
  endtask

  // Sweep the hresetn delay over its budget and core_clk's phase over a period
  task automatic hresetn_commit_sweep();
    real tolerance = slow_period_ns / (2.0 * CUT_PHASES);
    real delay;
    int  wrong_before;

    note($sformatf("hresetn sweep: %0d COMMITs cut by hresetn %0.2f to %0.2f ns after E1, %0d core_clk phases each",
                   CUT_DELAYS * CUT_PHASES, CUT_EARLIEST_NS, CUT_LATEST_NS, CUT_PHASES));
    wait_slow_clock("hresetn sweep");
    for (int step = 0; step < CUT_DELAYS; step++) begin
      delay = CUT_EARLIEST_NS + step * (CUT_LATEST_NS - CUT_EARLIEST_NS) / (CUT_DELAYS - 1);
      wrong_before = cut_wrong;
      for (int slice = 0; slice < CUT_PHASES; slice++) begin
        ahb_lock();
        hresetn_commit_round((2 * slice + 1) * tolerance, tolerance, delay);
        ahb_locked = 0;
      end
      note($sformatf("hresetn sweep: %0.3f ns after E1, %0d rounds, %0d with other settings committed",
                     delay, CUT_PHASES, cut_wrong - wrong_before));
    end

    if (cut_wrong > 0)
      fail($sformatf("hresetn sweep: %0d of %0d rounds committed settings other than the old or new ones",
                     cut_wrong, cut_rounds));
    else
      note($sformatf("hresetn sweep: %0d rounds with core_clk edges %0.3f to %0.3f ns after E1, STATUS.ENABLED 1 and FAST 0 after each; the stream checks FREQ",
                     cut_rounds, cut_lowest_phase, cut_highest_phase));
  endtask

  // Run the sweep in case bus_reset_commit while its stream arrives, from its second symbol
  initial begin : hresetn_commit_launch
    wait (clocks_set);
    while (!(test_name == "bus_reset_commit" && !stream_done && samples_driven >= 700)) #500;
    event_threads++;
    hresetn_commit_sweep();
    event_threads--;
  end

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic run_setup();
    AhbBatch     batch = new;
    logic [31:0] last_value [int];
    int          twiddle_rows = 0;
    logic [31:0] status;

    foreach (setup_address[i]) begin
      batch.add(1, setup_address[i], setup_data[i]);
      if (is_setting(setup_address[i])) last_value[int'(setup_address[i])] = setup_data[i];
      if (is_twiddle(setup_address[i])) twiddle_rows++;
    end
    ahb_lock();
    ahb_run(batch);
    ahb_locked = 0;
    foreach (batch.error[i])
      if (batch.error[i]) fail($sformatf("setup: write of %h to %h answered ERROR", batch.wdata[i], batch.address[i]));

    // read back
    foreach (last_value[address])
      expect_register(12'(address), last_value[address], "setup read-back");
    if (test_name == "twiddle")
      foreach (twiddle_table[row])
        expect_register(REG_TWIDDLE + 12'(4 * row), twiddle_table[row], "twiddle read-back");
    note($sformatf("setup: %0d writes, %0d twiddle rows, %0d-point part from %s", batch.count(), twiddle_rows,
                   part_points(committed_part), committed_part[9] ? "pll_fast" : "pll_slow"));

    if (case_points != 0 && case_points != part_points(committed_part))
      fail($sformatf("case: params.txt gives n %0d, setup.txt commits %0d points", case_points,
                     part_points(committed_part)));
    if (case_fast >= 0 && case_fast != int'(committed_part[9]))
      fail($sformatf("case: params.txt gives fast %0d, setup.txt commits %0d", case_fast, committed_part[9]));
    #200;
    check_committed_status("setup");
  endtask

  task automatic run_stream_case();
    logic [31:0] data;
    logic [31:0] peak;
    run_setup();
    if (test_name == "twiddle") begin
      fork
        twiddle_busy_probe();
      join_none
    end
    stream_samples(0);
    finish_stream();

    case (test_name)
      "workload": begin
        $display("FIGURE fft2048_cycles %0d", fft_cycles_seen);
      end
      "rate100": begin
        read_okay(REG_PEAK_FILL, data, "rate100");
        note($sformatf("rate100: PEAK_FILL %0d of 1024 sample times with el_ready low %0d cycles a symbol",
                       data[10:0], stall_cycles));
        $display("FIGURE rate100_peak_fill %0d", data[10:0]);
        if (data[10:0] == 0 || data[10:0] > 1024) fail($sformatf("PEAK_FILL %0d out of range", data[10:0]));
        write_register(REG_STATUS_CLEAR, 32'h100);
        read_okay(REG_PEAK_FILL, peak, "rate100");
        if (peak[10:0] > data[10:0]) fail($sformatf("PEAK_FILL rose from %0d to %0d on a clear", data[10:0], peak[10:0]));
        expect_register(REG_DROP_COUNT, 0, "rate100 drops");
      end
      "overload": begin
        read_okay(REG_STATUS, data, "overload");
        if (!data[STATUS_OVERFLOW]) fail("overload: STATUS.OVERFLOW is not set");
        read_okay(REG_DROP_COUNT, data, "overload");
        note($sformatf("overload: DROP_COUNT %0d, %0d symbols with regions not streamed, %0d exact",
                       data[15:0], symbols_skipped, symbols_exact));
        if (data[15:0] == 0) fail("overload: DROP_COUNT is 0");
        if (32'(symbols_skipped) > 32'(data[15:0]))
          fail($sformatf("overload: %0d symbols missing but DROP_COUNT is %0d", symbols_skipped, data[15:0]));
        if (symbols_exact == 0) fail("overload: no symbol streamed");
        write_register(REG_STATUS_CLEAR, 32'h2);
        read_okay(REG_STATUS, data, "overload");
        if (data[STATUS_OVERFLOW]) fail("overload: STATUS.OVERFLOW stays set after STATUS_CLEAR");
      end
      "twiddle": begin
        if (!twiddle_busy_checked) fail("twiddle: no transform was seen to start during the stream");
        twiddle_reset_probe();
      end
      "switch100": check_switch100();
      default: ;
    endcase
  endtask

  // Figures of the bandwidth-part switches at 100 MS/s
  task automatic check_switch100();
    logic [31:0] data;
    realtime     shortest = shortest_high < shortest_low ? shortest_high : shortest_low;

    read_okay(REG_PEAK_FILL, data, "switch100");
    note($sformatf("switch100: PEAK_FILL %0d of 1024 sample times, el_ready low in %0d cycles", data[10:0],
                   stall_total));
    note($sformatf("switch100: shortest core_clk_out phases %0.3f ns high, %0.3f ns low", shortest_high,
                   shortest_low));
    note($sformatf("switch100: %0d switches from the select change, longest %0.3f ns, limit %0.3f ns",
                   select_switches, longest_select_switch, switch_limit_ns));
    $display("FIGURE switch100_longest_switch_ps %0d", longint'(longest_select_switch * 1000.0));
    $display("FIGURE switch100_longest_gap_ps %0d", longint'(longest_switch * 1000.0));
    $display("FIGURE switch100_shortest_high_ps %0d", longint'(shortest_high * 1000.0));
    $display("FIGURE switch100_shortest_low_ps %0d", longint'(shortest_low * 1000.0));
    $display("FIGURE switch100_shortest_pulse_ps %0d", longint'(shortest * 1000.0));
    $display("FIGURE switch100_peak_fill %0d", data[10:0]);
    $display("FIGURE switch100_stall_cycles %0d", stall_total);
    $display("FIGURE switch100_symbols_exact %0d", symbols_exact);

    if (data[10:0] == 0 || data[10:0] > 1024) fail($sformatf("switch100: PEAK_FILL %0d out of range", data[10:0]));
    if (clock_changes < 3) fail($sformatf("switch100: %0d source changes, expected 3 from the commits", clock_changes));
`ifdef CORE_CLOCK_SELECT
    if (select_switches != clock_changes)
      fail($sformatf("switch100: %0d of %0d switches timed from the select change", select_switches, clock_changes));
`endif
    if (shortest_high > 1.0e5 || shortest_low > 1.0e5) fail("switch100: no core_clk_out phase was measured");
    if (symbols_exact != symbol_first.size())
      fail($sformatf("switch100: %0d of %0d symbols exact", symbols_exact, symbol_first.size()));
  endtask

  task automatic run_reset_core();
    int phase_words;
    run_setup();
    stream_samples(samples_total / 2);
    phase_words = words_received;
    if (symbols_wrong != 0 || extra_words != 0) fail("core reset: words before the reset differ from the model");
    note($sformatf("core reset: %0d words before the reset were exact", phase_words));
    core_reset_in_traffic();

    note("core reset: setup and a fresh stream");
    restart_link();
    run_setup();
    fork
      begin
        wait (samples_driven >= samples_total * 2 / 5);
        hresetn_with_access("hresetn in traffic");
        expect_setting_resets("settings after hresetn");
        check_committed_status("hresetn in traffic");
        note("hresetn in traffic: settings at reset values, committed settings kept");
      end
    join_none
    stream_samples(0);
    finish_stream();
  endtask

  task automatic run_passthru();
    longint  start = pass_cycles;
    AhbBatch batch;
    int      failures_before;
    note("pass-through: random words with resets in between");
    pass_resets = 1;
    wait (pass_cycles >= start + 4000);
    pass_resets = 0;
    wait (pass_reset_left == 0);
    repeat (4) @(negedge dfab_clk);
    note($sformatf("pass-through: %0d words exact, %0d resets, %0d first words after a reset seen two cycles later",
                   pass_words, pass_reset_count, pass_first_words));
    if (pass_errors > 0) fail($sformatf("pass-through: %0d words wrong", pass_errors));
    if (pass_first_words < 3) fail("pass-through: fewer than three resets were checked");

    // check that addresses above the map decode to nothing
    note("registers: writes above the map leave every setting register as it is");
    for (int offset = 'h004; offset <= 'h074; offset += 4) begin
      logic [31:0] held;
      logic [11:0] above;
      if (offset > REG_REVISION && offset < REG_PHASE0) continue;
      above = 12'(offset) | 12'h800;
      read_okay(12'(offset), held, "registers");
      write_register(above, ~held, 0, "registers");
      expect_register(above, 32'h0, "registers above the map");
      expect_register(12'(offset), held, "registers after a write above the map");
    end

    // check that a COMMIT and writes leave ID and REVISION as they are
    failures_before = failures;
    write_register(REG_COMMIT, 32'h1, 0, "identity");
    expect_identity("identity after a COMMIT");
    batch = new;
    batch.add(1, REG_ID, ~ID_VALUE);
    batch.add(1, REG_REVISION, ~REVISION_VALUE);
    ahb_lock();
    ahb_run(batch);
    ahb_locked = 0;
    foreach (batch.address[i]) begin
      if (batch.error[i]) fail($sformatf("identity: write to %h answered ERROR", batch.address[i]));
      else if (batch.waits[i] != 0)
        fail($sformatf("identity: write to %h took %0d wait states", batch.address[i], batch.waits[i]));
    end
    expect_identity("identity after writes to ID and REVISION");
    expect_setting_resets("settings after writes to ID and REVISION");
    if (failures == failures_before)
      note($sformatf("registers: ID %h and REVISION %h after a COMMIT and after writes to both", ID_VALUE,
                     REVISION_VALUE));

    // scan_out stays 0 in functional mode
    scan_on = 1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = 16'(random_word());
    end
    note("scan: scan_out is 0 while test_mode is 0");
    scan_on = 0;
  endtask

  // A second case after a core reset, at the sample rate of the first
  task automatic run_next_case(input string name);
    real first_rate = rate_mhz;
    int  failures_before = failures;

    note($sformatf("next case: %s after a core reset", name));
    test_name = name;
    case_dir = {cases_root, name};
    setup_address.delete();
    setup_data.delete();
    expect_tag.delete();
    expect_data.delete();
    symbol_first.delete();
    symbol_words.delete();
    symbol_slot.delete();
    symbol_number.delete();
    expect_names.delete();
    expect_values.delete();
    samples_total = 0;
    gap_total = 0;
    case_fast = -1;
    case_points = 0;
    case_symbols = -1;
    case_words = -1;
    case_samples = -1;
    read_params();
    read_setup();
    read_expected();
    count_stream();
    check_case_sizes();
    if (rate_mhz != first_rate)
      fail($sformatf("case %s: %0.2f MS/s, the run started at %0.2f MS/s", name, rate_mhz, first_rate));
    if (failures > failures_before) begin
      note($sformatf("case %s cannot be run", case_dir));
      finish_run();
    end
    watchdog_ns = $realtime + 400_000.0 + 1.5 * (samples_total + gap_total) * rf_period_ns;

    core_reset_assert();
    repeat (8) @(negedge hclk);
    core_reset_release(name);
    restart_link();
    run_stream_case();
  endtask

  // What each chained case drives and checks
  function automatic void case_intro(input string name);
    case (name)
      "backoff_clamp":
        note({"backoff_clamp: WINDOW.BACKOFF 36, 255 and 144 at 512, 1,024 and 2,048 points, limited to CP short - 1, ",
              "so every window must start at index 5 after a long prefix and at index 1 after a short one"});
      "window_hold":
        note({"window_hold: time loop alone, THRESHOLD 16, TRS over the part in symbols 4 and 8; no delay in ",
              "slot 0 gives no step, one sample of delay in slot 1 a step of +1 and one of advance in slot 2 a ",
              "step of -1, each at symbol 10; TIME_OFFSET is read in slots 0 and 1"});
      "reenable_partway":
        note({"reenable_partway: samples stop 300 into symbol 1, CTRL.ENABLE is cleared and set again with none ",
              "arriving, and the new samples must be symbol 0 of slot 0 with the part-way symbol dropped uncounted"});
      "reset_correction":
        note({"reset_correction: frequency loop, TRS in symbols 2 and 6; rf_rst_n falls after the last window ",
              "sample of symbol 6 and is held 41 us, and the pair's correction must reach the NCO from the ",
              "first sample after the restart, as FREQ_CORR reads"});
      "reenable_readout":
        note({"reenable_readout: el_ready falls as the window of L1 ends in slot 1 and the samples stop with ",
              "the window of L2; CTRL.ENABLE is cleared and set again with none arriving, and the held L1 and ",
              "L2 must give no L1 sums and no update, so FREQ_CORR stays 0 until the new run's own pair"});
      "reenable_readout_run":
        note({"reenable_readout_run: as reenable_readout, but the samples run on after the clear until the ",
              "loop has stopped, and el_ready rises 15 us before the new run's samples"});
      "double_restart":
        note({"double_restart: el_ready falls and the samples stop as the window of L2 ends in slot 3, and ",
              "rf_rst_n is pulsed twice; the pair's update, computed after both restarts, must apply its ",
              "correction at the next boundary without its window step or STATUS.LATE_UPDATE"});
      "reenable_rf_reset":
        note({"reenable_rf_reset: as reenable_readout, with rf_rst_n held low for four edges between the ",
              "clearing and the setting commit; the held L1 and L2 must give no L1 sums and no update"});
      "rf_reset_reenable":
        note({"rf_reset_reenable: as reenable_readout, with rf_rst_n low from before the clearing commit ",
              "until after the setting one; the held L1 and L2 must give no L1 sums and no update"});
      default: ;
    endcase
  endfunction

  // Run the comma-separated cases of +next in order, each after a core reset
  task automatic run_next_cases(input string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names.getc(i) != ",") continue;
      if (i > start) begin
        case_intro(names.substr(start, i - 1));
        run_next_case(names.substr(start, i - 1));
      end
      start = i + 1;
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : watchdog
    wait (clocks_set);
    forever begin
      #10_000;
      if (macro_faults >= 10) begin
        note("stopping after 10 macro clock edges without their enable");
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    end
  end

  initial begin : main
    real     period_ns;
    int      seed;
    int      scan_depth;
    realtime stream_ns;
    string   next_case;

    seed = 1;
    scan_depth = 4096;
    next_case = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("next=%s", next_case));
    void'($value$plusargs("cases=%s", cases_root));
    if (cases_root.len() > 0 && cases_root.getc(cases_root.len() - 1) != "/") cases_root = {cases_root, "/"};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_depth=%d", scan_depth));
    macro_check = $test$plusargs("macro_clocks");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.5 || period_ns > 1.5) begin
        fail($sformatf("+period_ns=%0.6f is not a pll_fast period", period_ns));
      end else begin
        fast_period_ns = period_ns;
        slow_period_ns = period_ns * (1.808449 / 0.904224);
      end
    end
    min_pulse_ns = real'(int'(fast_period_ns * 500.0 - 0.5)) / 1000.0;
    switch_limit_ns = 16.0 * slow_period_ns;
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 32'd33 + 32'(test_name.getc(i));
    if (random_state == 0) random_state = 32'h2545_F491;
    case_dir = {cases_root, test_name};

    // link and clock plan
    case (test_name)
      "workload":   dfab_on = 1;
      "reset_core": dfab_on = 1;
      "passthru":   dfab_on = 1;
      "rate100": begin
        stall_cycles = 50;
        stall_percent = 0;
      end
      "overload": begin
        stall_cycles = 400;
        stall_percent = 10;
        drops_allowed = 1;
      end
      "tracking":   stall_percent = 5;
      "reenable":   stall_percent = 5;
      "stop_pending": stall_percent = 5;
      "switch100": begin
        stall_cycles = 32;
        stall_percent = 10;
      end
      default: ;
    endcase
    pass_watch = dfab_on;

    if (test_name != "passthru") begin
      read_params();
      read_setup();
      read_expected();
      count_stream();
      check_case_sizes();
      if (failures > 0) begin
        note($sformatf("case %s cannot be run", case_dir));
        finish_run();
      end
      rf_period_ns = 1000.0 / rate_mhz;
    end
    stream_ns = (samples_total + gap_total) * rf_period_ns;
    watchdog_ns = 400_000.0 + (test_name == "reset_core" ? 3.0 : 1.5) * stream_ns;
    note({"cases from ", cases_root});
    note($sformatf("run %s: %0d samples, %0d symbols with %0d element words, rf_clk %0.3f ns, watchdog %0.0f us",
                   test_name, samples_total, symbol_first.size(), expect_tag.size(), rf_period_ns,
                   watchdog_ns / 1000.0));
    clocks_set = 1;

    reset_design();
    case (test_name)
      "passthru": begin
        run_passthru();
        test_mode_capture(64);
        scan_shift(scan_depth);
      end
      "reset_core": run_reset_core();
      default:      run_stream_case();
    endcase
    if (next_case != "") run_next_cases(next_case);
    finish_run();
  end

endmodule
