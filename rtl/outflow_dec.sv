module outflow_dec #(
  parameter int LAGS = 24
) (
  input  logic        clk_fs,
  input  logic        clk_reg,
  input  logic        rst_fs_n,
  input  logic        rst_reg_n,

  input  logic [15:0] mod_i_sample,
  input  logic [15:0] mod_q_sample,
  output logic [3:0]  mod_i_dither,
  output logic [3:0]  mod_q_dither,
  output logic        mod_d4_phase,
  output logic [47:0] mod_i_loop,
  output logic [47:0] mod_q_loop,

  output logic [17:0] dfe_i,
  output logic [17:0] dfe_q,
  output logic        dfe_valid,
  output logic        dfe_clk,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [3:0]  tune_state,

  input  logic        test_mode,
  // scan insertion after synthesis connects these and the scan enable of every clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int GROUPS = (LAGS + 7) / 8;

  // clocks, resets and phases
  logic                   clk_d2;
  logic                   clk_d4;
  logic                   clk_reg_int;
  logic                   rst_fs;
  logic                   rst_d2;
  logic                   rst_d4;
  logic                   rst_reg;
  logic [4:0]             fs_phase;
  logic [2:0]             d4_phase;

  // sample path
  logic [15:0]            pf_sample_i;
  logic [15:0]            pf_sample_q;
  logic [GROUPS * 16 - 1:0] lag_sample_i;
  logic [GROUPS * 16 - 1:0] lag_sample_q;
  logic [LAGS + 3 * GROUPS - 1:0] lag_dither_i;
  logic [LAGS + 3 * GROUPS - 1:0] lag_dither_q;
  logic [LAGS * 12 - 1:0] snap_i;
  logic [LAGS * 12 - 1:0] snap_q;
  logic [51:0]            pf_out_i;
  logic [51:0]            pf_out_q;
  logic [33:0]            decim_pair_i;
  logic [33:0]            decim_pair_q;
  logic [35:0]            halfband_pair_i;
  logic [35:0]            halfband_pair_q;

  // retune
  logic [95:0]            tap_stage_i;
  logic [95:0]            tap_stage_q;
  logic                   tap_load_i;
  logic                   tap_load_q;
  logic                   settled_i;
  logic                   settled_q;
  logic [3:0]             state_i;
  logic [3:0]             state_q;
  logic                   track_clear_i;
  logic                   track_clear_q;
  logic                   loaded_i;
  logic                   loaded_q;
  logic                   busy_i;
  logic                   busy_q;
  logic                   state_valid_i;
  logic                   state_valid_q;
  logic                   eld_step_i;
  logic                   eld_up_i;
  logic                   res_step_i;
  logic                   res_up_i;
  logic                   eld_step_q;
  logic                   eld_up_q;
  logic                   res_step_q;
  logic                   res_up_q;
  logic                   sat_event_i;
  logic                   sat_event_q;
  logic                   eld_limit_event_i;
  logic                   res_limit_event_i;
  logic                   eld_limit_event_q;
  logic                   res_limit_event_q;

  // control registers
  logic                   retune_enable;
  logic                   reload_i;
  logic                   reload_q;
  logic                   track_enable_i;
  logic                   track_enable_q;
  logic [7:0]             track_interval_i;
  logic [4:0]             eld_lag_i;
  logic                   eld_polarity_i;
  logic [19:0]            eld_low_i;
  logic [19:0]            eld_high_i;
  logic [4:0]             res_lag_i;
  logic                   res_polarity_i;
  logic [19:0]            res_low_i;
  logic [19:0]            res_high_i;
  logic [7:0]             track_interval_q;
  logic [4:0]             eld_lag_q;
  logic                   eld_polarity_q;
  logic [19:0]            eld_low_q;
  logic [19:0]            eld_high_q;
  logic [4:0]             res_lag_q;
  logic                   res_polarity_q;
  logic [19:0]            res_low_q;
  logic [19:0]            res_high_q;

  // firmware ports
  logic                   fw_i_req;
  logic                   fw_i_write;
  logic [2:0]             fw_i_bank;
  logic [5:0]             fw_i_word;
  logic [63:0]            fw_i_wdata;
  logic                   fw_i_ack;
  logic [63:0]            fw_i_rdata;
  logic                   fw_q_req;
  logic                   fw_q_write;
  logic [2:0]             fw_q_bank;
  logic [5:0]             fw_q_word;
  logic [63:0]            fw_q_wdata;
  logic                   fw_q_ack;
  logic [63:0]            fw_q_rdata;
  logic                   coef_req;
  logic                   coef_write;
  logic                   coef_stream;
  logic [7:0]             coef_addr;
  logic [31:0]            coef_wdata;
  logic                   coef_ack;
  logic [31:0]            coef_rdata;

  assign scan_out = 16'd0;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_reset u_clock_reset (
    .clk_fs       (clk_fs),
    .clk_reg      (clk_reg),
    .rst_fs_n     (rst_fs_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .clk_d2       (clk_d2),
    .clk_d4       (clk_d4),
    .clk_reg_int  (clk_reg_int),
    .dfe_clk      (dfe_clk),
    .rst_fs       (rst_fs),
    .rst_d2       (rst_d2),
    .rst_d4       (rst_d4),
    .rst_reg      (rst_reg),
    .div_count    (),
    .fs_phase     (fs_phase),
    .d4_phase     (d4_phase),
    .mod_d4_phase (mod_d4_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // stream i
  capture #(
    .STREAM (0),
    .LAGS   (LAGS)
  ) u_capture_i (
    .clk_fs     (clk_fs),
    .rst_fs     (rst_fs),
    .sample_in  (mod_i_sample),
    .dither_out (mod_i_dither),
    .pf_sample  (pf_sample_i),
    .lag_sample (lag_sample_i),
    .lag_dither (lag_dither_i)
  );

  lag_array #(
    .LAGS (LAGS)
  ) u_lag_array_i (
    .clk_fs     (clk_fs),
    .rst_fs     (rst_fs),
    .fs_phase   (fs_phase),
    .lag_sample (lag_sample_i),
    .lag_dither (lag_dither_i),
    .snap       (snap_i)
  );

  post_filter u_post_filter_i (
    .clk_fs    (clk_fs),
    .rst_fs    (rst_fs),
    .pf_sample (pf_sample_i),
    .tap_stage (tap_stage_i),
    .tap_load  (tap_load_i),
    .pf_out    (pf_out_i)
  );

  decim_poly u_decim_poly_i (
    .clk_fs   (clk_fs),
    .rst_fs   (rst_fs),
    .fs_phase (fs_phase),
    .pf_out   (pf_out_i),
    .pair_out (decim_pair_i)
  );

  halfband_d2 u_halfband_d2_i (
    .clk_d2   (clk_d2),
    .rst_d2   (rst_d2),
    .pair_in  (decim_pair_i),
    .pair_out (halfband_pair_i)
  );

  halfband_d4 u_halfband_d4_i (
    .clk_d4     (clk_d4),
    .rst_d4     (rst_d4),
    .pair_in    (halfband_pair_i),
    .sample_out (dfe_i),
    .valid      (dfe_valid)
  );

  ntf_accum #(
    .LAGS (LAGS)
  ) u_ntf_accum_i (
    .clk_d4         (clk_d4),
    .rst_d4         (rst_d4),
    .d4_phase       (d4_phase),
    .snap           (snap_i),
    .tag_settled    (settled_i),
    .tag_state      (state_i),
    .track_enable   (track_enable_i),
    .track_clear    (track_clear_i),
    .track_interval (track_interval_i),
    .eld_lag        (eld_lag_i),
    .eld_polarity   (eld_polarity_i),
    .eld_low        (eld_low_i),
    .eld_high       (eld_high_i),
    .res_lag        (res_lag_i),
    .res_polarity   (res_polarity_i),
    .res_low        (res_low_i),
    .res_high       (res_high_i),
    .fw_req         (fw_i_req),
    .fw_write       (fw_i_write),
    .fw_bank        (fw_i_bank),
    .fw_word        (fw_i_word),
    .fw_wdata       (fw_i_wdata),
    .eld_step       (eld_step_i),
    .eld_up         (eld_up_i),
    .res_step       (res_step_i),
    .res_up         (res_up_i),
    .sat_event      (sat_event_i),
    .fw_ack         (fw_i_ack),
    .fw_rdata       (fw_i_rdata)
  );

  // stream q
  capture #(
    .STREAM (1),
    .LAGS   (LAGS)
  ) u_capture_q (
    .clk_fs     (clk_fs),
    .rst_fs     (rst_fs),
    .sample_in  (mod_q_sample),
    .dither_out (mod_q_dither),
    .pf_sample  (pf_sample_q),
    .lag_sample (lag_sample_q),
    .lag_dither (lag_dither_q)
  );

  lag_array #(
    .LAGS (LAGS)
  ) u_lag_array_q (
    .clk_fs     (clk_fs),
    .rst_fs     (rst_fs),
    .fs_phase   (fs_phase),
    .lag_sample (lag_sample_q),
    .lag_dither (lag_dither_q),
    .snap       (snap_q)
  );

  post_filter u_post_filter_q (
    .clk_fs    (clk_fs),
    .rst_fs    (rst_fs),
    .pf_sample (pf_sample_q),
    .tap_stage (tap_stage_q),
    .tap_load  (tap_load_q),
    .pf_out    (pf_out_q)
  );

  decim_poly u_decim_poly_q (
    .clk_fs   (clk_fs),
    .rst_fs   (rst_fs),
    .fs_phase (fs_phase),
    .pf_out   (pf_out_q),
    .pair_out (decim_pair_q)
  );

  halfband_d2 u_halfband_d2_q (
    .clk_d2   (clk_d2),
    .rst_d2   (rst_d2),
    .pair_in  (decim_pair_q),
    .pair_out (halfband_pair_q)
  );

  // dfe_valid comes from stream i, the two streams fill in step
  /* verilator lint_off PINCONNECTEMPTY */
  halfband_d4 u_halfband_d4_q (
    .clk_d4     (clk_d4),
    .rst_d4     (rst_d4),
    .pair_in    (halfband_pair_q),
    .sample_out (dfe_q),
    .valid      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ntf_accum #(
    .LAGS (LAGS)
  ) u_ntf_accum_q (
    .clk_d4         (clk_d4),
    .rst_d4         (rst_d4),
    .d4_phase       (d4_phase),
    .snap           (snap_q),
    .tag_settled    (settled_q),
    .tag_state      (state_q),
    .track_enable   (track_enable_q),
    .track_clear    (track_clear_q),
    .track_interval (track_interval_q),
    .eld_lag        (eld_lag_q),
    .eld_polarity   (eld_polarity_q),
    .eld_low        (eld_low_q),
    .eld_high       (eld_high_q),
    .res_lag        (res_lag_q),
    .res_polarity   (res_polarity_q),
    .res_low        (res_low_q),
    .res_high       (res_high_q),
    .fw_req         (fw_q_req),
    .fw_write       (fw_q_write),
    .fw_bank        (fw_q_bank),
    .fw_word        (fw_q_word),
    .fw_wdata       (fw_q_wdata),
    .eld_step       (eld_step_q),
    .eld_up         (eld_up_q),
    .res_step       (res_step_q),
    .res_up         (res_up_q),
    .sat_event      (sat_event_q),
    .fw_ack         (fw_q_ack),
    .fw_rdata       (fw_q_rdata)
  );

  // shared control
  retune u_retune (
    .clk_fs         (clk_fs),
    .rst_fs         (rst_fs),
    .clk_d4         (clk_d4),
    .rst_d4         (rst_d4),
    .tune_state     (tune_state),
    .retune_enable  (retune_enable),
    .reload_i       (reload_i),
    .reload_q       (reload_q),
    .track_enable_i (track_enable_i),
    .track_enable_q (track_enable_q),
    .eld_step_i     (eld_step_i),
    .eld_up_i       (eld_up_i),
    .res_step_i     (res_step_i),
    .res_up_i       (res_up_i),
    .eld_step_q     (eld_step_q),
    .eld_up_q       (eld_up_q),
    .res_step_q     (res_step_q),
    .res_up_q       (res_up_q),
    .loop_i         (mod_i_loop),
    .loop_q         (mod_q_loop),
    .tap_stage_i    (tap_stage_i),
    .tap_stage_q    (tap_stage_q),
    .tap_load_i     (tap_load_i),
    .tap_load_q     (tap_load_q),
    .settled_i      (settled_i),
    .state_i        (state_i),
    .settled_q      (settled_q),
    .state_q        (state_q),
    .track_clear_i  (track_clear_i),
    .track_clear_q  (track_clear_q),
    .loaded_i       (loaded_i),
    .loaded_q       (loaded_q),
    .busy_i         (busy_i),
    .busy_q         (busy_q),
    .state_valid_i  (state_valid_i),
    .state_valid_q  (state_valid_q),
    .eld_limit_event_i (eld_limit_event_i),
    .res_limit_event_i (res_limit_event_i),
    .eld_limit_event_q (eld_limit_event_q),
    .res_limit_event_q (res_limit_event_q),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_stream    (coef_stream),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata)
  );

  reg_port #(
    .LAGS (LAGS)
  ) u_reg_port (
    .clk_reg_int      (clk_reg_int),
    .rst_reg          (rst_reg),
    .clk_d4           (clk_d4),
    .rst_d4           (rst_d4),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .retune_enable    (retune_enable),
    .reload_i         (reload_i),
    .reload_q         (reload_q),
    .track_enable_i   (track_enable_i),
    .track_enable_q   (track_enable_q),
    .track_interval_i (track_interval_i),
    .eld_lag_i        (eld_lag_i),
    .eld_polarity_i   (eld_polarity_i),
    .eld_low_i        (eld_low_i),
    .eld_high_i       (eld_high_i),
    .res_lag_i        (res_lag_i),
    .res_polarity_i   (res_polarity_i),
    .res_low_i        (res_low_i),
    .res_high_i       (res_high_i),
    .track_interval_q (track_interval_q),
    .eld_lag_q        (eld_lag_q),
    .eld_polarity_q   (eld_polarity_q),
    .eld_low_q        (eld_low_q),
    .eld_high_q       (eld_high_q),
    .res_lag_q        (res_lag_q),
    .res_polarity_q   (res_polarity_q),
    .res_low_q        (res_low_q),
    .res_high_q       (res_high_q),
    .sat_event_i      (sat_event_i),
    .sat_event_q      (sat_event_q),
    .loaded_i         (loaded_i),
    .loaded_q         (loaded_q),
    .busy_i           (busy_i),
    .busy_q           (busy_q),
    .state_i          (state_i),
    .state_q          (state_q),
    .state_valid_i    (state_valid_i),
    .state_valid_q    (state_valid_q),
    .eld_limit_event_i (eld_limit_event_i),
    .res_limit_event_i (res_limit_event_i),
    .eld_limit_event_q (eld_limit_event_q),
    .res_limit_event_q (res_limit_event_q),
    .fw_i_req         (fw_i_req),
    .fw_i_write       (fw_i_write),
    .fw_i_bank        (fw_i_bank),
    .fw_i_word        (fw_i_word),
    .fw_i_wdata       (fw_i_wdata),
    .fw_i_ack         (fw_i_ack),
    .fw_i_rdata       (fw_i_rdata),
    .fw_q_req         (fw_q_req),
    .fw_q_write       (fw_q_write),
    .fw_q_bank        (fw_q_bank),
    .fw_q_word        (fw_q_word),
    .fw_q_wdata       (fw_q_wdata),
    .fw_q_ack         (fw_q_ack),
    .fw_q_rdata       (fw_q_rdata),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_stream      (coef_stream),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata)
  );

endmodule
