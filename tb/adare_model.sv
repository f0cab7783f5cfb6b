package adare_model;

  import adare_pkg::*;

  localparam int RELEASE_HYPOTHESES = 8;
  localparam int WRITE_LATENCY = 3;

  // identity and interrupts of release 1.3
  localparam logic [31:0] ID_EXPECTED = 32'hADA3_0002;
  localparam int IRQ_EVENTS = 8;
  localparam logic [31:0] IRQ_MASK = 32'hFF;
  localparam int IRQ_ENG_SWITCHED = 7;

  function automatic bit pattern_bit(int position);
    int index;
    index = position % PATTERN_LENGTH;
    if (index < 0) begin
      index += PATTERN_LENGTH;
    end
    return PATTERN[index];
  endfunction

  function automatic logic [3:0] pattern_class(int position, int lag);
    logic [3:0] class_index;
    for (int i = 0; i < 4; i++) begin
      class_index[3 - i] = pattern_bit(position - lag - i);
    end
    return class_index;
  endfunction

  typedef struct {
    bit gate;
    bit [3:0] trans;
    bit [23:0] code;
    bit [15:0] index;
    bit source;
    bit checkable;
  } write_symbol_t;

  // sticky interrupt bits and the masked line
  class interrupt_model;
    bit [IRQ_EVENTS-1:0] status;
    bit [IRQ_EVENTS-1:0] enable;

    function new();
      reset();
    endfunction

    function void reset();
      status = '0;
      enable = '0;
    endfunction

    function void raise(int event_bit);
      status[event_bit] = 1;
    endfunction

    function void clear(bit [31:0] data);
      status &= ~data[IRQ_EVENTS-1:0];
    endfunction

    function void write_enable(bit [31:0] data);
      enable = data[IRQ_EVENTS-1:0];
    endfunction

    // STATUS.ENG_ON_CH seen before and after a step
    function void engine_source(bit on_ch_before, bit on_ch_after);
      if (on_ch_before != on_ch_after) begin
        raise(IRQ_ENG_SWITCHED);
      end
    endfunction

    function bit line();
      return |(status & enable);
    endfunction

    function bit [31:0] status_word();
      return 32'(status);
    endfunction
  endclass

  // write path, one copy of the state for each possible release edge of the channel reset
  class write_path_model;
    bit source;
    bit enable;
    bit [5:0] precomp[16];

    int q[RELEASE_HYPOTHESES];
    bit [3:0] history[RELEASE_HYPOTHESES];
    bit gate_previous[RELEASE_HYPOTHESES];
    write_symbol_t pipe[RELEASE_HYPOTHESES][WRITE_LATENCY];
    bit alive[RELEASE_HYPOTHESES];
    write_symbol_t expected[RELEASE_HYPOTHESES];
    int edges_after_release;
    bit in_reset;

    function new();
      reset_config();
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        clear_state(h);
        alive[h] = 1;
      end
      edges_after_release = 0;
      in_reset = 1;
    endfunction

    function void reset_config();
      source = 0;
      enable = 0;
      for (int j = 0; j < 16; j++) begin
        precomp[j] = 0;
      end
    endfunction

    function void clear_state(int h);
      q[h] = 0;
      history[h] = 0;
      gate_previous[h] = 0;
      for (int s = 0; s < WRITE_LATENCY; s++) begin
        pipe[h][s] = '{default: 0};
      end
    endfunction

    function void reset_asserted();
      in_reset = 1;
      edges_after_release = 0;
      reset_config();
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        alive[h] = 1;
      end
    endfunction

    function int alive_count();
      int count = 0;
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        count += alive[h];
      end
      return count;
    endfunction

    function write_symbol_t symbol(int h, bit [3:0] nrz_data, bit nrz_gate, bit checkable);
      write_symbol_t result;
      bit [3:0] bits;
      int position;
      position = (nrz_gate && !gate_previous[h]) ? 0 : q[h];
      for (int i = 0; i < 4; i++) begin
        bits[i] = source ? nrz_data[i] : pattern_bit(position + i);
      end
      result = '{default: 0};
      result.gate = nrz_gate && enable;
      result.source = source;
      result.checkable = checkable;
      for (int i = 0; i < 4; i++) begin
        bit flag;
        flag = bits[i] ^ history[h][3];
        result.index[4 * i +: 4] = history[h];
        if (result.gate && flag) begin
          result.trans[i] = 1;
          result.code[6 * i +: 6] = precomp[history[h]];
        end
        history[h] = {bits[i], history[h][3:1]};
      end
      q[h] = (position + 4) % PATTERN_LENGTH;
      gate_previous[h] = nrz_gate;
      return result;
    endfunction

    // one ch_clk rising edge: leaves in expected the symbol each hypothesis predicts on the outputs after it
    function void edge_step(bit reset_low, bit [3:0] nrz_data, bit nrz_gate, bit checkable);
      if (reset_low) begin
        in_reset = 1;
        edges_after_release = 0;
      end else begin
        edges_after_release++;
        in_reset = 0;
      end
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        if (reset_low || edges_after_release <= h) begin
          clear_state(h);
          expected[h] = '{default: 0};
          expected[h].checkable = checkable;
        end else begin
          expected[h] = pipe[h][WRITE_LATENCY - 1];
          for (int s = WRITE_LATENCY - 1; s > 0; s--) begin
            pipe[h][s] = pipe[h][s - 1];
          end
          pipe[h][0] = symbol(h, nrz_data, nrz_gate, checkable);
        end
      end
    endfunction
  endclass

  // capture accumulation into the 16 x 256 fields
  class capture_model;
    shortint acc[PHASES][256];
    bit known;
    bit armed;
    int start;
    int periods;
    int windows;
    int windows_done;
    bit valid_previous;
    bit in_window;
    int position;
    int taken;
    int done_events;
    int short_events;
    int overflow_events;

    function new();
      known = 0;
      armed = 0;
      start = 0;
      periods = 1;
      windows = 1;
      windows_done = 0;
      valid_previous = 0;
      in_window = 0;
      position = 0;
      taken = 0;
      done_events = 0;
      short_events = 0;
      overflow_events = 0;
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < 256; k++) begin
          acc[p][k] = 0;
        end
      end
    endfunction

    function void clear();
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < 256; k++) begin
          acc[p][k] = 0;
        end
      end
      known = 1;
    endfunction

    function void arm();
      armed = 1;
      windows_done = 0;
      in_window = 0;
    endfunction

    function void add(int phase, int pos, int sample);
      int sum;
      sum = int'(acc[phase][pos]) + sample;
      if (sum > 32767 || sum < -32768) begin
        overflow_events++;
      end
      acc[phase][pos] = shortint'(sum);
    endfunction

    // one ch_clk rising edge with the channel out of reset
    function void cycle(bit valid, int phase, bit [23:0] samples);
      if (valid && !valid_previous) begin
        in_window = armed;
        position = start;
        taken = 0;
      end
      if (valid && in_window) begin
        for (int s = 0; s < 4; s++) begin
          if (taken < periods * PATTERN_LENGTH) begin
            add(phase, position, int'($signed(samples[6 * s +: 6])));
            position = (position + 1) % PATTERN_LENGTH;
            taken++;
          end
        end
      end
      if (!valid && valid_previous && in_window) begin
        in_window = 0;
        if (taken < periods * PATTERN_LENGTH) begin
          armed = 0;
          short_events++;
        end else begin
          windows_done++;
          if (windows_done == windows) begin
            armed = 0;
            done_events++;
          end
        end
      end
      valid_previous = valid;
    endfunction

    // capture ended by a reset or a forced switch: a window in progress leaves the fields unknown
    function void lose();
      if (armed && in_window) begin
        known = 0;
      end
      armed = 0;
      in_window = 0;
    endfunction

    function void channel_reset();
      lose();
      valid_previous = 0;
    endfunction

    function bit [31:0] word(int phase, int w, int half);
      int pos;
      pos = 4 * w + 2 * half;
      return {acc[phase][pos + 1], acc[phase][pos]};
    endfunction
  endclass

  // regressor configuration and the sums of a pass
  class compute_model;
    bit mode[PASS_REGRESSORS];
    int lag[PASS_REGRESSORS];
    byte weight[PASS_REGRESSORS][CLASSES];

    function new();
      for (int r = 0; r < PASS_REGRESSORS; r++) begin
        mode[r] = 0;
        lag[r] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          weight[r][c] = 0;
        end
      end
    endfunction

    function bit [31:0] weight_word(int r, int k);
      bit [31:0] value;
      for (int i = 0; i < 4; i++) begin
        value[8 * i +: 8] = weight[r][4 * (k - 4) + i];
      end
      return value;
    endfunction

    function longint pass_sum(capture_model capture, int phase, int r);
      longint sum;
      int effective_lag;
      sum = 0;
      effective_lag = lag[r] % PATTERN_LENGTH;
      for (int k = 0; k < PATTERN_LENGTH; k++) begin
        logic [3:0] class_index;
        int factor;
        class_index = pattern_class(k, effective_lag);
        if (mode[r]) begin
          factor = int'(weight[r][class_index]);
        end else begin
          factor = class_index[3] ? 1 : -1;
        end
        sum += longint'(factor) * longint'(capture.acc[phase][k]);
      end
      sum = sum & 64'hFF_FFFF_FFFF;
      if (sum[39]) begin
        sum = sum | 64'hFFFF_FF00_0000_0000;
      end
      return sum;
    endfunction
  endclass

  // results memory, keeping the value before the last run for reads that may land before its write
  class results_model;
    longint value[512];
    longint previous[512];
    bit known[512];
    bit previous_known[512];
    bit pending[512];

    function new();
      for (int i = 0; i < 512; i++) begin
        value[i] = 0;
        previous[i] = 0;
        known[i] = 0;
        previous_known[i] = 0;
        pending[i] = 0;
      end
    endfunction

    function void start(int i, longint sum);
      previous[i] = value[i];
      previous_known[i] = known[i] && !pending[i];
      value[i] = sum;
      known[i] = 1;
      pending[i] = 1;
    endfunction

    function void finish(int i);
      pending[i] = 0;
    endfunction

    function void forget(int i);
      known[i] = 0;
      pending[i] = 0;
    endfunction

    function bit accepts(int i, longint seen);
      if (!known[i]) begin
        return 1;
      end
      if (seen == value[i]) begin
        return 1;
      end
      return pending[i] && (!previous_known[i] || seen == previous[i]);
    endfunction
  endclass

endpackage
