`timescale 1ns/1ps

module abingdon_corr_tb;

  import corr_model_pkg::*;

  localparam longint MARCH_OPERATIONS = 2 * 10 * 512;
  localparam int MIN_RESET = 4;
  localparam longint STALL_LIMIT = 100;
  localparam int BIST_CYCLES = 53;
  localparam int MAX_EDGES = 65536;

  // ports
  // clk starts at 0 with no event, so that a four-state simulator sees no falling edge at time 0 and the
  // driver applies every reset for the edges it was asked for
  logic clk = 1'b0;
  logic rst_n;
  logic smp_in_valid;
  logic smp_in_flag;
  logic [63:0] smp_in_data;
  logic fwd_valid;
  logic fwd_flag;
  logic [63:0] fwd_data;
  logic rd_valid;
  logic rd_last;
  logic [31:0] rd_data;
  logic rd_ready;
  logic bist_en;
  logic bist_done;
  logic [7:0] bist_pass;
  logic scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  abingdon_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_in_valid(smp_in_valid),
    .smp_in_flag(smp_in_flag),
    .smp_in_data(smp_in_data),
    .fwd_valid(fwd_valid),
    .fwd_flag(fwd_flag),
    .fwd_data(fwd_data),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // options
  string test_name;
  int seed;
  longint edge_limit;

  corr_model model;

  // results
  int errors;
  string first_error;
  longint edge_abs;
  realtime edge_time [MAX_EDGES];

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) begin
      if (model != null && model.time_known)
        $display("ERROR edge %0d (T %0d): %s", edge_abs, model.T, message);
      else
        $display("ERROR edge %0d: %s", edge_abs, message);
    end
  endfunction

  // clock
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period)) half_period = 10.0;
    half_period = half_period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // stimulus controls
  typedef enum int {READY_HIGH, READY_LOW, READY_GAPS, READY_HOLD} ready_policy_t;
  typedef enum int {EVENT_PACKET, EVENT_SAMPLE, EVENT_READY, EVENT_BIST} event_kind_t;

  typedef struct {
    int T;
    event_kind_t kind;
    int length;
    bit enable;
    bit level;
  } stimulus_event_t;

  stimulus_event_t events [$];
  int valid_percent;
  ready_policy_t ready_policy;
  int hold_credits;
  int gap_left;
  int gap_quiet;
  int gap_max;
  int gap_spacing;
  bit bist_level;
  int low_left;
  bit drive_known;
  int drive_T;
  bit drive_rst_prev;
  event drove;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  bit driver_seeded;

  // inputs for the next rising edge
  always @(negedge clk) begin
    bit word_set;
    bit ready_set;
    bit bist_set;
    logic next_ready;

    if (!driver_seeded) begin
      void'($urandom(seed + 1000));
      driver_seeded = 1;
    end

    if (low_left > 0) begin
      rst_n = 1'b0;
      low_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (rst_n && !drive_rst_prev) begin
      drive_T = -2;
      drive_known = 1;
    end else if (drive_known) begin
      drive_T++;
    end
    drive_rst_prev = rst_n;

    word_set = 0;
    ready_set = 0;
    bist_set = 0;
    next_ready = 1'b1;
    if (drive_known) begin
      foreach (events[i]) begin
        if (events[i].T == drive_T) begin
          case (events[i].kind)
            EVENT_PACKET: begin
              logic [63:0] word;
              word = random_word();
              word[12:0] = events[i].length[12:0];
              word[13] = events[i].enable;
              smp_in_valid = 1'b1;
              smp_in_flag = 1'b1;
              smp_in_data = word;
              word_set = 1;
            end
            EVENT_SAMPLE: begin
              smp_in_valid = 1'b1;
              smp_in_flag = 1'b0;
              smp_in_data = random_word();
              word_set = 1;
            end
            EVENT_READY: begin
              next_ready = events[i].level;
              ready_set = 1;
            end
            EVENT_BIST: begin
              bist_en = events[i].level;
              bist_set = 1;
            end
          endcase
        end
      end
    end

    if (!word_set) begin
      smp_in_valid = ($urandom_range(1, 100) <= valid_percent);
      smp_in_flag = 1'b0;
      smp_in_data = random_word();
    end

    if (!ready_set) begin
      case (ready_policy)
        READY_HIGH: next_ready = 1'b1;
        READY_LOW: next_ready = 1'b0;
        READY_HOLD: next_ready = (model.credits < hold_credits);
        READY_GAPS: begin
          if (gap_left > 0) begin
            gap_left--;
            next_ready = 1'b0;
          end else begin
            next_ready = 1'b1;
            if (gap_quiet > 0) begin
              gap_quiet--;
            end else begin
              gap_left = $urandom_range(1, gap_max);
              gap_quiet = gap_spacing + $urandom_range(0, gap_spacing / 2);
            end
          end
        end
      endcase
    end
    rd_ready = next_ready;
    if (!bist_set) bist_en = bist_level;
    scan_en = 1'b0;
    scan_in = 28'($urandom);

    -> drove;
  end

  // bookkeeping of accepted samples and verified words, for the throughput figure
  bit sample_seen [MAX_EDGES];
  int cover_step [MAX_EDGES + 1];
  int frame_first [$];
  int frame_last [$];
  bit frame_clean;
  longint verified_frames;
  longint handshakes;

  function automatic int sample_index(input int t);
    return t + 2;
  endfunction

  // memory test monitor
  // after a mismatch the monitor waits for the next entry, so that one fault is reported once
  typedef enum int {BIST_UNKNOWN, BIST_CLEARED, BIST_CLEARING, BIST_RUNNING, BIST_ABORTED, BIST_DONE, BIST_LOST}
    bist_state_t;
  bist_state_t bist_state;
  int seen_entries;
  int seen_exits;
  longint entry_edge;
  longint march_earliest;
  logic held_done;
  logic [7:0] held_pass;
  logic [7:0] expected_pass;
  int marches_done;
  int marches_aborted;

  task automatic check_bist();
    if (model.bist_entries != seen_entries) begin
      seen_entries = model.bist_entries;
      entry_edge = model.bist_entry_edge;
      march_earliest = entry_edge + MARCH_OPERATIONS;
      held_done = (bist_state == BIST_DONE) ? 1'b1 : 1'b0;
      held_pass = (bist_state == BIST_DONE) ? held_pass : 8'h00;
      bist_state = BIST_CLEARING;
    end
    if (model.bist_exits != seen_exits) begin
      seen_exits = model.bist_exits;
      if (bist_state == BIST_RUNNING || bist_state == BIST_CLEARING) begin
        bist_state = BIST_ABORTED;
        marches_aborted++;
      end
    end

    if (bist_state == BIST_LOST) return;
    if ($isunknown({bist_done, bist_pass})) begin
      fail($sformatf("bist_done %b bist_pass %b unknown", bist_done, bist_pass));
      bist_state = BIST_LOST;
      return;
    end

    case (bist_state)
      BIST_CLEARED: begin
        if (bist_done !== 1'b0 || bist_pass !== 8'h00) begin
          fail($sformatf("bist_done %b bist_pass %h without a march since the reset", bist_done, bist_pass));
          bist_state = BIST_LOST;
        end
      end
      // cleared at edge X, so the values sampled at X + 1 are 0
      BIST_CLEARING: begin
        if (bist_done !== 1'b0 || bist_pass !== 8'h00) begin
          fail($sformatf("bist_done %b bist_pass %h (held %b %h) not cleared at the entry edge T %0d", bist_done,
                         bist_pass, held_done, held_pass, model.bist_entry_T));
          bist_state = BIST_LOST;
        end else begin
          bist_state = BIST_RUNNING;
        end
      end
      BIST_RUNNING: begin
        if (bist_done === 1'b1) begin
          bist_state = BIST_DONE;
          if (edge_abs < march_earliest) begin
            fail($sformatf("bist_done rose %0d edges after the entry, before a complete march could end",
                           edge_abs - entry_edge));
            bist_state = BIST_LOST;
          end
          if (bist_pass !== expected_pass)
            fail($sformatf("bist_pass %h at done, expected %h", bist_pass, expected_pass));
          held_pass = bist_pass;
          marches_done++;
        end
      end
      BIST_ABORTED: begin
        if (bist_done !== 1'b0) begin
          fail("bist_done rose after the march was stopped");
          bist_state = BIST_LOST;
        end
      end
      BIST_DONE: begin
        if (bist_done !== 1'b1 || bist_pass !== held_pass) begin
          fail($sformatf("bist_done %b bist_pass %h did not hold %b %h", bist_done, bist_pass, 1'b1, held_pass));
          bist_state = BIST_LOST;
        end
      end
      default: ;
    endcase
  endtask

  // bank accesses at the SRAM pins
  // every access that the SRAM model reports must be a read-modify-write of a dump period of an integration, a
  // readout read of a slot decided with data, or the march, which all eight banks latch alike. An entry drops
  // the dump words taken after X + 3, as it zero-fills the slots decided from X + 4, and the march's last
  // accesses get the same four edges after Y.
  localparam int STOP_EDGES = 3;
  localparam int MARCH_STOP_EDGES = 4;
  localparam int READ_LATENCY = 4;
  localparam int SLOT_WORDS = 30;
  localparam int NO_EXIT = 32'h7fff_ffff;

  typedef struct {
    int number;
    int start;
    int first_period;
    int last_period;
  } integration_span_t;

  typedef struct {
    int bank;
    int half;
    int word;
    int decided;
  } readout_slot_t;

  integration_span_t spans [$];
  readout_slot_t read_slots [$];
  int entries [$];
  int test_exit;
  bit march_seen;
  int access_entries;
  int access_exits;
  bit access_ready;
  bit access_reset_edge;
  bit access_was_cleared;
  longint accesses_checked;
  longint bank_accesses [BANKS];
  longint march_edges;
  int function_read_after;
  int function_write_after;
  int readout_read_after;
  int march_first_min;
  int march_first_max;
  int march_last_after;
  bit first_pending [BANKS];
  int first_min;
  int first_max;

  function automatic string access_name(input sram_access_pkg::access_t item);
    if (item.port) return "port-1 read";
    return item.write ? "port-0 write" : "port-0 read";
  endfunction

  function automatic string access_context(input int t);
    if (entries.size() > 0) begin
      int entry;
      entry = entries[entries.size() - 1];
      if (test_exit == NO_EXIT || t <= test_exit)
        return $sformatf("memory test entered at X = %0d, X + %0d", entry, t - entry);
      return $sformatf("memory test entered at X = %0d and left at Y = %0d, Y + %0d", entry, test_exit,
                       t - test_exit);
    end
    if (spans.size() == 0) return $sformatf("period %0d after the reset, before integration 0", t / PERIOD);
    return "no memory test since the reset";
  endfunction

  // integration whose dump word is taken at edge dump_edge, or -1 with the reason
  function automatic int dump_owner(input int bank, input int dump_edge, output int word, output int start,
                                    output string reason);
    int offset;
    int period;
    int index;
    offset = dump_edge - 32 * bank - 4;
    word = positive_mod(offset, PERIOD);
    if (word >= WORDS) begin
      reason = $sformatf("edge %0d is outside the bank's dump slots", dump_edge);
      return -1;
    end
    period = (offset - word) / PERIOD;
    start = 0;
    index = -1;
    for (int i = spans.size() - 1; i >= 0 && index < 0; i--) begin
      if (period >= spans[i].first_period && period <= spans[i].last_period) index = i;
    end
    if (index < 0) begin
      reason = $sformatf("dump period %0d of the bank belongs to no integration", period);
      return -1;
    end

    // stopped by an entry after the integration's start
    for (int i = entries.size() - 1; i >= 0; i--) begin
      if (entries[i] < dump_edge - STOP_EDGES) begin
        if (entries[i] >= spans[index].start) begin
          reason = $sformatf("word %0d of integration %0d is taken at edge %0d, after the stop at X + %0d", word,
                             spans[index].number, dump_edge, STOP_EDGES);
          return -1;
        end
        break;
      end
    end
    start = spans[index].start;
    return spans[index].number;
  endfunction

  function automatic void access_fault(input sram_access_pkg::access_t item, input int t, input string reason);
    fail($sformatf("bank %0d %s of address %03h latched at T %0d (%s): %s", item.bank, access_name(item),
                   item.address, t, access_context(t), reason));
  endfunction

  function automatic void note_after_entry(input int t, inout int latest);
    if (entries.size() > 0 && test_exit == NO_EXIT && t > entries[entries.size() - 1])
      latest = (t - entries[entries.size() - 1] > latest) ? t - entries[entries.size() - 1] : latest;
  endfunction

  function automatic void judge_function_access(input sram_access_pkg::access_t item, input int t,
                                                input bit in_test);
    int bank;
    int number;
    int word;
    int start;
    string reason;
    logic [8:0] expected_address;
    bank = int'(item.bank);
    if (!item.known) begin
      access_fault(item, t, "control pins unknown");
      return;
    end
    if (in_test && march_seen) begin
      access_fault(item, t, "the banks already serve the march, so the function must have drained");
      return;
    end
    if (!item.port && !item.write) begin
      access_fault(item, t, "port 0 reads only in the march");
      return;
    end

    if (item.port) begin
      foreach (read_slots[i]) begin
        if (read_slots[i].bank == bank && t >= read_slots[i].decided + READ_LATENCY &&
            t < read_slots[i].decided + READ_LATENCY + SLOT_WORDS) begin
          expected_address = {1'(read_slots[i].half),
                              8'(read_slots[i].word + t - read_slots[i].decided - READ_LATENCY)};
          if (item.address !== expected_address)
            access_fault(item, t, $sformatf("the readout slot decided at T %0d reads address %03h here",
                                            read_slots[i].decided, expected_address));
          note_after_entry(t, readout_read_after);
          return;
        end
      end
    end

    number = dump_owner(bank, item.port ? t - 1 : t - 3, word, start, reason);
    if (number < 0) begin
      access_fault(item, t, reason);
      return;
    end
    expected_address = {1'(number % 2), 8'(word)};
    if (item.address !== expected_address) begin
      access_fault(item, t, $sformatf("word %0d of integration %0d is at address %03h", word, number,
                                      expected_address));
      return;
    end
    if (item.port) note_after_entry(t, function_read_after);
    else note_after_entry(t, function_write_after);

    // first access of the bank in the first integration after a reset or a hand-back, from its start
    if (first_pending[bank] && (entries.size() == 0 || start > entries[entries.size() - 1])) begin
      first_pending[bank] = 0;
      first_min = (first_min < 0 || t - start - 32 * bank < first_min) ? t - start - 32 * bank : first_min;
      first_max = t - start - 32 * bank > first_max ? t - start - 32 * bank : first_max;
    end
  endfunction

  // at the falling edge, every access latched at the last rising edge is in
  always @(negedge clk) begin
    sram_access_pkg::access_t latched [2][BANKS];
    bit present [2][BANKS];
    bit alike;
    bit any;
    bit in_test;
    int t;

    foreach (present[p, b]) present[p][b] = 0;
    foreach (sram_access_pkg::accesses[i]) begin
      sram_access_pkg::access_t item;
      item = sram_access_pkg::accesses[i];
      if (access_ready && present[item.port][item.bank])
        fail($sformatf("bank %0d: two %s accesses latched at one edge", item.bank,
                       item.port ? "port-1" : "port-0"));
      present[item.port][item.bank] = 1;
      latched[item.port][item.bank] = item;
    end
    sram_access_pkg::accesses.delete();

    if (access_ready) begin
      t = model.T;
      in_test = entries.size() > 0 && t > entries[entries.size() - 1] &&
                (test_exit == NO_EXIT || t <= test_exit + MARCH_STOP_EDGES);
      alike = 1;
      any = 0;
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          any |= present[p][b];
          if (present[p][b] != present[p][0] || (present[p][b] &&
              {latched[p][b].write, latched[p][b].known, latched[p][b].address, latched[p][b].data} !==
              {latched[p][0].write, latched[p][0].known, latched[p][0].address, latched[p][0].data}))
            alike = 0;
        end
      end

      // the march drives all eight banks alike, from the drain's end until the stop after Y or bist_done
      if (any && alike && in_test && bist_state != BIST_DONE && latched[0][0].known === 1'b1) begin
        if (!march_seen) begin
          int after;
          after = t - entries[entries.size() - 1];
          march_first_min = (march_first_min < 0 || after < march_first_min) ? after : march_first_min;
          march_first_max = after > march_first_max ? after : march_first_max;
        end
        march_seen = 1;
        march_edges++;
        if (test_exit != NO_EXIT && t - test_exit > march_last_after) march_last_after = t - test_exit;
      end else begin
        for (int p = 0; p < 2; p++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (present[p][b]) judge_function_access(latched[p][b], t, in_test);
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          accesses_checked += present[p][b];
          bank_accesses[b] += present[p][b];
        end
      end
      while (read_slots.size() > 0 && read_slots[0].decided + READ_LATENCY + SLOT_WORDS < t)
        void'(read_slots.pop_front());
    end

    // the edge at which the bank units enter reset latches what they issued before it
    if (access_reset_edge) begin
      access_reset_edge = 0;
      access_ready = 1;
      spans.delete();
      read_slots.delete();
      entries.delete();
      test_exit = NO_EXIT;
      march_seen = 0;
      foreach (first_pending[b]) first_pending[b] = 1;
    end
  end

  // what the accesses are judged against, as the model gives it after each edge
  function automatic void track_accesses(input int expected_before);
    if (!model.known) return;
    if (model.cleared) begin
      if (!access_was_cleared) access_reset_edge = 1;
      access_was_cleared = 1;
      return;
    end
    access_was_cleared = 0;

    while (model.current >= 0 && (spans.size() == 0 || spans[spans.size() - 1].number < model.current)) begin
      integration_span_t span;
      span.number = spans.size() == 0 ? 0 : spans[spans.size() - 1].number + 1;
      span.start = model.integration_start[span.number];
      span.first_period = span.start / PERIOD;
      span.last_period = span.first_period + model.integration_length[span.number] - 1;
      spans.push_back(span);
    end

    if (model.bist_entries != access_entries) begin
      access_entries = model.bist_entries;
      entries.push_back(model.bist_entry_T);
      test_exit = NO_EXIT;
      march_seen = 0;
    end
    if (model.bist_exits != access_exits) begin
      access_exits = model.bist_exits;
      test_exit = model.bist_exit_T;
      foreach (first_pending[b]) first_pending[b] = 1;
    end

    for (int i = expected_before; i < model.expected.size(); i++) begin
      if (model.expected[i].kind == WORD_BANK && !model.expected[i].zero &&
          model.expected[i].index % SLOT_WORDS == 0)
        read_slots.push_back('{bank: model.expected[i].bank, half: model.expected[i].frame % 2,
                               word: model.expected[i].index, decided: model.T});
    end
  endfunction

  function automatic string edge_text(input string name, input int offset);
    return offset < 0 ? "none" : $sformatf("%s + %0d", name, offset);
  endfunction

  // a bank that reported nothing would leave the check empty
  function automatic void report_accesses();
    $display("sram accesses: %0d checked, %0d march edges, %0d memory test entries", accesses_checked, march_edges,
             access_entries);
    if (access_entries > 0) begin
      $display("after an entry: read-modify-write reads to %s, writes to %s, readout reads to %s",
               edge_text("X", function_read_after), edge_text("X", function_write_after),
               edge_text("X", readout_read_after));
      $display("march: first access at %s to %s, last at %s", edge_text("X", march_first_min),
               edge_text("X", march_first_max), edge_text("Y", march_last_after));
    end
    $display("first access of a bank after a reset or a hand-back: %s to %s", edge_text("B + 32b", first_min),
             edge_text("B + 32b", first_max));
    foreach (bank_accesses[b]) begin
      if (bank_accesses[b] == 0) fail($sformatf("the SRAM model reported no access of bank %0d", b));
    end
  endfunction

  // reset lengths as sampled, every reset at least the minimum
  int low_run;
  int reset_lengths [$];

  task automatic check_reset();
    if (rst_n === 1'b0) begin
      low_run++;
    end else if (rst_n === 1'b1) begin
      if (low_run > 0) begin
        reset_lengths.push_back(low_run);
        if (low_run < MIN_RESET)
          fail($sformatf("reset of %0d edges, shorter than the minimum of %0d", low_run, MIN_RESET));
      end
      low_run = 0;
    end else begin
      fail("rst_n unknown");
    end
  endtask

  // headers as taken at the port
  typedef struct {
    int frame;
    logic [31:0] data;
  } header_word_t;
  header_word_t headers [$];

  // trailers as taken at the port
  typedef struct {
    int frame;
    logic [31:0] data;
  } trailer_word_t;
  trailer_word_t trailers [$];

  // readout monitor
  logic previous_valid;
  logic previous_ready;
  logic [31:0] previous_data;
  logic previous_last;
  longint last_handshake;

  task automatic check_readout(input bit handshake);
    readout_word_t head;
    if (model.cleared) begin
      if (rd_valid !== 1'b0) fail("rd_valid high while the readout is in reset");
      frame_first.delete();
      frame_last.delete();
      headers.delete();
      trailers.delete();
      previous_valid = 1'b0;
      return;
    end
    if (rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
      fail("rd_valid unknown");
      return;
    end

    if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
      if (rd_valid !== 1'b1 || rd_data !== previous_data || rd_last !== previous_last)
        fail($sformatf("word %h withdrawn or changed to %h before it was taken", previous_data, rd_data));
    end
    previous_valid = rd_valid;
    previous_ready = rd_ready;
    previous_data = rd_data;
    previous_last = rd_last;

    if (rd_valid === 1'b1) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("rd_valid high with word %h, but no word is due", rd_data));
        return;
      end
      if (!handshake) return;
      head = model.expected.pop_front();
      handshakes++;
      last_handshake = edge_abs;
      if (head.kind == WORD_HEADER) begin
        frame_first.delete();
        frame_last.delete();
        frame_clean = 1;
        headers.push_back('{frame: head.frame, data: rd_data});
      end
      if (rd_data !== head.data || rd_last !== head.last) begin
        frame_clean = 0;
        fail($sformatf("frame %0d slot %0d %s bank %0d word %0d: expected %h last %0b, got %h last %0b",
                       head.frame, head.slot, head.kind.name(), head.bank, head.index,
                       head.data, head.last, rd_data, rd_last));
      end else if (head.kind == WORD_BANK && !head.zero) begin
        frame_first.push_back(head.first_sample);
        frame_last.push_back(head.last_sample);
      end
      if (head.kind == WORD_TRAILER) begin
        trailers.push_back('{frame: head.frame, data: rd_data});
        if (rd_data[0] !== (rd_data[6:1] != 6'd0) || int'(rd_data[6:1]) > BANK_SLOTS + 1)
          fail($sformatf("frame %0d trailer %h: overrun %b with %0d zero-filled slots", head.frame, rd_data,
                         rd_data[0], rd_data[6:1]));
      end
      if (head.kind == WORD_TRAILER && frame_clean) begin
        verified_frames++;
        foreach (frame_first[i]) begin
          int first;
          int last;
          first = frame_first[i] < -2 ? -2 : frame_first[i];
          last = frame_last[i] >= MAX_EDGES - 3 ? MAX_EDGES - 3 : frame_last[i];
          cover_step[sample_index(first)]++;
          cover_step[sample_index(last) + 1]--;
        end
        frame_first.delete();
        frame_last.delete();
      end
    end else if (model.expected.size() > 0) begin
      longint since;
      since = model.expected[0].decided > last_handshake ? model.expected[0].decided : last_handshake;
      if (edge_abs - since > STALL_LIMIT) begin
        fail($sformatf("no word offered for %0d edges while frame %0d slot %0d is due",
                       edge_abs - since, model.expected[0].frame, model.expected[0].slot));
        last_handshake = edge_abs;
      end
    end
  endtask

  // checks at every rising edge, on the values sampled there
  always @(posedge clk) begin
    bit handshake;
    int expected_before;
    forward_word_t forward;

    handshake = (rd_valid === 1'b1) && (rd_ready === 1'b1);
    if (edge_abs < longint'(MAX_EDGES)) edge_time[int'(edge_abs)] = $realtime;
    check_reset();

    if (model.known) begin
      check_readout(handshake);
      if (model.cleared) bist_state = BIST_CLEARED;
      if (bist_state != BIST_UNKNOWN) check_bist();
    end

    expected_before = model.expected.size();
    model.step(rst_n, smp_in_valid, smp_in_flag, smp_in_data, bist_en, handshake);
    track_accesses(expected_before);

    if (drive_known && model.time_known && model.T != drive_T)
      fail($sformatf("stimulus at T %0d, model at T %0d", drive_T, model.T));
    if (model.time_known && rst_n && smp_in_valid && !smp_in_flag && model.T < MAX_EDGES - 3)
      sample_seen[sample_index(model.T)] = 1;

    forward = model.forward_expect;
    if (forward.known) begin
      if (fwd_valid !== forward.valid)
        fail($sformatf("fwd_valid %b, expected %b", fwd_valid, forward.valid));
      else if (forward.valid && (fwd_flag !== forward.flag || fwd_data !== forward.data))
        fail($sformatf("forwarded word %b %h, expected %b %h", fwd_flag, fwd_data, forward.flag, forward.data));
    end

    if (model.model_faults > 0 && errors == 0) fail($sformatf("model: %s", model.last_fault));
    if (errors >= 200) finish_bench();
    if (edge_abs >= edge_limit) begin
      fail($sformatf("watchdog: %0d edges", edge_abs));
      finish_bench();
    end
    edge_abs++;
  end

  // stimulus helpers
  task automatic power_up(input int edges);
    events.delete();
    low_left = edges - 1;
  endtask

  task automatic reset_for(input int edges);
    events.delete();
    low_left = edges;
    @(drove);
    while (low_left > 0) @(drove);
  endtask

  task automatic wait_T(input int target);
    while (!(drive_known && drive_T >= target)) @(drove);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(drove);
  endtask

  function automatic void schedule(input int t, input event_kind_t kind, input int length, input bit enable,
                                   input bit level);
    stimulus_event_t item;
    item.T = t;
    item.kind = kind;
    item.length = length;
    item.enable = enable;
    item.level = level;
    events.push_back(item);
  endfunction

  function automatic void schedule_packet(input int t, input int length, input bit enable);
    schedule(t, EVENT_PACKET, length, enable, 0);
  endfunction

  task automatic wait_frame_done(input int number, input int limit);
    longint deadline;
    int first;
    bit done;
    deadline = edge_abs + longint'(limit);
    first = model.records.size();
    done = 0;
    while (!done && edge_abs <= deadline) begin
      for (int i = first; i < model.records.size(); i++) begin
        if (model.records[i].number == number) done = 1;
      end
      if (!done) @(drove);
    end
    if (!done) fail($sformatf("frame %0d did not end within %0d edges", number, limit));
  endtask

  task automatic drain(input int limit);
    longint deadline;
    deadline = edge_abs + longint'(limit);
    ready_policy = READY_HIGH;
    while (model.expected.size() > 0 && edge_abs <= deadline) @(drove);
    wait_edges(4);
    if (model.expected.size() > 0)
      fail($sformatf("%0d readout words never came, first of frame %0d slot %0d", model.expected.size(),
                     model.expected[0].frame, model.expected[0].slot));
  endtask

  function automatic int find_record(input int number);
    for (int i = model.records.size() - 1; i >= 0; i--) begin
      if (model.records[i].number == number) return i;
    end
    return -1;
  endfunction

  // stimulus checks: each scenario must have happened as planned
  function automatic void expect_frame(input int number, input bit completed, input int length, input bit reject,
                                       input int header_drops);
    int index;
    frame_record_t record;
    index = find_record(number);
    if (index < 0) begin
      fail($sformatf("scenario: no frame record for integration %0d", number));
      return;
    end
    record = model.records[index];
    if (record.completed != completed || (completed && (record.length != length || record.reject != reject ||
        record.header_drops != header_drops)))
      fail($sformatf("scenario: integration %0d completed %0d length %0d reject %0d drops %0d, planned %0d %0d %0d %0d",
                     number, record.completed, record.length, record.reject, record.header_drops,
                     completed, length, reject, header_drops));
  endfunction

  // zero-filled slots of a frame, in the model and in the trailer taken at the port
  function automatic void expect_zero_count(input int number, input int count);
    int index;
    int taken;
    index = find_record(number);
    if (index >= 0 && model.records[index].zero_count != count)
      fail($sformatf("scenario: frame %0d has %0d zero-filled slots, planned %0d", number,
                     model.records[index].zero_count, count));
    taken = -1;
    foreach (trailers[i]) begin
      if (trailers[i].frame == number) taken = i;
    end
    if (taken < 0)
      fail($sformatf("frame %0d: no trailer taken", number));
    else if (trailers[taken].data[6:1] !== 6'(count))
      fail($sformatf("frame %0d: trailer %h counts %0d zero-filled slots, expected %0d", number,
                     trailers[taken].data, trailers[taken].data[6:1], count));
  endfunction

  function automatic void expect_dropped(input int number);
    bit found;
    found = 0;
    foreach (model.dropped_frames[i]) begin
      if (model.dropped_frames[i] == number) found = 1;
    end
    if (!found) fail($sformatf("scenario: frame of integration %0d was not dropped", number));
  endfunction

  // runs
  task automatic run_workload();
    int integrations;
    int window_first;
    int window_end;
    int count;
    int level;
    int last_edge;
    longint figure;

    integrations = 10;
    valid_percent = 100;
    ready_policy = READY_HIGH;
    power_up(6);
    schedule_packet(20, 8, 1);
    wait_T(24);
    wait_frame_done(integrations - 1, PERIOD * DEFAULT_LENGTH * (integrations + 2));
    drain(400);

    for (int n = 0; n < integrations; n++) expect_frame(n, 1, 8, 0, 0);
    foreach (model.records[i]) begin
      if (model.records[i].waits != 0 || model.records[i].overrun)
        fail($sformatf("scenario: workload frame %0d waited or overran", model.records[i].number));
    end

    // measurement window: samples whose bank words all lie in integrations 0 to integrations - 1
    window_first = model.integration_start[1] - PERIOD;
    window_end = model.integration_start[integrations] - PERIOD;
    level = 0;
    count = 0;
    for (int t = -2; t < window_end; t++) begin
      level += cover_step[sample_index(t)];
      if (t >= window_first && sample_seen[sample_index(t)] && level == BANKS * WORDS) count++;
    end
    figure = (longint'(BASELINES) * ENGINES * LAGS * count) / longint'(window_end - window_first);
    $display("workload: %0d of %0d samples in the window verified in %0d frames", count,
             window_end - window_first, verified_frames);
    $display("FIGURE lag_products_per_cycle %0d", figure);
    $display("FIGURE lags %0d", LAGS);
    last_edge = int'(edge_abs) - 1 - model.T;
    $display("FIGURE window_start_ns %0d", longint'(edge_time[last_edge + window_first] / 1ns));
    $display("FIGURE window_end_ns %0d", longint'(edge_time[last_edge + window_end] / 1ns));
    if (count != int'(window_end - window_first))
      fail("workload: not every sample of the window reached a verified frame");
    check_header_gaps();
  endtask

  task automatic run_configuration();
    int boundary;
    valid_percent = 85;
    ready_policy = READY_HIGH;
    power_up(5);

    // integration 0: a rejected length, then 9
    schedule_packet(40, 0, 1);
    schedule_packet(90, 9, 1);
    wait_T(PERIOD + 10);

    // integration 1: 4096 replaced by 12 in the next cycle, in mid-integration
    boundary = model.integration_start[0] + PERIOD * 9;
    schedule_packet(PERIOD + 900, 4096, 1);
    schedule_packet(PERIOD + 901, 12, 1);
    wait_T(boundary + 10);

    // integration 2: a rejected 7, then 10 at T + 3 = B; readout off for integration 3 at T + 3 = B + 1
    boundary = model.integration_start[1] + PERIOD * 12;
    schedule_packet(boundary - 1500, 7, 1);
    schedule_packet(boundary - 3, 10, 1);
    schedule_packet(boundary - 2, 8, 0);
    wait_T(boundary + 10);

    // integration 4: 4097 rejected, readout back on, sent during integration 3
    boundary = model.integration_start[2] + PERIOD * 10;
    wait_T(boundary + 10);
    boundary = model.integration_start[3] + PERIOD * 8;
    schedule_packet(boundary - 1200, 4097, 0);
    schedule_packet(boundary - 600, 8, 1);
    wait_T(boundary + 10);

    wait_frame_done(4, PERIOD * 20);
    drain(400);

    expect_frame(0, 1, 9, 1, 0);
    expect_frame(1, 1, 12, 0, 0);
    expect_frame(2, 1, 10, 1, 0);
    expect_frame(4, 1, 8, 1, 0);
    if (find_record(3) >= 0) fail("scenario: integration 3 gave a frame with readout disabled");
    if (model.integration_length[3] != 8 || model.integration_enable[3] != 0)
      fail("scenario: integration 3 was not set to 8 periods with readout disabled");
  endtask

  task automatic long_gap(input int number, input int waits);
    int start;
    int offset;
    while (model.current < number) @(drove);
    start = model.frame_start_edge(number);
    offset = $urandom_range(0, 8 * LAGS - 8) * 32 + $urandom_range(0, 31);
    wait_T(start - 8);
    ready_policy = READY_HIGH;
    wait_T(start + offset);
    $display("frame %0d: rd_ready low from T %0d until %0d waits", number, start + offset, waits);
    ready_policy = READY_LOW;
    while (!(model.frame_active && model.frame_number == number && model.frame_waits >= waits)) @(drove);
    ready_policy = READY_HIGH;
  endtask

  task automatic run_backpressure();
    int intact_waits;
    int ixq_waits;
    int bank_waits;
    int bank_wait_slot;
    int bank_zero_slots;
    intact_waits = DEFAULT_LENGTH - LAGS;
    ixq_waits = DEFAULT_LENGTH - LAGS + 1;
    bank_waits = DEFAULT_LENGTH - LAGS + 2;
    valid_percent = 95;
    ready_policy = READY_GAPS;
    gap_max = 20;
    gap_spacing = 600;
    gap_quiet = 200;
    power_up(4);
    wait_T(10);

    // frame 0 with short gaps, its last two slots decided with exactly the credits they need
    begin
      int start;
      while (model.current < 0) @(drove);
      start = model.frame_start_edge(0);
      wait_T(start + 32 * (BANK_SLOTS - 2));
      hold_credits = 30;
      ready_policy = READY_HOLD;
      wait_T(start + 32 * (BANK_SLOTS - 1));
      hold_credits = 17;
      wait_T(start + 32 * BANK_SLOTS);
      ready_policy = READY_HIGH;
    end
    wait_frame_done(0, PERIOD * 20);

    // frames that wait as often as the IxQ words survive, once more, and twice more
    long_gap(1, intact_waits);
    wait_frame_done(1, PERIOD * 20);
    long_gap(3, ixq_waits);
    wait_frame_done(3, PERIOD * 30);
    ready_policy = READY_GAPS;
    long_gap(5, bank_waits);
    bank_wait_slot = model.frame_slot;
    wait_frame_done(5, PERIOD * 30);
    drain(600);

    expect_frame(0, 1, 8, 0, 0);
    if (model.exact_decisions < 2)
      fail($sformatf("scenario: %0d slots decided with exactly the credits they need", model.exact_decisions));
    expect_frame(1, 1, 8, 0, 0);
    expect_dropped(2);
    expect_frame(3, 1, 8, 0, 1);
    expect_dropped(4);
    expect_frame(5, 1, 8, 0, 1);
    begin
      frame_record_t intact;
      frame_record_t ixq_lost;
      frame_record_t bank_lost;
      intact = model.records[find_record(1)];
      ixq_lost = model.records[find_record(3)];
      bank_lost = model.records[find_record(5)];
      if (intact.waits != intact_waits || intact.overrun)
        fail($sformatf("scenario: frame 1 waited %0d times, overrun %0d", intact.waits, intact.overrun));
      if (ixq_lost.waits != ixq_waits || !ixq_lost.ixq_zero || ixq_lost.zero_slots != 0 || !ixq_lost.overrun)
        fail($sformatf("scenario: frame 3 waited %0d times, IxQ zero %0d, zero slots %0d", ixq_lost.waits,
                       ixq_lost.ixq_zero, ixq_lost.zero_slots));
      if (bank_lost.waits != bank_waits || bank_lost.zero_slots == 0 || !bank_lost.overrun)
        fail($sformatf("scenario: frame 5 waited %0d times with %0d zero slots", bank_lost.waits,
                       bank_lost.zero_slots));

      // every wait is taken at one slot, and a bank slot of round r decided after w waits is zero-filled
      // when w + r > N, since bank b has then written word 0 of integration n + 2
      bank_zero_slots = 0;
      for (int slot = bank_wait_slot; slot < BANK_SLOTS; slot++) begin
        if (bank_waits + slot / BANKS > DEFAULT_LENGTH) bank_zero_slots++;
      end
      if (bank_lost.zero_slots != bank_zero_slots || !bank_lost.ixq_zero)
        fail($sformatf("scenario: frame 5 waited at slot %0d, %0d zero slots and IxQ zero %0d, planned %0d and 1",
                       bank_wait_slot, bank_lost.zero_slots, bank_lost.ixq_zero, bank_zero_slots));
    end
    expect_zero_count(1, 0);
    expect_zero_count(3, 1);
    expect_zero_count(5, bank_zero_slots + 1);
    check_header_gaps();
  endtask

  task automatic run_reset();
    valid_percent = 90;
    ready_policy = READY_HIGH;

    // minimum reset from power-up, a length of 9 in the first cycle after release
    power_up(4);
    schedule_packet(-2, 9, 1);
    wait_T(PERIOD + 1);
    if (model.integration_length[0] != 9) fail("scenario: the packet at T = -2 did not set integration 0");

    // reset in mid-frame and mid-integration, with a sample, rd_ready and bist_en in the first cycle
    wait_T(model.frame_start_edge(0) + 300);
    if (!(model.frame_active && model.frame_number == 0)) fail("scenario: frame 0 not in progress at the reset");
    reset_for(4);
    schedule(-2, EVENT_SAMPLE, 0, 0, 0);
    schedule(-2, EVENT_READY, 0, 0, 1);
    schedule(-2, EVENT_BIST, 0, 0, 1);
    schedule(-1, EVENT_BIST, 0, 0, 1);
    wait_T(0);
    wait_frame_done(0, PERIOD * 20);
    drain(400);
    expect_frame(0, 1, 8, 0, 0);
    if (model.bist_entries != 0) fail("scenario: bist_en in reset started a march in the model");

    // reset in mid-integration before its frame, a packet and a sample in the first cycles after release
    wait_T(model.frame_start_edge(1) - 100);
    reset_for(5);
    schedule_packet(-2, 9, 1);
    schedule(-1, EVENT_SAMPLE, 0, 0, 0);
    wait_T(PERIOD + 1);
    wait_frame_done(0, PERIOD * 20);
    drain(400);
    expect_frame(0, 1, 9, 0, 0);
    if (reset_lengths.size() != 3 || reset_lengths[0] != MIN_RESET || reset_lengths[1] != MIN_RESET ||
        reset_lengths[2] != MIN_RESET + 1)
      fail($sformatf("scenario: %0d resets, planned 3 of 4, 4 and 5 edges", reset_lengths.size()));
  endtask

  // every header carries the number of integrations missing since the previous header (since the reset for
  // the first), as planned in the runs that call this, where every integration has readout enabled; only the
  // port's own fields are used
  function automatic void check_header_gaps();
    logic [7:0] previous;
    previous = 8'hff;
    foreach (headers[i]) begin
      logic [7:0] number;
      logic [6:0] drops;
      logic [7:0] gap;
      number = headers[i].data[20:13];
      drops = headers[i].data[27:21];
      gap = number - previous - 8'd1;
      if (drops != gap[6:0])
        fail($sformatf("scenario: header %h carries number %0d and %0d drops after %s", headers[i].data, number,
                       drops, i == 0 ? "the reset" : $sformatf("number %0d", previous)));
      previous = number;
    end
  endfunction

  function automatic void expect_waits(input int number, input int waits, input int closed);
    int index;
    index = find_record(number);
    if (index < 0) return;
    if (model.records[index].waits != waits || model.records[index].closed != closed)
      fail($sformatf("scenario: frame %0d waited %0d times and ended at T %0d, planned %0d and T %0d", number,
                     model.records[index].waits, model.records[index].closed, waits, closed));
  endfunction

  function automatic void expect_counted(input int number, input bit cancelled, input int edge_T);
    int index;
    int count;
    count = 0;
    foreach (model.dropped_frames[i]) begin
      if (model.dropped_frames[i] == number) count++;
    end
    index = find_record(number);
    if (count != 1 || index < 0 || model.records[index].completed || model.records[index].cancelled != cancelled ||
        model.records[index].closed != edge_T)
      fail($sformatf("scenario: integration %0d counted %0d times, planned once, %s at T %0d", number, count,
                     cancelled ? "cancelled" : "dropped", edge_T));
  endfunction

  // rd_ready held so that the last slot of the frame of integration number waits exactly waits times: slot 23
  // takes the exact credits it needs, and the count then stays one short of the last slot's 17
  task automatic starve_last_slot(input int number, input int waits);
    int start;
    while (model.current < number) @(drove);
    start = model.frame_start_edge(number);
    ready_policy = READY_HIGH;
    wait_T(start + 32 * (BANK_SLOTS - 2));
    hold_credits = 30;
    ready_policy = READY_HOLD;
    wait_T(start + 32 * (BANK_SLOTS - 1));
    hold_credits = 16;
    while (!(model.frame_active && model.frame_number == number && model.frame_waits >= waits)) @(drove);
    ready_policy = READY_HIGH;
  endtask

  // frame number - 1 takes its last slot at the D_0 of frame number after N - LAGS waits, so frame number is
  // dropped there; the memory test then enters offset edges after D_0 - 3, while integration number is still
  // in progress, and must not count it a second time
  task automatic drop_then_enter(input int number, input int offset);
    int start;
    int entry;
    starve_last_slot(number - 1, DEFAULT_LENGTH - LAGS);
    start = model.frame_start_edge(number);
    entry = start - 3 + offset;
    $display("frame %0d dropped at T %0d, memory test entry at T %0d", number, start, entry);
    wait_T(entry - 1);
    bist_level = 1;
    wait_T(entry + $urandom_range(8, 200));
    bist_level = 0;
    wait_edges(2);
    if (model.bist_entry_T != entry || model.current != number || !model.integration_cancel.exists(number))
      fail($sformatf("scenario: the memory test did not enter at T %0d in integration %0d", entry, number));
  endtask

  // the frame of integration number waits once on its header, and the memory test enters two edges before
  // that header is taken, so integration number + 1 is counted at X + 3, one edge after the header
  task automatic enter_before_late_header(input int number);
    int start;
    int entry;
    while (model.current < number - 1) @(drove);
    start = model.frame_start_edge(number - 1);
    ready_policy = READY_HIGH;
    wait_T(start + 32 * (BANK_SLOTS - 1));
    hold_credits = 17;
    ready_policy = READY_HOLD;
    start = model.frame_start_edge(number);
    wait_T(start);
    ready_policy = READY_HIGH;
    entry = start + PERIOD - 2;
    $display("header of frame %0d due at T %0d, memory test entry at T %0d", number, start + PERIOD, entry);
    wait_T(entry - 1);
    bist_level = 1;
    wait_T(entry + 40);
    bist_level = 0;
    wait_edges(2);
    if (model.bist_entry_T != entry || model.current != number + 1)
      fail($sformatf("scenario: the memory test did not enter at T %0d in integration %0d", entry, number + 1));
  endtask

  task automatic run_bist();
    int entry;
    int leave;
    int boundary;
    int cut;
    valid_percent = 90;
    ready_policy = READY_HIGH;
    expected_pass = 8'hff;

    // bist_en high through a reset of four edges, so that the march starts at X = 0, before any integration,
    // and runs to the end; integration 0 starts after the hand-back
    bist_level = 1;
    power_up(4);
    wait_T(1);
    if (model.bist_entries != 1 || model.bist_entry_T != 0) fail("scenario: the memory test did not enter at T 0");
    while (bist_state != BIST_DONE && edge_abs < model.bist_entry_edge + 4 * MARCH_OPERATIONS) @(drove);
    if (bist_state != BIST_DONE) fail("bist_done did not rise");
    wait_edges($urandom_range(10, 300));
    bist_level = 0;
    wait_edges(2);
    boundary = ((model.bist_exit_T + 16 + PERIOD - 1) / PERIOD) * PERIOD;
    $display("memory test left at T %0d, integration 0 due at T %0d", model.bist_exit_T, boundary);
    wait_T(boundary + 1);
    if (model.current != 0 || model.integration_start[0] != boundary)
      fail($sformatf("scenario: integration 0 did not start at the hand-back boundary T %0d", boundary));

    // entry in mid-frame 0 four edges before a slot decision, after integration 1 has started; the march runs
    // to the end
    cut = $urandom_range((4 - FRAME_LEAD) / 32 + 1, BANK_SLOTS - 2);
    entry = model.frame_start_edge(0) + 32 * cut - 4;
    $display("memory test entry at T %0d, before slot %0d of frame 0", entry, cut);
    wait_T(entry - 1);
    bist_level = 1;
    wait_T(entry + 8);
    while (bist_state != BIST_DONE && edge_abs < model.bist_entry_edge + 4 * MARCH_OPERATIONS) @(drove);
    if (bist_state != BIST_DONE) fail("bist_done did not rise");

    // exit at Y with bist_en high again from Y + 1: the entry is taken at Y + 16, before the hand-back
    // boundary, so bist_done holds until that edge and no integration starts at the boundary
    leave = (model.T / PERIOD + 1) * PERIOD + $urandom_range(0, PERIOD - 18);
    wait_T(leave - 1);
    bist_level = 0;
    wait_T(leave);
    bist_level = 1;
    wait_T(leave + 17);
    if (model.bist_exit_T != leave || model.bist_entry_T != leave + 16 || model.next_boundary <= leave + 16 ||
        model.current != 1)
      fail($sformatf("scenario: exit at T %0d and entry at T %0d, planned %0d and %0d before T %0d",
                     model.bist_exit_T, model.bist_entry_T, leave, leave + 16, model.next_boundary));
    wait_edges($urandom_range(100, 400));
    bist_level = 0;
    wait_edges(2);
    boundary = model.next_boundary;
    wait_T(boundary + 2);
    if (model.current != 2 || model.integration_start[2] != boundary)
      fail($sformatf("scenario: integration 2 did not start at the hand-back boundary T %0d", boundary));
    wait_frame_done(2, PERIOD * 20);

    // entry three edges before frame 3 starts: results held until then, the frame keeps only slot 0 and the
    // march is stopped early
    entry = model.frame_start_edge(3) - 3;
    wait_T(entry - 1);
    if (model.frame_active) fail("scenario: a frame is still in progress before the entry at frame 3");
    bist_level = 1;
    wait_edges(300);
    if (bist_state != BIST_RUNNING) fail("scenario: the march from frame 3 is not running");
    bist_level = 0;

    // entries just after a dropped frame, at the first edge of the range and at a random one
    drop_then_enter(5, 0);
    drop_then_enter(7, $urandom_range(1, 2 - FRAME_LEAD));

    // an integration cancelled one edge after a late header
    enter_before_late_header(9);
    wait_frame_done(11, PERIOD * 20);
    drain(400);

    if (headers.size() == 0 || headers[0].frame != 0 || headers[0].data[27:13] != 15'd0)
      fail("scenario: the first header after the memory test from the reset does not carry number 0 and 0 drops");
    expect_frame(0, 1, 8, 0, 0);
    if (model.records[find_record(0)].zero_slots != BANK_SLOTS - cut || !model.records[find_record(0)].overrun)
      fail($sformatf("scenario: frame 0 was not cut from slot %0d by the memory test", cut));
    expect_zero_count(0, BANK_SLOTS + 1 - cut);
    expect_counted(1, 1, model.integration_cancel[1] + 3);
    expect_frame(2, 1, 8, 0, 1);
    expect_frame(3, 1, 8, 0, 0);
    if (model.records[find_record(3)].zero_slots != BANK_SLOTS - 1 || !model.records[find_record(3)].ixq_zero)
      fail("scenario: frame 3 was not cut after its first slot");
    expect_zero_count(3, BANK_SLOTS);
    expect_frame(4, 1, 8, 0, 0);
    expect_waits(4, DEFAULT_LENGTH - LAGS, model.frame_start_edge(5));
    expect_counted(5, 0, model.frame_start_edge(5));
    expect_frame(6, 1, 8, 0, 1);
    expect_waits(6, DEFAULT_LENGTH - LAGS, model.frame_start_edge(7));
    expect_counted(7, 0, model.frame_start_edge(7));
    expect_frame(8, 1, 8, 0, 1);
    expect_waits(8, 0, model.frame_start_edge(8) + 32 * BANK_SLOTS);
    expect_frame(9, 1, 8, 0, 0);
    expect_waits(9, 1, model.frame_start_edge(9) + PERIOD + 32 * BANK_SLOTS);
    if (model.records[find_record(9)].zero_slots != BANK_SLOTS - 1 || !model.records[find_record(9)].ixq_zero)
      fail("scenario: frame 9 was not cut after its header");
    expect_zero_count(9, BANK_SLOTS);
    expect_counted(10, 1, model.frame_start_edge(9) + PERIOD + 1);
    expect_frame(11, 1, 8, 0, 1);
    foreach (model.records[i]) begin
      if (model.records[i].overrun != (model.records[i].number inside {0, 3, 9}))
        fail($sformatf("scenario: frame %0d overrun %0d", model.records[i].number, model.records[i].overrun));
    end
    check_header_gaps();
    if (marches_done != 2 || marches_aborted != 5)
      fail($sformatf("scenario: %0d marches completed and %0d stopped", marches_done, marches_aborted));
  endtask

  // short memory test entries at random points of a period, each cancelling one integration, so that the
  // integration number and the drop count reach bit 5, and a packet sent during the last entry
  task automatic run_bist_cycles();
    int boundary;
    int entry;
    int leave;
    int last;
    valid_percent = 90;
    ready_policy = READY_HIGH;
    power_up(4);
    wait_T(0);
    last = BIST_CYCLES - 1;
    for (int cycle = 0; cycle < BIST_CYCLES; cycle++) begin
      boundary = model.next_boundary;
      entry = boundary + $urandom_range(1, 180);
      leave = entry + $urandom_range(2, boundary + PERIOD - 16 - entry);
      if (cycle == last) schedule_packet(entry + 1, 9, 1);
      wait_T(entry - 1);
      bist_level = 1;
      wait_T(leave - 1);
      bist_level = 0;
      wait_T(leave + 1);
      if (model.current != cycle || !model.integration_cancel.exists(cycle))
        fail($sformatf("scenario: entry %0d did not cancel integration %0d", cycle, cycle));
    end
    wait_frame_done(BIST_CYCLES, PERIOD * 14);
    drain(400);

    for (int n = 0; n < BIST_CYCLES; n++) expect_dropped(n);
    expect_frame(BIST_CYCLES, 1, 9, 0, BIST_CYCLES);
    check_header_gaps();
    if (marches_done != 0 || marches_aborted != BIST_CYCLES)
      fail($sformatf("scenario: %0d marches completed and %0d stopped", marches_done, marches_aborted));
  endtask

  // rd_ready held from slot 22 of the previous frame so that the credits stay one short of the 31 that slot 0
  // of the frame of integration number needs, until that slot has waited waits times
  task automatic starve_header(input int number, input int waits);
    int start;
    while (model.current < number - 1) @(drove);
    start = model.frame_start_edge(number - 1);
    ready_policy = READY_HIGH;
    wait_T(start + 32 * (BANK_SLOTS - 2));
    hold_credits = 30;
    ready_policy = READY_HOLD;
    while (!(model.frame_active && model.frame_number == number && model.frame_waits >= waits)) @(drove);
    ready_policy = READY_HIGH;
  endtask

  // frames with every slot zero-filled: slot 0 of frame 1 waits until its half is reused, and slot 0 of
  // frame 4 waits once and is then stopped by the memory test
  task automatic run_zero_fill();
    int reuse_waits;
    int entry;
    frame_record_t reused;
    frame_record_t stopped;
    valid_percent = 90;
    ready_policy = READY_HIGH;
    power_up(4);
    wait_T(10);

    // slot 0 decided after N + 1 waits, once bank 0 has written word 0 of integration 3
    reuse_waits = DEFAULT_LENGTH + 1;
    starve_header(1, reuse_waits);
    wait_frame_done(1, PERIOD * 20);

    // entry four edges before the second decision of slot 0
    starve_header(4, 1);
    entry = model.frame_start_edge(4) + PERIOD - 4;
    $display("memory test entry at T %0d, before slot 0 of frame 4 is decided again", entry);
    wait_T(entry - 1);
    bist_level = 1;
    wait_T(entry + $urandom_range(20, 200));
    bist_level = 0;
    wait_edges(2);
    if (model.bist_entry_T != entry || model.current != 5 || !model.integration_cancel.exists(5))
      fail($sformatf("scenario: the memory test did not enter at T %0d in integration 5", entry));
    wait_frame_done(6, PERIOD * 20);
    drain(400);

    // both late headers carry the integration dropped or cancelled before they were taken
    expect_frame(0, 1, 8, 0, 0);
    expect_frame(1, 1, 8, 0, 1);
    expect_waits(1, reuse_waits, model.frame_start_edge(1) + PERIOD * reuse_waits + 32 * BANK_SLOTS);
    expect_dropped(2);
    expect_frame(3, 1, 8, 0, 0);
    expect_frame(4, 1, 8, 0, 1);
    expect_waits(4, 1, model.frame_start_edge(4) + PERIOD + 32 * BANK_SLOTS);
    expect_counted(5, 1, entry + 3);
    expect_frame(6, 1, 8, 0, 0);
    reused = model.records[find_record(1)];
    stopped = model.records[find_record(4)];
    if (reused.zero_slots != BANK_SLOTS || !reused.ixq_zero || reused.bist_zero)
      fail($sformatf("scenario: frame 1 has %0d zero slots, IxQ zero %0d, memory test %0d", reused.zero_slots,
                     reused.ixq_zero, reused.bist_zero));
    if (stopped.zero_slots != BANK_SLOTS || !stopped.ixq_zero || !stopped.bist_zero)
      fail($sformatf("scenario: frame 4 has %0d zero slots, IxQ zero %0d, memory test %0d", stopped.zero_slots,
                     stopped.ixq_zero, stopped.bist_zero));
    expect_zero_count(0, 0);
    expect_zero_count(1, BANK_SLOTS + 1);
    expect_zero_count(3, 0);
    expect_zero_count(4, BANK_SLOTS + 1);
    expect_zero_count(6, 0);
    if (marches_done != 0 || marches_aborted != 1)
      fail($sformatf("scenario: %0d marches completed and %0d stopped", marches_done, marches_aborted));
  endtask

  // the map check must also reject corrupted copies
  task automatic check_map();
    int receiver [ENGINES][PORTS];
    int first [BASELINES];
    int second [BASELINES];
    foreach (receiver[k, p]) receiver[k][p] = corr_map_pkg::PORT_RECEIVER[k][p];
    foreach (first[i]) first[i] = corr_map_pkg::PAIR_FIRST[i];
    foreach (second[i]) second[i] = corr_map_pkg::PAIR_SECOND[i];
    if (map_faults(receiver, first, second, 1) != 0) fail("receiver map does not cover the 120 baselines once each");

    receiver[1][5] = corr_map_pkg::PORT_RECEIVER[1][6];
    receiver[1][6] = corr_map_pkg::PORT_RECEIVER[1][5];
    if (map_faults(receiver, first, second, 0) == 0) fail("map check accepted two swapped receivers");
    receiver[1][5] = corr_map_pkg::PORT_RECEIVER[1][5];
    receiver[1][6] = corr_map_pkg::PORT_RECEIVER[1][6];
    second[0] = corr_map_pkg::PAIR_SECOND[1];
    if (map_faults(receiver, first, second, 0) == 0) fail("map check accepted a repeated port pair");
  endtask

  task automatic finish_bench();
    string lengths;
    if (model.model_faults > 0) fail($sformatf("model: %0d faults, last: %s", model.model_faults, model.last_fault));
    lengths = "";
    foreach (reset_lengths[i]) lengths = {lengths, $sformatf(" %0d", reset_lengths[i])};
    $display("resets (edges low):%s", lengths);
    report_accesses();
    $display("test %s seed %0d: %0d edges, %0d words taken, %0d frames verified, %0d errors", test_name, seed,
             edge_abs, handshakes, verified_frames, errors);
    $display("FIGURE cycles %0d", edge_abs);
    if (errors > 0) begin
      $display("first error: %s", first_error);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    errors = 0;
    first_error = "";
    edge_abs = 0;
    valid_percent = 100;
    ready_policy = READY_HIGH;
    hold_credits = 0;
    gap_left = 0;
    gap_quiet = 0;
    gap_max = 1;
    gap_spacing = 1;
    bist_level = 0;
    low_left = 0;
    drive_known = 0;
    drive_T = 0;
    drive_rst_prev = 1'b0;
    driver_seeded = 0;
    verified_frames = 0;
    handshakes = 0;
    frame_clean = 0;
    bist_state = BIST_UNKNOWN;
    seen_entries = 0;
    seen_exits = 0;
    entry_edge = 0;
    march_earliest = 0;
    held_done = 1'b0;
    held_pass = 8'h00;
    expected_pass = 8'hff;
    marches_done = 0;
    marches_aborted = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    last_handshake = 0;
    low_run = 0;
    test_exit = NO_EXIT;
    march_seen = 0;
    access_entries = 0;
    access_exits = 0;
    access_ready = 0;
    access_reset_edge = 0;
    access_was_cleared = 0;
    accesses_checked = 0;
    foreach (bank_accesses[b]) bank_accesses[b] = 0;
    foreach (first_pending[b]) first_pending[b] = 0;
    first_min = -1;
    first_max = -1;
    march_edges = 0;
    function_read_after = -1;
    function_write_after = -1;
    readout_read_after = -1;
    march_first_min = -1;
    march_first_max = -1;
    march_last_after = -1;
    sram_access_pkg::enabled = 1'b1;
    foreach (sample_seen[i]) sample_seen[i] = 0;
    foreach (cover_step[i]) cover_step[i] = 0;

    rst_n = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_flag = 1'b0;
    smp_in_data = '0;
    rd_ready = 1'b0;
    bist_en = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();

    case (test_name)
      "workload": edge_limit = 26000;
      "configuration": edge_limit = 18000;
      "backpressure": edge_limit = 20000;
      "reset": edge_limit = 16000;
      "bist": edge_limit = 60000;
      "bist_cycles": edge_limit = 20000;
      "zero_fill": edge_limit = 20000;
      default: edge_limit = 1000;
    endcase

    check_map();
    case (test_name)
      "workload": run_workload();
      "configuration": run_configuration();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "bist": run_bist();
      "bist_cycles": run_bist_cycles();
      "zero_fill": run_zero_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
