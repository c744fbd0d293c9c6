// ============================================================================
// sdt_lane_group_tb.sv  Self-checking testbench of the lane group
// ============================================================================

`timescale 1ns / 1ps

module sdt_lane_group_tb;

  import sdt_pkg::*;
  import sdt_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LANE_COUNT      = 4;
  localparam int RESET_CYCLES    = 8;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int RING            = 8192;
  localparam int NEVER           = 32'h3FFF_FFFF;
  localparam int LOCK_WAIT       = 600;

  // Peak-to-peak jitter that a lane tolerates at every rate, and the rates
  localparam real JITTER_UI       = 0.25;
  localparam real RATES [5]       = '{1.0, 1.0625, 1.2288, 1.25, 1.3};

  localparam int HIST_STATUS_WORD = 10'h100;
  localparam int HIST0_WORD       = 10'h200;
  localparam int HIST1_WORD       = 10'h300;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   clk;
  logic                   rst_n;
  logic [159:0]           smp_data;
  logic [31:0]            sym_data;
  logic [3:0]             sym_k;
  logic [3:0]             sym_valid;
  logic [3:0]             sym_cerr;
  logic [3:0]             sym_derr;
  logic [3:0]             lane_lock;
  logic [4*N_TERMS-1:0]   term_hit;
  logic                   cfg_req;
  logic                   cfg_we;
  logic [9:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic                   cfg_err;
  logic [31:0]            cfg_rdata;
  logic                   hist_freeze;
  logic                   scan_en;
  logic                   test_mode;
  logic [3:0]             scan_in;
  logic [3:0]             scan_out;

  sdt_lane_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .sym_data    (sym_data),
    .sym_k       (sym_k),
    .sym_valid   (sym_valid),
    .sym_cerr    (sym_cerr),
    .sym_derr    (sym_derr),
    .lane_lock   (lane_lock),
    .term_hit    (term_hit),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .hist_freeze (hist_freeze),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================
  real period_ns;
  int  cycle = 0;

  initial begin
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  int watchdog_limit = WATCHDOG_CYCLES;

  initial begin
    while (cycle < watchdog_limit) @(posedge clk);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_limit);
    $finish;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string            test_name;
  int unsigned      seed;
  int               failures = 0;
  sdt_symbol_source source  [LANE_COUNT];
  sdt_sample_gen    gen     [LANE_COUNT];
  sdt_lane_checker  lane_check [LANE_COUNT];
  bit               started = 0;
  bit               restarted [LANE_COUNT];
  int               trace_lane = -1;
  int               traced_symbols = 0;
  bit               checking = 0;
  int               acks_seen = 0;
  int               acks_expected = 0;
  int               hit_count [LANE_COUNT][N_TERMS];
  int               count_base [LANE_COUNT];
  bit               same_stream = 0;
  int               jitter_runs [5];
  int               jitter_bad [5];
  int               jitter_errors [5];
  int               jitter_unlocks [5];
  int               jitter_early [5];

  // Output history, one entry per cycle, in the format of a history word
  bit [31:0]        record0 [RING];
  bit [31:0]        record1 [RING];

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // All lanes have one latency, so a lane whose stream fits several places
  // takes it from the first lane that learned it without ambiguity.
  function automatic void share_latency();
    int known;
    known = -1;
    for (int l = 0; l < LANE_COUNT; l++)
      if (known < 0 && lane_check[l].latency >= 0) known = lane_check[l].latency;
    if (known >= 0)
      for (int l = 0; l < LANE_COUNT; l++) lane_check[l].agree_latency(known);
  endfunction

  function automatic bit [15:0] history_half(int l);
    return {3'b000, lane_lock[l], sym_valid[l], sym_derr[l], sym_cerr[l], sym_k[l], sym_data[8*l +: 8]};
  endfunction

  // ==========================================================================
  // Per-cycle monitor and sample drive
  // ==========================================================================
  // Outputs are read and inputs driven on the falling edge, so cycle c holds
  // the outputs that the rising edge c produced and the word that edge c+1
  // captures.
  always @(negedge clk) begin
    if (!started) begin
      for (int l = 0; l < LANE_COUNT; l++) gen[l].start(cycle);
      started = 1'b1;
    end
    for (int l = 0; l < LANE_COUNT; l++)
      if (restarted[l]) begin
        gen[l].start(cycle);
        restarted[l] = 1'b0;
      end

    if (checking && cfg_ack) acks_seen++;

    record0[cycle % RING] = {history_half(1), history_half(0)};
    record1[cycle % RING] = {history_half(3), history_half(2)};

    if (checking && trace_lane >= 0 && (sym_valid[trace_lane] || lane_lock[trace_lane]))
      $display("trace cycle %0d lane %0d: valid %0d lock %0d %s data %02h cerr %0d derr %0d hits %b",
               cycle, trace_lane, sym_valid[trace_lane], lane_lock[trace_lane],
               symbol_name(sym_data[8*trace_lane +: 8], sym_k[trace_lane]), sym_data[8*trace_lane +: 8],
               sym_cerr[trace_lane], sym_derr[trace_lane], term_hit[N_TERMS*trace_lane +: N_TERMS]);

    if (trace_lane >= 0)
      while (traced_symbols < gen[trace_lane].tx.size()) begin
        $display("trace sent %0d: %s code %b last bit in word %0d%s", traced_symbols,
                 symbol_name(gen[trace_lane].tx[traced_symbols].data, gen[trace_lane].tx[traced_symbols].k),
                 gen[trace_lane].tx[traced_symbols].code, gen[trace_lane].tx[traced_symbols].last_word,
                 gen[trace_lane].tx[traced_symbols].other_word != gen[trace_lane].tx[traced_symbols].last_word ? " (near boundary)" : "");
        traced_symbols++;
      end

    if (checking) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        lane_check[l].sample(cycle, sym_valid[l], sym_data[8*l +: 8], sym_k[l], sym_cerr[l], sym_derr[l],
                          lane_lock[l], 8'(term_hit[N_TERMS*l +: N_TERMS]));
        for (int t = 0; t < N_TERMS; t++)
          if (sym_valid[l] && term_hit[N_TERMS*l + t]) hit_count[l][t]++;
      end
      share_latency();

      if (same_stream)
        for (int l = 1; l < LANE_COUNT; l++)
          if (history_half(l) != history_half(0) || term_hit[N_TERMS*l +: N_TERMS] != term_hit[0 +: N_TERMS])
            fail($sformatf("lane %0d gives %04h hits %b on the samples of lane 0, which gives %04h hits %b",
                 l, history_half(l), term_hit[N_TERMS*l +: N_TERMS], history_half(0), term_hit[0 +: N_TERMS]));
    end

    for (int l = 0; l < LANE_COUNT; l++) smp_data[40*l +: 40] = gen[l].next_word();
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================
  int last_request = 0;
  int last_ack     = 0;

  task automatic access(input bit write, input int address, input bit [31:0] data,
                        input bit expect_error, output bit [31:0] read_data);
    int waited;
    bit acked;

    @(negedge clk);
    if (cfg_ack) fail("cfg_ack high with no request outstanding");
    cfg_req      = 1'b1;
    cfg_we       = write;
    cfg_addr     = 10'(address);
    cfg_wdata    = data;
    last_request = cycle;
    acks_expected++;
    acked = 1'b0;
    read_data = '0;

    for (waited = 1; waited <= 12; waited++) begin
      @(negedge clk);
      if (waited == 1) begin
        cfg_req   = 1'b0;
        cfg_we    = 1'b0;
        cfg_addr  = '0;
        cfg_wdata = '0;
      end
      if (cfg_ack) begin
        acked = 1'b1;
        break;
      end
    end

    last_ack = cycle;
    if (!acked) begin
      fail($sformatf("%s of word 0x%03h: no cfg_ack within 12 cycles", write ? "write" : "read", address));
      return;
    end
    if (waited < 2 || waited > 8)
      fail($sformatf("%s of word 0x%03h: cfg_ack %0d cycles after the request, expected 2 to 8",
           write ? "write" : "read", address, waited));
    if (cfg_err != expect_error)
      fail($sformatf("%s of word 0x%03h data %08h: cfg_err %0d, expected %0d",
           write ? "write" : "read", address, data, cfg_err, expect_error));
    if ((write || cfg_err) && cfg_rdata != 0)
      fail($sformatf("%s of word 0x%03h: cfg_rdata %08h with %s, expected zero",
           write ? "write" : "read", address, cfg_rdata, write ? "a write" : "an error"));
    read_data = cfg_rdata;
  endtask

  task automatic write_word(input int address, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] unused;
    access(1'b1, address, data, expect_error, unused);
  endtask

  task automatic read_word(input int address, output bit [31:0] data, input bit expect_error = 1'b0);
    access(1'b0, address, '0, expect_error, data);
  endtask

  task automatic read_expect(input int address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_word(address, data);
    if (data != expected) fail($sformatf("%s (word 0x%03h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  function automatic int lane_ctrl(int l);
    return 'h40 * l;
  endfunction

  function automatic int lane_status(int l);
    return 'h40 * l + 1;
  endfunction

  function automatic int term_word(int l, int t, int field);
    return 'h40 * l + 4 * (t + 1) + field;
  endfunction

  function automatic bit [31:0] ctrl_value(bit [12:0] period, bit enable);
    return {3'b000, period, 15'd0, enable};
  endfunction

  // ==========================================================================
  // Lane set-up
  // ==========================================================================
  function automatic void make_lane(int l, sdt_symbol_source lane_source, real rate, real ppm, real jitter,
                                    real phase = -1.0);
    if (phase < 0.0) phase = real'((seed * 7 + l * 13) % 40) / 8.0;
    source[l]  = lane_source;
    gen[l]     = new($sformatf("gen%0d", l), lane_source, rate, ppm, jitter, phase, seed * 31 + l + 1);
    lane_check[l] = new($sformatf("lane%0d", l), gen[l], N_TERMS);
    lane_check[l].disable_lane(0);
    $display("lane %0d: %s at %0.4f Gb/s, %0.0f ppm, jitter %0.2f UI, PERIOD 0x%04h",
             l, lane_source.name, rate, ppm, jitter, gen[l].period);
  endfunction

  // A new stream on a disabled lane; the old checker's results are kept
  task automatic replace_lane(int l, sdt_symbol_source lane_source, real rate, real ppm, real jitter, real wander,
                              real phase = -1.0);
    failures += lane_check[l].failures;
    if (lane_check[l].locks == 0) fail($sformatf("lane %0d never locked before its stream was replaced", l));
    @(negedge clk);
    make_lane(l, lane_source, rate, ppm, jitter, phase);
    gen[l].set_wander(wander);
    restarted[l] = 1'b1;
  endtask

  task automatic enable_lane(int l);
    write_word(lane_ctrl(l), ctrl_value(gen[l].period, 1'b1));
    lane_check[l].enable_lane(last_ack);
  endtask

  // Outputs may stop anywhere between the request and the acknowledge.
  task automatic disable_lane(int l);
    lane_check[l].disable_lane(NEVER);
    write_word(lane_ctrl(l), ctrl_value(gen[l].period, 1'b0));
    lane_check[l].disable_lane(last_ack + 1);
  endtask

  task automatic set_term(int l, int t, term_t term);
    lane_check[l].set_term(t, term, NEVER);
    write_word(term_word(l, t, 0), term.value);
    write_word(term_word(l, t, 1), term.mask);
    write_word(term_word(l, t, 2), {20'd0, term.k_mask, 4'd0, term.k_value});
    lane_check[l].set_term(t, term, last_ack + 2);
  endtask

  task automatic wait_locked(bit [3:0] lanes);
    int waited;
    waited = 0;
    while (waited < LOCK_WAIT) begin
      bit all_locked;
      all_locked = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++)
        if (lanes[l] && lane_check[l].state != sdt_lane_checker::LOCKED) all_locked = 1'b0;
      if (all_locked) return;
      @(negedge clk);
      waited++;
    end
    fail($sformatf("lanes %b not all locked after %0d cycles", lanes, LOCK_WAIT));
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A write issued offset cycles after rst_n falls (negative: before it).
  // Only an acknowledge that comes before the fall is allowed.
  task automatic request_across_reset(int offset, int address);
    localparam int FALL = 4;
    int  acks_before;
    int  stray;
    acks_before = 0;
    stray       = 0;
    for (int t = 0; t <= FALL + RESET_CYCLES + 12; t++) begin
      @(negedge clk);
      if (cfg_ack && t <= FALL) acks_before++;
      if ((cfg_ack || cfg_err) && t > FALL) stray++;
      if (cfg_err && !cfg_ack) stray++;
      rst_n     = !(t >= FALL && t < FALL + RESET_CYCLES);
      cfg_req   = (t == FALL + offset);
      cfg_we    = cfg_req;
      cfg_addr  = cfg_req ? 10'(address) : '0;
      cfg_wdata = cfg_req ? 32'hFFFF_FFFF : '0;
    end
    acks_expected += acks_before;
    if (acks_before > 1) fail($sformatf("%0d cfg_ack pulses for one write before the reset", acks_before));
    if (stray != 0)
      fail($sformatf("write %0d cycles from the fall of rst_n: cfg_ack or cfg_err in %0d cycles after the fall", offset, stray));
    for (int l = 0; l < LANE_COUNT; l++) lane_check[l].disable_lane(cycle + 1);

    // First request after the reset
    read_expect(address, 32'h0, $sformatf("word 0x%03h after a write %0d cycles from the fall of rst_n", address, offset));
  endtask

  // The reset falls after time zero, so that a reset on its edge acts
  task automatic start_bench();
    rst_n       = 1'b1;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    hist_freeze = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    smp_data    = '0;
    foreach (hit_count[l, t]) hit_count[l][t] = 0;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Gate-level runs start from random state, so outputs are judged only now
    for (int l = 0; l < LANE_COUNT; l++) lane_check[l].disable_lane(cycle + 1);
    checking = 1'b1;
  endtask

  // Lane status word, checked against lane_lock over the access
  task automatic read_status(int l, output bit lock, output bit [3:0] align, output bit [7:0] count);
    bit [31:0] value;
    int        request;
    bit        seen_lock;
    read_word(lane_status(l), value);
    request = last_request;
    lock    = value[0];
    align   = value[19:16];
    count   = value[31:24];
    if ((value & ~32'hFF0F_0001) != 0) fail($sformatf("LANE_STATUS[%0d] %08h has bits outside its fields", l, value));
    if (lock && align > 9) fail($sformatf("LANE_STATUS[%0d].ALIGN %0d outside 0 to 9", l, align));
    seen_lock = 1'b0;
    for (int c = request; c <= last_ack; c++) begin
      bit pin;
      pin = (l < 2) ? record0[c % RING][16*l + 12] : record1[c % RING][16*(l-2) + 12];
      if (pin == lock) seen_lock = 1'b1;
    end
    if (!seen_lock) fail($sformatf("LANE_STATUS[%0d].LOCK %0d differs from lane_lock over the whole access", l, lock));
  endtask

  // CERR_COUNT of every lane against the code errors delivered since its
  // last clear
  task automatic check_error_counts(string when);
    bit       lock;
    bit [3:0] align;
    bit [7:0] count;
    int       expected;
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align, count);
      expected = lane_check[l].code_errors_delivered - count_base[l];
      if (expected > 255) expected = 255;
      if (count != expected)
        fail($sformatf("lane %0d CERR_COUNT %0d %s, expected %0d", l, count, when, expected));
    end
  endtask

  // One code error on every lane, delivered before the counts are read
  task automatic add_code_error();
    int target [LANE_COUNT];
    int waited;
    bit done;
    for (int l = 0; l < LANE_COUNT; l++) begin
      target[l] = lane_check[l].code_errors_delivered + 1;
      gen[l].inject_at(0, 1'b0);
    end
    for (waited = 0; waited < 200; waited++) begin
      done = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++)
        if (lane_check[l].code_errors_delivered < target[l]) done = 1'b0;
      if (done) break;
      @(negedge clk);
    end
    if (!done) fail("injected code errors not all delivered within 200 cycles");
    run(4);
  endtask

  // ==========================================================================
  // History checks
  // ==========================================================================
  function automatic bit [31:0] recorded(int pair, int c);
    return pair ? record1[c % RING] : record0[c % RING];
  endfunction

  // Latest output cycle at or before limit whose word lies at the address
  function automatic int last_write(int address, int phase, int limit);
    return limit - ((((limit - phase - address) % 256) + 256) % 256);
  endfunction

  // A word read while writing runs: the latest word of its address, or the
  // one before if the latest was written during the access.
  function automatic bit read_fits(int pair, int address, bit [31:0] value, int phase, int request, int ack);
    int newest;
    newest = last_write(address, phase, ack);
    if (value == recorded(pair, newest)) return 1'b1;
    return newest >= request - 4 && value == recorded(pair, newest - 256);
  endfunction

  // Freeze, then read count words of both pairs back from the newest
  task automatic freeze_and_read(int count, output int pointer, output int newest_cycle);
    bit [31:0] value;
    bit [31:0] words0 [$];
    bit [31:0] words1 [$];
    int        freeze_cycle;
    int        match_count;

    @(negedge clk);
    hist_freeze  = 1'b1;
    freeze_cycle = cycle;
    run(12);

    read_word(HIST_STATUS_WORD, value);
    if (!value[8]) fail($sformatf("HIST_STATUS %08h: FROZEN low while hist_freeze is high", value));
    if ((value & ~32'h1FF) != 0) fail($sformatf("HIST_STATUS %08h has bits outside its fields", value));
    pointer = value[7:0];
    run(20);
    read_expect(HIST_STATUS_WORD, value, "HIST_STATUS while frozen");

    for (int i = 0; i < count; i++) begin
      read_word(HIST0_WORD + ((pointer - 1 - i) & 8'hFF), value);
      words0.push_back(value);
      read_word(HIST1_WORD + ((pointer - 1 - i) & 8'hFF), value);
      words1.push_back(value);
    end
    for (int i = 0; i < count; i++) begin
      if (words0[i][31:29] != 0 || words0[i][15:13] != 0 || words1[i][31:29] != 0 || words1[i][15:13] != 0)
        fail($sformatf("history word %0d has bits 15 to 13 set", (pointer - 1 - i) & 8'hFF));
    end

    match_count  = 0;
    newest_cycle = -1;
    for (int e = freeze_cycle - 12; e <= freeze_cycle + 12; e++) begin
      bit fits;
      fits = 1'b1;
      for (int i = 0; i < count && fits; i++)
        if (words0[i] != recorded(0, e - i) || words1[i] != recorded(1, e - i)) fits = 1'b0;
      if (fits) begin
        match_count++;
        newest_cycle = e;
      end
    end

    if (match_count != 1) begin
      fail($sformatf("frozen history (%0d words back from 0x%02h) matches the outputs ending at %0d cycles near the freeze, expected one",
           count, pointer, match_count));
      for (int i = 0; i < 4; i++)
        $display("  word 0x%02h: %08h %08h, outputs of cycle %0d: %08h %08h", (pointer - 1 - i) & 8'hFF,
                 words0[i], words1[i], freeze_cycle - i, recorded(0, freeze_cycle - i), recorded(1, freeze_cycle - i));
    end else begin
      $display("history: newest frozen word holds the outputs of cycle %0d, hist_freeze rose in cycle %0d (%0d cycles)",
               newest_cycle, freeze_cycle, newest_cycle - freeze_cycle);
      if (newest_cycle - freeze_cycle < 0 || newest_cycle - freeze_cycle > 3)
        fail($sformatf("newest frozen word is %0d cycles after the freeze, expected 0 to 3", newest_cycle - freeze_cycle));
    end
  endtask

  task automatic release_history();
    @(negedge clk);
    hist_freeze = 1'b0;
  endtask

  // ==========================================================================
  // Term sets
  // ==========================================================================
  // Term t of lane l takes template l + 2t, so two terms per lane still place
  // every template on some lane.
  function automatic term_t workload_term(int index);
    case (index % 5)
      0:       return '{value: 32'h0000_00BC, mask: 32'h0000_00FF, k_value: 4'h1, k_mask: 4'h1};
      1:       return '{value: 32'h0000_BC50, mask: 32'h0000_FFFF, k_value: 4'h2, k_mask: 4'h3};
      2:       return '{value: 32'h0000_0005, mask: 32'h0000_000F, k_value: 4'h0, k_mask: 4'h1};
      3:       return '{value: 32'h8000_0000, mask: 32'h8080_0000, k_value: 4'h0, k_mask: 4'h0};
      default: return '{value: 32'h0000_0000, mask: 32'h0000_0000, k_value: 4'h8, k_mask: 4'h8};
    endcase
  endfunction

  // Two terms for the lane's own stream, then an all-hit and a K-only term
  function automatic term_t match_term(int l, int index);
    case (index % 4)
      2: return '{value: 32'hFFFF_FFFF, mask: 32'h0000_0000, k_value: 4'hF, k_mask: 4'h0};
      3: return '{value: 32'h0000_0000, mask: 32'h0000_0000, k_value: 4'h8, k_mask: 4'h8};
      default: ;
    endcase
    case (2 * l + index % 4)
      0:       return '{value: 32'h0000_00BC, mask: 32'h0000_00FF, k_value: 4'h1, k_mask: 4'h1};
      1:       return '{value: 32'h0000_BC50, mask: 32'h0000_FFFF, k_value: 4'h2, k_mask: 4'h3};
      2:       return '{value: 32'h0095_B5B5, mask: 32'h00FF_FFFF, k_value: 4'h0, k_mask: 4'h7};
      3:       return '{value: 32'hBC95_B5B5, mask: 32'hFFFF_FFFF, k_value: 4'h8, k_mask: 4'hF};
      4:       return '{value: 32'h0000_0005, mask: 32'h0000_000F, k_value: 4'h0, k_mask: 4'h1};
      5:       return '{value: 32'h0000_7C00, mask: 32'h0000_FF00, k_value: 4'h2, k_mask: 4'h2};
      6:       return '{value: 32'h0030_0050, mask: 32'h00F0_00F0, k_value: 4'h0, k_mask: 4'h0};
      default: return '{value: 32'h0000_00BC, mask: 32'h0000_0000, k_value: 4'h1, k_mask: 4'h1};
    endcase
  endfunction

  function automatic void report_hits();
    for (int l = 0; l < LANE_COUNT; l++) begin
      string counts;
      counts = "";
      for (int t = 0; t < N_TERMS; t++) counts = {counts, $sformatf(" %0d", hit_count[l][t])};
      $display("lane %0d term hits:%s", l, counts);
    end
  endfunction

  // ==========================================================================
  // Clean streams at the tolerated jitter
  // ==========================================================================
  // Round r puts rate (4r + l) mod 5 on lane l at plus or minus jitter_ppm,
  // from a phase that moves by 5/16 bit a round, so that two rounds cover
  // every rate. A stream carries no injected error, so any code error, unlock
  // or wrong symbol comes from the lane's bit recovery.
  function automatic int jitter_rate(int round, int l);
    return (4 * round + l) % 5;
  endfunction

  real   jitter_ppm     = 300.0;
  string jitter_stream  = "random";
  int    jitter_latency = -1;

  // An idle stream starts with commas, so that a lane is enabled into them.
  // It fits several latencies, so it is sent only once a random stream has
  // given the latency.
  function automatic void jitter_lane(int l, int round, real jitter);
    sdt_source_random    random_stream;
    sdt_source_1000basex idle_stream;
    real                 rate;
    real                 ppm;
    real                 phase;
    rate  = RATES[jitter_rate(round, l)];
    ppm   = ((round + l) % 2) ? -jitter_ppm : jitter_ppm;
    phase = real'((5 * round + 3 * l) % 16) / 16.0 * SAMPLE_RATE_GSPS / rate;
    if (jitter_stream == "idle" && jitter_latency >= 0) begin
      idle_stream = new("1000BASE-X idle", seed * 1000 + 4 * round + l, 0);
      make_lane(l, idle_stream, rate, ppm, jitter, phase);
      lane_check[l].agree_latency(jitter_latency);
    end else begin
      random_stream = new("random data with commas", seed * 1000 + 4 * round + l, 64, 8, 5);
      make_lane(l, random_stream, rate, ppm, jitter, phase);
    end
  endfunction

  // Lanes set up by jitter_lane for the round and then enabled
  task automatic jitter_run(int round, real jitter, int cycles);
    int rate;
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(cycles);
    for (int l = 0; l < LANE_COUNT; l++) begin
      rate = jitter_rate(round, l);
      if (lane_check[l].latency >= 0) jitter_latency = lane_check[l].latency;
      jitter_runs[rate]++;
      jitter_errors[rate]  += lane_check[l].code_errors_delivered;
      jitter_unlocks[rate] += lane_check[l].unlocks;
      jitter_early[rate]   += lane_check[l].early_locks;
      if (lane_check[l].failures != 0 || lane_check[l].unlocks != 0 || lane_check[l].code_errors_delivered != 0) begin
        jitter_bad[rate]++;
        fail($sformatf("lane %0d at %0.4f Gb/s, %0.2f UI jitter, round %0d: %0d code errors, %0d unlocks, %0d checker failures on a clean stream",
             l, RATES[rate], jitter, round, lane_check[l].code_errors_delivered, lane_check[l].unlocks,
             lane_check[l].failures));
      end
    end
  endtask

  // Lanes that are running get new streams for the round
  task automatic jitter_round(int round, real jitter, int cycles);
    for (int l = 0; l < LANE_COUNT; l++) disable_lane(l);
    for (int l = 0; l < LANE_COUNT; l++) begin
      failures += lane_check[l].failures;
      @(negedge clk);
      jitter_lane(l, round, jitter);
      restarted[l] = 1'b1;
    end
    jitter_run(round, jitter, cycles);
  endtask

  function automatic void jitter_report(real jitter, int cycles);
    for (int r = 0; r < 5; r++)
      if (jitter_runs[r] != 0)
        $display("JITTER %0.4f Gb/s %0.2f UI: %0d runs of %0d cycles, %0d with errors, %0d code errors, %0d unlocks, %0d early locks",
                 RATES[r], jitter, jitter_runs[r], cycles, jitter_bad[r], jitter_errors[r], jitter_unlocks[r],
                 jitter_early[r]);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    sdt_source_jesd204b  jesd;
    sdt_source_1000basex idle;
    sdt_source_cpri      cpri;
    sdt_source_random    mixed;
    jesd  = new("JESD204B", seed + 1, 64, 96);
    idle  = new("1000BASE-X idle", seed + 2);
    cpri  = new("CPRI", seed + 3);
    mixed = new("random data with commas", seed + 4, 64, 10, 5);
    make_lane(0, jesd,  1.0,    250.0, 0.20);
    make_lane(1, idle,  1.25,  -300.0, 0.25);
    make_lane(2, cpri,  1.2288, 150.0, 0.15);
    make_lane(3, mixed, 1.3,   -200.0, 0.20);
    start_bench();

    // The JESD204B lane must lock during code group synchronization
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    for (int l = 0; l < LANE_COUNT; l++)
      for (int t = 0; t < N_TERMS; t++) set_term(l, t, workload_term(l + 2 * t));
    wait_locked(4'hF);
    run(3000);
    report_hits();
  endtask

  task automatic test_extremes();
    sdt_source_random    low_random;
    sdt_source_1000basex low_idle;
    sdt_source_fc_idle   high_idle;
    sdt_source_random    high_random;
    sdt_source_random    wander_source [LANE_COUNT];
    sdt_source_random    clean_source [LANE_COUNT];
    real                 clean_rate [LANE_COUNT] = '{1.0, 1.02, 1.0625, 1.25};
    low_random  = new("random data with commas", seed + 1, 64, 6, 5);
    low_idle    = new("1000BASE-X idle", seed + 2);
    high_idle   = new("Fibre Channel idle", seed + 3);
    high_random = new("random data with commas", seed + 4, 64, 5, 10);
    make_lane(0, low_random,  1.0,  300.0, 0.25);
    make_lane(1, low_idle,    1.0, -300.0, 0.25);
    make_lane(2, high_idle,   1.3,  300.0, 0.25);
    make_lane(3, high_random, 1.3, -300.0, 0.25);
    start_bench();
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(1200);

    // Four code errors in a row drop the lock
    for (int l = 0; l < LANE_COUNT; l++)
      for (int i = 0; i < 4; i++) gen[l].inject_at(i, 1'b0);
    run(100);
    wait_locked(4'hF);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (lane_check[l].unlocks != 1) fail($sformatf("lane %0d lost lock %0d times, expected once", l, lane_check[l].unlocks));
      gen[l].inject_at(3, 1'b1);
      gen[l].inject_at(9, 1'b0);
    end
    run(1200);

    // Phase steps of the full 0.25 UI at 5.0 samples a bit, where the edges
    // stay at one sample position for hundreds of cycles
    for (int l = 0; l < LANE_COUNT; l++) begin
      disable_lane(l);
      wander_source[l] = new("random data with commas", seed + 10 + l, 64, 8, 5);
      replace_lane(l, wander_source[l], 1.1, (l % 2) ? -300.0 : 300.0, 0.25, 1.0 / 64.0);
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(8000);
    for (int l = 0; l < LANE_COUNT; l++)
      if (lane_check[l].unlocks != 0)
        fail($sformatf("lane %0d lost lock %0d times under 0.25 UI phase steps", l, lane_check[l].unlocks));

    // Jitter-free streams at 0 ppm keep every edge at one sample phase, so a
    // lane whose picks start near the edges gets no jitter to move it off.
    // The lane is off while its stream is moved, and comes back at a new
    // offset each round, in steps of 1/16 bit over the whole bit.
    for (int round = 0; round < 16; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) disable_lane(l);
      for (int l = 0; l < LANE_COUNT; l++)
        if (round == 0 || (round == 8 && l == 3)) begin
          clean_source[l] = new("random data with commas", seed + 20 + l + round, 64, 8, 5);
          replace_lane(l, clean_source[l], (round == 8) ? 1.3 : clean_rate[l], 0.0, 0.0, 0.0);
        end else begin
          gen[l].phase += real'(round) * gen[l].unit_interval / 16.0;
        end
      for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
      wait_locked(4'hF);
      run(300);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lane_check[l].unlocks != 0)
          fail($sformatf("lane %0d lost lock %0d times on a jitter-free stream", l, lane_check[l].unlocks));
        if (lane_check[l].code_errors_delivered != 0)
          fail($sformatf("lane %0d delivered %0d code errors on a jitter-free stream", l,
                         lane_check[l].code_errors_delivered));
      end
    end

    // Clean streams at the tolerated jitter, every rate at least once. The
    // idle streams of the second round carry commas when the lanes are
    // enabled, which tests the end of the comma hold.
    jitter_round(0, JITTER_UI, 2000);
    jitter_stream = "idle";
    jitter_round(1, JITTER_UI, 2000);
    jitter_report(JITTER_UI, 2000);
  endtask

  // Characterization, not one of the sign-off runs. Rounds of clean streams
  // at +jitter= (default the tolerated jitter), +rounds= and +cycles= each.
  task automatic test_jitter_sweep();
    real jitter;
    int  rounds;
    int  cycles;
    jitter = JITTER_UI;
    rounds = 40;
    cycles = 4000;
    void'($value$plusargs("jitter=%f", jitter));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("ppm=%f", jitter_ppm));
    void'($value$plusargs("stream=%s", jitter_stream));
    watchdog_limit = rounds * (cycles + 2 * LOCK_WAIT) + WATCHDOG_CYCLES;

    for (int l = 0; l < LANE_COUNT; l++) jitter_lane(l, 0, jitter);
    start_bench();
    jitter_run(0, jitter, cycles);
    for (int round = 1; round < rounds; round++) jitter_round(round, jitter, cycles);
    jitter_report(jitter, cycles);
  endtask

  task automatic test_lock();
    sdt_source_1000basex idle;
    sdt_source_fc_idle   fc;
    sdt_source_cpri      cpri;
    sdt_source_random    mixed;
    bit                  lock;
    bit [3:0]            align [LANE_COUNT];
    bit [3:0]            align_after;
    bit [7:0]            count;
    int                  pattern [6] = '{0, 1, 2, 7, 8, 12};
    idle  = new("1000BASE-X idle", seed + 1);
    fc    = new("Fibre Channel idle", seed + 2);
    cpri  = new("CPRI", seed + 3);
    mixed = new("random data with commas", seed + 4, 64, 9, 5);
    make_lane(0, idle,  1.25,   100.0, 0.15);
    make_lane(1, fc,    1.0625, -150.0, 0.20);
    make_lane(2, cpri,  1.2288,  50.0, 0.10);
    make_lane(3, mixed, 1.3,    200.0, 0.20);
    start_bench();

    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align[l], count);
      if (lock) fail($sformatf("lane %0d reports LOCK while disabled", l));
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(200);
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align[l], count);
      if (!lock) fail($sformatf("lane %0d reports no LOCK while locked", l));
    end

    // Errors one in five: the count never reaches four
    for (int i = 0; i < 10; i++) gen[0].inject_at(5 * i, 1'b0);
    // Errors one in four: every error adds one
    for (int i = 0; i < 5; i++) gen[1].inject_at(4 * i, 1'b0);
    // Three errors, four good, two errors
    foreach (pattern[i]) gen[2].inject_at(pattern[i], 1'b0);
    // One bit slip moves the alignment
    gen[3].slip();
    run(400);
    wait_locked(4'hF);

    if (lane_check[0].unlocks != 0) fail($sformatf("lane 0 lost lock with errors one in five"));
    if (lane_check[1].unlocks != 1) fail($sformatf("lane 1 lost lock %0d times with errors one in four, expected once", lane_check[1].unlocks));
    if (lane_check[2].unlocks != 1) fail($sformatf("lane 2 lost lock %0d times, expected once", lane_check[2].unlocks));
    if (lane_check[3].unlocks != 1) fail($sformatf("lane 3 lost lock %0d times after a bit slip, expected once", lane_check[3].unlocks));

    run(100);
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align_after, count);
      if (!lock) fail($sformatf("lane %0d reports no LOCK after relock", l));
      if (l < 3 && align_after != align[l])
        fail($sformatf("lane %0d ALIGN %0d after relock on the same bit stream, was %0d", l, align_after, align[l]));
      if (l == 3 && align_after == align[l])
        fail($sformatf("lane 3 ALIGN %0d unchanged after a bit slip", align_after));
    end

    // Second loss and regain on every lane
    for (int l = 0; l < LANE_COUNT; l++)
      for (int i = 0; i < 4; i++) gen[l].inject_at(2 * i, 1'b0);
    run(300);
    wait_locked(4'hF);
    run(200);
    check_comma_pair_lock();
    check_comma_after_unlock();
    check_comma_of_unlocking_group();
    check_comma_pair_after_unlock();
  endtask

  // Two K28.5 at one offset, then K28.7 and a data group that puts a second
  // comma across their boundary, five bits after the K28.7's own. The K28.7
  // is the third comma at the offset, so the lane locks on it, whether the
  // two commas complete in one word or in two.
  task automatic check_comma_pair_lock();
    localparam real PAIR_RATES [2] = '{1.1, 1.2375};
    sdt_source_1000basex pair_source [LANE_COUNT];
    int                  k28_7 [LANE_COUNT];
    int                  one_word;
    int                  two_words;
    int                  first;
    int                  boundary;
    bit [7:0]            data;

    one_word  = 0;
    two_words = 0;
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        disable_lane(l);
        pair_source[l] = new("K28.7 after two K28.5", seed * 10 + round * 4 + l, 1000);
        replace_lane(l, pair_source[l], PAIR_RATES[l % 2], 0.0, 0.05, 0.0, real'((seed * 5 + round * 11 + l * 7) % 40) / 8.0);
      end
      for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
      run(60);

      // Balanced groups between, so the data group sees the disparity that
      // came before the first K28.5
      for (int l = 0; l < LANE_COUNT; l++) begin
        data = gen[l].tx_rd ? 8'hA3 : 8'hAC;
        k28_7[l] = gen[l].tx.size() + 5 + (round + l) % 3 + round;
        pair_source[l].insert(8'hBC, 1'b1);
        repeat (2 + (round + l) % 3) pair_source[l].insert(8'hB5, 1'b0);
        pair_source[l].insert(8'hBC, 1'b1);
        repeat (1 + round) pair_source[l].insert(8'hB5, 1'b0);
        pair_source[l].insert(8'hFC, 1'b1);
        pair_source[l].insert(data, 1'b0);
        repeat (3) pair_source[l].insert(8'hB5, 1'b0);
        repeat (4) begin
          pair_source[l].insert(8'hBC, 1'b1);
          pair_source[l].insert(8'h50, 1'b0);
        end
      end
      run(80);

      for (int l = 0; l < LANE_COUNT; l++) begin
        first    = gen[l].tx[k28_7[l]].first_bit;
        boundary = gen[l].bit_centre[first + 14] / WORD_SAMPLES;
        if (gen[l].tx[k28_7[l]].data != 8'hFC || !gen[l].other_comma(k28_7[l] + 1))
          fail($sformatf("lane %0d round %0d: symbol %0d is not a K28.7 followed by a comma across the boundary", l, round, k28_7[l]));
        if (gen[l].bit_centre[first + 9] / WORD_SAMPLES == boundary) one_word++;
        else two_words++;
        if (lane_check[l].first_symbol != k28_7[l])
          fail($sformatf("lane %0d round %0d: first symbol after the enable is symbol %0d, expected the K28.7, symbol %0d",
               l, round, lane_check[l].first_symbol, k28_7[l]));
        if (lane_check[l].unlocks != 0) fail($sformatf("lane %0d round %0d lost lock after the K28.7", l, round));
      end
    end
    $display("K28.7 lock: %0d placements with both commas in one word, %0d in two words", one_word, two_words);
    if (one_word == 0 || two_words == 0) fail("the K28.7 lock was not tried with both commas in one word and in two words");
  endtask

  // The fourth code error ends in 11000 and five inserted bits 00101 follow
  // it, so a comma at another offset straddles its end and the stream goes on
  // at that offset. That comma is the first of the next count, and the lane
  // relocks on the second K28.5 after it, which the checker predicts from
  // the bits. Placements where the comma completes in the word of the
  // unlocking group are counted.
  task automatic check_comma_after_unlock();
    localparam bit [9:0] PLAIN_ERROR = 10'h1DD;
    localparam bit [9:0] LAST_ERROR  = 10'h3D8;
    sdt_source_1000basex idle_source [LANE_COUNT];
    int                  unlock_at [LANE_COUNT];
    int                  locks_before [LANE_COUNT];
    int                  same_word;
    int                  last;
    int                  lead;

    for (int l = 0; l < LANE_COUNT; l++) begin
      disable_lane(l);
      idle_source[l] = new("1000BASE-X idle", seed * 30 + l);
      replace_lane(l, idle_source[l], (l % 2) ? 1.2375 : 1.1, (l < 2) ? 120.0 : -120.0, 0.05, 0.0,
                   real'((seed * 9 + l * 11) % 40) / 8.0);
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(20);

    same_word = 0;
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        lead = (round + l) % 4;
        locks_before[l] = lane_check[l].locks;
        unlock_at[l] = gen[l].tx.size() + lead + 3;
        for (int i = 0; i < 3; i++) gen[l].send_code_at(lead + i, PLAIN_ERROR);
        gen[l].send_code_at(lead + 3, LAST_ERROR);
        gen[l].send_bits_at(lead + 4, 10'b00101, 5);
      end
      run(70);
      for (int l = 0; l < LANE_COUNT; l++) begin
        last = gen[l].tx[unlock_at[l]].first_bit + 9;
        if (!gen[l].comma_ends(last + 2))
          fail($sformatf("lane %0d round %0d: no comma straddles the end of symbol %0d", l, round, unlock_at[l]));
        if (gen[l].bit_centre[last] / WORD_SAMPLES == gen[l].bit_centre[last + 5] / WORD_SAMPLES) same_word++;
        if (lane_check[l].locks != locks_before[l] + 1)
          fail($sformatf("lane %0d round %0d: %0d locks after the unlock at symbol %0d, expected one", l, round,
               lane_check[l].locks - locks_before[l], unlock_at[l]));
      end
    end
    $display("comma after an unlock: %0d placements with the comma found in the word of the unlocking group", same_word);
    if (same_word == 0) fail("no comma after an unlock was found in the word of the unlocking group");
  endtask

  // Four 0x29F (1010011111) unlock a locked lane. Each holds the comma
  // 0011111 three bits after its boundary, ending at its own last bit, so the
  // fourth one's comma belongs to the group that unlocks the lane and does
  // not count. Three D21.5, each after one bit that repeats the complement
  // of the bit before it, move the boundary to that comma's offset; 90 data
  // groups and three K28.5 at that offset follow, with one to four data
  // groups between them. The lane must relock on the third K28.5, which the
  // checker predicts from the bits. At 8 and 9 bits a word, placements where
  // the ten bits that start with the comma end in the word after its last
  // bit are counted, since there the comma reaches the lock count only once
  // the lane has unlocked.
  task automatic check_comma_of_unlocking_group();
    localparam bit [9:0] COMMA_ERROR    = 10'h29F;
    localparam real      OWNED_RATES [2] = '{1.1, 1.2375};
    sdt_source_1000basex owned_source [LANE_COUNT];
    sdt_random           pick;
    int                  unlock_at [LANE_COUNT];
    int                  locks_before [LANE_COUNT];
    int                  next_word;
    int                  same_word;
    int                  last;
    int                  lead;

    pick = new(seed + 67);
    for (int l = 0; l < LANE_COUNT; l++) begin
      disable_lane(l);
      owned_source[l] = new("1000BASE-X idle", seed * 40 + l);
      replace_lane(l, owned_source[l], OWNED_RATES[l % 2], (l < 2) ? 80.0 : -80.0, 0.05, 0.0,
                   real'((seed * 7 + l * 13) % 40) / 8.0);
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(60);

    next_word = 0;
    same_word = 0;
    for (int round = 0; round < 8; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        lead            = (round + 3 * l) % 5;
        locks_before[l] = lane_check[l].locks;
        unlock_at[l]    = gen[l].tx.size() + lead + 3;
        repeat (lead + 7) owned_source[l].insert(8'hB5, 1'b0);
        repeat (90) owned_source[l].insert(8'(pick.range(0, 255)), 1'b0);
        for (int i = 0; i < 3; i++) begin
          owned_source[l].insert(8'hBC, 1'b1);
          if (i < 2) repeat (pick.range(1, 4)) owned_source[l].insert(8'(pick.range(0, 255)), 1'b0);
        end
        for (int i = 0; i < 4; i++) gen[l].send_code_at(lead + i, COMMA_ERROR);
        gen[l].send_bits_at(lead + 4, 10'b0, 1);
        gen[l].send_bits_at(lead + 5, 10'b1, 1);
        gen[l].send_bits_at(lead + 6, 10'b1, 1);
      end
      run(260);
      for (int l = 0; l < LANE_COUNT; l++) begin
        last = gen[l].tx[unlock_at[l]].first_bit + 9;
        if (gen[l].tx[unlock_at[l]].code != COMMA_ERROR || !gen[l].comma_ends(last))
          fail($sformatf("lane %0d round %0d: symbol %0d is not a 0x29F with its comma at its last bit",
               l, round, unlock_at[l]));
        if (gen[l].bit_centre[last] / WORD_SAMPLES == gen[l].bit_centre[last + 3] / WORD_SAMPLES) same_word++;
        else next_word++;
        if (lane_check[l].locks != locks_before[l] + 1)
          fail($sformatf("lane %0d round %0d: %0d locks after the unlock at symbol %0d, expected one", l, round,
               lane_check[l].locks - locks_before[l], unlock_at[l]));
      end
    end
    $display("comma of the unlocking group: %0d placements with its ten bits ending in the next word, %0d in the same word",
             next_word, same_word);
    if (next_word == 0 || same_word == 0)
      fail("the comma of the unlocking group was not tried with its ten bits ending in the next word and in the same word");
  endtask

  // The unlock of check_comma_after_unlock with a K28.5 right after the
  // five inserted bits, so that its comma, ten bits after the comma that
  // straddles the end of the unlocking group, is the second of the next
  // count. Placements are counted where the straddling comma ends in the
  // word of the unlocking group and the K28.5 ends at the last bit of the
  // next word with the new alignment at ALIGN 0, where the count takes the
  // K28.5 as the oldest comma of that word at the count's offset. The unlock
  // moves the alignment by five bits, so a lane locked at an ALIGN other
  // than 5 slips its stream by one bit, and the lead before the errors is
  // chosen from the bit centres so that the words fall as required. Every
  // lane must reach such a placement.
  // Bit i's undisturbed centre in samples, as the generator places it, and
  // whether the words fall as above around an unlocking group that ends at
  // bit u, each bit at least the generator's boundary margin from a word
  // boundary (half a sample before a word's first sample)
  function automatic real centre_of(int l, int i);
    return gen[l].phase + (real'(i) + 0.5) * gen[l].unit_interval;
  endfunction

  function automatic bit pair_placed(int l, int u);
    int  w;
    real first;
    real second;
    w      = $rtoi(centre_of(l, u) + 0.5) / WORD_SAMPLES;
    first  = real'((w + 1) * WORD_SAMPLES) - 0.5;
    second = real'((w + 2) * WORD_SAMPLES) - 0.5;
    return centre_of(l, u + 5) + gen[l].boundary_margin <= first &&
           centre_of(l, u + 15) >= first + gen[l].boundary_margin &&
           centre_of(l, u + 15) + gen[l].boundary_margin <= second &&
           centre_of(l, u + 16) >= second + gen[l].boundary_margin;
  endfunction

  task automatic check_comma_pair_after_unlock();
    localparam bit [9:0] PLAIN_ERROR    = 10'h1DD;
    localparam bit [9:0] LAST_ERROR     = 10'h3D8;
    localparam real      PAIR_RATES [2] = '{1.1, 1.2375};
    sdt_source_1000basex pair_source [LANE_COUNT];
    bit                  lock;
    bit [3:0]            align;
    bit [7:0]            count;
    bit                  injected [LANE_COUNT];
    int                  unlock_at [LANE_COUNT];
    int                  locks_before [LANE_COUNT];
    int                  hits [LANE_COUNT];
    int                  tries;
    int                  reached;
    int                  u;
    int                  lead;

    for (int l = 0; l < LANE_COUNT; l++) begin
      disable_lane(l);
      pair_source[l] = new("1000BASE-X idle", seed * 50 + l);
      replace_lane(l, pair_source[l], PAIR_RATES[l % 2], (l < 2) ? 60.0 : -60.0, 0.05, 0.0,
                   real'((seed * 3 + l * 17) % 40) / 8.0);
      hits[l] = 0;
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(40);

    tries = 0;
    for (int round = 0; round < 120; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        injected[l] = 1'b0;
        if (hits[l] != 0) continue;
        read_status(l, lock, align, count);
        if (!lock) continue;
        if (align != 4'd5) begin
          gen[l].slip();
          continue;
        end
        lead = 0;
        for (int k = 9; k >= 0; k--)
          if (pair_placed(l, gen[l].bit_value.size() + 10 * k + 39)) lead = k;
        locks_before[l] = lane_check[l].locks;
        unlock_at[l]    = gen[l].tx.size() + lead + 3;
        repeat (lead + 4) pair_source[l].insert(8'hB5, 1'b0);
        pair_source[l].insert(8'hBC, 1'b1);
        for (int i = 0; i < 3; i++) gen[l].send_code_at(lead + i, PLAIN_ERROR);
        gen[l].send_code_at(lead + 3, LAST_ERROR);
        gen[l].send_bits_at(lead + 4, 10'b00101, 5);
        injected[l] = 1'b1;
        tries++;
      end
      run(120);
      reached = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (injected[l]) begin
          if (lane_check[l].locks != locks_before[l] + 1)
            fail($sformatf("lane %0d round %0d: %0d locks after the unlock at symbol %0d, expected one", l, round,
                 lane_check[l].locks - locks_before[l], unlock_at[l]));
          u = gen[l].tx[unlock_at[l]].first_bit + 9;
          if (gen[l].bit_centre[u] != $rtoi(centre_of(l, u) + 0.5))
            fail($sformatf("lane %0d round %0d: bit %0d centred at sample %0d, expected %0.1f", l, round, u,
                 gen[l].bit_centre[u], centre_of(l, u)));
          read_status(l, lock, align, count);
          if (lock && align == 4'd0 && pair_placed(l, u)) hits[l]++;
        end
        if (hits[l] != 0) reached++;
      end
      if (reached == LANE_COUNT) break;
    end
    run(20);
    $display("second comma after an unlock at the last bit of a word: %0d, %0d, %0d and %0d placements on lanes 0 to 3 in %0d tries",
             hits[0], hits[1], hits[2], hits[3], tries);
    for (int l = 0; l < LANE_COUNT; l++)
      if (hits[l] == 0) fail($sformatf("lane %0d: no unlock placed its second comma at the last bit of the next word", l));
  endtask

  task automatic test_errors();
    sdt_source_random    mixed;
    sdt_source_1000basex idle;
    sdt_source_fc_idle   fc;
    sdt_source_cpri      cpri;
    bit                  lock;
    bit [3:0]            align;
    bit [7:0]            count;
    mixed = new("random data with commas", seed + 1, 64, 8, 5);
    idle  = new("1000BASE-X idle", seed + 2);
    fc    = new("Fibre Channel idle", seed + 3);
    cpri  = new("CPRI", seed + 4);
    make_lane(0, mixed, 1.25,     0.0, 0.10);
    make_lane(1, idle,  1.25,   120.0, 0.20);
    make_lane(2, fc,    1.0625, -80.0, 0.20);
    make_lane(3, cpri,  1.2288, 200.0, 0.15);
    start_bench();
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(50);

    for (int i = 0; i < 10; i++) gen[0].inject_at(6 * i, 1'b0);
    for (int i = 0; i < 3; i++)  gen[1].inject_at(7 * i, 1'b1);
    for (int i = 0; i < 4; i++)  gen[1].inject_at(30 + i, 1'b1);
    gen[2].inject_at(2, 1'b1);
    gen[2].inject_at(9, 1'b0);
    gen[2].inject_at(16, 1'b1);
    gen[2].inject_at(23, 1'b0);
    for (int i = 0; i < 6; i++)  gen[3].inject_at(11 * i + 1, i % 2);
    run(150);

    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align, count);
      if (count != lane_check[l].code_errors_delivered)
        fail($sformatf("lane %0d CERR_COUNT %0d, %0d code errors delivered", l, count, lane_check[l].code_errors_delivered));
      if (lane_check[l].unlocks != 0) fail($sformatf("lane %0d lost lock %0d times, expected none", l, lane_check[l].unlocks));
    end
    if (lane_check[0].code_errors_delivered != 10) fail($sformatf("lane 0 delivered %0d code errors, 10 sent", lane_check[0].code_errors_delivered));
    if (lane_check[1].disparity_errors_delivered != 7)
      fail($sformatf("lane 1 delivered %0d disparity errors, 7 sent", lane_check[1].disparity_errors_delivered));

    // Any write clears the count
    write_word(lane_status(0), 32'hFFFF_FFFF);
    count_base[0] = lane_check[0].code_errors_delivered;
    read_status(0, lock, align, count);
    if (count != 0) fail($sformatf("lane 0 CERR_COUNT %0d after a write, expected 0", count));
    if (!lock) fail("lane 0 LOCK cleared by a write to LANE_STATUS");
    check_error_counts("after a write to LANE_STATUS[0]");

    // Every count value up to 12
    for (int i = 0; i < 12; i++) begin
      add_code_error();
      check_error_counts($sformatf("after code error %0d of the step test", i + 1));
    end

    // A status write clears its own lane only
    for (int l = 0; l < LANE_COUNT; l++) begin
      write_word(lane_status(l), 32'h0000_0000);
      count_base[l] = lane_check[l].code_errors_delivered;
      check_error_counts($sformatf("after a write to LANE_STATUS[%0d]", l));
    end

    // Saturation at 255 on every lane
    for (int l = 0; l < LANE_COUNT; l++)
      for (int i = 0; i < 262; i++) gen[l].inject_at(5 * i, 1'b0);
    run(1850);
    check_error_counts("after 262 code errors");
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align, count);
      if (count != 255) fail($sformatf("lane %0d CERR_COUNT %0d after %0d code errors, expected 255", l, count,
                                       lane_check[l].code_errors_delivered - count_base[l]));
      if (lane_check[l].unlocks != 0) fail($sformatf("lane %0d lost lock with errors one in five", l));
    end
    add_code_error();
    check_error_counts("after a code error at 255");
    run(50);
    check_comma_in_error();
  endtask

  // A code error whose last seven bits form a comma at another offset counts
  // once. Each 0x29F is followed by four good groups, so the count never
  // passes 1 and the lane delivers every group. A last pass puts two more
  // code errors after the 0x29F, which would unlock a lane that counted it
  // twice.
  task automatic check_comma_in_error();
    localparam real ERROR_RATES [2] = '{1.1, 1.2375};
    localparam bit [9:0] COMMA_ERROR = 10'h29F;
    localparam bit [9:0] PLAIN_ERROR = 10'h1DD;
    sdt_source_1000basex error_source [LANE_COUNT];
    int                  errors_before [LANE_COUNT];
    int                  lead;

    for (int l = 0; l < LANE_COUNT; l++) begin
      disable_lane(l);
      error_source[l] = new("1000BASE-X idle", seed * 20 + l);
      replace_lane(l, error_source[l], ERROR_RATES[l / 2], (l % 2) ? 150.0 : -150.0, 0.10, 0.0, real'(l * 13 % 40) / 8.0);
    end
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(20);

    for (int round = 0; round < 7; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        errors_before[l] = lane_check[l].code_errors_delivered;
        lead = 1 + (round + 3 * l) % 5;
        repeat (lead + 20) error_source[l].insert(8'hB5, 1'b0);
        for (int i = 0; i < 4; i++) gen[l].send_code_at(lead + 5 * i, COMMA_ERROR);
        if (round == 6)
          for (int i = 1; i < 3; i++) gen[l].send_code_at(lead + 15 + i, PLAIN_ERROR);
      end
      run(60);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lane_check[l].code_errors_delivered - errors_before[l] != ((round == 6) ? 6 : 4))
          fail($sformatf("lane %0d round %0d: %0d code errors delivered", l, round,
               lane_check[l].code_errors_delivered - errors_before[l]));
        if (lane_check[l].unlocks != 0) fail($sformatf("lane %0d round %0d lost lock on 0x29F", l, round));
        if (lane_check[l].most_errors != ((round == 6) ? 3 : 1))
          fail($sformatf("lane %0d round %0d: error count of the model reached %0d", l, round, lane_check[l].most_errors));
      end
    end
  endtask

  task automatic test_match();
    sdt_source_1000basex idle;
    sdt_source_fc_idle   fc;
    sdt_source_jesd204b  jesd;
    sdt_source_random    mixed;
    sdt_random           pick;
    term_t               term;
    idle  = new("1000BASE-X idle", seed + 1);
    fc    = new("Fibre Channel idle", seed + 2);
    jesd  = new("JESD204B", seed + 3, 64, 32, 16, 24);
    mixed = new("random data with commas", seed + 4, 64, 7, 10);
    pick  = new(seed + 99);
    make_lane(0, idle,  1.25,    80.0, 0.15);
    make_lane(1, fc,    1.0625, -60.0, 0.20);
    make_lane(2, jesd,  1.0,    100.0, 0.20);
    make_lane(3, mixed, 1.3,   -120.0, 0.20);
    start_bench();

    for (int l = 0; l < LANE_COUNT; l++)
      for (int t = 0; t < N_TERMS; t++) set_term(l, t, match_term(l, t));
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(600);

    // Templates left over by fewer than four terms
    if (N_TERMS < 4) begin
      for (int l = 0; l < LANE_COUNT; l++)
        for (int i = N_TERMS; i < 4; i++) set_term(l, i - N_TERMS, match_term(l, i));
      run(600);
    end

    // Terms changed in mid-traffic
    for (int l = 0; l < LANE_COUNT; l++) begin
      term.value   = pick.next();
      term.mask    = pick.next() & pick.next() & pick.next() & 32'h00FF_00FF;
      term.k_value = 4'(pick.next());
      term.k_mask  = 4'(pick.next()) & 4'h5;
      set_term(l, 0, term);
      term.value   = {24'd0, 8'(pick.next())};
      term.mask    = 32'h0000_00C3;
      term.k_value = 4'h0;
      term.k_mask  = 4'h1;
      set_term(l, N_TERMS - 1, term);
    end

    // Words of the first term past N_TERMS - 1 are refused and change no hit
    for (int l = 0; l < LANE_COUNT; l++)
      for (int f = 0; f < 3; f++) write_word(term_word(l, N_TERMS, f), 32'hFFFF_FFFF, 1'b1);
    run(600);

    // Relocks restart the count of four symbols
    for (int i = 0; i < 4; i++) begin
      gen[0].inject_at(i, 1'b0);
      gen[3].inject_at(i, 1'b0);
    end
    disable_lane(1);
    run(20);
    enable_lane(1);
    run(200);
    wait_locked(4'hF);
    run(300);
    report_hits();
  endtask

  task automatic test_disable();
    sdt_source_1000basex idle;
    sdt_source_random    mixed;
    sdt_source_cpri      cpri;
    sdt_source_fc_idle   fc;
    bit                  lock;
    bit [3:0]            align;
    bit [7:0]            count;
    int                  pointer;
    int                  newest;
    idle  = new("1000BASE-X idle", seed + 1);
    mixed = new("random data with commas", seed + 2, 64, 8, 5);
    cpri  = new("CPRI", seed + 3);
    fc    = new("Fibre Channel idle", seed + 4);
    make_lane(0, mixed, 1.3,   -250.0, 0.20);
    make_lane(1, idle,  1.25,    40.0, 0.15);
    make_lane(2, cpri,  1.2288,  90.0, 0.15);
    make_lane(3, fc,    1.0625, 170.0, 0.20);
    start_bench();
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(300);

    disable_lane(1);
    run(150);
    read_status(1, lock, align, count);
    if (lock) fail("lane 1 reports LOCK while disabled");
    disable_lane(2);
    disable_lane(3);
    run(100);

    // History of disabled lanes holds zero
    freeze_and_read(64, pointer, newest);
    release_history();

    enable_lane(1);
    run(30);
    enable_lane(2);

    // Disabled again before it could lock
    disable_lane(2);
    run(10);
    enable_lane(2);
    enable_lane(3);
    wait_locked(4'hF);
    run(200);

    // Disabled for a few cycles in mid-traffic
    disable_lane(0);
    run(3);
    enable_lane(0);
    wait_locked(4'hF);
    run(100);
    disable_lane(1);
    run(3);
    enable_lane(1);
    wait_locked(4'hF);
    run(300);
    for (int l = 0; l < LANE_COUNT; l++)
      if (lane_check[l].locks < 2) fail($sformatf("lane %0d locked %0d times, expected at least 2", l, lane_check[l].locks));

    test_pull_in();
    test_pull_in_near_edges();
  endtask

  // ==========================================================================
  // Pull-in after an enable with the picks on the edges
  // ==========================================================================
  // At 5.0 samples a bit each new stream puts its edges two or three samples
  // after those of the stream before it, where the picks of a settled lane
  // lie, and every edge is moved within the tolerated jitter. The phase loop
  // must pull in during the comma hold, so that every enable locks on the
  // third comma after the hold.
  localparam int PULL_IN_ROUNDS = 40;

  int pull_in_enables = 0;
  int pull_in_late    = 0;
  int pull_in_slowest = 0;
  int pull_in_early   = 0;

  // Each lane gets a new stream of random data with a K28.5 every
  // comma_period symbols and control_percent control symbols without a
  // comma, and is enabled; with from_reset a core reset comes between.
  task automatic pull_in_round(int round, real edge_position [LANE_COUNT], real jitter [LANE_COUNT],
                               int cycles = 60, bit from_reset = 1'b0, int comma_period = 16,
                               int control_percent = 0);
    sdt_source_random stream;
    int               latency;
    int               first;
    int               last;
    int               waited;
    bit               done;

    latency = lane_check[0].latency;
    for (int l = 0; l < LANE_COUNT; l++) disable_lane(l);
    for (int l = 0; l < LANE_COUNT; l++) begin
      failures += lane_check[l].failures;
      @(negedge clk);
      stream    = new("random data with commas", seed * 1000 + 4 * round + l, 0, comma_period, control_percent,
                      1'b0);
      source[l] = stream;
      gen[l]    = new($sformatf("gen%0d", l), stream, pull_in_rate, pull_in_ppm, jitter[l], edge_position[l],
                      seed * 7919 + 4 * round + l);
      lane_check[l] = new($sformatf("lane%0d", l), gen[l], N_TERMS, latency);
      lane_check[l].disable_lane(0);
      restarted[l]  = 1'b1;
    end
    if (from_reset) reset_dut();
    run(5 + round % 7);
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);

    waited = 0;
    done   = 1'b0;
    while (!done && waited < 420) begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++)
        if (lane_check[l].locks == 0) done = 1'b0;
    end

    for (int l = 0; l < LANE_COUNT; l++) begin
      pull_in_enables++;
      if (lane_check[l].locks == 0) begin
        pull_in_late++;
        fail($sformatf("lane %0d, round %0d, edges at %0.2f: no lock within 400 cycles of the enable",
             l, round, edge_position[l]));
        continue;
      end
      if (lane_check[l].early_locks != 0) pull_in_early++;
      if (lane_check[l].lock_cycle - lane_check[l].enable_ack > pull_in_slowest)
        pull_in_slowest = lane_check[l].lock_cycle - lane_check[l].enable_ack;
      first = lane_check[l].comma_from_word(lane_check[l].enable_ack + lane_check[l].hold_words + 1, 3, 1'b0);
      last  = lane_check[l].comma_from_word(lane_check[l].enable_ack + lane_check[l].hold_words + 1, 3, 1'b1);
      if (last >= 0 && lane_check[l].lock_cycle > lane_check[l].window_high(last)) begin
        pull_in_late++;
        fail($sformatf("lane %0d, round %0d, edges at %0.2f: lock %0d cycles after the enable, expected the third comma after the hold, symbol %0d to %0d, by cycle %0d",
             l, round, edge_position[l], lane_check[l].lock_cycle - lane_check[l].enable_ack, first, last,
             lane_check[l].window_high(last)));
      end
    end
    run(cycles);
    for (int l = 0; l < LANE_COUNT; l++)
      if (lane_check[l].unlocks != 0 || lane_check[l].code_errors_delivered != 0)
        fail($sformatf("lane %0d, round %0d, edges at %0.2f, %0.2f UI: %0d code errors and %0d unlocks on a clean stream",
             l, round, edge_position[l], jitter[l], lane_check[l].code_errors_delivered, lane_check[l].unlocks));
  endtask

  // Another rate (+pull_rate=, +pull_ppm=, +pull_rounds=) characterizes the
  // pull-in there. Its edges move about half a bit each round, which at a
  // period other than a whole number of samples spreads the start states
  // over the whole bit.
  real pull_in_rate = 1.1;
  real pull_in_ppm  = 0.0;

  task automatic test_pull_in();
    sdt_random pick;
    real       edge_position [LANE_COUNT];
    real       jitter [LANE_COUNT];
    real       unit;
    int        rounds;
    rounds = PULL_IN_ROUNDS;
    void'($value$plusargs("pull_rate=%f", pull_in_rate));
    void'($value$plusargs("pull_ppm=%f", pull_in_ppm));
    void'($value$plusargs("pull_rounds=%d", rounds));
    unit = real'(period_code(pull_in_rate)) / real'(1 << PERIOD_FRAC_BITS);
    pick = new(seed + 55);

    for (int l = 0; l < LANE_COUNT; l++) begin
      edge_position[l] = real'(pick.range(0, 4));
      jitter[l]        = JITTER_UI;
    end
    pull_in_round(0, edge_position, jitter);
    for (int round = 1; round <= rounds; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (unit == 5.0) edge_position[l] += real'(pick.range(2, 3));
        else edge_position[l] += unit * (0.4 + 0.2 * pick.uniform());
        if (edge_position[l] >= unit) edge_position[l] -= unit;
      end
      pull_in_round(round, edge_position, jitter);
    end

    // A settled lane keeps its picks near the bit centres, so more jitter
    // than the tolerated figure still gives no error at any edge position.
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        edge_position[l] = real'((l + 2 * round) % 5);
        jitter[l]        = 0.45;
      end
      pull_in_round(rounds + 1 + round, edge_position, jitter, 600);
    end
    $display("pull-in at PERIOD 0x%04h, %0.0f ppm: %0d enables, %0d late, slowest lock %0d cycles after the enable",
             period_code(pull_in_rate), pull_in_ppm, pull_in_enables, pull_in_late, pull_in_slowest);
  endtask

  // Edges 0.30 to 0.45 samples before a sample instant at 5.0 samples a bit,
  // each moved within 0.18 to 0.25 UI, K28.5 every 8 symbols with control
  // symbols that hold no comma between. Even rounds enable after a core
  // reset, from the loop's reset phase; odd rounds first lock each lane on
  // a stream at a random phase and disable it. Each enable must lock on the
  // third comma after the hold (+edge_rounds= sets the round count).
  localparam int EDGE_ROUNDS = 400;

  task automatic test_pull_in_near_edges();
    sdt_random pick;
    real       edge_position [LANE_COUNT];
    real       jitter [LANE_COUNT];
    int        rounds;
    int        enables_before;
    int        late_before;
    int        early_before;
    int        slowest_before;
    rounds = EDGE_ROUNDS;
    void'($value$plusargs("edge_rounds=%d", rounds));
    pick = new(seed + 91);
    pull_in_rate   = 1.1;
    pull_in_ppm    = 0.0;
    enables_before = pull_in_enables;
    late_before    = pull_in_late;
    early_before   = pull_in_early;
    slowest_before = pull_in_slowest;
    pull_in_slowest = 0;
    watchdog_limit = cycle + WATCHDOG_CYCLES + 400 * rounds;

    for (int round = 0; round < rounds; round++) begin
      if (round % 2 == 1) begin
        for (int l = 0; l < LANE_COUNT; l++) begin
          edge_position[l] = 5.0 * pick.uniform();
          jitter[l]        = 0.18 + 0.07 * pick.uniform();
        end
        pull_in_round(1000 + 2 * round, edge_position, jitter, 20, 1'b0, 8, 5);
      end
      for (int l = 0; l < LANE_COUNT; l++) begin
        edge_position[l] = real'(pick.range(0, 4)) + 0.55 + 0.15 * pick.uniform();
        jitter[l]        = 0.18 + 0.07 * pick.uniform();
      end
      pull_in_round(1001 + 2 * round, edge_position, jitter, 20, round % 2 == 0, 8, 5);
    end
    $display("pull-in near the edges at PERIOD 0x%04h: %0d enables, %0d late, %0d early, slowest lock %0d cycles after the enable",
             period_code(pull_in_rate), pull_in_enables - enables_before, pull_in_late - late_before,
             pull_in_early - early_before, pull_in_slowest);
    if (slowest_before > pull_in_slowest) pull_in_slowest = slowest_before;
  endtask

  task automatic test_registers();
    sdt_source_random mixed [LANE_COUNT];
    sdt_random        pick;
    bit [31:0]        value;
    bit [31:0]        pattern;
    bit               lock;
    bit [3:0]         align;
    bit [7:0]         count;
    int               window_holes [6] = '{'h101, 'h102, 'h140, 'h180, 'h1C7, 'h1FF};
    pick = new(seed + 77);
    for (int l = 0; l < LANE_COUNT; l++) begin
      mixed[l] = new("random data with commas", seed + l, 64, 8, 5);
      make_lane(l, mixed[l], 1.25, 0.0, 0.10);
    end
    start_bench();

    // Reset values
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_expect(lane_ctrl(l), 32'h1400_0000, $sformatf("LANE_CTRL[%0d] after reset", l));
      read_expect(lane_status(l), 32'h0000_0000, $sformatf("LANE_STATUS[%0d] after reset", l));
      for (int t = 0; t < N_TERMS; t++)
        for (int f = 0; f < 3; f++)
          read_expect(term_word(l, t, f), 32'h0, $sformatf("term %0d.%0d field %0d after reset", l, t, f));
    end
    read_word(HIST_STATUS_WORD, value);
    if ((value & ~32'hFF) != 0) fail($sformatf("HIST_STATUS %08h after reset, expected FROZEN low", value));

    // Read and write back every term bit
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int t = 0; t < N_TERMS; t++) begin
        bit [31:0] final_value [3];
        for (int f = 0; f < 3; f++) begin
          pattern = pick.next();
          write_word(term_word(l, t, f), pattern);
          read_expect(term_word(l, t, f), f == 2 ? pattern & 32'h0000_0F0F : pattern,
                      $sformatf("term %0d.%0d field %0d", l, t, f));
          write_word(term_word(l, t, f), ~pattern);
          read_expect(term_word(l, t, f), f == 2 ? ~pattern & 32'h0000_0F0F : ~pattern,
                      $sformatf("term %0d.%0d field %0d", l, t, f));
          final_value[f] = ~pattern;
        end
        lane_check[l].set_term(t, '{value: final_value[0], mask: final_value[1], k_value: final_value[2][3:0],
                                    k_mask: final_value[2][11:8]}, 0);
      end
    end

    // LANE_CTRL fields and the PERIOD range
    write_word(lane_ctrl(1), 32'hFFFF_FFFF, 1'b1);
    read_expect(lane_ctrl(1), 32'h1400_0000, "LANE_CTRL[1] after a refused write");
    write_word(lane_ctrl(1), 32'hE000_FFFE | (32'h1000 << 16));
    read_expect(lane_ctrl(1), 32'h1000_0000, "LANE_CTRL[1] at PERIOD 0x1000");
    write_word(lane_ctrl(1), ctrl_value(13'h1680, 1'b0));
    read_expect(lane_ctrl(1), 32'h1680_0000, "LANE_CTRL[1] at PERIOD 0x1680");
    write_word(lane_ctrl(1), ctrl_value(13'h0FFF, 1'b1), 1'b1);
    write_word(lane_ctrl(1), ctrl_value(13'h1681, 1'b1), 1'b1);
    write_word(lane_ctrl(1), ctrl_value(13'h0000, 1'b1), 1'b1);
    write_word(lane_ctrl(1), ctrl_value(13'h1FFF, 1'b0), 1'b1);
    read_expect(lane_ctrl(1), 32'h1680_0000, "LANE_CTRL[1] after refused PERIOD writes");
    for (int l = 0; l < LANE_COUNT; l++) begin
      write_word(lane_ctrl(l), ctrl_value(13'h1234 + l, 1'b0));
      read_expect(lane_ctrl(l), ctrl_value(13'h1234 + l, 1'b0), $sformatf("LANE_CTRL[%0d]", l));
    end
    run(50);
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align, count);
      if (lock) fail($sformatf("lane %0d LOCK while disabled", l));
    end

    // Read-only registers
    read_word(HIST_STATUS_WORD, value);
    write_word(HIST_STATUS_WORD, 32'h0000_01FF, 1'b1);
    write_word(HIST0_WORD + 5, 32'h1234_5678, 1'b1);
    write_word(HIST1_WORD + 250, 32'h1234_5678, 1'b1);

    // Unmapped words, every field of term N_TERMS among them
    for (int l = 0; l < LANE_COUNT; l++) begin
      int holes [$];
      holes = '{2, 3};
      for (int t = 0; t <= N_TERMS; t++) holes.push_back(4 * (t + 1) + 3);
      for (int f = 0; f < 3; f++) holes.push_back(term_word(0, N_TERMS, f));
      for (int w = 4 * (N_TERMS + 2); w < 'h40; w += 5) holes.push_back(w);
      holes.push_back('h3F);
      foreach (holes[i]) begin
        read_word('h40 * l + holes[i], value, 1'b1);
        write_word('h40 * l + holes[i], 32'hFFFF_FFFF, 1'b1);
      end
    end
    foreach (window_holes[i]) begin
      read_word(window_holes[i], value, 1'b1);
      write_word(window_holes[i], 32'hA5A5_A5A5, 1'b1);
    end

    // Registers unchanged by refused writes
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_expect(lane_ctrl(l), ctrl_value(13'h1234 + l, 1'b0), $sformatf("LANE_CTRL[%0d] after refused writes", l));
      for (int t = 0; t < N_TERMS; t++) begin
        term_t held;
        held = lane_check[l].matcher.terms[t];
        read_expect(term_word(l, t, 0), held.value, $sformatf("TERM_VALUE[%0d][%0d] after refused writes", l, t));
        read_expect(term_word(l, t, 1), held.mask, $sformatf("TERM_MASK[%0d][%0d] after refused writes", l, t));
        read_expect(term_word(l, t, 2), {20'd0, held.k_mask, 4'd0, held.k_value},
                    $sformatf("TERM_K[%0d][%0d] after refused writes", l, t));
      end
    end

    // A lane enabled by register write runs and locks
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    for (int l = 0; l < LANE_COUNT; l++)
      read_expect(lane_ctrl(l), ctrl_value(gen[l].period, 1'b1), $sformatf("LANE_CTRL[%0d] enabled", l));
    run(100);
  endtask

  task automatic test_history();
    sdt_source_random mixed [LANE_COUNT];
    bit [31:0]        value;
    bit [31:0]        first_status;
    int               first_ack;
    int               moved;
    int               pointer;
    int               newest;
    int               phase;
    int               candidates;
    int               addresses [$];
    int               pairs [$];
    bit [31:0]        values [$];
    int               requests [$];
    int               acks [$];
    for (int l = 0; l < LANE_COUNT; l++) begin
      mixed[l] = new("random data with commas", seed + l, 64, 6 + l, 10);
      make_lane(l, mixed[l], 1.0 + 0.1 * l, 100.0 * (l - 2), 0.20);
    end
    start_bench();
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(300);

    // Pointer advances one word a cycle
    read_word(HIST_STATUS_WORD, first_status);
    first_ack = last_ack;
    run(97);
    read_word(HIST_STATUS_WORD, value);
    if (value[8]) fail("HIST_STATUS.FROZEN set without hist_freeze");
    moved = ((value[7:0] - first_status[7:0]) & 8'hFF) - (last_ack - first_ack);
    if (moved < -6 || moved > 6)
      fail($sformatf("WRITE_PTR moved from 0x%02h to 0x%02h in %0d cycles", first_status[7:0], value[7:0], last_ack - first_ack));

    // Full readout while frozen
    freeze_and_read(256, pointer, newest);
    release_history();
    run(300);
    read_word(HIST_STATUS_WORD, value);
    if (value[8]) fail("HIST_STATUS.FROZEN still set after hist_freeze fell");

    // Reads that meet the write of the same word
    phase = (last_ack - value[7:0]) & 8'hFF;
    for (int d = -3; d <= 9; d++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int address;
        address = (cycle + 1 + d - phase) & 8'hFF;
        read_word((pair ? HIST1_WORD : HIST0_WORD) + address, value);
        addresses.push_back(address);
        pairs.push_back(pair);
        values.push_back(value);
        requests.push_back(last_request);
        acks.push_back(last_ack);
      end
      run(d & 3);
    end

    candidates = 0;
    for (int p = 0; p < 256; p++) begin
      bit fits;
      fits = 1'b1;
      foreach (values[i]) if (!read_fits(pairs[i], addresses[i], values[i], p, requests[i], acks[i])) fits = 1'b0;
      if (fits) begin
        candidates++;
        phase = p;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("%0d reads near the write pointer fit %0d write phases, expected one", values.size(), candidates));
      foreach (values[i])
        $display("  read of pair %0d word 0x%02h in cycles %0d to %0d: %08h", pairs[i], addresses[i], requests[i], acks[i], values[i]);
    end else begin
      int collisions;
      collisions = 0;
      foreach (values[i]) begin
        int written;
        written = last_write(addresses[i], phase, acks[i]);
        if (written >= requests[i] - 4) collisions++;
      end
      $display("history: %0d reads near the write pointer, %0d of them of words written during the access", values.size(), collisions);
    end

    // Readout after a second freeze in mid-traffic
    run(64);
    freeze_and_read(32, pointer, newest);
    release_history();
    run(50);
  endtask

  // After a reset every lane is in one state. At a PERIOD of 5.0 samples a
  // word holds exactly eight bits, so a lane's phase stands still while its
  // input has no edges, and lanes enabled in different cycles meet the
  // stream in one state. Lanes fed the same samples must then agree in
  // every cycle. The stream drifts by 300 ppm with 0.25 UI phase steps, so
  // its symbol ends cross the word boundaries, where a lane's picks show
  // its phase to a fraction of a sample.
  task automatic check_same_stream(real ppm, real phase, int unsigned stream_seed, int cycles);
    sdt_source_random common [LANE_COUNT];
    bit               lock;
    bit [3:0]         align [LANE_COUNT];
    bit [3:0]         align_after;
    bit [7:0]         count;
    int               off_ack;
    int               latency;
    int               paused [LANE_COUNT];
    int               moved;
    int               step;

    for (int l = 0; l < LANE_COUNT; l++) lane_check[l].disable_lane(cycle + 2);
    reset_dut();
    @(negedge clk);
    for (int l = 0; l < LANE_COUNT; l++) begin
      failures     += lane_check[l].failures;
      common[l]     = new("random data with commas", stream_seed, 64, 8, 5);
      gen[l]        = new($sformatf("gen%0d", l), common[l], 1.1, ppm, 0.25, 40.0 * 30 + phase, stream_seed);
      gen[l].set_wander(1.0 / 64.0);
      lane_check[l] = new($sformatf("lane%0d", l), gen[l], N_TERMS);
      lane_check[l].disable_lane(cycle + 1);
      restarted[l]  = 1'b1;
    end
    $display("lanes 0 to 3: one stream at 1.1000 Gb/s, %0.0f ppm, 0.25 UI phase steps, PERIOD 0x%04h", ppm, gen[0].period);

    // The stream starts 30 cycles on, while every lane settles
    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    same_stream = 1'b1;
    wait_locked(4'hF);
    run(cycles);
    same_stream = 1'b0;

    // A disabled lane's pipeline is stopped and misses the eight bits of
    // every word, so an off time that is not a multiple of five cycles moves
    // the code group boundary by 8 x off time bits, modulo 10, in the comma
    // search window.
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align[l], count);
      disable_lane(l);
      off_ack = last_ack;
      latency = last_ack - last_request;

      // Off time of 3 cycles modulo 5, so a write that answers a cycle
      // sooner or later still leaves the boundary moved
      run(5 + ((12 - latency) % 5));
      enable_lane(l);
      paused[l] = last_ack - off_ack;
      if (paused[l] % 5 == 0) fail($sformatf("lane %0d was off for %0d cycles, a multiple of five", l, paused[l]));
    end
    wait_locked(4'hF);
    run(20);
    for (int l = 0; l < LANE_COUNT; l++) begin
      read_status(l, lock, align_after, count);
      moved = (int'(align_after) - int'(align[l]) + 10) % 10;
      step  = (8 * paused[l]) % 10;
      if (!lock || (moved != step && moved != (10 - step) % 10))
        fail($sformatf("lane %0d ALIGN %0d after a pause, was %0d, expected a move of %0d bits either way",
             l, align_after, align[l], step));
    end
    run(20);
  endtask

  task automatic test_reset();
    sdt_source_1000basex idle;
    sdt_source_random    mixed;
    sdt_source_cpri      cpri;
    sdt_source_fc_idle   fc;
    bit [31:0]           value;
    int                  reset_cycle;
    idle  = new("1000BASE-X idle", seed + 1);
    mixed = new("random data with commas", seed + 2, 64, 8, 5);
    cpri  = new("CPRI", seed + 3);
    fc    = new("Fibre Channel idle", seed + 4);
    make_lane(0, idle,  1.25,    0.0, 0.15);
    make_lane(1, mixed, 1.3,   150.0, 0.20);
    make_lane(2, cpri,  1.2288,-90.0, 0.15);
    make_lane(3, fc,    1.0625, 60.0, 0.20);
    start_bench();

    // Requests that meet the reset, the last one while rst_n is low
    for (int offset = -3; offset <= 0; offset++) request_across_reset(offset, term_word(offset + 3, 0, 0));
    request_across_reset(RESET_CYCLES - 1, term_word(1, 0, 1));
    for (int l = 0; l < LANE_COUNT; l++) begin
      set_term(l, 1, '{value: 32'h0000_00BC, mask: 32'h0000_00FF, k_value: 4'h1, k_mask: 4'h1});
      enable_lane(l);
    end
    wait_locked(4'hF);
    run(200);

    // Reset in mid-traffic
    @(negedge clk);
    reset_cycle = cycle;
    rst_n = 1'b0;
    for (int l = 0; l < LANE_COUNT; l++) lane_check[l].disable_lane(reset_cycle + 1);
    repeat (RESET_CYCLES - 1) @(negedge clk);

    // First request in the first cycle after the reset
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      read_expect(lane_ctrl(2), 32'h1400_0000, "LANE_CTRL[2] in the first cycle after reset");
    join
    if (last_request != reset_cycle + RESET_CYCLES)
      fail($sformatf("request in cycle %0d, reset ended in cycle %0d", last_request, reset_cycle + RESET_CYCLES));

    for (int l = 0; l < LANE_COUNT; l++) begin
      read_expect(lane_ctrl(l), 32'h1400_0000, $sformatf("LANE_CTRL[%0d] after reset", l));
      read_expect(lane_status(l), 32'h0, $sformatf("LANE_STATUS[%0d] after reset", l));
      read_expect(term_word(l, 1, 0), 32'h0, $sformatf("TERM_VALUE[%0d][1] after reset", l));
      read_expect(term_word(l, 1, 2), 32'h0, $sformatf("TERM_K[%0d][1] after reset", l));
      lane_check[l].set_term(1, '{value: 0, mask: 0, k_value: 0, k_mask: 0}, 0);
    end
    read_word(HIST_STATUS_WORD, value);
    if (value[8]) fail("HIST_STATUS.FROZEN set after reset");
    run(50);

    for (int l = 0; l < LANE_COUNT; l++) enable_lane(l);
    wait_locked(4'hF);
    run(300);

    check_same_stream(300.0, 4.5, 7, 400);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int latency;
    int sent;
    int delivered;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace=%d", trace_lane));
    $display("test %s, seed %0d, N_TERMS %0d", test_name, seed, N_TERMS);

    case (test_name)
      "workload":  test_workload();
      "extremes":  test_extremes();
      "jitter_sweep": test_jitter_sweep();
      "lock":      test_lock();
      "errors":    test_errors();
      "match":     test_match();
      "disable":   test_disable();
      "registers": test_registers();
      "history":   test_history();
      "reset":     test_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    // Summary
    checking = 1'b0;
    @(negedge clk);
    if (acks_seen != acks_expected) fail($sformatf("%0d cfg_ack pulses for %0d requests", acks_seen, acks_expected));

    latency   = -1;
    sent      = 0;
    delivered = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      $display("lane %0d: locks %0d, unlocks %0d, symbols in order %0d of %0d, code errors %0d, disparity errors %0d, latency %0d (%0d symbols judged, %0d near a word boundary left out), failures %0d",
               l, lane_check[l].locks, lane_check[l].unlocks, lane_check[l].delivered_in_order,
               lane_check[l].sent_after_lock(lane_check[l].last_cycle), lane_check[l].code_errors_delivered,
               lane_check[l].disparity_errors_delivered, lane_check[l].latency, lane_check[l].latency_checked,
               lane_check[l].latency_excluded, lane_check[l].failures);
      failures += lane_check[l].failures;
      sent      += lane_check[l].sent_after_lock(lane_check[l].last_cycle);
      delivered += lane_check[l].delivered_in_order;
      if (lane_check[l].locks == 0) fail($sformatf("lane %0d never locked", l));
      if (lane_check[l].latency >= 0) begin
        if (latency < 0) latency = lane_check[l].latency;
        else if (lane_check[l].latency != latency)
          fail($sformatf("lane %0d latency %0d cycles, lane 0 %0d", l, lane_check[l].latency, latency));
      end
    end

    // A symbol whose last bit centre lies within 1.5 samples of a word
    // boundary may be picked in either word, so it is checked against both
    // and left out of the constant-latency count.
    if (latency >= 0) $display("FIGURE partition_latency_cycles %0d", latency);
    if (test_name == "workload")
      $display("FIGURE symbol_throughput_pct %0.3f", sent == 0 ? 0.0 : 100.0 * real'(delivered) / real'(sent));

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  end

endmodule
