// ==========================================================================
// rtr_readback_pkg.sv : synthetic two-reader readback for the testbench
// ==========================================================================

package rtr_readback_pkg;

  // --------------------------------------------------------------------------
  // Pulse table and symbol ring
  // --------------------------------------------------------------------------

  localparam int  TABLE_STEPS  = 64;
  localparam int  PULSE_SPAN   = 10;
  localparam int  PULSE_FIRST  = -PULSE_SPAN;
  localparam int  PULSE_LAST   = PULSE_SPAN + 3;
  localparam int  TABLE_SIZE   = (PULSE_LAST - PULSE_FIRST) * TABLE_STEPS + 2;
  localparam int  SYMBOL_LIMIT = 1 << 18;
  localparam int  SYMBOL_BASE  = 64;
  localparam real PI           = 3.14159265358979;

  // --------------------------------------------------------------------------
  // Generator for symbols and noise
  // --------------------------------------------------------------------------

  // A local xorshift keeps the stimulus the same in every simulator, where
  // $urandom sequences differ.
  class xorshift;
    bit [31:0] state;

    function new(input int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function real uniform();
      return (real'(next() >> 8) + 0.5) / 16777216.0;
    endfunction

    function real gaussian();
      real radius;
      radius = $sqrt(-2.0 * $ln(uniform()));
      return radius * $cos(2.0 * PI * uniform());
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Continuous-time pulse of one reader
  // --------------------------------------------------------------------------

  function automatic real raised_cosine(input real t, input real rolloff);
    real sinc;
    real shape;
    real scaled;
    if (t == 0.0) begin
      return 1.0;
    end
    sinc = $sin(PI * t) / (PI * t);
    scaled = 2.0 * rolloff * t;
    if (scaled * scaled > 0.999999 && scaled * scaled < 1.000001) begin
      shape = PI / 4.0;
    end else begin
      shape = $cos(PI * rolloff * t) / (1.0 - scaled * scaled);
    end
    return sinc * shape;
  endfunction

  // --------------------------------------------------------------------------
  // Readback of both readers
  // --------------------------------------------------------------------------

  class readback;
    real    amplitude;
    real    noise_sigma;
    real    rolloff;
    real    frequency_ppm;
    real    arrival[2];
    real    post_cursor[2];
    bit     noise_only[2];
    real    pulse[2][TABLE_SIZE];
    real    position;
    byte    symbols[SYMBOL_LIMIT];
    int     generated;
    xorshift symbol_source;
    xorshift noise_source;

    function new(input int unsigned seed);
      amplitude      = 4.0;
      noise_sigma    = 0.25;
      rolloff        = 0.5;
      frequency_ppm  = 0.0;
      arrival        = '{0.0, 0.0};
      post_cursor    = '{0.25, 0.125};
      noise_only     = '{1'b0, 1'b0};
      position       = 0.0;
      generated      = 0;
      symbol_source  = new(seed);
      noise_source   = new(seed ^ 32'h9e37_79b9);
      build_pulses();
    endfunction

    // The channel of reader r is the target 1+2D+D^2 with one extra
    // post-cursor term, shaped by a raised-cosine pulse.
    function void build_pulses();
      real taps[4];
      real t;
      real sum;
      for (int r = 0; r < 2; r++) begin
        taps = '{1.0, 2.0 + post_cursor[r], 1.0 + 2.0 * post_cursor[r], post_cursor[r]};
        for (int k = 0; k < TABLE_SIZE; k++) begin
          t   = real'(PULSE_FIRST) + real'(k) / TABLE_STEPS;
          sum = 0.0;
          for (int j = 0; j < 4; j++) begin
            sum += taps[j] * raised_cosine(t - j, rolloff);
          end
          pulse[r][k] = sum;
        end
      end
    endfunction

    // Symbols are drawn in index order and kept in a ring, which holds far
    // more than the bench ever looks back.
    function int symbol(input int index);
      while (generated <= index + SYMBOL_BASE) begin
        symbols[generated % SYMBOL_LIMIT] = (symbol_source.next() & 32'h100) != 0 ? 8'sd1 : -8'sd1;
        generated++;
      end
      return symbols[(index + SYMBOL_BASE) % SYMBOL_LIMIT];
    endfunction

    // target level of symbol index m, in decisions -2..2
    function int decision(input int index);
      return (symbol(index) + 2 * symbol(index - 1) + symbol(index - 2)) / 2;
    endfunction

    function real response(input int reader, input real t);
      real place;
      int  index;
      real fraction;
      place = (t - PULSE_FIRST) * TABLE_STEPS;
      if (place < 0.0 || place >= TABLE_SIZE - 1) begin
        return 0.0;
      end
      index    = $rtoi(place);
      fraction = place - index;
      return pulse[reader][index] * (1.0 - fraction) + pulse[reader][index + 1] * fraction;
    endfunction

    function real waveform(input int reader, input real t);
      int  first;
      int  last;
      real sum;
      first = $rtoi($floor(t)) - PULSE_LAST;
      last  = $rtoi($floor(t)) - PULSE_FIRST;
      if (first < -SYMBOL_BASE + 2) begin
        first = -SYMBOL_BASE + 2;
      end
      sum = 0.0;
      for (int n = first; n <= last; n++) begin
        sum += symbol(n) * response(reader, t - n);
      end
      return sum;
    endfunction

    function logic [5:0] quantize(input real value);
      int code;
      code = $rtoi($floor(value + 0.5));
      if (code > 31) begin
        code = 31;
      end
      if (code < -32) begin
        code = -32;
      end
      return code[5:0];
    endfunction

    function logic [5:0] sample(input int reader, input real t);
      real value;
      if (noise_only[reader]) begin
        value = 8.0 * noise_source.gaussian();
      end else begin
        value = amplitude * waveform(reader, t - arrival[reader]) + noise_sigma * noise_source.gaussian();
      end
      return quantize(value);
    endfunction

    // one clk_core cycle: two samples a reader, earlier sample in bits 5:0
    function void next_pair(output logic [11:0] reader_a, output logic [11:0] reader_b);
      real step;
      real later;
      step  = 1.0 / (1.0 + frequency_ppm * 1.0e-6);
      later = position + step;
      reader_a = {sample(0, later), sample(0, position)};
      reader_b = {sample(1, later), sample(1, position)};
      position = later + step;
    endfunction

    function int newest_symbol();
      return $rtoi($floor(position));
    endfunction

    // Equalizer taps that undo the post-cursor term of reader r with the
    // given gain, truncated to four taps.
    function void equalizer(input int reader, input real gain, output logic [7:0] taps[12]);
      real value;
      int  code;
      for (int i = 0; i < 12; i++) begin
        code = 0;
        if (i < 4 && gain != 0.0) begin
          value = gain;
          for (int k = 0; k < i; k++) begin
            value = -value * post_cursor[reader];
          end
          code = $rtoi($floor(value + 0.5));
        end
        taps[i] = code[7:0];
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register port steps
  // --------------------------------------------------------------------------

  localparam logic [11:0] STAGE_ADDRESS = 12'h808;

  typedef struct {
    bit          write;
    bit          low_from_read;
    logic [11:0] address;
    logic [31:0] data;
  } port_step;

  function automatic logic [11:0] store_address(input int sram, input int word);
    return {1'b0, 3'(sram), 8'(word)};
  endfunction

  function automatic logic [31:0] prior(input int gain, input int offset, input int skew, input int frequency);
    return {12'(frequency), 8'(skew), 6'(offset), 6'(gain)};
  endfunction

  // A list of accesses that the bench runs in order. A step marked
  // low_from_read writes the low half returned by the last store read.
  class port_program;
    port_step steps[$];

    function void add(input bit write, input bit low_from_read, input logic [11:0] address,
                      input logic [31:0] data);
      port_step step;
      step.write         = write;
      step.low_from_read = low_from_read;
      step.address       = address;
      step.data          = data;
      steps.push_back(step);
    endfunction

    function void store_write(input int sram, input int word, input logic [63:0] value);
      add(1'b1, 1'b0, STAGE_ADDRESS, value[63:32]);
      add(1'b1, 1'b0, store_address(sram, word), value[31:0]);
    endfunction

    // Two sets share a word: read it first so that the other half survives.
    function void half_write(input int sram, input int word, input bit half, input logic [31:0] value);
      add(1'b0, 1'b0, store_address(sram, word), 32'h0);
      if (half) begin
        add(1'b1, 1'b0, STAGE_ADDRESS, value);
        add(1'b1, 1'b1, store_address(sram, word), 32'h0);
      end else begin
        add(1'b1, 1'b0, store_address(sram, word), value);
      end
    endfunction

    function void taps(input int set, input int first_sram, input logic [7:0] values[12]);
      logic [63:0] low_taps;
      logic [31:0] high_taps;
      for (int i = 0; i < 8; i++) begin
        low_taps[8*i +: 8] = values[i];
      end
      for (int i = 0; i < 4; i++) begin
        high_taps[8*i +: 8] = values[8 + i];
      end
      store_write(first_sram + set[8], set[7:0], low_taps);
      half_write(first_sram + 2, set[8:1], set[0], high_taps);
    endfunction

    // SRAM map: T0/T1 and T2 for reader A, T3/T4 and T5 for reader B, P0 and P1
    function void set_data(input int set, input logic [7:0] taps_a[12], input logic [7:0] taps_b[12],
                           input logic [31:0] prior_a, input logic [31:0] prior_b);
      taps(set, 0, taps_a);
      taps(set, 3, taps_b);
      half_write(6, set[8:1], set[0], prior_a);
      half_write(7, set[8:1], set[0], prior_b);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Decisions against the transmitted symbols
  // --------------------------------------------------------------------------

  localparam int ALIGN_LENGTH  = 48;
  localparam int RESYNC_LENGTH = 24;
  localparam int SEARCH_SPAN   = 160;

  class decision_checker;
    readback source;
    int      decisions[$];
    int      newest;
    int      inserted;
    int      deleted;
    int      errors;
    bit      aligned;

    function new(input readback channel);
      source = channel;
    endfunction

    function void start();
      decisions.delete();
      newest = source.newest_symbol();
    endfunction

    function bit agrees(input int from, input int symbol, input int length);
      for (int i = 0; i < length; i++) begin
        if (from + i >= decisions.size()) begin
          return 1'b1;
        end
        if (decisions[from + i] != source.decision(symbol + i)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // The first decisions are aligned to the symbol stream by search. After
    // that, a mismatch that a shift of one or two symbols explains counts as
    // an insertion or deletion, and any other as a decision error.
    function void check();
      int symbol;
      int index;
      inserted = 0;
      deleted  = 0;
      errors   = 0;
      aligned  = 1'b0;
      if (decisions.size() < ALIGN_LENGTH + 16) begin
        return;
      end
      for (int start = newest - SEARCH_SPAN; start <= newest + 16 && !aligned; start++) begin
        if (agrees(0, start, ALIGN_LENGTH)) begin
          symbol  = start;
          aligned = 1'b1;
        end
      end
      if (!aligned) begin
        return;
      end
      index = 0;
      while (index < decisions.size()) begin
        if (decisions[index] == source.decision(symbol)) begin
          index++;
          symbol++;
        end else if (agrees(index, symbol + 1, RESYNC_LENGTH)) begin
          deleted++;
          symbol++;
        end else if (agrees(index, symbol + 2, RESYNC_LENGTH)) begin
          deleted += 2;
          symbol  += 2;
        end else if (agrees(index, symbol - 1, RESYNC_LENGTH)) begin
          inserted++;
          symbol--;
        end else if (agrees(index, symbol - 2, RESYNC_LENGTH)) begin
          inserted += 2;
          symbol   -= 2;
        end else begin
          errors++;
          index++;
          symbol++;
        end
      end
    endfunction
  endclass

endpackage
