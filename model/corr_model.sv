package corr_model_pkg;

  localparam int LAGS = corr_pkg::LAGS;
  localparam int LAG_HALF = (LAGS - 1) / 2;
  localparam int WORDS = 30 * LAGS;
  localparam int ROW_WORDS = 2 * LAGS;
  localparam int BANKS = 8;
  localparam int RECEIVERS = 16;
  localparam int ENGINES = 4;
  localparam int PORTS = corr_map_pkg::PORTS;
  localparam int BASELINES = corr_map_pkg::BASELINES;
  localparam int ROWS = corr_map_pkg::ROWS;
  localparam int BANK_SLOTS = 8 * LAGS;
  localparam int PERIOD = 256;
  localparam int FIFO_WORDS = 64;
  localparam int DEFAULT_LENGTH = 8;
  localparam int MIN_LENGTH = 8;
  localparam int MAX_LENGTH = 4096;

  // edges from the start of an integration to the first decision of its frame
  localparam int FRAME_LEAD = 8 + WORDS - PERIOD;

  typedef enum int {WORD_HEADER, WORD_BANK, WORD_IXQ, WORD_TRAILER} word_kind_t;

  typedef struct {
    logic [31:0] data;
    bit last;
    word_kind_t kind;
    int frame;
    int slot;
    int bank;
    int index;
    bit zero;
    longint decided;
    int first_sample;
    int last_sample;
  } readout_word_t;

  typedef struct {
    bit known;
    bit valid;
    bit flag;
    logic [63:0] data;
  } forward_word_t;

  typedef struct {
    int number;
    int length;
    bit reject;
    int header_drops;
    int waits;
    int zero_slots;
    bit ixq_zero;
    bit bist_zero;
    bit overrun;
    // zero-filled slots, the last slot included
    int zero_count;
    bit completed;
    bit cancelled;
    int closed;
  } frame_record_t;

  typedef int ixq_set_t [RECEIVERS];

  function automatic int positive_mod(input int value, input int modulus);
    int result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic int component(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // receiver map check, on any copy of the tables
  function automatic int map_faults(input int port_receiver [ENGINES][PORTS],
                                    input int pair_first [BASELINES],
                                    input int pair_second [BASELINES],
                                    input bit verbose);
    int faults;
    int pair_count [RECEIVERS][RECEIVERS];
    int receiver_seen [RECEIVERS];
    faults = 0;
    foreach (pair_count[a, b]) pair_count[a][b] = 0;

    for (int engine = 0; engine < ENGINES; engine++) begin
      foreach (receiver_seen[r]) receiver_seen[r] = 0;
      for (int port = 0; port < PORTS; port++) begin
        int receiver;
        receiver = port_receiver[engine][port];
        if (receiver < 0 || receiver >= RECEIVERS) begin
          if (verbose) $display("map: engine %0d port %0d carries no receiver (%0d)", engine, port, receiver);
          faults++;
        end else begin
          receiver_seen[receiver]++;
          if (receiver / 4 == engine) begin
            if (verbose) $display("map: engine %0d port %0d carries receiver %0d of its own group", engine, port, receiver);
            faults++;
          end
          if (port_receiver[engine][4 * (port / 4)] / 4 != receiver / 4) begin
            if (verbose) $display("map: engine %0d ports %0d to %0d mix groups", engine, 4 * (port / 4), 4 * (port / 4) + 3);
            faults++;
          end
        end
      end
      foreach (receiver_seen[r]) begin
        if (receiver_seen[r] > 1) begin
          if (verbose) $display("map: engine %0d carries receiver %0d on %0d ports", engine, r, receiver_seen[r]);
          faults++;
        end
      end
    end

    for (int baseline = 0; baseline < BASELINES; baseline++) begin
      int first;
      int second;
      first = pair_first[baseline];
      second = pair_second[baseline];
      if (first < 0 || first >= PORTS || second < 0 || second >= PORTS || first == second) begin
        if (verbose) $display("map: baseline %0d has ports %0d and %0d", baseline, first, second);
        faults++;
      end else begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          int a;
          int b;
          a = port_receiver[engine][first];
          b = port_receiver[engine][second];
          if (a >= 0 && a < RECEIVERS && b >= 0 && b < RECEIVERS) begin
            if (a > b) begin
              int swap;
              swap = a;
              a = b;
              b = swap;
            end
            pair_count[a][b]++;
          end
        end
      end
    end

    for (int a = 0; a < RECEIVERS; a++) begin
      for (int b = a; b < RECEIVERS; b++) begin
        int expected;
        expected = (a == b) ? 0 : 1;
        if (pair_count[a][b] != expected) begin
          if (verbose) $display("map: receivers %0d and %0d are correlated %0d times", a, b, pair_count[a][b]);
          faults++;
        end
      end
    end
    return faults;
  endfunction

  class corr_model;

    // progress
    longint edge_count;
    bit known;
    bit time_known;
    int T;
    bit last_rst_n;
    int model_faults;
    string last_fault;

    // reset pipeline: west register, then the region registers
    bit west_known;
    bit west_rst_n;
    bit region_known;
    bit region_rst_n;
    bit cleared;

    // forward path and decoder pipeline
    forward_word_t forward_stage [3];
    forward_word_t forward_expect;
    bit packet_valid [2];
    logic [13:0] packet_field [2];

    // receiver wiring per bank word
    int word_first [BANKS][WORDS];
    int word_second [BANKS][WORDS];
    int word_lag [BANKS][WORDS];
    int word_part [BANKS][WORDS];

    // samples and sums
    logic [3:0] history [RECEIVERS][LAGS];
    int period_sum [BANKS][WORDS];
    int bank_value [2][BANKS][WORDS];
    int half_owner [2][BANKS];
    int ixq_sum [RECEIVERS];
    ixq_set_t ixq_final [int];

    // configuration and integrations
    int config_length;
    bit config_enable;
    bit config_reject;
    int integration_start [int];
    int integration_length [int];
    bit integration_enable [int];
    bit integration_reject [int];
    int integration_cancel [int];
    int current;
    bit integration_active;
    bit starts_blocked;
    int next_boundary;

    // readout
    int credits;
    int drops;
    bit start_pending;
    int start_number;
    int start_edge;
    bit frame_active;
    int frame_number;
    int frame_slot;
    int frame_decide;
    int frame_waits;
    int frame_zero_slots;
    bit frame_ixq_zero;
    bit frame_overrun;
    bit frame_bist_zero;
    int frame_header_drops;
    int frame_zero_count;
    readout_word_t expected [$];
    frame_record_t records [$];
    int dropped_frames [$];
    bit counted [int];

    // memory test
    bit in_bist;
    bit bist_leaving;
    int leave_edge;
    bit stop_pending;
    int stop_edge;
    bit cancel_pending;
    int cancel_edge;
    int cancel_number;
    longint bist_entry_edge;
    int bist_entry_T;
    int bist_exit_T;
    int bist_entries;
    int bist_exits;
    int exact_decisions;

    function new();
      frame_active = 0;
      edge_count = 0;
      known = 0;
      time_known = 0;
      T = 0;
      last_rst_n = 1;
      model_faults = 0;
      last_fault = "";
      west_known = 0;
      west_rst_n = 0;
      region_known = 0;
      region_rst_n = 0;
      cleared = 0;
      foreach (forward_stage[i]) forward_stage[i] = '{known: 0, valid: 0, flag: 0, data: '0};
      forward_expect = '{known: 0, valid: 0, flag: 0, data: '0};
      foreach (packet_valid[i]) begin
        packet_valid[i] = 0;
        packet_field[i] = '0;
      end
      bist_entry_edge = -1;
      bist_entry_T = 0;
      bist_exit_T = 0;
      bist_entries = 0;
      bist_exits = 0;
      exact_decisions = 0;
      build_word_table();
      reset_top();
    endfunction

    function void build_word_table();
      for (int bank = 0; bank < BANKS; bank++) begin
        int engine;
        int stream;
        engine = bank / 2;
        stream = bank % 2;
        for (int word = 0; word < WORDS; word++) begin
          int row;
          int baseline;
          row = word / ROW_WORDS;
          baseline = ROWS * stream + row;
          word_first[bank][word] = corr_map_pkg::PORT_RECEIVER[engine][corr_map_pkg::PAIR_FIRST[baseline]];
          word_second[bank][word] = corr_map_pkg::PORT_RECEIVER[engine][corr_map_pkg::PAIR_SECOND[baseline]];
          word_lag[bank][word] = (word % ROW_WORDS) / 2 - LAG_HALF;
          word_part[bank][word] = word % 2;
        end
      end
    endfunction

    function void fault(string message);
      model_faults++;
      last_fault = message;
    endfunction

    // state that a reset of the top's units restores
    function void reset_top();
      foreach (period_sum[b, w]) period_sum[b][w] = 0;
      foreach (bank_value[h, b, w]) bank_value[h][b][w] = 0;
      foreach (half_owner[h, b]) half_owner[h][b] = -1;
      foreach (ixq_sum[r]) ixq_sum[r] = 0;
      ixq_final.delete();
      config_length = DEFAULT_LENGTH;
      config_enable = 1;
      config_reject = 0;
      integration_start.delete();
      integration_length.delete();
      integration_enable.delete();
      integration_reject.delete();
      integration_cancel.delete();
      current = -1;
      integration_active = 0;
      starts_blocked = 0;
      next_boundary = PERIOD;
      credits = FIFO_WORDS;
      drops = 0;
      counted.delete();
      start_pending = 0;
      start_number = 0;
      start_edge = 0;
      if (frame_active) close_frame(0);
      frame_active = 0;
      frame_number = 0;
      frame_slot = 0;
      frame_decide = 0;
      frame_waits = 0;
      frame_zero_slots = 0;
      frame_ixq_zero = 0;
      frame_overrun = 0;
      frame_bist_zero = 0;
      frame_header_drops = 0;
      frame_zero_count = 0;
      expected.delete();
      in_bist = 0;
      bist_leaving = 0;
      leave_edge = 0;
      stop_pending = 0;
      stop_edge = 0;
      cancel_pending = 0;
      cancel_edge = 0;
      cancel_number = 0;
    endfunction

    // one rising edge of clk with the values sampled there
    function void step(input bit rst_n, input bit valid, input bit flag, input logic [63:0] data,
                       input bit bist_en, input bit handshake);
      bit in_reset;
      bit packet_now;
      logic [13:0] field_now;

      forward_expect = forward_stage[2];
      forward_stage[2] = forward_stage[1];
      forward_stage[1] = forward_stage[0];
      forward_stage[0] = '{known: 1, valid: rst_n && valid, flag: flag, data: data};

      if (rst_n && !last_rst_n) begin
        T = -2;
        time_known = 1;
      end else if (time_known) begin
        T++;
      end
      last_rst_n = rst_n;

      in_reset = region_known && !region_rst_n;
      region_rst_n = west_rst_n;
      region_known = west_known;
      west_rst_n = rst_n;
      west_known = 1;

      packet_now = packet_valid[1];
      field_now = packet_field[1];
      packet_valid[1] = packet_valid[0];
      packet_field[1] = packet_field[0];
      packet_valid[0] = rst_n && valid && flag;
      packet_field[0] = data[13:0];

      // the engines clear their delay lines at the edges where the samples from before the reset would
      // advance, so the words accepted at T = -2 and -1 stay in the history
      if (in_reset && !rst_n) begin
        foreach (history[r, d]) history[r][d] = 4'b0000;
      end
      if (in_reset) begin
        reset_top();
        known = 1;
      end else if (known) begin
        top_edge(handshake, bist_en, packet_now, field_now);
      end

      if (known) begin
        sample_edge(rst_n && valid && !flag, data, in_reset);
      end

      cleared = in_reset;
      edge_count++;
    endfunction

    function void top_edge(input bit handshake, input bit bist_en, input bit packet_now, input logic [13:0] field_now);
      bit was_active;

      // integration boundary
      if (!starts_blocked && T == next_boundary) begin
        start_integration();
      end

      // decoder
      if (packet_now) begin
        int length;
        length = int'(field_now[12:0]);
        if (length >= MIN_LENGTH && length <= MAX_LENGTH) begin
          config_length = length;
          config_enable = field_now[13];
        end else begin
          config_reject = 1;
        end
      end

      // memory test entry and exit
      if (!in_bist && bist_en) begin
        in_bist = 1;
        starts_blocked = 1;
        stop_pending = 1;
        stop_edge = T + 4;
        bist_entry_edge = edge_count;
        bist_entry_T = T;
        bist_entries++;
        if (integration_active) begin
          integration_cancel[current] = T;
          integration_active = 0;
          cancel_pending = 1;
          cancel_edge = T + 3;
          cancel_number = current;
        end
      end else if (in_bist && !bist_leaving && !bist_en) begin
        bist_leaving = 1;
        leave_edge = T + 15;
        starts_blocked = 0;
        next_boundary = ((T + 16 + PERIOD - 1) / PERIOD) * PERIOD;
        bist_exit_T = T;
        bist_exits++;
      end

      // readout sequencer
      if (stop_pending && T == stop_edge) begin
        stop_pending = 0;
        if (frame_active) frame_bist_zero = 1;
      end
      was_active = frame_active;
      if (frame_active && T == frame_decide) begin
        decide_slot();
      end
      if (start_pending && T == start_edge) begin
        start_pending = 0;
        if (was_active) begin
          drop_frame(start_number, 0);
        end else begin
          open_frame(start_number);
          decide_slot();
        end
      end

      // the cancelled integration counts only if its frame neither started nor was dropped by X + 3, and a
      // header taken at X + 3 itself does not carry it
      if (cancel_pending && T == cancel_edge) begin
        cancel_pending = 0;
        if (start_pending && start_number == cancel_number) begin
          start_pending = 0;
          drop_frame(cancel_number, 1);
        end
      end

      // no new entry before Y + 16
      if (bist_leaving && T == leave_edge) begin
        in_bist = 0;
        bist_leaving = 0;
      end

      if (handshake) credits++;
    endfunction

    function void start_integration();
      int number;
      number = current + 1;
      if (integration_active) begin
        foreach (ixq_sum[r]) ixq_final[current][r] = ixq_sum[r];
      end
      integration_start[number] = T;
      integration_length[number] = config_length;
      integration_enable[number] = config_enable;
      integration_reject[number] = config_reject;
      config_reject = 0;
      current = number;
      integration_active = 1;
      next_boundary = T + PERIOD * config_length;
      foreach (ixq_sum[r]) ixq_sum[r] = 0;
      if (config_enable) begin
        start_pending = 1;
        start_number = number;
        start_edge = T + PERIOD * config_length + FRAME_LEAD;
      end
    endfunction

    function void drop_frame(input int number, input bit cancelled);
      frame_record_t record;
      if (counted.exists(number)) fault($sformatf("integration %0d counted as dropped twice", number));
      counted[number] = 1;
      if (drops < 127) drops++;
      dropped_frames.push_back(number);
      record = '{number: number, length: integration_length[number], reject: integration_reject[number],
                 header_drops: 0, waits: 0, zero_slots: 0, ixq_zero: 0, bist_zero: 0, overrun: 0,
                 zero_count: 0, completed: 0, cancelled: cancelled, closed: T};
      records.push_back(record);
    endfunction

    function void open_frame(input int number);
      frame_active = 1;
      frame_number = number;
      frame_slot = 0;
      frame_decide = T;
      frame_waits = 0;
      frame_zero_slots = 0;
      frame_ixq_zero = 0;
      frame_overrun = 0;
      frame_bist_zero = 0;
      frame_header_drops = 0;
      frame_zero_count = 0;
    endfunction

    function void close_frame(input bit completed);
      frame_record_t record;
      record = '{number: frame_number, length: integration_length.exists(frame_number) ? integration_length[frame_number] : 0,
                 reject: integration_reject.exists(frame_number) ? integration_reject[frame_number] : 0,
                 header_drops: frame_header_drops, waits: frame_waits, zero_slots: frame_zero_slots,
                 ixq_zero: frame_ixq_zero, bist_zero: frame_bist_zero, overrun: frame_overrun,
                 zero_count: frame_zero_count, completed: completed, cancelled: 0, closed: T};
      records.push_back(record);
      frame_active = 0;
    endfunction

    function void push_word(input logic [31:0] data, input bit last, input word_kind_t kind, input int bank,
                            input int index, input bit zero, input int first_sample, input int last_sample);
      readout_word_t word;
      word.data = data;
      word.last = last;
      word.kind = kind;
      word.frame = frame_number;
      word.slot = frame_slot;
      word.bank = bank;
      word.index = index;
      word.zero = zero;
      word.decided = edge_count;
      word.first_sample = first_sample;
      word.last_sample = last_sample;
      expected.push_back(word);
    endfunction

    function void decide_slot();
      int words;
      int number;
      bit zero;
      number = frame_number;
      if (frame_slot == 0) words = 31;
      else if (frame_slot == BANK_SLOTS) words = 17;
      else words = 30;

      if (credits < words) begin
        frame_decide += PERIOD;
        frame_waits++;
        return;
      end
      if (credits == words) exact_decisions++;
      credits -= words;

      if (frame_slot == 0) begin
        logic [31:0] header;
        logic [6:0] drop_field;
        logic [7:0] number_field;
        logic [12:0] length_field;
        drop_field = drops[6:0];
        number_field = number[7:0];
        length_field = 13'(integration_length[number]);
        header = {3'b101, integration_reject[number], drop_field, number_field, length_field};
        frame_header_drops = drops;
        drops = 0;
        push_word(header, 0, WORD_HEADER, 0, 0, 0, 0, 0);
      end

      if (frame_slot < BANK_SLOTS) begin
        int bank;
        int round;
        int half;
        int first_period;
        bank = frame_slot % BANKS;
        round = frame_slot / BANKS;
        half = number % 2;
        zero = frame_bist_zero ||
               (integration_start.exists(number + 2) && T > integration_start[number + 2] + 32 * bank + 7);
        if (!zero && half_owner[half][bank] != number) begin
          fault($sformatf("frame %0d slot %0d reads bank %0d half %0d owned by integration %0d",
                          number, frame_slot, bank, half, half_owner[half][bank]));
        end
        first_period = integration_start[number] / PERIOD;
        for (int i = 0; i < 30; i++) begin
          int word;
          int first_sample;
          word = 30 * round + i;
          first_sample = PERIOD * (first_period - 1) + 32 * bank + word;
          push_word(zero ? 32'd0 : bank_value[half][bank][word], 0, WORD_BANK, bank, word, zero,
                    first_sample, first_sample + PERIOD * integration_length[number] - 1);
        end
        if (zero) begin
          frame_zero_slots++;
          frame_zero_count++;
          frame_overrun = 1;
        end
        frame_slot++;
        frame_decide += 32;
      end else begin
        zero = frame_bist_zero ||
               (integration_start.exists(number + 2) && T > integration_start[number + 2] + 2);
        if (!zero && !ixq_final.exists(number)) begin
          fault($sformatf("frame %0d needs IxQ sums of an integration that never ended", number));
        end
        for (int r = 0; r < RECEIVERS; r++) begin
          push_word((zero || !ixq_final.exists(number)) ? 32'd0 : ixq_final[number][r], 0, WORD_IXQ, 0, r, zero, 0, 0);
        end
        if (zero) begin
          frame_ixq_zero = 1;
          frame_zero_count++;
          frame_overrun = 1;
        end
        push_word({3'b110, 22'd0, 6'(frame_zero_count), frame_overrun}, 1, WORD_TRAILER, 0, 0, 0, 0, 0);
        close_frame(1);
      end
    endfunction

    function void sample_edge(input bit sample, input logic [63:0] data, input bit in_reset);
      if (sample) begin
        for (int r = 0; r < RECEIVERS; r++) begin
          for (int d = LAGS - 1; d > 0; d--) history[r][d] = history[r][d - 1];
          history[r][0] = data[4 * r +: 4];
        end
      end
      if (in_reset || !time_known || T < 0) return;

      // dump period ends, one word per bank and edge at most
      for (int bank = 0; bank < BANKS; bank++) begin
        int word;
        word = positive_mod(T - 32 * bank, PERIOD);
        if (word < WORDS) close_period(bank, word, (T - 32 * bank - word) / PERIOD);
      end

      if (!sample) return;

      for (int bank = 0; bank < BANKS; bank++) begin
        for (int word = 0; word < WORDS; word++) begin
          logic [3:0] x;
          logic [3:0] y;
          int ix;
          int qx;
          int iy;
          int qy;
          x = history[word_first[bank][word]][LAG_HALF];
          y = history[word_second[bank][word]][LAG_HALF + word_lag[bank][word]];
          ix = component(x[1:0]);
          qx = component(x[3:2]);
          iy = component(y[1:0]);
          qy = component(y[3:2]);
          if (word_part[bank][word] == 0) period_sum[bank][word] += (ix * iy + qx * qy) / 2;
          else period_sum[bank][word] += (qx * iy - ix * qy) / 2;
        end
      end

      for (int r = 0; r < RECEIVERS; r++) begin
        ixq_sum[r] += component(data[4 * r +: 2]) * component(data[4 * r + 2 +: 2]);
      end
    endfunction

    function void close_period(input int bank, input int word, input int period);
      for (int number = current; number >= 0 && number >= current - 1; number--) begin
        int first_period;
        first_period = integration_start[number] / PERIOD;
        if (period >= first_period && period < first_period + integration_length[number] &&
            !(integration_cancel.exists(number) && T > integration_cancel[number])) begin
          int half;
          half = number % 2;
          if (period == first_period) begin
            bank_value[half][bank][word] = period_sum[bank][word];
            if (word == 0) half_owner[half][bank] = number;
          end else begin
            bank_value[half][bank][word] += period_sum[bank][word];
          end
          break;
        end
      end
      period_sum[bank][word] = 0;
    endfunction

    // quantities that the stimulus schedules against
    function int frame_start_edge(input int number);
      return integration_start[number] + PERIOD * integration_length[number] + FRAME_LEAD;
    endfunction

  endclass

endpackage
