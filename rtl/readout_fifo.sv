module readout_fifo
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  north_valid,
  input  logic [WORD_WIDTH-1:0] north_data,
  input  logic                  south_valid,
  input  logic [WORD_WIDTH-1:0] south_data,
  input  logic                  insert_valid,
  input  logic                  insert_last,
  input  logic [WORD_WIDTH-1:0] insert_data,
  input  logic                  rd_ready,
  output logic                  rd_valid,
  output logic                  rd_last,
  output logic [WORD_WIDTH-1:0] rd_data
);

  localparam int POINTER_WIDTH = $clog2(FIFO_WORDS);
  localparam int ENTRY_WIDTH = WORD_WIDTH + 1;
  localparam int GROUPS = 4;
  localparam int GROUP_WORDS = FIFO_WORDS / GROUPS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  logic [ENTRY_WIDTH-1:0]   entries [FIFO_WORDS];
  logic [ENTRY_WIDTH-1:0]   staged [GROUPS];
  logic                     staged_valid_q;
  logic [POINTER_WIDTH-1:0] staged_pointer_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic                     head_valid_q;
  logic [ENTRY_WIDTH-1:0]   head_q;
  logic                     spare_valid_q;
  logic [ENTRY_WIDTH-1:0]   spare_q;
  logic                     out_valid_q;
  logic [ENTRY_WIDTH-1:0]   out_q;

  logic                     write_valid;
  logic                     write_last;
  logic [WORD_WIDTH-1:0]    write_data;
  logic [GROUP_WIDTH-1:0]   write_group;
  logic [GROUP_WIDTH-1:0]   read_group;
  logic                     forward;
  logic [ENTRY_WIDTH-1:0]   head_next;
  logic                     stored;
  logic                     advance;
  logic                     fetch;
  logic                     out_free;
  logic                     out_load;
  logic [ENTRY_WIDTH-1:0]   out_next;
  logic                     head_clk;
  logic                     spare_clk;
  logic                     out_clk;

  // at most one source has a word in any cycle
  assign write_valid = north_valid | south_valid | insert_valid;
  assign write_last = insert_valid & insert_last;
  assign write_data = ({WORD_WIDTH{north_valid}} & north_data)
                    | ({WORD_WIDTH{south_valid}} & south_data)
                    | ({WORD_WIDTH{insert_valid}} & insert_data);

  // words pass from the array to a head register and then to the output pair (out and spare), which
  // takes the head word only while it has a free place at the start of the cycle. rd_ready then only
  // decides whether the clock of out opens, so its 4.7 ns path stays short.
  assign stored = count_q != '0;
  assign advance = head_valid_q & ~(out_valid_q & spare_valid_q);
  assign fetch = stored & (~head_valid_q | advance);
  assign out_free = ~out_valid_q | rd_ready;
  assign out_load = out_free & (spare_valid_q | advance);
  assign out_next = spare_valid_q ? spare_q : head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + POINTER_WIDTH'(1);
      end
      if (fetch) begin
        read_pointer_q <= read_pointer_q + POINTER_WIDTH'(1);
      end
      if (write_valid && !fetch) begin
        count_q <= count_q + (POINTER_WIDTH + 1)'(1);
      end else if (fetch && !write_valid) begin
        count_q <= count_q - (POINTER_WIDTH + 1)'(1);
      end
    end
  end

  // A word waits one edge in the write register of its group of 16 before it enters the array, so a write
  // data bit drives four registers and each of them 16 words. A fetch of the word written at the last edge
  // takes it from its write register, so the ports see the same timing as with a direct write.
  assign write_group = write_pointer_q[POINTER_WIDTH-1 -: GROUP_WIDTH];

  // without reset, because the array takes a word in reset as well
  always_ff @(posedge clk) begin
    staged_valid_q <= write_valid;
    staged_pointer_q <= write_pointer_q;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                   stage_clk;
    logic [ENTRY_WIDTH-1:0] stage_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid && write_group == GROUP_WIDTH'(group)),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= {write_last, write_data};
    end

    assign staged[group] = stage_q;

    for (genvar index = 0; index < GROUP_WORDS; index++) begin : g_word
      localparam int WORD = group * GROUP_WORDS + index;

      logic                   word_clk;
      logic [ENTRY_WIDTH-1:0] entry_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (staged_valid_q && staged_pointer_q == POINTER_WIDTH'(WORD)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        entry_q <= stage_q;
      end

      assign entries[WORD] = entry_q;
    end
  end

  // head register, read from the array by the registered pointer
  assign read_group = read_pointer_q[POINTER_WIDTH-1 -: GROUP_WIDTH];
  assign forward = staged_valid_q & (staged_pointer_q == read_pointer_q);
  assign head_next = forward ? staged[read_group] : entries[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (fetch) begin
      head_valid_q <= 1'b1;
    end else if (advance) begin
      head_valid_q <= 1'b0;
    end
  end

  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  // output pair: out drives the port, spare holds the word behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
    end else if (out_free) begin
      spare_valid_q <= spare_valid_q & advance;
    end else begin
      spare_valid_q <= spare_valid_q | advance;
    end
  end

  clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= head_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= spare_valid_q | advance;
    end
  end

  // out loads only a real word, so rd_last and rd_data stay known between frames
  clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else begin
      out_q <= out_next;
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_last = out_q[WORD_WIDTH];
  assign rd_data = out_q[WORD_WIDTH-1:0];

  // words in the array and the three registers, which the credits hold to the array's size
  localparam int HELD_WIDTH = POINTER_WIDTH + 2;

  logic [HELD_WIDTH-1:0]    held;

  assign held = HELD_WIDTH'(count_q) + HELD_WIDTH'(head_valid_q)
              + HELD_WIDTH'(spare_valid_q) + HELD_WIDTH'(out_valid_q);

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the units around this one uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]               check_reset_edges = '0;
  logic                     check_armed = 1'b0;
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
      fifo_one_write: assert (!(north_valid && south_valid) && !(insert_valid && (north_valid || south_valid)))
        else $error("more than one word enters the readout fifo in one cycle");
      fifo_overflow: assert (!(write_valid && !fetch && count_q == (POINTER_WIDTH + 1)'(FIFO_WORDS)))
        else $error("readout fifo overflows");
      fifo_held: assert (held <= HELD_WIDTH'(FIFO_WORDS))
        else $error("readout fifo holds more words than the credits allow");
    end
  end

endmodule
