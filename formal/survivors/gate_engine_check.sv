// Engine clock gate equivalence

module gate_engine_check #(
    parameter bit STUCK_CLOSED = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         extra_open,
    input  logic         cfg_enable,
    input  logic         cfg_handoff,
    input  logic [9:0]   cfg_max_lag,
    input  logic [9:0]   cfg_span,
    input  logic [2:0]   cfg_guard,
    input  logic [31:0]  cfg_peak_floor,
    input  logic [6:0]   cfg_keep_floor,
    input  logic [5:0]   cfg_seed_shift,
    input  logic [7:0]   cfg_seed_gain,
    input  logic         load_valid,
    input  logic [7:0]   load_index,
    input  logic [31:0]  load_symbols,
    input  logic         load_done,
    input  logic         load_first,
    input  logic         load_last,
    input  logic [2:0]   load_lane,
    input  logic         abandon_valid,
    input  logic [2:0]   abandon_lane,
    input  logic         acc_done,
    input  logic [5:0]   nrm_shift,
    input  logic [9:0]   nrm_bin,
    input  logic [15:0]  nrm_re,
    input  logic [15:0]  nrm_im,
    input  logic         prof_ready,
    input  logic         tw_req,
    input  logic         tw_write,
    input  logic [1:0]   tw_bank,
    input  logic [7:0]   tw_addr,
    input  logic [31:0]  tw_wdata,
    output logic         mismatch
);

    // Hold reset in the first cycle
    logic started;
    logic reset_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = rst_n & started;

    // Answers from the neighbours
    // The capture unit, the accumulator and the peak picker answer only
    // requests of a running engine, so their valid inputs are held low while
    // the original engine's clock is stopped. A normalized bin returns four
    // cycles after its read, as the engine's own assertion requires.
    logic       original_clock_enable;
    logic       original_nrm_rd;
    logic [3:0] read_delay;
    logic answer_window;
    logic load_valid_in;
    logic load_done_in;
    logic load_first_in;
    logic load_last_in;
    logic acc_done_in;
    logic nrm_valid_in;
    logic prof_ready_in;

    assign answer_window = original_clock_enable | ~reset_n;
    assign load_valid_in = load_valid & answer_window;
    assign load_done_in = load_done & answer_window;
    assign load_first_in = load_first & answer_window;
    assign load_last_in = load_last & answer_window;
    assign acc_done_in = acc_done & answer_window;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_delay <= '0;
        end else begin
            read_delay <= {read_delay[2:0], original_nrm_rd};
        end
    end

    assign nrm_valid_in = read_delay[3];
    assign prof_ready_in = prof_ready & answer_window;

    // Original copy behind its gate, wired as in the top
    logic                original_clk;
    logic                original_load_start;
    logic                original_xs_valid;
    logic [9:0]          original_xs_bin;
    logic [33:0]         original_xs_si;
    logic [33:0]         original_xs_sq;
    logic [3:0]          original_xs_exp;
    logic                original_xs_first;
    logic                original_xs_last;
    logic [9:0]          original_nrm_rd_bin;
    logic                original_prof_valid;
    logic [9:0]          original_prof_lag;
    logic [15:0]         original_prof_value;
    logic                original_prof_last;
    logic [2:0]          original_est_lane;
    logic [6:0]          original_est_exp;
    logic [9:0]          original_est_max_lag;
    logic [9:0]          original_est_span;
    logic [2:0]          original_est_guard;
    logic [31:0]         original_est_peak_floor;
    logic [6:0]          original_est_keep_floor;
    logic [5:0]          original_est_seed_shift;
    logic [7:0]          original_est_seed_gain;
    logic                original_est_handoff;
    logic                original_tw_ack;
    logic [31:0]         original_tw_rdata;
    logic                original_status_busy;
    logic [2:0]          original_status_lane;
    logic [15:0]         original_status_estimates;

    clock_gate u_gate_original (
        .clk         (clk),
        .enable      (original_clock_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (original_clk)
    );

    fft_engine u_original (
        .clk              (original_clk),
        .rst_n            (reset_n),
        .clock_enable     (original_clock_enable),
        .load_start       (original_load_start),
        .xs_valid         (original_xs_valid),
        .xs_bin           (original_xs_bin),
        .xs_si            (original_xs_si),
        .xs_sq            (original_xs_sq),
        .xs_exp           (original_xs_exp),
        .xs_first         (original_xs_first),
        .xs_last          (original_xs_last),
        .nrm_rd           (original_nrm_rd),
        .nrm_rd_bin       (original_nrm_rd_bin),
        .prof_valid       (original_prof_valid),
        .prof_lag         (original_prof_lag),
        .prof_value       (original_prof_value),
        .prof_last        (original_prof_last),
        .est_lane         (original_est_lane),
        .est_exp          (original_est_exp),
        .est_max_lag      (original_est_max_lag),
        .est_span         (original_est_span),
        .est_guard        (original_est_guard),
        .est_peak_floor   (original_est_peak_floor),
        .est_keep_floor   (original_est_keep_floor),
        .est_seed_shift   (original_est_seed_shift),
        .est_seed_gain    (original_est_seed_gain),
        .est_handoff      (original_est_handoff),
        .tw_ack           (original_tw_ack),
        .tw_rdata         (original_tw_rdata),
        .status_busy      (original_status_busy),
        .status_lane      (original_status_lane),
        .status_estimates (original_status_estimates),
        .load_valid       (load_valid_in),
        .load_done        (load_done_in),
        .load_first       (load_first_in),
        .load_last        (load_last_in),
        .acc_done         (acc_done_in),
        .nrm_valid        (nrm_valid_in),
        .prof_ready       (prof_ready_in),
        .*
    );

    // Mutant copy behind a gate that opens at least whenever the original's does
    // With extra_open free, the copy stands for any change that only adds clock edges,
    // a gate held open among them. STUCK_CLOSED opens the gate in reset only.
    logic         mutant_enable;

    assign mutant_enable = STUCK_CLOSED ? 1'b0 : (original_clock_enable | extra_open);

    logic                mutant_clk;
    logic                mutant_load_start;
    logic                mutant_xs_valid;
    logic [9:0]          mutant_xs_bin;
    logic [33:0]         mutant_xs_si;
    logic [33:0]         mutant_xs_sq;
    logic [3:0]          mutant_xs_exp;
    logic                mutant_xs_first;
    logic                mutant_xs_last;
    logic                mutant_nrm_rd;
    logic [9:0]          mutant_nrm_rd_bin;
    logic                mutant_prof_valid;
    logic [9:0]          mutant_prof_lag;
    logic [15:0]         mutant_prof_value;
    logic                mutant_prof_last;
    logic [2:0]          mutant_est_lane;
    logic [6:0]          mutant_est_exp;
    logic [9:0]          mutant_est_max_lag;
    logic [9:0]          mutant_est_span;
    logic [2:0]          mutant_est_guard;
    logic [31:0]         mutant_est_peak_floor;
    logic [6:0]          mutant_est_keep_floor;
    logic [5:0]          mutant_est_seed_shift;
    logic [7:0]          mutant_est_seed_gain;
    logic                mutant_est_handoff;
    logic                mutant_tw_ack;
    logic [31:0]         mutant_tw_rdata;
    logic                mutant_status_busy;
    logic [2:0]          mutant_status_lane;
    logic [15:0]         mutant_status_estimates;

    clock_gate u_gate_mutant (
        .clk         (clk),
        .enable      (mutant_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (mutant_clk)
    );

    fft_engine u_mutant (
        .clk              (mutant_clk),
        .rst_n            (reset_n),
        .clock_enable     (),
        .load_start       (mutant_load_start),
        .xs_valid         (mutant_xs_valid),
        .xs_bin           (mutant_xs_bin),
        .xs_si            (mutant_xs_si),
        .xs_sq            (mutant_xs_sq),
        .xs_exp           (mutant_xs_exp),
        .xs_first         (mutant_xs_first),
        .xs_last          (mutant_xs_last),
        .nrm_rd           (mutant_nrm_rd),
        .nrm_rd_bin       (mutant_nrm_rd_bin),
        .prof_valid       (mutant_prof_valid),
        .prof_lag         (mutant_prof_lag),
        .prof_value       (mutant_prof_value),
        .prof_last        (mutant_prof_last),
        .est_lane         (mutant_est_lane),
        .est_exp          (mutant_est_exp),
        .est_max_lag      (mutant_est_max_lag),
        .est_span         (mutant_est_span),
        .est_guard        (mutant_est_guard),
        .est_peak_floor   (mutant_est_peak_floor),
        .est_keep_floor   (mutant_est_keep_floor),
        .est_seed_shift   (mutant_est_seed_shift),
        .est_seed_gain    (mutant_est_seed_gain),
        .est_handoff      (mutant_est_handoff),
        .tw_ack           (mutant_tw_ack),
        .tw_rdata         (mutant_tw_rdata),
        .status_busy      (mutant_status_busy),
        .status_lane      (mutant_status_lane),
        .status_estimates (mutant_status_estimates),
        .load_valid       (load_valid_in),
        .load_done        (load_done_in),
        .load_first       (load_first_in),
        .load_last        (load_last_in),
        .acc_done         (acc_done_in),
        .nrm_valid        (nrm_valid_in),
        .prof_ready       (prof_ready_in),
        .*
    );

    // Compare the outputs in each cycle
    assign mismatch = started && (
        original_load_start != mutant_load_start
        || original_xs_valid != mutant_xs_valid
        || original_xs_bin != mutant_xs_bin
        || original_xs_si != mutant_xs_si
        || original_xs_sq != mutant_xs_sq
        || original_xs_exp != mutant_xs_exp
        || original_xs_first != mutant_xs_first
        || original_xs_last != mutant_xs_last
        || original_nrm_rd != mutant_nrm_rd
        || original_nrm_rd_bin != mutant_nrm_rd_bin
        || original_prof_valid != mutant_prof_valid
        || original_prof_lag != mutant_prof_lag
        || original_prof_value != mutant_prof_value
        || original_prof_last != mutant_prof_last
        || original_est_lane != mutant_est_lane
        || original_est_exp != mutant_est_exp
        || original_est_max_lag != mutant_est_max_lag
        || original_est_span != mutant_est_span
        || original_est_guard != mutant_est_guard
        || original_est_peak_floor != mutant_est_peak_floor
        || original_est_keep_floor != mutant_est_keep_floor
        || original_est_seed_shift != mutant_est_seed_shift
        || original_est_seed_gain != mutant_est_seed_gain
        || original_est_handoff != mutant_est_handoff
        || original_tw_ack != mutant_tw_ack
        || original_tw_rdata != mutant_tw_rdata
        || original_status_busy != mutant_status_busy
        || original_status_lane != mutant_status_lane
        || original_status_estimates != mutant_status_estimates);

endmodule
