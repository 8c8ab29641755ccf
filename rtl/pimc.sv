module pimc #(
  parameter int CORR_LAGS = 4
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // basis terms from the basis generator
  input  logic [63:0] basis_data,
  input  logic        basis_valid,
  input  logic        basis_tag,

  // receive samples
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_tag,

  // cancelled output
  output logic [31:0] cancel_data,
  output logic        cancel_valid,
  output logic        cancel_tag,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset synchronizers, held inactive in test mode
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic rst;
  logic ring_rst;

  pimc_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_sync)
  );

  pimc_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n_sync)
  );

  assign rst = ~(core_reset_n_sync | test_mode);
  assign ring_rst = ~(ring_reset_n_sync | test_mode);

  // stitched by the flow
  assign scan_out = 8'd0;

  // configuration
  logic                  cfg_corr_source;
  logic                  cfg_picker_enable;
  logic                  cfg_rls_enable;
  logic                  cfg_nlms_enable;
  logic [3:0]            cfg_rls_m;
  logic [3:0]            cfg_nlms_mu;
  logic [11:0]           cfg_corr_window;
  logic [7:0]            cfg_span_start;
  logic [8:0]            cfg_span_length;
  logic [4:0]            cfg_corr_shift;
  logic [15:0]           cfg_pick_threshold;
  logic [1:0][3:0][7:0]  cfg_coarse_delay;
  logic [1:0][3:0]       cfg_coarse_term;
  logic [1:0]            pending_rls_restart;
  logic [1:0]            pending_clear_scores;
  logic [1:0]            pending_corr_restart;
  logic [1:0]            pending_take;
  logic [2:0]            status_set;

  // sample bundle
  logic                  sample_start;
  logic                  sample_branch;
  logic [31:0]           sample_receive;
  logic [63:0]           sample_basis;
  logic [7:0]            sample_index;
  logic                  sample_history_full;
  logic                  sample_corr_source;
  logic                  sample_picker_enable;
  logic                  sample_rls_enable;
  logic                  sample_nlms_enable;
  logic [3:0]            sample_rls_m;
  logic [3:0]            sample_nlms_mu;
  logic [11:0]           sample_corr_window;
  logic [7:0]            sample_span_start;
  logic [8:0]            sample_span_length;
  logic [4:0]            sample_corr_shift;
  logic [15:0]           sample_pick_threshold;
  logic [3:0][7:0]       sample_coarse_delay;
  logic [3:0]            sample_coarse_term;
  logic [3:0]            sample_coarse_changed;
  logic                  sample_rls_restart;
  logic                  sample_clear_scores;
  logic                  sample_corr_restart;
  logic [7:0][7:0]       sample_fine_lag;
  logic [7:0]            sample_fine_term;
  logic [7:0]            sample_fine_valid;
  logic                  sample_fine_epoch;
  logic [7:0]            sample_fine_restart;
  logic                  write_accept;
  logic                  write_branch;
  logic [7:0]            write_address;

  // fine tap set
  logic [1:0][7:0][7:0]  fine_lag;
  logic [1:0][7:0]       fine_term;
  logic [1:0][7:0]       fine_valid;
  logic [1:0][7:0]       fine_generation;
  logic [1:0][7:0]       fine_new;
  logic [1:0]            fine_loaded;

  pimc_input u_input (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .basis_data            (basis_data),
    .basis_valid           (basis_valid),
    .basis_tag             (basis_tag),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .rx_tag                (rx_tag),
    .cfg_corr_source       (cfg_corr_source),
    .cfg_picker_enable     (cfg_picker_enable),
    .cfg_rls_enable        (cfg_rls_enable),
    .cfg_nlms_enable       (cfg_nlms_enable),
    .cfg_rls_m             (cfg_rls_m),
    .cfg_nlms_mu           (cfg_nlms_mu),
    .cfg_corr_window       (cfg_corr_window),
    .cfg_span_start        (cfg_span_start),
    .cfg_span_length       (cfg_span_length),
    .cfg_corr_shift        (cfg_corr_shift),
    .cfg_pick_threshold    (cfg_pick_threshold),
    .cfg_coarse_delay      (cfg_coarse_delay),
    .cfg_coarse_term       (cfg_coarse_term),
    .pending_rls_restart   (pending_rls_restart),
    .pending_clear_scores  (pending_clear_scores),
    .pending_corr_restart  (pending_corr_restart),
    .fine_lag              (fine_lag),
    .fine_term             (fine_term),
    .fine_valid            (fine_valid),
    .fine_generation       (fine_generation),
    .fine_new              (fine_new),
    .pending_take          (pending_take),
    .status_set            (status_set),
    .write_accept          (write_accept),
    .write_branch          (write_branch),
    .write_address         (write_address),
    .sample_start          (sample_start),
    .sample_branch         (sample_branch),
    .sample_receive        (sample_receive),
    .sample_basis          (sample_basis),
    .sample_index          (sample_index),
    .sample_history_full   (sample_history_full),
    .sample_corr_source    (sample_corr_source),
    .sample_picker_enable  (sample_picker_enable),
    .sample_rls_enable     (sample_rls_enable),
    .sample_nlms_enable    (sample_nlms_enable),
    .sample_rls_m          (sample_rls_m),
    .sample_nlms_mu        (sample_nlms_mu),
    .sample_corr_window    (sample_corr_window),
    .sample_span_start     (sample_span_start),
    .sample_span_length    (sample_span_length),
    .sample_corr_shift     (sample_corr_shift),
    .sample_pick_threshold (sample_pick_threshold),
    .sample_coarse_delay   (sample_coarse_delay),
    .sample_coarse_term    (sample_coarse_term),
    .sample_coarse_changed (sample_coarse_changed),
    .sample_rls_restart    (sample_rls_restart),
    .sample_clear_scores   (sample_clear_scores),
    .sample_corr_restart   (sample_corr_restart),
    .sample_fine_lag       (sample_fine_lag),
    .sample_fine_term      (sample_fine_term),
    .sample_fine_valid     (sample_fine_valid),
    .sample_fine_epoch     (sample_fine_epoch),
    .sample_fine_restart   (sample_fine_restart)
  );

  // basis history and read registers
  logic [1:0][7:0]       corr_read_delay;
  logic [1:0]            corr_sweep_last;
  logic                  corr_word_valid;
  logic                  corr_word_branch;
  logic [63:0]           corr_word;
  logic                  fine_select_valid;
  logic                  fine_select_branch;
  logic [2:0]            fine_select_tap;
  logic                  fine_select_parity;
  logic                  fine_select_epoch;
  logic                  fine_fetch_valid;
  logic                  fine_fetch_branch;
  logic [2:0]            fine_fetch_tap;
  logic                  fine_fetch_restart;
  logic                  fine_read_valid;
  logic                  fine_read_branch;
  logic [2:0]            fine_read_tap;
  logic                  fine_read_term;
  logic [63:0]           fine_read_word;
  logic                  coarse_select_valid;
  logic                  coarse_select_branch;
  logic [1:0]            coarse_select_tap;
  logic                  coarse_fetch_valid;
  logic                  coarse_fetch_branch;
  logic [1:0]            coarse_fetch_tap;
  logic                  coarse_read_valid;
  logic                  coarse_read_branch;
  logic [1:0]            coarse_read_tap;
  logic                  coarse_read_term;
  logic [63:0]           coarse_read_word;

  pimc_basis_store u_basis_store (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .write_accept        (write_accept),
    .write_branch        (write_branch),
    .write_address       (write_address),
    .sample_start        (sample_start),
    .sample_branch       (sample_branch),
    .sample_basis        (sample_basis),
    .sample_index        (sample_index),
    .sample_history_full (sample_history_full),
    .sample_coarse_delay (sample_coarse_delay),
    .sample_coarse_term  (sample_coarse_term),
    .sample_fine_lag     (sample_fine_lag),
    .sample_fine_term    (sample_fine_term),
    .sample_fine_valid   (sample_fine_valid),
    .sample_fine_restart (sample_fine_restart),
    .sample_fine_epoch   (sample_fine_epoch),
    .corr_read_delay     (corr_read_delay),
    .fine_select_valid   (fine_select_valid),
    .fine_select_branch  (fine_select_branch),
    .fine_select_tap     (fine_select_tap),
    .fine_select_parity  (fine_select_parity),
    .fine_select_epoch   (fine_select_epoch),
    .fine_fetch_valid    (fine_fetch_valid),
    .fine_fetch_branch   (fine_fetch_branch),
    .fine_fetch_tap      (fine_fetch_tap),
    .fine_fetch_restart  (fine_fetch_restart),
    .fine_read_valid     (fine_read_valid),
    .fine_read_branch    (fine_read_branch),
    .fine_read_tap       (fine_read_tap),
    .fine_read_term      (fine_read_term),
    .fine_read_word      (fine_read_word),
    .coarse_select_valid (coarse_select_valid),
    .coarse_select_branch (coarse_select_branch),
    .coarse_select_tap   (coarse_select_tap),
    .coarse_fetch_valid  (coarse_fetch_valid),
    .coarse_fetch_branch (coarse_fetch_branch),
    .coarse_fetch_tap    (coarse_fetch_tap),
    .coarse_read_valid   (coarse_read_valid),
    .coarse_read_branch  (coarse_read_branch),
    .coarse_read_tap     (coarse_read_tap),
    .coarse_read_term    (coarse_read_term),
    .coarse_read_word    (coarse_read_word),
    .corr_word_valid     (corr_word_valid),
    .corr_word_branch    (corr_word_branch),
    .corr_word           (corr_word)
  );

  // coarse stage
  logic                  rls_start;
  logic                  rls_start_branch;
  logic [3:0][31:0]      rls_start_regressor;
  logic [31:0]           rls_start_residual;
  logic [3:0]            rls_start_m;
  logic [1:0]            rls_restart;
  logic                  rls_done;
  logic                  rls_done_branch;
  logic [3:0][47:0]      rls_done_delta;
  logic [1:0][3:0][47:0] snap_coarse_coef;
  logic [31:0]           coarse_residual;
  logic [31:0]           coarse_receive;

  pimc_coarse_filter u_coarse_filter (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .sample_start          (sample_start),
    .sample_branch         (sample_branch),
    .sample_index          (sample_index),
    .sample_history_full   (sample_history_full),
    .sample_receive        (sample_receive),
    .sample_rls_enable     (sample_rls_enable),
    .sample_rls_m          (sample_rls_m),
    .sample_rls_restart    (sample_rls_restart),
    .sample_coarse_changed (sample_coarse_changed),
    .coarse_select_valid   (coarse_select_valid),
    .coarse_select_branch  (coarse_select_branch),
    .coarse_select_tap     (coarse_select_tap),
    .coarse_fetch_valid    (coarse_fetch_valid),
    .coarse_fetch_branch   (coarse_fetch_branch),
    .coarse_fetch_tap      (coarse_fetch_tap),
    .coarse_read_valid     (coarse_read_valid),
    .coarse_read_branch    (coarse_read_branch),
    .coarse_read_tap       (coarse_read_tap),
    .coarse_read_term      (coarse_read_term),
    .coarse_read_word      (coarse_read_word),
    .rls_start             (rls_start),
    .rls_start_branch      (rls_start_branch),
    .rls_start_regressor   (rls_start_regressor),
    .rls_start_residual    (rls_start_residual),
    .rls_start_m           (rls_start_m),
    .rls_restart           (rls_restart),
    .rls_done              (rls_done),
    .rls_done_branch       (rls_done_branch),
    .rls_done_delta        (rls_done_delta),
    .snap_coarse_coef      (snap_coarse_coef),
    .coarse_residual       (coarse_residual),
    .coarse_receive        (coarse_receive)
  );

  pimc_rls_update u_rls_update (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .rls_start           (rls_start),
    .rls_start_branch    (rls_start_branch),
    .rls_start_regressor (rls_start_regressor),
    .rls_start_residual  (rls_start_residual),
    .rls_start_m         (rls_start_m),
    .rls_restart         (rls_restart),
    .rls_done            (rls_done),
    .rls_done_branch     (rls_done_branch),
    .rls_done_delta      (rls_done_delta)
  );

  // fine stage
  logic [31:0]           fine_coefficient;
  logic [31:0]           fine_tap_value;
  logic [1:0][7:0][47:0] snap_fine_coef;
  logic [1:0][7:0]       fine_small_at_sweep_end;
  logic                  residual_valid;
  logic                  residual_branch;
  logic [31:0]           residual_final;
  logic [31:0]           residual_receive;

  pimc_fine_filter u_fine_filter (
    .clk              (clk),
    .rst              (rst),
    .fine_read_valid  (fine_read_valid),
    .fine_read_branch (fine_read_branch),
    .fine_read_tap    (fine_read_tap),
    .fine_read_term   (fine_read_term),
    .fine_read_word   (fine_read_word),
    .fine_coefficient (fine_coefficient),
    .fine_tap_value   (fine_tap_value),
    .coarse_residual  (coarse_residual),
    .coarse_receive   (coarse_receive),
    .residual_valid   (residual_valid),
    .residual_branch  (residual_branch),
    .residual_final   (residual_final),
    .residual_receive (residual_receive)
  );

  pimc_nlms_update u_nlms_update (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .sample_parity           (sample_index[0]),
    .sample_nlms_enable      (sample_nlms_enable),
    .sample_nlms_mu          (sample_nlms_mu),
    .sample_fine_epoch       (sample_fine_epoch),
    .sample_pick_threshold   (sample_pick_threshold),
    .fine_select_valid       (fine_select_valid),
    .fine_select_branch      (fine_select_branch),
    .fine_select_tap         (fine_select_tap),
    .fine_select_parity      (fine_select_parity),
    .fine_select_epoch       (fine_select_epoch),
    .fine_fetch_valid        (fine_fetch_valid),
    .fine_fetch_branch       (fine_fetch_branch),
    .fine_fetch_tap          (fine_fetch_tap),
    .fine_fetch_restart      (fine_fetch_restart),
    .fine_loaded             (fine_loaded),
    .fine_new                (fine_new),
    .fine_read_valid         (fine_read_valid),
    .fine_read_branch        (fine_read_branch),
    .fine_read_tap           (fine_read_tap),
    .fine_tap_value          (fine_tap_value),
    .residual_final          (residual_final),
    .corr_sweep_last         (corr_sweep_last),
    .fine_small_at_sweep_end (fine_small_at_sweep_end),
    .fine_coefficient        (fine_coefficient),
    .snap_fine_coef          (snap_fine_coef)
  );

  // correlator, map and picker
  logic                  map_write;
  logic                  map_write_branch;
  logic [7:0]            map_write_address;
  logic [63:0]           map_write_data;
  logic [1:0]            sweep_last_start;
  logic [1:0][7:0]       sweep_span_start;
  logic [1:0][7:0]       sweep_span_end;
  logic [1:0]            sweep_done;
  logic                  pick_read_request;
  logic                  pick_read_branch;
  logic [7:0]            pick_read_lag;
  logic                  pick_read_grant;
  logic                  pick_read_valid;
  logic [63:0]           pick_read_data;
  logic                  map_read_request;
  logic                  map_read_branch;
  logic [7:0]            map_read_lag;
  logic                  map_read_acknowledge;
  logic [63:0]           map_read_data;
  logic [1:0]            pick_done;
  logic [1:0][7:0][7:0]  snap_fine_lag;
  logic [1:0][7:0]       snap_fine_term;
  logic [1:0][7:0]       snap_fine_valid;
  logic [1:0][7:0][31:0] snap_fine_score;
  logic [1:0][7:0][1:0]  snap_fine_age;

  pimc_correlator #(
    .CORR_LAGS (CORR_LAGS)
  ) u_correlator (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sample_start        (sample_start),
    .sample_branch       (sample_branch),
    .sample_corr_source  (sample_corr_source),
    .sample_corr_restart (sample_corr_restart),
    .sample_corr_window  (sample_corr_window),
    .sample_span_start   (sample_span_start),
    .sample_span_length  (sample_span_length),
    .sample_corr_shift   (sample_corr_shift),
    .corr_read_delay     (corr_read_delay),
    .corr_sweep_last     (corr_sweep_last),
    .corr_word_valid     (corr_word_valid),
    .corr_word_branch    (corr_word_branch),
    .corr_word           (corr_word),
    .residual_valid      (residual_valid),
    .residual_branch     (residual_branch),
    .residual_final      (residual_final),
    .residual_receive    (residual_receive),
    .map_write           (map_write),
    .map_write_branch    (map_write_branch),
    .map_write_address   (map_write_address),
    .map_write_data      (map_write_data),
    .sweep_last_start    (sweep_last_start),
    .sweep_span_start    (sweep_span_start),
    .sweep_span_end      (sweep_span_end),
    .sweep_done          (sweep_done)
  );

  pimc_map_store u_map_store (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .map_write            (map_write),
    .map_write_branch     (map_write_branch),
    .map_write_address    (map_write_address),
    .map_write_data       (map_write_data),
    .pick_read_request    (pick_read_request),
    .pick_read_branch     (pick_read_branch),
    .pick_read_lag        (pick_read_lag),
    .pick_read_grant      (pick_read_grant),
    .pick_read_valid      (pick_read_valid),
    .pick_read_data       (pick_read_data),
    .map_read_request     (map_read_request),
    .map_read_branch      (map_read_branch),
    .map_read_lag         (map_read_lag),
    .map_read_acknowledge (map_read_acknowledge),
    .map_read_data        (map_read_data)
  );

  pimc_delay_picker u_delay_picker (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .sample_start            (sample_start),
    .sample_branch           (sample_branch),
    .sample_corr_source      (sample_corr_source),
    .sample_picker_enable    (sample_picker_enable),
    .sample_clear_scores     (sample_clear_scores),
    .sample_coarse_delay     (sample_coarse_delay),
    .fine_small_at_sweep_end (fine_small_at_sweep_end),
    .sweep_last_start        (sweep_last_start),
    .sweep_span_start        (sweep_span_start),
    .sweep_span_end          (sweep_span_end),
    .sweep_done              (sweep_done),
    .pick_read_request       (pick_read_request),
    .pick_read_branch        (pick_read_branch),
    .pick_read_lag           (pick_read_lag),
    .pick_read_grant         (pick_read_grant),
    .pick_read_valid         (pick_read_valid),
    .pick_read_data          (pick_read_data),
    .fine_lag                (fine_lag),
    .fine_term               (fine_term),
    .fine_valid              (fine_valid),
    .fine_generation         (fine_generation),
    .fine_new                (fine_new),
    .fine_loaded             (fine_loaded),
    .pick_done               (pick_done),
    .snap_fine_lag           (snap_fine_lag),
    .snap_fine_term          (snap_fine_term),
    .snap_fine_valid         (snap_fine_valid),
    .snap_fine_score         (snap_fine_score),
    .snap_fine_age           (snap_fine_age)
  );

  // registers and ring
  logic                  ring_request;
  logic [15:0]           ring_address;
  logic                  ring_write;
  logic [31:0]           ring_write_data;
  logic                  core_acknowledge;
  logic [31:0]           core_read_data;
  logic                  core_busy;
  logic                  core_ready;

  pimc_regs #(
    .CORR_LAGS (CORR_LAGS)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ring_request         (ring_request),
    .ring_address         (ring_address),
    .ring_write           (ring_write),
    .ring_write_data      (ring_write_data),
    .core_acknowledge     (core_acknowledge),
    .core_read_data       (core_read_data),
    .core_busy            (core_busy),
    .core_ready           (core_ready),
    .cfg_corr_source      (cfg_corr_source),
    .cfg_picker_enable    (cfg_picker_enable),
    .cfg_rls_enable       (cfg_rls_enable),
    .cfg_nlms_enable      (cfg_nlms_enable),
    .cfg_rls_m            (cfg_rls_m),
    .cfg_nlms_mu          (cfg_nlms_mu),
    .cfg_corr_window      (cfg_corr_window),
    .cfg_span_start       (cfg_span_start),
    .cfg_span_length      (cfg_span_length),
    .cfg_corr_shift       (cfg_corr_shift),
    .cfg_pick_threshold   (cfg_pick_threshold),
    .cfg_coarse_delay     (cfg_coarse_delay),
    .cfg_coarse_term      (cfg_coarse_term),
    .pending_rls_restart  (pending_rls_restart),
    .pending_clear_scores (pending_clear_scores),
    .pending_corr_restart (pending_corr_restart),
    .pending_take         (pending_take),
    .status_set           (status_set),
    .sweep_done           (sweep_done),
    .pick_done            (pick_done),
    .snap_coarse_coef     (snap_coarse_coef),
    .snap_fine_coef       (snap_fine_coef),
    .snap_fine_score      (snap_fine_score),
    .snap_fine_age        (snap_fine_age),
    .snap_fine_lag        (snap_fine_lag),
    .snap_fine_term       (snap_fine_term),
    .snap_fine_valid      (snap_fine_valid),
    .map_read_request     (map_read_request),
    .map_read_branch      (map_read_branch),
    .map_read_lag         (map_read_lag),
    .map_read_acknowledge (map_read_acknowledge),
    .map_read_data        (map_read_data)
  );

  pimc_ring_if u_ring_if (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_strobe   (ring_in_strobe),
    .ring_out_data    (ring_out_data),
    .ring_out_strobe  (ring_out_strobe),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_busy        (core_busy),
    .core_ready       (core_ready)
  );

  // cancelled output
  pimc_output u_output (
    .clk            (clk),
    .rst            (rst),
    .residual_valid (residual_valid),
    .residual_branch (residual_branch),
    .residual_final (residual_final),
    .cancel_data    (cancel_data),
    .cancel_valid   (cancel_valid),
    .cancel_tag     (cancel_tag)
  );

endmodule
