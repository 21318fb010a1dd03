// One channel partition: sequencer, state bank, cancel path, Kalman update,
// noise estimator and the partition's ring node
module echo_channel
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  rx_valid,
  input  logic                  rx_sym_start,
  input  logic [INDEX_BITS-1:0] rx_index,
  input  logic [RX_BITS-1:0]    rx_i,
  input  logic [RX_BITS-1:0]    rx_q,
  input  logic [REF_BITS-1:0]   ref_i,
  input  logic [REF_BITS-1:0]   ref_q,
  output logic                  out_valid,
  output logic                  out_sym_start,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [RX_BITS-1:0]    out_i,
  output logic [RX_BITS-1:0]    out_q,
  output logic                  stat_valid,
  output logic                  stat_last,
  output logic [STAT_BITS-1:0]  stat_data,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_valid,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_valid,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // Scan chains are stitched after synthesis, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHANNEL_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // resets and test
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;
  logic test_enable;

  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;
  assign test_enable = scan_en | test_mode;

  // ring node
  logic    config_load;
  config_t config_data;
  logic    config_want;
  logic    ring_held;
  status_t status;

  channel_control u_control (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .test_enable    (test_enable),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .config_load    (config_load),
    .config_data    (config_data),
    .config_want    (config_want),
    .ring_held      (ring_held),
    .status         (status)
  );

  // sequencer, c0
  logic                  accept;
  logic                  sym_start_c1;
  logic [INDEX_BITS-1:0] index_c1;
  logic [GROUP_BITS-1:0] group_c1;
  logic [NOISE_GROUPS-1:0] group_select_c1;
  logic [1:0]            tag_c1;
  logic signed [15:0]    rx_i_c1;
  logic signed [15:0]    rx_q_c1;
  logic signed [11:0]    ref_i_c1;
  logic signed [11:0]    ref_q_c1;
  logic                  ends_run_c1;
  logic                  close_c1;
  logic                  restart_c1;
  logic                  flush_c1;
  config_t [CONFIG_BANKS-1:0] config_bank;
  logic                  init_write;
  logic [7:0]            init_row;
  logic [LAST_STAGE:0]   stage_clock;

  channel_sequencer u_sequencer (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .test_enable  (test_enable),
    .input_clock  (stage_clock[0]),
    .accept_clock (stage_clock[1]),
    .rx_valid     (rx_valid),
    .rx_sym_start (rx_sym_start),
    .rx_index     (rx_index),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .config_load  (config_load),
    .config_data  (config_data),
    .ring_held    (ring_held),
    .accept       (accept),
    .sym_start_c1 (sym_start_c1),
    .index_c1     (index_c1),
    .group_c1     (group_c1),
    .group_select_c1 (group_select_c1),
    .tag_c1       (tag_c1),
    .rx_i_c1      (rx_i_c1),
    .rx_q_c1      (rx_q_c1),
    .ref_i_c1     (ref_i_c1),
    .ref_q_c1     (ref_q_c1),
    .ends_run_c1  (ends_run_c1),
    .close_c1     (close_c1),
    .restart_c1   (restart_c1),
    .flush_c1     (flush_c1),
    .config_bank  (config_bank),
    .init_write   (init_write),
    .init_row     (init_row),
    .config_want  (config_want),
    .status       (status)
  );

  // stage valids, clocks and shared fields
  logic                  valid_c1;
  logic                  valid_c5;
  logic                  valid_c6;
  logic                  valid_c8;
  logic                  valid_c15;
  logic                  valid_c18;
  logic [BANK_BITS-1:0]  bank_c2;
  logic [INDEX_BITS-1:0] index_c8;
  logic [INDEX_BITS-1:0] index_c15;
  logic [INDEX_BITS-1:0] index_c18;
  logic [GROUP_BITS-1:0] group_c8;
  logic [GROUP_BITS-1:0] group_c14;
  logic [GROUP_BITS-1:0] group_c15;
  logic [15:0]           q_level_c1;
  logic [15:0]           ref_thresh_c2;
  logic [14:0]           p_cap_c3;
  logic [3:0]            q_drift_shift_c2;
  logic                  cancel_enable_c5;
  logic [15:0]           r_noise_c4;
  logic [15:0]           r_min_c5;
  logic [3:0]            pinn_shift_c9;
  logic [15:0]           nis_target_c14;
  logic [3:0]            nis_shift_c14;

  channel_pipeline u_pipeline (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .test_enable      (test_enable),
    .rx_valid         (rx_valid),
    .accept           (accept),
    .index_c1         (index_c1),
    .group_c1         (group_c1),
    .tag_c1           (tag_c1),
    .config_bank      (config_bank),
    .stage_clock      (stage_clock),
    .valid_c1         (valid_c1),
    .valid_c5         (valid_c5),
    .valid_c6         (valid_c6),
    .valid_c8         (valid_c8),
    .valid_c15        (valid_c15),
    .valid_c18        (valid_c18),
    .bank_c2          (bank_c2),
    .index_c6         (out_index),
    .index_c8         (index_c8),
    .index_c15        (index_c15),
    .index_c18        (index_c18),
    .group_c8         (group_c8),
    .group_c14        (group_c14),
    .group_c15        (group_c15),
    .q_level_c1       (q_level_c1),
    .ref_thresh_c2    (ref_thresh_c2),
    .p_cap_c3         (p_cap_c3),
    .q_drift_shift_c2 (q_drift_shift_c2),
    .cancel_enable_c5 (cancel_enable_c5),
    .r_noise_c4       (r_noise_c4),
    .r_min_c5         (r_min_c5),
    .pinn_shift_c9    (pinn_shift_c9),
    .nis_target_c14   (nis_target_c14),
    .nis_shift_c14    (nis_shift_c14)
  );

  assign out_valid = valid_c6;

  // state bank, read in c1 and written back in c18
  state_word_t        word_c3;
  state_word_t write_word_c18;

  state_bank u_state_bank (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .word_clock     (stage_clock[3]),
    .valid_c1       (valid_c1),
    .index_c1       (index_c1),
    .bank_c2        (bank_c2),
    .valid_c18      (valid_c18),
    .index_c18      (index_c18),
    .write_word_c18 (write_word_c18),
    .init_write     (init_write),
    .init_row       (init_row),
    .word_c3        (word_c3)
  );

  // cancel path, output register in c6
  logic signed [15:0] echo_i_c5;
  logic signed [15:0] echo_q_c5;
  logic signed [15:0] rx_i_c5;
  logic signed [15:0] rx_q_c5;
  logic signed [15:0] e_i_c6;
  logic signed [15:0] e_q_c6;
  logic signed [11:0] ref_i_c6;
  logic signed [11:0] ref_q_c6;

  cancel_path u_cancel (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .stage_clock      (stage_clock[6:2]),
    .valid_c5         (valid_c5),
    .sym_start_c1     (sym_start_c1),
    .rx_i_c1          (rx_i_c1),
    .rx_q_c1          (rx_q_c1),
    .ref_i_c1         (ref_i_c1),
    .ref_q_c1         (ref_q_c1),
    .hp_i_c3          (word_c3.hp_i),
    .hp_q_c3          (word_c3.hp_q),
    .cancel_enable_c5 (cancel_enable_c5),
    .out_sym_start    (out_sym_start),
    .out_i            (out_i),
    .out_q            (out_q),
    .echo_i_c5        (echo_i_c5),
    .echo_q_c5        (echo_q_c5),
    .rx_i_c5          (rx_i_c5),
    .rx_q_c5          (rx_q_c5),
    .e_i_c6           (e_i_c6),
    .e_q_c6           (e_q_c6),
    .ref_i_c6         (ref_i_c6),
    .ref_q_c6         (ref_q_c6)
  );

  // Kalman prediction and S
  logic [15:0]        q11_c3;
  logic [15:0]        q22_c3;
  logic [15:0]        a_c5;
  logic               low_c5;
  logic [14:0]        p11p_c5;
  logic signed [15:0] p12p_c5;
  logic [14:0]        p22p_c5;
  logic signed [15:0] h_i_c5;
  logic signed [15:0] h_q_c5;
  logic signed [15:0] d_i_c5;
  logic signed [15:0] d_q_c5;
  logic [15:0]        pinn_c5;
  logic [29:0]        s_c6;

  kalman_predict u_predict (
    .stage_clock   (stage_clock[6:2]),
    .ref_i_c1      (ref_i_c1),
    .ref_q_c1      (ref_q_c1),
    .ref_thresh_c2 (ref_thresh_c2),
    .word_c3       (word_c3),
    .q11_c3        (q11_c3),
    .p_cap_c3      (p_cap_c3),
    .q22_c3        (q22_c3),
    .r_noise_c4    (r_noise_c4),
    .r_min_c5      (r_min_c5),
    .a_c5          (a_c5),
    .low_c5        (low_c5),
    .p11p_c5       (p11p_c5),
    .p12p_c5       (p12p_c5),
    .p22p_c5       (p22p_c5),
    .h_i_c5        (h_i_c5),
    .h_q_c5        (h_q_c5),
    .d_i_c5        (d_i_c5),
    .d_q_c5        (d_q_c5),
    .pinn_c5       (pinn_c5),
    .s_c6          (s_c6)
  );

  // reciprocal of S
  logic [15:0] y1_c11;
  logic [4:0]  n_c13;
  logic [4:0]  n_c14;
  logic [4:0]  n_c15;

  reciprocal u_reciprocal (
    .stage_clock (stage_clock[15:7]),
    .s_c6        (s_c6),
    .y1_c11      (y1_c11),
    .n_c13       (n_c13),
    .n_c14       (n_c14),
    .n_c15       (n_c15)
  );

  // Kalman update and write-back word
  logic [31:0] ee_c8;
  logic [31:0] ee_c11;
  logic [15:0] a_c8;
  logic        low_c15;

  kalman_update u_update (
    .stage_clock    (stage_clock[18:6]),
    .e_i_c6         (e_i_c6),
    .e_q_c6         (e_q_c6),
    .ref_i_c6       (ref_i_c6),
    .ref_q_c6       (ref_q_c6),
    .a_c5           (a_c5),
    .low_c5         (low_c5),
    .p11p_c5        (p11p_c5),
    .p12p_c5        (p12p_c5),
    .p22p_c5        (p22p_c5),
    .h_i_c5         (h_i_c5),
    .h_q_c5         (h_q_c5),
    .d_i_c5         (d_i_c5),
    .d_q_c5         (d_q_c5),
    .pinn_c5        (pinn_c5),
    .pinn_shift_c9  (pinn_shift_c9),
    .y1_c11         (y1_c11),
    .n_c13          (n_c13),
    .n_c14          (n_c14),
    .n_c15          (n_c15),
    .ee_c8          (ee_c8),
    .ee_c11         (ee_c11),
    .a_c8           (a_c8),
    .low_c15        (low_c15),
    .write_word_c18 (write_word_c18)
  );

  // group scales
  logic update_c15;

  assign update_c15 = valid_c15 & ~low_c15 & (index_c15 < INDEX_BITS'(ACTIVE_BINS));

  noise_estimator u_noise (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .test_enable      (test_enable),
    .predict_clock    (stage_clock[3:2]),
    .update_clock     (stage_clock[15:12]),
    .index_c1         (index_c1),
    .group_select_c1  (group_select_c1),
    .q_level_c1       (q_level_c1),
    .q_drift_shift_c2 (q_drift_shift_c2),
    .ee_c11           (ee_c11),
    .y1_c11           (y1_c11),
    .n_c13            (n_c13),
    .nis_target_c14   (nis_target_c14),
    .nis_shift_c14    (nis_shift_c14),
    .group_c14        (group_c14),
    .group_c15        (group_c15),
    .update_c15       (update_c15),
    .q11_c3           (q11_c3),
    .q22_c3           (q22_c3)
  );

  // group statistics
  noise_statistics u_statistics (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .stage_clock (stage_clock[8:2]),
    .valid_c8    (valid_c8),
    .index_c8    (index_c8),
    .group_c8    (group_c8),
    .ends_run_c1 (ends_run_c1),
    .close_c1    (close_c1),
    .restart_c1  (restart_c1),
    .flush_c1    (flush_c1),
    .rx_i_c5     (rx_i_c5),
    .rx_q_c5     (rx_q_c5),
    .echo_i_c5   (echo_i_c5),
    .echo_q_c5   (echo_q_c5),
    .d_i_c5      (d_i_c5),
    .d_q_c5      (d_q_c5),
    .a_c8        (a_c8),
    .ee_c8       (ee_c8),
    .stat_valid  (stat_valid),
    .stat_last   (stat_last),
    .stat_data   (stat_data)
  );

endmodule
