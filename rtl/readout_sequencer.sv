module readout_sequencer
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  integration_message_t  message,
  input  logic                  bist_stop,
  input  logic                  word_sent,
  output read_command_t         read_command,
  output logic                  ixq_send,
  output logic                  insert_valid,
  output logic                  insert_last,
  output logic [WORD_WIDTH-1:0] insert_data
);

  // window_q holds 32b before the edge that decides a slot of bank b
  localparam logic [7:0] WINDOW_RESET = 8'((248 - WORDS) % 256);
  localparam logic [7:0] PERIOD_STEP = 8'd240;
  localparam logic [5:0] FINAL_SLOT = 6'(LAST_SLOT);
  localparam logic [6:0] FULL_CREDITS = 7'(FIFO_WORDS);
  localparam logic [6:0] FIRST_SLOT_WORDS = 7'(WINDOW_WORDS + 1);
  localparam logic [6:0] BANK_SLOT_WORDS = 7'(WINDOW_WORDS);
  localparam logic [6:0] FINAL_SLOT_WORDS = 7'(IXQ_WORDS + 1);
  localparam logic [4:0] INSERT_END = 5'(WINDOW_WORDS);
  localparam logic [4:0] TRAILER_COUNT = 5'(IXQ_WORDS + 1);
  localparam logic [2:0] INSERT_DELAY = 3'd6;

  logic [7:0]              window_q;
  logic                    bist_stop_q;
  logic                    undecided_q;
  logic                    candidate_valid_q;
  logic [7:0]              candidate_number_q;
  logic [LENGTH_WIDTH-1:0] candidate_length_q;
  logic                    candidate_enable_q;
  logic                    candidate_reject_q;
  logic                    frame_active_q;
  logic [5:0]              slot_q;
  logic [7:0]              frame_number_q;
  logic [LENGTH_WIDTH-1:0] frame_length_q;
  logic                    frame_reject_q;
  logic                    frame_zero_q;
  logic                    overrun_q;
  logic                    next_known_q;
  logic [LENGTH_WIDTH-1:0] next_length_q;
  logic [LENGTH_WIDTH-1:0] frame_period_q;
  logic [6:0]              credits_q;
  logic                    returned_q;
  logic [6:0]              drop_count_q;
  logic [WORD_WIDTH-1:0]   header_q;
  logic                    trailer_overrun_q;
  logic [5:0]              zero_count_q;
  logic [5:0]              trailer_count_q;
  read_command_t           command_q;
  logic                    ixq_send_q;
  logic                    pend_valid_q;
  logic [2:0]              pend_timer_q;
  logic                    pend_header_q;
  logic                    pend_zero_q;
  logic                    pend_final_q;
  logic                    insert_active_q;
  logic [4:0]              insert_count_q;
  logic                    insert_header_q;
  logic                    insert_zero_q;
  logic                    insert_final_q;
  logic                    insert_valid_q;
  logic                    insert_last_q;
  logic [WORD_WIDTH-1:0]   insert_data_q;

  logic                    tick;
  logic [2:0]              tick_bank;
  logic                    first_tick;
  logic                    period_step;
  logic                    bist_entry;
  logic                    decision;
  logic                    cancel;
  logic                    frame_start;
  logic                    frame_drop;
  logic [5:0]              slot;
  logic                    deciding;
  logic                    first_slot;
  logic                    final_slot;
  logic [6:0]              need;
  logic                    taken;
  logic                    overrun;
  logic                    zero;
  logic [7:0]              number;
  logic [LENGTH_WIDTH-1:0] length;
  logic                    reject;
  logic                    drop;
  logic [7:0]              drop_sum;
  logic [6:0]              drop_total;
  logic                    launch;
  logic                    header_word;
  logic                    zero_word;
  logic                    trailer_word;
  logic [6:0]              credits;
  logic [5:0]              zero_total;
  logic                    candidate_clk;
  logic                    frame_clk;
  logic                    period_clk;
  logic                    next_length_clk;
  logic                    slot_clk;
  logic                    header_clk;
  logic                    trailer_clk;

  // decision edges, one per bank window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= WINDOW_RESET;
    end else begin
      window_q <= window_q + 8'd1;
    end
  end

  assign tick = window_q[4:0] == 5'd0;
  assign tick_bank = window_q[7:5];
  assign first_tick = tick & (tick_bank == 3'd0);
  assign period_step = window_q == PERIOD_STEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_stop_q <= 1'b0;
    end else begin
      bist_stop_q <= bist_stop;
    end
  end

  // bist entry arrives here three edges after the controller samples bist_en, and cancels the last integration
  // to start only if its frame is still undecided; the candidate goes with it, so it is counted only once
  assign bist_entry = bist_stop & ~bist_stop_q;
  assign decision = first_tick & candidate_valid_q;
  assign cancel = bist_entry & (undecided_q | message.start) & ~decision;

  // the frame of the last integration to start is still to be decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undecided_q <= 1'b0;
    end else if (bist_entry || decision) begin
      undecided_q <= 1'b0;
    end else if (message.start) begin
      undecided_q <= 1'b1;
    end
  end

  // integration whose last period has begun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else if (bist_entry || first_tick) begin
      candidate_valid_q <= 1'b0;
    end else if (message.last) begin
      candidate_valid_q <= 1'b1;
    end
  end

  clock_gate u_candidate_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || message.last),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      candidate_number_q <= '0;
      candidate_length_q <= '0;
      candidate_enable_q <= 1'b0;
      candidate_reject_q <= 1'b0;
    end else begin
      candidate_number_q <= message.number;
      candidate_length_q <= message.length;
      candidate_enable_q <= message.enable;
      candidate_reject_q <= message.reject;
    end
  end

  // slot decision
  assign frame_start = decision & candidate_enable_q & ~frame_active_q;
  assign frame_drop = decision & candidate_enable_q & frame_active_q;
  assign slot = frame_start ? 6'd0 : slot_q;
  assign deciding = frame_start | (tick & frame_active_q & (tick_bank == slot_q[2:0]));
  assign first_slot = slot == 6'd0;
  assign final_slot = slot == FINAL_SLOT;
  assign need = first_slot ? FIRST_SLOT_WORDS : (final_slot ? FINAL_SLOT_WORDS : BANK_SLOT_WORDS);
  assign taken = deciding & (credits >= need);
  assign overrun = next_known_q & (frame_period_q > next_length_q);
  assign zero = ~frame_start & (frame_zero_q | bist_stop_q | overrun);
  assign number = frame_start ? candidate_number_q : frame_number_q;
  assign length = frame_start ? candidate_length_q : frame_length_q;
  assign reject = frame_start ? candidate_reject_q : frame_reject_q;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_zero_q <= 1'b0;
      overrun_q <= 1'b0;
      next_known_q <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_active_q <= 1'b1;
        frame_zero_q <= 1'b0;
        overrun_q <= 1'b0;
        next_known_q <= 1'b0;
      end else begin
        if (bist_stop_q && frame_active_q) begin
          frame_zero_q <= 1'b1;
        end
        if (message.start && frame_active_q && !next_known_q) begin
          next_known_q <= 1'b1;
        end
      end
      if (taken) begin
        if (zero) begin
          overrun_q <= 1'b1;
        end
        if (final_slot) begin
          frame_active_q <= 1'b0;
        end
      end
    end
  end

  // settings of the frame
  clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_number_q <= '0;
      frame_length_q <= '0;
      frame_reject_q <= 1'b0;
    end else begin
      frame_number_q <= candidate_number_q;
      frame_length_q <= candidate_length_q;
      frame_reject_q <= candidate_reject_q;
    end
  end

  // periods since the frame started, saturating
  clock_gate u_period_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_start || (period_step && frame_active_q && frame_period_q != '1)),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (!rst_n || frame_start) begin
      frame_period_q <= '0;
    end else begin
      frame_period_q <= frame_period_q + LENGTH_WIDTH'(1);
    end
  end

  // length of the integration after the frame's own
  clock_gate u_next_length_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (!frame_start && message.start && frame_active_q && !next_known_q)),
    .test_enable (scan_en),
    .gated_clk   (next_length_clk)
  );

  always_ff @(posedge next_length_clk) begin
    if (!rst_n) begin
      next_length_q <= '0;
    end else begin
      next_length_q <= message.length;
    end
  end

  // slot and zero-filled slots of the frame, the last slot's own included in the trailer
  assign zero_total = zero_count_q + 6'(zero);

  clock_gate u_slot_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_start || taken),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      zero_count_q <= '0;
    end else begin
      slot_q <= taken ? slot + 6'd1 : 6'd0;
      zero_count_q <= frame_start ? 6'd0 : zero_total;
    end
  end

  // header and trailer
  clock_gate u_header_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (taken && first_slot)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_q <= '0;
    end else begin
      header_q <= {3'b101, reject, drop_count_q, number, length};
    end
  end

  clock_gate u_trailer_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (taken && final_slot)),
    .test_enable (scan_en),
    .gated_clk   (trailer_clk)
  );

  always_ff @(posedge trailer_clk) begin
    if (!rst_n) begin
      trailer_overrun_q <= 1'b0;
      trailer_count_q <= '0;
    end else begin
      trailer_overrun_q <= overrun_q | zero;
      trailer_count_q <= zero_total;
    end
  end

  // credits for the words in flight and in the fifo
  // the word taken at an edge joins credits_q one edge later, but every decision reads the sum, so the
  // count is exact and word_sent, which comes from the rd_ready port, reaches a single flop
  assign credits = credits_q + 7'(returned_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= FULL_CREDITS;
      returned_q <= 1'b0;
    end else begin
      credits_q <= credits - (taken ? need : 7'd0);
      returned_q <= word_sent;
    end
  end

  // frames dropped, and integrations cancelled by bist, since the last header
  assign drop = frame_drop | (cancel & message.enable);
  assign drop_sum = {1'b0, drop_count_q} + {7'd0, drop};
  assign drop_total = drop_sum[7] ? '1 : drop_sum[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else if (taken && first_slot) begin
      drop_count_q <= {6'd0, drop};
    end else begin
      drop_count_q <= drop_total;
    end
  end

  // commands to the banks and the zero-lag words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= '0;
      ixq_send_q <= 1'b0;
    end else begin
      command_q.valid <= taken & ~zero & ~final_slot;
      command_q.bank <= slot[2:0];
      command_q.half <= number[0];
      command_q.word <= 8'(WINDOW_WORDS * slot[5:3]);
      ixq_send_q <= taken & ~zero & final_slot;
    end
  end

  // header, zero fill and trailer, timed to meet the collected words at the fifo
  assign launch = pend_valid_q & (pend_timer_q == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_timer_q <= '0;
      pend_header_q <= 1'b0;
      pend_zero_q <= 1'b0;
      pend_final_q <= 1'b0;
      insert_active_q <= 1'b0;
      insert_count_q <= '0;
      insert_header_q <= 1'b0;
      insert_zero_q <= 1'b0;
      insert_final_q <= 1'b0;
    end else begin
      if (taken) begin
        pend_valid_q <= 1'b1;
        pend_timer_q <= INSERT_DELAY;
        pend_header_q <= first_slot;
        pend_zero_q <= zero;
        pend_final_q <= final_slot;
      end else if (pend_valid_q) begin
        if (pend_timer_q == 3'd0) begin
          pend_valid_q <= 1'b0;
        end else begin
          pend_timer_q <= pend_timer_q - 3'd1;
        end
      end
      if (launch) begin
        insert_active_q <= 1'b1;
        insert_count_q <= '0;
        insert_header_q <= pend_header_q;
        insert_zero_q <= pend_zero_q;
        insert_final_q <= pend_final_q;
      end else if (insert_active_q) begin
        insert_count_q <= insert_count_q + 5'd1;
        if (insert_count_q == INSERT_END) begin
          insert_active_q <= 1'b0;
        end
      end
    end
  end

  assign header_word = insert_active_q & insert_header_q & (insert_count_q == 5'd0);
  assign zero_word = insert_active_q & insert_zero_q & (insert_count_q != 5'd0)
                   & (insert_final_q ? (insert_count_q < TRAILER_COUNT) : 1'b1);
  assign trailer_word = insert_active_q & insert_final_q & (insert_count_q == TRAILER_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid_q <= 1'b0;
      insert_last_q <= 1'b0;
      insert_data_q <= '0;
    end else begin
      insert_valid_q <= header_word | zero_word | trailer_word;
      insert_last_q <= trailer_word;
      if (header_word) begin
        insert_data_q <= header_q;
      end else if (trailer_word) begin
        insert_data_q <= {3'b110, 22'd0, trailer_count_q, trailer_overrun_q};
      end else begin
        insert_data_q <= '0;
      end
    end
  end

  assign read_command = command_q;
  assign ixq_send = ixq_send_q;
  assign insert_valid = insert_valid_q;
  assign insert_last = insert_last_q;
  assign insert_data = insert_data_q;

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the units around this one uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]              check_reset_edges = '0;
  logic                    check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (check_reset_edges == 2'd2) begin
        check_armed <= 1'b1;
      end else begin
        check_reset_edges <= check_reset_edges + 2'd1;
      end
    end else begin
      check_reset_edges <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n) begin
      credit_range: assert (credits <= FULL_CREDITS)
        else $error("readout credits outside 0 to 64");
      no_frame_in_bist: assert (!(frame_start && bist_stop_q))
        else $error("readout frame started while bist stops the readout");
    end
  end

endmodule
