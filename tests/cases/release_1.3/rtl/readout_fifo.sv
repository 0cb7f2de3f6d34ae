module readout_fifo
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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

  logic [ENTRY_WIDTH-1:0]   entry_q [FIFO_WORDS];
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
  logic                     stored;
  logic                     advance;
  logic                     fetch;
  logic                     out_free;
  logic [ENTRY_WIDTH-1:0]   out_next;

  // at most one source has a word in any cycle
  assign write_valid = north_valid | south_valid | insert_valid;
  assign write_last = insert_valid & insert_last;
  assign write_data = ({WORD_WIDTH{north_valid}} & north_data)
                    | ({WORD_WIDTH{south_valid}} & south_data)
                    | ({WORD_WIDTH{insert_valid}} & insert_data);

  // words pass from the array to a head register and then to the output pair (out and spare), which
  // takes the head word only while it has a free place at the start of the cycle. rd_ready then only
  // chooses whether out holds or loads a word already in a register, so its 4.7 ns path stays short.
  assign stored = count_q != '0;
  assign advance = head_valid_q & ~(out_valid_q & spare_valid_q);
  assign fetch = stored & (~head_valid_q | advance);
  assign out_free = ~out_valid_q | rd_ready;
  assign out_next = spare_valid_q ? spare_q : head_q;

  // array
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_q[write_pointer_q] <= {write_last, write_data};
    end
  end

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

  // head register, read from the array by the registered pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (fetch) begin
      head_valid_q <= 1'b1;
    end else if (advance) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      head_q <= entry_q[read_pointer_q];
    end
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

  always_ff @(posedge clk) begin
    if (advance) begin
      spare_q <= head_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= spare_valid_q | advance;
    end
  end

  // out loads only a real word, so rd_last and rd_data stay known between frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (out_free && (spare_valid_q || advance)) begin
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
