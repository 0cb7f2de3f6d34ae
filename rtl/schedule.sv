module schedule
  import top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LENGTH_WIDTH-1:0] pending_length,
  input  logic                    pending_enable,
  input  logic                    pending_reject,
  input  logic                    bist_hold,
  output logic                    apply,
  output logic [ENGINES-1:0]      dump_start,
  output period_info_t            period,
  output integration_message_t    message,
  output logic                    integration_start,
  output logic                    integration_end
);

  // engines 2 and 3 get their pulse one edge early and a relay at mid-die
  function automatic logic [7:0] start_count(input int engine);
    int lead;
    lead = (engine >= 2) ? 1 : 0;
    return 8'((64 * engine + 255 - lead) % 256);
  endfunction

  logic [7:0]              count_q;
  logic                    warmup_q;
  logic                    active_q;
  logic [LENGTH_WIDTH-1:0] remaining_q;
  logic [7:0]              next_number_q;
  logic [7:0]              number_q;
  logic [LENGTH_WIDTH-1:0] length_q;
  logic                    enable_q;
  logic                    reject_q;
  logic                    integrating_q;
  logic                    first_q;
  logic                    half_q;
  logic                    start_q;
  logic                    last_q;
  logic                    end_q;
  logic [ENGINES-1:0]      dump_start_q;

  logic boundary;
  logic ending;
  logic start;
  logic stepping;
  logic cancel;
  logic integration_clk;
  logic remaining_clk;

  // boundary is the edge at which the period count returns to 0
  assign boundary = count_q == 8'd255;
  assign ending = active_q & (remaining_q == LENGTH_WIDTH'(1));
  assign start = boundary & ~warmup_q & ~bist_hold & (~active_q | ending);
  assign stepping = boundary & active_q & ~ending & ~bist_hold;
  assign cancel = bist_hold & active_q;
  assign apply = start;

  // period count and integrations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd255;
      warmup_q <= 1'b1;
      active_q <= 1'b0;
    end else begin
      count_q <= count_q + 8'd1;
      if (boundary) begin
        warmup_q <= 1'b0;
      end
      if (cancel) begin
        active_q <= 1'b0;
      end else if (start) begin
        active_q <= 1'b1;
      end
    end
  end

  // integration settings, loaded at its start
  clock_gate u_integration_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (scan_en),
    .gated_clk   (integration_clk)
  );

  always_ff @(posedge integration_clk) begin
    if (!rst_n) begin
      next_number_q <= '0;
      number_q <= '0;
      length_q <= '0;
      enable_q <= 1'b0;
      reject_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      number_q <= next_number_q;
      next_number_q <= next_number_q + 8'd1;
      length_q <= pending_length;
      enable_q <= pending_enable;
      reject_q <= pending_reject;
      half_q <= next_number_q[0];
    end
  end

  // periods left in the integration
  clock_gate u_remaining_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start || stepping),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
    end else if (start) begin
      remaining_q <= pending_length;
    end else begin
      remaining_q <= remaining_q - LENGTH_WIDTH'(1);
    end
  end

  // period state for the banks and messages for the readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrating_q <= 1'b0;
      first_q <= 1'b0;
      start_q <= 1'b0;
      last_q <= 1'b0;
      end_q <= 1'b0;
      dump_start_q <= '0;
    end else begin
      if (cancel) begin
        integrating_q <= 1'b0;
      end else if (boundary) begin
        integrating_q <= start | stepping;
      end
      if (boundary) begin
        first_q <= start;
      end
      start_q <= start;
      last_q <= stepping & (remaining_q == LENGTH_WIDTH'(2));
      end_q <= start & active_q;
      for (int engine = 0; engine < ENGINES; engine++) begin
        dump_start_q[engine] <= count_q == start_count(engine);
      end
    end
  end

  assign dump_start = dump_start_q;
  assign period.integrating = integrating_q;
  assign period.first = first_q;
  assign period.half = half_q;
  assign message.start = start_q;
  assign message.last = last_q;
  assign message.number = number_q;
  assign message.length = length_q;
  assign message.enable = enable_q;
  assign message.reject = reject_q;
  assign integration_start = start_q;
  assign integration_end = end_q;

endmodule
