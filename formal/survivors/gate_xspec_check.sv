// Accumulator clock gate equivalence

module gate_xspec_check #(
    parameter bit STUCK_CLOSED = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        extra_open,
    input  logic        xs_valid,
    input  logic [9:0]  xs_bin,
    input  logic [33:0] xs_si,
    input  logic [33:0] xs_sq,
    input  logic [3:0]  xs_exp,
    input  logic        xs_first,
    input  logic        xs_last,
    input  logic        nrm_rd,
    input  logic [9:0]  nrm_rd_bin,
    output logic        mismatch
);

    // Hold reset in the first cycle
    logic started;
    logic reset_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = rst_n & started;

    // Original copy behind its gate, wired as in the top
    logic        original_clk;
    logic        original_clock_enable;
    logic        original_acc_done;
    logic [5:0]  original_nrm_shift;
    logic        original_nrm_valid;
    logic [9:0]  original_nrm_bin;
    logic [15:0] original_nrm_re;
    logic [15:0] original_nrm_im;

    clock_gate u_gate_original (
        .clk         (clk),
        .enable      (original_clock_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (original_clk)
    );

    xspec_acc u_original (
        .clk          (original_clk),
        .rst_n        (reset_n),
        .clock_enable (original_clock_enable),
        .acc_done     (original_acc_done),
        .nrm_shift    (original_nrm_shift),
        .nrm_valid    (original_nrm_valid),
        .nrm_bin      (original_nrm_bin),
        .nrm_re       (original_nrm_re),
        .nrm_im       (original_nrm_im),
        .*
    );

    // Mutant copy behind a gate that opens at least whenever the original's does
    // With extra_open free, the copy stands for any change that only adds clock edges,
    // a gate held open among them. STUCK_CLOSED opens the gate in reset only.
    logic         mutant_enable;

    assign mutant_enable = STUCK_CLOSED ? 1'b0 : (original_clock_enable | extra_open);

    logic        mutant_clk;
    logic        mutant_acc_done;
    logic [5:0]  mutant_nrm_shift;
    logic        mutant_nrm_valid;
    logic [9:0]  mutant_nrm_bin;
    logic [15:0] mutant_nrm_re;
    logic [15:0] mutant_nrm_im;

    clock_gate u_gate_mutant (
        .clk         (clk),
        .enable      (mutant_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (mutant_clk)
    );

    xspec_acc u_mutant (
        .clk          (mutant_clk),
        .rst_n        (reset_n),
        .clock_enable (),
        .acc_done     (mutant_acc_done),
        .nrm_shift    (mutant_nrm_shift),
        .nrm_valid    (mutant_nrm_valid),
        .nrm_bin      (mutant_nrm_bin),
        .nrm_re       (mutant_nrm_re),
        .nrm_im       (mutant_nrm_im),
        .*
    );

    // Compare the outputs in each cycle
    assign mismatch = started && (
        original_acc_done != mutant_acc_done
        || original_nrm_shift != mutant_nrm_shift
        || original_nrm_valid != mutant_nrm_valid
        || original_nrm_bin != mutant_nrm_bin
        || original_nrm_re != mutant_nrm_re
        || original_nrm_im != mutant_nrm_im);

endmodule
