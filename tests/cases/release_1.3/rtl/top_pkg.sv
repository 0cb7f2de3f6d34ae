package top_pkg;

  localparam int LAGS = corr_pkg::LAGS;
  localparam int WORDS = corr_pkg::STREAM_WORDS;
  localparam int ENGINES = 4;
  localparam int BANKS = 8;
  localparam int RECEIVERS = 16;
  localparam int INPUT_WIDTH = 64;
  localparam int ENGINE_SAMPLE_WIDTH = 48;
  localparam int DUMP_WIDTH = corr_pkg::ACCUMULATOR_WIDTH;
  localparam int WORD_WIDTH = 32;
  localparam int ADDRESS_WIDTH = 9;
  localparam int LENGTH_WIDTH = 13;
  localparam int CONFIG_WIDTH = 14;

  // readout
  localparam int WINDOW_WORDS = 30;
  localparam int IXQ_WORDS = 16;
  localparam int LAST_SLOT = 8 * LAGS;
  localparam int FIFO_WORDS = 64;

  // reset regions, one register each
  localparam int REGION_WEST = 0;
  localparam int REGION_ENGINE = 1;
  localparam int REGION_BANK = REGION_ENGINE + ENGINES;
  localparam int REGION_READOUT = REGION_BANK + BANKS;
  localparam int REGION_BIST = REGION_READOUT + 1;
  localparam int REGIONS = REGION_BIST + 1;

  typedef struct packed {
    logic integrating;
    logic first;
    logic half;
  } period_info_t;

  typedef struct packed {
    logic                    start;
    logic                    last;
    logic [7:0]              number;
    logic [LENGTH_WIDTH-1:0] length;
    logic                    enable;
    logic                    reject;
  } integration_message_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic       half;
    logic [7:0] word;
  } read_command_t;

  typedef struct packed {
    logic                     clear;
    logic                     background;
    logic                     port0_enable;
    logic                     port0_write;
    logic [ADDRESS_WIDTH-1:0] port0_address;
    logic                     port0_value;
    logic                     port1_enable;
    logic [ADDRESS_WIDTH-1:0] port1_address;
    logic                     port1_value;
  } march_command_t;

  typedef struct packed {
    logic           stop;
    logic           mode;
    march_command_t command;
  } bist_broadcast_t;

  // solid background is all zeros, checkerboard is 0x55555555 at even addresses
  function automatic logic [WORD_WIDTH-1:0] march_pattern(input logic background, input logic odd,
                                                          input logic value);
    logic [WORD_WIDTH-1:0] base;
    base = '0;
    if (background) begin
      base = odd ? 32'haaaa_aaaa : 32'h5555_5555;
    end
    return base ^ {WORD_WIDTH{value}};
  endfunction

endpackage
