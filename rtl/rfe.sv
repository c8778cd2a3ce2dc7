// Reflection estimator top

module rfe #(
    parameter int COMPLEX_MULTIPLIERS = 3
) (
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    input  logic         snap_valid,
    input  logic         snap_last,
    input  logic [2:0]   snap_lane,
    input  logic [255:0] snap_data,
    output logic         snap_ready,
    output logic [2:0]   snap_req_lane,

    output logic         tap_cmd_valid,
    output logic [31:0]  tap_cmd_data,
    input  logic         tap_cmd_ready,

    input  logic         tap_sts_valid,
    input  logic [31:0]  tap_sts_data,
    output logic         tap_sts_ready,

    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_in_ready,

    output logic         ring_out_valid,
    output logic [63:0]  ring_out_data,
    input  logic         ring_out_ready,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan inputs are read only once the chains are stitched in the layout.
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Resets
    logic core_reset_n;
    logic ring_reset_n;
    logic core_running_ring;
    logic ring_running_core;

    sync_reset u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_reset_n)
    );

    sync_reset u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_reset_n)
    );

    // Each domain's reset state, as seen by the other
    sync_bit u_core_state_sync (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     (core_reset_n),
        .q     (core_running_ring)
    );

    sync_bit u_ring_state_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (ring_reset_n),
        .q     (ring_running_core)
    );

    // Clock gates
    logic capture_clk;
    logic engine_clk;
    logic xspec_clk;
    logic peak_clk;
    logic handoff_clk;
    logic capture_clock_enable;
    logic engine_clock_enable;
    logic xspec_clock_enable;
    logic peak_clock_enable;
    logic handoff_clock_enable;

    clock_gate u_gate_capture (
        .clk         (core_clk),
        .enable      (capture_clock_enable | ~core_reset_n),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    clock_gate u_gate_engine (
        .clk         (core_clk),
        .enable      (engine_clock_enable | ~core_reset_n),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    clock_gate u_gate_xspec (
        .clk         (core_clk),
        .enable      (xspec_clock_enable | ~core_reset_n),
        .test_enable (scan_en),
        .gclk        (xspec_clk)
    );

    clock_gate u_gate_peak (
        .clk         (core_clk),
        .enable      (peak_clock_enable | ~core_reset_n),
        .test_enable (scan_en),
        .gclk        (peak_clk)
    );

    clock_gate u_gate_handoff (
        .clk         (core_clk),
        .enable      (handoff_clock_enable | ~core_reset_n),
        .test_enable (scan_en),
        .gclk        (handoff_clk)
    );

    // Register file outputs
    logic         cfg_enable;
    logic         cfg_handoff;
    logic [10:0]  cfg_windows;
    logic [9:0]   cfg_max_lag;
    logic [9:0]   cfg_span;
    logic [2:0]   cfg_guard;
    logic [31:0]  cfg_peak_floor;
    logic [6:0]   cfg_keep_floor;
    logic [5:0]   cfg_seed_shift;
    logic [7:0]   cfg_seed_gain;
    logic [7:0]   cfg_lane_enable;
    logic [15:0]  cfg_window_limit;
    logic [15:0]  cfg_status_limit;

    // Loader
    logic         load_start;
    logic         load_valid;
    logic [7:0]   load_index;
    logic [31:0]  load_symbols;
    logic         load_done;
    logic         load_first;
    logic         load_last;
    logic [2:0]   load_lane;
    logic [15:0]  drop_length;
    logic [15:0]  drop_lane;
    logic [15:0]  window_timeouts;
    logic         timeout_valid;
    logic [2:0]   timeout_lane;
    logic         abandon_valid;
    logic [2:0]   abandon_lane;
    logic         snap_ready_reg;

    // Cross-spectrum products and normalizing pass
    logic         xs_valid;
    logic [9:0]   xs_bin;
    logic [33:0]  xs_si;
    logic [33:0]  xs_sq;
    logic [3:0]   xs_exp;
    logic         xs_first;
    logic         xs_last;
    logic         acc_done;
    logic [5:0]   nrm_shift;
    logic         nrm_rd;
    logic [9:0]   nrm_rd_bin;
    logic         nrm_valid;
    logic [9:0]   nrm_bin;
    logic [15:0]  nrm_re;
    logic [15:0]  nrm_im;

    // Profile stream and estimate parameters
    logic         prof_ready;
    logic         prof_valid;
    logic [9:0]   prof_lag;
    logic [15:0]  prof_value;
    logic         prof_last;
    logic [2:0]   est_lane;
    logic [6:0]   est_exp;
    logic [9:0]   est_max_lag;
    logic [9:0]   est_span;
    logic [2:0]   est_guard;
    logic [31:0]  est_peak_floor;
    logic [6:0]   est_keep_floor;
    logic [5:0]   est_seed_shift;
    logic [7:0]   est_seed_gain;
    logic         est_handoff;

    // Twiddle access and engine status
    logic         tw_req;
    logic         tw_write;
    logic [1:0]   tw_bank;
    logic [7:0]   tw_addr;
    logic [31:0]  tw_wdata;
    logic         tw_ack;
    logic [31:0]  tw_rdata;
    logic         status_busy;
    logic [2:0]   status_lane;
    logic [15:0]  status_estimates;

    // Peak report
    logic         peaks_valid;
    logic [2:0]   peaks_lane;
    logic [3:0]   peaks_count;
    logic [79:0]  peaks_lag;
    logic [127:0] peaks_value;
    logic [2:0]   peaks_guard;
    logic [6:0]   peaks_keep_floor;
    logic [5:0]   peaks_seed_shift;
    logic [7:0]   peaks_seed_gain;
    logic         peaks_handoff;
    logic [3:0]   rep_count;
    logic [2:0]   rep_lane;
    logic [6:0]   rep_exp;
    logic [8:0]   rep_candidates;
    logic [79:0]  rep_lag;
    logic [127:0] rep_value;

    // Handoff
    logic         tap_cmd_valid_reg;
    logic         tap_sts_ready_reg;
    logic [4:0]   table_index;
    logic [31:0]  table_data;
    logic [15:0]  drop_status;
    logic [15:0]  tap_fault;
    logic [15:0]  tap_skip;
    logic [15:0]  status_timeouts;
    logic [15:0]  handoff_skips;

    // Ring
    logic         ring_in_ready_reg;
    logic         ring_out_valid_reg;

    snap_capture u_capture (
        .clk              (capture_clk),
        .port_clk         (core_clk),
        .rst_n            (core_reset_n),
        .clock_enable     (capture_clock_enable),
        .snap_valid       (snap_valid),
        .snap_last        (snap_last),
        .snap_lane        (snap_lane),
        .snap_data        (snap_data),
        .snap_ready_reg   (snap_ready_reg),
        .snap_req_lane    (snap_req_lane),
        .cfg_enable       (cfg_enable),
        .cfg_windows      (cfg_windows),
        .cfg_lane_enable  (cfg_lane_enable),
        .cfg_window_limit (cfg_window_limit),
        .load_start       (load_start),
        .load_valid       (load_valid),
        .load_index       (load_index),
        .load_symbols     (load_symbols),
        .load_done        (load_done),
        .load_first       (load_first),
        .load_last        (load_last),
        .load_lane        (load_lane),
        .drop_length      (drop_length),
        .drop_lane        (drop_lane),
        .window_timeouts  (window_timeouts),
        .timeout_valid    (timeout_valid),
        .timeout_lane     (timeout_lane),
        .abandon_valid    (abandon_valid),
        .abandon_lane     (abandon_lane)
    );

    fft_engine #(
        .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
    ) u_engine (
        .clk              (engine_clk),
        .rst_n            (core_reset_n),
        .clock_enable     (engine_clock_enable),
        .cfg_enable       (cfg_enable),
        .cfg_handoff      (cfg_handoff),
        .cfg_max_lag      (cfg_max_lag),
        .cfg_span         (cfg_span),
        .cfg_guard        (cfg_guard),
        .cfg_peak_floor   (cfg_peak_floor),
        .cfg_keep_floor   (cfg_keep_floor),
        .cfg_seed_shift   (cfg_seed_shift),
        .cfg_seed_gain    (cfg_seed_gain),
        .load_start       (load_start),
        .load_valid       (load_valid),
        .load_index       (load_index),
        .load_symbols     (load_symbols),
        .load_done        (load_done),
        .load_first       (load_first),
        .load_last        (load_last),
        .load_lane        (load_lane),
        .abandon_valid    (abandon_valid),
        .abandon_lane     (abandon_lane),
        .xs_valid         (xs_valid),
        .xs_bin           (xs_bin),
        .xs_si            (xs_si),
        .xs_sq            (xs_sq),
        .xs_exp           (xs_exp),
        .xs_first         (xs_first),
        .xs_last          (xs_last),
        .acc_done         (acc_done),
        .nrm_shift        (nrm_shift),
        .nrm_rd           (nrm_rd),
        .nrm_rd_bin       (nrm_rd_bin),
        .nrm_valid        (nrm_valid),
        .nrm_bin          (nrm_bin),
        .nrm_re           (nrm_re),
        .nrm_im           (nrm_im),
        .prof_ready       (prof_ready),
        .prof_valid       (prof_valid),
        .prof_lag         (prof_lag),
        .prof_value       (prof_value),
        .prof_last        (prof_last),
        .est_lane         (est_lane),
        .est_exp          (est_exp),
        .est_max_lag      (est_max_lag),
        .est_span         (est_span),
        .est_guard        (est_guard),
        .est_peak_floor   (est_peak_floor),
        .est_keep_floor   (est_keep_floor),
        .est_seed_shift   (est_seed_shift),
        .est_seed_gain    (est_seed_gain),
        .est_handoff      (est_handoff),
        .tw_req           (tw_req),
        .tw_write         (tw_write),
        .tw_bank          (tw_bank),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .tw_ack           (tw_ack),
        .tw_rdata         (tw_rdata),
        .status_busy      (status_busy),
        .status_lane      (status_lane),
        .status_estimates (status_estimates)
    );

    xspec_acc u_xspec (
        .clk          (xspec_clk),
        .rst_n        (core_reset_n),
        .clock_enable (xspec_clock_enable),
        .xs_valid     (xs_valid),
        .xs_bin       (xs_bin),
        .xs_si        (xs_si),
        .xs_sq        (xs_sq),
        .xs_exp       (xs_exp),
        .xs_first     (xs_first),
        .xs_last      (xs_last),
        .acc_done     (acc_done),
        .nrm_shift    (nrm_shift),
        .nrm_rd       (nrm_rd),
        .nrm_rd_bin   (nrm_rd_bin),
        .nrm_valid    (nrm_valid),
        .nrm_bin      (nrm_bin),
        .nrm_re       (nrm_re),
        .nrm_im       (nrm_im)
    );

    peak_pick u_peak (
        .clk              (peak_clk),
        .rst_n            (core_reset_n),
        .clock_enable     (peak_clock_enable),
        .prof_ready       (prof_ready),
        .prof_valid       (prof_valid),
        .prof_lag         (prof_lag),
        .prof_value       (prof_value),
        .prof_last        (prof_last),
        .est_lane         (est_lane),
        .est_exp          (est_exp),
        .est_max_lag      (est_max_lag),
        .est_span         (est_span),
        .est_guard        (est_guard),
        .est_peak_floor   (est_peak_floor),
        .est_keep_floor   (est_keep_floor),
        .est_seed_shift   (est_seed_shift),
        .est_seed_gain    (est_seed_gain),
        .est_handoff      (est_handoff),
        .peaks_valid      (peaks_valid),
        .peaks_lane       (peaks_lane),
        .peaks_count      (peaks_count),
        .peaks_lag        (peaks_lag),
        .peaks_value      (peaks_value),
        .peaks_guard      (peaks_guard),
        .peaks_keep_floor (peaks_keep_floor),
        .peaks_seed_shift (peaks_seed_shift),
        .peaks_seed_gain  (peaks_seed_gain),
        .peaks_handoff    (peaks_handoff),
        .rep_count        (rep_count),
        .rep_lane         (rep_lane),
        .rep_exp          (rep_exp),
        .rep_candidates   (rep_candidates),
        .rep_lag          (rep_lag),
        .rep_value        (rep_value)
    );

    tap_handoff u_handoff (
        .clk               (handoff_clk),
        .port_clk          (core_clk),
        .rst_n             (core_reset_n),
        .clock_enable      (handoff_clock_enable),
        .peaks_valid       (peaks_valid),
        .peaks_lane        (peaks_lane),
        .peaks_count       (peaks_count),
        .peaks_lag         (peaks_lag),
        .peaks_value       (peaks_value),
        .peaks_guard       (peaks_guard),
        .peaks_keep_floor  (peaks_keep_floor),
        .peaks_seed_shift  (peaks_seed_shift),
        .peaks_seed_gain   (peaks_seed_gain),
        .peaks_exp         (rep_exp),
        .peaks_handoff     (peaks_handoff),
        .timeout_valid     (timeout_valid),
        .timeout_lane      (timeout_lane),
        .cfg_enable        (cfg_enable),
        .cfg_status_limit  (cfg_status_limit),
        .cfg_lane_enable   (cfg_lane_enable),
        .tap_cmd_valid_reg (tap_cmd_valid_reg),
        .tap_cmd_data      (tap_cmd_data),
        .tap_cmd_ready     (tap_cmd_ready),
        .tap_sts_valid     (tap_sts_valid),
        .tap_sts_data      (tap_sts_data),
        .tap_sts_ready_reg (tap_sts_ready_reg),
        .table_index       (table_index),
        .table_data        (table_data),
        .drop_status       (drop_status),
        .tap_fault         (tap_fault),
        .tap_skip          (tap_skip),
        .status_timeouts   (status_timeouts),
        .handoff_skips     (handoff_skips)
    );

    ring_node u_ring (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_reset_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .core_in_reset_ring (~core_running_ring),
        .ring_in_reset_core (~ring_running_core),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_in_ready_reg  (ring_in_ready_reg),
        .ring_out_valid_reg (ring_out_valid_reg),
        .ring_out_data      (ring_out_data),
        .ring_out_ready     (ring_out_ready),
        .cfg_enable         (cfg_enable),
        .cfg_handoff        (cfg_handoff),
        .cfg_windows        (cfg_windows),
        .cfg_max_lag        (cfg_max_lag),
        .cfg_span           (cfg_span),
        .cfg_guard          (cfg_guard),
        .cfg_peak_floor     (cfg_peak_floor),
        .cfg_keep_floor     (cfg_keep_floor),
        .cfg_seed_shift     (cfg_seed_shift),
        .cfg_seed_gain      (cfg_seed_gain),
        .cfg_lane_enable    (cfg_lane_enable),
        .cfg_window_limit   (cfg_window_limit),
        .cfg_status_limit   (cfg_status_limit),
        .tw_req             (tw_req),
        .tw_write           (tw_write),
        .tw_bank            (tw_bank),
        .tw_addr            (tw_addr),
        .tw_wdata           (tw_wdata),
        .tw_ack             (tw_ack),
        .tw_rdata           (tw_rdata),
        .status_busy        (status_busy),
        .status_lane        (status_lane),
        .status_estimates   (status_estimates),
        .drop_length        (drop_length),
        .drop_lane          (drop_lane),
        .drop_status        (drop_status),
        .tap_fault          (tap_fault),
        .tap_skip           (tap_skip),
        .window_timeouts    (window_timeouts),
        .status_timeouts    (status_timeouts),
        .handoff_skips      (handoff_skips),
        .rep_count          (rep_count),
        .rep_lane           (rep_lane),
        .rep_exp            (rep_exp),
        .rep_candidates     (rep_candidates),
        .rep_lag            (rep_lag),
        .rep_value          (rep_value),
        .table_index        (table_index),
        .table_data         (table_data)
    );

    // Handshake outputs fall with their domain's reset
    assign snap_ready     = snap_ready_reg & core_reset_n;
    assign tap_cmd_valid  = tap_cmd_valid_reg & core_reset_n;
    assign tap_sts_ready  = tap_sts_ready_reg & core_reset_n;
    assign ring_in_ready  = ring_in_ready_reg & ring_reset_n;
    assign ring_out_valid = ring_out_valid_reg & ring_reset_n;

    // Scan outputs stay low until the chains are stitched
    assign scan_out = '0;

endmodule
