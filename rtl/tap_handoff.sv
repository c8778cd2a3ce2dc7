// Tap handoff controller

module tap_handoff (
    input  logic         clk,
    input  logic         port_clk,
    input  logic         rst_n,
    output logic         clock_enable,

    input  logic         peaks_valid,
    input  logic [2:0]   peaks_lane,
    input  logic [3:0]   peaks_count,
    input  logic [79:0]  peaks_lag,
    input  logic [127:0] peaks_value,
    input  logic [2:0]   peaks_guard,
    input  logic [6:0]   peaks_keep_floor,
    input  logic [5:0]   peaks_seed_shift,
    input  logic [7:0]   peaks_seed_gain,
    input  logic [6:0]   peaks_exp,
    input  logic         peaks_handoff,

    input  logic         timeout_valid,
    input  logic [2:0]   timeout_lane,

    input  logic         cfg_enable,
    input  logic [15:0]  cfg_status_limit,
    input  logic [7:0]   cfg_lane_enable,

    output logic         tap_cmd_valid_reg,
    output logic [31:0]  tap_cmd_data,
    input  logic         tap_cmd_ready,
    input  logic         tap_sts_valid,
    input  logic [31:0]  tap_sts_data,
    output logic         tap_sts_ready_reg,

    input  logic [4:0]   table_index,
    output logic [31:0]  table_data,

    output logic [15:0]  drop_status,
    output logic [15:0]  tap_fault,
    output logic [15:0]  tap_skip,
    output logic [15:0]  status_timeouts,
    output logic [15:0]  handoff_skips
);

    localparam logic [2:0] OP_FREEZE = 3'd1;
    localparam logic [2:0] OP_MOVE = 3'd2;
    localparam logic [2:0] OP_SEED = 3'd3;
    localparam logic [2:0] OP_RELEASE = 3'd4;
    localparam logic [2:0] OP_QUERY = 3'd5;

    localparam logic [1:0] STATE_CONVERGING = 2'd1;
    localparam logic [1:0] STATE_FROZEN = 2'd3;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_QUERY,
        PHASE_BOUNDS,
        PHASE_SEED,
        PHASE_ASSIGN,
        PHASE_SELECT,
        PHASE_RESEAT,
        PHASE_UNFREEZE
    } phase_t;

    phase_t      phase;
    logic        peaks_take;
    logic [7:0]  owed;
    logic [7:0]  owed_enabled;
    logic        owed_any;
    logic [7:0]  missed;
    logic [2:0]  turn;
    logic [2:0]  report_place;
    logic [7:0]  ahead;
    logic        none_ahead;
    logic [2:0]  start_place;
    logic [7:0]  ahead_at_start;
    logic        none_ahead_at_start;
    logic        report_in_turn;
    logic        report_first;
    logic        handoff_running;

    logic        held_valid;
    logic        held_ready;
    logic        held_start;
    logic        hold_free;
    logic        hold_replace;
    logic        peaks_hold;
    logic [2:0]  held_lane;
    logic [3:0]  held_count;
    logic [79:0] held_lag;
    logic [127:0] held_value;
    logic [2:0]  held_guard;
    logic [6:0]  held_keep_floor;
    logic [5:0]  held_seed_shift;
    logic [7:0]  held_seed_gain;
    logic [6:0]  held_exp;
    logic        held_handoff;

    logic [2:0]  report_lane;
    logic [3:0]  report_count;
    logic [9:0]  report_lag [8];
    logic [15:0] report_value [8];
    logic [2:0]  report_guard;
    logic [6:0]  report_keep_floor;
    logic [5:0]  report_seed_shift;
    logic [7:0]  report_seed_gain;
    logic [6:0]  report_exp;

    logic [3:0]  tap_kept;
    logic [3:0]  tap_frozen;
    logic [9:0]  tap_lag [4];
    logic [3:0]  assigned;
    logic [9:0]  target_lag [4];
    logic [7:0]  target_seed [4];
    logic [3:0]  reseat_left;
    logic [3:0]  unfreeze_left;

    logic [3:0]  peak_index;
    logic [9:0]  peak_lag;
    logic signed [11:0] bound_low;
    logic signed [11:0] bound_high;
    logic [7:0]  peak_seed;
    logic [3:0]  covering;
    logic [3:0]  free;
    logic [1:0]  free_tap;
    logic [1:0]  reseat_tap;
    logic [1:0]  unfreeze_tap;

    logic [2:0]  current_op;
    logic [1:0]  current_tap;
    logic [2:0]  tag;
    logic        issue;
    logic        command_taken;
    logic        awaiting;
    logic [15:0] argument;

    logic [15:0] status_left;
    logic        status_timed;
    logic        status_due;
    logic        status_expire;

    logic        status_valid;
    logic [31:0] status_data;
    logic        status_match;
    logic        status_reject;
    logic [1:0]  status_state;
    logic [7:0]  status_weight;
    logic [7:0]  status_magnitude;
    logic        status_large;

    function automatic logic [15:0] increment(input logic [15:0] count);
        return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

    function automatic logic [1:0] lowest(input logic [2:0] mask);
        if (mask[0]) begin
            return 2'd0;
        end else if (mask[1]) begin
            return 2'd1;
        end else if (mask[2]) begin
            return 2'd2;
        end else begin
            return 2'd3;
        end
    endfunction

    // Find the owed lanes ahead of the report's lane
    // The search for the lane in turn starts after the last lane taken and ends with that lane, so the
    // turn moves towards every owed lane and never past it. Taking any owed lane instead lets long
    // handoffs on lanes 6 and 7 pass over lane 0 forever at eight lanes. A report is in turn when no
    // enabled owed lane comes earlier in the search. That test is shallower than finding the lane in
    // turn and comparing, and keeps peaks_take within the cycle.
    assign owed_enabled = owed & cfg_lane_enable;
    assign owed_any = |owed_enabled;
    assign report_place = peaks_lane - turn - 3'd1;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            ahead[lane] = (3'(lane) - turn - 3'd1) < report_place;
        end
    end

    assign none_ahead = !(|(owed_enabled & ahead));

    // Search again from the held lane for the cycle in which its handoff starts
    // The start makes the held lane the last lane taken before that cycle's report is judged. Its own
    // owed bit, which the start clears, comes last in this search and never counts as ahead. A second
    // search costs a few gates, where choosing between turn and held_lane would lengthen peaks_take.
    assign start_place = peaks_lane - held_lane - 3'd1;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            ahead_at_start[lane] = (3'(lane) - held_lane - 3'd1) < start_place;
        end
    end

    assign none_ahead_at_start = !(|(owed_enabled & ahead_at_start));

    assign handoff_running = phase != PHASE_IDLE;

    // Take a report only while idle, and skip it otherwise
    // The picker never waits, so a slow lane DSP cannot hold up the accumulation. A skipped report
    // leaves its lane owed, and while any enabled lane is owed only the lane in turn is taken. Without
    // owed lanes, a handoff lasting between one and two estimates would lock onto every other lane.
    assign report_in_turn = owed_enabled[peaks_lane] && none_ahead;
    assign peaks_take = peaks_valid && !handoff_running && !held_valid && (report_in_turn || !owed_any) && cfg_enable;

    // Hold the skipped report of the lane in turn
    // Without it the controller idles until the lane in turn reports again, and at eight lanes with every
    // handoff at 1.05 estimates it hands off only one report in nine (design review item V12). A report
    // offered in the cycle in which the held handoff starts is judged as one that finds a handoff running.
    assign held_ready = held_valid && !handoff_running;
    assign hold_free = held_ready || (handoff_running && !held_valid);
    assign hold_replace = held_valid && handoff_running && (peaks_lane == held_lane);

    // Start no handoff while ENABLE is 0
    // The held start and peaks_take carry the term, so a clear ends the tap commands with the running
    // handoff and every report made while it is 0 is skipped and owed (design review item V22). The hold
    // decisions need none, because no report is held while ENABLE is 0.
    assign held_start = held_ready && cfg_enable;
    assign report_first = cfg_lane_enable[peaks_lane] && (held_valid ? none_ahead_at_start : none_ahead);
    assign peaks_hold = peaks_valid && (hold_replace || (hold_free && report_first));

    // Request the clock
    // Every report, counted time-out and owed bit of a disabled lane must open the gate in its own cycle,
    // or the owed, missed and turn bits miss the update. A held report keeps it open until its handoff
    // starts, because nothing else need open it in the cycle after the running handoff ends.
    assign clock_enable = handoff_running || awaiting || held_valid || peaks_valid || status_valid || timeout_valid
                        || (|(owed & ~cfg_lane_enable));

    // Keep the last lane taken
    // It resets to 7 so that lane 0 comes first in the search.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 3'd7;
        end else if (held_start) begin
            turn <= held_lane;
        end else if (peaks_take) begin
            turn <= peaks_lane;
        end
    end

    // Mark the lanes whose last estimate was abandoned
    // A time-out always belongs to a later estimate than a report of its lane in the same cycle, so it wins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            missed <= 8'd0;
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                if (timeout_valid && timeout_lane == 3'(lane)) begin
                    missed[lane] <= 1'b1;
                end else if (peaks_valid && peaks_lane == 3'(lane)) begin
                    missed[lane] <= 1'b0;
                end
            end
        end
    end

    // Update the owed bits
    // The lane in turn holds every other handoff until it reports, so a lane whose DSP has stopped would
    // hold them all. Its claim is therefore dropped at the second abandoned estimate in a row. One
    // time-out keeps it, or a lane whose every other estimate times out would never be served. A report
    // of the held lane in the cycle in which its handoff starts comes after the start and leaves the
    // lane owed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 8'd0;
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                if (!cfg_lane_enable[lane]) begin
                    owed[lane] <= 1'b0;
                end else if (peaks_valid && peaks_lane == 3'(lane)) begin
                    owed[lane] <= !peaks_take;
                end else if (held_start && held_lane == 3'(lane)) begin
                    owed[lane] <= 1'b0;
                end else if (timeout_valid && timeout_lane == 3'(lane) && missed[lane]) begin
                    owed[lane] <= 1'b0;
                end
            end
        end
    end

    // Count skipped reports modulo 2^16, so that software can take differences
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            handoff_skips <= 16'd0;
        end else if (peaks_valid && !peaks_take) begin
            handoff_skips <= handoff_skips + 16'd1;
        end
    end

    // Keep at most one held report, and none while ENABLE is 0
    // A report held across a pause would be handed off with peaks from before it, after software has
    // retrained the lane (design review item E1). Its lane stays owed, so its next report is taken.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (!cfg_enable) begin
            held_valid <= 1'b0;
        end else if (peaks_hold) begin
            held_valid <= 1'b1;
        end else if (held_start) begin
            held_valid <= 1'b0;
        end
    end

    // Copy the held report
    always_ff @(posedge clk) begin
        if (peaks_hold) begin
            held_lane <= peaks_lane;
            held_count <= peaks_count;
            held_lag <= peaks_lag;
            held_value <= peaks_value;
            held_guard <= peaks_guard;
            held_keep_floor <= peaks_keep_floor;
            held_seed_shift <= peaks_seed_shift;
            held_seed_gain <= peaks_seed_gain;
            held_exp <= peaks_exp;
            held_handoff <= peaks_handoff;
        end
    end

    // Take the held report as its handoff starts, or the offered one
    always_ff @(posedge clk) begin
        if (held_start) begin
            report_lane <= held_lane;
            report_count <= held_count;
            report_guard <= held_guard;
            report_keep_floor <= held_keep_floor;
            report_seed_shift <= held_seed_shift;
            report_seed_gain <= held_seed_gain;
            report_exp <= held_exp;
            for (int i = 0; i < 8; i++) begin
                report_lag[i] <= held_lag[10*i +: 10];
                report_value[i] <= held_value[16*i +: 16];
            end
        end else if (peaks_take) begin
            report_lane <= peaks_lane;
            report_count <= peaks_count;
            report_guard <= peaks_guard;
            report_keep_floor <= peaks_keep_floor;
            report_seed_shift <= peaks_seed_shift;
            report_seed_gain <= peaks_seed_gain;
            report_exp <= peaks_exp;
            for (int i = 0; i < 8; i++) begin
                report_lag[i] <= peaks_lag[10*i +: 10];
                report_value[i] <= peaks_value[16*i +: 16];
            end
        end
    end

    // Register every status at the port
    // The ready register stays 1 so that the port follows the core reset alone. The port registers run on the
    // free-running clock, so tap_sts_valid never reaches the clock gate's enable.
    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            tap_sts_ready_reg <= 1'b1;
            status_valid <= 1'b0;
        end else begin
            tap_sts_ready_reg <= 1'b1;
            status_valid <= tap_sts_valid && tap_sts_ready_reg;
        end
    end

    always_ff @(posedge port_clk) begin
        if (tap_sts_valid && tap_sts_ready_reg) begin
            status_data <= tap_sts_data;
        end
    end

    // Match the status to the outstanding command
    assign status_match = status_valid && awaiting && (status_data[31:21] == tap_cmd_data[31:21]);
    assign status_reject = status_data[20];
    assign status_state = status_data[19:18];
    assign status_weight = status_data[17:10];
    assign status_magnitude = status_weight[7] ? 8'd0 - status_weight : status_weight;
    assign status_large = status_magnitude >= {1'b0, report_keep_floor};

    // Bound the guard zone of the next peak
    always_ff @(posedge clk) begin
        if (phase == PHASE_BOUNDS) begin
            peak_lag <= report_lag[peak_index[2:0]];
            bound_low <= $signed({2'd0, report_lag[peak_index[2:0]]}) - $signed({9'd0, report_guard});
            bound_high <= $signed({2'd0, report_lag[peak_index[2:0]]}) + $signed({9'd0, report_guard});
        end
    end

    // Derive the seed weight of the next peak
    // The product p * SEED_GAIN is built one gain bit a cycle, placed 8 bits up, and then shifted
    // right one bit a cycle by 8 + SEED_SHIFT - X. Clamping that amount to 0 to 31 keeps the
    // saturation and the floor exact. The handoff has the 40 cycles a peak to spare.
    logic signed [8:0]  seed_distance;
    logic [4:0]         seed_amount;
    logic [15:0]        seed_operand;
    logic [7:0]         seed_gain;
    logic [3:0]         seed_bits;
    logic signed [31:0] seed_work;
    logic               seed_done;

    assign seed_distance = 9'sd8 + $signed({3'd0, report_seed_shift}) - $signed({2'd0, report_exp});
    assign seed_done = (seed_bits == 4'd0) && (seed_amount == 5'd0);

    always_ff @(posedge clk) begin
        if (phase == PHASE_BOUNDS) begin
            seed_operand <= report_value[peak_index[2:0]];
            seed_gain <= report_seed_gain;
            seed_bits <= 4'd8;
            seed_work <= '0;
            if (seed_distance < 9'sd0) begin
                seed_amount <= 5'd0;
            end else if (seed_distance > 9'sd31) begin
                seed_amount <= 5'd31;
            end else begin
                seed_amount <= seed_distance[4:0];
            end
        end else if (phase == PHASE_SEED) begin
            if (seed_bits != 4'd0) begin
                seed_work[31:8] <= {seed_work[30:8], 1'b0} + (seed_gain[7] ? {{8{seed_operand[15]}}, seed_operand} : 24'd0);
                seed_gain <= {seed_gain[6:0], 1'b0};
                seed_bits <= seed_bits - 4'd1;
            end else if (seed_amount != 5'd0) begin
                seed_work <= seed_work >>> 1;
                seed_amount <= seed_amount - 5'd1;
            end
        end
    end

    // Saturate the seed to 8 bits
    always_ff @(posedge clk) begin
        if (phase == PHASE_SEED && seed_done) begin
            if (seed_work[31:7] == '0 || seed_work[31:7] == '1) begin
                peak_seed <= seed_work[7:0];
            end else begin
                peak_seed <= seed_work[31] ? 8'h80 : 8'h7F;
            end
        end
    end

    // Find kept taps that cover the peak and the first free movable tap
    always_comb begin
        for (int t = 0; t < 4; t++) begin
            covering[t] = tap_kept[t]
                && ($signed({2'd0, tap_lag[t]}) >= bound_low)
                && ($signed({2'd0, tap_lag[t]}) <= bound_high);
        end
    end

    assign free = ~tap_kept & ~assigned;
    assign free_tap = lowest(free[2:0]);
    assign reseat_tap = lowest(reseat_left[2:0]);
    assign unfreeze_tap = lowest(unfreeze_left[2:0]);

    // Sequence the handoff
    // A status time-out drops the rest of the report's handoff.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            issue <= 1'b0;
            current_op <= OP_QUERY;
            current_tap <= 2'd0;
            peak_index <= 4'd0;
            assigned <= 4'd0;
            reseat_left <= 4'd0;
            unfreeze_left <= 4'd0;
            tap_skip <= 16'd0;
            tap_fault <= 16'd0;
            status_timeouts <= 16'd0;
        end else begin
            issue <= 1'b0;
            if (status_expire) begin
                status_timeouts <= increment(status_timeouts);
                phase <= PHASE_IDLE;
            end else case (phase)
                PHASE_IDLE: begin
                    if ((held_start && held_handoff) || (peaks_take && peaks_handoff)) begin
                        current_op <= OP_QUERY;
                        current_tap <= 2'd0;
                        issue <= 1'b1;
                        phase <= PHASE_QUERY;
                    end
                end
                PHASE_QUERY: begin
                    if (status_match) begin
                        if (current_tap == 2'd3) begin
                            peak_index <= 4'd0;
                            assigned <= 4'd0;
                            phase <= PHASE_BOUNDS;
                        end else begin
                            current_tap <= current_tap + 2'd1;
                            issue <= 1'b1;
                        end
                    end
                end
                PHASE_BOUNDS: begin
                    if (peak_index == report_count) begin
                        reseat_left <= assigned;
                        unfreeze_left <= tap_frozen & ~assigned;
                        phase <= PHASE_SELECT;
                    end else begin
                        phase <= PHASE_SEED;
                    end
                end
                PHASE_SEED: begin
                    if (seed_done) begin
                        phase <= PHASE_ASSIGN;
                    end
                end
                PHASE_ASSIGN: begin
                    if (covering == 4'd0 && free != 4'd0) begin
                        assigned[free_tap] <= 1'b1;
                    end
                    peak_index <= peak_index + 4'd1;
                    phase <= PHASE_BOUNDS;
                end
                PHASE_SELECT: begin
                    if (reseat_left != 4'd0) begin
                        current_op <= OP_FREEZE;
                        current_tap <= reseat_tap;
                        issue <= 1'b1;
                        phase <= PHASE_RESEAT;
                    end else if (unfreeze_left != 4'd0) begin
                        current_op <= OP_RELEASE;
                        current_tap <= unfreeze_tap;
                        issue <= 1'b1;
                        phase <= PHASE_UNFREEZE;
                    end else begin
                        phase <= PHASE_IDLE;
                    end
                end
                PHASE_RESEAT: begin
                    if (status_match) begin
                        case (current_op)
                            OP_FREEZE: begin
                                if (status_reject) begin
                                    tap_skip <= increment(tap_skip);
                                    reseat_left[current_tap] <= 1'b0;
                                    phase <= PHASE_SELECT;
                                end else if (status_large) begin
                                    current_op <= OP_RELEASE;
                                    issue <= 1'b1;
                                end else begin
                                    current_op <= OP_MOVE;
                                    issue <= 1'b1;
                                end
                            end
                            OP_MOVE: begin
                                if (status_reject) begin
                                    tap_fault <= increment(tap_fault);
                                    current_op <= OP_RELEASE;
                                end else begin
                                    current_op <= OP_SEED;
                                end
                                issue <= 1'b1;
                            end
                            OP_SEED: begin
                                if (status_reject) begin
                                    tap_fault <= increment(tap_fault);
                                end
                                current_op <= OP_RELEASE;
                                issue <= 1'b1;
                            end
                            default: begin
                                if (status_reject) begin
                                    tap_fault <= increment(tap_fault);
                                end
                                reseat_left[current_tap] <= 1'b0;
                                phase <= PHASE_SELECT;
                            end
                        endcase
                    end
                end
                default: begin
                    if (status_match) begin
                        if (status_reject) begin
                            tap_fault <= increment(tap_fault);
                        end
                        unfreeze_left[current_tap] <= 1'b0;
                        phase <= PHASE_SELECT;
                    end
                end
            endcase
        end
    end

    // Record each query answer for the plan
    always_ff @(posedge clk) begin
        if (phase == PHASE_QUERY && status_match) begin
            tap_kept[current_tap] <= (status_state == STATE_CONVERGING) || status_large;
            tap_frozen[current_tap] <= status_state == STATE_FROZEN;
            tap_lag[current_tap] <= status_data[9:0];
        end
    end

    // Give the free tap its peak
    always_ff @(posedge clk) begin
        if (phase == PHASE_ASSIGN && covering == 4'd0 && free != 4'd0) begin
            target_lag[free_tap] <= peak_lag;
            target_seed[free_tap] <= peak_seed;
        end
    end

    // Offer one command at a time and wait for its status
    always_comb begin
        case (current_op)
            OP_MOVE: argument = {6'd0, target_lag[current_tap]};
            OP_SEED: argument = {{8{target_seed[current_tap][7]}}, target_seed[current_tap]};
            default: argument = 16'd0;
        endcase
    end

    assign command_taken = tap_cmd_valid_reg && tap_cmd_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_cmd_valid_reg <= 1'b0;
            awaiting <= 1'b0;
            tag <= 3'd0;
        end else begin
            if (issue) begin
                tap_cmd_valid_reg <= 1'b1;
                tag <= tag + 3'd1;
            end else if (command_taken) begin
                tap_cmd_valid_reg <= 1'b0;
            end
            if (command_taken) begin
                awaiting <= 1'b1;
            end else if (status_match || status_expire) begin
                awaiting <= 1'b0;
            end
        end
    end

    // Time the wait for the status
    // The status registered in the cycle after the limit is reached still matches, so the expiry is decided one cycle later.
    always_ff @(posedge clk) begin
        if (command_taken) begin
            status_left <= cfg_status_limit;
            status_timed <= cfg_status_limit != 16'd0;
        end else if (awaiting) begin
            status_left <= status_left - 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_due <= 1'b0;
        end else begin
            status_due <= awaiting && (status_left == 16'd1);
        end
    end

    assign status_expire = awaiting && status_timed && status_due && !status_match;

    always_ff @(posedge clk) begin
        if (issue) begin
            tap_cmd_data <= {current_op, report_lane, current_tap, tag, 5'd0, argument};
        end
    end

    // Count statuses that answer nothing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_status <= 16'd0;
        end else if (status_valid && !status_match) begin
            drop_status <= increment(drop_status);
        end
    end

    tap_table u_table (
        .clk(clk),
        .rst_n(rst_n),
        .write(phase == PHASE_QUERY && status_match),
        .write_index({report_lane, current_tap}),
        .write_data(status_data[19:0]),
        .read_index(table_index),
        .read_data(table_data)
    );

    // Checks
    assert property (@(posedge clk) disable iff (!rst_n) !(issue && (tap_cmd_valid_reg || awaiting)));
    assert property (@(posedge clk) disable iff (!rst_n) !(tap_cmd_valid_reg && awaiting));
    assert property (@(posedge clk) disable iff (!rst_n) !awaiting || phase != PHASE_IDLE);

endmodule
