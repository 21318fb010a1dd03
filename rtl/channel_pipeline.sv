// Stage valids, stage clock gates and the per-bin fields every unit shares
module channel_pipeline
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,
  input  logic                  rx_valid,
  input  logic                  accept,
  input  logic [INDEX_BITS-1:0] index_c1,
  input  logic [GROUP_BITS-1:0] group_c1,
  input  logic [1:0]            tag_c1,
  input  config_t [CONFIG_BANKS-1:0] config_bank,
  output logic [LAST_STAGE:0]   stage_clock,
  output logic                  valid_c1,
  output logic                  valid_c5,
  output logic                  valid_c6,
  output logic                  valid_c8,
  output logic                  valid_c15,
  output logic                  valid_c18,
  output logic [BANK_BITS-1:0]  bank_c2,
  output logic [INDEX_BITS-1:0] index_c6,
  output logic [INDEX_BITS-1:0] index_c8,
  output logic [INDEX_BITS-1:0] index_c15,
  output logic [INDEX_BITS-1:0] index_c18,
  output logic [GROUP_BITS-1:0] group_c8,
  output logic [GROUP_BITS-1:0] group_c14,
  output logic [GROUP_BITS-1:0] group_c15,
  output logic [15:0]           q_level_c1,
  output logic [15:0]           ref_thresh_c2,
  output logic [14:0]           p_cap_c3,
  output logic [3:0]            q_drift_shift_c2,
  output logic                  cancel_enable_c5,
  output logic [15:0]           r_noise_c4,
  output logic [15:0]           r_min_c5,
  output logic [3:0]            pinn_shift_c9,
  output logic [15:0]           nis_target_c14,
  output logic [3:0]            nis_shift_c14
);

  // stage valids
  logic [LAST_STAGE:1] valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], accept};
    end
  end

  // stage clocks, each opened by the valid of the bin it loads
  logic [LAST_STAGE:0] stage_enable;

  assign stage_enable = {valid[LAST_STAGE-1:1], accept, rx_valid};

  for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // carried fields
  logic [LAST_STAGE:1][INDEX_BITS-1:0] index;
  logic [15:1][GROUP_BITS-1:0]         group;
  logic [14:1][1:0]                    tag;

  logic [INDEX_BITS-1:0] index_c2;

  always_comb index[1] = index_c1;
  always_comb group[1] = group_c1;
  always_comb tag[1] = tag_c1;

  for (genvar stage = 2; stage <= LAST_STAGE; stage++) begin : g_index
    always_ff @(posedge stage_clock[stage]) begin
      index[stage] <= index[stage-1];
    end
  end

  for (genvar stage = 2; stage <= 15; stage++) begin : g_group
    always_ff @(posedge stage_clock[stage]) begin
      group[stage] <= group[stage-1];
    end
  end

  for (genvar stage = 2; stage <= 14; stage++) begin : g_tag
    always_ff @(posedge stage_clock[stage]) begin
      tag[stage] <= tag[stage-1];
    end
  end

  assign valid_c1 = valid[1];
  assign valid_c5 = valid[5];
  assign valid_c6 = valid[6];
  assign valid_c8 = valid[8];
  assign valid_c15 = valid[15];
  assign valid_c18 = valid[18];
  assign index_c2 = index[2];
  assign bank_c2 = BANK_BITS'(index_c2 >> 8);
  assign index_c6 = index[6];
  assign index_c8 = index[8];
  assign index_c15 = index[15];
  assign index_c18 = index[18];
  assign group_c8 = group[8];
  assign group_c14 = group[14];
  assign group_c15 = group[15];

  // configuration fields as each stage uses them
  assign q_level_c1 = config_bank[tag[1]].q_level;
  assign ref_thresh_c2 = config_bank[tag[2]].ref_thresh;
  assign p_cap_c3 = config_bank[tag[3]].p_cap;
  assign q_drift_shift_c2 = config_bank[tag[2]].q_drift_shift;
  assign cancel_enable_c5 = config_bank[tag[5]].cancel_enable;
  assign r_noise_c4 = config_bank[tag[4]].r_noise;
  assign r_min_c5 = config_bank[tag[5]].r_min;
  assign pinn_shift_c9 = config_bank[tag[9]].pinn_shift;
  assign nis_target_c14 = config_bank[tag[14]].nis_target;
  assign nis_shift_c14 = config_bank[tag[14]].nis_shift;

endmodule
