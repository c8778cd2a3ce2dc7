// Snapshot capture and loader

module snap_capture (
    input  logic         clk,
    input  logic         port_clk,
    input  logic         rst_n,
    output logic         clock_enable,

    input  logic         snap_valid,
    input  logic         snap_last,
    input  logic [2:0]   snap_lane,
    input  logic [255:0] snap_data,
    output logic         snap_ready_reg,
    output logic [2:0]   snap_req_lane,

    input  logic         cfg_enable,
    input  logic [10:0]  cfg_windows,
    input  logic [7:0]   cfg_lane_enable,
    input  logic [15:0]  cfg_window_limit,

    input  logic         load_start,
    output logic         load_valid,
    output logic [7:0]   load_index,
    output logic [31:0]  load_symbols,
    output logic         load_done,
    output logic         load_first,
    output logic         load_last,
    output logic [2:0]   load_lane,

    output logic [15:0]  drop_length,
    output logic [15:0]  drop_lane,
    output logic [15:0]  window_timeouts,
    output logic         timeout_valid,
    output logic [2:0]   timeout_lane,
    output logic         abandon_valid,
    output logic [2:0]   abandon_lane
);

    // Find the next enabled lane, counting up
    // With no lane enabled, the lane stays.
    function automatic logic [2:0] next_lane(input logic [2:0] lane, input logic [7:0] enable);
        logic [2:0] next;
        next = lane;
        for (int step = 7; step >= 1; step--) begin
            if (enable[lane + 3'(step)]) begin
                next = lane + 3'(step);
            end
        end
        return next;
    endfunction

    // Take a local copy of LANE_ENABLE
    // The register file sits across the die, and the lane steps below are too deep to follow its wire in one cycle.
    logic [7:0] lane_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_enable <= 8'hff;
        end else begin
            lane_enable <= cfg_lane_enable;
        end
    end

    // Framing at the snapshot port
    // The port registers run on the free-running clock, so snap_valid never reaches the clock gate's enable.
    logic       accept;
    logic [4:0] beat_count;
    logic       window_long;
    logic       window_good;
    logic       window_bad;
    logic [2:0] window_lane;

    assign accept = snap_valid & snap_ready_reg;
    assign window_good = accept & snap_last & ~window_long & (beat_count == 5'd31);
    assign window_bad = accept & snap_last & ~window_good;

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            beat_count <= '0;
            window_long <= 1'b0;
        end else if (accept) begin
            if (snap_last) begin
                beat_count <= '0;
                window_long <= 1'b0;
            end else if (beat_count == 5'd31) begin
                window_long <= 1'b1;
            end else begin
                beat_count <= beat_count + 5'd1;
            end
        end
    end

    always_ff @(posedge port_clk) begin
        if (accept && beat_count == 5'd0 && !window_long) begin
            window_lane <= snap_lane;
        end
    end

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            drop_length <= '0;
        end else if (window_bad && drop_length != 16'hffff) begin
            drop_length <= drop_length + 16'd1;
        end
    end

    // Bank order and snap_ready
    logic       write_select;
    logic       read_select;
    logic [1:0] full_count;
    logic [1:0] full_count_next;
    logic       ready_next;
    logic       bank_release;

    assign full_count_next = full_count + {1'b0, window_good} - {1'b0, bank_release};
    assign ready_next = cfg_enable & (full_count_next != 2'd2);

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            full_count <= '0;
            snap_ready_reg <= 1'b0;
        end else begin
            write_select <= write_select ^ window_good;
            full_count <= full_count_next;
            snap_ready_reg <= ready_next;
        end
    end

    // Read bank select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select <= 1'b0;
        end else begin
            read_select <= read_select ^ bank_release;
        end
    end

    // Input registers
    logic         in_write;
    logic         in_good;
    logic         in_bank;
    logic [4:0]   in_addr;
    logic [255:0] in_data;

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            in_write <= 1'b0;
            in_good <= 1'b0;
        end else begin
            in_write <= accept & ~window_long;
            in_good <= window_good;
        end
    end

    // Load the data registers every cycle to keep accept off their enables, since snap_valid arrives late.
    always_ff @(posedge port_clk) begin
        in_bank <= write_select;
        in_addr <= beat_count;
        in_data <= snap_data;
    end

    // Lane collection
    logic        collect_hit;
    logic        collect_skip;
    logic [10:0] collect_count;
    logic [10:0] collect_windows;
    logic [10:0] collect_target;
    logic        collect_done;
    logic        collect_restart;
    logic        collect_move;
    logic [2:0]  request_lane_next;
    logic        window_timeout;
    logic [2:0]  loader_lane;

    assign collect_hit = in_good & (window_lane == snap_req_lane);
    assign collect_skip = ~lane_enable[snap_req_lane];
    assign collect_target = (collect_count == 11'd0) ? cfg_windows : collect_windows;
    assign collect_done = (collect_count + 11'd1) == collect_target;

    // Move the collection after its W-th window, off a disabled lane, or at a time-out on its lane
    // An estimate abandoned for a disabled lane leaves the collection alone. The disable has already ended
    // that lane's collection, and a collection of the lane since then holds only windows captured after it.
    assign collect_restart = collect_skip | (window_timeout & (loader_lane == snap_req_lane));
    assign collect_move = collect_restart | (collect_hit & collect_done);
    assign request_lane_next = collect_move ? next_lane(snap_req_lane, lane_enable) : snap_req_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snap_req_lane <= '0;
            collect_count <= '0;
            collect_windows <= '0;
        end else begin
            snap_req_lane <= request_lane_next;
            if (collect_move) begin
                collect_count <= '0;
            end else if (collect_hit) begin
                collect_count <= collect_count + 11'd1;
            end
            if (collect_hit) begin
                collect_windows <= collect_target;
            end
        end
    end

    // Bank tags, seen by the loader once the last beat is on its way to the bank
    logic [1:0]  bank_full;
    logic [1:0]  bank_stale;
    logic [1:0]  bank_dead;
    logic [2:0]  bank_lane [0:1];
    logic [10:0] bank_windows [0:1];

    // Mark a window whose lane is disabled before it loads
    // The mark stays when the lane is enabled again, because the lane's collection restarted at the
    // disable and counts only the windows captured after it. A window that completes in a cycle with its
    // lane disabled is marked at once, as the collection does not count it either.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_dead[b] = bank_stale[b] | ~lane_enable[bank_lane[b]];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_full <= '0;
            bank_stale <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (in_good && in_bank == b[0]) begin
                    bank_full[b] <= 1'b1;
                    bank_stale[b] <= ~lane_enable[window_lane];
                end else begin
                    bank_stale[b] <= bank_dead[b];
                    if (bank_release && read_select == b[0]) begin
                        bank_full[b] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (in_good && in_bank == b[0]) begin
                bank_lane[b] <= window_lane;
                bank_windows[b] <= collect_target;
            end
        end
    end

    // Loader control
    logic        load_pending;
    logic        stream_active;
    logic [7:0]  stream_index;
    logic        stream_bank;
    logic [2:0]  stream_lane;
    logic        stream_first;
    logic        stream_last;
    logic [10:0] loader_count;
    logic [10:0] loader_windows;
    logic [10:0] loader_target;
    logic        loader_fresh;
    logic        loader_final;
    logic        loader_lane_on;
    logic        loader_lane_lost;
    logic        loader_live;
    logic        loader_abandon;
    logic        head_ready;
    logic        head_match;
    logic        lane_drop;
    logic        stream_start;
    logic        stream_end;

    // Drop a marked window at the head, as for a window of another lane
    // An estimate whose lane is or has been disabled loads no further window. It is abandoned before a
    // window of another lane is dropped, because that window can be the next estimate's.
    assign loader_fresh = loader_count == 11'd0;
    assign loader_lane_on = lane_enable[loader_lane];
    assign loader_live = loader_lane_on & ~loader_lane_lost;
    assign head_ready = load_pending & ~stream_active & bank_full[read_select];
    assign head_match = bank_lane[read_select] == loader_lane;
    assign lane_drop = head_ready & (bank_dead[read_select] | (loader_live & ~head_match));
    assign stream_start = head_ready & ~bank_dead[read_select] & head_match & ~loader_lane_lost;
    assign stream_end = stream_active & (stream_index == 8'd255);
    assign bank_release = lane_drop | stream_end;
    assign loader_target = loader_fresh ? bank_windows[read_select] : loader_windows;
    assign loader_final = (loader_count + 11'd1) == loader_target;

    // Mark an estimate whose lane is disabled after its first window
    // The mark stays when the lane is enabled again, so the estimate is abandoned at its next request,
    // even with a window of its lane waiting, and never reports from two collections. Neither this mark nor
    // the bank marks need a clock request, because the copy of LANE_ENABLE changes only on an edge of the
    // gated clock, so the edge that ends a disable sets them at the latest, and no window loads before it.
    always_ff @(posedge clk) begin
        if (!rst_n || loader_abandon || (stream_start && loader_final)) begin
            loader_lane_lost <= 1'b0;
        end else if (!loader_fresh && !loader_lane_on) begin
            loader_lane_lost <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else if (load_start) begin
            load_pending <= 1'b1;
        end else if (stream_start) begin
            load_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_index <= '0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
            stream_index <= '0;
        end else if (stream_active) begin
            stream_active <= ~stream_end;
            stream_index <= stream_index + 8'd1;
        end
    end

    // Time the wait for a window of the loader's lane
    // The count is registered against WINDOW_LIMIT, so an expiry abandons one cycle after the count reaches it.
    logic        loader_waiting;
    logic [7:0]  wait_prescale;
    logic [15:0] wait_count;
    logic        wait_expired;

    assign loader_waiting = load_pending & cfg_enable & ~stream_start;
    assign loader_abandon = loader_waiting & (wait_expired | ~loader_live);
    assign window_timeout = loader_waiting & wait_expired & loader_live;

    // Hold the count while ENABLE is 0, and start it again for every window and after an abandonment
    always_ff @(posedge clk) begin
        if (!rst_n || !load_pending || stream_start || loader_abandon) begin
            wait_prescale <= '0;
            wait_count <= '0;
        end else if (cfg_enable) begin
            wait_prescale <= wait_prescale + 8'd1;
            if (wait_prescale == 8'hff) begin
                wait_count <= wait_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_expired <= 1'b0;
        end else begin
            wait_expired <= loader_waiting & ~loader_abandon & (cfg_window_limit != 16'd0) & (wait_count >= cfg_window_limit);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_timeouts <= '0;
        end else if (window_timeout && window_timeouts != 16'hffff) begin
            window_timeouts <= window_timeouts + 16'd1;
        end
    end

    // Pass each counted time-out and its lane to the handoff controller
    // These registers run on the free-running clock, so the pulse lasts one cycle whatever the capture
    // gate does, and the controller can open its own gate on it straight from a register.
    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            timeout_valid <= 1'b0;
        end else begin
            timeout_valid <= window_timeout;
        end
    end

    always_ff @(posedge port_clk) begin
        if (window_timeout) begin
            timeout_lane <= loader_lane;
        end
    end

    // Pass every abandonment and its lane to the engine's status
    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            abandon_valid <= 1'b0;
        end else begin
            abandon_valid <= loader_abandon;
        end
    end

    always_ff @(posedge port_clk) begin
        if (loader_abandon) begin
            abandon_lane <= loader_lane;
        end
    end

    // Step the loader through the estimate's windows
    // Until its first window an estimate takes snap_req_lane's next value, not its present one, so the
    // two lanes never differ for a cycle in which a window of the old lane could start to load.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loader_lane <= '0;
            loader_count <= '0;
            loader_windows <= '0;
            stream_bank <= 1'b0;
            stream_lane <= '0;
            stream_first <= 1'b0;
            stream_last <= 1'b0;
        end else if (loader_abandon) begin
            loader_count <= '0;
            loader_lane <= request_lane_next;
        end else if (stream_start) begin
            loader_windows <= loader_target;
            stream_bank <= read_select;
            stream_lane <= loader_lane;
            stream_first <= loader_fresh;
            stream_last <= loader_final;
            if (loader_final) begin
                loader_count <= '0;
                loader_lane <= request_lane_next;
            end else begin
                loader_count <= loader_count + 11'd1;
            end
        end else if (loader_fresh) begin
            loader_lane <= request_lane_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_lane <= '0;
        end else if (lane_drop && drop_lane != 16'hffff) begin
            drop_lane <= drop_lane + 16'd1;
        end
    end

    // Bank port registers
    logic         read_issue;
    logic [1:0]   port_ce;
    logic [1:0]   port_we;
    logic [5:0]   port_addr [0:1];
    logic [255:0] port_wdata [0:1];
    logic [1:0]   macro_read;

    assign read_issue = stream_active & (stream_index[2:0] == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_ce <= '0;
            port_we <= '0;
            macro_read <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                port_ce[b] <= (in_write & (in_bank == b[0])) | (read_issue & (stream_bank == b[0]));
                port_we[b] <= in_write & (in_bank == b[0]);
                macro_read[b] <= port_ce[b] & ~port_we[b];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (in_write && in_bank == b[0]) begin
                port_addr[b] <= {1'b0, in_addr};
                port_wdata[b] <= in_data;
            end else if (read_issue && stream_bank == b[0]) begin
                port_addr[b] <= {1'b0, stream_index[7:3]};
            end
        end
    end

    // Capture banks
    logic [255:0] bank_rdata [0:1];

    sram_64x256 u_bank_c0 (
        .clk   (clk),
        .ce    (port_ce[0]),
        .we    (port_we[0]),
        .addr  (port_addr[0]),
        .wdata (port_wdata[0]),
        .rdata (bank_rdata[0])
    );

    sram_64x256 u_bank_c1 (
        .clk   (clk),
        .ce    (port_ce[1]),
        .we    (port_we[1]),
        .addr  (port_addr[1]),
        .wdata (port_wdata[1]),
        .rdata (bank_rdata[1])
    );

    // Stream sideband, delayed to meet the read data
    logic [2:0] stage_valid;
    logic [7:0] stage_index [0:2];
    logic [2:0] stage_bank;
    logic [2:0] stage_lane [0:2];
    logic [2:0] stage_first;
    logic [2:0] stage_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], stream_active};
        end
    end

    always_ff @(posedge clk) begin
        stage_index[0] <= stream_index;
        stage_index[1] <= stage_index[0];
        stage_index[2] <= stage_index[1];
        stage_bank <= {stage_bank[1:0], stream_bank};
        stage_lane[0] <= stream_lane;
        stage_lane[1] <= stage_lane[0];
        stage_lane[2] <= stage_lane[1];
        stage_first <= {stage_first[1:0], stream_first};
        stage_last <= {stage_last[1:0], stream_last};
    end

    // Read registers beside the banks
    // Each register loads a whole word after a read and then rotates by one 32-bit slice a cycle, so no wide select sits between it and the output.
    logic [255:0] read_word [0:1];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (macro_read[b]) begin
                read_word[b] <= bank_rdata[b];
            end else if (stage_valid[2] && stage_bank[2] == b[0]) begin
                read_word[b] <= {read_word[b][31:0], read_word[b][255:32]};
            end
        end
    end

    // Loader outputs
    logic stage_begin;
    logic stage_end;

    assign stage_begin = stage_valid[2] & (stage_index[2] == 8'd0);
    assign stage_end = stage_valid[2] & (stage_index[2] == 8'd255);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_done <= 1'b0;
            load_first <= 1'b0;
            load_last <= 1'b0;
            load_index <= '0;
            load_lane <= '0;
        end else begin
            load_valid <= stage_valid[2];
            load_done <= stage_end;
            load_first <= stage_begin & stage_first[2];
            load_last <= stage_end & stage_last[2];
            if (stage_valid[2]) begin
                load_index <= stage_index[2];
                load_lane <= stage_lane[2];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            load_symbols <= stage_bank[2] ? read_word[1][31:0] : read_word[0][31:0];
        end
    end

    // Clock request
    assign clock_enable = load_start
                        | collect_skip
                        | (cfg_lane_enable != lane_enable)
                        | in_write
                        | load_pending
                        | stream_active
                        | (|stage_valid)
                        | load_valid
                        | (|port_ce)
                        | (|macro_read);

    // Bank use invariants
    assert property (@(posedge clk) disable iff (!rst_n) !(in_write && read_issue && in_bank == stream_bank));
    assert property (@(posedge clk) disable iff (!rst_n) !(in_write && bank_full[in_bank]));
    assert property (@(posedge clk) disable iff (!rst_n) full_count != 2'd3);
    assert property (@(posedge clk) disable iff (!rst_n) !(stream_active && !bank_full[stream_bank]));
    assert property (@(posedge clk) disable iff (!rst_n) !load_first || (load_valid && load_index == 8'd0));

    // Check the lane of an estimate before its first window
    assert property (@(posedge clk) disable iff (!rst_n) !loader_fresh || loader_lane == snap_req_lane);

endmodule
