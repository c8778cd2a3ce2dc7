// Peak picker

module peak_pick (
    input  logic         clk,
    input  logic         rst_n,
    output logic         clock_enable,

    output logic         prof_ready,
    input  logic         prof_valid,
    input  logic [9:0]   prof_lag,
    input  logic [15:0]  prof_value,
    input  logic         prof_last,

    input  logic [2:0]   est_lane,
    input  logic [6:0]   est_exp,
    input  logic [9:0]   est_max_lag,
    input  logic [9:0]   est_span,
    input  logic [2:0]   est_guard,
    input  logic [31:0]  est_peak_floor,
    input  logic [6:0]   est_keep_floor,
    input  logic [5:0]   est_seed_shift,
    input  logic [7:0]   est_seed_gain,
    input  logic         est_handoff,

    output logic         peaks_valid,
    output logic [2:0]   peaks_lane,
    output logic [3:0]   peaks_count,
    output logic [79:0]  peaks_lag,
    output logic [127:0] peaks_value,
    output logic [2:0]   peaks_guard,
    output logic [6:0]   peaks_keep_floor,
    output logic [5:0]   peaks_seed_shift,
    output logic [7:0]   peaks_seed_gain,
    output logic         peaks_handoff,

    output logic [3:0]   rep_count,
    output logic [2:0]   rep_lane,
    output logic [6:0]   rep_exp,
    output logic [8:0]   rep_candidates,
    output logic [79:0]  rep_lag,
    output logic [127:0] rep_value
);

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        PRIME,
        FILL,
        WALK
    } state_t;

    typedef struct packed {
        logic        sign;
        logic [14:0] magnitude;
        logic [9:0]  lag;
    } candidate_t;

    state_t state;
    logic   scan_start;
    logic   walk_end;

    assign scan_start = prof_valid & prof_ready;

    // Estimate parameters, taken with the first sample
    logic [6:0]  scan_exp;
    logic [31:0] scan_floor;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peaks_lane <= '0;
            peaks_guard <= '0;
            peaks_keep_floor <= '0;
            peaks_seed_shift <= '0;
            peaks_seed_gain <= '0;
            peaks_handoff <= 1'b0;
            scan_exp <= '0;
            scan_floor <= '0;
        end else if (scan_start) begin
            peaks_lane <= est_lane;
            peaks_guard <= est_guard;
            peaks_keep_floor <= est_keep_floor;
            peaks_seed_shift <= est_seed_shift;
            peaks_seed_gain <= est_seed_gain;
            peaks_handoff <= est_handoff;
            scan_exp <= est_exp;
            scan_floor <= est_peak_floor;
        end
    end

    // Floor in magnitude units
    // The floor is given in correlation-sum units, which the profile carries at 2^(30 - X).
    logic [4:0]  floor_left_amount;
    logic [6:0]  floor_right_amount;
    logic [62:0] floor_left;
    logic [31:0] floor_right;
    logic        floor_over;
    logic [14:0] floor_value;

    assign floor_left_amount = 5'd30 - scan_exp[4:0];
    assign floor_right_amount = scan_exp - 7'd30;
    assign floor_left = {31'd0, scan_floor} << floor_left_amount;
    assign floor_right = (floor_right_amount >= 7'd32) ? 32'd0 : (scan_floor >> floor_right_amount[4:0]);

    always_ff @(posedge clk) begin
        if (scan_exp <= 7'd30) begin
            floor_over <= |floor_left[62:15];
            floor_value <= floor_left[14:0];
        end else begin
            floor_over <= |floor_right[31:15];
            floor_value <= floor_right[14:0];
        end
    end

    // Input registers
    logic        stream_open;
    logic        sample;
    logic        s1_valid;
    logic        s1_last;
    logic [15:0] s1_value;
    logic [9:0]  s1_lag;

    assign sample = prof_valid & (scan_start | stream_open);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_open <= 1'b0;
            s1_valid <= 1'b0;
            s1_last <= 1'b0;
        end else begin
            if (sample) begin
                stream_open <= ~prof_last;
            end
            s1_valid <= sample;
            s1_last <= sample & prof_last;
        end
    end

    always_ff @(posedge clk) begin
        if (sample) begin
            s1_value <= prof_value;
            s1_lag <= prof_lag;
        end
    end

    // Local maximum test on a three-lag window
    logic [14:0] current_magnitude;
    logic [14:0] middle_magnitude;
    logic [14:0] previous_magnitude;
    logic        middle_sign;
    logic [9:0]  middle_lag;
    logic [1:0]  window_fill;
    logic        candidate;

    assign current_magnitude = s1_value[14:0] ^ {15{s1_value[15]}};
    assign candidate = s1_valid
                     & (window_fill == 2'd2)
                     & (middle_magnitude > previous_magnitude)
                     & (middle_magnitude >= current_magnitude)
                     & ~floor_over
                     & (middle_magnitude >= floor_value);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_fill <= '0;
        end else if (scan_start) begin
            window_fill <= '0;
        end else if (s1_valid && window_fill != 2'd2) begin
            window_fill <= window_fill + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            previous_magnitude <= middle_magnitude;
            middle_magnitude <= current_magnitude;
            middle_sign <= s1_value[15];
            middle_lag <= s1_lag;
        end
    end

    // Candidate register and count
    logic       candidate_valid;
    logic       candidate_end;
    candidate_t candidate_entry;
    logic [8:0] candidate_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_end <= 1'b0;
        end else begin
            candidate_valid <= candidate;
            candidate_end <= s1_last;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate) begin
            candidate_entry <= {middle_sign, middle_magnitude, middle_lag};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_count <= '0;
        end else if (scan_start) begin
            candidate_count <= '0;
        end else if (candidate_valid && candidate_count != 9'd511) begin
            candidate_count <= candidate_count + 9'd1;
        end
    end

    // Sorted list, compare stage
    // A new candidate always has the highest lag so far, so it goes below every entry of equal magnitude.
    // The compare is split at bit 7 and finished in the insert cycle, because the candidate fans out to all 64 entries.
    // The partial results are cleared when no candidate is present, so each entry sees only its own select.
    candidate_t [63:0] list;
    logic [63:0]       list_valid;
    logic [63:0]       above_high;
    logic [63:0]       equal_high;
    logic [63:0]       above_low;
    logic [63:0]       insert_above_high;
    logic [63:0]       insert_equal_high;
    logic [63:0]       insert_above_low;
    logic              insert_valid;
    logic              insert_end;
    candidate_t        insert_entry;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            above_high[i] = ~list_valid[i] | (candidate_entry.magnitude[14:7] > list[i].magnitude[14:7]);
            equal_high[i] = candidate_entry.magnitude[14:7] == list[i].magnitude[14:7];
            above_low[i] = candidate_entry.magnitude[6:0] > list[i].magnitude[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert_valid <= 1'b0;
            insert_end <= 1'b0;
            insert_above_high <= '0;
            insert_equal_high <= '0;
        end else begin
            insert_valid <= candidate_valid;
            insert_end <= candidate_end;
            insert_above_high <= above_high & {64{candidate_valid}};
            insert_equal_high <= equal_high & {64{candidate_valid}};
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            insert_above_low <= above_low;
            insert_entry <= candidate_entry;
        end
    end

    // Sorted list, insert
    logic [63:0]       insert_mask;
    logic [63:0]       insert_first;
    candidate_t [63:0] list_down;

    assign insert_mask = insert_above_high | (insert_equal_high & insert_above_low);
    assign insert_first = insert_mask & ~{insert_mask[62:0], 1'b0};
    assign list_down = {list[62:0], insert_entry};

    always_ff @(posedge clk) begin
        if (!rst_n || scan_start) begin
            list_valid <= '0;
        end else if (insert_valid) begin
            list_valid <= {list_valid[62:0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 64; i++) begin
            if (insert_first[i]) begin
                list[i] <= insert_entry;
            end else if (insert_mask[i]) begin
                list[i] <= list_down[i];
            end
        end
    end

    // Walk probe, one entry ahead of the head
    // The probe is checked against the peaks already taken, and the head only against the entry taken just before it, so the take decision stays short.
    logic              walk_step;
    logic [63:0]       walk_select;
    candidate_t        walk_entry;
    candidate_t        probe;
    logic              probe_valid;
    candidate_t        head;
    logic              head_valid;
    logic [9:0]        head_low;
    logic [10:0]       head_high;
    logic              head_blocked;
    logic              head_near;
    logic              took;

    always_comb begin
        walk_entry = '0;
        for (int i = 0; i < 64; i++) begin
            walk_entry = walk_entry | (list[i] & {$bits(candidate_t){walk_select[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_select <= '0;
        end else if (insert_end) begin
            walk_select <= 64'd1;
        end else if (walk_step) begin
            walk_select <= {walk_select[62:0], 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
            head_valid <= 1'b0;
        end else if (walk_step) begin
            probe_valid <= |(walk_select & list_valid);
            head_valid <= probe_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_step) begin
            probe <= walk_entry;
            head <= probe;
            head_low <= (probe.lag > {7'd0, peaks_guard}) ? (probe.lag - {7'd0, peaks_guard}) : 10'd0;
            head_high <= {1'b0, probe.lag} + {8'd0, peaks_guard};
        end
    end

    // Greedy walk over the ranking
    logic [7:0][9:0]  taken_lag;
    logic [7:0][15:0] taken_value;
    logic [9:0]       taken_low [0:7];
    logic [10:0]      taken_high [0:7];
    logic [3:0]       taken_count;
    logic [8:0]       taken_slot;
    logic             walking;
    logic [7:0]       conflict;
    logic             take;
    logic [15:0]      head_value;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            conflict[j] = (taken_count > 4'(j))
                        & (probe.lag >= taken_low[j])
                        & ({1'b0, probe.lag} <= taken_high[j]);
        end
    end

    always_ff @(posedge clk) begin
        if (walk_step) begin
            head_blocked <= |conflict;
            head_near <= (probe.lag >= head_low) & ({1'b0, probe.lag} <= head_high);
        end
    end

    assign take = walking & head_valid & ~taken_slot[8] & ~head_blocked & ~(head_near & took);
    assign walk_end = walking & (~head_valid | taken_slot[8]);
    assign head_value = {head.sign, head.magnitude ^ {15{head.sign}}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            took <= 1'b0;
            walking <= 1'b0;
        end else begin
            took <= take;
            walking <= (state == FILL) | ((state == WALK) & ~walk_end);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || scan_start) begin
            taken_slot <= 9'd1;
        end else if (take) begin
            taken_slot <= {taken_slot[7:0], 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_count <= '0;
            taken_lag <= '0;
            taken_value <= '0;
        end else if (scan_start) begin
            taken_count <= '0;
            taken_lag <= '0;
            taken_value <= '0;
        end else if (take) begin
            taken_count <= taken_count + 4'd1;
            for (int j = 0; j < 8; j++) begin
                if (taken_slot[j]) begin
                    taken_lag[j] <= head.lag;
                    taken_value[j] <= head_value;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            for (int j = 0; j < 8; j++) begin
                if (taken_slot[j]) begin
                    taken_low[j] <= head_low;
                    taken_high[j] <= head_high;
                end
            end
        end
    end

    assign peaks_count = taken_count;
    assign peaks_lag = taken_lag;
    assign peaks_value = taken_value;

    // Scan state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (scan_start) begin
            state <= SCAN;
        end else if (state == SCAN && insert_end) begin
            state <= PRIME;
        end else if (state == PRIME) begin
            state <= FILL;
        end else if (state == FILL) begin
            state <= WALK;
        end else if (walk_end) begin
            state <= IDLE;
        end
    end

    // Walk step, registered because it drives the probe and head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_step <= 1'b0;
        end else begin
            walk_step <= ((state == SCAN) & insert_end)
                       | (state == PRIME)
                       | (state == FILL)
                       | ((state == WALK) & ~walk_end);
        end
    end

    // Handoff and readout copy
    // The report is offered to the handoff for one cycle and never held, so the next profile stream never waits.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peaks_valid <= 1'b0;
            prof_ready <= 1'b0;
        end else begin
            peaks_valid <= walk_end;
            prof_ready <= (state == IDLE) & ~scan_start;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rep_count <= '0;
            rep_lane <= '0;
            rep_exp <= '0;
            rep_candidates <= '0;
            rep_lag <= '0;
            rep_value <= '0;
        end else if (walk_end) begin
            rep_count <= taken_count;
            rep_lane <= peaks_lane;
            rep_exp <= scan_exp;
            rep_candidates <= candidate_count;
            rep_lag <= taken_lag;
            rep_value <= taken_value;
        end
    end

    // Clock request
    assign clock_enable = prof_valid | (state != IDLE) | peaks_valid | ~prof_ready;

    // Profile stream contract
    assert property (@(posedge clk) disable iff (!rst_n) !scan_start || prof_lag == est_span - 10'd1);
    // A span beyond the longest lag gives a stream of the single lag SPAN - 1.
    assert property (@(posedge clk) disable iff (!rst_n) !(sample && prof_last) || prof_lag == est_max_lag + 10'd1 || (scan_start && prof_lag > est_max_lag + 10'd1));
    assert property (@(posedge clk) disable iff (!rst_n) !(stream_open && prof_valid) || prof_lag == s1_lag + 10'd1);
    assert property (@(posedge clk) disable iff (!rst_n) !(prof_valid && state == IDLE && !prof_ready));
    assert property (@(posedge clk) disable iff (!rst_n) !(walk_step && insert_valid));

endmodule
