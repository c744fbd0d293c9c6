// ============================================================================
// sdt_ref_pkg.sv  Reference model of lanes, deskew and sequence engine
// ============================================================================

package sdt_ref_pkg;

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam real SAMPLE_RATE_GSPS = 5.5;
  localparam int  WORD_SAMPLES     = 40;
  localparam int  PERIOD_FRAC_BITS = 10;
  localparam int  MAX_TERMS        = 8;
  localparam int  REPORT_LIMIT     = 12;

  // A code group is {a b c d e i f g h j} with a in bit 9, sent first.
  typedef bit [9:0] code_t;

  typedef enum int {
    RD_NEG     = 0,
    RD_POS     = 1,
    RD_UNKNOWN = 2
  } rd_t;

  typedef struct {
    bit [7:0] data;
    bit       k;
    code_t    code;
    bit       injected_cerr;
    bit       injected_derr;
    bit       marker;
    int       epoch;
    int       first_bit;
    real      last_centre;
    int       last_word;
    int       other_word;
  } tx_symbol_t;

  typedef struct {
    bit [7:0] data;
    bit       k;
    bit       cerr;
    bit       derr;
    bit       derr_known;
  } decoded_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
    bit [3:0]  k_value;
    bit [3:0]  k_mask;
  } term_t;

  // One lane's symbol as it enters or leaves the deskew
  typedef struct {
    bit       valid;
    bit [7:0] data;
    bit       k;
    bit       cerr;
    bit       derr;
    bit       lock;
    bit [7:0] hits;
    longint   arrival;
  } lane_symbol_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic bit [12:0] period_code(real rate_gbps);
    real samples_per_bit;
    samples_per_bit = SAMPLE_RATE_GSPS / rate_gbps;
    return 13'($rtoi(samples_per_bit * (1 << PERIOD_FRAC_BITS) + 0.5));
  endfunction

  function automatic bit is_comma(code_t code);
    return (code[9:3] == 7'b0011111) || (code[9:3] == 7'b1100000);
  endfunction

  function automatic bit term_match(bit [31:0] field, bit [3:0] k_field, term_t term);
    return (((field ^ term.value) & term.mask) == 32'd0) &&
           (((k_field ^ term.k_value) & term.k_mask) == 4'd0);
  endfunction

  function automatic string symbol_name(bit [7:0] data, bit k);
    return $sformatf("%s%0d.%0d", k ? "K" : "D", data[4:0], data[7:5]);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================
  // Own generator, so stimulus does not depend on the simulator's seeding.
  class sdt_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5679 : seed;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // ==========================================================================
  // 8b/10b code tables
  // ==========================================================================
  class sdt_8b10b;
    static bit       built;
    static bit       valid_at    [2][1024];
    static bit [8:0] symbol_of   [1024];
    static bit       rd_after_at [2][1024];
    static code_t    invalid_codes [$];

    // 5b/6b at negative running disparity, index EDCBA
    static function bit [5:0] six_neg(bit [4:0] x);
      case (x)
        5'd0:  return 6'b100111;
        5'd1:  return 6'b011101;
        5'd2:  return 6'b101101;
        5'd3:  return 6'b110001;
        5'd4:  return 6'b110101;
        5'd5:  return 6'b101001;
        5'd6:  return 6'b011001;
        5'd7:  return 6'b111000;
        5'd8:  return 6'b111001;
        5'd9:  return 6'b100101;
        5'd10: return 6'b010101;
        5'd11: return 6'b110100;
        5'd12: return 6'b001101;
        5'd13: return 6'b101100;
        5'd14: return 6'b011100;
        5'd15: return 6'b010111;
        5'd16: return 6'b011011;
        5'd17: return 6'b100011;
        5'd18: return 6'b010011;
        5'd19: return 6'b110010;
        5'd20: return 6'b001011;
        5'd21: return 6'b101010;
        5'd22: return 6'b011010;
        5'd23: return 6'b111010;
        5'd24: return 6'b110011;
        5'd25: return 6'b100110;
        5'd26: return 6'b010110;
        5'd27: return 6'b110110;
        5'd28: return 6'b001110;
        5'd29: return 6'b101110;
        5'd30: return 6'b011110;
        default: return 6'b101011;
      endcase
    endfunction

    // 3b/4b data at negative running disparity, index HGF
    static function bit [3:0] four_data_neg(bit [2:0] y);
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b1001;
        3'd2: return 4'b0101;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b1010;
        3'd6: return 4'b0110;
        default: return 4'b1110;
      endcase
    endfunction

    // 3b/4b control at negative running disparity
    static function bit [3:0] four_control_neg(bit [2:0] y);
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    endfunction

    static function bit rd_after_six(bit [5:0] six, bit rd_in);
      int ones;
      ones = $countones(six);
      if (ones > 3 || six == 6'b000111) return 1'b1;
      if (ones < 3 || six == 6'b111000) return 1'b0;
      return rd_in;
    endfunction

    static function bit rd_after_four(bit [3:0] four, bit rd_in);
      int ones;
      ones = $countones(four);
      if (ones > 2 || four == 4'b0011) return 1'b1;
      if (ones < 2 || four == 4'b1100) return 1'b0;
      return rd_in;
    endfunction

    static function bit valid_control(bit [7:0] data);
      bit [4:0] x;
      x = data[4:0];
      return (x == 5'd28) || (data[7:5] == 3'd7 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));
    endfunction

    // Encode at running disparity rd_in (1 positive); 0 for an invalid K
    static function bit encode(bit [7:0] data, bit k, bit rd_in, output code_t code, output bit rd_out);
      bit [4:0] x;
      bit [2:0] y;
      bit [5:0] six;
      bit [3:0] four;
      bit       rd_six;
      bit       alternate;

      x = data[4:0];
      y = data[7:5];
      code = '0;
      rd_out = rd_in;
      if (k && !valid_control(data)) return 1'b0;

      six = (k && x == 5'd28) ? 6'b001111 : six_neg(x);
      if (rd_in && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
      rd_six = rd_after_six(six, rd_in);

      if (k) begin
        four = four_control_neg(y);
        if (rd_six) four = ~four;
      end else begin
        alternate = (y == 3'd7) &&
                    ((!rd_six && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                     ( rd_six && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
        four = alternate ? 4'b0111 : four_data_neg(y);
        if (rd_six && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) four = ~four;
      end

      code = {six, four};
      rd_out = rd_after_four(four, rd_six);
      return 1'b1;
    endfunction

    static function void build();
      code_t code;
      bit    rd_out;
      int    run;
      int    longest;

      if (built) return;
      for (int rd = 0; rd < 2; rd++) begin
        for (int symbol = 0; symbol < 512; symbol++) begin
          if (encode(symbol[7:0], symbol[8], rd[0], code, rd_out)) begin
            if (valid_at[0][code] || valid_at[1][code]) begin
              if (symbol_of[code] != symbol[8:0])
                $display("BENCH FAIL 8b/10b table: code %b has two symbols", code);
            end
            valid_at[rd][code]    = 1'b1;
            symbol_of[code]       = symbol[8:0];
            rd_after_at[rd][code] = rd_out;
          end
        end
      end

      // Invalid groups that cannot form a comma with any neighbour
      for (int value = 0; value < 1024; value++) begin
        code = value[9:0];
        if (valid_at[0][code] || valid_at[1][code]) continue;
        if (code[9] == code[8] || code[1] == code[0]) continue;
        run = 1;
        longest = 1;
        for (int i = 8; i >= 0; i--) begin
          run = (code[i] == code[i+1]) ? run + 1 : 1;
          if (run > longest) longest = run;
        end
        if (longest <= 4) invalid_codes.push_back(code);
      end
      built = 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // 8b/10b decoder with running disparity
  // ==========================================================================
  // After a code error the disparity is unknown to the model until a group
  // that is valid at one disparity only arrives; derr is not judged until then.
  class sdt_decoder;
    rd_t rd;

    function new(rd_t start = RD_NEG);
      sdt_8b10b::build();
      rd = start;
    endfunction

    function void start_from_comma(code_t comma);
      rd = (comma[9:3] == 7'b0011111) ? RD_NEG : RD_POS;
    endfunction

    function decoded_t decode(code_t code);
      decoded_t result;
      bit       at_neg;
      bit       at_pos;

      at_neg = sdt_8b10b::valid_at[0][code];
      at_pos = sdt_8b10b::valid_at[1][code];
      result = '{data: 8'h00, k: 1'b0, cerr: 1'b0, derr: 1'b0, derr_known: 1'b1};

      if (!at_neg && !at_pos) begin
        result.cerr = 1'b1;
        rd = RD_UNKNOWN;
        return result;
      end

      result.data = sdt_8b10b::symbol_of[code][7:0];
      result.k    = sdt_8b10b::symbol_of[code][8];

      if (at_neg && at_pos) begin
        if (rd != RD_UNKNOWN)
          rd = sdt_8b10b::rd_after_at[rd][code] ? RD_POS : RD_NEG;
        else if (sdt_8b10b::rd_after_at[0][code] == sdt_8b10b::rd_after_at[1][code])
          rd = sdt_8b10b::rd_after_at[0][code] ? RD_POS : RD_NEG;
      end else begin
        result.derr_known = (rd != RD_UNKNOWN);
        result.derr       = (rd == RD_NEG && !at_neg) || (rd == RD_POS && !at_pos);
        rd = sdt_8b10b::rd_after_at[at_pos ? 1 : 0][code] ? RD_POS : RD_NEG;
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Symbol sources
  // ==========================================================================
  // A source yields (data, K) pairs. Queued symbols and periodic markers go
  // first, then a preamble of comma-free data, then the protocol's own stream.
  class sdt_symbol_source;
    string      name;
    sdt_random  rng;
    int         preamble_symbols;
    int         marker_period;
    bit [7:0]   marker_data;
    bit         marker_k;
    int         count;
    bit [8:0]   queued [$];
    bit         last_was_marker;

    function new(string name, int unsigned seed, int preamble_symbols = 64);
      this.name             = name;
      this.rng              = new(seed);
      this.preamble_symbols = preamble_symbols;
    endfunction

    function void insert(bit [7:0] data, bit k);
      queued.push_back({k, data});
    endfunction

    function void set_marker(bit [7:0] data, bit k, int period);
      marker_data   = data;
      marker_k      = k;
      marker_period = period;
    endfunction

    function bit [7:0] random_data();
      return 8'(rng.next());
    endfunction

    virtual function void produce(output bit [7:0] data, output bit k);
      data = random_data();
      k    = 1'b0;
    endfunction

    function void next(output bit [7:0] data, output bit k);
      last_was_marker = 1'b0;
      if (queued.size() != 0) begin
        {k, data} = queued.pop_front();
      end else if (preamble_symbols > 0) begin
        preamble_symbols--;
        data = random_data();
        k    = 1'b0;
      end else if (marker_period > 0 && count % marker_period == marker_period - 1) begin
        data            = marker_data;
        k               = marker_k;
        last_was_marker = 1'b1;
        count++;
      end else begin
        produce(data, k);
        count++;
      end
    endfunction
  endclass

  // 1000BASE-X idle /I2/
  class sdt_source_1000basex extends sdt_symbol_source;
    function new(string name, int unsigned seed, int preamble_symbols = 64);
      super.new(name, seed, preamble_symbols);
    endfunction

    virtual function void produce(output bit [7:0] data, output bit k);
      k    = (count % 2 == 0);
      data = k ? 8'hBC : 8'h50;
    endfunction
  endclass

  // Fibre Channel idle K28.5 D21.4 D21.5 D21.5
  class sdt_source_fc_idle extends sdt_symbol_source;
    function new(string name, int unsigned seed, int preamble_symbols = 64);
      super.new(name, seed, preamble_symbols);
    endfunction

    virtual function void produce(output bit [7:0] data, output bit k);
      case (count % 4)
        0:       begin data = 8'hBC; k = 1'b1; end
        1:       begin data = 8'h95; k = 1'b0; end
        default: begin data = 8'hB5; k = 1'b0; end
      endcase
    endfunction
  endclass

  // JESD204B: code group synchronization /K/, then frames with /A/ ends
  class sdt_source_jesd204b extends sdt_symbol_source;
    int sync_symbols;
    int multiframe_octets;
    int comma_period;

    function new(string name, int unsigned seed, int preamble_symbols = 64,
                 int sync_symbols = 32, int multiframe_octets = 32, int comma_period = 0);
      super.new(name, seed, preamble_symbols);
      this.sync_symbols      = sync_symbols;
      this.multiframe_octets = multiframe_octets;
      this.comma_period      = comma_period;
    endfunction

    virtual function void produce(output bit [7:0] data, output bit k);
      int position;
      position = count - sync_symbols;
      if (count < sync_symbols || (comma_period > 0 && position % comma_period == 0)) begin
        data = 8'hBC;
        k    = 1'b1;
      end else if (position % multiframe_octets == multiframe_octets - 1) begin
        data = 8'h7C;
        k    = 1'b1;
      end else begin
        data = random_data();
        k    = 1'b0;
      end
    endfunction
  endclass

  // CPRI-like basic frames: K28.5 then data
  class sdt_source_cpri extends sdt_symbol_source;
    int frame_octets;

    function new(string name, int unsigned seed, int preamble_symbols = 64, int frame_octets = 16);
      super.new(name, seed, preamble_symbols);
      this.frame_octets = frame_octets;
    endfunction

    virtual function void produce(output bit [7:0] data, output bit k);
      k    = (count % frame_octets == 0);
      data = k ? 8'hBC : random_data();
    endfunction
  endclass

  // Random data and control symbols with a K28.5 every comma_period symbols
  class sdt_source_random extends sdt_symbol_source;
    int comma_period;
    int control_percent;
    bit comma_controls;

    function new(string name, int unsigned seed, int preamble_symbols = 64,
                 int comma_period = 8, int control_percent = 5, bit comma_controls = 1'b1);
      super.new(name, seed, preamble_symbols);
      this.comma_period    = comma_period;
      this.control_percent = control_percent;
      this.comma_controls  = comma_controls;
    endfunction

    // K28.7 is left out because it forms commas across group boundaries.
    // Without comma controls, K28.1 and K28.5 are left out too, so that the
    // K28.5 of every comma_period-th symbol is the only comma.
    virtual function void produce(output bit [7:0] data, output bit k);
      bit [7:0] controls [11] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC,
                                   8'hF7, 8'hFB, 8'hFD, 8'hFE};
      bit [7:0] plain [9]     = '{8'h1C, 8'h5C, 8'h7C, 8'h9C, 8'hDC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
      if (count % comma_period == 0) begin
        data = 8'hBC;
        k    = 1'b1;
      end else if (rng.range(0, 99) < control_percent) begin
        data = comma_controls ? controls[rng.range(0, 10)] : plain[rng.range(0, 8)];
        k    = 1'b1;
      end else begin
        data = random_data();
        k    = 1'b0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Serial sample generator, one per lane
  // ==========================================================================
  // The bit period follows the programmed PERIOD code, scaled by the offset
  // (positive ppm is a faster transmitter). Each edge moves by a uniform
  // random amount within the peak-to-peak jitter. Bit and word positions use
  // the undisturbed bit centre, which the lane's phase tracks. A symbol whose
  // last bit centre lies within boundary_margin samples of a word boundary
  // gets the neighbouring word as other_word.
  class sdt_sample_gen;
    string            name;
    sdt_symbol_source source;
    sdt_random        rng;
    real              rate_gbps;
    real              ppm;
    real              jitter_ui;
    real              phase;
    real              unit_interval;
    real              boundary_margin;
    bit [12:0]        period;
    int               word_base;
    int               word_count;
    longint           sample_count;

    bit               tx_rd;
    int               epoch;
    int               code_errors_pending;
    int               disparity_errors_pending;
    int               slips_pending;
    int               planned [int];
    code_t            planned_code [int];
    bit               planned_bits [int][$];

    real              wander_switch;
    bit               wander_late;

    tx_symbol_t       tx [$];
    int               bit_centre [$];
    bit               bit_value [$];
    int               bit_symbol [$];
    int               current_bit;
    real              next_edge;

    function new(string name, sdt_symbol_source source, real rate_gbps, real ppm,
                 real jitter_ui, real phase, int unsigned seed);
      sdt_8b10b::build();
      this.name            = name;
      this.source          = source;
      this.rng             = new(seed);
      this.rate_gbps       = rate_gbps;
      this.ppm             = ppm;
      this.jitter_ui       = jitter_ui;
      this.phase           = phase;
      this.period          = period_code(rate_gbps);
      this.unit_interval   = real'(period) / real'(1 << PERIOD_FRAC_BITS) / (1.0 + ppm * 1.0e-6);
      this.boundary_margin = 1.5;
      this.current_bit     = -1;
      this.next_edge       = edge_time(0);
    endfunction

    function real edge_time(int index);
      if (wander_switch > 0.0) begin
        if (rng.uniform() < wander_switch) wander_late = ~wander_late;
        return phase + real'(index) * unit_interval + (wander_late ? 0.5 : -0.5) * jitter_ui * unit_interval;
      end
      return phase + real'(index) * unit_interval + (rng.uniform() - 0.5) * jitter_ui * unit_interval;
    endfunction

    // Low-frequency jitter: every edge sits at one end of the peak-to-peak
    // range and jumps to the other with the given chance per edge, so the
    // lane sees phase steps of the full jitter instead of an average.
    function void set_wander(real switch_chance);
      wander_switch = switch_chance;
    endfunction

    function void start(int cycle);
      word_base = cycle;
    endfunction

    function void inject_code_error(int count = 1);
      code_errors_pending += count;
    endfunction

    function void inject_disparity_error(int count = 1);
      disparity_errors_pending += count;
    endfunction

    // Corrupt the symbol that many symbols after the next one to be sent
    function void inject_at(int offset, bit disparity);
      planned[tx.size() + offset] = disparity ? 2 : 1;
    endfunction

    // Send a given code group in place of the symbol that many symbols after
    // the next one to be sent
    function void send_code_at(int offset, code_t code);
      planned_code[tx.size() + offset] = code;
    endfunction

    // A comma whose last bit is bit b of the stream
    function bit comma_ends(int b);
      bit [6:0] head;
      if (b < 6 || b >= bit_value.size()) return 1'b0;
      for (int i = 0; i < 7; i++) head[6-i] = bit_value[b-6+i];
      return (head == 7'b0011111) || (head == 7'b1100000);
    endfunction

    // A comma at another offset whose last bit lies in the symbol
    function bit other_comma(int j);
      int first;
      first = tx[j].first_bit;
      for (int b = first; b < first + 10; b++)
        if (b != first + 6 && comma_ends(b)) return 1'b1;
      return 1'b0;
    endfunction

    // Insert one extra bit before the next code group
    function void slip();
      slips_pending++;
    endfunction

    // Insert count bits of value, its bit count-1 first, before the symbol
    // that many symbols after the next one to be sent
    function void send_bits_at(int offset, bit [9:0] value, int count);
      for (int i = count - 1; i >= 0; i--) planned_bits[tx.size() + offset].push_back(value[i]);
    endfunction

    function void push_bit(bit value, int symbol);
      real centre;
      bit_value.push_back(value);
      bit_symbol.push_back(symbol);
      centre = phase + (real'(bit_value.size() - 1) + 0.5) * unit_interval;
      bit_centre.push_back($rtoi(centre + 0.5));
    endfunction

    function void emit_symbol();
      tx_symbol_t symbol;
      bit [7:0]   data;
      bit         k;
      code_t      code;
      code_t      other;
      bit         rd_out;
      bit         other_rd;
      real        centre;
      int         sample;

      while (slips_pending > 0) begin
        push_bit((bit_value.size() != 0) ? ~bit_value[$] : 1'b0, -1);
        slips_pending--;
        epoch++;
      end

      if (planned_bits.exists(tx.size())) begin
        foreach (planned_bits[tx.size()][i]) push_bit(planned_bits[tx.size()][i], -1);
        planned_bits.delete(tx.size());
        epoch++;
      end

      source.next(data, k);
      void'(sdt_8b10b::encode(data, k, tx_rd, code, rd_out));
      symbol = '{data: data, k: k, code: code, injected_cerr: 1'b0, injected_derr: 1'b0,
                 marker: source.last_was_marker, epoch: epoch, first_bit: bit_value.size(),
                 last_centre: 0.0, last_word: 0, other_word: 0};

      if (planned.exists(tx.size())) begin
        if (planned[tx.size()] == 1) code_errors_pending++;
        else disparity_errors_pending++;
        planned.delete(tx.size());
      end

      if (planned_code.exists(tx.size())) begin
        symbol.code          = planned_code[tx.size()];
        symbol.injected_cerr = !sdt_8b10b::valid_at[0][symbol.code] && !sdt_8b10b::valid_at[1][symbol.code];
        planned_code.delete(tx.size());
      end else if (code_errors_pending > 0) begin
        symbol.code          = sdt_8b10b::invalid_codes[rng.range(0, sdt_8b10b::invalid_codes.size() - 1)];
        symbol.injected_cerr = 1'b1;
        code_errors_pending--;
      end else if (disparity_errors_pending > 0) begin
        void'(sdt_8b10b::encode(data, k, ~tx_rd, other, other_rd));
        if (other != code) begin
          symbol.code          = other;
          symbol.injected_derr = 1'b1;
          tx_rd                = other_rd;
          disparity_errors_pending--;
        end else begin
          tx_rd = rd_out;
        end
      end else begin
        tx_rd = rd_out;
      end

      for (int i = 9; i >= 0; i--) push_bit(symbol.code[i], tx.size());

      centre = phase + (real'(symbol.first_bit + 9) + 0.5) * unit_interval;
      sample = $rtoi(centre + 0.5);
      symbol.last_centre = centre;
      symbol.last_word   = word_base + sample / WORD_SAMPLES;
      symbol.other_word  = symbol.last_word;
      if (centre - (real'((sample / WORD_SAMPLES) * WORD_SAMPLES) - 0.5) < boundary_margin)
        symbol.other_word = symbol.last_word - 1;
      else if (real'((sample / WORD_SAMPLES + 1) * WORD_SAMPLES) - 0.5 - centre < boundary_margin)
        symbol.other_word = symbol.last_word + 1;
      tx.push_back(symbol);
    endfunction

    // 40 samples of the next cycle, bit 0 earliest
    function bit [WORD_SAMPLES-1:0] next_word();
      bit [WORD_SAMPLES-1:0] word;
      real                   time_now;
      for (int s = 0; s < WORD_SAMPLES; s++) begin
        time_now = real'(sample_count);
        while (time_now >= next_edge) begin
          current_bit++;
          while (current_bit >= bit_value.size()) emit_symbol();
          next_edge = edge_time(current_bit + 1);
        end
        word[s] = (current_bit < 0) ? 1'b0 : bit_value[current_bit];
        sample_count++;
      end
      word_count++;
      return word;
    endfunction

    // Symbols whose last bit has been sent by the end of the given cycle
    function int symbols_sent_by(int cycle);
      int count;
      count = 0;
      foreach (tx[j]) if (tx[j].last_word <= cycle) count = j + 1;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Field matcher
  // ==========================================================================
  class sdt_field_matcher;
    int        n_terms;
    term_t     terms [MAX_TERMS];
    bit [31:0] field;
    bit [3:0]  k_field;
    int        delivered;

    function new(int n_terms);
      this.n_terms = n_terms;
      foreach (terms[t]) terms[t] = '{value: 0, mask: 0, k_value: 0, k_mask: 0};
    endfunction

    function void restart();
      delivered = 0;
    endfunction

    // Push a delivered symbol and return the hits of its cycle
    function bit [MAX_TERMS-1:0] deliver(bit [7:0] data, bit k);
      bit [MAX_TERMS-1:0] hits;
      field   = {field[23:0], data};
      k_field = {k_field[2:0], k};
      delivered++;
      hits = '0;
      if (delivered >= 4)
        for (int t = 0; t < n_terms; t++) hits[t] = term_match(field, k_field, terms[t]);
      return hits;
    endfunction
  endclass

  // ==========================================================================
  // Lane checker
  // ==========================================================================
  // Follows one lane's outputs cycle by cycle against its generator. After a
  // lock, the delivered symbols must be a gap-free run of the transmitted
  // ones, each a constant latency after the word holding its last bit, with
  // the flags, lock and term hits that the lock and decode rules give.
  // A latency of -1 is learned from the first lock, or taken over from
  // another lane by agree_latency.
  class sdt_lane_checker;
    typedef enum int {
      DISABLED,
      ACQUIRE,
      LEARN,
      LOCKED,
      DROP,
      SLIPPED,
      LOST
    } state_t;

    typedef struct {
      int       cycle;
      bit [7:0] data;
      bit       k;
      bit       cerr;
      bit       derr;
      bit [7:0] hits;
    } seen_t;

    string            name;
    sdt_sample_gen    gen;
    sdt_field_matcher matcher;
    sdt_decoder       decoder;
    int               latency;
    bit [7:0]         term_bits;
    int               learn_length;
    int               learn_retries;
    int               learn_target;
    bit               agreed;
    int               learn_limit;
    int               min_latency;
    int               lock_timeout;
    int               hold_words;

    state_t           state;
    int               zero_from;
    int               hit_quiet_until;
    int               acquire_since;
    int               next_symbol;
    int               anchor_epoch;
    bit               expected_ready;
    decoded_t         expected;
    int               error_count;
    int               most_errors;
    int               good_count;
    int               unlock_symbol;
    int               drop_due;
    int               relock_after;
    seen_t            learning [$];
    int               last_cycle;

    int               failures;
    int               locks;
    int               unlocks;
    int               first_symbol;
    int               delivered_in_order;
    int               code_errors_delivered;
    int               disparity_errors_delivered;
    int               latency_checked;
    int               latency_excluded;
    int               slip_relocks;
    int               early_locks;
    int               lock_cycle;
    int               first_enable;
    int               enable_ack;
    bit               fresh_enable;

    function new(string name, sdt_sample_gen gen, int n_terms, int latency = -1);
      this.name            = name;
      this.gen             = gen;
      this.matcher         = new(n_terms);
      this.term_bits       = 8'((1 << n_terms) - 1);
      this.decoder         = new();
      this.latency         = latency;
      this.learn_length    = 16;
      this.learn_target    = 16;
      this.learn_limit     = 256;
      this.min_latency     = 2;
      this.lock_timeout    = 400;
      this.hold_words      = 42;
      this.state           = DISABLED;
      this.first_symbol    = -1;
      this.unlock_symbol   = -1;
      this.relock_after    = -1;
      this.hit_quiet_until = -1;
      this.lock_cycle      = -1;
      this.first_enable    = -1;
      this.enable_ack      = -1;
    endfunction

    function void fail(int cycle, string message);
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("BENCH FAIL %s cycle %0d: %s", name, cycle, message);
    endfunction

    // --------------------------------------------------------------------------
    // Control from the bench
    // --------------------------------------------------------------------------
    function void disable_lane(int cycle_zero);
      state     = DISABLED;
      zero_from = cycle_zero;
      learning.delete();
    endfunction

    // The cycle is that of the enabling write's cfg_ack
    function void enable_lane(int cycle);
      if (first_enable < 0) first_enable = cycle;
      state          = ACQUIRE;
      acquire_since  = cycle;
      relock_after   = -1;
      enable_ack     = cycle;
      fresh_enable   = 1'b1;
    endfunction

    // Latency of a lane that learned it without ambiguity
    function void agree_latency(int value);
      if (latency >= 0 || value < 0) return;
      latency = value;
      agreed  = (state == LEARN);
    endfunction

    function void set_term(int t, term_t term, int quiet_until);
      matcher.terms[t] = term;
      hit_quiet_until  = quiet_until;
    endfunction

    function int window_low(int j);
      int low;
      low = gen.tx[j].last_word < gen.tx[j].other_word ? gen.tx[j].last_word : gen.tx[j].other_word;
      return low + latency;
    endfunction

    function int window_high(int j);
      int high;
      high = gen.tx[j].last_word > gen.tx[j].other_word ? gen.tx[j].last_word : gen.tx[j].other_word;
      return high + latency;
    endfunction

    function bit ambiguous(int j);
      return gen.tx[j].last_word != gen.tx[j].other_word;
    endfunction

    // Symbol whose delivery window holds the cycle, or -1
    function int symbol_at(int cycle);
      for (int j = gen.tx.size() - 1; j >= 0; j--) begin
        if (window_high(j) < cycle - 2) break;
        if (cycle >= window_low(j) && cycle <= window_high(j)) return j;
      end
      return -1;
    endfunction

    // The n-th comma whose last bit lies in or after the word, or -1 if not
    // yet sent. A symbol near a word boundary counts in its earlier word when
    // late is set, in its later word otherwise.
    function int comma_from_word(int word, int n, bit late);
      int commas;
      int low;
      int high;
      commas = 0;
      foreach (gen.tx[i]) begin
        low  = gen.tx[i].last_word < gen.tx[i].other_word ? gen.tx[i].last_word : gen.tx[i].other_word;
        high = gen.tx[i].last_word > gen.tx[i].other_word ? gen.tx[i].last_word : gen.tx[i].other_word;
        if (is_comma(gen.tx[i].code) && (late ? low : high) >= word) begin
          commas++;
          if (commas == n) return i;
        end
      end
      return -1;
    endfunction

    // No comma whose last bit is in a word up to hold_words cycles after
    // the enabling cfg_ack counts, so the first lock is the third comma
    // after that word, where a symbol near a word boundary may count in
    // either word. A later lock is only noted, because bit recovery may
    // still give false commas after the hold, and the lock time is bounded
    // by lock_timeout alone.
    function void check_enable_lock(int j, int cycle);
      int earliest;
      int latest;
      fresh_enable = 1'b0;
      earliest = comma_from_word(enable_ack + hold_words + 1, 3, 1'b0);
      latest   = comma_from_word(enable_ack + hold_words + 1, 3, 1'b1);
      if (earliest >= 0 && j < earliest) begin
        early_locks++;
        fail(cycle, $sformatf("lock at symbol %0d (last bit in word %0d) after the enable acknowledged in cycle %0d, expected the third comma after word %0d, symbol %0d at the earliest",
             j, gen.tx[j].last_word, enable_ack, enable_ack + hold_words, earliest));
      end else if (latest >= 0 && j > latest)
        $display("%s cycle %0d: lock at symbol %0d, %0d cycles after the enable, later than the third comma after word %0d (symbol %0d)",
                 name, cycle, j, cycle - enable_ack, enable_ack + hold_words, latest);
    endfunction

    // The symbol that the unlocked rule locks on, taking every comma whose
    // last bit follows symbol j in the order of the bits. It is -1 if that
    // comma is not yet sent or starts no symbol.
    function int third_comma_after(int j);
      int commas;
      int last;
      commas = 0;
      last   = 0;
      for (int b = gen.tx[j].first_bit + 10; b < gen.bit_value.size(); b++) begin
        if (!gen.comma_ends(b)) continue;
        if (commas > 0 && (b - last) % 10 == 0) commas++;
        else commas = 1;
        last = b;
        if (commas == 3) begin
          for (int i = j + 1; i < gen.tx.size(); i++)
            if (gen.tx[i].first_bit == b - 6) return i;
          return -1;
        end
      end
      return -1;
    endfunction

    // --------------------------------------------------------------------------
    // Lock rules on the expected stream
    // --------------------------------------------------------------------------
    function void anchor(int j, int cycle);
      next_symbol    = j;
      anchor_epoch   = gen.tx[j].epoch;
      expected_ready = 1'b0;
      error_count    = 0;
      good_count     = 0;
      if (is_comma(gen.tx[j].code)) begin
        decoder.start_from_comma(gen.tx[j].code);
        matcher.restart();
      end else begin
        decoder.rd = RD_UNKNOWN;
      end
      locks++;
      lock_cycle = cycle;
      if (first_symbol < 0) first_symbol = j;
      state = LOCKED;
    endfunction

    // Decode the next expected symbol and apply the locked error count
    function void prepare();
      if (expected_ready) return;
      expected = decoder.decode(gen.tx[next_symbol].code);
      expected_ready = 1'b1;
    endfunction

    // A code error and a comma at another offset count once together
    function bit bad_group();
      return expected.cerr || gen.other_comma(next_symbol);
    endfunction

    function bit counts_unlock();
      return bad_group() && error_count == 3;
    endfunction

    function void consume();
      if (bad_group()) begin
        error_count++;
        good_count = 0;
        if (error_count > most_errors) most_errors = error_count;
      end else begin
        good_count++;
        if (good_count == 4) begin
          good_count = 0;
          if (error_count > 0) error_count--;
        end
      end
      next_symbol++;
      expected_ready = 1'b0;
    endfunction

    // --------------------------------------------------------------------------
    // One delivered symbol against the next expected one
    // --------------------------------------------------------------------------
    function bit compare(seen_t seen, bit judge_timing);
      bit [MAX_TERMS-1:0] hits;
      bit [7:0]           want_data;
      bit                 ok;
      int                 j;

      j  = next_symbol;
      ok = 1'b1;
      prepare();
      want_data = expected.data;

      if (seen.data != want_data || seen.k != expected.k || seen.cerr != expected.cerr ||
          (expected.derr_known && seen.derr != expected.derr)) begin
        fail(seen.cycle, $sformatf("symbol %0d: expected %s data %02h k %0d cerr %0d derr %0d, seen data %02h k %0d cerr %0d derr %0d",
             j, symbol_name(want_data, expected.k), want_data, expected.k, expected.cerr,
             expected.derr, seen.data, seen.k, seen.cerr, seen.derr));
        ok = 1'b0;
      end

      if (judge_timing) begin
        if (seen.cycle < window_low(j) || seen.cycle > window_high(j)) begin
          fail(seen.cycle, $sformatf("symbol %0d: latency %0d, expected %0d (last bit in word %0d)",
               j, seen.cycle - gen.tx[j].last_word, latency, gen.tx[j].last_word));
          ok = 1'b0;
        end else if (ambiguous(j)) begin
          latency_excluded++;
        end else begin
          latency_checked++;
        end
      end

      hits = matcher.deliver(seen.data, seen.k);
      if (seen.cycle > hit_quiet_until && (seen.hits & term_bits) != (hits & term_bits)) begin
        fail(seen.cycle, $sformatf("symbol %0d (%0d since lock): term hits %b, expected %b",
             j, matcher.delivered, (seen.hits & term_bits), (hits & term_bits)));
        ok = 1'b0;
      end

      if (ok) delivered_in_order++;
      if (seen.cerr) code_errors_delivered++;
      if (seen.derr) disparity_errors_delivered++;
      consume();
      return ok;
    endfunction

    // --------------------------------------------------------------------------
    // Learning the latency from the first lock
    // --------------------------------------------------------------------------
    // A periodic stream such as an idle pattern can fit several places, each
    // with its own latency. Such a window is never resolved by choice: it
    // grows while the lane stays locked, until the stream fits one place or
    // another lane supplies the latency. The bench compares the latencies of
    // all lanes.
    function bit fits(int j, int length, output int found_latency);
      sdt_decoder trial;
      decoded_t   result;
      int         clear;

      trial = new(RD_UNKNOWN);
      if (is_comma(gen.tx[j].code)) trial.start_from_comma(gen.tx[j].code);
      found_latency = -1000;
      clear = 0;
      for (int n = 0; n < length; n++) begin
        if (j + n >= gen.tx.size()) return 1'b0;
        result = trial.decode(gen.tx[j+n].code);
        if (result.data != learning[n].data || result.k != learning[n].k || result.cerr != learning[n].cerr)
          return 1'b0;
        if (gen.tx[j+n].last_word == gen.tx[j+n].other_word) begin
          if (found_latency == -1000) found_latency = learning[n].cycle - gen.tx[j+n].last_word;
          else if (found_latency != learning[n].cycle - gen.tx[j+n].last_word) return 1'b0;
          clear++;
        end
      end
      if (clear < 4) return 1'b0;
      for (int n = 0; n < length; n++) begin
        if (learning[n].cycle != gen.tx[j+n].last_word + found_latency &&
            learning[n].cycle != gen.tx[j+n].other_word + found_latency)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function void resolve(bit can_grow = 1'b0);
      int match_count;
      int chosen;
      int chosen_latency;
      int trial_latency;
      int first_cycle;
      string fitted;

      first_cycle = learning[0].cycle;
      match_count = 0;
      chosen      = -1;
      fitted      = "";
      for (int j = 0; j < gen.tx.size(); j++) begin
        if (gen.tx[j].last_word >= first_cycle) break;
        if (gen.tx[j].last_word < first_cycle - 64) continue;
        if (learn_retries == 0 && !is_comma(gen.tx[j].code)) continue;
        if (fits(j, learning.size(), trial_latency) && trial_latency >= min_latency &&
            (latency < 0 || trial_latency == latency)) begin
          match_count++;
          chosen         = j;
          chosen_latency = trial_latency;
          fitted         = {fitted, $sformatf(" %0d", trial_latency)};
        end
      end

      if (match_count > 1) begin
        if (can_grow && learning.size() < learn_limit) begin
          learn_target = learning.size() + learn_length;
          return;
        end
        fail(first_cycle, $sformatf("the %0d symbols after lock fit %0d places of the sent stream (latencies%s), latency not learned",
             learning.size(), match_count, fitted));
        learning.delete();
        learn_target = learn_length;
        state = LOST;
        return;
      end

      // Try again from the next symbol, so one bad symbol does not end the check
      if (match_count == 0) begin
        if (learn_retries == 0)
          fail(first_cycle, $sformatf("first %0d symbols after lock match no place of the sent stream", learning.size()));
        learn_retries++;
        void'(learning.pop_front());
        if (learn_retries > 4 * learn_length) begin
          learning.delete();
          state = LOST;
        end
        return;
      end

      latency = chosen_latency;
      if (learn_retries > 0) begin
        matcher.delivered = 4;
        if (hit_quiet_until < learning[3].cycle) hit_quiet_until = learning[3].cycle;
      end
      if (agreed)
        $display("%s cycle %0d: first lock placed from %0d symbols at the latency of another lane, %0d",
                 name, first_cycle, learning.size(), latency);
      else if (learning.size() > learn_length)
        $display("%s cycle %0d: latency %0d learned from %0d symbols, shorter windows fitting more than one place",
                 name, first_cycle, latency, learning.size());
      learn_target = learn_length;
      anchor(chosen, first_cycle);
      if (fresh_enable && learn_retries == 0) check_enable_lock(chosen, first_cycle);
      fresh_enable = 1'b0;
      foreach (learning[n]) void'(compare(learning[n], 1'b1));
      learning.delete();
    endfunction

    // --------------------------------------------------------------------------
    // Per-cycle check
    // --------------------------------------------------------------------------
    function void sample(int cycle, bit valid, bit [7:0] data, bit k, bit cerr, bit derr,
                         bit lock, bit [7:0] hits);
      seen_t seen;
      int    j;
      int    relock_symbol;

      last_cycle = cycle;
      seen = '{cycle: cycle, data: data, k: k, cerr: cerr, derr: derr, hits: hits};

      if (state != DISABLED) begin
        if (valid && !lock) fail(cycle, "sym_valid without lane_lock");
      end

      case (state)
        DISABLED: begin
          if (cycle >= zero_from && (valid || lock || data != 0 || k || cerr || derr ||
                                     (hits & term_bits) != 0))
            fail(cycle, $sformatf("disabled lane shows valid %0d lock %0d data %02h k %0d cerr %0d derr %0d hits %b",
                 valid, lock, data, k, cerr, derr, (hits & term_bits)));
        end

        ACQUIRE: begin
          relock_symbol = (relock_after >= 0) ? third_comma_after(relock_after) : -1;
          if (lock && !valid) begin
            fail(cycle, "lane_lock rose without a delivered symbol");
          end else if (valid) begin
            if (latency < 0) begin
              learning.push_back(seen);
              state = LEARN;
            end else begin
              j = symbol_at(cycle);
              if (j < 0 || !is_comma(gen.tx[j].code)) begin
                fail(cycle, $sformatf("locked on no comma (symbol %0d, data %02h k %0d)", j, data, k));
                state = LOST;
              end else if (relock_symbol >= 0 && j != relock_symbol) begin
                fail(cycle, $sformatf("relocked at symbol %0d, expected the third comma after symbol %0d, which is symbol %0d",
                     j, relock_after, relock_symbol));
                anchor(j, cycle);
                void'(compare(seen, 1'b1));
              end else begin
                if (locks > 0 && gen.tx[j].epoch != anchor_epoch) slip_relocks++;
                anchor(j, cycle);
                if (fresh_enable) check_enable_lock(j, cycle);
                void'(compare(seen, 1'b1));
              end
              relock_after = -1;
            end
          end else if (relock_symbol >= 0 && latency >= 0 && cycle > window_high(relock_symbol)) begin
            fail(cycle, $sformatf("no relock at symbol %0d, the third comma after symbol %0d", relock_symbol, relock_after));
            relock_after = -1;
          end else if (relock_after < 0 && cycle - acquire_since > lock_timeout) begin
            fail(cycle, $sformatf("no lock within %0d cycles", lock_timeout));
            acquire_since = cycle;
          end
        end

        LEARN: begin
          if (valid) learning.push_back(seen);
          if (learning.size() >= learn_target || (!lock && learning.size() != 0)) begin
            if (learning.size() < 4) begin
              fail(cycle, "lost lock before the latency could be learned");
              learning.delete();
              learn_target  = learn_length;
              state         = ACQUIRE;
              acquire_since = cycle;
            end else begin
              resolve(lock);
              if (state == LOCKED && !lock) lock_lost(cycle);
            end
          end
        end

        LOCKED: begin
          forever begin
            if (next_symbol >= gen.tx.size()) break;
            prepare();
            if (gen.tx[next_symbol].epoch != anchor_epoch) begin
              state = SLIPPED;
              drop_due = window_high(next_symbol) + 80;
              break;
            end
            if (counts_unlock()) begin
              state         = DROP;
              unlock_symbol = next_symbol;
              drop_due      = window_high(next_symbol);
              break;
            end
            if (window_high(next_symbol) < cycle) begin
              fail(cycle, $sformatf("symbol %0d (%s) was not delivered", next_symbol,
                   symbol_name(gen.tx[next_symbol].data, gen.tx[next_symbol].k)));
              consume();
              continue;
            end
            break;
          end

          case (state)
            LOCKED: begin
              if (valid && next_symbol >= gen.tx.size()) begin
                fail(cycle, $sformatf("symbol delivered before symbol %0d was sent", next_symbol));
                state = LOST;
              end else if (valid) begin
                if (cycle < window_low(next_symbol)) begin
                  fail(cycle, $sformatf("symbol delivered in cycle %0d, next expected symbol %0d is due in %0d",
                       cycle, next_symbol, window_low(next_symbol)));
                  state = LOST;
                end else if (!compare(seen, 1'b1)) begin
                  state = LOST;
                end
              end
              if (!lock && state == LOCKED) begin
                fail(cycle, $sformatf("lane_lock fell, expected lock (next symbol %0d)", next_symbol));
                lock_lost(cycle);
              end
            end
            DROP: begin
              if (valid) fail(cycle, $sformatf("symbol delivered at the predicted loss of lock (symbol %0d)", unlock_symbol));
              if (!lock) lock_lost(cycle);
            end
            SLIPPED: begin
              if (!lock) lock_lost(cycle);
            end
            default: ;
          endcase
        end

        DROP: begin
          if (valid) fail(cycle, $sformatf("symbol delivered after the predicted loss of lock at symbol %0d", unlock_symbol));
          if (!lock) lock_lost(cycle);
          else if (cycle > drop_due) begin
            fail(cycle, $sformatf("lane_lock still high after the fourth error at symbol %0d", unlock_symbol));
            drop_due = cycle + 1000000;
          end
        end

        SLIPPED: begin
          if (!lock) lock_lost(cycle);
          else if (cycle > drop_due) begin
            fail(cycle, "lane_lock still high long after a bit slip");
            drop_due = cycle + 1000000;
          end
        end

        LOST: begin
          if (!lock) lock_lost(cycle);
          else if (valid && latency >= 0) begin
            j = symbol_at(cycle);
            if (j >= 0) begin
              next_symbol    = j;
              anchor_epoch   = gen.tx[j].epoch;
              expected_ready = 1'b0;
              decoder.rd     = RD_UNKNOWN;
              if (compare(seen, 1'b1)) state = LOCKED;
            end
          end
        end

        default: ;
      endcase
    endfunction

    function void lock_lost(int cycle);
      unlocks++;
      fresh_enable  = 1'b0;
      relock_after  = (state == DROP) ? unlock_symbol : -1;
      acquire_since = cycle;
      state         = ACQUIRE;
    endfunction

    // Symbols sent after the first lock that were due by the given cycle.
    // A lane that never locked counts what was sent after its lock timeout.
    function int sent_after_lock(int cycle);
      int count;
      count = 0;
      if (first_symbol < 0 || latency < 0) begin
        if (first_enable < 0) return 0;
        foreach (gen.tx[j])
          if (gen.tx[j].last_word >= first_enable + lock_timeout && gen.tx[j].last_word <= cycle - 20) count++;
        return count;
      end
      for (int j = first_symbol; j < gen.tx.size(); j++)
        if (j < next_symbol || window_high(j) <= cycle) count++;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Deskew model
  // ==========================================================================
  // Cycle model of the lane buffers and group release. Each step takes the
  // symbols written in one cycle; released symbols leave one step after
  // they were written at the earliest. Within a step the order is:
  // membership, release, write, alignment. A symbol that arrives in the
  // step of its group's restart, or of its own lane's, is dropped. A write
  // into a full buffer restarts the group, and every symbol of the group in
  // that step is dropped.
  class sdt_deskew_model;
    localparam int LANES  = 16;
    localparam int GROUPS = 4;
    localparam int DEPTH  = 16;

    bit [1:0]     group      [LANES];
    bit           grouped    [LANES];
    bit [7:0]     marker     [GROUPS];
    bit           marker_k   [GROUPS];
    bit           aligned    [GROUPS];
    bit           flushed    [GROUPS];
    bit           has_marker [LANES];
    bit           member     [LANES];
    lane_symbol_t buffer     [LANES][$];
    bit           restart    [GROUPS];
    bit           regrouped  [LANES];

    function void write_lane_group(int lane, bit [31:0] value);
      if (grouped[lane]) restart[group[lane]] = 1'b1;
      group[lane]     = value[1:0];
      grouped[lane]   = value[4];
      regrouped[lane] = 1'b1;
      if (grouped[lane]) restart[group[lane]] = 1'b1;
    endfunction

    function void write_group_ctrl(int g, bit [31:0] value);
      marker[g]   = value[7:0];
      marker_k[g] = value[8];
      restart[g]  = 1'b1;
    endfunction

    function void clear_flushed(bit [3:0] mask);
      for (int g = 0; g < GROUPS; g++) if (mask[g]) flushed[g] = 1'b0;
    endfunction

    function bit [31:0] group_status();
      bit [31:0] value;
      value = '0;
      for (int g = 0; g < GROUPS; g++) begin
        value[g]     = aligned[g];
        value[8 + g] = flushed[g];
      end
      return value;
    endfunction

    function int depth(int lane);
      return buffer[lane].size();
    endfunction

    function void realign(int g);
      aligned[g] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (grouped[l] && group[l] == g) begin
          buffer[l].delete();
          has_marker[l] = 1'b0;
        end
      end
    endfunction

    function void step(lane_symbol_t in [LANES], output lane_symbol_t out [LANES], input longint now);
      bit now_member;
      bit ready;
      bit any;
      bit dropped [LANES];
      bit overflow [GROUPS];

      foreach (out[l]) out[l] = '{valid: 0, data: 0, k: 0, cerr: 0, derr: 0, lock: 0, hits: 0, arrival: 0};

      // Membership
      for (int l = 0; l < LANES; l++) begin
        now_member = grouped[l] && in[l].lock;
        if (now_member != member[l]) begin
          restart[group[l]] = 1'b1;
          if (!now_member) buffer[l].delete();
        end
        member[l] = now_member;
        if (!in[l].lock && !grouped[l]) buffer[l].delete();
      end
      for (int l = 0; l < LANES; l++) begin
        dropped[l] = regrouped[l] || (grouped[l] && restart[group[l]]);
        if (regrouped[l]) buffer[l].delete();
        regrouped[l] = 1'b0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (restart[g]) realign(g);
        restart[g] = 1'b0;
      end

      // Release
      for (int l = 0; l < LANES; l++) begin
        if (!grouped[l] && buffer[l].size() != 0) out[l] = buffer[l].pop_front();
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (!aligned[g]) continue;
        ready = 1'b1;
        any   = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (member[l] && group[l] == g) begin
            any = 1'b1;
            if (buffer[l].size() == 0) ready = 1'b0;
          end
        end
        if (ready && any)
          for (int l = 0; l < LANES; l++)
            if (member[l] && group[l] == g) out[l] = buffer[l].pop_front();
      end

      // Write
      foreach (overflow[g]) overflow[g] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (in[l].valid && in[l].lock && !dropped[l] && grouped[l] && buffer[l].size() >= DEPTH)
          overflow[group[l]] = 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (!overflow[g]) continue;
        flushed[g] = 1'b1;
        realign(g);
      end
      for (int l = 0; l < LANES; l++) begin
        if (!in[l].valid || !in[l].lock || dropped[l]) continue;
        if (!grouped[l]) begin
          buffer[l].push_back(in[l]);
          buffer[l][$].arrival = now;
          continue;
        end
        if (overflow[group[l]]) continue;
        if (!has_marker[l]) begin
          if (in[l].data != marker[group[l]] || in[l].k != marker_k[group[l]]) continue;
          has_marker[l] = 1'b1;
        end
        buffer[l].push_back(in[l]);
        buffer[l][$].arrival = now;
      end

      // Alignment
      for (int g = 0; g < GROUPS; g++) begin
        if (aligned[g]) continue;
        ready = 1'b1;
        any   = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (member[l] && group[l] == g) begin
            any = 1'b1;
            if (!has_marker[l]) ready = 1'b0;
          end
        end
        aligned[g] = ready && any;
      end
    endfunction
  endclass

  // ==========================================================================
  // Event log model
  // ==========================================================================
  class sdt_event_log_model;
    bit [63:0] entry [256];
    bit [7:0]  write_pointer;
    bit        wrapped;
    bit [31:0] trigger_count;

    function void log(longint unsigned time_now, bit [15:0] lanes);
      entry[write_pointer] = {lanes, time_now[47:32], time_now[31:0]};
      write_pointer++;
      if (write_pointer == 0) wrapped = 1'b1;
      trigger_count++;
    endfunction

    function void clear();
      write_pointer = 0;
      wrapped       = 1'b0;
      trigger_count = 0;
    endfunction

    // Byte offset within the event log window
    function bit [31:0] read(int offset);
      int index;
      index = (offset >> 3) & 8'hFF;
      return (offset & 4) ? entry[index][63:32] : entry[index][31:0];
    endfunction

    function bit [31:0] status();
      return {23'd0, wrapped, write_pointer};
    endfunction
  endclass

  // ==========================================================================
  // Sequence engine model
  // ==========================================================================
  // One step is one evaluation cycle over the symbols released in it.
  class sdt_sequencer_model;
    localparam int STAGES  = 8;
    localparam int HOLDOFF = 32;

    int        n_terms;
    bit [95:0] hit_mask   [STAGES];
    bit [31:0] error_mask [STAGES];
    bit [15:0] count      [STAGES];
    bit [23:0] timeout    [STAGES];
    bit        mode_all   [STAGES];
    bit [2:0]  last_stage;
    bit        rearm;
    bit        freeze_on_trigger;

    bit        armed;
    int        holdoff;
    bit        rest;
    int        stage;
    int        occurrences;
    int        cycles_in_stage;
    bit        hist_freeze;
    bit [47:0] trigger_time;

    sdt_event_log_model log;

    function new(int n_terms);
      this.n_terms = n_terms;
      this.log     = new();
    endfunction

    function void write_seq_cfg(bit [31:0] value);
      last_stage        = value[2:0];
      rearm             = value[4];
      freeze_on_trigger = value[5];
    endfunction

    // Register offset within the stage area (0x0100 to 0x01FF)
    function void write_stage(int offset, bit [31:0] value);
      int s;
      s = (offset >> 5) & 7;
      case (offset & 5'h1C)
        5'h00: hit_mask[s][31:0]  = value;
        5'h04: hit_mask[s][63:32] = value;
        5'h08: hit_mask[s][95:64] = value;
        5'h0C: error_mask[s]      = value;
        5'h10: count[s]           = value[15:0];
        5'h14: timeout[s]         = value[23:0];
        5'h18: mode_all[s]        = value[0];
        default: ;
      endcase
    endfunction

    function void arm();
      if (armed) return;
      armed           = 1'b1;
      holdoff         = HOLDOFF;
      rest            = 1'b0;
      stage           = 0;
      occurrences     = 0;
      cycles_in_stage = 0;
      hist_freeze     = 1'b0;
    endfunction

    function void disarm();
      armed   = 1'b0;
      holdoff = 0;
      stage   = 0;
    endfunction

    function void hist_release();
      hist_freeze = 1'b0;
    endfunction

    function bit [31:0] status();
      return {22'd0, log.wrapped, hist_freeze, 1'b0, 3'(stage), 2'd0, holdoff > 0, armed};
    endfunction

    function bit condition(int s, bit [95:0] hits, bit [31:0] errors);
      bit [95:0] selected;
      bit [95:0] width_mask;
      width_mask = '0;
      for (int h = 0; h < 16 * n_terms && h < 96; h++) width_mask[h] = 1'b1;
      selected = hit_mask[s] & width_mask;
      if ((errors & error_mask[s]) != 0) return 1'b1;
      if (mode_all[s]) return (selected != 0) && ((hits & selected) == selected);
      return (hits & selected) != 0;
    endfunction

    function bit [15:0] hit_lanes(bit [95:0] hits);
      bit [15:0] lanes;
      lanes = '0;
      for (int l = 0; l < 16; l++)
        for (int t = 0; t < n_terms; t++)
          if (hits[l*n_terms+t] && hit_mask[last_stage][l*n_terms+t]) lanes[l] = 1'b1;
      return lanes;
    endfunction

    // hits: released term hits by index L x N_TERMS + t; errors: {derr, cerr}
    function void step(bit [95:0] hits, bit [31:0] errors, longint unsigned time_now,
                       output bit evt_valid, output bit [2:0] evt_stage, output bit trig);
      int needed;

      evt_valid = 1'b0;
      evt_stage = 3'd0;
      trig      = 1'b0;
      if (!armed) return;
      if (holdoff > 0) begin
        holdoff--;
        return;
      end
      if (rest) begin
        rest = 1'b0;
        return;
      end

      cycles_in_stage++;
      if (condition(stage, hits, errors)) occurrences++;
      needed = (count[stage] == 0) ? 1 : count[stage];

      if (occurrences >= needed) begin
        evt_valid = 1'b1;
        evt_stage = 3'(stage);
        if (stage == last_stage) begin
          trig         = 1'b1;
          trigger_time = time_now[47:0];
          log.log(time_now, hit_lanes(hits));
          if (freeze_on_trigger) hist_freeze = 1'b1;
          stage = 0;
          if (rearm) rest = 1'b1;
          else armed = 1'b0;
        end else begin
          stage++;
        end
        occurrences     = 0;
        cycles_in_stage = 0;
      end else if (stage != 0 && timeout[stage] != 0 && cycles_in_stage >= timeout[stage]) begin
        stage           = 0;
        occurrences     = 0;
        cycles_in_stage = 0;
      end
    endfunction
  endclass

endpackage
