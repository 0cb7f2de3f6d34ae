module bist_controller
  import top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_en,
  input  logic [BANKS-1:0] bank_fail,
  output logic             hold,
  output logic             mode,
  output march_command_t   command,
  output logic             bist_done,
  output logic [BANKS-1:0] bist_pass
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH,
    DONE,
    EXIT
  } state_t;

  // the drain outlasts a readout window decided just before entry, and the exit ends 15 edges after bist_en falls
  localparam logic [5:0] DRAIN_LAST = 6'd47;
  localparam logic [5:0] FINISH_LAST = 6'd15;
  localparam logic [5:0] EXIT_LAST = 6'd14;
  localparam logic [5:0] EXIT_SELECT = 6'd1;
  localparam logic [2:0] FINAL_ELEMENT = 3'd5;
  localparam logic [ADDRESS_WIDTH-1:0] TOP_ADDRESS = '1;

  state_t                   state_q;
  logic [5:0]               timer_q;
  logic                     hold_q;
  logic                     bist_mode_q;
  logic                     done_q;
  logic [BANKS-1:0]         pass_q;
  logic                     clear_q;
  logic                     background_q;
  logic [2:0]               element_q;
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic                     write_phase_q;
  march_command_t           command_q;

  logic                     descending;
  logic                     has_read;
  logic                     has_write;
  logic                     read_value;
  logic                     write_value;
  logic                     write_cycle;
  logic                     address_done;
  logic                     element_done;
  logic                     march_done;
  logic                     wrapped;
  logic [ADDRESS_WIDTH-1:0] neighbour;
  logic                     next_descending;
  march_command_t           march;
  logic                     result_load;
  logic                     result_clk;
  logic                     address_load;
  logic [ADDRESS_WIDTH-1:0] address_next;
  logic                     address_clk;

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign has_read = element_q != 3'd0;
  assign has_write = element_q != FINAL_ELEMENT;
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign write_cycle = has_write & (~has_read | write_phase_q);
  assign address_done = ~(has_read & has_write) | write_phase_q;
  assign element_done = descending ? (address_q == '0) : (address_q == TOP_ADDRESS);
  assign march_done = background_q & (element_q == FINAL_ELEMENT) & element_done & address_done;

  // port 1 reads two addresses ahead while port 0 writes, and past the end it reads an address already written
  assign neighbour = descending ? address_q - ADDRESS_WIDTH'(2) : address_q + ADDRESS_WIDTH'(2);
  assign wrapped = descending ? (address_q < ADDRESS_WIDTH'(2)) : (address_q > TOP_ADDRESS - ADDRESS_WIDTH'(2));

  assign march.clear = clear_q;
  assign march.background = background_q;
  assign march.port0_enable = 1'b1;
  assign march.port0_write = write_cycle;
  assign march.port0_address = address_q;
  assign march.port0_value = write_cycle ? write_value : read_value;
  assign march.port1_enable = has_read;
  assign march.port1_address = write_cycle ? neighbour : address_q;
  assign march.port1_value = (write_cycle & wrapped) ? write_value : read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= '0;
      hold_q <= 1'b0;
      bist_mode_q <= 1'b0;
      clear_q <= 1'b0;
      background_q <= 1'b0;
      element_q <= '0;
      write_phase_q <= 1'b0;
      command_q <= '0;
    end else begin
      command_q <= '0;
      clear_q <= 1'b0;
      if (state_q != IDLE && state_q != EXIT && !bist_en) begin
        state_q <= EXIT;
        timer_q <= '0;
      end else begin
        case (state_q)
          IDLE: begin
            if (bist_en) begin
              state_q <= DRAIN;
              timer_q <= '0;
              hold_q <= 1'b1;
            end
          end
          DRAIN: begin
            timer_q <= timer_q + 6'd1;
            if (timer_q == DRAIN_LAST) begin
              state_q <= MARCH;
              bist_mode_q <= 1'b1;
              clear_q <= 1'b1;
              background_q <= 1'b0;
              element_q <= '0;
              write_phase_q <= 1'b0;
            end
          end
          MARCH: begin
            command_q <= march;
            if (!address_done) begin
              write_phase_q <= 1'b1;
            end else begin
              write_phase_q <= 1'b0;
              if (element_done && element_q == FINAL_ELEMENT) begin
                background_q <= 1'b1;
                element_q <= '0;
              end else if (element_done) begin
                element_q <= element_q + 3'd1;
              end
            end
            if (march_done) begin
              state_q <= FINISH;
              timer_q <= '0;
            end
          end
          FINISH: begin
            timer_q <= timer_q + 6'd1;
            if (timer_q == FINISH_LAST) begin
              state_q <= DONE;
            end
          end
          // the march's last access is latched two edges after bist_en falls, and the select returns two edges
          // after that, so that no access is in flight when the multiplexers switch
          EXIT: begin
            timer_q <= timer_q + 6'd1;
            if (timer_q == EXIT_SELECT) begin
              bist_mode_q <= 1'b0;
            end
            if (timer_q == EXIT_LAST) begin
              state_q <= IDLE;
              hold_q <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // results, cleared on entry and set at the end of the march
  assign result_load = bist_en & ((state_q == IDLE) | ((state_q == FINISH) & (timer_q == FINISH_LAST)));

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || state_q == IDLE) begin
      done_q <= 1'b0;
      pass_q <= '0;
    end else begin
      done_q <= 1'b1;
      pass_q <= ~bank_fail;
    end
  end

  // march address, loaded at the end of the drain and after the last access at each address
  assign address_load = bist_en & (((state_q == DRAIN) & (timer_q == DRAIN_LAST))
                                 | ((state_q == MARCH) & address_done));

  always_comb begin
    if (state_q != MARCH) begin
      address_next = '0;
    end else if (!element_done) begin
      address_next = descending ? address_q - ADDRESS_WIDTH'(1) : address_q + ADDRESS_WIDTH'(1);
    end else if (next_descending) begin
      address_next = TOP_ADDRESS;
    end else begin
      address_next = '0;
    end
  end

  clock_gate u_address_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= address_next;
    end
  end

  assign hold = hold_q;
  assign mode = bist_mode_q;
  assign command = command_q;
  assign bist_done = done_q;
  assign bist_pass = pass_q;

endmodule
