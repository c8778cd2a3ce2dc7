// Capture clock gate equivalence

module gate_capture_check #(
    parameter bit STUCK_CLOSED = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         extra_open,
    input  logic         snap_valid,
    input  logic         snap_last,
    input  logic [2:0]   snap_lane,
    input  logic [255:0] snap_data,
    input  logic         cfg_enable,
    input  logic [10:0]  cfg_windows,
    input  logic [7:0]   cfg_lane_enable,
    input  logic [15:0]  cfg_window_limit,
    input  logic         load_start,
    output logic         mismatch
);

    // Hold reset in the first cycle
    logic started;
    logic reset_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = rst_n & started;

    // Original copy behind its gate, wired as in the top
    logic         original_clk;
    logic         original_clock_enable;
    logic         original_snap_ready_reg;
    logic [2:0]   original_snap_req_lane;
    logic         original_load_valid;
    logic [7:0]   original_load_index;
    logic [31:0]  original_load_symbols;
    logic         original_load_done;
    logic         original_load_first;
    logic         original_load_last;
    logic [2:0]   original_load_lane;
    logic [15:0]  original_drop_length;
    logic [15:0]  original_drop_lane;
    logic [15:0]  original_window_timeouts;
    logic         original_timeout_valid;
    logic [2:0]   original_timeout_lane;
    logic         original_abandon_valid;
    logic [2:0]   original_abandon_lane;

    clock_gate u_gate_original (
        .clk         (clk),
        .enable      (original_clock_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (original_clk)
    );

    snap_capture u_original (
        .clk             (original_clk),
        .port_clk        (clk),
        .rst_n           (reset_n),
        .clock_enable    (original_clock_enable),
        .snap_ready_reg  (original_snap_ready_reg),
        .snap_req_lane   (original_snap_req_lane),
        .load_valid      (original_load_valid),
        .load_index      (original_load_index),
        .load_symbols    (original_load_symbols),
        .load_done       (original_load_done),
        .load_first      (original_load_first),
        .load_last       (original_load_last),
        .load_lane       (original_load_lane),
        .drop_length     (original_drop_length),
        .drop_lane       (original_drop_lane),
        .window_timeouts (original_window_timeouts),
        .timeout_valid   (original_timeout_valid),
        .timeout_lane    (original_timeout_lane),
        .abandon_valid   (original_abandon_valid),
        .abandon_lane    (original_abandon_lane),
        .*
    );

    // Mutant copy behind a gate that opens at least whenever the original's does
    // With extra_open free, the copy stands for any change that only adds clock edges,
    // a gate held open among them. STUCK_CLOSED opens the gate in reset only.
    logic         mutant_enable;

    assign mutant_enable = STUCK_CLOSED ? 1'b0 : (original_clock_enable | extra_open);

    logic         mutant_clk;
    logic         mutant_snap_ready_reg;
    logic [2:0]   mutant_snap_req_lane;
    logic         mutant_load_valid;
    logic [7:0]   mutant_load_index;
    logic [31:0]  mutant_load_symbols;
    logic         mutant_load_done;
    logic         mutant_load_first;
    logic         mutant_load_last;
    logic [2:0]   mutant_load_lane;
    logic [15:0]  mutant_drop_length;
    logic [15:0]  mutant_drop_lane;
    logic [15:0]  mutant_window_timeouts;
    logic         mutant_timeout_valid;
    logic [2:0]   mutant_timeout_lane;
    logic         mutant_abandon_valid;
    logic [2:0]   mutant_abandon_lane;

    clock_gate u_gate_mutant (
        .clk         (clk),
        .enable      (mutant_enable | ~reset_n),
        .test_enable (1'b0),
        .gclk        (mutant_clk)
    );

    snap_capture u_mutant (
        .clk             (mutant_clk),
        .port_clk        (clk),
        .rst_n           (reset_n),
        .clock_enable    (),
        .snap_ready_reg  (mutant_snap_ready_reg),
        .snap_req_lane   (mutant_snap_req_lane),
        .load_valid      (mutant_load_valid),
        .load_index      (mutant_load_index),
        .load_symbols    (mutant_load_symbols),
        .load_done       (mutant_load_done),
        .load_first      (mutant_load_first),
        .load_last       (mutant_load_last),
        .load_lane       (mutant_load_lane),
        .drop_length     (mutant_drop_length),
        .drop_lane       (mutant_drop_lane),
        .window_timeouts (mutant_window_timeouts),
        .timeout_valid   (mutant_timeout_valid),
        .timeout_lane    (mutant_timeout_lane),
        .abandon_valid   (mutant_abandon_valid),
        .abandon_lane    (mutant_abandon_lane),
        .*
    );

    // Compare the outputs in each cycle
    // The time-out lane has no reset, so it counts only with its pulse.
    assign mismatch = started && (
        original_snap_ready_reg != mutant_snap_ready_reg
        || original_snap_req_lane != mutant_snap_req_lane
        || original_load_valid != mutant_load_valid
        || original_load_index != mutant_load_index
        || original_load_symbols != mutant_load_symbols
        || original_load_done != mutant_load_done
        || original_load_first != mutant_load_first
        || original_load_last != mutant_load_last
        || original_load_lane != mutant_load_lane
        || original_drop_length != mutant_drop_length
        || original_drop_lane != mutant_drop_lane
        || original_window_timeouts != mutant_window_timeouts
        || original_timeout_valid != mutant_timeout_valid
        || (original_timeout_valid && original_timeout_lane != mutant_timeout_lane)
        || original_abandon_valid != mutant_abandon_valid
        || (original_abandon_valid && original_abandon_lane != mutant_abandon_lane));

endmodule
