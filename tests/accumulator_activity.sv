module accumulator_activity
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 advance,
  input  logic [ROW_WORDS-1:0]                 restart,
  input  logic [ACCUMULATOR_WIDTH-1:0]         values [ROW_WORDS]
);

  localparam int WIDTH = ACCUMULATOR_WIDTH;

  longint unsigned                 edges = 0;
  longint unsigned                 valid_edges = 0;
  longint unsigned                 reset_edges = 0;
  longint unsigned                 take_edges = 0;
  longint unsigned                 bit_changes [WIDTH];
  longint unsigned                 word_carries [WIDTH];
  longint unsigned                 word_open [WIDTH];
  longint unsigned                 row_open [WIDTH];

  logic                            last_known = 1'b0;
  logic                            last_reset;
  logic                            last_advance;
  logic [ROW_WORDS-1:0]            last_restart;
  logic [WIDTH-1:0]                last_values [ROW_WORDS];

  initial begin
    for (int position = 0; position < WIDTH; position++) begin
      bit_changes[position] = 0;
      word_carries[position] = 0;
      word_open[position] = 0;
      row_open[position] = 0;
    end
  end

  // The values read at an edge are the result of the edge before it. A gate split at bit k must open where a
  // valid sample moves bits k and up without a restart or reset, and opens anyway at a restart or reset.
  always @(posedge clk) begin
    logic known;
    logic [WIDTH-1:0] change;
    logic carry;
    logic row_needs;

    known = !$isunknown({reset, advance, restart});
    for (int word = 0; word < ROW_WORDS; word++) begin
      known = known && !$isunknown(values[word]);
    end

    if (known && last_known) begin
      edges++;
      if (last_reset) reset_edges++;
      if (last_restart != '0) take_edges++;
      if (last_advance) valid_edges++;

      for (int split = 1; split < WIDTH; split++) begin
        row_needs = last_reset || (last_restart != '0);
        for (int word = 0; word < ROW_WORDS; word++) begin
          change = values[word] ^ last_values[word];
          carry = last_advance && !last_reset && !last_restart[word] && ((change >> split) != '0);
          if (carry) word_carries[split]++;
          if (carry || last_reset || last_restart[word]) word_open[split]++;
          row_needs = row_needs || carry;
        end
        if (row_needs) row_open[split]++;
      end

      if (last_advance) begin
        for (int word = 0; word < ROW_WORDS; word++) begin
          change = values[word] ^ last_values[word];
          for (int position = 0; position < WIDTH; position++) begin
            if (change[position]) bit_changes[position]++;
          end
        end
      end
    end

    last_known = known;
    last_reset = reset;
    last_advance = advance;
    last_restart = restart;
    for (int word = 0; word < ROW_WORDS; word++) begin
      last_values[word] = values[word];
    end
  end

  final begin
    string line;
    line = $sformatf("activity %m words %0d edges %0d valid %0d reset %0d take %0d", ROW_WORDS, edges,
                     valid_edges, reset_edges, take_edges);
    for (int position = 0; position < WIDTH; position++) begin
      line = {line, $sformatf(" bit%0d %0d", position, bit_changes[position])};
    end
    for (int split = 1; split < WIDTH; split++) begin
      line = {line, $sformatf(" carry%0d %0d word%0d %0d row%0d %0d", split, word_carries[split], split,
                              word_open[split], split, row_open[split])};
    end
    $display("%s", line);
  end

endmodule

bind engine_baseline_row accumulator_activity u_accumulator_activity (
  .clk(clk),
  .reset(reset),
  .advance(advance),
  .restart(restart),
  .values(values)
);
