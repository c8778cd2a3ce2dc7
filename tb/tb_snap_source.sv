// Snapshot source

`timescale 1ns/1ps

module tb_snap_source (
    input  logic         clk,
    input  logic         ready,
    input  logic [2:0]   req_lane,
    output logic         valid,
    output logic         last,
    output logic [2:0]   lane,
    output logic [255:0] data
);
    localparam int MAX_WINDOWS = 192;
    localparam int MAX_LINES   = MAX_WINDOWS * 32;
    localparam int MAX_BEATS   = MAX_WINDOWS * 40;
    localparam int WAIT_LIMIT  = 2000000;

    real drive_delay   = 0.1;
    bit  random_gaps   = 1'b0;
    bit  scramble_lane = 1'b0;
    bit  allowed       = 1'b0;
    int  errors        = 0;

    logic [259:0] file_beats [MAX_LINES];
    logic [11:0]  file_lanes [MAX_WINDOWS];

    logic [255:0] beat_data   [MAX_BEATS];
    bit           beat_last   [MAX_BEATS];
    bit           beat_first  [MAX_BEATS];
    logic [2:0]   beat_lane   [MAX_BEATS];
    int           beat_window [MAX_BEATS];
    int           beat_count  = 0;

    int           window_count = 0;
    int           window_lane  [MAX_WINDOWS];
    int           window_kind  [MAX_WINDOWS];
    int           window_first_beat [MAX_WINDOWS];
    longint       window_start_cycle [MAX_WINDOWS];
    realtime      window_start_time  [MAX_WINDOWS];
    realtime      window_end_time    [MAX_WINDOWS];

    int           next_beat = 0;
    int           hold_beat = -1;
    bit           withdraw = 1'b0;
    int           windows_taken = 0;
    longint       cycle = 0;

    // a kind 3 window waits for snap_req_lane to name its lane
    bit           lane_wait = 1'b0;
    longint       wait_cycles = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [%t] snapshot source: %s", $time, message);
    endtask

    // Append the windows of one phase to the beat list
    task automatic load(input string folder, input string suffix, output int loaded);
        string windows_file;
        string lanes_file;
        int    handle;
        int    count;
        int    kind;
        int    length;

        loaded = 0;
        windows_file = {folder, "/windows", suffix, ".hex"};
        lanes_file = {folder, "/lanes", suffix, ".hex"};

        // refuse missing files
        handle = $fopen(windows_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", windows_file));
            return;
        end
        $fclose(handle);
        handle = $fopen(lanes_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", lanes_file));
            return;
        end
        $fclose(handle);

        // read with a marker above the data bits, to count the lines
        for (int i = 0; i < MAX_LINES; i++) file_beats[i] = {4'hf, 256'h0};
        for (int i = 0; i < MAX_WINDOWS; i++) file_lanes[i] = 12'hf00;
        $readmemh(windows_file, file_beats);
        $readmemh(lanes_file, file_lanes);

        count = 0;
        while (count < MAX_WINDOWS && file_lanes[count][11:8] == 4'h0) count++;
        if (count == 0) begin
            fail($sformatf("%s holds no window", lanes_file));
            return;
        end
        if (window_count + count > MAX_WINDOWS) begin
            fail($sformatf("%s has too many windows", lanes_file));
            return;
        end
        for (int i = 0; i < count * 32; i++) begin
            if (file_beats[i][259:256] != 4'h0) begin
                fail($sformatf("%s has %0d beats, %0d needed", windows_file, i, count * 32));
                return;
            end
        end

        // expand each window by its kind
        for (int w = 0; w < count; w++) begin
            kind = int'(file_lanes[w][7:4]);
            if (kind > 3 || file_lanes[w][3]) begin
                fail($sformatf("%s line %0d is %h", lanes_file, w + 1, file_lanes[w][7:0]));
                return;
            end
            length = (kind == 1) ? 20 : (kind == 2) ? 40 : 32;
            window_lane[window_count] = int'(file_lanes[w][2:0]);
            window_kind[window_count] = kind;
            window_start_cycle[window_count] = -1;
            window_first_beat[window_count] = beat_count;
            for (int b = 0; b < length; b++) begin
                beat_data[beat_count] = file_beats[w * 32 + ((b < 32) ? b : 31)][255:0];
                beat_last[beat_count] = (b == length - 1);
                beat_first[beat_count] = (b == 0);
                beat_lane[beat_count] = file_lanes[w][2:0];
                beat_window[beat_count] = window_count;
                beat_count++;
            end
            window_count++;
        end
        loaded = count;
    endtask

    // Give up the beats not yet taken
    task automatic give_up();
        next_beat = beat_count;
        withdraw = 1'b1;
    endtask

    function automatic bit finished();
        return next_beat >= beat_count && !valid;
    endfunction

    function automatic bit lane_named(input int beat);
        return !(beat_first[beat] && window_kind[beat_window[beat]] == 3) || req_lane === beat_lane[beat];
    endfunction

    // Drive beats
    int gap = 0;
    bit taken;

    // Drop the windows and settings of the last case
    task automatic clear();
        beat_count = 0;
        window_count = 0;
        next_beat = 0;
        hold_beat = -1;
        windows_taken = 0;
        cycle = 0;
        lane_wait = 1'b0;
        wait_cycles = 0;
        gap = 0;
        allowed = 1'b0;
        random_gaps = 1'b0;
        scramble_lane = 1'b0;
        errors = 0;
        withdraw = 1'b1;
    endtask

    initial begin
        valid = 1'b0;
        last = 1'b0;
        lane = 3'd0;
        data = '0;
        forever begin
            @(posedge clk);
            cycle++;

            // take note of a transfer
            taken = (valid === 1'b1 && ready === 1'b1);
            if (taken) begin
                if (!allowed) begin
                    fail("beat taken while CONTROL.ENABLE is 0");
                end
                if (beat_first[next_beat]) begin
                    window_start_cycle[beat_window[next_beat]] = cycle;
                    window_start_time[beat_window[next_beat]] = $realtime;
                end
                if (beat_last[next_beat]) begin
                    windows_taken++;
                    window_end_time[beat_window[next_beat]] = $realtime;
                end
                next_beat++;
                if (random_gaps && ($urandom % 4) == 0) begin
                    gap = 1 + ($urandom % ((next_beat < beat_count && beat_first[next_beat]) ? 24 : 5));
                end
            end

            #(drive_delay);

            // offer the next beat unless one is held
            if (taken || !valid || withdraw) begin
                withdraw = 1'b0;
                valid = 1'b0;
                last = 1'b0;
                if (gap > 0) begin
                    gap--;
                end else if (next_beat < beat_count && next_beat != hold_beat && !lane_named(next_beat)) begin
                    if (!lane_wait) begin
                        $display("[%t] snapshot source: window %0d waits for snap_req_lane %0d (now %0d)",
                                 $time, beat_window[next_beat] + 1, beat_lane[next_beat], req_lane);
                        wait_cycles = 0;
                    end
                    lane_wait = 1'b1;
                    wait_cycles++;
                    if (wait_cycles == longint'(WAIT_LIMIT)) begin
                        fail($sformatf("snap_req_lane still %0d after %0d cycles, window %0d waits for lane %0d",
                                       req_lane, WAIT_LIMIT, beat_window[next_beat] + 1, beat_lane[next_beat]));
                    end
                end else if (next_beat < beat_count && next_beat != hold_beat) begin
                    if (lane_wait) begin
                        $display("[%t] snapshot source: snap_req_lane is %0d after %0d cycles, window %0d sent",
                                 $time, req_lane, wait_cycles, beat_window[next_beat] + 1);
                        lane_wait = 1'b0;
                    end
                    valid = 1'b1;
                    data = beat_data[next_beat];
                    last = beat_last[next_beat];
                    lane = beat_lane[next_beat];
                    if (scramble_lane && !beat_first[next_beat]) begin
                        lane = 3'($urandom);
                    end
                end
            end
        end
    end

endmodule
