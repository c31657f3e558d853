// ============================================================================
// dmp_top_tb.sv
// Self-checking top-level testbench of dmp_top
// ============================================================================

`timescale 1ns / 1ps

module dmp_top_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // carrier, pacing and cases of the level
`ifdef DMP_C60
  localparam int    CARRIER_PRB      = 162;
  localparam int    RX_PACE          = 2;
  localparam string CASES_FOLDER     = "tests/cases/c60/";
  localparam real   THROUGHPUT_FLOOR = 54.5;
  localparam int    OVERFLOW_SKEW    = 80;
  localparam int    SHORT_RESET_WORD = 6800;
  localparam int    OVERLAP_PRB      = 110;
  localparam int    QUEUE_HOLD_WORD  = 1305;
  localparam real   QUEUE_HOLD_NS    = 230.0;
`else
  localparam int    CARRIER_PRB      = 273;
  localparam int    RX_PACE          = 1;
  localparam string CASES_FOLDER     = "tests/cases/";
  localparam real   THROUGHPUT_FLOOR = 92.0;
  localparam int    OVERFLOW_SKEW    = 40;
  localparam int    SHORT_RESET_WORD = 8000;
  localparam int    OVERLAP_PRB      = 180;
  localparam int    QUEUE_HOLD_WORD  = 0;
  localparam real   QUEUE_HOLD_NS    = 0.0;
`endif

  localparam int WORDS_PER_GROUP  = 8;
  localparam int GROUPS           = 6 * CARRIER_PRB;
  localparam int WORDS_PER_SYMBOL = 1 + WORDS_PER_GROUP * GROUPS;
  localparam int MAX_SYMBOLS      = 16;
  localparam int MAX_WORDS        = MAX_SYMBOLS * WORDS_PER_SYMBOL;
  localparam int MAX_BEATS        = 65536;
  localparam int MAX_PACKETS      = 8192;
  localparam int MAX_DESC_BEATS   = 64;
  localparam int MAX_PASSES       = 4;
  localparam int MAX_RUN_SYMBOLS  = MAX_PASSES * MAX_SYMBOLS;
  localparam int SLOTS            = 20;

  localparam real RX_PERIOD_NS     = 2.0345;
  localparam real FH_PERIOD_NS     = 2.56;
  localparam real RING_PERIOD_NS   = 10.0;
  localparam real RESET_MIN_NS     = 20.0;

  localparam int RING_TIMEOUT_CYCLES  = 400;
  localparam int DESC_TIMEOUT_CYCLES  = 4000;
  localparam int FULL_TABLE_CYCLES    = 200000;
  localparam int DESC_QUIET_EDGES     = 8;
  localparam int FIRST_ACCESS_EDGES   = 4;
  localparam int TABLE_ENTRIES        = 16;
  localparam int CLOSE_CONTINUE_EDGES = 4;
  localparam int DROPPED_WORDS        = 9;
  localparam int LAST_PRB_GROUP       = GROUPS - 6;
  localparam int RESET_LOSS_GROUPS    = 8;
  localparam int FLAG_BIT             = 38;
  localparam int SKEW_LIMIT           = 8;
  localparam int LAG_LIMIT            = 24;
  localparam int PAUSE_FIRST_WORD     = 200;
  localparam int NO_STOP              = 32'h7FFFFFFF;

  // full ingress FIFOs in the workload, the same at both pacings
  localparam int  FIFO_DEPTH            = 48;
  localparam int  FULL_SYMBOL [6]       = '{2, 4, 6, 7, 10, 13};
  localparam int  FULL_HOLD_GROUP [6]   = '{297, 300, 298, 298, 301, 301};
  localparam int  FULL_OLDEST_GROUP [6] = '{298, 301, 299, 299, 302, 302};
  localparam real FULL_RESUME_NS        = 80.0;

  // reset masks
  localparam int RESET_CORE = 1;
  localparam int RESET_RX0  = 2;
  localparam int RESET_FH   = 32;
  localparam int RESET_RING = 64;
  localparam int RESET_ALL  = 127;

  // register map
  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_SCRATCH      = 8'h04;
  localparam logic [7:0]  REG_PKT_PRB      = 8'h08;
  localparam logic [7:0]  REG_LOSS_COUNT   = 8'h0C;
  localparam logic [7:0]  REG_REJECT_COUNT = 8'h10;
  localparam logic [7:0]  REG_LATE_COUNT   = 8'h14;
  localparam logic [7:0]  REG_STATUS       = 8'h18;
  localparam logic [7:0]  REG_CLEAR        = 8'h1C;
  localparam logic [7:0]  REG_OVF_COUNT    = 8'h08;
  localparam logic [7:0]  REG_PART_LOSS    = 8'h0C;
  localparam logic [7:0]  REG_UNUSED       = 8'h40;
  localparam logic [31:0] TOP_ID           = 32'h444D5032;
  localparam logic [31:0] PART_ID_BASE     = 32'h50410000;

  // packet policies of a symbol
  localparam int EXACT   = 0;
  localparam int LOSSY   = 1;
  localparam int FLAGGED = 2;
  localparam int ABSENT  = 3;

  localparam logic [73:0] CLOSING_BEAT = {1'b1, 1'b1, 8'h00, 64'h0};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic [3:0]  rx_clk     = 4'b0;
  logic        fh_clk     = 1'b0;
  logic        ring_clk   = 1'b0;

  logic        core_rst_n = 1'b0;
  logic [3:0]  rx_rst_n   = 4'b0;
  logic        fh_rst_n   = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic [63:0] rx_data [4] = '{default: 64'h0};
  logic [3:0]  rx_valid    = 4'b0;
  logic [3:0]  rx_first    = 4'b0;

  wire  [63:0] fh_tdata;
  wire  [7:0]  fh_tkeep;
  wire         fh_tlast;
  wire         fh_tuser;
  wire         fh_tvalid;
  logic        fh_tready  = 1'b0;

  logic [63:0] desc_data  = 64'h0;
  logic        desc_valid = 1'b0;
  wire         desc_ready;

  logic [7:0]  ring_in_data  = 8'h0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [39:0] scan_in   = 40'h0;
  wire  [39:0] scan_out;

  dmp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx0_data       (rx_data[0]),
    .rx1_data       (rx_data[1]),
    .rx2_data       (rx_data[2]),
    .rx3_data       (rx_data[3]),
    .rx0_valid      (rx_valid[0]),
    .rx1_valid      (rx_valid[1]),
    .rx2_valid      (rx_valid[2]),
    .rx3_valid      (rx_valid[3]),
    .rx0_first      (rx_first[0]),
    .rx1_first      (rx_first[1]),
    .rx2_first      (rx_first[2]),
    .rx3_first      (rx_first[3]),
    .fh_clk         (fh_clk),
    .fh_rst_n       (fh_rst_n),
    .fh_tdata       (fh_tdata),
    .fh_tkeep       (fh_tkeep),
    .fh_tlast       (fh_tlast),
    .fh_tuser       (fh_tuser),
    .fh_tvalid      (fh_tvalid),
    .fh_tready      (fh_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers and errors
  // ==========================================================================

  string           test_name      = "workload";
  int              seed           = 1;
  real             core_period_ns = 0.889;
  int              max_errors     = 1;
  bit              verbose        = 1'b0;
  bit              configured     = 1'b0;
  real             watchdog_us    = 0.0;
  int              error_count    = 0;
  longint unsigned random_state   = 64'h0;

  real core_phase_ns = 0.0;
  real fh_phase_ns   = 0.0;
  real ring_phase_ns = 0.0;
  real rx_phase_ns   = 0.0;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned mixed;
    mixed = value + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int unsigned random_word();
    longint unsigned mixed;
    random_state = random_state + 64'h632BE59BD9B4E019;
    mixed = mix64(random_state);
    return mixed[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic real random_fraction();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose) $display("%0.3f ns: %s", $realtime, message);
  endfunction

  initial begin : options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    verbose = $test$plusargs("verbose");

    random_state = mix64(longint'(seed) * 64'h100000001B3);
    core_phase_ns = random_fraction() * core_period_ns;
    fh_phase_ns   = random_fraction() * FH_PERIOD_NS;
    ring_phase_ns = random_fraction() * RING_PERIOD_NS;
    rx_phase_ns   = random_fraction() * RX_PERIOD_NS;
    scan_in = {8'(random_word()), random_word()};
    configured = 1'b1;
  end

  initial begin : watchdog
    wait (configured && watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog, test %s still running after %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every input changes on the falling edge of its clock. A change at the
  // rising edge would race the design's flops behind its clock muxes, and a
  // change at any other time would add a time step, each of which costs a
  // full evaluation of the design. For the same reason the four rx clocks
  // share one random phase, and the skew between the streams is set in
  // whole cycles.

  // Edges are placed on an absolute grid so that the 1 ps rounding of each
  // half period does not accumulate into a frequency error.
  function automatic realtime edge_delay(realtime start, real period, longint edges);
    return start + real'(edges) * period / 2.0 - $realtime;
  endfunction

  initial begin : core_clock
    realtime start;
    longint  edges;
    wait (configured);
    #(core_phase_ns);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(edge_delay(start, core_period_ns, edges));
      core_clk = ~core_clk;
    end
  end

  initial begin : fh_clock
    realtime start;
    longint  edges;
    wait (configured);
    #(fh_phase_ns);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(edge_delay(start, FH_PERIOD_NS, edges));
      fh_clk = ~fh_clk;
    end
  end

  initial begin : ring_clock
    realtime start;
    longint  edges;
    wait (configured);
    #(ring_phase_ns);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(edge_delay(start, RING_PERIOD_NS, edges));
      ring_clk = ~ring_clk;
    end
  end

  initial begin : rx_clock
    realtime start;
    longint  edges;
    wait (configured);
    #(rx_phase_ns);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(edge_delay(start, RX_PERIOD_NS, edges));
      rx_clk = ~rx_clk;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [64:0] rx_memory0 [0:MAX_WORDS-1];
  logic [64:0] rx_memory1 [0:MAX_WORDS-1];
  logic [64:0] rx_memory2 [0:MAX_WORDS-1];
  logic [64:0] rx_memory3 [0:MAX_WORDS-1];
  logic [63:0] desc_memory    [0:MAX_DESC_BEATS-1];
  logic [73:0] expect_memory  [0:MAX_BEATS-1];
  logic [31:0] counts_memory  [0:7];
  logic [11:0] symbols_memory [0:MAX_SYMBOLS-1];

  string case_name        = "";
  int    case_words       = 0;
  int    case_symbols     = 0;
  int    case_beats       = 0;
  int    case_desc_beats  = 0;
  int    case_pkt_prb     = 64;

  int         desc_count = 0;
  int         desc_first [0:MAX_DESC_BEATS-1];
  int         desc_size  [0:MAX_DESC_BEATS-1];

  int         packet_count = 0;
  int         packet_start    [0:MAX_PACKETS-1];
  int         packet_length   [0:MAX_PACKETS-1];
  int         packet_symbol   [0:MAX_PACKETS-1];
  logic [7:0] packet_user     [0:MAX_PACKETS-1];
  int         packet_elements [0:MAX_PACKETS-1];
  int         packet_group    [0:MAX_PACKETS-1];

  function automatic logic [64:0] rx_word(int stream, int index);
    case (stream)
      0:       return rx_memory0[index];
      1:       return rx_memory1[index];
      2:       return rx_memory2[index];
      default: return rx_memory3[index];
    endcase
  endfunction

  function automatic logic [4:0] shifted_slot(logic [4:0] slot, int offset);
    return 5'((int'(slot) + offset) % SLOTS);
  endfunction

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: missing case file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endfunction

  task automatic load_case(string name, bit single_prb);
    string folder;
    string expect_file;
    folder = {CASES_FOLDER, name, "/"};
    expect_file = single_prb ? "expect_pkt1.hex" : "expect.hex";
    case_name = name;
    require_file({folder, "counts.hex"});
    require_file({folder, "symbols.hex"});
    require_file({folder, "desc.hex"});
    require_file({folder, expect_file});
    for (int n = 0; n < 4; n++) require_file({folder, $sformatf("rx%0d.hex", n)});

    $readmemh({folder, "counts.hex"}, counts_memory);
    case_words      = int'(counts_memory[0]);
    case_desc_beats = int'(counts_memory[1]);
    case_beats      = single_prb ? int'(counts_memory[5]) : int'(counts_memory[2]);
    case_symbols    = int'(counts_memory[3]);
    case_pkt_prb    = single_prb ? 1 : int'(counts_memory[4]);
    if (case_symbols > MAX_SYMBOLS || case_words != case_symbols * WORDS_PER_SYMBOL)
      fail($sformatf("case %s: %0d words for %0d symbols", name, case_words, case_symbols));
    if (case_beats == 0 || case_beats > MAX_BEATS || case_desc_beats > MAX_DESC_BEATS)
      fail($sformatf("case %s: %0d beats, %0d descriptor beats", name, case_beats, case_desc_beats));

    $readmemh({folder, "symbols.hex"}, symbols_memory, 0, case_symbols - 1);
    $readmemh({folder, "desc.hex"}, desc_memory, 0, case_desc_beats - 1);
    $readmemh({folder, expect_file}, expect_memory, 0, case_beats - 1);
    $readmemh({folder, "rx0.hex"}, rx_memory0, 0, case_words - 1);
    $readmemh({folder, "rx1.hex"}, rx_memory1, 0, case_words - 1);
    $readmemh({folder, "rx2.hex"}, rx_memory2, 0, case_words - 1);
    $readmemh({folder, "rx3.hex"}, rx_memory3, 0, case_words - 1);

    check_streams();
    parse_descriptors();
    parse_packets();
    $display("case %s: %0d symbols, %0d descriptors, %0d packets, %0d beats, PKT_PRB %0d",
             name, case_symbols, desc_count, packet_count, case_beats, case_pkt_prb);
  endtask

  function automatic void check_streams();
    logic [64:0] word;
    for (int stream = 0; stream < 4; stream++) begin
      for (int index = 0; index < case_words; index++) begin
        word = rx_word(stream, index);
        if ($isunknown(word) || word[64] != (index % WORDS_PER_SYMBOL == 0))
          fail($sformatf("case %s: stream %0d word %0d is not in the symbol layout",
                         case_name, stream, index));
        if (word[64] && {word[4:0], word[11:8]} != symbols_memory[index / WORDS_PER_SYMBOL][8:0])
          fail($sformatf("case %s: stream %0d header %0d disagrees with symbols.hex",
                         case_name, stream, index / WORDS_PER_SYMBOL));
      end
    end
  endfunction

  function automatic void parse_descriptors();
    int beat;
    desc_count = 0;
    beat = 0;
    while (beat < case_desc_beats) begin
      desc_first[desc_count] = beat;
      desc_size[desc_count]  = desc_memory[beat][42] ? 3 : 2;
      beat += desc_size[desc_count];
      desc_count++;
    end
    if (beat != case_desc_beats) fail($sformatf("case %s: descriptor beats do not add up", case_name));
  endfunction

  function automatic int symbol_index(logic [4:0] slot, logic [3:0] symbol);
    for (int index = 0; index < case_symbols; index++)
      if (symbols_memory[index][8:0] == {slot, symbol}) return index;
    return -1;
  endfunction

  function automatic void parse_packets();
    int          beat;
    int          previous;
    logic [73:0] header;
    packet_count = 0;
    previous = 0;
    beat = 0;
    while (beat < case_beats) begin
      header = expect_memory[beat];
      if (header[63:56] != 8'hA5 || header[73:72] != 2'b00 || header[71:64] != 8'hFF) begin
        fail($sformatf("case %s: expected beat %0d is not a header", case_name, beat));
        return;
      end
      packet_start[packet_count]  = beat;
      packet_user[packet_count]   = header[7:0];
      packet_elements[packet_count] = 12 * int'(header[34:26]);
      packet_group[packet_count]  = 6 * int'(header[25:17]);
      packet_symbol[packet_count] = symbol_index(header[12:8], header[16:13]);
      if (packet_symbol[packet_count] < previous) fail($sformatf("case %s: packets out of symbol order", case_name));
      previous = packet_symbol[packet_count];
      while (beat < case_beats && !expect_memory[beat][72]) beat++;
      beat++;
      packet_length[packet_count] = beat - packet_start[packet_count];
      packet_count++;
    end
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // accepted allocations, for the overlap rule
  int table_slot   [$];
  int table_first  [$];
  int table_last   [$];
  int table_start  [$];
  int table_end    [$];

  int expected_rejects = 0;
  int expected_late    = 0;
  int slot_offset [MAX_PASSES];

  function automatic logic [63:0] descriptor_beat(int index, int beat, int offset);
    logic [63:0] value;
    value = desc_memory[desc_first[index] + beat];
    if (beat == 0) value[33:29] = shifted_slot(value[33:29], offset);
    return value;
  endfunction

  function automatic bit descriptor_rejected(logic [63:0] beat0);
    int first_prb;
    int num_prb;
    int slot;
    int dmrs_symbol;
    int num_symbols;
    first_prb   = int'(beat0[16:8]);
    num_prb     = int'(beat0[25:17]);
    slot        = int'(beat0[33:29]);
    dmrs_symbol = int'(beat0[37:34]);
    num_symbols = int'(beat0[41:38]);
    if (first_prb % 2 == 1) return 1'b1;
    if (num_prb % 2 == 1 && first_prb + num_prb != CARRIER_PRB) return 1'b1;
    if (first_prb + num_prb > CARRIER_PRB || num_prb == 0) return 1'b1;
    if (slot > 19 || num_symbols == 0 || dmrs_symbol + num_symbols > 14) return 1'b1;
    for (int entry = 0; entry < table_slot.size(); entry++) begin
      if (table_slot[entry] == slot &&
          first_prb <= table_last[entry] && first_prb + num_prb - 1 >= table_first[entry] &&
          dmrs_symbol <= table_end[entry] && dmrs_symbol + num_symbols - 1 >= table_start[entry])
        return 1'b1;
    end
    table_slot.push_back(slot);
    table_first.push_back(first_prb);
    table_last.push_back(first_prb + num_prb - 1);
    table_start.push_back(dmrs_symbol);
    table_end.push_back(dmrs_symbol + num_symbols - 1);
    return 1'b0;
  endfunction

  function automatic void forget_table();
    table_slot.delete();
    table_first.delete();
    table_last.delete();
    table_start.delete();
    table_end.delete();
    expected_rejects = 0;
    expected_late    = 0;
  endfunction

  // Drives one beat and returns at the rising edge that transfers it.
  task automatic send_desc_beat(logic [63:0] value, int timeout = DESC_TIMEOUT_CYCLES);
    int waited;
    @(negedge core_clk);
    desc_data  = value;
    desc_valid = 1'b1;
    waited = 0;
    while (desc_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("descriptor beat %h not accepted in %0d cycles", value, timeout));
        return;
      end
    end
    @(posedge core_clk);
  endtask

  task automatic end_desc_burst();
    @(negedge core_clk);
    desc_valid = 1'b0;
    desc_data  = {random_word(), random_word()};
  endtask

  task automatic send_descriptor(int index, int offset);
    logic [63:0] beat0;
    beat0 = descriptor_beat(index, 0, offset);
    if (descriptor_rejected(beat0)) expected_rejects++;
    for (int beat = 0; beat < desc_size[index]; beat++)
      send_desc_beat(descriptor_beat(index, beat, offset));
    end_desc_burst();
  endtask

  task automatic send_pass_descriptors(int pass);
    @(posedge core_clk);
    for (int index = 0; index < desc_count; index++) begin
      send_descriptor(index, slot_offset[pass]);
      repeat (random_range(0, 3)) @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Sample streams
  // ==========================================================================

  int      stream_request       = 0;
  int      stream_done [4]      = '{default: 0};
  int      stream_position [4]  = '{default: 0};
  int      stream_symbols       = 0;
  int      stream_offset        = 0;
  int      stream_pass          = 0;
  int      skew [4][MAX_SYMBOLS];
  int      max_skew [MAX_SYMBOLS];
  int      gap_before [MAX_SYMBOLS];
  bit [GROUPS-1:0] group_pause [MAX_SYMBOLS];
  int      pause_after [4][MAX_SYMBOLS];
  int      pause_cycles [4][MAX_SYMBOLS];
  int      drop_first [4][MAX_SYMBOLS];
  int      drop_count [4][MAX_SYMBOLS];
  int      pause_one_in         = 0;
  int      stream_stop [4];
  // A trailing header is the header of the next slot's symbol 0, sent alone
  // after the last symbol so that a short last group still meets a header.
  int      trailing_headers     = 0;
  realtime first_word_time      = -1.0;
  realtime stream_start_time [4] = '{default: 0.0};

  function automatic void clear_stream_plan();
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
      for (int stream = 0; stream < 4; stream++) begin
        skew[stream][symbol]       = 0;
        drop_first[stream][symbol] = 0;
        drop_count[stream][symbol] = 0;
        pause_after[stream][symbol]  = 0;
        pause_cycles[stream][symbol] = 0;
      end
      max_skew[symbol]    = 0;
      gap_before[symbol]  = 0;
      group_pause[symbol] = '0;
    end
    for (int stream = 0; stream < 4; stream++) stream_stop[stream] = NO_STOP;
  endfunction

  function automatic void set_skew(int stream, int symbol, int cycles);
    skew[stream][symbol] = cycles;
    max_skew[symbol] = 0;
    for (int other = 0; other < 4; other++)
      if (skew[other][symbol] > max_skew[symbol]) max_skew[symbol] = skew[other][symbol];
  endfunction

  // Every stream loses the words after the group, so that no FIFO fills
  // while one waits, and the given stream loses the last word of the group
  // as well. Its partition then meets the next header inside that group.
  function automatic void lose_tail(int symbol, int group, int stream);
    for (int n = 0; n < 4; n++) begin
      drop_first[n][symbol] = 1 + WORDS_PER_GROUP * (group + 1) - (n == stream ? 1 : 0);
      drop_count[n][symbol] = WORDS_PER_SYMBOL - drop_first[n][symbol];
    end
  endfunction

  // The pause pattern depends only on the word's place, so all four streams
  // pause alike and keep their start skew. A marked group waits one cycle
  // before its first word. A pause of one stream alone is set with
  // pause_after and pause_cycles, and it adds its cycles to that stream's lag.
  // A stream also waits while its word count has reached stream_stop.
  function automatic int pause_before(int stream, int pass, int symbol, int word);
    longint unsigned hash;
    if (pause_cycles[stream][symbol] > 0 && word == pause_after[stream][symbol] + 1)
      return pause_cycles[stream][symbol];
    if ((word - 1) % WORDS_PER_GROUP == 0 && group_pause[symbol][(word - 1) / WORDS_PER_GROUP]) return 1;
    if (pause_one_in == 0) return 0;
    hash = mix64({16'(seed), 8'(pass), 8'(symbol), 32'(word)});
    if (hash[31:0] % pause_one_in != 0) return 0;
    return 1 + int'(hash[41:40]);
  endfunction

  // At an RX_PACE of 2 every word, header included, is followed by at least
  // one idle cycle, as a 60 MHz carrier's FFT cluster sends them.
  for (genvar g = 0; g < 4; g++) begin : sample_stream
    bit running    = 1'b0;
    int cycle      = 0;
    int next_cycle = 0;
    int symbol     = 0;
    int word       = 0;
    int base       = 0;
    int pause_left = -1;

    always @(negedge rx_clk[g]) begin : drive
      logic [64:0] value;
      bit          send;
      bit          dropped;
      longint unsigned junk;
      send = 1'b0;
      dropped = 1'b0;
      value = '0;

      if (!running && stream_done[g] != stream_request) begin
        running    = 1'b1;
        stream_start_time[g] = $realtime;
        cycle      = 0;
        next_cycle = 0;
        symbol     = 0;
        word       = 0;
        base       = 0;
        pause_left = -1;
      end

      if (running) begin
        if (symbol >= stream_symbols + trailing_headers) begin
          running = 1'b0;
          stream_done[g] = stream_request;
        end else if (stream_position[g] >= stream_stop[g]) begin
          send = 1'b0;
        end else if (word == 0) begin
          send = (cycle >= base + gap_before[symbol] + skew[g][symbol]);
        end else if (cycle >= next_cycle) begin
          if (pause_left < 0) pause_left = pause_before(g, stream_pass, symbol, word);
          if (pause_left > 0) pause_left--;
          else send = 1'b1;
        end

        if (send) begin
          if (first_word_time < 0.0) first_word_time = $realtime + RX_PERIOD_NS / 2.0;
          dropped = word >= drop_first[g][symbol] && word < drop_first[g][symbol] + drop_count[g][symbol];
          if (symbol < stream_symbols) begin
            value = rx_word(g, symbol * WORDS_PER_SYMBOL + word);
            if (word == 0) value[4:0] = shifted_slot(value[4:0], stream_offset);
          end else begin
            value = rx_word(g, 0);
            value[4:0] = shifted_slot(value[4:0], stream_offset + 1);
          end
          pause_left = -1;
          next_cycle = cycle + RX_PACE;
          word++;
          stream_position[g]++;
          if (word == WORDS_PER_SYMBOL || symbol >= stream_symbols) begin
            base   = cycle - skew[g][symbol] + RX_PACE + max_skew[symbol];
            word   = 0;
            symbol++;
          end
        end
        cycle++;
      end

      // a dropped word keeps its cycle with rx_valid low
      if (dropped) send = 1'b0;
      if (!send) begin
        junk  = mix64({32'(g), 32'(cycle)});
        value = {junk[40], junk[63:0]};
      end
      rx_valid[g] = send;
      rx_first[g] = value[64];
      rx_data[g]  = value[63:0];
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Outputs are read on the falling edge, where they hold the value that the
  // next rising edge takes even for flops behind the design's clock gates.
  // Edges are counted in each domain around its own reset. A domain's outputs
  // are judged from the third edge after release, and its reset state from
  // the second edge after assertion to the second edge after release.
  int core_low  = 0;
  int core_high = 0;
  int fh_low    = 0;
  int fh_high   = 0;
  int ring_low  = 0;
  int ring_high = 0;

  function automatic bit in_reset_window(bit reset_n, int low, int high);
    return low >= 2 && (!reset_n || high <= 2);
  endfunction

  // ==========================================================================
  // Handshakes at a reset's assertion
  // ==========================================================================

  // Once a domain has run, no transfer may take place at a rising edge that
  // finds its reset input low: desc_ready and fh_tvalid fall as the reset
  // asserts, wherever it falls between two edges. The values are read at the
  // edge, before the edge's own updates.
  bit core_ran = 1'b0;
  bit fh_ran   = 1'b0;

  always @(posedge core_clk) begin : desc_reset_edges
    if (core_high > 2) core_ran = 1'b1;
    if (core_ran && test_mode === 1'b0 && core_rst_n === 1'b0 && desc_ready !== 1'b0)
      fail($sformatf("desc_ready is %b at a core_clk edge while core_rst_n is low", desc_ready));
  end

  always @(posedge fh_clk) begin : fh_reset_edges
    if (fh_high > 2) fh_ran = 1'b1;
    if (fh_ran && test_mode === 1'b0 && fh_rst_n === 1'b0 && fh_tvalid !== 1'b0)
      fail($sformatf("fh_tvalid is %b at an fh_clk edge while fh_rst_n is low", fh_tvalid));
  end

  // ==========================================================================
  // Core-side port checks
  // ==========================================================================

  // The bench counts every descriptor accepted since the last core reset,
  // which bounds the entries in use from above. Below a full table an idle
  // port must show ready.
  int desc_quiet = 0;

  always @(negedge core_clk) begin : core_checks
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      if (core_high > 2) core_low = 0;
    end
    if (in_reset_window(core_rst_n, core_low, core_high) && desc_ready !== 1'b0)
      fail("desc_ready is not 0 while the core side is in reset");
    desc_quiet = desc_valid ? 0 : desc_quiet + 1;
    if (core_rst_n && core_high > FIRST_ACCESS_EDGES && desc_quiet > DESC_QUIET_EDGES &&
        table_slot.size() < TABLE_ENTRIES && desc_ready !== 1'b1)
      fail($sformatf("desc_ready is %b with a free entry and the port idle", desc_ready));
    if (core_rst_n && core_high >= 3) begin
      if ($isunknown(desc_ready)) fail("desc_ready is unknown");
      if (scan_out !== 40'h0) fail($sformatf("scan_out is %h with scan_en 0", scan_out));
    end
  end

  // ==========================================================================
  // Egress monitor and scoreboard
  // ==========================================================================

  typedef struct packed {
    int pass;
    int packet;
    int run_symbol;
  } expected_t;

  expected_t   expected_queue [$];
  int          policy        [MAX_RUN_SYMBOLS];
  bit          must_lose     [MAX_RUN_SYMBOLS];
  bit          symbol_cut    [MAX_RUN_SYMBOLS];
  int          closings      [MAX_RUN_SYMBOLS];
  bit [255:0]  flagged_users [MAX_PASSES];
  int          lost_from     [MAX_RUN_SYMBOLS];
  bit          lost_known    [MAX_RUN_SYMBOLS];

  logic [73:0] packet_beats [$];
  int          packets_checked  = 0;
  int          headers_flagged  = 0;
  int          headers_clear    = 0;
  int          headers_open     = 0;
  int          beats_received   = 0;
  int          exact_elements   = 0;
  realtime     last_beat_time   = 0.0;

  event        beat_event;
  int          beat_index       = 0;
  logic [73:0] beat_value       = '0;
  bit          last_tlast       = 1'b1;

  logic [73:0] held_beat        = '0;
  bit          held_pending     = 1'b0;

  int          close_state      = 0;
  int          close_edges      = 0;
  bit          close_current    = 1'b0;
  bit          close_carry      = 1'b0;
  logic [4:0]  close_next_slot  = 5'd0;

  // In mode 1 the MAC drops fh_tready for three cycles after each frame, for
  // its gap and preamble, and for single cycles at random. Longer gaps at
  // full rate overflow the ingress FIFO, which the specification allows.
  int          tready_mode      = 0;
  bit          tready_hold      = 1'b0;
  int          tready_gap       = 0;
  int          held_edges       = 0;

  function automatic string beat_text(logic [73:0] beat);
    return $sformatf("tuser %b tlast %b tkeep %h tdata %h", beat[73], beat[72], beat[71:64], beat[63:0]);
  endfunction

  function automatic string header_text(logic [73:0] beat);
    string text;
    if (beat[63:56] != 8'hA5) return {"not a header: ", beat_text(beat)};
    text = $sformatf("header ue %h slot %0d symbol %0d first PRB %0d PRBs %0d packet %0d",
                     beat[7:0], beat[12:8], beat[16:13], beat[25:17], beat[34:26], beat[47:40]);
    if (beat[FLAG_BIT]) text = {text, " flagged"};
    return text;
  endfunction

  function automatic int effective_policy(expected_t entry);
    int rule;
    rule = policy[entry.run_symbol];
    if (rule == EXACT && flagged_users[entry.pass][packet_user[entry.packet]]) rule = FLAGGED;
    return rule;
  endfunction

  // Header flag of a packet: 1 when the model flags it, when its allocation's
  // DMRS symbol was stopped, or when its first group is at or after a loss
  // whose group the run knows. 0 when it starts before the earliest group
  // that a loss can reach, and -1 (open) otherwise.
  function automatic int header_flag(expected_t entry);
    if (expect_memory[packet_start[entry.packet]][FLAG_BIT]) return 1;
    if (flagged_users[entry.pass][packet_user[entry.packet]]) return 1;
    if (packet_group[entry.packet] < lost_from[entry.run_symbol]) return 0;
    return lost_known[entry.run_symbol] ? 1 : -1;
  endfunction

  function automatic logic [73:0] expected_beat(expected_t entry, int index);
    logic [73:0] beat;
    beat = expect_memory[packet_start[entry.packet] + index];
    if (index == 0) begin
      beat[12:8]     = shifted_slot(beat[12:8], slot_offset[entry.pass]);
      beat[FLAG_BIT] = header_flag(entry) == 1;
    end
    return beat;
  endfunction

  function automatic bit same_header(expected_t entry, logic [73:0] header);
    logic [73:0] expected;
    expected = expected_beat(entry, 0);
    expected[FLAG_BIT] = header[FLAG_BIT];
    return expected === header;
  endfunction

  // An open packet may carry the flag only if it also ends flagged, which
  // the content check then requires.
  function automatic void check_header_flag(expected_t entry, logic [73:0] header);
    int flag;
    flag = header_flag(entry);
    if (flag < 0) begin
      headers_open++;
      return;
    end
    if (flag == 1) headers_flagged++;
    else headers_clear++;
    if (header[FLAG_BIT] !== flag[0])
      fail($sformatf("pass %0d symbol %0d %s: header bit %0d is %b, expected %0d", entry.pass,
                     packet_symbol[entry.packet], header_text(header), FLAG_BIT, header[FLAG_BIT], flag));
  endfunction

  function automatic bit packet_exact(expected_t entry);
    if (packet_beats.size() != packet_length[entry.packet]) return 1'b0;
    for (int index = 0; index < packet_beats.size(); index++)
      if (packet_beats[index] !== expected_beat(entry, index)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_first_difference(expected_t entry);
    int length;
    length = packet_length[entry.packet];
    for (int index = 0; index < packet_beats.size() && index < length; index++) begin
      if (packet_beats[index] !== expected_beat(entry, index)) begin
        fail($sformatf("pass %0d symbol %0d %s: beat %0d of %0d (egress beat %0d) is %s, expected %s; %s",
                       entry.pass, packet_symbol[entry.packet], header_text(packet_beats[0]),
                       index, length, beats_received - packet_beats.size() + index + 1,
                       beat_text(packet_beats[index]), beat_text(expected_beat(entry, index)),
                       $sformatf("%0d beats, last %s", packet_beats.size(),
                                 beat_text(packet_beats[packet_beats.size() - 1]))));
        return;
      end
    end
    fail($sformatf("pass %0d symbol %0d %s: %0d beats, expected %0d",
                   entry.pass, packet_symbol[entry.packet], header_text(packet_beats[0]),
                   packet_beats.size(), length));
  endfunction

  // A flagged packet ends with tuser. A cut one ends in a closing beat after
  // whole LLR beats, so it can be as long as the full packet when only a
  // partial last beat was dropped. A full one keeps the expected framing.
  function automatic void check_flagged(expected_t entry, bit full_length);
    int          count;
    int          length;
    logic [73:0] last;
    count  = packet_beats.size();
    length = packet_length[entry.packet];
    last   = packet_beats[count - 1];
    if (!last[73]) begin
      fail($sformatf("pass %0d symbol %0d %s: packet differs from the model but has no tuser",
                     entry.pass, packet_symbol[entry.packet], header_text(packet_beats[0])));
      return;
    end
    for (int index = 1; index < count - 1; index++) begin
      if (packet_beats[index][73]) fail($sformatf("%s: tuser before the last beat", header_text(packet_beats[0])));
    end
    if (last == CLOSING_BEAT) begin
      if (full_length) fail($sformatf("%s: flagged packet cut after %0d beats", header_text(packet_beats[0]), count));
      if (count > length) fail($sformatf("%s: cut packet has %0d beats, expected at most %0d",
                                         header_text(packet_beats[0]), count, length));
      for (int index = 1; index < count - 1; index++)
        if (packet_beats[index][71:64] != 8'hFF)
          fail($sformatf("%s: partial LLR beat before the closing beat", header_text(packet_beats[0])));
      closings[entry.run_symbol]++;
    end else begin
      if (count != length) fail($sformatf("%s: flagged packet has %0d beats, expected %0d",
                                          header_text(packet_beats[0]), count, length));
      for (int index = 1; index < count && index < length; index++)
        if (packet_beats[index][72:64] != expected_beat(entry, index)[72:64])
          fail($sformatf("%s: flagged packet beat %0d framing %s, expected %s", header_text(packet_beats[0]),
                         index, beat_text(packet_beats[index]), beat_text(expected_beat(entry, index))));
    end
  endfunction

  function automatic void skip_entry(expected_t entry);
    if (policy[entry.run_symbol] == LOSSY) symbol_cut[entry.run_symbol] = 1'b1;
  endfunction

  function automatic void check_packet();
    logic [73:0] header;
    expected_t   entry;
    int          rule;
    bit          found;
    header = packet_beats[0];
    found  = 1'b0;
    rule   = EXACT;
    while (expected_queue.size() > 0) begin
      entry = expected_queue[0];
      rule  = effective_policy(entry);
      if (same_header(entry, header)) begin
        found = 1'b1;
        break;
      end
      if (rule == EXACT || rule == FLAGGED) break;
      note($sformatf("pass %0d symbol %0d %s: absent", entry.pass, packet_symbol[entry.packet],
                     header_text(expected_beat(entry, 0))));
      skip_entry(entry);
      void'(expected_queue.pop_front());
    end

    if (!found) begin
      if (expected_queue.size() == 0)
        fail($sformatf("unexpected packet (egress beat %0d): %s", beats_received - packet_beats.size() + 1,
                       header_text(header)));
      else
        fail($sformatf("egress beat %0d: expected pass %0d symbol %0d %s, got %s",
                       beats_received - packet_beats.size() + 1, entry.pass, packet_symbol[entry.packet],
                       header_text(expected_beat(entry, 0)), header_text(header)));
      return;
    end

    void'(expected_queue.pop_front());
    packets_checked++;
    check_header_flag(entry, header);
    case (rule)
      EXACT: begin
        if (packet_exact(entry)) exact_elements += packet_elements[entry.packet];
        else report_first_difference(entry);
      end
      FLAGGED: check_flagged(entry, 1'b1);
      ABSENT: fail($sformatf("pass %0d symbol %0d must send nothing, got %s",
                             entry.pass, packet_symbol[entry.packet], header_text(header)));
      default: begin
        if (packet_exact(entry)) begin
          if (symbol_cut[entry.run_symbol])
            fail($sformatf("pass %0d symbol %0d %s: full packet after the symbol was stopped",
                           entry.pass, packet_symbol[entry.packet], header_text(header)));
          if (flagged_users[entry.pass][packet_user[entry.packet]])
            fail($sformatf("pass %0d symbol %0d %s: not flagged, though its DMRS symbol was stopped",
                           entry.pass, packet_symbol[entry.packet], header_text(header)));
        end else begin
          note($sformatf("pass %0d symbol %0d %s: flagged, %0d of %0d beats, last %s", entry.pass,
                         packet_symbol[entry.packet], header_text(header), packet_beats.size(),
                         packet_length[entry.packet], beat_text(packet_beats[packet_beats.size() - 1])));
          check_flagged(entry, 1'b0);
          symbol_cut[entry.run_symbol] = 1'b1;
        end
      end
    endcase
  endfunction

  // Close rule after a core reset alone. A beat that the fronthaul side put
  // out before its copy of the reset could act, or one held by the MAC,
  // completes. The next beat closes the frame unless it had ended.
  function automatic void track_close();
    if (close_state == 1) begin
      close_edges++;
      close_current = fh_tvalid === 1'b1 && (close_edges - 1 <= CLOSE_CONTINUE_EDGES || close_carry);
      close_carry   = close_current && fh_tready !== 1'b1;
    end
  endfunction

  function automatic void check_close(logic [73:0] beat);
    if (close_state == 1) begin
      if (close_current) return;
      if (!last_tlast) begin
        if (beat !== CLOSING_BEAT)
          fail($sformatf("after a core reset the open frame was not closed: %s", beat_text(beat)));
        close_state = 2;
        return;
      end
    end
    if (beat[63:56] != 8'hA5 || beat[12:8] != close_next_slot)
      fail($sformatf("after the close of a core reset, beat %s is not a header of slot %0d",
                     beat_text(beat), close_next_slot));
    close_state = 0;
  endfunction

  always @(negedge fh_clk) begin : egress_monitor
    logic [73:0] beat;

    // ready for the next rising edge
    if (tready_hold) begin
      fh_tready = 1'b0;
    end else if (tready_mode == 0) begin
      fh_tready = 1'b1;
    end else if (tready_gap > 0) begin
      tready_gap--;
      fh_tready = 1'b0;
    end else begin
      fh_tready = random_range(0, 7) != 0;
    end

    beat = {fh_tuser, fh_tlast, fh_tkeep, fh_tdata};
    if (!fh_rst_n) begin
      fh_low++;
      fh_high = 0;
    end else begin
      fh_high++;
      if (fh_high > 2) fh_low = 0;
    end

    if (in_reset_window(fh_rst_n, fh_low, fh_high)) begin
      if (fh_tvalid !== 1'b0) fail("fh_tvalid is not 0 while the fronthaul side is in reset");
    end

    if (!fh_rst_n) begin
      held_pending = 1'b0;
      if (packet_beats.size() > 0)
        note($sformatf("fronthaul reset drops %0d beats of an open packet", packet_beats.size()));
      packet_beats.delete();
      last_tlast = 1'b1;
    end else if (fh_high >= 3) begin
      if ($isunknown(fh_tvalid)) fail("fh_tvalid is unknown");
      if (fh_tvalid && $isunknown(beat)) fail($sformatf("fh beat is unknown: %s", beat_text(beat)));
      if (held_pending) begin
        if (!fh_tvalid) fail("fh_tvalid fell before the beat was transferred");
        else if (beat !== held_beat)
          fail($sformatf("fh beat changed before transfer: %s, was %s", beat_text(beat), beat_text(held_beat)));
      end
      if (fh_tvalid && fh_tuser && !fh_tlast) fail($sformatf("fh_tuser without fh_tlast: %s", beat_text(beat)));
      held_pending = fh_tvalid && !fh_tready;
      held_beat    = beat;
      if (tready_hold && fh_tvalid) held_edges++;
      track_close();

      if (fh_tvalid && fh_tready) begin
        beats_received++;
        last_beat_time = $realtime + FH_PERIOD_NS / 2.0;
        if (close_state != 0) check_close(beat);
        last_tlast = fh_tlast;
        if (packet_beats.size() == 0 && beat === CLOSING_BEAT)
          fail("closing beat outside a packet");
        packet_beats.push_back(beat);
        beat_index = packet_beats.size() - 1;
        beat_value = beat;
        if (fh_tlast) begin
          if (tready_mode == 1) tready_gap = 3;
          check_packet();
          packet_beats.delete();
        end
        -> beat_event;
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [47:0] ring_frames [$];
  logic [47:0] ring_collect    = '0;
  int          ring_count      = 0;
  bit          ring_disturbed  = 1'b0;
  event        ring_last_byte;

  always @(negedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
    end else begin
      ring_high++;
      if (ring_high > 2) ring_low = 0;
    end
    if (!ring_rst_n || ring_high < 3) begin
      ring_count = 0;
    end else if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end else if (ring_out_valid) begin
      if ($isunknown(ring_out_data)) fail("ring_out_data is unknown");
      if (ring_count < 6) ring_collect[8 * ring_count +: 8] = ring_out_data;
      ring_count++;
    end else if (ring_count > 0) begin
      if (ring_count == 6) ring_frames.push_back(ring_collect);
      else if (!ring_disturbed) fail($sformatf("ring_out frame of %0d bytes", ring_count));
      ring_count = 0;
    end
  end

  function automatic logic [47:0] ring_frame(int node, bit write, logic [7:0] address, logic [31:0] data);
    return {data, address, write, 4'b0000, 3'(node)};
  endfunction

  // One host process sends every frame. A request names the frame, whether
  // an idle cycle leads it, whether to wait for it to come back, and what
  // the answer may be: bit 0 the expected error bit, bit 1 set if either
  // error bit will do, bit 2 set if the frame may be lost.
  logic [47:0] ring_request   = '0;
  bit          ring_lead_idle = 1'b1;
  bit          ring_await     = 1'b1;
  int          ring_error     = 0;
  string       ring_what      = "";
  bit          ring_busy      = 1'b0;
  bit          ring_returned  = 1'b0;
  logic [47:0] ring_response  = '0;

  initial begin : ring_host
    logic [7:0] head;
    forever begin
      wait (ring_busy);
      if (ring_frames.size() > 0 && !ring_disturbed)
        fail($sformatf("unexpected ring frame %h before %s", ring_frames[0], ring_what));
      ring_frames.delete();

      // send
      if (ring_lead_idle) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      for (int index = 0; index < 6; index++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = ring_request[8 * index +: 8];
      end
      -> ring_last_byte;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'(random_word());

      // answer
      ring_returned = 1'b0;
      ring_response = '0;
      if (ring_await) begin
        for (int waited = 0; waited < RING_TIMEOUT_CYCLES && !ring_returned; waited++) begin
          if (ring_frames.size() > 0) begin
            ring_response = ring_frames.pop_front();
            ring_returned = 1'b1;
            note($sformatf("%s answered %0d ring cycles after its last byte", ring_what, waited));
          end else begin
            @(posedge ring_clk);
          end
        end
        head = ring_request[7:0] | 8'h40 | (ring_response[5] ? 8'h20 : 8'h00);
        if (!ring_returned) begin
          if ((ring_error & 4) == 0) fail($sformatf("%s: ring frame %h did not return", ring_what, ring_request));
        end else if (ring_request[2:0] > 3'd4) begin
          if (ring_response !== ring_request)
            fail($sformatf("%s: frame for no node came back as %h, sent %h", ring_what, ring_response, ring_request));
        end else if (ring_response[7:0] !== head || ring_response[15:8] !== ring_request[15:8]) begin
          fail($sformatf("%s: ring answer %h to request %h", ring_what, ring_response, ring_request));
        end else if ((ring_error & 2) == 0 && ring_response[5] !== ring_error[0]) begin
          fail($sformatf("%s: ring answer %h to request %h, error bit expected %0d", ring_what, ring_response,
                         ring_request, ring_error));
        end else if ((ring_request[7] || ring_response[5]) && ring_response[47:16] !== ring_request[47:16]) begin
          fail($sformatf("%s: ring answer %h changed the data of request %h", ring_what, ring_response, ring_request));
        end
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_access(input logic [47:0] request, input bit lead_idle, input bit await_answer,
                             input int error, input string what);
    wait (!ring_busy);
    ring_request   = request;
    ring_lead_idle = lead_idle;
    ring_await     = await_answer;
    ring_error     = error;
    ring_what      = what;
    ring_busy      = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] value);
    ring_access(ring_frame(node, 1'b0, address, 32'h0), 1'b1, 1'b1, 0,
                $sformatf("read of node %0d address %h", node, address));
    value = ring_response[47:16];
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] value);
    ring_access(ring_frame(node, 1'b1, address, value), 1'b1, 1'b1, 0,
                $sformatf("write of node %0d address %h", node, address));
  endtask

  task automatic ring_expect(input int node, input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("%s (node %0d address %h) reads %h, expected %h", what, node, address, value, expected));
  endtask

  task automatic read_count(input int node, input logic [7:0] address, output int count);
    logic [31:0] value;
    ring_read(node, address, value);
    count = int'(value);
  endtask

  // Identifiers, and in full the reset values, scratch registers, unknown
  // addresses and a frame that no node takes.
  string reset_names [9] = '{"SCRATCH", "PKT_PRB", "LOSS_COUNT", "REJECT_COUNT", "LATE_COUNT", "STATUS",
                             "SCRATCH", "OVF_COUNT", "LOSS_COUNT"};
  logic [7:0]  reset_addresses [9] = '{REG_SCRATCH, REG_PKT_PRB, REG_LOSS_COUNT, REG_REJECT_COUNT, REG_LATE_COUNT,
                                       REG_STATUS, REG_SCRATCH, REG_OVF_COUNT, REG_PART_LOSS};
  logic [31:0] reset_values [9] = '{32'h0, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  task automatic ring_smoke(bit full);
    logic [31:0] pattern;
    int          node;
    for (node = 0; node < 5; node += full ? 1 : 4)
      ring_expect(node, REG_ID, node == 0 ? TOP_ID : PART_ID_BASE | (node - 1), "ID");
    if (!full) return;

    // reset values
    for (int item = 0; item < 6; item++)
      ring_expect(0, reset_addresses[item], reset_values[item], {reset_names[item], " after reset"});
    for (node = 1; node < 5; node++)
      for (int item = 6; item < 9; item++)
        ring_expect(node, reset_addresses[item], reset_values[item], {reset_names[item], " after reset"});

    // scratch, unknown addresses, no node
    for (node = 0; node < 5; node += 3) begin
      pattern = random_word();
      ring_write(node, REG_SCRATCH, pattern);
      ring_expect(node, REG_SCRATCH, pattern, "SCRATCH");
    end

    ring_access(ring_frame(0, 1'b0, REG_UNUSED, 32'h0), 1'b1, 1'b1, 1, "top unknown address");
    ring_access(ring_frame(2, 1'b0, REG_REJECT_COUNT, 32'h0), 1'b1, 1'b1, 1, "partition unknown address");
    ring_access(ring_frame(7, 1'b0, REG_ID, 32'h12345678), 1'b1, 1'b1, 0, "frame for node 7");
  endtask

  // In capture (test_mode 1, scan_en 0) every ring tree is fed from core_clk,
  // so a frame for no node passes the five nodes at the core rate. The test
  // clock input of a ring clock mux is seen nowhere else.
  task automatic capture_ring_pass();
    logic [47:0] frame;
    logic [47:0] seen;
    int          count;
    int          waited;
    frame = ring_frame(7, 1'b0, REG_ID, random_word());
    ring_disturbed = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    count  = 0;
    waited = 0;
    fork
      begin
        for (int index = 0; index < 7; index++) begin
          ring_in_valid = index < 6;
          ring_in_data  = index < 6 ? frame[8 * index +: 8] : 8'h00;
          @(negedge core_clk);
        end
      end
      begin
        while (count < 6 && waited < 40) begin
          @(negedge core_clk);
          waited++;
          if (ring_out_valid === 1'b1) begin
            seen[8 * count +: 8] = ring_out_data;
            count++;
          end else if (count > 0) begin
            break;
          end
        end
      end
    join
    if (count != 6 || seen !== frame)
      fail($sformatf("in capture the ring passed %0d bytes (%h) of frame %h for no node", count,
                     count == 6 ? seen : 48'h0, frame));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void arm_close_check(int next_pass);
    close_state      = 1;
    close_edges      = 0;
    close_current    = 1'b0;
    close_carry      = 1'b0;
    close_next_slot  = shifted_slot(symbols_memory[0][8:4], slot_offset[next_pass]);
  endfunction

  function automatic void assert_resets(int mask);
    if ((mask & RESET_CORE) != 0) core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++) if ((mask & (RESET_RX0 << n)) != 0) rx_rst_n[n] = 1'b0;
    if ((mask & RESET_FH) != 0) begin
      fh_rst_n    = 1'b0;
      close_state = 0;
    end
    if ((mask & RESET_RING) != 0) begin
      ring_rst_n     = 1'b0;
      ring_disturbed = 1'b1;
    end
  endfunction

  function automatic void release_resets(int mask);
    if ((mask & RESET_CORE) != 0) core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) if ((mask & (RESET_RX0 << n)) != 0) rx_rst_n[n] = 1'b1;
    if ((mask & RESET_FH) != 0) fh_rst_n = 1'b1;
    if ((mask & RESET_RING) != 0) ring_rst_n = 1'b1;
  endfunction

  task automatic pulse_reset(int mask, real length_ns);
    note($sformatf("reset mask %h for %0.1f ns", mask, length_ns));
    assert_resets(mask);
    #(length_ns);
    release_resets(mask);
  endtask

  task automatic settle_ring();
    repeat (25) @(posedge ring_clk);
    ring_frames.delete();
    ring_count     = 0;
    ring_disturbed = 1'b0;
  endtask

  // Release order puts the core last, so no domain's release reaches a
  // counter that has already left reset.
  task automatic power_up(bit together);
    if (together) begin
      #(RESET_MIN_NS);
      release_resets(RESET_ALL);
    end else begin
      #(60.0 + 5.0 * random_fraction());
      release_resets(RESET_RING);
      #(random_fraction());
      release_resets(RESET_FH);
      for (int n = 0; n < 4; n++) begin
        #(random_fraction());
        release_resets(RESET_RX0 << n);
      end
      #(5.0 + random_fraction());
      release_resets(RESET_CORE);
    end
    settle_ring();
  endtask

  // ==========================================================================
  // Passes and the scoreboard
  // ==========================================================================

  function automatic int run_symbol_of(int pass, int symbol);
    return pass * MAX_SYMBOLS + symbol;
  endfunction

  function automatic void clear_scoreboard();
    for (int index = 0; index < MAX_RUN_SYMBOLS; index++) begin
      policy[index]     = EXACT;
      must_lose[index]  = 1'b0;
      symbol_cut[index] = 1'b0;
      closings[index]   = 0;
      lost_from[index]  = GROUPS;
      lost_known[index] = 1'b0;
    end
    for (int pass = 0; pass < MAX_PASSES; pass++) begin
      flagged_users[pass] = '0;
      slot_offset[pass]   = pass;
    end
    expected_queue.delete();
  endfunction

  function automatic void mark(int pass, int symbol, int rule, bit lose);
    policy[run_symbol_of(pass, symbol)] = rule;
    if (lose) must_lose[run_symbol_of(pass, symbol)] = 1'b1;
    if (rule == LOSSY) lost_from[run_symbol_of(pass, symbol)] = 0;
  endfunction

  // Groups before the given one are never lost. With known set, that group
  // is lost, and so is every later result of the symbol.
  function automatic void mark_loss(int pass, int symbol, int group, bit known);
    lost_from[run_symbol_of(pass, symbol)]  = group;
    lost_known[run_symbol_of(pass, symbol)] = known;
  endfunction

  function automatic void require_flagged_headers();
    if (headers_flagged == 0) fail("no packet of the run was expected flagged in its header");
  endfunction

  function automatic void mark_absent_after(int pass, int symbol);
    for (int later = symbol + 1; later < MAX_SYMBOLS; later++) policy[run_symbol_of(pass, later)] = ABSENT;
  endfunction

  function automatic void flag_all_users(int pass);
    for (int index = 0; index < desc_count; index++)
      flagged_users[pass][desc_memory[desc_first[index]][7:0]] = 1'b1;
  endfunction

  task automatic start_pass(int pass, int symbols);
    expected_t entry;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_symbol[packet] < symbols) begin
        entry.pass       = pass;
        entry.packet     = packet;
        entry.run_symbol = run_symbol_of(pass, packet_symbol[packet]);
        expected_queue.push_back(entry);
      end
    end
    stream_symbols = symbols;
    stream_offset  = slot_offset[pass];
    stream_pass    = pass;
    for (int n = 0; n < 4; n++) stream_position[n] = 0;
    note($sformatf("pass %0d starts, %0d symbols from slot %0d", pass, symbols,
                   shifted_slot(symbols_memory[0][8:4], slot_offset[pass])));
    stream_request++;
  endtask

  task automatic finish_pass();
    wait (stream_done[0] == stream_request && stream_done[1] == stream_request &&
          stream_done[2] == stream_request && stream_done[3] == stream_request);
  endtask

  task automatic run_pass(int pass, int symbols);
    start_pass(pass, symbols);
    finish_pass();
  endtask

  task automatic wait_word(int stream, int symbol, int word);
    wait (stream_position[stream] >= symbol * WORDS_PER_SYMBOL + word);
  endtask

  task automatic wait_mid_packet(int low, int high);
    forever begin
      @(beat_event);
      if (!beat_value[72] && beat_index >= low && beat_index <= high) break;
    end
  endtask

  // index of the first packet that must still come, or -1
  function automatic int first_mandatory();
    foreach (expected_queue[index]) begin
      if (effective_policy(expected_queue[index]) == EXACT || effective_policy(expected_queue[index]) == FLAGGED)
        return index;
    end
    return -1;
  endfunction

  task automatic wait_drained(real timeout_us);
    realtime limit;
    int      quiet;
    int      missing;
    limit = $realtime + timeout_us * 1000.0;
    while (first_mandatory() >= 0 && $realtime < limit) #(100.0);
    missing = first_mandatory();
    if (missing >= 0) begin
      fail($sformatf("packets missing from pass %0d symbol %0d %s on", expected_queue[missing].pass,
                     packet_symbol[expected_queue[missing].packet],
                     header_text(expected_beat(expected_queue[missing], 0))));
      return;
    end

    // let stopped symbols finish, then require a quiet egress
    quiet = 0;
    while (quiet < 400 && $realtime < limit) begin
      @(negedge fh_clk);
      quiet = (fh_tvalid === 1'b1 || packet_beats.size() > 0) ? 0 : quiet + 1;
    end
    if (packet_beats.size() > 0) fail($sformatf("open packet of %0d beats at the end", packet_beats.size()));
    while (expected_queue.size() > 0) begin
      skip_entry(expected_queue[0]);
      void'(expected_queue.pop_front());
    end
    for (int index = 0; index < MAX_RUN_SYMBOLS; index++) begin
      if (must_lose[index] && !symbol_cut[index])
        fail($sformatf("pass %0d symbol %0d should have been stopped, and every packet of it came out whole",
                       index / MAX_SYMBOLS, index % MAX_SYMBOLS));
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  int top_loss;
  int top_reject;
  int top_late;
  int top_status;
  int part_overflow [4];
  int part_loss [4];

  task automatic read_counters();
    read_count(0, REG_LOSS_COUNT, top_loss);
    read_count(0, REG_REJECT_COUNT, top_reject);
    read_count(0, REG_LATE_COUNT, top_late);
    read_count(0, REG_STATUS, top_status);
    for (int part = 0; part < 4; part++) begin
      read_count(part + 1, REG_OVF_COUNT, part_overflow[part]);
      read_count(part + 1, REG_PART_LOSS, part_loss[part]);
    end
    $display("counters: LOSS %0d REJECT %0d LATE %0d STATUS %h, OVF %0d %0d %0d %0d, partition LOSS %0d %0d %0d %0d",
             top_loss, top_reject, top_late, top_status,
             part_overflow[0], part_overflow[1], part_overflow[2], part_overflow[3],
             part_loss[0], part_loss[1], part_loss[2], part_loss[3]);
  endtask

  task automatic expect_clean_counters();
    read_counters();
    if (top_loss != 0) fail($sformatf("LOSS_COUNT %0d, expected 0", top_loss));
    if (top_reject != expected_rejects) fail($sformatf("REJECT_COUNT %0d, expected %0d", top_reject, expected_rejects));
    if (top_late != expected_late) fail($sformatf("LATE_COUNT %0d, expected %0d", top_late, expected_late));
    if (top_status[0]) fail("STATUS loss bit set");
    for (int part = 0; part < 4; part++) begin
      if (part_overflow[part] != 0)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
      if (part_loss[part] != 0) fail($sformatf("partition %0d LOSS_COUNT %0d, expected 0", part, part_loss[part]));
    end
  endtask

  task automatic expect_entries(int entries);
    logic [31:0] status;
    ring_read(0, REG_STATUS, status);
    if (int'(status[10:6]) != entries)
      fail($sformatf("STATUS shows %0d entries in use, expected %0d", status[10:6], entries));
  endtask

  task automatic set_packet_size(int prbs);
    if (prbs != 64) begin
      ring_write(0, REG_PKT_PRB, prbs);
      ring_expect(0, REG_PKT_PRB, prbs, "PKT_PRB");
    end
  endtask

  // ==========================================================================
  // Tests at rate
  // ==========================================================================

  // The MAC holds fh_tready low inside a data symbol, which stops the data
  // commands after the group before oldest_group. The streams keep going and
  // stop together at the word that leaves every ingress FIFO holding exactly
  // its 48 words, oldest_group first. They stay stopped until the hold has
  // ended and the top has taken groups again, and no word may be lost.
  task automatic fill_ingress(int symbol, int hold_group, int oldest_group);
    int oldest;
    oldest = symbol * WORDS_PER_SYMBOL + 1 + WORDS_PER_GROUP * oldest_group;
    wait_word(0, symbol, 1 + WORDS_PER_GROUP * hold_group);
    tready_hold = 1'b1;
    for (int n = 0; n < 4; n++) stream_stop[n] = oldest + FIFO_DEPTH;
    wait (stream_position[0] >= stream_stop[0] && stream_position[1] >= stream_stop[1] &&
          stream_position[2] >= stream_stop[2] && stream_position[3] >= stream_stop[3]);
    repeat (8) @(posedge rx_clk[0]);
    tready_hold = 1'b0;
    #(FULL_RESUME_NS);
    for (int n = 0; n < 4; n++) stream_stop[n] = NO_STOP;

    // The pass is the first since the rx resets, so word n sits in entry n mod 48.
    $display("full: symbol %0d, streams stopped with %0d words held from group %0d, oldest in entry %0d", symbol,
             FIFO_DEPTH, oldest_group, oldest % FIFO_DEPTH);
  endtask

  task automatic test_workload();
    real span_us;
    real figure;
    load_case("workload", 1'b0);
    watchdog_us = 700.0;
    power_up(1'b0);
    ring_smoke(1'b0);
    set_packet_size(case_pkt_prb);
    send_pass_descriptors(0);
    expect_entries(desc_count);
    first_word_time = -1.0;
    start_pass(0, case_symbols);
    foreach (FULL_SYMBOL[index])
      fill_ingress(FULL_SYMBOL[index], FULL_HOLD_GROUP[index], FULL_OLDEST_GROUP[index]);
    finish_pass();
    wait_drained(50.0);
    span_us = (last_beat_time - first_word_time) / 1000.0;
    figure  = real'(exact_elements) / span_us;
    $display("workload: %0d REs with LLRs in %0.3f us", exact_elements, span_us);
    $display("FIGURE mre_per_s %0.2f", figure);
    if (figure < THROUGHPUT_FLOOR)
      fail($sformatf("throughput %0.2f M RE/s is below the floor of %0.1f", figure, THROUGHPUT_FLOOR));
    expect_clean_counters();
  endtask

  // Fillers are whole-carrier allocations of slots that no stream visits.
  // They never become active, so they hold their entries for the whole run.
  task automatic send_filler(int slot);
    logic [63:0] beat0;
    beat0 = '0;
    beat0[7:0]   = 8'hE0 + 8'(slot);
    beat0[25:17] = 9'(CARRIER_PRB);
    beat0[33:29] = 5'(slot);
    beat0[41:38] = 4'd14;
    if (descriptor_rejected(beat0)) fail($sformatf("filler descriptor for slot %0d would be rejected", slot));
    send_desc_beat(beat0);
    send_desc_beat({16'h0, 16'h0001, 1'b0, 31'(random_word())});
    end_desc_burst();
  endtask

  function automatic logic [63:0] refused_beat(logic [7:0] ue_id, int first_prb, int num_prb, int dmrs_symbol,
                                               int num_symbols);
    logic [63:0] beat0;
    beat0 = '0;
    beat0[7:0]   = ue_id;
    beat0[16:8]  = 9'(first_prb);
    beat0[25:17] = 9'(num_prb);
    beat0[33:29] = symbols_memory[3][8:4];
    beat0[37:34] = 4'(dmrs_symbol);
    beat0[41:38] = 4'(num_symbols);
    return beat0;
  endfunction

  // Four descriptors for slot 5 are offered while its symbol 3 is in
  // progress and the table is full. The first entries free at the start of
  // symbol 7, and only then may the first be taken. One is late, one overlaps
  // user 0x66 in a later symbol, one is late with an odd first PRB, and one
  // is late and overlaps user 0x66 in symbol 7; each of the last two counts
  // as a reject alone. None enters the table, so the model's beats stay as
  // they are.
  task automatic send_refused_descriptors(int free_symbol);
    logic [63:0] beat0;
    int          earliest;
    beat0 = refused_beat(8'h99, 80, 20, 2, 3);
    @(posedge core_clk);
    send_desc_beat(beat0, FULL_TABLE_CYCLES);
    earliest = stream_position[0];
    for (int n = 1; n < 4; n++) if (stream_position[n] < earliest) earliest = stream_position[n];
    if (earliest <= free_symbol * WORDS_PER_SYMBOL || earliest > free_symbol * WORDS_PER_SYMBOL + 200)
      fail($sformatf("descriptor offered to a full table taken at stream word %0d, not just after header %0d",
                     earliest, free_symbol));
    send_desc_beat({16'h0, 16'h0100, 1'b0, 31'h1234567});
    end_desc_burst();
    expected_late++;

    beat0 = refused_beat(8'h9A, OVERLAP_PRB, 4, 9, 2);
    if (!descriptor_rejected(beat0)) fail("descriptor 9A does not overlap in the bench's table");
    send_desc_beat(beat0);
    send_desc_beat({16'h0, 16'h0100, 1'b0, 31'h7654321});
    end_desc_burst();
    expected_rejects++;

    beat0 = refused_beat(8'h9B, 81, 2, 2, 3);
    if (!descriptor_rejected(beat0)) fail("descriptor 9B passes the rules in the bench");
    send_desc_beat(beat0);
    send_desc_beat({16'h0, 16'h0100, 1'b0, 31'h1357913});
    end_desc_burst();
    expected_rejects++;

    beat0 = refused_beat(8'h9C, OVERLAP_PRB, 4, free_symbol, 1);
    if (!descriptor_rejected(beat0)) fail("descriptor 9C does not overlap in the bench's table");
    send_desc_beat(beat0);
    send_desc_beat({16'h0, 16'h0100, 1'b0, 31'h2468ACE});
    end_desc_burst();
    expected_rejects++;
  endtask

  task automatic test_mixed();
    int gap_cycles;
    int slot_change;
    load_case("mixed", 1'b0);
    watchdog_us = 500.0;
    tready_mode  = 1;
    pause_one_in = 16;
    gap_cycles   = int'(5000.0 / RX_PERIOD_NS);
    slot_change  = -1;
    for (int symbol = 1; symbol < case_symbols; symbol++) begin
      if (symbols_memory[symbol][8:4] != symbols_memory[symbol - 1][8:4]) begin
        gap_before[symbol] = gap_cycles;
        slot_change = symbol;
      end
    end
    if (slot_change < 0 || symbols_memory[3][8:4] != symbols_memory[0][8:4] || symbols_memory[3][3:0] != 4'd3)
      fail("mixed case: unexpected symbol list");
    power_up(1'b0);
    ring_smoke(1'b0);
    set_packet_size(case_pkt_prb);
    send_pass_descriptors(0);

    // table filled to the last entry
    for (int slot = 10; table_slot.size() < TABLE_ENTRIES; slot++) send_filler(slot);
    expect_entries(TABLE_ENTRIES);
    repeat (64) begin
      @(negedge core_clk);
      if (desc_ready !== 1'b0) fail("desc_ready is not 0 with the table full");
    end
    start_pass(0, case_symbols);

    wait_word(0, 3, 6000);
    send_refused_descriptors(7);

    // every packet of the first slot leaves during the gap
    wait_word(0, slot_change, 1);
    foreach (expected_queue[index]) begin
      if (packet_symbol[expected_queue[index].packet] < slot_change) begin
        fail($sformatf("%s was not sent before the next slot began",
                       header_text(expected_beat(expected_queue[index], 0))));
        break;
      end
    end

    finish_pass();
    wait_drained(50.0);
    expect_clean_counters();
  endtask

  // Symbol 0 starts within 7 cycles. Symbol 1 puts one stream 8 cycles
  // ahead of the rest, and symbol 2 one 8 behind. The leading stream is the
  // one whose cycles fall last, and the lagging one the one whose cycles fall
  // first, so that no two headers are more than 8 rx_clk periods apart.
  task automatic test_skew8();
    int early;
    int late;
    int lag;
    int max_lag;
    load_case("short", 1'b0);
    watchdog_us = 250.0;
    for (int n = 0; n < 4; n++) set_skew(n, 0, random_range(0, 7));
    power_up(1'b0);
    ring_smoke(1'b0);
    send_pass_descriptors(0);
    start_pass(0, 3);

    wait_word(0, 0, 16);
    early = 0;
    for (int n = 1; n < 4; n++)
      if (stream_start_time[n] > stream_start_time[early]) early = n;
    late = (early + 1) % 4;
    for (int n = 0; n < 4; n++)
      if (n != early && stream_start_time[n] < stream_start_time[late]) late = n;
    for (int n = 0; n < 4; n++) begin
      set_skew(n, 1, n == early ? 0 : 8);
      set_skew(n, 2, n == late ? 8 : 0);
    end
    $display("skew: partition %0d leads, partition %0d lags, by 8 rx_clk cycles", early, late);

    // The lagging stream of symbol 2 also pauses once in mid-symbol, for as
    // long as brings its lag to the largest that the interface allows. The
    // other partitions hold those words on top of their usual fill.
    pause_after[late][2]  = random_range(PAUSE_FIRST_WORD, WORDS_PER_SYMBOL - PAUSE_FIRST_WORD);
    pause_cycles[late][2] = LAG_LIMIT * RX_PACE - SKEW_LIMIT;
    $display("pause: partition %0d pauses %0d rx_clk cycles after word %0d of symbol 2", late,
             pause_cycles[late][2], pause_after[late][2]);
    max_lag = 0;
    while (stream_done[late] != stream_request) begin
      @(posedge rx_clk[0]);
      for (int n = 0; n < 4; n++) begin
        lag = stream_position[n] - stream_position[late];
        if (lag > max_lag) max_lag = lag;
      end
    end
    $display("pause: largest lag %0d words", max_lag);
    if (max_lag != LAG_LIMIT) fail($sformatf("the lagging stream lagged by at most %0d words, expected %0d", max_lag,
                                             LAG_LIMIT));

    finish_pass();
    wait_drained(50.0);
    expect_clean_counters();
  endtask

  // The early partition's FIFO must overflow after the symbol has started.
  // A lag as large as the FIFO's depth overflows it before the other headers
  // arrive, and a symbol lost before it starts is not counted as stopped.
  task automatic test_overflow_skew();
    int early;
    int target;
    load_case("short", 1'b0);
    watchdog_us = 250.0;
    early  = random_range(0, 3);
    target = 1;
    for (int n = 0; n < 4; n++) set_skew(n, target, n == early ? 0 : OVERFLOW_SKEW);
    mark(0, target, LOSSY, 1'b1);
    $display("skew: partition %0d starts symbol %0d %0d rx_clk cycles early", early, target, OVERFLOW_SKEW);
    power_up(1'b0);
    ring_smoke(1'b0);
    send_pass_descriptors(0);
    run_pass(0, 3);
    wait_drained(50.0);

    read_counters();
    if (top_loss != 1) fail($sformatf("LOSS_COUNT %0d, expected 1", top_loss));
    if (!top_status[0]) fail("STATUS loss bit not set");
    for (int part = 0; part < 4; part++) begin
      if (part == early && (part_overflow[part] < 1 || part_loss[part] < 1))
        fail($sformatf("partition %0d: OVF_COUNT %0d and LOSS_COUNT %0d, expected both at least 1",
                       part, part_overflow[part], part_loss[part]));
      if (part != early && part_overflow[part] != 0)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
    end
  endtask

  task automatic test_stall();
    load_case("short", 1'b0);
    watchdog_us = 250.0;
    mark(0, 1, LOSSY, 1'b1);
    power_up(1'b0);
    ring_smoke(1'b0);
    send_pass_descriptors(0);
    start_pass(0, 3);

    // hold the MAC off inside a long packet of symbol 1
    wait_word(0, 1, 1500);
    wait_mid_packet(120, 250);
    tready_hold = 1'b1;
    #(3000.0);
    tready_hold = 1'b0;

    finish_pass();
    wait_drained(50.0);
    if (closings[run_symbol_of(0, 1)] < 1) fail("the packet open at the stall was not closed with a closing beat");

    read_counters();
    if (top_loss != 1) fail($sformatf("LOSS_COUNT %0d, expected 1", top_loss));
    if (!top_status[0]) fail("STATUS loss bit not set");
    if (part_overflow[0] + part_overflow[1] + part_overflow[2] + part_overflow[3] == 0)
      fail("no partition counted an overflow");

    // counters clear
    ring_write(0, REG_CLEAR, 32'h1);
    for (int part = 0; part < 4; part++) ring_write(part + 1, REG_CLEAR, 32'h1);
    ring_expect(0, REG_LOSS_COUNT, 32'h0, "LOSS_COUNT after CLEAR");
    ring_read(0, REG_STATUS, top_status);
    if (top_status[0]) fail("STATUS loss bit set after CLEAR");
    for (int part = 0; part < 4; part++) begin
      ring_expect(part + 1, REG_OVF_COUNT, 32'h0, $sformatf("partition %0d OVF_COUNT after CLEAR", part));
      ring_expect(part + 1, REG_PART_LOSS, 32'h0, $sformatf("partition %0d LOSS_COUNT after CLEAR", part));
    end
  endtask

  // Sixteen one-bundle allocations fill the table. Symbol 1 turns from a
  // DMRS bundle to a data bundle eight times. Seven data commands follow the
  // last DMRS command at the ingress rate, 18 or 19 cycles later, just as the
  // estimate before them is written. The first group of the last data bundle
  // comes one rx_clk cycle late, so that its command meets the write itself.
  // At the derivative's pacing a group ends 16 rx_clk cycles after the one
  // before it, so no read there can meet a write, and no group is delayed.
  // The MAC there holds fh_tready low for 230 ns from word 1,305 of symbol 1,
  // in the last data group of bundle 13. Three DMRS groups of bundle 14 queue
  // behind it and then issue 8 cycles apart, and no word may be lost.
  task automatic test_corners();
    load_case("corners", 1'b0);
    watchdog_us = 200.0;
    if (RX_PACE == 1) group_pause[1][12 * 15] = 1'b1;
    power_up(1'b0);
    ring_smoke(1'b0);
    send_pass_descriptors(0);
    expect_entries(TABLE_ENTRIES);
    start_pass(0, case_symbols);
    if (QUEUE_HOLD_WORD > 0) begin
      wait_word(0, 1, QUEUE_HOLD_WORD);
      held_edges  = 0;
      tready_hold = 1'b1;
      #(QUEUE_HOLD_NS);
      tready_hold = 1'b0;
      if (held_edges < int'(QUEUE_HOLD_NS / FH_PERIOD_NS) * 3 / 4)
        fail($sformatf("the MAC hold from word %0d met a beat on %0d fh_clk edges only", QUEUE_HOLD_WORD, held_edges));
    end
    finish_pass();
    wait_drained(50.0);
    expect_clean_counters();
  endtask

  // Stream 1 loses the last 9 words of symbols 1 and 2, so that partition 1
  // meets the next header at word 7 of group 1,636 and recovers on it. The
  // command for group 1,637 is then often in flight, and it must take no
  // words, or the partition counts a second loss on the header.
  //
  // Stream 2 then loses the last word of symbol 3, so that partition 2 meets
  // the trailing header in the last group alone. The result of that group
  // returns lost after the top has sent its last command of the symbol, and
  // the stop must still be counted. The counters are cleared during symbol 3
  // to see that loss on its own.
  task automatic test_drop();
    logic [31:0] status;
    load_case("short", 1'b0);
    watchdog_us = 200.0;
    for (int symbol = 1; symbol <= 2; symbol++) begin
      drop_first[1][symbol] = WORDS_PER_SYMBOL - DROPPED_WORDS;
      drop_count[1][symbol] = DROPPED_WORDS;
      mark(0, symbol, LOSSY, 1'b1);
      mark_loss(0, symbol, GROUPS - 2, 1'b1);
    end
    drop_first[2][3] = WORDS_PER_SYMBOL - 1;
    drop_count[2][3] = 1;
    mark(0, 3, LOSSY, 1'b1);
    mark_loss(0, 3, GROUPS - 1, 1'b1);
    trailing_headers = 1;
    power_up(1'b0);
    ring_smoke(1'b0);
    send_pass_descriptors(0);
    start_pass(0, 4);

    // losses in group 1,636
    wait_word(0, 3, 1000);
    read_counters();
    if (top_loss != 2) fail($sformatf("LOSS_COUNT %0d, expected 2", top_loss));
    if (!top_status[0]) fail("STATUS loss bit not set");
    for (int part = 0; part < 4; part++) begin
      if (part_loss[part] != (part == 1 ? 2 : 0))
        fail($sformatf("partition %0d LOSS_COUNT %0d, expected %0d", part, part_loss[part], part == 1 ? 2 : 0));
      if (part_overflow[part] != 0)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
    end
    ring_write(0, REG_CLEAR, 32'h1);
    ring_read(0, REG_STATUS, status);
    if (status[0]) fail("STATUS loss bit set after CLEAR");

    // loss in the last group
    finish_pass();
    wait_drained(50.0);
    read_counters();
    for (int part = 0; part < 4; part++) begin
      if (part_loss[part] != (part == 1 ? 2 : part == 2 ? 1 : 0))
        fail($sformatf("partition %0d LOSS_COUNT %0d, expected %0d", part, part_loss[part],
                       part == 1 ? 2 : part == 2 ? 1 : 0));
      if (part_overflow[part] != 0)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
    end
    if (top_loss != 1) fail($sformatf("LOSS_COUNT %0d after a loss in the last group of symbol 3, expected 1", top_loss));
    if (!top_status[0]) fail("STATUS loss bit not set after a loss in the last group of symbol 3");
  endtask

  // The second pass loses the first group of the last packet of symbol 1 in
  // one partition, which flags that packet in its header.
  task automatic test_pkt1();
    int stream;
    load_case("short", 1'b1);
    watchdog_us = 250.0;
    power_up(1'b0);
    ring_smoke(1'b1);
    ring_write(0, REG_PKT_PRB, 32'd1);
    ring_expect(0, REG_PKT_PRB, 32'd1, "PKT_PRB");
    send_pass_descriptors(0);
    run_pass(0, 2);
    wait_drained(50.0);
    expect_clean_counters();

    // header inside the first group of PRB 272
    stream = random_range(0, 3);
    lose_tail(1, LAST_PRB_GROUP, stream);
    mark(1, 1, LOSSY, 1'b1);
    mark_loss(1, 1, LAST_PRB_GROUP, 1'b1);
    trailing_headers = 1;
    $display("loss: partition %0d meets the next header in group %0d of symbol 1", stream, LAST_PRB_GROUP);
    send_pass_descriptors(1);
    run_pass(1, 2);
    wait_drained(50.0);
    read_counters();
    if (top_loss != 1) fail($sformatf("LOSS_COUNT %0d, expected 1", top_loss));
    if (part_loss[stream] != 1) fail($sformatf("partition %0d LOSS_COUNT %0d, expected 1", stream, part_loss[stream]));
    for (int part = 0; part < 4; part++)
      if (part_overflow[part] != 0) fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
    require_flagged_headers();

    capture_ring_pass();
  endtask

  // ==========================================================================
  // Tests of resets
  // ==========================================================================

  // Core reset alone in symbol 1 with the MAC holding a beat and a descriptor
  // cut after its first beat. During the reset the ring answers with the
  // error bit and desc_ready stays low. The next pass's first descriptor is
  // offered in the first cycle after release and must start a new one.
  task automatic test_reset_core();
    logic [31:0] pattern;
    int          edges;
    load_case("short", 1'b0);
    watchdog_us = 400.0;
    mark(0, 1, LOSSY, 1'b1);
    mark_absent_after(0, 1);
    power_up(1'b0);
    ring_smoke(1'b1);
    pattern = random_word() | 32'h1;
    ring_write(4, REG_SCRATCH, pattern);
    send_pass_descriptors(0);
    start_pass(0, 3);

    wait_word(0, 1, 1500);
    send_desc_beat(descriptor_beat(1, 0, slot_offset[1]));
    end_desc_burst();
    wait_mid_packet(20, 300);
    tready_hold = 1'b1;
    repeat (random_range(2, 20)) @(posedge fh_clk);
    #(random_fraction() * FH_PERIOD_NS);
    arm_close_check(1);
    assert_resets(RESET_CORE);
    forget_table();
    ring_access(ring_frame(0, 1'b0, REG_ID, 32'h0), 1'b1, 1'b1, 1, "top read during core reset");
    ring_access(ring_frame(4, 1'b1, REG_SCRATCH, 32'h5A5A5A5A), 1'b1, 1'b1, 1, "partition 3 write during core reset");
    #(100.0 + 100.0 * random_fraction());
    release_resets(RESET_CORE);

    // first cycle after release
    @(posedge core_clk);
    @(negedge core_clk);
    edges = 1;
    desc_data  = descriptor_beat(0, 0, slot_offset[1]);
    desc_valid = 1'b1;
    while (desc_ready !== 1'b1 && edges < 100) begin
      @(negedge core_clk);
      edges++;
    end
    @(posedge core_clk);
    edges++;
    note($sformatf("descriptor offered after core reset accepted at edge %0d after release", edges));
    if (edges > FIRST_ACCESS_EDGES)
      fail($sformatf("descriptor offered after core reset accepted at edge %0d after release", edges));
    if (descriptor_rejected(descriptor_beat(0, 0, slot_offset[1]))) expected_rejects++;
    for (int beat = 1; beat < desc_size[0]; beat++) send_desc_beat(descriptor_beat(0, beat, slot_offset[1]));
    end_desc_burst();
    for (int index = 1; index < desc_count; index++) send_descriptor(index, slot_offset[1]);

    // the MAC stays off for a while after the reset
    repeat (random_range(30, 300)) @(posedge fh_clk);
    tready_hold = 1'b0;

    ring_expect(0, REG_SCRATCH, 32'h0, "top SCRATCH after core reset");
    ring_expect(4, REG_SCRATCH, 32'h0, "partition 3 SCRATCH after core reset");
    ring_expect(0, REG_PKT_PRB, 32'd64, "PKT_PRB after core reset");
    expect_entries(desc_count);

    finish_pass();
    run_pass(1, 2);
    wait_drained(50.0);
    if (close_state != 0) fail("the frame close after the core reset was not completed");
    expect_clean_counters();
  endtask

  // rx resets alone: a long one in symbol 1 and one of minimum length in
  // symbol 2, then one in the DMRS symbol of the second pass and one across
  // the header of its symbol 1. Symbol 2 of that pass is then sent with every
  // packet flagged, and the last pass shows that the allocations get their
  // estimates back.
  task automatic test_reset_rx();
    logic [31:0] status;
    load_case("short", 1'b0);
    watchdog_us = 500.0;
    mark(0, 1, LOSSY, 1'b1);

    // A reset loses at most the groups in its FIFO and the results in
    // flight, so packets that start 8 groups earlier have no header flag.
    mark_loss(0, 1, 4999 / WORDS_PER_GROUP - RESET_LOSS_GROUPS, 1'b0);

    flag_all_users(1);
    mark(1, 1, LOSSY, 1'b1);
    power_up(1'b0);
    ring_smoke(1'b0);

    // pass 0
    send_pass_descriptors(0);
    start_pass(0, 3);
    wait_word(0, 1, 5000);
    fork
      pulse_reset(RESET_RX0 << 0, 600.0);
      begin
        #(50.0);
        ring_read(0, REG_STATUS, status);
        if (status[1]) fail("STATUS shows partition 0 aligned during its rx reset");
      end
    join
    wait_word(0, 2, 6000);
    ring_read(0, REG_STATUS, status);
    if (status[4:1] != 4'hF) fail($sformatf("STATUS aligned bits %b in symbol 2, expected 1111", status[4:1]));
    wait_word(0, 2, SHORT_RESET_WORD);
    mark(0, 2, LOSSY, 1'b1);
    mark_loss(0, 2, (SHORT_RESET_WORD - 1) / WORDS_PER_GROUP - RESET_LOSS_GROUPS, 1'b0);
    #(random_fraction() * RX_PERIOD_NS);
    pulse_reset(RESET_RX0 << 1, RESET_MIN_NS);
    finish_pass();

    // pass 1
    send_pass_descriptors(1);
    start_pass(1, 3);
    wait_word(0, 0, 5000);
    pulse_reset(RESET_RX0 << 2, 100.0);
    wait (stream_position[3] >= WORDS_PER_SYMBOL - 4);
    pulse_reset(RESET_RX0 << 3, 40.0);
    finish_pass();

    // pass 2
    send_pass_descriptors(2);
    run_pass(2, 2);
    wait_drained(50.0);

    // Symbol 1 of pass 1 never starts, so it is not counted as stopped.
    read_counters();
    if (top_loss != 3) fail($sformatf("LOSS_COUNT %0d, expected 3", top_loss));
    for (int part = 0; part < 4; part++) begin
      if (part_loss[part] < 1)
        fail($sformatf("partition %0d LOSS_COUNT %0d after its rx reset", part, part_loss[part]));
      if (part < 3 && part_overflow[part] < 1)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected an overflow behind the lost header", part,
                       part_overflow[part]));
    end
    require_flagged_headers();
  endtask

  // fh reset alone with the MAC holding a beat, then a ring reset in the
  // middle of a frame. Neither the ring reset nor its frame touches the data.
  task automatic test_reset_fh_ring();
    logic [31:0] status;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] top_value;
    logic [31:0] value;
    load_case("short", 1'b0);
    watchdog_us = 300.0;
    mark(0, 1, LOSSY, 1'b1);
    power_up(1'b0);
    ring_smoke(1'b0);
    old_value = random_word();
    top_value = random_word();
    ring_write(3, REG_SCRATCH, old_value);
    ring_write(0, REG_SCRATCH, top_value);
    send_pass_descriptors(0);
    start_pass(0, 3);

    // fronthaul reset
    wait_word(0, 1, 1500);
    wait_mid_packet(20, 300);
    tready_hold = 1'b1;
    repeat (random_range(2, 20)) @(posedge fh_clk);
    #(random_fraction() * FH_PERIOD_NS);
    assert_resets(RESET_FH);
    #(60.0);
    ring_read(0, REG_STATUS, status);
    if (!status[5]) fail("STATUS does not show the egress side in reset");
    #(50.0);
    release_resets(RESET_FH);
    fh_tready   = 1'b1;
    tready_hold = 1'b0;
    #(200.0);
    ring_read(0, REG_STATUS, status);
    if (status[5]) fail("STATUS shows the egress side in reset after release");

    // ring reset
    wait_word(0, 2, 3000);
    new_value = ~old_value;
    fork
      ring_access(ring_frame(3, 1'b1, REG_SCRATCH, new_value), 1'b1, 1'b0, 2, "write cut by a ring reset");
      begin
        repeat (4) @(posedge ring_clk);
        #(random_fraction() * RING_PERIOD_NS);
        pulse_reset(RESET_RING, 100.0);
      end
    join

    // a frame in the first cycle after release may be lost, never garbled
    ring_access(ring_frame(3, 1'b0, REG_SCRATCH, 32'h0), 1'b0, 1'b1, 4, "first frame after a ring reset");
    if (ring_returned) begin
      if (ring_response[47:16] !== old_value && ring_response[47:16] !== new_value)
        fail($sformatf("SCRATCH reads %h after a ring reset, expected %h or %h", ring_response[47:16], old_value,
                       new_value));
    end else begin
      note("first frame after the ring reset was lost");
    end
    settle_ring();
    ring_read(3, REG_SCRATCH, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("SCRATCH reads %h after a ring reset, expected %h or %h", value, old_value, new_value));
    ring_expect(0, REG_SCRATCH, top_value, "top SCRATCH after ring reset");
    ring_expect(0, REG_ID, TOP_ID, "top ID after ring reset");

    finish_pass();
    wait_drained(50.0);
    read_counters();
    if (top_loss != 1) fail($sformatf("LOSS_COUNT %0d, expected 1", top_loss));
  endtask

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  // ring_rst_n at each ring cycle of a write frame to SCRATCH, from its lead
  // idle cycle until its answer has left (24 cycles with a 17-cycle answer).
  // The register keeps its old value or takes the new one, and the ring
  // works afterwards.
  task automatic sweep_ring_reset(int points);
    logic [31:0] old_value [5];
    logic [31:0] new_value;
    logic [31:0] value;
    int          node;
    for (int n = 0; n < 5; n++) ring_read(n, REG_SCRATCH, old_value[n]);
    for (int point = 0; point < points; point++) begin
      node = point % 5;
      new_value = random_word();
      fork
        ring_access(ring_frame(node, 1'b1, REG_SCRATCH, new_value), 1'b1, 1'b0, 2, "write cut by a ring reset");
        begin
          repeat (point + 1) @(posedge ring_clk);
          #(random_fraction() * RING_PERIOD_NS);
          pulse_reset(RESET_RING, RESET_MIN_NS);
        end
      join
      settle_ring();
      ring_read(node, REG_SCRATCH, value);
      if (value !== old_value[node] && value !== new_value)
        fail($sformatf("ring reset at cycle %0d of a write: SCRATCH of node %0d reads %h, expected %h or %h",
                       point, node, value, old_value[node], new_value));
      old_value[node] = value;
    end
  endtask

  // core_rst_n at every fourth core cycle after the last byte of a write
  // frame, over the node's handshake (about 110 core cycles). The frame
  // always comes back. With the error bit nothing was written, and the reset
  // clears SCRATCH anyway unless the write landed after it.
  task automatic sweep_core_reset(int points, int step);
    logic [31:0] new_value;
    logic [31:0] value;
    int          node;
    bit          error;
    for (int point = 0; point < points; point++) begin
      node = (point % 2) * 4;
      new_value = random_word() | 32'h1;
      fork
        ring_access(ring_frame(node, 1'b1, REG_SCRATCH, new_value), 1'b1, 1'b1, 2,
                    $sformatf("write met by a core reset %0d core cycles after its last byte", point * step));
        begin
          @(ring_last_byte);
          @(posedge ring_clk);
          repeat (point * step) @(posedge core_clk);
          #(random_fraction() * core_period_ns);
          pulse_reset(RESET_CORE, RESET_MIN_NS);
        end
      join
      error = ring_response[5];
      repeat (4) @(posedge ring_clk);
      ring_read(node, REG_SCRATCH, value);
      if (value !== 32'h0 && (value !== new_value || error))
        fail($sformatf("core reset %0d core cycles into a ring write: SCRATCH of node %0d reads %h, error bit %b",
                       point * step, node, value, error));
    end
  endtask

  // One reset of the given kind at minimum length, a given number of its
  // own cycles after a crossing: an egress transfer for fh and core, the
  // last word of a group for rx.
  task automatic sweep_point(int pass, int symbol, int kind, int stream, int cycles);
    int group_end;
    wait_word(0, symbol, 4000 + 8 * random_range(0, 100));
    case (kind)
      RESET_FH: begin
        wait_mid_packet(1, 400);
        repeat (cycles) @(posedge fh_clk);
        #(random_fraction() * FH_PERIOD_NS);
      end
      RESET_CORE: begin
        wait_mid_packet(1, 400);
        repeat (cycles) @(posedge core_clk);
        #(random_fraction() * core_period_ns);
        arm_close_check(pass + 1);
      end
      RESET_ALL: begin
        wait_mid_packet(1, 400);
        #(random_fraction() * FH_PERIOD_NS);
      end
      default: begin
        group_end = (stream_position[stream] - 1) % WORDS_PER_SYMBOL;
        group_end = stream_position[stream] + WORDS_PER_GROUP - group_end % WORDS_PER_GROUP;
        wait (stream_position[stream] >= group_end);
        case (stream)
          0:       repeat (cycles) @(posedge rx_clk[0]);
          1:       repeat (cycles) @(posedge rx_clk[1]);
          2:       repeat (cycles) @(posedge rx_clk[2]);
          default: repeat (cycles) @(posedge rx_clk[3]);
        endcase
        #(random_fraction() * RX_PERIOD_NS);
      end
    endcase
    if (kind == RESET_CORE || kind == RESET_ALL) begin
      mark(pass, symbol, LOSSY, 1'b1);
      mark_absent_after(pass, symbol);
      forget_table();
    end else begin
      mark(pass, symbol, LOSSY, 1'b1);
    end
    pulse_reset(kind, RESET_MIN_NS);
    if (kind == RESET_RING || kind == RESET_ALL) settle_ring();
  endtask

  task automatic test_reset_sweep();
    int rx_order [4];
    load_case("short", 1'b0);
    watchdog_us = 700.0;
    power_up(1'b1);
    ring_smoke(1'b1);

    // crossings of the ring handshake
    sweep_ring_reset(24);
    sweep_core_reset(31, 4);
    ring_smoke(1'b0);

    // crossings of the sample and egress FIFOs
    for (int n = 0; n < 4; n++) rx_order[n] = n;
    for (int n = 3; n > 0; n--) begin
      int other;
      int swap;
      other = random_range(0, n);
      swap = rx_order[n];
      rx_order[n] = rx_order[other];
      rx_order[other] = swap;
    end
    tready_mode = 1;

    send_pass_descriptors(0);
    start_pass(0, 4);
    sweep_point(0, 1, RESET_FH, 0, 0);
    sweep_point(0, 2, RESET_RX0 << rx_order[0], rx_order[0], 1);
    sweep_point(0, 3, RESET_CORE, 0, 2);
    finish_pass();

    send_pass_descriptors(1);
    start_pass(1, 3);
    sweep_point(1, 1, RESET_RX0 << rx_order[1], rx_order[1], 3);
    sweep_point(1, 2, RESET_ALL, 0, 0);
    finish_pass();

    send_pass_descriptors(2);
    run_pass(2, 2);
    wait_drained(50.0);

    // counters restart at the last reset, which left no symbol in progress
    read_counters();
    if (top_loss != 0) fail($sformatf("LOSS_COUNT %0d after the last pass, expected 0", top_loss));
    for (int part = 0; part < 4; part++)
      if (part_overflow[part] != 0)
        fail($sformatf("partition %0d OVF_COUNT %0d, expected 0", part, part_overflow[part]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each test runs in its own process, which keeps the code that the
  // simulator generates for any one process small.
  bit    test_started  = 1'b0;
  bit    test_finished = 1'b0;
  string overflow_test = $sformatf("skew%0d", OVERFLOW_SKEW);

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_mixed
    wait (test_started);
    if (test_name == "mixed") begin
      test_mixed();
      test_finished = 1'b1;
    end
  end

  initial begin : run_skew8
    wait (test_started);
    if (test_name == "skew8") begin
      test_skew8();
      test_finished = 1'b1;
    end
  end

  initial begin : run_overflow_skew
    wait (test_started);
    if (test_name == overflow_test) begin
      test_overflow_skew();
      test_finished = 1'b1;
    end
  end

  initial begin : run_stall
    wait (test_started);
    if (test_name == "stall") begin
      test_stall();
      test_finished = 1'b1;
    end
  end

  initial begin : run_corners
    wait (test_started);
    if (test_name == "corners") begin
      test_corners();
      test_finished = 1'b1;
    end
  end

  initial begin : run_drop
    wait (test_started);
    if (test_name == "drop") begin
      test_drop();
      test_finished = 1'b1;
    end
  end

  initial begin : run_pkt1
    wait (test_started);
    if (test_name == "pkt1") begin
      test_pkt1();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_rx
    wait (test_started);
    if (test_name == "reset_rx") begin
      test_reset_rx();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_fh_ring
    wait (test_started);
    if (test_name == "reset_fh_ring") begin
      test_reset_fh_ring();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_sweep
    wait (test_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    wait (configured);
    clear_stream_plan();
    clear_scoreboard();
    $display("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period_ns);
    if (!(test_name inside {"workload", "mixed", "skew8", overflow_test, "stall", "pkt1", "corners", "drop",
                            "reset_core", "reset_rx", "reset_fh_ring", "reset_sweep"})) begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    test_started = 1'b1;
    wait (test_finished);

    $display("%0d packets checked, %0d egress beats, %0.1f us simulated", packets_checked, beats_received,
             $realtime / 1000.0);
    $display("header flag: %0d packets expected flagged, %0d expected clear, %0d open", headers_flagged,
             headers_clear, headers_open);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
