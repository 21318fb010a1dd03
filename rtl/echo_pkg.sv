// Echo tracker shared constants and types
package echo_pkg;

  // sizing
  localparam int NOISE_GROUPS = 16;
  localparam int ACTIVE_BINS = 1920;
  localparam int SLOTS = 2048;
  localparam int BANKS = 8;

  // port widths
  localparam int INDEX_BITS = 11;
  localparam int RX_BITS = 16;
  localparam int REF_BITS = 12;
  localparam int STAT_BITS = 40;
  localparam int CHANNEL_CHAINS = 5;
  localparam int CHANNELS = 6;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = CHANNELS * CHANNEL_CHAINS + TOP_CHAINS;

  // initial state word after a core reset
  localparam logic [15:0] P11_INIT = 16'd16384;
  localparam logic [15:0] P22_INIT = 16'd256;

  // group scale limits, 1.0 = 4096
  localparam logic [15:0] SCALE_ONE = 16'd4096;
  localparam logic [15:0] SCALE_MIN = 16'd64;
  localparam logic [15:0] SCALE_MAX = 16'd65535;

  // configuration registers as the core takes them
  typedef struct packed {
    logic        cancel_enable;
    logic [15:0] r_noise;
    logic [15:0] r_min;
    logic [15:0] ref_thresh;
    logic [15:0] q_level;
    logic [3:0]  q_drift_shift;
    logic [15:0] nis_target;
    logic [3:0]  nis_shift;
    logic [3:0]  pinn_shift;
    logic [14:0] p_cap;
  } config_t;

  // cancel_enable, r_noise, r_min, ref_thresh, q_level, q_drift_shift,
  // nis_target, nis_shift, pinn_shift, p_cap
  localparam config_t CONFIG_DEFAULT = '{1'b1, 16'd256, 16'd16, 16'd16, 16'd4, 4'd4, 16'd256, 4'd6, 4'd4, 15'd32767};

  // partition status counters, core domain
  typedef struct packed {
    logic        initializing;
    logic [15:0] close_drops;
    logic [15:0] init_drops;
    logic [15:0] missing_starts;
    logic [15:0] early_starts;
    logic [15:0] symbols;
  } status_t;

  // pipeline, state bank and group records
  localparam int LAST_ACTIVE = ACTIVE_BINS - 1;
  localparam int GROUP_FACTOR = NOISE_GROUPS * 139811;
  localparam int GROUP_SHIFT = 28;

  // The group number is carried with the bits that index 2047 can set, 5 for
  // 16 groups, rather than the 6 of the record's field, so that no pipeline
  // register holds a constant.
  localparam int GROUP_BITS = $clog2(int'((longint'(SLOTS - 1) * GROUP_FACTOR) >> GROUP_SHIFT) + 1);
  localparam int LAST_STAGE = 18;
  localparam int BANK_BITS = 3;
  localparam int WORD_BITS = 128;
  localparam int CONFIG_BANKS = 3;
  localparam int RECORD_BITS = 160;
  localparam int SUM_BITS = 28;
  localparam int COUNT_BITS = 12;

  // state word, bit 127 first
  typedef struct packed {
    logic signed [15:0] hp_i;
    logic signed [15:0] hp_q;
    logic signed [15:0] d_i;
    logic signed [15:0] d_q;
    logic [15:0]        p11;
    logic signed [15:0] p12;
    logic [15:0]        p22;
    logic [15:0]        pinn;
  } state_word_t;

  // hp_i, hp_q, d_i, d_q, p11, p12, p22, pinn
  localparam state_word_t STATE_WORD_INIT = {16'd0, 16'd0, 16'd0, 16'd0, P11_INIT, 16'd0, P22_INIT, 16'd0};

  // one group record on the statistics port
  typedef struct packed {
    logic                 close;
    logic                 zero;
    logic [5:0]           group;
    logic [COUNT_BITS-1:0] bin_count;
    logic [SUM_BITS-1:0]  sum_pref;
    logic [SUM_BITS-1:0]  sum_pecho;
    logic [SUM_BITS-1:0]  sum_prx;
    logic [SUM_BITS-1:0]  sum_pres;
    logic [SUM_BITS-1:0]  sum_pdrift;
  } group_record_t;

  // per-channel statistics, top core domain
  typedef struct packed {
    logic [15:0] erl;
    logic [15:0] cancel;
    logic [15:0] drift;
    logic [15:0] symbols;
  } channel_stats_t;

endpackage
