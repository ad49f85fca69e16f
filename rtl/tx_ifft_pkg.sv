// Shared types and sizes
package tx_ifft_pkg;

  localparam int SAMPLES_PER_BEAT = 8;
  localparam int BEAT_BITS = 256;
  localparam int WORD_BITS = 128;
  localparam int STREAMS = 8;

  // parts of a group
  localparam logic [1:0] PART_LTE = 2'd0;
  localparam logic [1:0] PART_NR1 = 2'd1;
  localparam logic [1:0] PART_NR2 = 2'd2;

  // one stream's register
  typedef struct packed {
    logic       enable;
    logic [2:0] cell_shift;
    logic [1:0] ports;
  } stream_config_t;

  // configuration snapshot taken by the core
  typedef struct packed {
    logic                            engine_enable;
    stream_config_t [STREAMS-1:0]    streams;
  } core_config_t;

  // status sent back to the register port
  typedef struct packed {
    logic        idle;
    logic        ready;
    logic [15:0] descriptor_errors;
    logic [15:0] length_errors;
  } core_status_t;

  // one part, from the ingress to the sequencer, in window order
  typedef struct packed {
    logic [2:0]  stream;
    logic [1:0]  part;
    logic        zero;
    logic        granted;
    logic        frame;
    logic        half;
    logic        group_last;
    logic [3:0]  symbol;
    logic        mbsfn;
    logic        numerology;
    logic [31:0] phase;
  } part_info_t;

  // one burst, from the sequencer to the summation
  typedef struct packed {
    logic [2:0]  stream;
    logic        long_window;
    logic        numerology;
    logic        lte_zero;
    logic        nr1_zero;
    logic        nr2_zero;
    logic [31:0] phase1;
    logic [31:0] phase2;
    logic        nr_frame;
  } burst_info_t;

endpackage
