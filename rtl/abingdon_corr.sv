module abingdon_corr
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_in_valid,
  input  logic        smp_in_flag,
  input  logic [63:0] smp_in_data,
  output logic        fwd_valid,
  output logic        fwd_flag,
  output logic [63:0] fwd_data,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  input  logic        bist_en,
  output logic        bist_done,
  output logic [7:0]  bist_pass,
  input  logic        scan_en,
  // bits 27 to 24 belong to the top's own chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0] scan_out
);

  localparam int WORD_BUS = INPUT_WIDTH + 2;
  localparam int POSITIONS = BANKS / 2;

  logic [REGIONS-1:0]            region_rst_n;
  logic                          word_valid;
  logic                          word_flag;
  logic [INPUT_WIDTH-1:0]       word_data;
  logic                          config_valid;
  logic [CONFIG_WIDTH-1:0]       config_data;
  logic [WORD_BUS-1:0]           mid_word;
  logic [WORD_BUS-1:0]           east_word;
  logic [LENGTH_WIDTH-1:0]       pending_length;
  logic                          pending_enable;
  logic                          pending_reject;
  logic                          apply;
  logic [ENGINES-1:0]            dump_start;
  logic [ENGINES-1:0]            engine_dump_start;
  period_info_t                  period;
  integration_message_t          message;
  integration_message_t          message_mid;
  integration_message_t          message_east;
  logic                          integration_start;
  logic                          integration_end;
  logic [ENGINES-1:0]            smp_valid;
  logic [ENGINE_SAMPLE_WIDTH-1:0] smp_data [ENGINES];
  logic [ENGINES-1:0]            staged_dump_start;
  logic [ENGINES-1:0]            dump_a_valid;
  logic [DUMP_WIDTH-1:0]         dump_a_data [ENGINES];
  logic [ENGINES-1:0]            dump_b_valid;
  logic [DUMP_WIDTH-1:0]         dump_b_data [ENGINES];
  period_info_t                  north_period [POSITIONS + 1];
  period_info_t                  south_period [POSITIONS + 1];
  logic                          bist_hold;
  logic                          bist_mode;
  march_command_t                march_command;
  bist_broadcast_t               bist_broadcast;
  bist_broadcast_t               bist_north;
  bist_broadcast_t               bist_south;
  logic [BANKS-1:0]              bank_fail;
  logic [POSITIONS-1:0]          north_fail;
  logic [POSITIONS-1:0]          south_fail;
  logic [BANKS-1:0]              returned_fail;
  logic                          stop_mid;
  logic                          stop_east;
  read_command_t                 read_command;
  read_command_t                 command_east;
  read_command_t                 command_north;
  read_command_t                 command_south;
  logic                          ixq_send;
  logic                          ixq_send_east;
  logic                          ixq_send_mid;
  logic                          ixq_send_west;
  logic                          ixq_valid;
  logic [WORD_WIDTH-1:0]         ixq_data;
  logic [BANKS-1:0]              bank_dump_valid;
  logic [DUMP_WIDTH-1:0]         bank_dump_data [BANKS];
  period_info_t                  bank_period [BANKS];
  read_command_t                 bank_command [BANKS];
  bist_broadcast_t               bank_bist [BANKS];
  logic [BANKS-1:0]              bank_word_valid;
  logic [WORD_WIDTH-1:0]         bank_word_data [BANKS];
  logic [WORD_WIDTH-1:0]         bank_dout0 [BANKS];
  logic [BANKS-1:0]              port0_check;
  logic [BANKS-1:0]              port0_value;
  logic [BANKS-1:0]              port0_odd;
  logic [BANKS-1:0]              port0_background;
  logic [BANKS-1:0]              port0_clear;
  logic [BANKS-1:0]              port0_fail;
  logic [POSITIONS:0]            north_valid;
  logic [WORD_WIDTH-1:0]         north_data [POSITIONS + 1];
  logic [POSITIONS:0]            south_valid;
  logic [WORD_WIDTH-1:0]         south_data [POSITIONS + 1];
  logic                          insert_valid;
  logic                          insert_last;
  logic [WORD_WIDTH-1:0]         insert_data;

  // reset
  reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .region_rst_n (region_rst_n)
  );

  // input stage and forward path
  input_stage u_input_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_in_valid (smp_in_valid),
    .smp_in_flag  (smp_in_flag),
    .smp_in_data  (smp_in_data),
    .word_valid   (word_valid),
    .word_flag    (word_flag),
    .word_data    (word_data),
    .config_valid (config_valid),
    .config_data  (config_data)
  );

  forward_stage #(
    .WIDTH (WORD_BUS)
  ) u_forward_mid (
    .clk (clk),
    .d   ({word_valid, word_flag, word_data}),
    .q   (mid_word)
  );

  forward_stage #(
    .WIDTH (WORD_BUS)
  ) u_forward_east (
    .clk (clk),
    .d   (mid_word),
    .q   (east_word)
  );

  assign fwd_valid = east_word[WORD_BUS-1];
  assign fwd_flag = east_word[WORD_BUS-2];
  assign fwd_data = east_word[INPUT_WIDTH-1:0];

  // configuration and schedule
  config_decoder u_config_decoder (
    .clk            (clk),
    .rst_n          (region_rst_n[REGION_WEST]),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .apply          (apply),
    .pending_length (pending_length),
    .pending_enable (pending_enable),
    .pending_reject (pending_reject)
  );

  schedule u_schedule (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_WEST]),
    .scan_en           (scan_en),
    .pending_length    (pending_length),
    .pending_enable    (pending_enable),
    .pending_reject    (pending_reject),
    .bist_hold         (bist_hold),
    .apply             (apply),
    .dump_start        (dump_start),
    .period            (period),
    .message           (message),
    .integration_start (integration_start),
    .integration_end   (integration_end)
  );

  // dump_start for engines 2 and 3 leaves the schedule one edge early and is relayed at mid-die
  pipeline_register #(
    .WIDTH (2)
  ) u_dump_start_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_ENGINE + 2]),
    .d     (dump_start[3:2]),
    .q     (engine_dump_start[3:2])
  );

  assign engine_dump_start[1:0] = dump_start[1:0];

  // sample fan-out and engines
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_fanout
    sample_fanout #(
      .ENGINE (engine)
    ) u_sample_fanout (
      .clk               (clk),
      .rst_n             (region_rst_n[REGION_ENGINE + engine]),
      .word_valid        (mid_word[WORD_BUS-1]),
      .word_flag         (mid_word[WORD_BUS-2]),
      .word_data         (mid_word[INPUT_WIDTH-1:0]),
      .dump_start        (engine_dump_start[engine]),
      .smp_valid         (smp_valid[engine]),
      .smp_data          (smp_data[engine]),
      .engine_dump_start (staged_dump_start[engine])
    );
  end

  corr_engine u_engine0 (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_ENGINE + 0]),
    .smp_valid    (smp_valid[0]),
    .smp_data     (smp_data[0]),
    .dump_start   (staged_dump_start[0]),
    .dump_a_valid (dump_a_valid[0]),
    .dump_a_data  (dump_a_data[0]),
    .dump_b_valid (dump_b_valid[0]),
    .dump_b_data  (dump_b_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  corr_engine u_engine1 (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_ENGINE + 1]),
    .smp_valid    (smp_valid[1]),
    .smp_data     (smp_data[1]),
    .dump_start   (staged_dump_start[1]),
    .dump_a_valid (dump_a_valid[1]),
    .dump_a_data  (dump_a_data[1]),
    .dump_b_valid (dump_b_valid[1]),
    .dump_b_data  (dump_b_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  corr_engine u_engine2 (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_ENGINE + 2]),
    .smp_valid    (smp_valid[2]),
    .smp_data     (smp_data[2]),
    .dump_start   (staged_dump_start[2]),
    .dump_a_valid (dump_a_valid[2]),
    .dump_a_data  (dump_a_data[2]),
    .dump_b_valid (dump_b_valid[2]),
    .dump_b_data  (dump_b_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  corr_engine u_engine3 (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_ENGINE + 3]),
    .smp_valid    (smp_valid[3]),
    .smp_data     (smp_data[3]),
    .dump_start   (staged_dump_start[3]),
    .dump_a_valid (dump_a_valid[3]),
    .dump_a_data  (dump_a_data[3]),
    .dump_b_valid (dump_b_valid[3]),
    .dump_b_data  (dump_b_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  assign scan_out[27:24] = 4'd0;

  // zero-lag products, west
  ixq_accumulator u_ixq_accumulator (
    .clk               (clk),
    .rst_n             (region_rst_n[REGION_WEST]),
    .word_valid        (word_valid),
    .word_flag         (word_flag),
    .word_data         (word_data),
    .integration_start (integration_start),
    .integration_end   (integration_end),
    .send              (ixq_send_west),
    .out_valid         (ixq_valid),
    .out_data          (ixq_data)
  );

  // period state along both inner channels, one relay beside each bank pair
  assign north_period[0] = period;
  assign south_period[0] = period;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_period
    pipeline_register #(
      .WIDTH ($bits(period_info_t))
    ) u_north (
      .clk   (clk),
      .rst_n (region_rst_n[REGION_BANK + 2 * position]),
      .d     (north_period[position]),
      .q     (north_period[position + 1])
    );

    pipeline_register #(
      .WIDTH ($bits(period_info_t))
    ) u_south (
      .clk   (clk),
      .rst_n (region_rst_n[REGION_BANK + 2 * position + 1]),
      .d     (south_period[position]),
      .q     (south_period[position + 1])
    );
  end

  // bist controller, south inner channel
  bist_controller u_bist_controller (
    .clk       (clk),
    .rst_n     (region_rst_n[REGION_BIST]),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bank_fail (returned_fail),
    .hold      (bist_hold),
    .mode      (bist_mode),
    .command   (march_command),
    .bist_done (bist_done),
    .bist_pass (bist_pass)
  );

  assign bist_broadcast.stop = bist_hold;
  assign bist_broadcast.mode = bist_mode;
  assign bist_broadcast.command = march_command;

  pipeline_register #(
    .WIDTH ($bits(bist_broadcast_t))
  ) u_bist_north_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BIST]),
    .d     (bist_broadcast),
    .q     (bist_north)
  );

  pipeline_register #(
    .WIDTH ($bits(bist_broadcast_t))
  ) u_bist_south_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BIST]),
    .d     (bist_broadcast),
    .q     (bist_south)
  );

  pipeline_register #(
    .WIDTH (POSITIONS)
  ) u_fail_north_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BIST]),
    .d     ({bank_fail[6], bank_fail[4], bank_fail[2], bank_fail[0]}),
    .q     (north_fail)
  );

  pipeline_register #(
    .WIDTH (POSITIONS)
  ) u_fail_south_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BIST]),
    .d     ({bank_fail[7], bank_fail[5], bank_fail[3], bank_fail[1]}),
    .q     (south_fail)
  );

  for (genvar position = 0; position < POSITIONS; position++) begin : g_fail
    assign returned_fail[2 * position] = north_fail[position];
    assign returned_fail[2 * position + 1] = south_fail[position];
  end

  // readout control from the east, two relays to the banks and three to the zero-lag words
  pipeline_register #(
    .WIDTH ($bits(integration_message_t))
  ) u_message_mid_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BANK + 2]),
    .d     (message),
    .q     (message_mid)
  );

  pipeline_register #(
    .WIDTH ($bits(integration_message_t))
  ) u_message_east_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_READOUT]),
    .d     (message_mid),
    .q     (message_east)
  );

  pipeline_register #(
    .WIDTH (1)
  ) u_stop_mid_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BIST]),
    .d     (bist_hold),
    .q     (stop_mid)
  );

  pipeline_register #(
    .WIDTH (1)
  ) u_stop_east_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_READOUT]),
    .d     (stop_mid),
    .q     (stop_east)
  );

  readout_sequencer u_readout_sequencer (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_READOUT]),
    .scan_en      (scan_en),
    .message      (message_east),
    .bist_stop    (stop_east),
    .word_sent    (rd_valid & rd_ready),
    .read_command (read_command),
    .ixq_send     (ixq_send),
    .insert_valid (insert_valid),
    .insert_last  (insert_last),
    .insert_data  (insert_data)
  );

  pipeline_register #(
    .WIDTH ($bits(read_command_t))
  ) u_command_east_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_READOUT]),
    .d     (read_command),
    .q     (command_east)
  );

  pipeline_register #(
    .WIDTH ($bits(read_command_t))
  ) u_command_north_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BANK + 4]),
    .d     (command_east),
    .q     (command_north)
  );

  pipeline_register #(
    .WIDTH ($bits(read_command_t))
  ) u_command_south_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BANK + 5]),
    .d     (command_east),
    .q     (command_south)
  );

  pipeline_register #(
    .WIDTH (1)
  ) u_ixq_send_east_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_READOUT]),
    .d     (ixq_send),
    .q     (ixq_send_east)
  );

  pipeline_register #(
    .WIDTH (1)
  ) u_ixq_send_mid_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_BANK + 2]),
    .d     (ixq_send_east),
    .q     (ixq_send_mid)
  );

  pipeline_register #(
    .WIDTH (1)
  ) u_ixq_send_west_relay (
    .clk   (clk),
    .rst_n (region_rst_n[REGION_WEST]),
    .d     (ixq_send_mid),
    .q     (ixq_send_west)
  );

  // bank b takes stream A of engine b/2 when even and stream B when odd
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_route
    if (bank % 2 == 0) begin : g_north
      assign bank_dump_valid[bank] = dump_a_valid[bank / 2];
      assign bank_dump_data[bank] = dump_a_data[bank / 2];
      assign bank_period[bank] = north_period[bank / 2 + 1];
      assign bank_command[bank] = command_north;
      assign bank_bist[bank] = bist_north;
    end else begin : g_south
      assign bank_dump_valid[bank] = dump_b_valid[bank / 2];
      assign bank_dump_data[bank] = dump_b_data[bank / 2];
      assign bank_period[bank] = south_period[bank / 2 + 1];
      assign bank_command[bank] = command_south;
      assign bank_bist[bank] = bist_south;
    end
  end

  // bank units beside each read port, port-0 units in the die-edge strip
  bank_unit #(
    .BANK (0)
  ) u_bank0 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 0]),
    .dump_valid       (bank_dump_valid[0]),
    .dump_data        (bank_dump_data[0]),
    .period           (bank_period[0]),
    .read_command     (bank_command[0]),
    .bist             (bank_bist[0]),
    .port0_fail       (port0_fail[0]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[0]),
    .word_data        (bank_word_data[0]),
    .dout0            (bank_dout0[0]),
    .port0_check      (port0_check[0]),
    .port0_value      (port0_value[0]),
    .port0_odd        (port0_odd[0]),
    .port0_background (port0_background[0]),
    .port0_clear      (port0_clear[0]),
    .bist_fail        (bank_fail[0])
  );

  port0_capture u_port0_capture0 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 0]),
    .dout0      (bank_dout0[0]),
    .check      (port0_check[0]),
    .value      (port0_value[0]),
    .odd        (port0_odd[0]),
    .background (port0_background[0]),
    .clear      (port0_clear[0]),
    .fail       (port0_fail[0])
  );

  bank_unit #(
    .BANK (1)
  ) u_bank1 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 1]),
    .dump_valid       (bank_dump_valid[1]),
    .dump_data        (bank_dump_data[1]),
    .period           (bank_period[1]),
    .read_command     (bank_command[1]),
    .bist             (bank_bist[1]),
    .port0_fail       (port0_fail[1]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[1]),
    .word_data        (bank_word_data[1]),
    .dout0            (bank_dout0[1]),
    .port0_check      (port0_check[1]),
    .port0_value      (port0_value[1]),
    .port0_odd        (port0_odd[1]),
    .port0_background (port0_background[1]),
    .port0_clear      (port0_clear[1]),
    .bist_fail        (bank_fail[1])
  );

  port0_capture u_port0_capture1 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 1]),
    .dout0      (bank_dout0[1]),
    .check      (port0_check[1]),
    .value      (port0_value[1]),
    .odd        (port0_odd[1]),
    .background (port0_background[1]),
    .clear      (port0_clear[1]),
    .fail       (port0_fail[1])
  );

  bank_unit #(
    .BANK (2)
  ) u_bank2 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 2]),
    .dump_valid       (bank_dump_valid[2]),
    .dump_data        (bank_dump_data[2]),
    .period           (bank_period[2]),
    .read_command     (bank_command[2]),
    .bist             (bank_bist[2]),
    .port0_fail       (port0_fail[2]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[2]),
    .word_data        (bank_word_data[2]),
    .dout0            (bank_dout0[2]),
    .port0_check      (port0_check[2]),
    .port0_value      (port0_value[2]),
    .port0_odd        (port0_odd[2]),
    .port0_background (port0_background[2]),
    .port0_clear      (port0_clear[2]),
    .bist_fail        (bank_fail[2])
  );

  port0_capture u_port0_capture2 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 2]),
    .dout0      (bank_dout0[2]),
    .check      (port0_check[2]),
    .value      (port0_value[2]),
    .odd        (port0_odd[2]),
    .background (port0_background[2]),
    .clear      (port0_clear[2]),
    .fail       (port0_fail[2])
  );

  bank_unit #(
    .BANK (3)
  ) u_bank3 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 3]),
    .dump_valid       (bank_dump_valid[3]),
    .dump_data        (bank_dump_data[3]),
    .period           (bank_period[3]),
    .read_command     (bank_command[3]),
    .bist             (bank_bist[3]),
    .port0_fail       (port0_fail[3]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[3]),
    .word_data        (bank_word_data[3]),
    .dout0            (bank_dout0[3]),
    .port0_check      (port0_check[3]),
    .port0_value      (port0_value[3]),
    .port0_odd        (port0_odd[3]),
    .port0_background (port0_background[3]),
    .port0_clear      (port0_clear[3]),
    .bist_fail        (bank_fail[3])
  );

  port0_capture u_port0_capture3 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 3]),
    .dout0      (bank_dout0[3]),
    .check      (port0_check[3]),
    .value      (port0_value[3]),
    .odd        (port0_odd[3]),
    .background (port0_background[3]),
    .clear      (port0_clear[3]),
    .fail       (port0_fail[3])
  );

  bank_unit #(
    .BANK (4)
  ) u_bank4 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 4]),
    .dump_valid       (bank_dump_valid[4]),
    .dump_data        (bank_dump_data[4]),
    .period           (bank_period[4]),
    .read_command     (bank_command[4]),
    .bist             (bank_bist[4]),
    .port0_fail       (port0_fail[4]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[4]),
    .word_data        (bank_word_data[4]),
    .dout0            (bank_dout0[4]),
    .port0_check      (port0_check[4]),
    .port0_value      (port0_value[4]),
    .port0_odd        (port0_odd[4]),
    .port0_background (port0_background[4]),
    .port0_clear      (port0_clear[4]),
    .bist_fail        (bank_fail[4])
  );

  port0_capture u_port0_capture4 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 4]),
    .dout0      (bank_dout0[4]),
    .check      (port0_check[4]),
    .value      (port0_value[4]),
    .odd        (port0_odd[4]),
    .background (port0_background[4]),
    .clear      (port0_clear[4]),
    .fail       (port0_fail[4])
  );

  bank_unit #(
    .BANK (5)
  ) u_bank5 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 5]),
    .dump_valid       (bank_dump_valid[5]),
    .dump_data        (bank_dump_data[5]),
    .period           (bank_period[5]),
    .read_command     (bank_command[5]),
    .bist             (bank_bist[5]),
    .port0_fail       (port0_fail[5]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[5]),
    .word_data        (bank_word_data[5]),
    .dout0            (bank_dout0[5]),
    .port0_check      (port0_check[5]),
    .port0_value      (port0_value[5]),
    .port0_odd        (port0_odd[5]),
    .port0_background (port0_background[5]),
    .port0_clear      (port0_clear[5]),
    .bist_fail        (bank_fail[5])
  );

  port0_capture u_port0_capture5 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 5]),
    .dout0      (bank_dout0[5]),
    .check      (port0_check[5]),
    .value      (port0_value[5]),
    .odd        (port0_odd[5]),
    .background (port0_background[5]),
    .clear      (port0_clear[5]),
    .fail       (port0_fail[5])
  );

  bank_unit #(
    .BANK (6)
  ) u_bank6 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 6]),
    .dump_valid       (bank_dump_valid[6]),
    .dump_data        (bank_dump_data[6]),
    .period           (bank_period[6]),
    .read_command     (bank_command[6]),
    .bist             (bank_bist[6]),
    .port0_fail       (port0_fail[6]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[6]),
    .word_data        (bank_word_data[6]),
    .dout0            (bank_dout0[6]),
    .port0_check      (port0_check[6]),
    .port0_value      (port0_value[6]),
    .port0_odd        (port0_odd[6]),
    .port0_background (port0_background[6]),
    .port0_clear      (port0_clear[6]),
    .bist_fail        (bank_fail[6])
  );

  port0_capture u_port0_capture6 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 6]),
    .dout0      (bank_dout0[6]),
    .check      (port0_check[6]),
    .value      (port0_value[6]),
    .odd        (port0_odd[6]),
    .background (port0_background[6]),
    .clear      (port0_clear[6]),
    .fail       (port0_fail[6])
  );

  bank_unit #(
    .BANK (7)
  ) u_bank7 (
    .clk              (clk),
    .rst_n            (region_rst_n[REGION_BANK + 7]),
    .dump_valid       (bank_dump_valid[7]),
    .dump_data        (bank_dump_data[7]),
    .period           (bank_period[7]),
    .read_command     (bank_command[7]),
    .bist             (bank_bist[7]),
    .port0_fail       (port0_fail[7]),
    .scan_en          (scan_en),
    .word_valid       (bank_word_valid[7]),
    .word_data        (bank_word_data[7]),
    .dout0            (bank_dout0[7]),
    .port0_check      (port0_check[7]),
    .port0_value      (port0_value[7]),
    .port0_odd        (port0_odd[7]),
    .port0_background (port0_background[7]),
    .port0_clear      (port0_clear[7]),
    .bist_fail        (bank_fail[7])
  );

  port0_capture u_port0_capture7 (
    .clk        (clk),
    .rst_n      (region_rst_n[REGION_BANK + 7]),
    .dout0      (bank_dout0[7]),
    .check      (port0_check[7]),
    .value      (port0_value[7]),
    .odd        (port0_odd[7]),
    .background (port0_background[7]),
    .clear      (port0_clear[7]),
    .fail       (port0_fail[7])
  );

  // collection along both inner channels, with the zero-lag words entering the north one from the west
  assign north_valid[0] = ixq_valid;
  assign north_data[0] = ixq_data;
  assign south_valid[0] = 1'b0;
  assign south_data[0] = '0;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_collect
    readout_collect #(
      .DELAY (position)
    ) u_north (
      .clk            (clk),
      .rst_n          (region_rst_n[REGION_BANK + 2 * position]),
      .upstream_valid (north_valid[position]),
      .upstream_data  (north_data[position]),
      .local_valid    (bank_word_valid[2 * position]),
      .local_data     (bank_word_data[2 * position]),
      .scan_en        (scan_en),
      .valid          (north_valid[position + 1]),
      .data           (north_data[position + 1])
    );

    readout_collect #(
      .DELAY (position)
    ) u_south (
      .clk            (clk),
      .rst_n          (region_rst_n[REGION_BANK + 2 * position + 1]),
      .upstream_valid (south_valid[position]),
      .upstream_data  (south_data[position]),
      .local_valid    (bank_word_valid[2 * position + 1]),
      .local_data     (bank_word_data[2 * position + 1]),
      .scan_en        (scan_en),
      .valid          (south_valid[position + 1]),
      .data           (south_data[position + 1])
    );
  end

  // output fifo, east
  readout_fifo u_readout_fifo (
    .clk          (clk),
    .rst_n        (region_rst_n[REGION_READOUT]),
    .scan_en      (scan_en),
    .north_valid  (north_valid[POSITIONS]),
    .north_data   (north_data[POSITIONS]),
    .south_valid  (south_valid[POSITIONS]),
    .south_data   (south_data[POSITIONS]),
    .insert_valid (insert_valid),
    .insert_last  (insert_last),
    .insert_data  (insert_data),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data)
  );

endmodule
