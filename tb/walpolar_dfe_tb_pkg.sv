// Walpolar-DFE testbench package

package walpolar_dfe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Setting registers
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_PART          = 12'h008;
  localparam logic [11:0] REG_WINDOW        = 12'h00C;
  localparam logic [11:0] REG_SCHEDULE      = 12'h010;
  localparam logic [11:0] REG_FREQ          = 12'h014;
  localparam logic [11:0] REG_LOOP          = 12'h018;
  localparam logic [11:0] REG_SSB_CFG       = 12'h01C;
  localparam logic [11:0] REG_CORESET_CFG   = 12'h020;
  localparam logic [11:0] REG_CORESET_SHIFT = 12'h024;
  localparam logic [11:0] REG_TRS_CFG       = 12'h028;
  localparam logic [11:0] REG_TRS_CINIT0    = 12'h02C;
  localparam logic [11:0] REG_TRS_CINIT1    = 12'h030;
  localparam logic [11:0] REG_REVISION      = 12'h034;
  localparam logic [11:0] REG_PHASE0        = 12'h040;
  localparam logic [11:0] REG_PHASE13       = 12'h074;

  // Core-served registers
  localparam logic [11:0] REG_COMMIT        = 12'h080;
  localparam logic [11:0] REG_STATUS        = 12'h084;
  localparam logic [11:0] REG_STATUS_CLEAR  = 12'h088;
  localparam logic [11:0] REG_FFT_CYCLES    = 12'h08C;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h090;
  localparam logic [11:0] REG_PEAK_FILL     = 12'h094;
  localparam logic [11:0] REG_FREQ_CORR     = 12'h098;
  localparam logic [11:0] REG_TIME_OFFSET   = 12'h09C;
  localparam logic [11:0] REG_SYMBOL_COUNT  = 12'h0A0;
  localparam logic [11:0] REG_TWIDDLE       = 12'h400;

  // A hole in the map, which reads as 0
  localparam logic [11:0] REG_UNMAPPED      = 12'h038;

  // Metal revision of the layout, as REVISION.METAL reads it
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  localparam logic [31:0] ID_VALUE       = 32'h5744_4645;
  localparam logic [31:0] REVISION_VALUE = {28'h0, METAL_REVISION};
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0010;

  // STATUS bits
  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_OVERFLOW    = 1;
  localparam int STATUS_SATURATED   = 2;
  localparam int STATUS_LATE_UPDATE = 3;
  localparam int STATUS_FAST        = 4;
  localparam int STATUS_ENABLED     = 5;

  // Macro clock pin groups
  localparam int MACRO_BANK_READ  = 0;
  localparam int MACRO_BANK_WRITE = 1;
  localparam int MACRO_CAPTURE    = 2;
  localparam int MACRO_TWIDDLE    = 3;
  localparam int MACRO_GROUPS     = 4;

  localparam string MACRO_GROUP_NAME [MACRO_GROUPS] = '{"bank read", "bank write", "capture", "twiddle"};
  localparam int    MACRO_GROUP_PINS [MACRO_GROUPS] = '{16, 16, 4, 2};

  // Macro clock counts, kept by the checkers bound to the macro models. Every variable has an
  // initial value because gate-level runs fill the uninitialized ones at random.
  bit     macro_check = 0;
  bit     macro_watch = 0;
  int     macro_pins [MACRO_GROUPS] = '{default: 0};
  longint macro_edges [MACRO_GROUPS] = '{default: 0};
  longint macro_accesses [MACRO_GROUPS] = '{default: 0};
  longint macro_faults = 0;

  function automatic void macro_clock_fault(input string pin);
    macro_faults++;
    if (macro_faults <= 10)
      $display("BENCH FAIL [%10.3f us] macro clock: %s rose without its enable", $realtime / 1000.0, pin);
  endfunction

  typedef string string_list[$];

  function automatic bit is_setting(logic [11:0] address);
    return address <= REG_TRS_CINIT1 && address != REG_ID
        || address >= REG_PHASE0 && address <= REG_PHASE13 && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_twiddle(logic [11:0] address);
    return address >= REG_TWIDDLE && address[1:0] == 2'b00;
  endfunction

  // Field masks
  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address >= REG_PHASE0 && address <= REG_PHASE13) return 32'h0000_FFFF;
    case (address)
      REG_ID, REG_REVISION, REG_FREQ,
      REG_FREQ_CORR, REG_SYMBOL_COUNT:  return 32'hFFFF_FFFF;
      REG_CTRL:                         return 32'h0000_0001;
      REG_PART:                         return 32'h0000_03FF;
      REG_WINDOW:                       return 32'h0000_00FF;
      REG_SCHEDULE:                     return 32'h0000_07FF;
      REG_LOOP, REG_SSB_CFG:            return 32'h03FF_FFFF;
      REG_CORESET_CFG, REG_TRS_CFG:     return 32'h01FF_FFFF;
      REG_CORESET_SHIFT:                return 32'h0000_01FF;
      REG_TRS_CINIT0, REG_TRS_CINIT1:   return 32'h7FFF_FFFF;
      REG_STATUS:                       return 32'h0000_003F;
      REG_FFT_CYCLES, REG_DROP_COUNT,
      REG_TIME_OFFSET:                  return 32'h0000_FFFF;
      REG_PEAK_FILL:                    return 32'h0000_07FF;
      default:                          return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] address);
    case (address)
      REG_ID:       return ID_VALUE;
      REG_REVISION: return REVISION_VALUE;
      REG_PART:     return 32'h0000_03AA;
      REG_WINDOW:   return 32'h0000_0008;
      REG_SCHEDULE: return 32'h0000_07FF;
      REG_STATUS:   return STATUS_RESET;
      default:      return 32'h0;
    endcase
  endfunction

  // Register names as the case files use them
  function automatic bit register_by_name(string name, output logic [11:0] address);
    int phase;
    address = 12'hFFF;
    if (name.len() > 5 && name.substr(0, 4) == "PHASE") begin
      phase = name.substr(5, name.len() - 1).atoi();
      address = REG_PHASE0 + 12'(4 * phase);
      return phase >= 0 && phase <= 13;
    end
    case (name)
      "ID":            address = REG_ID;
      "CTRL":          address = REG_CTRL;
      "PART":          address = REG_PART;
      "WINDOW":        address = REG_WINDOW;
      "SCHEDULE":      address = REG_SCHEDULE;
      "FREQ":          address = REG_FREQ;
      "LOOP":          address = REG_LOOP;
      "SSB_CFG":       address = REG_SSB_CFG;
      "CORESET_CFG":   address = REG_CORESET_CFG;
      "CORESET_SHIFT": address = REG_CORESET_SHIFT;
      "TRS_CFG":       address = REG_TRS_CFG;
      "TRS_CINIT0":    address = REG_TRS_CINIT0;
      "TRS_CINIT1":    address = REG_TRS_CINIT1;
      "REVISION":      address = REG_REVISION;
      "STATUS":        address = REG_STATUS;
      "FFT_CYCLES":    address = REG_FFT_CYCLES;
      "DROP_COUNT":    address = REG_DROP_COUNT;
      "PEAK_FILL":     address = REG_PEAK_FILL;
      "FREQ_CORR":     address = REG_FREQ_CORR;
      "TIME_OFFSET":   address = REG_TIME_OFFSET;
      "SYMBOL_COUNT":  address = REG_SYMBOL_COUNT;
      default:         return 0;
    endcase
    return 1;
  endfunction

  function automatic int part_points(logic [31:0] part);
    case (part[1:0])
      2'd0:    return 512;
      2'd1:    return 1024;
      default: return 2048;
    endcase
  endfunction

  function automatic int log2_points(int points);
    return points == 512 ? 9 : points == 1024 ? 10 : 11;
  endfunction

  // Transform cycles with two and with four butterfly units, 7-cycle pipeline
  function automatic int transform_cycles(int points, int units);
    if (units == 2) return log2_points(points) * 2 * (points / 4) + 7;
    return log2_points(points) * (points / 4 + 7);
  endfunction

  function automatic string_list split_words(string text);
    string_list words;
    int         start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      bit space = i == text.len() || text.getc(i) inside {8'd9, 8'd10, 8'd13, 8'd32};
      if (space && start >= 0) begin
        words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  // Comment lines of the case files
  function automatic bit is_comment(string line);
    string_list words = split_words(line);
    if (words.size() == 0) return 1;
    return words[0].getc(0) == "#" || words[0].getc(0) == "/";
  endfunction

  // One AHB sequence, issued back to back
  class AhbBatch;
    bit          write [$];
    logic [2:0]  size [$];
    logic [11:0] address [$];
    logic [31:0] wdata [$];
    logic [31:0] rdata [$];
    bit          error [$];
    int          waits [$];

    function void add(bit write_op, logic [11:0] address_op, logic [31:0] data_op = '0,
                      logic [2:0] size_op = 3'd2);
      write.push_back(write_op);
      size.push_back(size_op);
      address.push_back(address_op);
      wdata.push_back(data_op);
      rdata.push_back('0);
      error.push_back(1'b1);
      waits.push_back(0);
    endfunction

    function int count();
      return address.size();
    endfunction
  endclass

endpackage
