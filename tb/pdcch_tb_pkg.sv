package pdcch_tb_pkg;

  // register map
  localparam logic [11:0] ADDRESS_ID                 = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL            = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS             = 12'h008;
  localparam logic [11:0] ADDRESS_CORESET_GEOMETRY   = 12'h010;
  localparam logic [11:0] ADDRESS_CORESET_MAPPING    = 12'h014;
  localparam logic [11:0] ADDRESS_SLOT               = 12'h018;
  localparam logic [11:0] ADDRESS_SCRAMBLING         = 12'h01C;
  localparam logic [11:0] ADDRESS_C_RNTI             = 12'h020;
  localparam logic [11:0] ADDRESS_RNTI_PAIR0         = 12'h030;
  localparam logic [11:0] ADDRESS_SS_CONFIG0         = 12'h040;
  localparam logic [11:0] ADDRESS_SS_SIZES0          = 12'h044;
  localparam logic [11:0] ADDRESS_STAT_CANDIDATES    = 12'h080;
  localparam logic [11:0] ADDRESS_STAT_DCIS          = 12'h084;
  localparam logic [11:0] ADDRESS_STAT_SEARCH_CYCLES = 12'h088;
  localparam logic [11:0] ADDRESS_STAT_DECODE_MAX    = 12'h08C;

  localparam logic [31:0] ID_VALUE = 32'h5044_4344;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_CORESET_READY = 1;
  localparam int STATUS_DONE          = 2;

  localparam int RESPONSE_OKAY      = 0;
  localparam int RESPONSE_SLVERR    = 2;
  localparam int RESPONSE_ABANDONED = -1;

  // vector files
  localparam logic [15:0] SCENARIO_MAGIC = 16'h5043;
  localparam logic [15:0] DECODER_MAGIC  = 16'h4443;
  localparam int          FILE_WORDS     = 16384;
  localparam logic [63:0] END_MARKER     = '1;

  // inputs change this long after a rising edge, because a register behind a clock gate
  // samples a delta cycle later and would otherwise see a value driven at the edge
  localparam realtime DRIVE_DELAY = 0.1;

  localparam int CLK_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  // a dci or partition result: header and up to three payload beats
  typedef struct packed {
    logic [3:0][63:0] beat;
    logic [2:0]       count;
  } message_t;

  int error_count = 0;
  int error_limit = 20;

  function automatic void error(string message);
    error_count++;
    $display("ERROR at %0t: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // idle cycles before a valid, with a chance of percent per cycle
  function automatic int idle_cycles(int percent);
    int cycles = 0;
    while (cycles < 16 && $urandom_range(99) < percent) begin
      cycles++;
    end
    return cycles;
  endfunction

  function automatic int payload_beats(int payload_bits);
    return (payload_bits + 63) / 64;
  endfunction

  function automatic bit is_read_write(logic [11:0] address);
    if (address >= ADDRESS_CORESET_GEOMETRY && address <= ADDRESS_C_RNTI) begin
      return 1;
    end
    if (address >= ADDRESS_RNTI_PAIR0 && address <= ADDRESS_RNTI_PAIR0 + 12'h00C) begin
      return 1;
    end
    if (address >= ADDRESS_SS_CONFIG0 && address < ADDRESS_STAT_CANDIDATES) begin
      return address[3:0] == 4'h0 || address[3:0] == 4'h4;
    end
    return 0;
  endfunction

  // bits that a read-write register keeps
  function automatic logic [31:0] writable_mask(logic [11:0] address);
    if (address >= ADDRESS_RNTI_PAIR0 && address <= ADDRESS_RNTI_PAIR0 + 12'h00C) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= ADDRESS_SS_CONFIG0 && address < ADDRESS_STAT_CANDIDATES) begin
      case (address[3:0])
        4'h0:    return 32'h03FF_FFFF;
        4'h4:    return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    end
    case (address)
      ADDRESS_CORESET_GEOMETRY: return 32'h0000_1FFF;
      ADDRESS_CORESET_MAPPING:  return 32'h0003_FFFF;
      ADDRESS_SLOT:             return 32'h0000_007F;
      ADDRESS_SCRAMBLING:       return 32'h0000_FFFF;
      ADDRESS_C_RNTI:           return 32'h0000_FFFF;
      default:                  return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESPONSE_OKAY:      return "OKAY";
      RESPONSE_SLVERR:    return "SLVERR";
      RESPONSE_ABANDONED: return "no response";
      default:            return $sformatf("response %0d", response);
    endcase
  endfunction

endpackage
