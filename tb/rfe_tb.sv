// Reflection estimator testbench

`timescale 1ns/1ps

module rfe_tb;
    // register map
    localparam logic [15:0] ID              = 16'h0000;
    localparam logic [15:0] CONTROL         = 16'h0001;
    localparam logic [15:0] WINDOWS         = 16'h0002;
    localparam logic [15:0] MAX_LAG         = 16'h0003;
    localparam logic [15:0] SPAN            = 16'h0004;
    localparam logic [15:0] GUARD           = 16'h0005;
    localparam logic [15:0] PEAK_FLOOR      = 16'h0006;
    localparam logic [15:0] KEEP_FLOOR      = 16'h0007;
    localparam logic [15:0] SEED            = 16'h0008;
    localparam logic [15:0] LANE_ENABLE     = 16'h0009;
    localparam logic [15:0] WINDOW_LIMIT    = 16'h000A;
    localparam logic [15:0] STATUS_LIMIT    = 16'h000B;
    localparam logic [15:0] STATUS          = 16'h0010;
    localparam logic [15:0] DROP_LENGTH     = 16'h0011;
    localparam logic [15:0] DROP_LANE       = 16'h0012;
    localparam logic [15:0] DROP_STATUS     = 16'h0013;
    localparam logic [15:0] WINDOW_TIMEOUTS = 16'h0016;
    localparam logic [15:0] STATUS_TIMEOUTS = 16'h0017;
    localparam logic [15:0] HANDOFF_SKIPS   = 16'h0018;
    localparam logic [15:0] PEAK0           = 16'h0020;
    localparam logic [15:0] PEAK_INFO       = 16'h0028;
    localparam logic [15:0] TAP_TABLE       = 16'h0040;
    localparam logic [15:0] TWIDDLE         = 16'h1000;
    localparam logic [31:0] ID_VALUE        = 32'h5246_4531;

    localparam logic [3:0] READ_REQUEST   = 4'd1;
    localparam logic [3:0] WRITE_REQUEST  = 4'd2;
    localparam logic [3:0] READ_RESPONSE  = 4'd9;
    localparam logic [3:0] WRITE_ACK      = 4'd10;
    localparam logic [3:0] ERROR_RESPONSE = 4'd11;

    localparam int MAX_ESTIMATES = 40;
    localparam int POLL_CYCLES   = 20;
    localparam int PASS_DELAY    = 7850;
    localparam int COUNTER_LEAD  = 800;
    localparam int COUNTERS      = 7;
    localparam int DROP_LANE_INDEX       = int'(DROP_LANE - DROP_LENGTH);
    localparam int DROP_STATUS_INDEX     = int'(DROP_STATUS - DROP_LENGTH);
    localparam int WINDOW_TIMEOUTS_INDEX = int'(WINDOW_TIMEOUTS - DROP_LENGTH);
    localparam int STATUS_TIMEOUTS_INDEX = int'(STATUS_TIMEOUTS - DROP_LENGTH);
    localparam int WINDOW_LIMIT_CYCLES   = 2700;

    // run settings
    string test_name = "workload";
    string case_root = "tests/cases";
    string case_dir;
    real   core_period = 1.0;
    real   ring_period = 5.0;
    real   ring_phase  = 1.37;
    bit    clocks_on   = 1'b0;
    bit    two_phase   = 1'b0;
    int    errors      = 0;

    // clocks and resets
    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    longint core_cycle = 0;
    longint ring_cycle = 0;

    initial begin
        wait (clocks_on);
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        wait (clocks_on);
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge core_clk) core_cycle++;
    always @(posedge ring_clk) ring_cycle++;

    // edges seen from each reset release to its ready output
    realtime core_edge_time = 0;
    realtime ring_edge_time = 0;
    int      core_release_edges [$];
    int      ring_release_edges [$];

    always @(posedge core_clk) core_edge_time = $realtime;
    always @(posedge ring_clk) ring_edge_time = $realtime;

    // design under test
    logic         snap_valid;
    logic         snap_last;
    logic [2:0]   snap_lane;
    logic [255:0] snap_data;
    logic         snap_ready;
    logic [2:0]   snap_req_lane;
    logic         tap_cmd_valid;
    logic [31:0]  tap_cmd_data;
    logic         tap_cmd_ready;
    logic         tap_sts_valid;
    logic [31:0]  tap_sts_data;
    logic         tap_sts_ready;
    logic         ring_in_valid;
    logic [63:0]  ring_in_data;
    logic         ring_in_ready;
    logic         ring_out_valid;
    logic [63:0]  ring_out_data;
    logic         ring_out_ready;
    logic [15:0]  scan_out;

    rfe dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .snap_valid     (snap_valid),
        .snap_last      (snap_last),
        .snap_lane      (snap_lane),
        .snap_data      (snap_data),
        .snap_ready     (snap_ready),
        .snap_req_lane  (snap_req_lane),
        .tap_cmd_valid  (tap_cmd_valid),
        .tap_cmd_data   (tap_cmd_data),
        .tap_cmd_ready  (tap_cmd_ready),
        .tap_sts_valid  (tap_sts_valid),
        .tap_sts_data   (tap_sts_data),
        .tap_sts_ready  (tap_sts_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (ring_out_ready),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'h0),
        .scan_out       (scan_out)
    );

    // Follow snap_req_lane and snap_ready at every core edge
    logic [2:0] lane_seen = 3'd0;
    realtime    lane_time = 0;
    int         lane_moves = 0;
    realtime    move_time [$];
    logic [2:0] move_to [$];
    logic       ready_seen = 1'b0;
    realtime    ready_time = 0;
    bit         trace_on = 1'b0;
    logic [2:0] lane_trace [$];

    always @(posedge core_clk) begin
        if (snap_req_lane !== lane_seen) begin
            lane_seen = snap_req_lane;
            lane_time = $realtime;
            lane_moves++;
            move_time.push_back($realtime);
            move_to.push_back(snap_req_lane);
            if (trace_on) lane_trace.push_back(snap_req_lane);
        end
        if (snap_ready !== ready_seen) begin
            ready_seen = snap_ready;
            ready_time = $realtime;
        end
    end

    // bench agents
    tb_snap_source u_source (
        .clk      (core_clk),
        .ready    (snap_ready),
        .req_lane (snap_req_lane),
        .valid    (snap_valid),
        .last     (snap_last),
        .lane     (snap_lane),
        .data     (snap_data)
    );

    tb_ring_master u_ring (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .in_valid  (ring_in_valid),
        .in_data   (ring_in_data),
        .in_ready  (ring_in_ready),
        .out_valid (ring_out_valid),
        .out_data  (ring_out_data),
        .out_ready (ring_out_ready)
    );

    tb_lane_dsp u_dsp (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .cmd_valid (tap_cmd_valid),
        .cmd_data  (tap_cmd_data),
        .cmd_ready (tap_cmd_ready),
        .sts_valid (tap_sts_valid),
        .sts_data  (tap_sts_data),
        .sts_ready (tap_sts_ready)
    );

    tb_tap_monitor u_monitor (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .cmd_valid (tap_cmd_valid),
        .cmd_data  (tap_cmd_data),
        .cmd_ready (tap_cmd_ready),
        .sts_valid (tap_sts_valid),
        .sts_data  (tap_sts_data),
        .sts_ready (tap_sts_ready)
    );

    // protocol checkers
    bit core_armed = 1'b0;
    bit ring_armed = 1'b0;

    tb_link_check #(.WIDTH(260), .NAME("snapshot link")) u_check_snap (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .armed (core_armed),
        .valid (snap_valid),
        .ready (snap_ready),
        .data  ({snap_last, snap_lane, snap_data})
    );

    tb_link_check #(.WIDTH(32), .NAME("tap command link")) u_check_cmd (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .armed (core_armed),
        .valid (tap_cmd_valid),
        .ready (tap_cmd_ready),
        .data  (tap_cmd_data)
    );

    tb_link_check #(.WIDTH(32), .NAME("tap status link")) u_check_sts (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .armed (core_armed),
        .valid (tap_sts_valid),
        .ready (tap_sts_ready),
        .data  (tap_sts_data)
    );

    tb_link_check #(.WIDTH(64), .NAME("ring input")) u_check_ring_in (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .armed (ring_armed),
        .valid (ring_in_valid),
        .ready (ring_in_ready),
        .data  (ring_in_data)
    );

    tb_link_check #(.WIDTH(64), .NAME("ring output")) u_check_ring_out (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .armed (ring_armed),
        .valid (ring_out_valid),
        .ready (ring_out_ready),
        .data  (ring_out_data)
    );

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [%t] %s", $time, message);
    endtask

    // Writes of CONTROL in the phase, each with its ENABLE bit and the times at which its ring access began
    // and its acknowledge returned, between which it takes effect
    bit      control_value [$];
    realtime control_issued [$];
    realtime control_acked [$];

    // ENABLE known to be 0, since when and why
    bit      enable_off = 1'b0;
    realtime enable_off_time = 0;
    string   enable_off_cause = "the power-up reset";

    function automatic void control_issue(input logic [31:0] value);
        control_value.push_back(value[0]);
        control_issued.push_back($realtime);
        control_acked.push_back(1.0e18);
        if (value[0]) enable_off = 1'b0;
    endfunction

    function automatic void control_ack(input logic [31:0] value);
        control_acked[control_acked.size() - 1] = $realtime;
        if (!value[0]) begin
            enable_off = 1'b1;
            enable_off_time = $realtime;
            enable_off_cause = "the acknowledge of a clear of ENABLE";
        end
    endfunction

    // No handoff may open once the acknowledge of a clear has returned, or the core has been reset, until a
    // write sets ENABLE again. A handoff opens with a QUERY of tap 0 that was not already waiting at the
    // last edge. A handoff that starts as the clear takes effect offers that QUERY before the acknowledge.
    bit command_waiting = 1'b0;

    always @(negedge core_rst_n) begin
        enable_off = 1'b1;
        enable_off_time = $realtime;
        enable_off_cause = "the core reset";
    end

    always @(posedge core_clk) begin
        if (core_armed && core_rst_n === 1'b1 && enable_off && tap_cmd_valid === 1'b1 && !command_waiting
            && tap_cmd_data[31:29] == 3'd5 && tap_cmd_data[25:24] == 2'd0) begin
            fail($sformatf("a handoff opens with QUERY lane %0d tap 0 after %s at %0.1f ns, with ENABLE still 0",
                           tap_cmd_data[28:26], enable_off_cause, enable_off_time));
        end
        command_waiting = tap_cmd_valid === 1'b1 && tap_cmd_ready !== 1'b1;
    end

    function automatic int total_errors();
        return errors + u_source.errors + u_ring.errors + u_dsp.errors + u_monitor.errors
             + u_check_snap.errors + u_check_cmd.errors + u_check_sts.errors
             + u_check_ring_in.errors + u_check_ring_out.errors;
    endfunction

    // List the edge counts, or tally them when there are many
    function automatic string edge_list(input int counts [$]);
        string text;
        int    tally [int];
        text = "";
        if (counts.size() <= 4) begin
            foreach (counts[i]) text = {text, $sformatf(" %0d", counts[i])};
            return text;
        end
        foreach (counts[i]) begin
            if (tally.exists(counts[i])) tally[counts[i]]++;
            else tally[counts[i]] = 1;
        end
        foreach (tally[edge_count]) text = {text, $sformatf(" %0d (%0d times)", edge_count, tally[edge_count])};
        return text;
    endfunction

    // Cases of the run, taken in turn from the +test list
    string   run_name = "workload";
    string   case_names [$];
    string   failed_cases [$];
    int      case_index = 0;
    int      cases_judged = 0;
    longint  run_cycles = 0;
    realtime case_start = 0;
    bit      finishing = 1'b0;

    function automatic bit single_case();
        return case_names.size() <= 1;
    endfunction

    function automatic void split_cases(input string list);
        int start;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                case_names.push_back(list.substr(start, i - 1));
                start = i + 1;
            end
        end
    endfunction

    // Judge the case that has just ended
    task automatic finish_case();
        int count;
        count = total_errors();
        run_cycles += core_cycle;
        cases_judged++;
        if (single_case()) $display("FIGURE cycles %0d", core_cycle);
        else $display("[%t] case %s: %0d core cycles", $time, test_name, core_cycle);
        $display("release edges: tap_sts_ready on core edge%s, ring_in_ready on ring edge%s",
                 edge_list(core_release_edges), edge_list(ring_release_edges));
        if (count > 0) failed_cases.push_back(test_name);
        if (single_case() && count == 0) begin
            $display("BENCH PASS");
        end else if (single_case()) begin
            $display("BENCH FAIL run %s: %0d errors", test_name, count);
        end else if (count == 0) begin
            $display("case %s: PASS", test_name);
        end else begin
            $display("BENCH FAIL case %s: %0d errors", test_name, count);
        end
    endtask

    // Give the verdict of the whole run
    task automatic finish_all();
        string names;
        if (!single_case()) begin
            for (int i = cases_judged; i < case_names.size(); i++) begin
                $display("case %s: not run", case_names[i]);
            end
            $display("FIGURE cycles %0d", run_cycles);
            if (failed_cases.size() == 0 && cases_judged == case_names.size()) begin
                $display("BENCH PASS");
            end else begin
                names = "";
                foreach (failed_cases[i]) names = {names, " ", failed_cases[i]};
                $display("BENCH FAIL run %s: %0d of %0d cases failed, %0d not run:%s", run_name,
                         failed_cases.size(), case_names.size(), case_names.size() - cases_judged, names);
            end
        end
        $finish;
    endtask

    // Stop the run in the middle of a case
    task automatic finish_run();
        if (finishing) return;
        finishing = 1'b1;
        finish_case();
        finish_all();
    endtask

    // Check the outputs in and after reset
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0 && core_cycle > 2
            && (snap_ready !== 1'b0 || tap_cmd_valid !== 1'b0 || tap_sts_ready !== 1'b0)) begin
            fail($sformatf("core reset asserted but snap_ready %b, tap_cmd_valid %b, tap_sts_ready %b",
                           snap_ready, tap_cmd_valid, tap_sts_ready));
        end
        if (core_armed && core_rst_n === 1'b1
            && ($isunknown(snap_ready) || $isunknown(snap_req_lane) || $isunknown(tap_cmd_valid) || $isunknown(tap_sts_ready))) begin
            fail($sformatf("unknown core output: snap_ready %b snap_req_lane %b tap_cmd_valid %b tap_sts_ready %b",
                           snap_ready, snap_req_lane, tap_cmd_valid, tap_sts_ready));
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0 && ring_cycle > 2 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
            fail($sformatf("ring reset asserted but ring_in_ready %b, ring_out_valid %b", ring_in_ready, ring_out_valid));
        end
        if (ring_armed && ring_rst_n === 1'b1 && ($isunknown(ring_in_ready) || $isunknown(ring_out_valid))) begin
            fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
        end
    end

    // Count the edges from each reset release
    localparam int CORE_READY_EDGE = 2;
    localparam int RING_READY_EDGE = 3;
    localparam int EDGE_LIMIT      = 8;

    function automatic logic reset_of(input bit ring);
        return ring ? ring_rst_n : core_rst_n;
    endfunction

    function automatic logic ready_of(input bit ring);
        return ring ? ring_in_ready : tap_sts_ready;
    endfunction

    task automatic watch_releases(input bit ring);
        string   clock_name;
        string   ready_name;
        int      expected;
        real     period;
        realtime offset;
        int      edges;

        clock_name = ring ? "ring_clk" : "core_clk";
        ready_name = ring ? "ring_in_ready" : "tap_sts_ready";
        expected = ring ? RING_READY_EDGE : CORE_READY_EDGE;
        forever begin
            wait ((ring ? ring_rst_n : core_rst_n) === 1'b0);
            wait ((ring ? ring_rst_n : core_rst_n) === 1'b1);
            period = ring ? ring_period : core_period;
            offset = $realtime - (ring ? ring_edge_time : core_edge_time);

            // A release within a tenth of a period of an edge leaves the count open by one.
            if (offset < 0.1 * period || offset > 0.9 * period) begin
                fail($sformatf("%s released %0.2f ns after a %s edge, too close to an edge to count edges",
                               ring ? "ring_rst_n" : "core_rst_n", offset, clock_name));
            end

            // A ring reset empties the input queue, so ring_in_ready waits only for the synchronizer.
            edges = 0;
            #(0.05);
            while (ready_of(ring) !== 1'b1 && reset_of(ring) === 1'b1 && edges < EDGE_LIMIT) begin
                if (ring) @(posedge ring_clk);
                else @(posedge core_clk);
                edges++;
                #(0.05);
            end

            // judge the count
            if (reset_of(ring) !== 1'b1) begin
                fail($sformatf("%s asserted again %0d %s edges after its release, before %s rose",
                               ring ? "ring_rst_n" : "core_rst_n", edges, clock_name, ready_name));
            end else if (ready_of(ring) !== 1'b1) begin
                fail($sformatf("%s still %b %0d %s edges after the release, edge %0d expected",
                               ready_name, ready_of(ring), edges, clock_name, expected));
            end else if (edges != expected) begin
                fail($sformatf("%s rose with %s edge %0d after the release, edge %0d expected",
                               ready_name, clock_name, edges, expected));
            end else begin
                $display("[%t] %s released %0.2f ns after a %s edge, %s rose with edge %0d",
                         $time, ring ? "ring_rst_n" : "core_rst_n", offset, clock_name, ready_name, edges);
            end
            if (ring) ring_release_edges.push_back(edges);
            else core_release_edges.push_back(edges);
        end
    endtask

    initial watch_releases(1'b0);
    initial watch_releases(1'b1);

    // Watchdog
    string  waiting_for = "the start";
    longint deadline = 0;
    realtime time_limit = 4ms;

    task automatic expect_within(input string what, input longint cycles);
        waiting_for = what;
        deadline = core_cycle + cycles;
    endtask

    // Print what the ports and the registers show when the run is stuck
    task automatic diagnose();
        logic [31:0] value;
        string       text;
        $display("[%t] stuck: snap_req_lane %0d, snap_ready %b, %0d windows taken, source %s, %0d tap commands of %0d, lane DSP %s",
                 $time, snap_req_lane, snap_ready, u_source.windows_taken,
                 u_source.lane_wait ? "waiting for its lane" : (u_source.next_beat == u_source.hold_beat) ? "held" : "free",
                 u_dsp.received, u_dsp.expected_count, u_dsp.idle() ? "idle" : "busy");
        text = "";
        foreach (lane_trace[i]) text = {text, $sformatf(" %0d", lane_trace[i])};
        $display("[%t] stuck: snap_req_lane took the values%s", $time, text);
        if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) return;
        u_ring.timeout_cycles = 200;
        read_register(STATUS, value);
        text = $sformatf("STATUS %h", value);
        for (int i = 0; i <= COUNTERS; i++) begin
            read_register(DROP_LENGTH + 16'(i), value);
            text = {text, $sformatf(", %h: %0d", DROP_LENGTH + 16'(i), value)};
        end
        $display("[%t] stuck: %s", $time, text);
    endtask

    always @(posedge core_clk) begin
        // pause while a window waits for its lane, which the source bounds itself
        if (deadline > 0 && u_source.lane_wait && u_source.wait_cycles < longint'(u_source.WAIT_LIMIT)) deadline++;
        if ((deadline > 0 && core_cycle > deadline) || $realtime - case_start > time_limit) begin
            $display("BENCH FAIL [%t] watchdog: no progress while waiting for %s", $time, waiting_for);
            errors++;
            diagnose();
            finish_run();
        end
        if (total_errors() > 40) begin
            $display("BENCH FAIL [%t] too many errors, run stopped", $time);
            finish_run();
        end
    end

    // Case files
    function automatic bit file_exists(input string file);
        int handle;
        handle = $fopen(file, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    logic [51:0]  setup_lines   [256];
    logic [35:0]  expect_lines  [MAX_ESTIMATES * 9 + 1];
    logic [35:0]  counter_lines [COUNTERS + 2];
    logic [35:0]  twiddle_lines [769];
    int           setup_count;
    int           estimate_count;
    logic [31:0]  expected_counters [COUNTERS + 1];
    int           command_count;

    task automatic read_setup(input string file, output int count);
        count = 0;
        if (!file_exists(file)) begin
            fail($sformatf("cannot open %s", file));
            return;
        end
        foreach (setup_lines[i]) setup_lines[i] = 52'hf_0000_0000_0000;
        $readmemh(file, setup_lines);
        while (count < 256 && setup_lines[count][51:48] == 4'h0 && setup_lines[count][47:0] != 48'hffff_ffff_ffff) count++;
        if (count == 256 || setup_lines[count][47:0] != 48'hffff_ffff_ffff) begin
            fail($sformatf("%s does not end with FFFFFFFFFFFF", file));
            count = 0;
        end
    endtask

    task automatic read_phase_files(input string suffix);
        string file;
        int    lines;

        // read the expected reports
        file = {case_dir, "/expect", suffix, ".hex"};
        estimate_count = 0;
        if (!file_exists(file)) begin
            fail($sformatf("cannot open %s", file));
        end else begin
            foreach (expect_lines[i]) expect_lines[i] = 36'hf_0000_0000;
            $readmemh(file, expect_lines);
            lines = 0;
            while (lines < MAX_ESTIMATES * 9 && expect_lines[lines][35:32] == 4'h0) lines++;
            if (lines % 9 != 0) fail($sformatf("%s has %0d lines, not a multiple of 9", file, lines));
            estimate_count = lines / 9;
        end

        // read the expected counters
        file = {case_dir, "/counters", suffix, ".hex"};
        foreach (expected_counters[i]) expected_counters[i] = 32'h0;
        if (!file_exists(file)) begin
            fail($sformatf("cannot open %s", file));
        end else begin
            foreach (counter_lines[i]) counter_lines[i] = 36'hf_0000_0000;
            $readmemh(file, counter_lines);
            lines = 0;
            while (lines < COUNTERS + 2 && counter_lines[lines][35:32] == 4'h0) lines++;
            if (lines != COUNTERS + 1) begin
                fail($sformatf("%s has %0d lines, %0d needed", file, lines, COUNTERS + 1));
            end else begin
                foreach (expected_counters[i]) expected_counters[i] = counter_lines[i][31:0];
            end
        end
        command_count = int'(expected_counters[COUNTERS]);

        // read the setup and the tap commands
        read_setup({case_dir, "/setup", suffix, ".hex"}, setup_count);
        u_dsp.load_commands({case_dir, "/commands", suffix, ".hex"}, command_count);
    endtask

    // Ring access shorthands
    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        u_ring.read(address, value);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        if (address == CONTROL) control_issue(value);
        u_ring.write(address, value);
        if (address == CONTROL) control_ack(value);
        note_write(address, value);
    endtask

    // The tap link monitor follows STATUS_LIMIT to know when the block gives up a command.
    function automatic void note_write(input logic [15:0] address, input logic [31:0] value);
        if (address == STATUS_LIMIT) begin
            u_monitor.status_limit = value[15:0];
            u_dsp.status_limit = value[15:0];
        end
    endfunction

    task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        u_ring.read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s (%h) reads %h, %h expected", name, address, value, expected));
        end
    endtask

    task automatic check_error_response(input logic [3:0] kind, input logic [15:0] address, input string why);
        logic [3:0]  response;
        logic [31:0] value;
        u_ring.access(kind, address, 32'h1234_5678, response, value);
        if (response != ERROR_RESPONSE) begin
            fail($sformatf("%s of %h %s got %s, an error response expected",
                           u_ring.kind_name(kind), address, why, u_ring.kind_name(response)));
        end
    endtask

    // Check reset values, decoding and clamps
    task automatic check_registers(input bit clamps);
        $display("[%t] phase: register check", $time);
        expect_within("the register check", 100000);
        check_register(ID, ID_VALUE, "ID");
        check_register(CONTROL, 32'h0, "CONTROL");
        check_register(WINDOWS, 32'd16, "WINDOWS");
        check_register(MAX_LAG, 32'd256, "MAX_LAG");
        check_register(SPAN, 32'd12, "SPAN");
        check_register(GUARD, 32'd3, "GUARD");
        check_register(PEAK_FLOOR, 32'h0000_4000, "PEAK_FLOOR");
        check_register(KEEP_FLOOR, 32'd16, "KEEP_FLOOR");
        check_register(SEED, 32'h0000_012e, "SEED");
        check_register(LANE_ENABLE, 32'h0000_00ff, "LANE_ENABLE");
        check_register(WINDOW_LIMIT, 32'h0000_0400, "WINDOW_LIMIT");
        check_register(STATUS_LIMIT, 32'h0000_0800, "STATUS_LIMIT");
        check_register(STATUS, 32'h0, "STATUS");
        for (int i = 0; i < COUNTERS; i++) begin
            check_register(DROP_LENGTH + 16'(i), 32'd0, $sformatf("counter %0d", i));
        end
        check_register(HANDOFF_SKIPS, 32'd0, "HANDOFF_SKIPS");
        for (int i = 0; i < 9; i++) check_register(PEAK0 + 16'(i), 32'h0, $sformatf("report word %0d", i));
        for (int i = 0; i < 32; i++) check_register(TAP_TABLE + 16'(i), 32'h0, $sformatf("TAP_TABLE entry %0d", i));
        if (!clamps) return;

        // try unmapped and read-only addresses
        check_error_response(READ_REQUEST, 16'h000C, "(unmapped)");
        check_error_response(READ_REQUEST, 16'h0019, "(unmapped)");
        check_error_response(READ_REQUEST, 16'h0030, "(unmapped)");
        check_error_response(READ_REQUEST, 16'h1300, "(unmapped)");
        check_error_response(WRITE_REQUEST, 16'h0019, "(unmapped)");
        write_register(ID, 32'h0);
        check_register(ID, ID_VALUE, "ID after a write");
        write_register(STATUS, 32'hffff_ffff);
        check_register(STATUS, 32'h0, "STATUS after a write");
        write_register(STATUS_TIMEOUTS, 32'hffff_ffff);
        check_register(STATUS_TIMEOUTS, 32'h0, "STATUS_TIMEOUTS after a write");
        write_register(HANDOFF_SKIPS, 32'hffff_ffff);
        check_register(HANDOFF_SKIPS, 32'h0, "HANDOFF_SKIPS after a write");

        // write values out of range
        write_register(WINDOWS, 32'd2);
        check_register(WINDOWS, 32'd4, "WINDOWS written as 2");
        write_register(WINDOWS, 32'd2000);
        check_register(WINDOWS, 32'd1024, "WINDOWS written as 2000");
        write_register(MAX_LAG, 32'd5);
        check_register(MAX_LAG, 32'd16, "MAX_LAG written as 5");
        write_register(MAX_LAG, 32'd1000);
        check_register(MAX_LAG, 32'd512, "MAX_LAG written as 1000");
        write_register(SPAN, 32'd0);
        check_register(SPAN, 32'd1, "SPAN written as 0");
        write_register(GUARD, 32'hffff_fffe);
        check_register(GUARD, 32'd6, "GUARD written as all ones but bit 0");
        write_register(KEEP_FLOOR, 32'hffff_ff5a);
        check_register(KEEP_FLOOR, 32'h5a, "KEEP_FLOOR written with high bits");
        write_register(SEED, 32'hffff_fff9);
        check_register(SEED, 32'h0000_ff39, "SEED written with all ones around its fields");
        // Keep lane 0 enabled, so that snap_req_lane stays on the lane whose windows the case sends.
        write_register(LANE_ENABLE, 32'hffff_ffa5);
        check_register(LANE_ENABLE, 32'h0000_00a5, "LANE_ENABLE written with high bits");
        write_register(WINDOW_LIMIT, 32'h5a5a_1234);
        check_register(WINDOW_LIMIT, 32'h0000_1234, "WINDOW_LIMIT written with high bits");
        write_register(STATUS_LIMIT, 32'ha5a5_0000);
        check_register(STATUS_LIMIT, 32'h0000_0000, "STATUS_LIMIT written with high bits only");
        write_register(PEAK_FLOOR, 32'ha5c3_0f96);
        check_register(PEAK_FLOOR, 32'ha5c3_0f96, "PEAK_FLOOR");

        // restore the reset values
        write_register(WINDOWS, 32'd16);
        write_register(MAX_LAG, 32'd256);
        write_register(SPAN, 32'd12);
        write_register(GUARD, 32'd3);
        write_register(KEEP_FLOOR, 32'd16);
        write_register(SEED, 32'h0000_012e);
        write_register(LANE_ENABLE, 32'h0000_00ff);
        write_register(WINDOW_LIMIT, 32'h0000_0400);
        write_register(STATUS_LIMIT, 32'h0000_0800);
        write_register(PEAK_FLOOR, 32'h0000_4000);
        check_register(WINDOWS, 32'd16, "WINDOWS restored");
    endtask

    // Load the twiddle banks
    bit twiddles_loaded = 1'b0;

    task automatic load_twiddles();
        string file;
        file = {case_root, "/twiddle.hex"};
        $display("[%t] phase: twiddle load", $time);
        if (!file_exists(file)) begin
            fail($sformatf("cannot open %s", file));
            return;
        end
        foreach (twiddle_lines[i]) twiddle_lines[i] = 36'hf_0000_0000;
        $readmemh(file, twiddle_lines);
        for (int i = 0; i < 768; i++) begin
            if (twiddle_lines[i][35:32] != 4'h0) begin
                fail($sformatf("%s has %0d lines, 768 needed", file, i));
                return;
            end
        end
        expect_within("the twiddle load", 200000);
        for (int i = 0; i < 768; i++) begin
            write_register(TWIDDLE + 16'(i), twiddle_lines[i][31:0]);
            if (i % 256 == 255) $display("[%t] twiddle bank T%0d written", $time, i / 256 + 1);
        end
        twiddles_loaded = 1'b1;
        check_twiddles("after loading");
    endtask

    task automatic check_twiddles(input string when);
        logic [31:0] value;
        int          index;
        int          wrong;
        wrong = 0;
        for (int i = 0; i < 12; i++) begin
            index = (i < 3) ? i * 256 + 255 : int'($urandom % 768);
            read_register(TWIDDLE + 16'(index), value);
            if (value !== twiddle_lines[index][31:0]) begin
                fail($sformatf("twiddle word %0d reads %h %s, %h written", index, value, when, twiddle_lines[index][31:0]));
                wrong++;
            end
        end
        if (wrong == 0) $display("[%t] twiddle read-back %s: 12 words equal", $time, when);
    endtask

    // Perform the setup writes of a phase
    int windows_value = 16;

    task automatic perform_setup(input string suffix, input int first);
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] stored;
        bit          windows_written;
        $display("[%t] phase: setup%s, %0d writes", $time, suffix, setup_count);
        expect_within("the setup writes", 100000);
        windows_written = 1'b0;
        stored = 32'd16;
        for (int i = 0; i < setup_count; i++) begin
            address = setup_lines[i][47:32];
            value = setup_lines[i][31:0];
            if (address == WINDOWS) begin
                windows_written = 1'b1;
                stored = (value[10:0] < 11'd4) ? 32'd4 : (value[10:0] > 11'd1024) ? 32'd1024 : {21'h0, value[10:0]};
            end
            if (address == CONTROL && value[0]) u_source.allowed = 1'b1;
            if (i >= first) write_register(address, value);
            else note_write(address, value);
        end

        // read back the window count
        read_register(WINDOWS, value);
        windows_value = int'(value);
        if (windows_written && value != stored) begin
            fail($sformatf("WINDOWS reads back %0d, %0d expected", value, stored));
        end
        $display("[%t] WINDOWS reads back %0d", $time, value);
    endtask

    // Compare one peak report with the model
    task automatic check_report(input int index, input int base);
        logic [31:0] words [9];
        logic [31:0] status;
        int          wrong;
        string       peaks;
        string       verdict;
        string       name;

        // Read into a plain variable first, because Icarus crashes on an array element as a task output.
        for (int i = 0; i < 9; i++) begin
            read_register((i == 0) ? PEAK_INFO : PEAK0 + 16'(i - 1), status);
            words[i] = status;
        end
        read_register(STATUS, status);
        if (int'(status[31:16]) != index + 1) begin
            fail($sformatf("STATUS counts %0d estimates while report %0d was read", status[31:16], index + 1));
        end

        wrong = 0;
        for (int i = 0; i < 9; i++) begin
            if (words[i] !== expect_lines[base + i][31:0]) begin
                wrong++;
                name = "PEAK_INFO";
                if (i > 0) name = $sformatf("PEAK%0d", i - 1);
                fail($sformatf("estimate %0d: %s reads %h, the model has %h", index + 1,
                               name, words[i], expect_lines[base + i][31:0]));
            end
        end
        peaks = "";
        for (int i = 0; i < int'(words[0][3:0]) && i < 8; i++) begin
            peaks = {peaks, $sformatf(" %0d:%0d", words[i + 1][9:0], $signed(words[i + 1][31:16]))};
        end
        verdict = (wrong == 0) ? "equal to the model" : "different from the model";
        $display("[%t] estimate %0d: lane %0d, %0d peaks, exponent %0d, %0d candidates, lag:value%s, %s",
                 $time, index + 1, words[0][6:4], words[0][3:0], words[0][14:8], words[0][24:16], peaks, verdict);
    endtask

    // Check that PEAK_INFO holds the last report, or the next one if its scan has just ended
    int held_reads = 0;

    task automatic check_report_held(input int seen);
        logic [31:0] value;
        logic [31:0] last_info;
        logic [31:0] next_info;
        last_info = (seen == 0) ? 32'h0 : expect_lines[(seen - 1) * 9][31:0];
        next_info = expect_lines[seen * 9][31:0];
        read_register(PEAK_INFO, value);
        held_reads++;
        if (value !== last_info && value !== next_info) begin
            fail($sformatf("PEAK_INFO reads %h while estimate %0d runs, %h (last report) or %h (next) expected",
                           value, seen + 1, last_info, next_info));
        end
    endtask

    // Poll STATUS until every expected estimate has reported
    // Each report is bracketed by the start of the last poll that did not count it and the end of the first that did.
    realtime report_after [MAX_ESTIMATES];
    realtime report_seen  [MAX_ESTIMATES];

    // HANDOFF_SKIPS is read once more as soon as skip_mark reports are seen, when skip_mark is above 0
    int          skip_mark = 0;
    logic [31:0] skips_at_mark = 32'h0;

    task automatic collect_estimates(input string suffix);
        logic [31:0] status;
        logic [31:0] skips;
        int          seen;
        realtime     poll_start;
        realtime     last_below;
        seen = 0;
        held_reads = 0;
        last_below = $realtime;
        $display("[%t] phase: estimates%s, %0d expected", $time, suffix, estimate_count);
        expect_within($sformatf("estimate 1 of %0d (STATUS polled)", estimate_count), 120000);
        while (seen < estimate_count) begin
            poll_start = $realtime;
            read_register(STATUS, status);
            if (int'(status[31:16]) != u_dsp.reports_known) u_dsp.report_cycle = u_dsp.cycle;
            u_dsp.reports_known = int'(status[31:16]);
            if (int'(status[31:16]) <= seen) last_below = poll_start;
            if (int'(status[31:16]) == seen + 1) begin
                report_after[seen] = last_below;
                report_seen[seen] = $realtime;
            end
            if (int'(status[31:16]) > seen + 1) begin
                fail($sformatf("STATUS jumped to %0d estimates with %0d read out", status[31:16], seen));
                seen = int'(status[31:16]) - 1;
            end
            if (int'(status[31:16]) == seen + 1) begin
                check_report(seen, seen * 9);
                seen++;
                if (seen == skip_mark) begin
                    read_register(HANDOFF_SKIPS, skips);
                    skips_at_mark = skips;
                    $display("[%t] HANDOFF_SKIPS reads %0d after report %0d", $time, skips, seen);
                end
                expect_within($sformatf("estimate %0d of %0d (STATUS polled)", seen + 1, estimate_count), 120000);
            end else begin
                check_report_held(seen);
                repeat (POLL_CYCLES) @(posedge core_clk);
            end
        end
        $display("[%t] PEAK_INFO read %0d times while the estimates ran", $time, held_reads);
    endtask

    // ENABLE as report r found it, or -1 when a write of CONTROL that changed it was under way
    function automatic int enable_at(input int r);
        int value;
        value = 0;
        foreach (control_value[k]) begin
            if (control_issued[k] > report_seen[r]) break;
            if (control_acked[k] >= report_after[r] && control_value[k] != value) return -1;
            value = control_value[k];
        end
        return value;
    endfunction

    // Reports of the phase made while ENABLE was 0, or -1 when one came as CONTROL was written
    function automatic int paused_reports();
        int count;
        count = 0;
        for (int r = 0; r < estimate_count; r++) begin
            if (enable_at(r) < 0) return -1;
            if (enable_at(r) == 0) count++;
        end
        return count;
    endfunction

    // Wait for the last expected tap command and its answer
    task automatic await_commands();
        expect_within($sformatf("tap command %0d of %0d", u_dsp.received + 1, u_dsp.expected_count), 60000);
        while (u_dsp.received < u_dsp.expected_count || !(u_dsp.idle() || u_dsp.holding)) begin
            @(posedge core_clk);
            if (u_dsp.received < u_dsp.expected_count) begin
                waiting_for = $sformatf("tap command %0d of %0d", u_dsp.received + 1, u_dsp.expected_count);
            end
        end
        expect_within("a quiet tap link", 2000);
        repeat (500) @(posedge core_clk);
        $display("[%t] tap commands: %0d received, %0d expected", $time, u_dsp.received, u_dsp.expected_count);
    endtask

    // Wait until the handoffs that started have ended and the link stays quiet
    task automatic await_handoffs();
        int quiet;
        quiet = 0;
        expect_within("the last handoff to end", 100000);
        while (quiet < 2000) begin
            @(posedge core_clk);
            if (u_dsp.idle() && tap_cmd_valid !== 1'b1) quiet++;
            else quiet = 0;
        end
        if (!u_dsp.handoff_complete()) begin
            fail($sformatf("the tap link has been quiet for 2,000 cycles with %0d commands of the model's handoff still to come",
                           u_dsp.handoff_missing()));
        end
        $display("[%t] tap commands: %0d received in %0d handoffs, %0d handoffs left out before the last", $time,
                 u_dsp.received, u_dsp.handoffs_started, u_dsp.handoffs_left_out);
    endtask

    // Wait for the last command of phase one, whose answer the lane DSP withholds
    localparam int HELD_COMMAND_CYCLES = 30000;

    task automatic await_held_command();
        longint start;
        start = core_cycle;
        expect_within("the last command of the phase", HELD_COMMAND_CYCLES + 1000);
        while (!u_dsp.holding && core_cycle - start < HELD_COMMAND_CYCLES) @(posedge core_clk);
        if (!u_dsp.holding) begin
            fail($sformatf("no handoff reached the last command of the phase in %0d cycles after the last report, %0d tap commands taken",
                           HELD_COMMAND_CYCLES, u_dsp.received));
        end else begin
            $display("[%t] tap command %0d taken and its status withheld, lane %0d tap %0d", $time, u_dsp.received,
                     u_dsp.held_entry / 4, u_dsp.held_entry % 4);
        end
        u_dsp.hold_last = 1'b0;
    endtask

    // Check that every handoff started at once after its report, or as the last handoff ended when its report was held,
    // and follow the lanes owed a handoff
    localparam int HANDOFF_START_CYCLES = 300;
    localparam int HELD_START_CYCLES    = 20;
    localparam int OTHER_HANDOFFS       = 7;
    localparam int FROZEN_REPORTS       = 4;

    // In strict_owed a report too close to the end of a handoff to judge fails, because the run is built without one.
    bit strict_owed = 1'b0;

    // owed lanes, the lane of the last report taken, the lanes whose last estimate timed out and the held report
    bit owed [8];
    bit missed [8];
    int last_taken = 7;
    int owed_through [8];
    int held_lane = -1;
    int held_report = -1;

    function automatic int lane_in_turn(input logic [7:0] enable);
        if (held_lane >= 0) return held_lane;
        for (int step = 1; step <= 8; step++) begin
            if (owed[(last_taken + step) % 8] && enable[(last_taken + step) % 8]) return (last_taken + step) % 8;
        end
        return -1;
    endfunction

    // LANE_ENABLE as the setup writes it
    function automatic logic [7:0] setup_lanes();
        logic [7:0] enable;
        enable = 8'hff;
        for (int i = 0; i < setup_count; i++) begin
            if (setup_lines[i][47:32] == 16'(LANE_ENABLE)) enable = setup_lines[i][7:0];
        end
        return enable;
    endfunction

    // Read the model's choice of the reports handed off, one line for each report
    logic [11:0] handoff_lines [MAX_ESTIMATES + 1];
    int          handoff_count;

    task automatic read_handoffs(input string suffix);
        string file;
        file = {case_dir, "/handoffs", suffix, ".hex"};
        handoff_count = -1;
        if (!file_exists(file)) return;
        foreach (handoff_lines[i]) handoff_lines[i] = 12'hf00;
        $readmemh(file, handoff_lines);
        handoff_count = 0;
        while (handoff_count < MAX_ESTIMATES && handoff_lines[handoff_count][11:8] == 4'h0) handoff_count++;
    endtask

    // Compare the handoffs with the model's, where ? stands for a held report handed off or dropped
    function automatic bit patterns_match(input string seen, input string model);
        if (seen.len() != model.len()) return 1'b0;
        for (int i = 0; i < seen.len(); i++) begin
            if (model[i] == "?" && (seen[i] == "h" || seen[i] == ".")) continue;
            if (seen[i] != model[i]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Count a handoff against every other owed lane, which must be served before eight of them
    task automatic count_handoff(input int lane, input logic [7:0] enable, input int report);
        for (int i = 0; i < 8; i++) begin
            if (i == lane || !owed[i] || !enable[i]) continue;
            owed_through[i]++;
            if (owed_through[i] > OTHER_HANDOFFS) begin
                fail($sformatf("report %0d: lane %0d has been owed a handoff through %0d handoffs of other lanes", report + 1, i,
                               owed_through[i]));
            end
        end
        last_taken = lane;
        owed[lane] = 1'b0;
    endtask

    // Start the held handoffs that began before a point in time
    task automatic start_held_handoffs(input realtime start_limit, inout int next, input bit held_start [$],
                                       input logic [7:0] enable, input bit enable_now);
        int report;
        while (next < u_dsp.handoffs_started && u_dsp.started_time[next] < start_limit) begin
            report = u_dsp.started_handoff[next];
            if (held_start[next]) begin
                if (!enable_now) begin
                    fail($sformatf("handoff %0d for report %0d started as handoff %0d ended, with ENABLE cleared", next + 1,
                                   report + 1, next));
                end else if (held_report < 0) begin
                    fail($sformatf("handoff %0d for report %0d started as handoff %0d ended, but no report was held", next + 1,
                                   report + 1, next));
                end else if (report != held_report) begin
                    fail($sformatf("handoff %0d for report %0d started as handoff %0d ended, but report %0d was held", next + 1,
                                   report + 1, next, held_report + 1));
                end else begin
                    $display("[%t] handoff %0d starts for the held report %0d of lane %0d as handoff %0d ends", $time, next + 1,
                             report + 1, held_lane, next);
                    count_handoff(held_lane, enable, report);
                end
                held_lane = -1;
                held_report = -1;
            end
            next++;
        end
    endtask

    // Follow a write of CONTROL: a clear drops the held report, whose lane stays owed
    task automatic apply_control(input int k, inout bit enable_now);
        if (control_value[k] && !enable_now) begin
            $display("[%t] ENABLE set at %0.1f ns", $time, control_issued[k]);
        end else if (!control_value[k] && enable_now) begin
            if (held_report >= 0) begin
                $display("[%t] ENABLE cleared at %0.1f ns: the held report %0d is dropped, and lane %0d stays owed", $time,
                         control_acked[k], held_report + 1, held_lane);
            end else begin
                $display("[%t] ENABLE cleared at %0.1f ns with no report held", $time, control_acked[k]);
            end
            held_lane = -1;
            held_report = -1;
        end
        enable_now = control_value[k];
    endtask

    // A clear counts from its acknowledge, so a handoff that starts as it takes effect comes first. A set counts
    // from the start of its access.
    function automatic realtime control_time(input int k);
        return control_value[k] ? control_issued[k] : control_acked[k];
    endfunction

    task automatic check_handoffs(input string suffix);
        int         report;
        int         handed [MAX_ESTIMATES];
        bit         held_start [$];
        bit         after_end;
        bit         started;
        bit         idle;
        bit         busy;
        bit         eligible;
        int         turn;
        int         last;
        int         next;
        int         lane;
        int         step;
        int         previous;
        int         timeouts;
        int         direct;
        int         marked;
        int         expected_marked;
        int         percent;
        int         gap;
        int         control;
        int         state;
        bit         enable_now;
        logic [7:0] enable;
        string      pattern;
        string      expected_pattern;
        string      phase_name;
        string      turn_text;
        string      timing_text;
        string      verdict;
        realtime    free_at;

        // A handoff that starts within HELD_START_CYCLES after the last one ended is that of a held report.
        foreach (handed[i]) handed[i] = 0;
        direct = 0;
        for (int h = 0; h < u_dsp.handoffs_started; h++) begin
            report = u_dsp.started_handoff[h];
            after_end = h > 0 && h - 1 < u_dsp.ended_time.size() && u_dsp.started_time[h] >= u_dsp.ended_time[h - 1]
                        && u_dsp.started_time[h] <= u_dsp.ended_time[h - 1] + real'(HELD_START_CYCLES) * core_period;
            held_start.push_back(after_end);
            if (report >= estimate_count) begin
                fail($sformatf("handoff %0d belongs to report %0d, but only %0d were made", h + 1, report + 1, estimate_count));
                continue;
            end
            if (handed[report] != 0) fail($sformatf("handoff %0d is the second for report %0d", h + 1, report + 1));
            handed[report] = after_end ? 2 : 1;
            if (!after_end) direct++;
            if (u_dsp.started_time[h] < report_after[report]) begin
                fail($sformatf("handoff %0d for report %0d started at %0.1f ns, before the report (not counted by STATUS at %0.1f ns)",
                               h + 1, report + 1, u_dsp.started_time[h], report_after[report]));
            end else if (after_end) begin
                $display("[%t] handoff %0d for report %0d started %0d cycles after handoff %0d ended, so its report was held", $time,
                         h + 1, report + 1, cycles_between(u_dsp.ended_time[h - 1], u_dsp.started_time[h]), h);
            end else if (u_dsp.started_time[h] > report_seen[report] + real'(HANDOFF_START_CYCLES) * core_period) begin
                fail($sformatf("handoff %0d for report %0d started %0d cycles after STATUS counted the report and not as the last handoff ended",
                               h + 1, report + 1, cycles_between(report_seen[report], u_dsp.started_time[h])));
            end else begin
                $display("[%t] handoff %0d for report %0d started %0d cycles after STATUS was seen counting it", $time, h + 1,
                         report + 1, cycles_between(report_seen[report], u_dsp.started_time[h]));
            end
        end

        // A report that finds the controller idle must be handed off when no lane is owed one or its lane is the lane
        // in turn, and no other report may be. A report that finds a handoff running is held when its lane is then the
        // lane in turn, and the held report's handoff starts as the running one ends. While ENABLE is 0 no report is
        // taken or held, and a clear drops the held report. The lanes passed over between two reports timed out, since
        // the lane mask stays as the setup writes it.
        foreach (owed[i]) begin
            owed[i] = 1'b0;
            missed[i] = 1'b0;
            owed_through[i] = 0;
        end
        last_taken = 7;
        held_lane = -1;
        held_report = -1;
        previous = 7;
        timeouts = 0;
        next = 0;
        control = 0;
        enable_now = 1'b0;
        enable = setup_lanes();
        pattern = "";
        for (int r = 0; r < estimate_count; r++) begin
            lane = int'(expect_lines[r * 9][6:4]);
            for (step = (previous + 1) % 8; step != lane; step = (step + 1) % 8) begin
                if (!enable[step]) continue;
                timeouts++;
                if (missed[step] && owed[step]) begin
                    $display("[%t] lane %0d timed out twice in a row before report %0d and gives up its claim", $time, step, r + 1);
                end
                if (missed[step]) owed[step] = 1'b0;
                missed[step] = 1'b1;
            end
            previous = lane;

            // follow the writes of CONTROL and the held handoffs that began before the report
            while (control < control_value.size() && control_time(control) < report_after[r]) begin
                start_held_handoffs(control_time(control), next, held_start, enable, enable_now);
                apply_control(control, enable_now);
                control++;
            end
            start_held_handoffs(report_after[r], next, held_start, enable, enable_now);
            if (next < u_dsp.handoffs_started && held_start[next] && u_dsp.started_time[next] <= report_seen[r]) begin
                fail($sformatf("handoff %0d started as report %0d was made, so their order cannot be judged", next + 1, r + 1));
            end

            // find the last handoff started before the report
            last = next - 1;
            free_at = (last >= 0 && last < u_dsp.ended_time.size()) ? u_dsp.ended_time[last] + 2.0 * core_period : 0;
            idle = last < 0 || (last < u_dsp.ended_time.size() && free_at < report_after[r]);
            busy = last >= 0 && (last >= u_dsp.ended_time.size() || free_at > report_seen[r]);
            if (held_report >= 0 && idle) begin
                fail($sformatf("report %0d was held, but no handoff started when handoff %0d ended", held_report + 1, last + 1));
                held_lane = -1;
                held_report = -1;
            end
            turn = lane_in_turn(enable);
            eligible = turn < 0 || turn == lane;
            started = handed[r] == 1;
            state = enable_at(r);

            // print what the report found
            if (state == 0) turn_text = "ENABLE 0";
            else if (state < 0) turn_text = "CONTROL being written";
            else if (held_report >= 0) turn_text = $sformatf("report %0d held", held_report + 1);
            else if (turn < 0) turn_text = "no lane owed a handoff";
            else turn_text = $sformatf("lane %0d in turn", turn);
            gap = 0;
            if (last < 0) begin
                timing_text = "no handoff before it";
            end else if (idle) begin
                gap = cycles_between(free_at, report_after[r]);
                timing_text = $sformatf("%0d cycles after the last handoff ended", gap);
            end else if (busy) begin
                gap = -cycles_between(report_seen[r], free_at);
                timing_text = $sformatf("%0d cycles before the last handoff ended", -gap);
            end else begin
                timing_text = "as the last handoff ended";
            end
            if (started) verdict = "handed off";
            else if (handed[r] == 2) verdict = "handed off later";
            else verdict = "skipped";
            $display("[%t] report %0d of lane %0d: %s, %s, %s", $time, r + 1, lane, verdict, turn_text, timing_text);

            if (state < 0 && strict_owed) begin
                fail($sformatf("report %0d of lane %0d came as CONTROL was written, so the rule cannot be judged", r + 1, lane));
            end else if (state == 0 && handed[r] != 0) begin
                fail($sformatf("report %0d of lane %0d was handed off although it came with ENABLE 0", r + 1, lane));
            end else if (state == 0) begin
                $display("[%t] report %0d came with ENABLE 0, so it is skipped, owed and not held", $time, r + 1);
            end else if (state < 0) begin
                $display("[%t] report %0d came as CONTROL was written, so it may go either way", $time, r + 1);
            end else if (started && !eligible) begin
                fail($sformatf("report %0d of lane %0d was handed off while %s", r + 1, lane, turn_text));
            end else if (started && busy) begin
                fail($sformatf("report %0d of lane %0d was handed off although it came %0d cycles before the last handoff ended",
                               r + 1, lane, -gap));
            end else if (!started && idle && eligible) begin
                fail($sformatf("report %0d of lane %0d came %0d cycles after the last handoff ended, with %s, and got no handoff",
                               r + 1, lane, gap, turn_text));
            end else if (!busy && !idle && strict_owed) begin
                fail($sformatf("report %0d of lane %0d came as the last handoff ended, so the rule cannot be judged", r + 1, lane));
            end else if (!busy && !idle) begin
                $display("[%t] report %0d came as the last handoff ended, so it may go either way", $time, r + 1);
            end

            // follow the owed bits, the turn and the held report
            if (started) begin
                count_handoff(lane, enable, r);
            end else begin
                if (!owed[lane]) owed_through[lane] = 0;
                owed[lane] = enable[lane];
                if (state != 0 && !idle && (held_lane == lane || (held_lane < 0 && lane_in_turn(enable) == lane))) begin
                    if (held_report >= 0) $display("[%t] report %0d replaces the held report %0d", $time, r + 1, held_report + 1);
                    else $display("[%t] report %0d is held", $time, r + 1);
                    held_lane = lane;
                    held_report = r;
                end
            end
            missed[lane] = 1'b0;
            pattern = {pattern, started ? "H" : (handed[r] == 2) ? "h" : "."};
        end
        while (control < control_value.size()) begin
            start_held_handoffs(control_time(control), next, held_start, enable, enable_now);
            apply_control(control, enable_now);
            control++;
        end
        start_held_handoffs(1.0e18, next, held_start, enable, enable_now);
        if (held_report >= 0) fail($sformatf("report %0d was held, but its handoff never started", held_report + 1));
        if (suffix == "") phase_name = "";
        else phase_name = " of phase two";
        $display("[%t] reports%s handed off at once (H), when the running handoff ended (h) or not (.): %s", $time, phase_name,
                 pattern);

        // compare with the model's choice
        read_handoffs(suffix);
        expected_pattern = "";
        if (handoff_count < 0) begin
            fail($sformatf("cannot open %s/handoffs%s.hex", case_dir, suffix));
        end else begin
            for (int r = 0; r < handoff_count; r++) begin
                case (handoff_lines[r][7:0])
                    8'h00: expected_pattern = {expected_pattern, "."};
                    8'h01: expected_pattern = {expected_pattern, "H"};
                    8'h02: expected_pattern = {expected_pattern, "h"};
                    8'h03: expected_pattern = {expected_pattern, "?"};
                    default: fail($sformatf("handoffs%s.hex line %0d reads %h", suffix, r + 1, handoff_lines[r][7:0]));
                endcase
            end
            if (!patterns_match(pattern, expected_pattern)) begin
                fail($sformatf("reports%s handed off %s, the model has %s", phase_name, pattern, expected_pattern));
            end else begin
                $display("[%t] reports%s handed off as the model has them", $time, phase_name);
            end
        end
        if (timeouts != int'(window_timeouts_read)) begin
            fail($sformatf("%0d time-outs passed over between the reports, but WINDOW_TIMEOUTS reads %0d", timeouts, window_timeouts_read));
        end

        // compare with the skip counter, which counts held reports too
        if (estimate_count != direct + int'(handoff_skips)) begin
            fail($sformatf("%0d reports, but %0d were handed off at once and HANDOFF_SKIPS reads %0d", estimate_count, direct,
                           handoff_skips));
        end else begin
            $display("[%t] %0d reports: %0d handed off at once, %0d handed off when the running handoff ended, %0d skipped", $time,
                     estimate_count, direct, u_dsp.handoffs_started - direct, handoff_skips);
        end
        if (handoff_skips == 32'h0) fail("HANDOFF_SKIPS reads 0, although handoffs outlast an estimate");

        // share of the reports skipped after the first rotation
        if (skip_mark > 0 && estimate_count > skip_mark) begin
            marked = 0;
            expected_marked = 0;
            for (int r = skip_mark; r < estimate_count; r++) begin
                if (pattern[r] != "H") marked++;
                if (r < expected_pattern.len() && expected_pattern[r] != "H") expected_marked++;
            end
            percent = int'(100.0 * real'(handoff_skips - skips_at_mark) / real'(estimate_count - skip_mark) + 0.5);
            $display("[%t] %0d of the %0d reports after report %0d skipped", $time, handoff_skips - skips_at_mark,
                     estimate_count - skip_mark, skip_mark);
            $display("FIGURE %s_skip_ratio_pct %0d", test_name, percent);
            if (int'(handoff_skips - skips_at_mark) != marked) begin
                fail($sformatf("HANDOFF_SKIPS grew by %0d after report %0d, but %0d of those reports were not handed off at once",
                               handoff_skips - skips_at_mark, skip_mark, marked));
            end
            if (int'(handoff_skips - skips_at_mark) != expected_marked) begin
                fail($sformatf("%0d of the reports after report %0d skipped, the model skips %0d", handoff_skips - skips_at_mark,
                               skip_mark, expected_marked));
            end
        end
    endtask

    // Check that the tap left FROZEN by the core reset is released at its lane's next handoff
    int frozen_entry = -1;

    task automatic check_frozen_release();
        int lane;
        int reports;
        int handoff;
        int report;
        if (frozen_entry < 0) return;
        lane = frozen_entry / 4;
        reports = 0;
        handoff = -1;
        report = -1;
        for (int r = 0; r < estimate_count && handoff < 0; r++) begin
            if (int'(expect_lines[r * 9][6:4]) == lane) begin
                reports++;
                for (int h = 0; h < u_dsp.handoffs_started; h++) begin
                    if (u_dsp.started_handoff[h] == r) begin
                        handoff = h;
                        report = r;
                    end
                end
            end
        end
        if (handoff < 0) begin
            fail($sformatf("lane %0d tap %0d, left FROZEN by the core reset, got no handoff in the %0d reports of its lane after the reset",
                           lane, frozen_entry % 4, reports));
        end else if (u_dsp.released_in[frozen_entry] != handoff + 1) begin
            fail($sformatf("lane %0d tap %0d, left FROZEN by the core reset, was not released by its lane's next handoff (handoff %0d, report %0d)",
                           lane, frozen_entry % 4, handoff + 1, report + 1));
        end else if (reports > FROZEN_REPORTS) begin
            fail($sformatf("lane %0d tap %0d, left FROZEN by the core reset, was released only at report %0d of its lane after the reset",
                           lane, frozen_entry % 4, reports));
        end else begin
            $display("[%t] lane %0d tap %0d, left FROZEN by the core reset, released by handoff %0d for report %0d, the lane's report %0d after the reset",
                     $time, lane, frozen_entry % 4, handoff + 1, report + 1, reports);
        end
    endtask

    // Check the counters and the tap table
    // Counts that the model cannot know, such as the outcome of a sweep whose order the guide leaves free,
    // are tallied by the testbench and added to the model's value.
    int          counter_adjust [COUNTERS];
    logic [31:0] handoff_skips = 32'h0;
    logic [31:0] window_timeouts_read = 32'h0;

    task automatic check_counters(input string suffix);
        string       names [COUNTERS];
        logic [31:0] values [COUNTERS];
        logic [31:0] value;
        logic [31:0] expected;
        int          paused;
        names = '{"DROP_LENGTH", "DROP_LANE", "DROP_STATUS", "TAP_FAULT", "TAP_SKIP", "WINDOW_TIMEOUTS", "STATUS_TIMEOUTS"};
        $display("[%t] phase: counters%s", $time, suffix);
        expect_within("the counter reads", 20000);
        check_lane_trace(suffix);
        for (int i = 0; i < COUNTERS; i++) begin
            read_register(DROP_LENGTH + 16'(i), value);
            values[i] = value;
        end
        for (int i = 0; i < COUNTERS; i++) begin
            expected = expected_counters[i] + 32'(counter_adjust[i]);
            if (values[i] !== expected && counter_adjust[i] != 0) begin
                fail($sformatf("%s reads %0d, the model has %0d and the testbench tallied %0d more", names[i], values[i],
                               expected_counters[i], counter_adjust[i]));
            end else if (values[i] !== expected) begin
                fail($sformatf("%s reads %0d, the model has %0d", names[i], values[i], expected_counters[i]));
            end else if (counter_adjust[i] != 0) begin
                $display("[%t]   %-15s %0d, the model's %0d and %0d tallied by the testbench", $time, names[i], values[i],
                         expected_counters[i], counter_adjust[i]);
            end else begin
                $display("[%t]   %-15s %0d, equal to the model", $time, names[i], values[i]);
            end
        end

        window_timeouts_read = values[WINDOW_TIMEOUTS_INDEX];

        // A lane DSP that answers within a few cycles never finds the handoff controller busy, so only the reports
        // made while ENABLE is 0 are skipped.
        read_register(HANDOFF_SKIPS, value);
        handoff_skips = value;
        paused = paused_reports();
        if (u_dsp.answer_edge < 100 && paused < 0) begin
            fail("a report came as CONTROL was written, so HANDOFF_SKIPS cannot be judged");
        end else if (u_dsp.answer_edge < 100 && value !== 32'(paused)) begin
            fail($sformatf("HANDOFF_SKIPS reads %0d, %0d expected with a lane DSP that answers in %0d cycles and %0d reports made while ENABLE was 0",
                           value, paused, u_dsp.answer_edge, paused));
        end else if (paused > 0) begin
            $display("[%t]   %-15s %0d, %0d of them made while ENABLE was 0", $time, "HANDOFF_SKIPS", value, paused);
        end else begin
            $display("[%t]   %-15s %0d", $time, "HANDOFF_SKIPS", value);
        end

        // compare with what the tap link monitor saw
        if (values[DROP_STATUS_INDEX] !== 32'(u_monitor.dropped)) begin
            fail($sformatf("DROP_STATUS reads %0d, %0d expected from the statuses that the tap link monitor saw",
                           values[DROP_STATUS_INDEX], u_monitor.dropped));
        end
        if (values[STATUS_TIMEOUTS_INDEX] !== 32'(u_monitor.timeouts)) begin
            fail($sformatf("STATUS_TIMEOUTS reads %0d, %0d expected from the commands that the tap link monitor saw go unanswered",
                           values[STATUS_TIMEOUTS_INDEX], u_monitor.timeouts));
        end
    endtask

    // Compare the values that snap_req_lane took with the model's
    task automatic check_lane_trace(input string suffix);
        string       file;
        logic [11:0] lines [65];
        int          count;
        string       seen;
        string       model;
        file = {case_dir, "/requests", suffix, ".hex"};
        if (!file_exists(file)) return;
        foreach (lines[i]) lines[i] = 12'hf00;
        $readmemh(file, lines);
        count = 0;
        while (count < 64 && lines[count][11:8] == 4'h0) count++;
        seen = "";
        model = "";
        foreach (lane_trace[i]) seen = {seen, $sformatf(" %0d", lane_trace[i])};
        for (int i = 0; i < count; i++) model = {model, $sformatf(" %0d", lines[i][2:0])};
        if (seen != model) begin
            fail($sformatf("snap_req_lane took the values%s, the model has%s", seen, model));
        end else begin
            $display("[%t] snap_req_lane took the values%s, equal to the model", $time, seen);
        end
    endtask

    task automatic check_tap_table();
        logic [31:0] value;
        int          queried;
        queried = 0;
        for (int i = 0; i < 32; i++) begin
            read_register(TAP_TABLE + 16'(i), value);
            if (u_monitor.ever_queried[i]) begin
                queried++;
                if (!value[31] || (value[19:0] !== u_monitor.query_answer[i][19:0] && value[19:0] !== u_monitor.last_answer[i][19:0])) begin
                    fail($sformatf("TAP_TABLE entry %0d reads %h, its query was answered with %h", i, value, u_monitor.query_answer[i]));
                end
            end else if (value !== 32'h0) begin
                fail($sformatf("TAP_TABLE entry %0d reads %h although never queried", i, value));
            end
        end
        $display("[%t] tap table: %0d entries queried, all 32 read back as expected", $time, queried);
    endtask

    // Measure the sustained window rate from the first beat of estimate first to that of estimate last
    task automatic report_rate(input string figure, input int first, input int last, input int limit);
        int     starts [8];
        int     count;
        longint cycles;
        int     per_window;
        count = 0;
        for (int w = 0; w < u_source.window_count && count < 8; w++) begin
            if ((u_source.window_kind[w] == 0 || u_source.window_kind[w] == 3) && (count == 0 || u_source.window_lane[w] != u_source.window_lane[starts[count - 1]])) begin
                starts[count] = w;
                count++;
            end
        end
        if (count <= last || u_source.window_start_cycle[starts[last]] < 0) begin
            fail($sformatf("the window rate could not be measured: no first beat of estimate %0d was taken", last + 1));
            return;
        end
        for (int e = first; e < last; e++) begin
            $display("[%t] rate: %0d cycles from the first beat of lane %0d to that of lane %0d", $time,
                     u_source.window_start_cycle[starts[e + 1]] - u_source.window_start_cycle[starts[e]],
                     u_source.window_lane[starts[e]], u_source.window_lane[starts[e + 1]]);
        end
        cycles = u_source.window_start_cycle[starts[last]] - u_source.window_start_cycle[starts[first]];
        per_window = int'((cycles + (last - first) * windows_value - 1) / ((last - first) * windows_value));
        $display("[%t] rate: %0d cycles from the first beat of lane %0d to that of lane %0d at W = %0d",
                 $time, cycles, u_source.window_lane[starts[first]], u_source.window_lane[starts[last]], windows_value);
        $display("FIGURE %s %0d", figure, per_window);
        if (figure == "window_cycles") begin
            $display("FIGURE steady_start_ns %0d", longint'(u_source.window_start_time[starts[first]]));
            $display("FIGURE steady_end_ns %0d", longint'(u_source.window_start_time[starts[last]]));
        end
        if (limit > 0 && per_window > limit) begin
            fail($sformatf("%0d cycles a window at W = %0d, the limit is %0d", per_window, windows_value, limit));
        end
    endtask

    // Check the control outputs as the core leaves reset (R1)
    task automatic check_outputs_known(input int cycles);
        int unknown;
        int moved;
        unknown = 0;
        moved = 0;
        repeat (cycles) begin
            @(posedge core_clk);
            // Test each output alone, because Icarus can report a known concatenation as unknown.
            if ($isunknown(snap_ready) || $isunknown(snap_req_lane) || $isunknown(tap_cmd_valid)
                || $isunknown(tap_sts_ready) || $isunknown(ring_in_ready) || $isunknown(ring_out_valid)) begin
                unknown++;
                if (unknown == 1) begin
                    fail($sformatf("R1: control output unknown after the core reset: snap_ready %b snap_req_lane %b tap_cmd_valid %b tap_sts_ready %b ring_in_ready %b ring_out_valid %b",
                                   snap_ready, snap_req_lane, tap_cmd_valid, tap_sts_ready, ring_in_ready, ring_out_valid));
                end
            end else if (snap_req_lane !== 3'd0) begin
                moved++;
                if (moved == 1) fail($sformatf("snap_req_lane is %0d after the core reset, 0 expected", snap_req_lane));
            end
        end
        if (unknown == 0 && moved == 0) begin
            $display("[%t] R1: control outputs known and snap_req_lane 0 for %0d cycles after the core reset", $time, cycles);
        end
    endtask

    // Pulse the core reset between edges
    longint  release_cycle = 0;
    realtime release_time = 0;

    task automatic pulse_core_reset(input string why, input bit write_after, input logic [47:0] first_write);
        logic [3:0]  response;
        logic [31:0] value;
        realtime     start;
        realtime     delay;
        int          id;

        $display("[%t] phase: core reset %s (snap_valid %b, tap_sts_valid %b)", $time, why, snap_valid, tap_sts_valid);
        core_rst_n = 1'b0;
        u_source.allowed = 1'b0;
        start = $realtime;
        #(0.05);
        if (snap_ready !== 1'b0 || tap_cmd_valid !== 1'b0 || tap_sts_ready !== 1'b0) begin
            fail($sformatf("core reset asserted: snap_ready %b, tap_cmd_valid %b, tap_sts_ready %b not low at once",
                           snap_ready, tap_cmd_valid, tap_sts_ready));
        end

        // expect an error response during the reset
        expect_within("a ring access during the core reset", 5000);
        check_error_response(READ_REQUEST, ID, "during a core reset");
        while ($realtime - start < 30.0) @(posedge core_clk);

        // The write is queued just before the ring master drives, so it is offered through the release
        // and taken at the first ring edge after it.
        if (write_after) begin
            @(posedge ring_clk);
            u_ring.acquire();
            u_ring.issue(WRITE_REQUEST, first_write[47:32], first_write[31:0], id);
            #(0.1 * ring_period + 0.1);
        end
        @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
        release_time = $realtime;
        $display("[%t] core reset released", $time);
        check_outputs_known(16);
        if (!write_after) begin
            repeat (4) @(posedge core_clk);
            return;
        end

        // An access taken within four ring cycles of the release can still get an error response, so it is repeated.
        u_ring.await_result(id, response, value);
        delay = u_ring.taken_at(id) - release_time;
        if (delay < 0.0 && response != ERROR_RESPONSE) begin
            fail($sformatf("write of %h taken in the core reset got %s", first_write[47:32], u_ring.kind_name(response)));
        end
        while (response == ERROR_RESPONSE && delay <= 4.0 * ring_period) begin
            $display("[%t] write of %h taken %0.1f ns after the core reset's end got an error response, allowed up to %0.1f ns, repeated",
                     $time, first_write[47:32], delay, 4.0 * ring_period);
            u_ring.issue(WRITE_REQUEST, first_write[47:32], first_write[31:0], id);
            u_ring.await_result(id, response, value);
            delay = u_ring.taken_at(id) - release_time;
        end
        if (response == ERROR_RESPONSE) begin
            fail($sformatf("write of %h taken %0.1f ns after the core reset's end got an error response, later than four ring cycles (%0.1f ns)",
                           first_write[47:32], delay, 4.0 * ring_period));
        end else if (response != WRITE_ACK) begin
            fail($sformatf("write of %h after the core reset got %s", first_write[47:32], u_ring.kind_name(response)));
        end else begin
            $display("[%t] write of %h taken %0.1f ns after the core reset's end acknowledged", $time, first_write[47:32], delay);
        end
        u_ring.release_bus();
        repeat (4) @(posedge core_clk);
    endtask

    // Send reads back to back, so that they wait in the input queue
    task automatic ring_burst();
        int          ids [3];
        logic [15:0] addresses [3];
        logic [31:0] expected [3];
        logic [3:0]  response;
        logic [31:0] value;
        int          pass_period;
        int          wrong;

        $display("[%t] phase: three reads and a passing flit back to back", $time);
        expect_within("the back-to-back reads", 20000);
        addresses = '{ID, WINDOWS, ID};
        expected = '{ID_VALUE, 32'(windows_value), ID_VALUE};
        u_ring.acquire();
        pass_period = u_ring.pass_period;
        u_ring.pass_period = 0;
        u_ring.issue(READ_REQUEST, addresses[0], 32'h0, ids[0]);
        u_ring.issue(READ_REQUEST, addresses[1], 32'h0, ids[1]);
        u_ring.queue_passing_flit();
        u_ring.issue(READ_REQUEST, addresses[2], 32'h0, ids[2]);

        // collect the answers in order
        wrong = 0;
        for (int i = 0; i < 3; i++) begin
            u_ring.await_result(ids[i], response, value);
            if (response != READ_RESPONSE || value !== expected[i]) begin
                wrong++;
                fail($sformatf("back-to-back read %0d of %h got %s %h, %h expected",
                               i + 1, addresses[i], u_ring.kind_name(response), value, expected[i]));
            end
        end
        u_ring.pass_period = pass_period;
        u_ring.release_bus();
        if (wrong == 0) begin
            $display("[%t] back-to-back reads answered in order, %0d and %0d ring cycles apart", $time,
                     u_ring.answered_cycle(ids[1]) - u_ring.answered_cycle(ids[0]),
                     u_ring.answered_cycle(ids[2]) - u_ring.answered_cycle(ids[1]));
        end
    endtask

    // Answer a read while a passed flit waits at the stalled ring output
    task automatic ring_output_stall();
        int          id;
        int          pass_period;
        int          waited;
        logic [3:0]  response;
        logic [31:0] value;

        $display("[%t] phase: a read answered behind a passed flit at a stalled ring output", $time);
        expect_within("the stalled ring output", 20000);
        u_ring.acquire();
        pass_period = u_ring.pass_period;
        u_ring.pass_period = 0;
        u_ring.stall_output = 1'b1;
        u_ring.issue(READ_REQUEST, ID, 32'h0, id);
        u_ring.queue_passing_flit();

        // hold ring_out_ready low for three access times after both flits are taken
        waited = 0;
        while (u_ring.unsent() > 0 && waited < 20) begin
            @(posedge ring_clk);
            waited++;
        end
        repeat (24) @(posedge ring_clk);
        if (u_ring.unsent() > 0 || ring_out_valid !== 1'b1) begin
            fail($sformatf("%0d flits not taken and ring_out_valid %b at the stalled output, a passed flit should wait there",
                           u_ring.unsent(), ring_out_valid));
        end
        u_ring.stall_output = 1'b0;

        // take the passed flit and then the response
        u_ring.await_result(id, response, value);
        if (response != READ_RESPONSE || value !== ID_VALUE) begin
            fail($sformatf("read of ID behind the stalled output got %s %h", u_ring.kind_name(response), value));
        end else begin
            $display("[%t] read of ID answered after the stalled output was released", $time);
        end
        u_ring.pass_period = pass_period;
        u_ring.release_bus();
    endtask

    // Reset the ring with an access in flight and the input queue full
    task automatic ring_reset_in_flight();
        int          first;
        int          second;
        int          held;
        int          waited;
        int          pass_period;
        bit          answered_early;
        logic [3:0]  response;
        logic [31:0] value;
        realtime     start;

        $display("[%t] phase: ring reset with an access in flight and the input queue full", $time);
        expect_within("the ring reset sequence", 20000);
        u_ring.acquire();
        pass_period = u_ring.pass_period;
        u_ring.pass_period = 0;
        u_ring.issue(READ_REQUEST, SPAN, 32'h0, first);
        u_ring.issue(READ_REQUEST, GUARD, 32'h0, second);
        u_ring.queue_passing_flit();
        u_ring.issue(READ_REQUEST, ID, 32'h0, held);

        // let the queue fill behind the first access
        while (!u_ring.was_accepted(first)) @(posedge ring_clk);
        waited = 0;
        while (u_ring.unsent() > 1 && !u_ring.was_done(first) && waited < 6) begin
            @(posedge ring_clk);
            waited++;
        end
        @(posedge ring_clk);
        answered_early = u_ring.was_done(first);
        if (answered_early) begin
            fail("the first access was answered before the ring reset, so no access is in flight at the reset");
        end
        $display("[%t] %0d flits taken behind the access in flight, %0d held at the input", $time, 3 - u_ring.unsent(), u_ring.unsent());

        #(0.3 * ring_period);
        ring_rst_n = 1'b0;
        start = $realtime;
        $display("[%t] ring reset asserted (ring_in_valid %b)", $time, ring_in_valid);
        if (ring_in_valid !== 1'b1) fail("no flit is held at the ring input as the ring reset is asserted");
        #(0.05);
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
            fail($sformatf("ring reset asserted: ring_in_ready %b, ring_out_valid %b not low at once", ring_in_ready, ring_out_valid));
        end
        while ($realtime - start < 30.0) @(posedge ring_clk);
        #(0.3 * ring_period);
        ring_rst_n = 1'b1;
        $display("[%t] ring reset released", $time);

        // read ID with the flit held through the reset
        u_ring.await_result(held, response, value);
        if (response != READ_RESPONSE || value !== ID_VALUE) begin
            fail($sformatf("held read of ID after the ring reset got %s %h", u_ring.kind_name(response), value));
        end else begin
            $display("[%t] held read of ID answered after the ring reset", $time);
        end
        u_ring.pass_period = pass_period;
        u_ring.release_bus();
        check_register(ID, ID_VALUE, "ID after the ring reset");

        // report what became of the flits taken before the reset
        if (!answered_early && u_ring.was_done(first)) begin
            $display("[%t] in-flight access answered after the ring reset", $time);
        end else if (!answered_early) begin
            $display("[%t] in-flight access dropped without a response", $time);
        end
        if (u_ring.was_accepted(second) && !u_ring.was_done(second)) begin
            $display("[%t] queued request lost in the ring reset", $time);
        end
    endtask

    // Reset the ring as a request is offered
    task automatic ring_reset_offered();
        int          id;
        logic [3:0]  response;
        logic [31:0] value;
        realtime     start;

        $display("[%t] phase: ring reset with a request just offered", $time);
        expect_within("the second ring reset", 20000);
        u_ring.acquire();
        @(posedge ring_clk);
        u_ring.issue(READ_REQUEST, ID, 32'h0, id);
        #(0.3 * ring_period);
        ring_rst_n = 1'b0;
        start = $realtime;
        $display("[%t] ring reset asserted (ring_in_valid %b)", $time, ring_in_valid);
        #(0.05);
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
            fail($sformatf("ring reset asserted: ring_in_ready %b, ring_out_valid %b not low at once", ring_in_ready, ring_out_valid));
        end
        while ($realtime - start < 30.0) @(posedge ring_clk);
        #(0.3 * ring_period);
        ring_rst_n = 1'b1;
        $display("[%t] ring reset released", $time);
        u_ring.await_result(id, response, value);
        if (response != READ_RESPONSE || value !== ID_VALUE) begin
            fail($sformatf("read of ID held through the ring reset got %s %h", u_ring.kind_name(response), value));
        end else begin
            $display("[%t] read of ID held through the ring reset answered", $time);
        end
        u_ring.release_bus();
    endtask

    // Write registers while the first estimate runs
    logic [51:0] live_lines [64];
    int          live_count = 0;
    bit          side_done  = 1'b1;

    task automatic live_writes();
        logic [31:0] value;
        expect_within("the second window to be taken", 60000);
        wait (u_source.windows_taken >= 2);
        $display("[%t] phase: live register writes (%0d) before the fifth window", $time, live_count);
        for (int i = 0; i < live_count; i++) begin
            write_register(live_lines[i][47:32], live_lines[i][31:0]);
            read_register(live_lines[i][47:32], value);
            if (value !== live_lines[i][31:0]) begin
                fail($sformatf("register %h reads %h at once after a write of %h", live_lines[i][47:32], value, live_lines[i][31:0]));
            end
        end
        if (u_source.next_beat > u_source.hold_beat) begin
            fail("the fifth window was sent before the live writes were done");
        end
        u_source.hold_beat = -1;

        $display("[%t] phase: twiddle rewrite while the engine runs", $time);
        for (int i = 0; i < 768; i++) begin
            write_register(TWIDDLE + 16'(i), twiddle_lines[i][31:0]);
            if (i % 256 == 255) $display("[%t] twiddle bank T%0d rewritten", $time, i / 256 + 1);
        end
        side_done = 1'b1;
    endtask

    task automatic ring_reset_during_estimate();
        wait (u_source.window_start_cycle[0] >= 0);
        repeat (3000) @(posedge core_clk);
        ring_burst();
        ring_output_stall();
        ring_reset_in_flight();
        ring_reset_offered();
        side_done = 1'b1;
    endtask



    // Edges that the interface guide states under Where requests meet
    localparam int SWEEP_OFFSETS = 13;
    localparam int SETTLE_CYCLES = 3000;

    // Write a register with the ring already granted, taken at the first ring edge at or after take_at
    // The master drives a flit at the ring edge after it is queued and the node takes it at the next, so a
    // flit queued in the middle of a ring cycle is taken two ring edges later.
    task automatic timed_write(input logic [15:0] address, input logic [31:0] value, input realtime take_at,
                               output realtime taken);
        int          id;
        logic [3:0]  kind;
        logic [31:0] unused;
        @(posedge ring_clk);
        while ($realtime + 2.0 * ring_period < take_at - 0.01) @(posedge ring_clk);
        #(0.5 * ring_period);
        if (address == CONTROL) control_issue(value);
        u_ring.issue(WRITE_REQUEST, address, value, id);
        while (!u_ring.was_accepted(id)) @(posedge ring_clk);
        taken = u_ring.taken_at(id);
        u_ring.await_result(id, kind, unused);
        if (address == CONTROL) control_ack(value);
        if (kind != WRITE_ACK) fail($sformatf("timed write of %h to %h got %s", value, address, u_ring.kind_name(kind)));
    endtask

    // Wait for the move of snap_req_lane after the given number of moves
    task automatic await_change(input int after, input realtime limit_time, output bit moved);
        while (lane_moves <= after && $realtime < limit_time) @(posedge core_clk);
        moved = lane_moves > after;
    endtask

    function automatic int cycles_between(input realtime first, input realtime second);
        return int'($floor((second - first) / core_period + 0.5));
    endfunction

    task automatic await_reports(input int count);
        logic [31:0] value;
        read_register(STATUS, value);
        while (int'(value[31:16]) < count) begin
            repeat (POLL_CYCLES) @(posedge core_clk);
            read_register(STATUS, value);
        end
    endtask

    // Measure the period of the lane time-outs with WINDOW_LIMIT at 1
    task automatic timeout_period(input int moves, output int period);
        bit moved;
        int first;
        first = lane_moves;
        period = 0;
        for (int i = 0; i < moves; i++) begin
            await_change(first + i, $realtime + 2000.0 * core_period, moved);
            if (!moved) begin
                fail($sformatf("no lane time-out within 2,000 cycles with WINDOW_LIMIT 1, snap_req_lane stays %0d", lane_seen));
                return;
            end
            if (i == 0) continue;
            if (period > 0 && cycles_between(move_time[first + i - 1], move_time[first + i]) != period) begin
                fail($sformatf("lane time-outs %0d and %0d cycles apart with WINDOW_LIMIT 1", period,
                               cycles_between(move_time[first + i - 1], move_time[first + i])));
            end
            period = cycles_between(move_time[first + i - 1], move_time[first + i]);
        end
        $display("[%t] lane time-outs every %0d cycles with WINDOW_LIMIT 1", $time, period);
    endtask

    // Let one to five time-outs pass and return the last
    // Time-outs come every period cycles and ring edges every five, so the number passed sets the phase
    // of the next expiry against the ring edges at which a write can be taken.
    task automatic pass_timeouts(input int count, input int period, output int moves, output bit moved);
        int prior;
        moves = 0;
        moved = 1'b1;
        expect_within("the lane time-outs of a sweep", 20 * period);
        for (int i = 0; i < count && moved; i++) begin
            prior = lane_moves;
            await_change(prior, $realtime + 2.0 * real'(period) * core_period, moved);
            if (moved) moves++;
        end
        if (!moved) fail($sformatf("no lane time-out within %0d cycles on lane %0d", 2 * period, lane_seen));
    endtask

    // Time a write of LANE_ENABLE from its take to the move of snap_req_lane
    task automatic lane_write_delay(input logic [31:0] mask, output real delay);
        realtime taken;
        bit      moved;
        int      prior;
        prior = lane_moves;
        u_ring.acquire();
        timed_write(LANE_ENABLE, mask, 0, taken);
        u_ring.release_bus();
        await_change(prior, $realtime + 300.0 * core_period, moved);
        delay = moved ? (move_time[prior] - taken) / core_period : 0.0;
        if (!moved) fail($sformatf("snap_req_lane stays %0d after LANE_ENABLE was written with %h", lane_seen, mask));
        $display("[%t] a write of LANE_ENABLE moves snap_req_lane %0.2f cycles after the ring takes it", $time, delay);
    endtask

    // Write LANE_ENABLE and expect snap_req_lane to name a lane at once
    task automatic write_lanes(input logic [31:0] mask, input logic [2:0] lane);
        write_register(LANE_ENABLE, mask);
        repeat (8) @(posedge core_clk);
        if (lane_seen !== lane) begin
            fail($sformatf("snap_req_lane is %0d after LANE_ENABLE was written with %h, %0d expected", lane_seen, mask, lane));
        end
    endtask

    // A lane disabled in the cycle in which its collection captures a window
    task automatic capture_sweep(input int first_window, input int sweeps, output real delay);
        int          first_id;
        int          prior;
        int          window;
        int          offset;
        bit          moved;
        realtime     taken;
        realtime     target;
        int          offsets [$];
        bit          dropped [$];
        logic [31:0] drops [2];
        logic [31:0] timeouts [2];
        logic [31:0] status [2];
        string       tally;

        lane_write_delay(32'h01, delay);
        write_lanes(32'h02, 3'd1);
        for (int k = 0; k < sweeps; k++) begin
            offset = k - sweeps / 2;
            window = first_window + k;

            // send all but the last beat
            u_source.hold_beat = u_source.window_first_beat[window] + 31;
            expect_within($sformatf("31 beats of window %0d", window + 1), 20000);
            while (u_source.next_beat < u_source.hold_beat) @(posedge core_clk);
            read_register(DROP_LANE, drops[0]);
            read_register(WINDOW_TIMEOUTS, timeouts[0]);
            read_register(STATUS, status[0]);

            // disable lane 1 and let the last beat in at the chosen offset from the move of snap_req_lane
            prior = lane_moves;
            u_ring.acquire();
            first_id = u_ring.next_id;
            fork
                timed_write(LANE_ENABLE, 32'h01, 0, taken);
                begin
                    while (u_ring.next_id == first_id || !u_ring.was_accepted(first_id)) @(posedge core_clk);
                    target = u_ring.taken_at(first_id) + (delay + real'(offset)) * core_period;
                    @(posedge core_clk);
                    while ($realtime < target - 2.0 * core_period - 0.01) @(posedge core_clk);
                    #(0.3 * core_period);
                    u_source.hold_beat = u_source.window_first_beat[window + 1];
                end
            join
            u_ring.release_bus();
            await_change(prior, $realtime + 300.0 * core_period, moved);
            if (!moved || move_to[prior] !== 3'd0) begin
                fail($sformatf("sweep %0d: snap_req_lane is %0d after lane 1 was disabled, 0 expected", k + 1, lane_seen));
                continue;
            end
            while (u_source.windows_taken <= window && cycles_since(move_time[prior]) < 100) @(posedge core_clk);
            offsets.push_back(cycles_between(move_time[prior], u_source.window_end_time[window]));

            // let a loaded window's estimate reach its next wait, and judge
            expect_within($sformatf("capture sweep %0d", k + 1), SETTLE_CYCLES + 20000);
            repeat (SETTLE_CYCLES) @(posedge core_clk);
            read_register(DROP_LANE, drops[1]);
            read_register(WINDOW_TIMEOUTS, timeouts[1]);
            read_register(STATUS, status[1]);
            dropped.push_back(drops[1] == drops[0] + 32'd1);
            $display("[%t] sweep %0d: last beat taken %0d cycles from the move of snap_req_lane (%0d planned), window %s",
                     $time, k + 1, offsets[$], offset, dropped[$] ? "dropped at load" : "loaded before the lane was disabled");
            if (drops[1] != drops[0] && drops[1] != drops[0] + 32'd1) begin
                fail($sformatf("sweep %0d: DROP_LANE went from %0d to %0d for one window", k + 1, drops[0], drops[1]));
            end
            if (offsets[$] >= 0 && !dropped[$]) begin
                fail($sformatf("sweep %0d: a lane 1 window taken %0d cycles after snap_req_lane left lane 1 was loaded, not dropped",
                               k + 1, offsets[$]));
            end
            if (timeouts[1] != timeouts[0]) begin
                fail($sformatf("sweep %0d: WINDOW_TIMEOUTS went from %0d to %0d, a disabled lane's estimate is given up without a count",
                               k + 1, timeouts[0], timeouts[1]));
            end
            if (status[1][31:16] != status[0][31:16]) begin
                fail($sformatf("sweep %0d: STATUS counts %0d estimates after %0d, no report expected", k + 1,
                               status[1][31:16], status[0][31:16]));
            end
            if (!dropped[$]) counter_adjust[DROP_LANE_INDEX]--;

            // enable lane 1 again, with lane 0 off so that the collection returns to lane 1
            write_lanes(32'h02, 3'd1);
        end

        // the outcome may change once along the sweep, from loaded to dropped
        tally = "";
        foreach (offsets[i]) begin
            tally = {tally, $sformatf(" %0d:%s", offsets[i], dropped[i] ? "dropped" : "loaded")};
            for (int j = 0; j < i; j++) begin
                if (offsets[j] < offsets[i] && dropped[j] && !dropped[i]) begin
                    fail($sformatf("capture sweep: window dropped at offset %0d but loaded at %0d", offsets[j], offsets[i]));
                end
            end
        end
        $display("[%t] capture sweep, last beat from the move of snap_req_lane:%s", $time, tally);
    endtask

    // A lane disabled in the cycle in which its window time-out expires
    task automatic expiry_disable_sweep(input int sweeps, input real delay, output int counted);
        int          moves;
        int          period;
        int          offset;
        int          prior;
        int          moved_late;
        bit          moved;
        realtime     taken;
        realtime     expiry;
        realtime     visible;
        logic [2:0]  lane;
        logic [2:0]  next;
        logic [31:0] value;
        logic [31:0] seen;
        string       tally;

        // let lanes 0, 1 and 2 time out in turn
        write_lanes(32'h07, 3'd1);
        write_register(WINDOW_LIMIT, 32'd1);
        timeout_period(3, period);
        read_register(WINDOW_TIMEOUTS, seen);
        counted = 0;
        tally = "";

        for (int k = 0; k < sweeps; k++) begin
            offset = k - sweeps / 2;

            // start from a fresh time-out
            pass_timeouts(1 + k % 5, period, moves, moved);
            counted += moves;
            if (!moved) return;
            lane = move_to[lane_moves - 1];
            next = (lane == 3'd2) ? 3'd0 : lane + 3'd1;
            expiry = move_time[lane_moves - 1] + real'(period) * core_period;

            // disable the waiting lane as its time-out expires, give or take the offset
            prior = lane_moves;
            u_ring.acquire();
            timed_write(LANE_ENABLE, 32'h07 & ~(32'h1 << lane), expiry + (real'(offset) - delay) * core_period, taken);
            visible = taken + delay * core_period;
            await_change(prior, expiry + 200.0 * core_period, moved);
            timed_write(CONTROL, 32'h2, 0, taken);
            u_ring.release_bus();
            read_register(WINDOW_TIMEOUTS, value);
            if (!moved || move_to[prior] !== next || lane_moves != prior + 1) begin
                fail($sformatf("sweep %0d: snap_req_lane moved %0d times and is %0d after lane %0d was disabled at its time-out, one move to %0d expected",
                               k + 1, lane_moves - prior, lane_seen, lane, next));
                return;
            end

            // judge the order against the counter
            offset = cycles_between(expiry, visible);
            moved_late = cycles_between(expiry, move_time[prior]);
            if (value == seen + 32'(counted) + 32'd1) begin
                counted++;
                tally = {tally, $sformatf(" %0d:counted", offset)};
                if (offset <= -2) fail($sformatf("sweep %0d: lane %0d disabled %0d cycles before its time-out, yet the time-out was counted",
                                                 k + 1, lane, -offset));
                if (moved_late < -1 || moved_late > 1) begin
                    fail($sformatf("sweep %0d: counted time-out moved snap_req_lane %0d cycles from the expected expiry", k + 1, moved_late));
                end
            end else if (value == seen + 32'(counted)) begin
                tally = {tally, $sformatf(" %0d:uncounted", offset)};
                if (offset >= 2) fail($sformatf("sweep %0d: lane %0d disabled %0d cycles after its time-out, yet no time-out was counted",
                                                k + 1, lane, offset));
            end else begin
                fail($sformatf("sweep %0d: WINDOW_TIMEOUTS reads %0d, %0d or %0d expected", k + 1, value,
                               seen + 32'(counted), seen + 32'(counted) + 32'd1));
                counted = int'(value - seen);
            end

            // enable the lane again and let the time-outs run on
            write_lanes(32'h07, next);
            write_register(CONTROL, 32'h3);
        end
        $display("[%t] expiry sweep, disable from the time-out:%s", $time, tally);

        // stop the time-outs and return to lane 1
        prior = lane_moves;
        await_change(prior, $realtime + 2.0 * real'(period) * core_period, moved);
        counted++;
        write_register(CONTROL, 32'h2);
        write_register(WINDOW_LIMIT, 32'd0);
        write_register(CONTROL, 32'h3);
        read_register(WINDOW_TIMEOUTS, value);
        if (value != seen + 32'(counted)) begin
            fail($sformatf("WINDOW_TIMEOUTS reads %0d after the sweep, %0d time-outs were seen", value, seen + 32'(counted)));
        end
        counted = int'(value);
    endtask

    task automatic disable_edge_sweeps();
        int  counted;
        real delay;
        expect_within("the first report", 120000);
        await_reports(1);
        repeat (1000) @(posedge core_clk);
        $display("[%t] phase: lane 1 disabled as its window is captured", $time);
        capture_sweep(4, u_source.window_count - 8, delay);
        $display("[%t] phase: lane disabled as its window time-out expires", $time);
        expiry_disable_sweep(SWEEP_OFFSETS, delay, counted);
        counter_adjust[WINDOW_TIMEOUTS_INDEX] += counted;
        write_lanes(32'h02, 3'd1);
        u_source.hold_beat = -1;
        expect_within("estimate 2 after the sweeps", 120000);
        side_done = 1'b1;
    endtask

    // ENABLE cleared in the cycle in which the window time-out expires
    task automatic enable_edge_sweep();
        int          moves;
        int          period;
        int          counted;
        int          offset;
        int          late;
        int          prior;
        real         delay;
        realtime     taken;
        realtime     expiry;
        realtime     cleared;
        realtime     resumed;
        realtime     due;
        realtime     expired_at;
        bit          moved;
        bit          expired;
        logic [2:0]  lane;
        logic [31:0] value;
        logic [31:0] seen;
        string       tally;

        expect_within("the first report", 120000);
        await_reports(1);
        repeat (1000) @(posedge core_clk);
        $display("[%t] phase: ENABLE cleared as a window time-out expires", $time);

        // time the CONTROL write from its take to the fall of snap_ready
        u_ring.acquire();
        timed_write(CONTROL, 32'h2, 0, taken);
        u_ring.release_bus();
        while (ready_seen !== 1'b0 && cycles_since(taken) < 300) @(posedge core_clk);
        if (ready_seen !== 1'b0) begin
            fail("snap_ready still high 300 cycles after ENABLE was cleared");
            return;
        end
        delay = (ready_time - taken) / core_period;
        $display("[%t] a write of CONTROL moves snap_ready %0.2f cycles after the ring takes it", $time, delay);
        write_register(CONTROL, 32'h3);
        write_register(WINDOW_LIMIT, 32'd1);
        timeout_period(3, period);
        read_register(WINDOW_TIMEOUTS, seen);
        counted = 0;
        tally = "";

        for (int k = 0; k < SWEEP_OFFSETS; k++) begin
            offset = k - SWEEP_OFFSETS / 2;
            pass_timeouts(1 + k % 5, period, moves, moved);
            counted += moves;
            if (!moved) return;
            lane = move_to[lane_moves - 1];
            expiry = move_time[lane_moves - 1] + real'(period) * core_period;

            // clear ENABLE as the time-out expires, give or take the offset
            prior = lane_moves;
            u_ring.acquire();
            timed_write(CONTROL, 32'h2, expiry + (real'(offset) - delay) * core_period, taken);
            u_ring.release_bus();
            while (ready_seen !== 1'b0 && cycles_since(taken) < 300) @(posedge core_clk);
            cleared = ready_time;
            offset = cycles_between(expiry, cleared);

            // A move at most a cycle after snap_ready fell is the time-out winning. Nothing may move after that.
            await_change(prior, cleared + 3.0 * real'(period) * core_period, moved);
            expired = moved && cycles_between(cleared, move_time[prior]) <= 1;
            if (moved && !expired) begin
                fail($sformatf("sweep %0d: snap_req_lane moved to %0d %0d cycles after snap_ready fell with ENABLE cleared", k + 1,
                               move_to[prior], cycles_between(cleared, move_time[prior])));
            end
            if (lane_moves > prior + 1) fail($sformatf("sweep %0d: snap_req_lane moved %0d times with ENABLE 0", k + 1, lane_moves - prior));
            expired_at = expired ? move_time[prior] : 0;
            read_register(WINDOW_TIMEOUTS, value);
            if (value != seen + 32'(counted) + (expired ? 32'd1 : 32'd0)) begin
                fail($sformatf("sweep %0d: WINDOW_TIMEOUTS reads %0d, %0d expected with the time-out %s", k + 1, value,
                               seen + 32'(counted) + (expired ? 32'd1 : 32'd0), expired ? "taken" : "waiting for ENABLE"));
            end
            if (expired) counted++;
            if (expired && offset <= -2) fail($sformatf("sweep %0d: ENABLE cleared %0d cycles before the time-out, yet it expired", k + 1, -offset));
            if (!expired && offset >= 2) fail($sformatf("sweep %0d: ENABLE cleared %0d cycles after the time-out, yet it did not expire", k + 1, offset));

            // Set ENABLE again. The wait goes on with the count it held, so its time-out comes when that count runs out.
            prior = lane_moves;
            write_register(CONTROL, 32'h3);
            while (ready_seen !== 1'b1) @(posedge core_clk);
            resumed = ready_time;
            if (expired) due = resumed + (real'(period) * core_period - (cleared - expired_at));
            else due = resumed + (expiry - cleared);
            await_change(prior, due + (real'(period) + 50.0) * core_period, moved);
            if (!moved) begin
                fail($sformatf("sweep %0d: no time-out within %0d cycles of ENABLE being set again", k + 1, period + 50));
                return;
            end
            late = cycles_between(due, move_time[prior]);
            tally = {tally, $sformatf(" %0d:%s:%0d", offset, expired ? "expired" : "waited", late)};
            counted++;
            if (late < -2 || late > 2) begin
                fail($sformatf("sweep %0d: with ENABLE set again the time-out came %0d cycles later, %0d expected from the count held (%s, cleared %0d cycles from the time-out)",
                               k + 1, cycles_between(resumed, move_time[prior]), cycles_between(resumed, due),
                               expired ? "a new wait" : "the same wait", offset));
            end
        end
        $display("[%t] enable sweep, clear from the time-out, outcome, and error of the time-out after ENABLE is set again:%s",
                 $time, tally);

        // stop the time-outs and collect lane 0
        prior = lane_moves;
        await_change(prior, $realtime + 2.0 * real'(period) * core_period, moved);
        counted++;
        write_register(CONTROL, 32'h2);
        write_register(WINDOW_LIMIT, 32'd0);
        write_register(CONTROL, 32'h3);
        read_register(WINDOW_TIMEOUTS, value);
        if (value != seen + 32'(counted)) begin
            fail($sformatf("WINDOW_TIMEOUTS reads %0d after the sweep, %0d time-outs were seen", value, seen + 32'(counted)));
        end
        counter_adjust[WINDOW_TIMEOUTS_INDEX] += int'(value);
        write_lanes(32'h01, 3'd0);
        u_source.hold_beat = -1;
        expect_within("estimate 2 after the sweep", 120000);
        side_done = 1'b1;
    endtask

    // Scripted steps beside the estimates
    localparam logic [7:0] STEP_HOLD     = 8'h01;
    localparam logic [7:0] STEP_GO       = 8'h02;
    localparam logic [7:0] STEP_TAKEN    = 8'h03;
    localparam logic [7:0] STEP_WRITE    = 8'h04;
    localparam logic [7:0] STEP_RUNNING  = 8'h05;
    localparam logic [7:0] STEP_REPORTS  = 8'h06;
    localparam logic [7:0] STEP_POLL     = 8'h07;
    localparam logic [7:0] STEP_LANE     = 8'h08;
    localparam logic [7:0] STEP_STAY     = 8'h09;
    localparam logic [7:0] STEP_UNTIL    = 8'h0A;
    localparam logic [7:0] STEP_MOVE     = 8'h0B;
    localparam logic [7:0] STEP_READY    = 8'h0C;
    localparam logic [7:0] STEP_COMMANDS = 8'h0D;
    localparam logic [7:0] STEP_CYCLES   = 8'h0E;
    localparam logic [7:0] STEP_MARK     = 8'h0F;
    localparam logic [7:0] STEP_WITHHOLD = 8'h10;
    localparam logic [7:0] STEP_ANSWER   = 8'h11;
    localparam logic [7:0] STEP_DELAY    = 8'h12;
    localparam logic [7:0] STEP_EDGE     = 8'h13;
    localparam logic [7:0] STEP_READ     = 8'h14;
    localparam int         MAX_STEPS     = 128;
    localparam longint     STEP_LIMIT    = 400000;

    logic [67:0] step_lines [MAX_STEPS + 1];
    int          step_count = 0;
    int          step_first = 0;
    int          window_base = 0;
    int          taken_base = 0;
    bit          setup_done = 1'b0;
    realtime     mark_time = 0;
    real         clear_delay = 0.0;

    function automatic longint cycles_since(input realtime then);
        return longint'(($realtime - then) / core_period + 0.5);
    endfunction

    task automatic wait_time(input realtime limit_time);
        while ($realtime < limit_time) @(posedge core_clk);
    endtask

    // Read the steps of a phase, and hold the source at once where they begin with a hold
    task automatic read_steps(input string suffix);
        string file;
        step_count = 0;
        step_first = 0;
        file = {case_dir, "/steps", suffix, ".hex"};
        if (!file_exists(file)) return;
        foreach (step_lines[i]) step_lines[i] = {4'hf, 64'h0};
        $readmemh(file, step_lines);
        while (step_count < MAX_STEPS && step_lines[step_count][67:64] == 4'h0
               && step_lines[step_count][63:0] != 64'hffff_ffff_ffff_ffff) step_count++;
        if (step_lines[step_count][63:0] != 64'hffff_ffff_ffff_ffff) begin
            fail($sformatf("%s does not end with FFFFFFFFFFFFFFFF", file));
            step_count = 0;
        end
        while (step_first < step_count && step_lines[step_first][63:56] == STEP_HOLD) begin
            u_source.hold_beat = u_source.window_first_beat[window_base + int'(step_lines[step_first][31:0])];
            step_first++;
        end
    endtask

    // Poll a register until it holds a value
    task automatic poll_register(input logic [15:0] address, input logic [31:0] expected, input string what,
                                 output logic [31:0] value);
        realtime start;
        start = $realtime;
        read_register(address, value);
        while (value !== expected && cycles_since(start) < STEP_LIMIT) begin
            repeat (POLL_CYCLES) @(posedge core_clk);
            read_register(address, value);
        end
        if (value !== expected) fail($sformatf("step: %s: %h reads %h after %0d cycles, %h expected", what, address,
                                               value, cycles_since(start), expected));
    endtask

    // Time a clear of ENABLE from its take to the fall of snap_ready, with no window offered, and set ENABLE again
    // The ring node's handshake of the last access must have ended, or the clear reaches the core later. A clear
    // takes effect at the edge two before the one at which the testbench sees snap_ready low.
    localparam int SETTLE_RING_CYCLES = 20;

    task automatic measure_clear(input int index);
        realtime begin_time;
        realtime taken;
        begin_time = $realtime;
        while (ready_seen !== 1'b1 && cycles_since(begin_time) < 1000) @(posedge core_clk);
        if (ready_seen !== 1'b1) begin
            fail($sformatf("step %0d: snap_ready is low, so the clear of ENABLE cannot be timed", index + 1));
            return;
        end
        u_ring.acquire();
        repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
        timed_write(CONTROL, 32'h2, 0, taken);
        u_ring.release_bus();
        while (ready_seen !== 1'b0 && cycles_since(taken) < 300) @(posedge core_clk);
        if (ready_seen !== 1'b0) begin
            fail($sformatf("step %0d: snap_ready still high 300 cycles after ENABLE was cleared", index + 1));
        end else if (ready_time < taken) begin
            fail($sformatf("step %0d: snap_ready fell at %0.1f ns, before the clear of ENABLE was taken at %0.1f ns", index + 1,
                           ready_time, taken));
        end else begin
            clear_delay = (ready_time - taken) / core_period;
            $display("[%t] step %0d: a clear of ENABLE lowers snap_ready %0.2f cycles after the ring takes it", $time, index + 1,
                     clear_delay);
        end
        write_register(CONTROL, 32'h3);
    endtask

    // Clear ENABLE in the cycle in which the held handoff would start, with the status of the running handoff's
    // last command withheld
    // The held handoff would start in the cycle latency - 3 after the edge at which the block takes the last status
    // of the running handoff, where latency runs to the edge at which the lane DSP takes the first QUERY. It comes
    // from the last held handoff that started with ENABLE at 1. The status is given so that the clear takes effect
    // at the edge that opens that cycle, where the interface guide leaves the order free: the held handoff either
    // starts and runs to its end, or is dropped. snap_ready, high with no window waiting, shows the edge.
    task automatic clear_at_start(input int index);
        int      latency;
        int      prior;
        realtime begin_time;
        realtime take;
        realtime give;
        realtime taken;
        realtime planned;
        realtime effect;
        string   outcome;
        latency = -1;
        for (int h = u_dsp.handoffs_started - 1; h > 0 && latency < 0; h--) begin
            if (h - 1 < u_dsp.ended_time.size() && u_dsp.started_time[h] >= u_dsp.ended_time[h - 1]
                && u_dsp.started_time[h] <= u_dsp.ended_time[h - 1] + real'(HELD_START_CYCLES) * core_period) begin
                latency = cycles_between(u_dsp.ended_time[h - 1], u_dsp.started_time[h]);
            end
        end
        if (latency < 0 || clear_delay <= 0.0) begin
            fail($sformatf("step %0d: no held handoff and no timed clear before, so the clear cannot be placed", index + 1));
            return;
        end
        begin_time = $realtime;
        while (!u_dsp.holding && cycles_since(begin_time) < STEP_LIMIT) @(posedge core_clk);
        if (!u_dsp.holding) begin
            fail($sformatf("step %0d: no tap command status withheld after %0d cycles", index + 1, STEP_LIMIT));
            return;
        end
        prior = u_dsp.handoffs_started;

        // The status offered after edge k is taken at edge k + 2, so the held handoff would start in the cycle
        // after edge k + latency - 1. The clear takes effect clear_delay - 2 cycles after its take.
        u_ring.acquire();
        repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
        take = $realtime + 8.0 * ring_period;
        give = take + (clear_delay - real'(latency) - 1.0) * core_period;
        planned = give + real'(latency - 1) * core_period;
        if (ready_seen !== 1'b1) begin
            fail($sformatf("step %0d: snap_ready is low, so the edge at which the clear takes effect cannot be seen", index + 1));
        end
        fork
            timed_write(CONTROL, 32'h2, take, taken);
            begin
                while ($realtime < give - 0.01) @(posedge core_clk);
                #(0.3 * core_period);
                u_dsp.release_answer();
            end
        join
        u_ring.release_bus();
        while (ready_seen !== 1'b0 && cycles_since(taken) < 300) @(posedge core_clk);
        effect = ready_time - 2.0 * core_period;
        repeat (latency + 20) @(posedge core_clk);

        // judge the placing, then accept either outcome
        if (ready_seen !== 1'b0 || effect < planned - 0.01 || effect > planned + 0.01) begin
            fail($sformatf("step %0d: the clear of ENABLE took effect at %0.1f ns, %0.1f ns planned", index + 1, effect, planned));
        end
        if (u_dsp.ended_time.size() == 0 || cycles_between(give, u_dsp.ended_time[u_dsp.ended_time.size() - 1]) != 2) begin
            fail($sformatf("step %0d: the withheld status was not taken two edges after it was given at %0.1f ns", index + 1, give));
        end
        if (u_dsp.handoffs_started > prior
            && cycles_between(u_dsp.ended_time[u_dsp.ended_time.size() - 1], u_dsp.started_time[prior]) != latency) begin
            fail($sformatf("step %0d: the held handoff opened %0d cycles after the last status, %0d expected", index + 1,
                           cycles_between(u_dsp.ended_time[u_dsp.ended_time.size() - 1], u_dsp.started_time[prior]), latency));
        end
        if (u_dsp.handoffs_started > prior) outcome = "the held handoff started";
        else outcome = "the held report was dropped";
        $display("[%t] step %0d: ENABLE cleared with effect at the edge at %0.1f ns, which opens the cycle in which the held handoff would start: %s, either is allowed",
                 $time, index + 1, effect, outcome);
    endtask

    task automatic run_steps();
        logic [63:0] line;
        logic [7:0]  op;
        logic [7:0]  lane;
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] read;
        logic [2:0]  source;
        logic [2:0]  target;
        realtime     start;
        int          moves;
        string       what;

        wait (setup_done);
        for (int i = step_first; i < step_count; i++) begin
            line = step_lines[i][63:0];
            op = line[63:56];
            lane = line[55:48];
            address = line[47:32];
            value = line[31:0];
            start = $realtime;
            case (op)
                STEP_HOLD: begin
                    u_source.hold_beat = u_source.window_first_beat[window_base + int'(value)];
                    $display("[%t] step %0d: hold the source before window %0d", $time, i + 1, value + 1);
                end
                STEP_GO: begin
                    u_source.hold_beat = -1;
                    $display("[%t] step %0d: release the source", $time, i + 1);
                end
                STEP_TAKEN: begin
                    while (u_source.windows_taken - taken_base < int'(value) && cycles_since(start) < STEP_LIMIT) @(posedge core_clk);
                    if (u_source.windows_taken - taken_base < int'(value)) begin
                        fail($sformatf("step %0d: %0d windows taken after %0d cycles, %0d expected", i + 1,
                                       u_source.windows_taken - taken_base, cycles_since(start), value));
                    end
                    $display("[%t] step %0d: %0d windows taken", $time, i + 1, value);
                end
                STEP_WRITE: begin
                    if (address == CONTROL && value[0]) u_source.allowed = 1'b1;
                    moves = u_dsp.received;
                    write_register(address, value);
                    $display("[%t] step %0d: %h written with %h", $time, i + 1, address, value);
                    if (address == STATUS_LIMIT && !(u_monitor.outstanding && u_dsp.received == moves)) begin
                        fail($sformatf("step %0d: STATUS_LIMIT was written after tap command %0d had its status, so the write tests nothing",
                                       i + 1, moves));
                    end else if (address == STATUS_LIMIT) begin
                        $display("[%t] step %0d: STATUS_LIMIT written %0d cycles after tap command %0d was taken, with its status still due",
                                 $time, i + 1, u_monitor.cycle - u_monitor.command_cycle, moves);
                    end
                    if (address == CONTROL && !value[0]) begin
                        repeat (8) @(posedge core_clk);
                        u_source.allowed = 1'b0;
                    end
                end
                STEP_RUNNING: begin
                    read_register(STATUS, read);
                    while (!(read[0] && read[3:1] == lane[2:0]) && cycles_since(start) < STEP_LIMIT) begin
                        repeat (POLL_CYCLES) @(posedge core_clk);
                        read_register(STATUS, read);
                    end
                    if (!(read[0] && read[3:1] == lane[2:0])) begin
                        fail($sformatf("step %0d: STATUS reads %h after %0d cycles, an estimate of lane %0d running expected",
                                       i + 1, read, cycles_since(start), lane));
                    end
                    $display("[%t] step %0d: STATUS shows an estimate of lane %0d running", $time, i + 1, lane);
                end
                STEP_REPORTS: begin
                    read_register(STATUS, read);
                    while (int'(read[31:16]) < int'(value) && cycles_since(start) < STEP_LIMIT) begin
                        repeat (POLL_CYCLES) @(posedge core_clk);
                        read_register(STATUS, read);
                    end
                    mark_time = $realtime;
                    if (int'(read[31:16]) < int'(value)) begin
                        fail($sformatf("step %0d: STATUS counts %0d estimates after %0d cycles, %0d expected", i + 1,
                                       read[31:16], cycles_since(start), value));
                    end
                    $display("[%t] step %0d: STATUS counts %0d estimates", $time, i + 1, read[31:16]);
                end
                STEP_POLL: begin
                    poll_register(address, value, $sformatf("step %0d", i + 1), read);
                    mark_time = $realtime;
                    $display("[%t] step %0d: %h reads %h", $time, i + 1, address, read);
                end
                STEP_LANE: begin
                    while (lane_seen !== lane[2:0] && cycles_since(start) < longint'(value)) @(posedge core_clk);
                    if (lane_seen !== lane[2:0]) begin
                        fail($sformatf("step %0d: snap_req_lane is %0d %0d cycles after the step began, %0d expected",
                                       i + 1, lane_seen, cycles_since(start), lane));
                    end else begin
                        mark_time = lane_time;
                        $display("[%t] step %0d: snap_req_lane is %0d", $time, i + 1, lane);
                    end
                end
                STEP_STAY: begin
                    moves = lane_moves;
                    if (lane_seen !== lane[2:0]) begin
                        fail($sformatf("step %0d: snap_req_lane is %0d, %0d expected to hold", i + 1, lane_seen, lane));
                    end
                    while (cycles_since(start) < longint'(value) && lane_moves == moves) @(posedge core_clk);
                    if (lane_moves != moves) begin
                        fail($sformatf("step %0d: snap_req_lane moved from %0d to %0d at %0.1f ns, %0d cycles into the %0d that it must hold",
                                       i + 1, lane, lane_seen, lane_time, cycles_since(start), value));
                    end else begin
                        $display("[%t] step %0d: snap_req_lane held %0d for %0d cycles", $time, i + 1, lane, value);
                    end
                end
                STEP_UNTIL: begin
                    if ($realtime > mark_time + real'(value) * core_period) begin
                        $display("[%t] step %0d: note: %0d cycles after the mark already, %0d were planned", $time, i + 1,
                                 cycles_since(mark_time), value);
                    end
                    wait_time(mark_time + real'(value) * core_period);
                end
                STEP_MOVE: begin
                    source = lane[6:4];
                    target = lane[2:0];
                    what = $sformatf("step %0d: snap_req_lane from %0d to %0d between %0d and %0d cycles after the mark at %0.1f ns",
                                     i + 1, source, target, address, value, mark_time);
                    moves = lane_moves;
                    if (lane_seen !== source) fail($sformatf("%s: it is %0d at the start", what, lane_seen));
                    while (cycles_since(mark_time) < longint'(address) && lane_moves == moves) @(posedge core_clk);
                    if (lane_moves != moves) begin
                        fail($sformatf("%s: it moved to %0d %0d cycles after the mark", what, lane_seen,
                                       longint'((lane_time - mark_time) / core_period + 0.5)));
                    end else begin
                        while (cycles_since(mark_time) < longint'(value) && lane_moves == moves) @(posedge core_clk);
                        if (lane_moves == moves) begin
                            fail($sformatf("%s: still %0d at %0d cycles", what, lane_seen, value));
                            while (cycles_since(mark_time) < 4 * longint'(value) && lane_moves == moves) @(posedge core_clk);
                        end
                        if (lane_moves != moves && lane_seen !== target) begin
                            fail($sformatf("%s: it moved to %0d", what, lane_seen));
                        end
                        if (lane_moves != moves) begin
                            $display("[%t] step %0d: snap_req_lane moved from %0d to %0d %0d cycles after the mark", $time,
                                     i + 1, source, lane_seen, longint'((lane_time - mark_time) / core_period + 0.5));
                        end
                    end
                    mark_time = lane_time;
                end
                STEP_READY: begin
                    while (cycles_since(start) < longint'(value) && snap_ready === lane[0]) @(posedge core_clk);
                    if (snap_ready !== lane[0]) begin
                        fail($sformatf("step %0d: snap_ready is %b %0d cycles into the %0d that it must stay %b", i + 1,
                                       snap_ready, cycles_since(start), value, lane[0]));
                    end else begin
                        $display("[%t] step %0d: snap_ready stayed %b for %0d cycles", $time, i + 1, lane[0], value);
                    end
                end
                STEP_COMMANDS: begin
                    while (u_dsp.received < int'(value) && cycles_since(start) < STEP_LIMIT) @(posedge core_clk);
                    if (u_dsp.received < int'(value)) begin
                        fail($sformatf("step %0d: %0d tap commands after %0d cycles, %0d expected", i + 1, u_dsp.received,
                                       cycles_since(start), value));
                    end
                    $display("[%t] step %0d: %0d tap commands taken", $time, i + 1, value);
                end
                STEP_CYCLES: repeat (value) @(posedge core_clk);
                STEP_MARK: mark_time = $realtime;
                STEP_WITHHOLD: begin
                    u_dsp.hold_command = int'(value);
                    $display("[%t] step %0d: withhold the status of tap command %0d", $time, i + 1, value);
                end
                STEP_ANSWER: begin
                    while (!u_dsp.holding && cycles_since(start) < STEP_LIMIT) @(posedge core_clk);
                    if (!u_dsp.holding) begin
                        fail($sformatf("step %0d: no tap command status withheld after %0d cycles", i + 1, cycles_since(start)));
                    end else begin
                        $display("[%t] step %0d: give the withheld status of tap command %0d", $time, i + 1, u_dsp.received);
                    end
                    u_dsp.release_answer();
                end
                STEP_DELAY: measure_clear(i);
                STEP_EDGE: clear_at_start(i);
                STEP_READ: begin
                    read_register(address, read);
                    if (read !== value) begin
                        fail($sformatf("step %0d: %h reads %h %0d cycles after the mark, the model has %h", i + 1, address,
                                       read, cycles_since(mark_time), value));
                    end else begin
                        $display("[%t] step %0d: %h reads %h %0d cycles after the mark, equal to the model", $time, i + 1,
                                 address, read, cycles_since(mark_time));
                    end
                end
                default: fail($sformatf("step %0d has the unknown code %h", i + 1, op));
            endcase
        end
        side_done = 1'b1;
    endtask

    // Run one phase from setup to counters
    bit idle_reset = 1'b0;

    task automatic run_phase(input string suffix, input int first_write);
        foreach (counter_adjust[i]) counter_adjust[i] = 0;
        control_value.delete();
        control_issued.delete();
        control_acked.delete();
        lane_trace.delete();
        lane_trace.push_back(lane_seen);
        trace_on = 1'b1;

        // start the scripted steps and the sweeps, which wait for the setup
        setup_done = 1'b0;
        read_steps(suffix);
        if (step_count > 0) begin
            side_done = 1'b0;
            fork
                run_steps();
            join_none
        end
        if (test_name == "disable_edge") begin
            side_done = 1'b0;
            fork
                begin
                    wait (setup_done);
                    disable_edge_sweeps();
                end
            join_none
        end
        if (test_name == "enable_edge") begin
            side_done = 1'b0;
            fork
                begin
                    wait (setup_done);
                    enable_edge_sweep();
                end
            join_none
        end
        perform_setup(suffix, first_write);
        setup_done = 1'b1;

        // offer a stale status before the first window
        if (test_name == "handoff") begin
            $display("[%t] lane DSP offers status A0000000 before the first window", $time);
            u_dsp.offer_stray(32'ha000_0000);
            expect_within("the stale status to be taken", 100);
            while (u_dsp.stray_sent == 0) @(posedge core_clk);
            u_source.hold_beat = -1;
        end

        // Stop the source in the middle of the last window once the last command is withheld.
        // A case that fails before the hold leaves this process waiting, so it acts only within its own case.
        if (two_phase && !idle_reset && !u_dsp.handoff_mode && suffix == "") begin
            fork
                begin
                    automatic int owner = case_index;
                    wait (u_dsp.holding || case_index != owner);
                    if (case_index == owner) u_source.hold_beat = u_source.window_first_beat[u_source.window_count - 1] + 16;
                end
            join_none
        end

        // start ring traffic beside the estimates
        if (test_name == "live_writes") begin
            side_done = 1'b0;
            fork
                live_writes();
            join_none
        end
        if (test_name == "reset_ring") begin
            side_done = 1'b0;
            fork
                ring_reset_during_estimate();
            join_none
        end

        collect_estimates(suffix);
        expect_within("the writes beside the estimates", 400000);
        wait (side_done);
        if (two_phase && !idle_reset && u_dsp.handoff_mode && suffix == "") await_held_command();
        else if (u_dsp.handoff_mode) await_handoffs();
        else await_commands();
        expect_within("the counters and the tap table", 100000);
        if (!two_phase || idle_reset || u_dsp.handoff_mode || suffix != "") check_counters(suffix);
        trace_on = 1'b0;
        check_tap_table();
        if (u_dsp.handoff_mode) check_handoffs(suffix);
        if (u_monitor.contradictions != u_dsp.contradictions_sent) begin
            fail($sformatf("the tap link monitor flagged %0d statuses, the lane DSP sent %0d that contradict their commands",
                           u_monitor.contradictions, u_dsp.contradictions_sent));
        end else if (u_dsp.contradictions_sent > 0) begin
            $display("[%t] tap link monitor flagged all %0d faulty statuses", $time, u_dsp.contradictions_sent);
        end
    endtask

    // Reset the core between the phases
    task automatic core_reset_sequence();
        int target;

        // cut a window in the middle
        target = u_source.hold_beat;
        if (target < 0) begin
            fail("no window left to cut with the core reset");
            return;
        end
        expect_within($sformatf("the source to reach beat 16 of window %0d", u_source.beat_window[target] + 1), 40000);
        while (u_source.next_beat < target) @(posedge core_clk);
        if (!u_dsp.holding) $display("[%t] note: no tap command answer is withheld at the reset", $time);

        // Read the counters of phase one just before the reset, so that they do not depend on when STATUS_LIMIT runs out.
        expect_within("the counters before the core reset", longint'(PASS_DELAY + 1000));
        while (u_dsp.cycle < u_dsp.last_command_cycle + longint'(PASS_DELAY - COUNTER_LEAD)) @(posedge core_clk);
        check_counters("");
        if (u_dsp.cycle >= u_dsp.last_command_cycle + longint'(PASS_DELAY)) begin
            fail($sformatf("the counters of phase one were read until %0d cycles after the withheld command, past the reset at %0d",
                           u_dsp.cycle - u_dsp.last_command_cycle, PASS_DELAY));
        end

        // Reset in the middle of the lane 1 estimate's normalizing pass. That estimate loads its first window about 300 cycles
        // before the withheld command and runs four windows of 1,874 cycles, so the 717-cycle pass spans about 7,500 to 8,200 cycles after it.
        expect_within("the normalizing pass of the lane 1 estimate", PASS_DELAY + 1000);
        while (u_dsp.cycle < u_dsp.last_command_cycle + PASS_DELAY) @(posedge core_clk);
        @(posedge core_clk);
        #(0.3 * core_period);
        u_source.hold_beat = -1;
        @(posedge core_clk);
        #(0.3 * core_period);
        pulse_core_reset($sformatf("in the middle of a handoff, of window %0d (lane %0d) and of a normalizing pass",
                                   u_source.beat_window[target] + 1, u_source.beat_lane[target]),
                         1'b0, 48'h0);

        // drop the rest of phase one
        u_source.give_up();
        check_registers(1'b0);
        check_twiddles("after a core reset");

        // reset the idle core with the status offered
        read_phase_files("_2");
        begin
            int count;
            u_source.load(case_dir, "_2", count);
            $display("[%t] %0d windows queued for phase two", $time, count);
        end
        @(posedge core_clk);
        #(0.3 * core_period);
        u_dsp.release_answer();
        @(posedge core_clk);
        #(0.3 * core_period);
        pulse_core_reset("while idle", 1'b1, setup_lines[0][47:0]);
        if (!u_dsp.idle() || u_dsp.status_cycle > release_cycle + 8) begin
            fail("the withheld status was not taken within 8 cycles of the core reset's end");
        end else begin
            $display("[%t] withheld status taken %0d cycles after the core reset's end", $time, u_dsp.status_cycle - release_cycle);
        end
    endtask

    // Reset the core in the middle of a handoff with a tap left FROZEN, and offer the withheld status after it
    task automatic handoff_cut_sequence();
        int      count;
        longint  start;
        bit      held;
        frozen_entry = -1;
        held = u_dsp.holding;
        if (u_dsp.holding && u_dsp.taps[u_dsp.held_entry][19:18] == 2'd3) begin
            frozen_entry = u_dsp.held_entry;
        end else if (u_dsp.holding) begin
            fail($sformatf("lane %0d tap %0d is not FROZEN when its withheld command is cut by the core reset",
                           u_dsp.held_entry / 4, u_dsp.held_entry % 4));
        end
        @(posedge core_clk);
        #(0.3 * core_period);
        pulse_core_reset($sformatf("in the middle of a handoff, with lane %0d tap %0d FROZEN", u_dsp.held_entry / 4,
                                   u_dsp.held_entry % 4), 1'b0, 48'h0);
        u_source.give_up();
        check_registers(1'b0);
        check_twiddles("after a core reset");
        read_phase_files("_2");
        u_source.load(case_dir, "_2", count);
        $display("[%t] %0d windows queued for phase two", $time, count);

        // the withheld status finds no command outstanding
        start = core_cycle;
        u_dsp.release_answer();
        while (!u_dsp.idle() && core_cycle - start < 8) @(posedge core_clk);
        if (!u_dsp.idle()) begin
            fail("the withheld status was not taken within 8 cycles of its offer after the core reset");
        end else if (held) begin
            $display("[%t] withheld status taken %0d cycles after the core reset's end", $time, u_dsp.status_cycle - release_cycle);
        end
    endtask

    // Reset the core while every unit is idle, then run phase two
    task automatic idle_reset_sequence();
        int count;
        expect_within("a quiet block before the core reset", 20000);
        repeat (1000) @(posedge core_clk);
        if (snap_ready !== 1'b0 || !u_dsp.idle() || tap_cmd_valid !== 1'b0) begin
            fail($sformatf("the block is not idle before the core reset: snap_ready %b, tap_cmd_valid %b, lane DSP %s",
                           snap_ready, tap_cmd_valid, u_dsp.idle() ? "idle" : "busy"));
        end
        window_base = u_source.window_count;
        taken_base = u_source.windows_taken;
        read_phase_files("_2");
        u_source.load(case_dir, "_2", count);
        $display("[%t] %0d windows queued for phase two", $time, count);
        @(posedge core_clk);
        #(0.3 * core_period);
        pulse_core_reset($sformatf("while idle, with snap_req_lane %0d", snap_req_lane), 1'b0, 48'h0);
        check_registers(1'b0);
        check_twiddles("after a core reset");
    endtask

    // Ring reads cut by a core reset
    // The offsets end in 5 ps, so that no assertion falls on a clock edge, where the bench's own sampling would race.
    localparam real         CUT_FIRST     = -1.995;
    localparam real         CUT_STEP      = 0.37;
    localparam int          CUT_OFFSETS   = 136;
    localparam int          CUT_BINS      = 11;
    localparam int          AFTER_EDGES   = 8;
    localparam logic [31:0] GUARD_WRITTEN = 32'd5;
    localparam logic [31:0] GUARD_RESET   = 32'd3;

    int cut_reads    [2][CUT_BINS];
    int cut_errors   [2][CUT_BINS];
    int after_reads  [AFTER_EDGES];
    int after_errors [AFTER_EDGES];
    realtime cut_latency = 0;
    realtime cut_bound   = 0;

    // Latest answer: an access cut by the reset may be answered as one taken when the ring side sees the core
    // out of reset, four ring cycles after the release, and then takes eight more. One cycle is left for the output.
    function automatic realtime answer_bound(input realtime taken, input realtime released);
        realtime normal;
        realtime restarted;
        normal = taken + 8 * ring_period;
        restarted = released + 12 * ring_period;
        return ((normal > restarted) ? normal : restarted) + ring_period;
    endfunction

    task automatic await_bounded(input int id, input realtime released, input string what,
                                 output logic [3:0] kind, output logic [31:0] value);
        realtime bound;
        u_ring.await_result(id, kind, value);
        bound = answer_bound(u_ring.taken_at(id), released);
        if (u_ring.was_done(id) && u_ring.answered_at(id) > bound) begin
            fail($sformatf("%s answered %0.2f ns after it was taken, %0.2f ns at most",
                           what, u_ring.answered_at(id) - u_ring.taken_at(id), bound - u_ring.taken_at(id)));
        end
    endtask

    function automatic bit clear_of_edges();
        realtime core_offset;
        realtime ring_offset;
        core_offset = $realtime - core_edge_time;
        ring_offset = $realtime - ring_edge_time;
        return core_offset > 0.2 * core_period && core_offset < 0.8 * core_period
            && ring_offset > 0.2 && ring_offset < ring_period - 0.2;
    endfunction

    // Rewrite GUARD after a reset, repeating a write that the ring side refuses while it still sees the core in reset
    task automatic restore_guard(input realtime released);
        int          id;
        logic [3:0]  kind;
        logic [31:0] value;
        realtime     delay;
        kind = ERROR_RESPONSE;
        delay = 0.0;
        while (kind == ERROR_RESPONSE && delay <= 4.0 * ring_period) begin
            u_ring.issue(WRITE_REQUEST, GUARD, GUARD_WRITTEN, id);
            await_bounded(id, released, "write of GUARD after the core reset", kind, value);
            delay = u_ring.taken_at(id) - released;
        end
        if (kind != WRITE_ACK) begin
            fail($sformatf("write of GUARD taken %0.2f ns after the core reset's end got %s", delay, u_ring.kind_name(kind)));
        end
        u_ring.issue(READ_REQUEST, GUARD, 32'h0, id);
        await_bounded(id, released, "read-back of GUARD", kind, value);
        if (kind != READ_RESPONSE || value !== GUARD_WRITTEN) begin
            fail($sformatf("GUARD reads back %s %h after its rewrite, %h expected", u_ring.kind_name(kind), value, GUARD_WRITTEN));
        end
    endtask

    task automatic cut_read(input int index, input bit guard_target, input real offset);
        logic [15:0] address;
        logic [31:0] expected;
        string       name;
        string       what;
        int          id;
        int          bin;
        int          after_edge;
        logic [3:0]  kind;
        logic [31:0] value;
        realtime     asserted;
        realtime     released;
        realtime     cut;
        realtime     issue_time;
        realtime     taken;

        address = guard_target ? GUARD : ID;
        expected = guard_target ? GUARD_WRITTEN : ID_VALUE;
        if (guard_target) name = "GUARD";
        else name = "ID";
        expect_within($sformatf("cut read %0d", index + 1), 4000);
        u_ring.acquire();

        // offer the read for the next ring edge and reset the core at the offset from that edge
        @(posedge ring_clk);
        u_ring.issue(READ_REQUEST, address, 32'h0, id);
        #(ring_period + offset);
        core_rst_n = 1'b0;
        asserted = $realtime;

        // The release is moved up to half a core cycle past the 20 ns, so that it falls clear of both clock edges.
        #(4.0 * ring_period);
        while (!clear_of_edges()) #(0.05);
        core_rst_n = 1'b1;
        released = $realtime;
        issue_time = ring_edge_time + ring_period * (index % 5);

        // judge the cut read
        what = $sformatf("read of %s %0.2f ns before the core reset", name, offset);
        await_bounded(id, released, what, kind, value);
        taken = u_ring.taken_at(id);
        cut = asserted - taken;
        if (u_ring.was_done(id) && u_ring.answered_at(id) - taken > cut_latency) begin
            cut_latency = u_ring.answered_at(id) - taken;
            cut_bound = answer_bound(taken, released) - taken;
        end
        what = $sformatf("read of %s taken %0.2f ns before the core reset", name, cut);
        bin = int'($floor((cut + ring_period) / ring_period));
        if (bin < 0) bin = 0;
        if (bin >= CUT_BINS) bin = CUT_BINS - 1;
        if (kind == READ_RESPONSE) begin
            cut_reads[guard_target][bin]++;
            if (value !== expected) begin
                fail($sformatf("%s got a read response of %h, %h expected", what, value, expected));
            end else if (cut <= 0.0) begin
                fail($sformatf("%s got a read response, but the core was in reset when it was taken", what));
            end
        end else if (kind == ERROR_RESPONSE) begin
            cut_errors[guard_target][bin]++;
            if (u_ring.answered_at(id) < asserted) begin
                fail($sformatf("%s got an error response %0.2f ns before the reset", what, asserted - u_ring.answered_at(id)));
            end
        end else if (u_ring.was_done(id)) begin
            fail($sformatf("%s got %s", what, u_ring.kind_name(kind)));
        end

        // read GUARD in one of the first five ring cycles after the release, taking each in turn
        if (issue_time > $realtime) #(issue_time - $realtime);
        u_ring.issue(READ_REQUEST, GUARD, 32'h0, id);
        await_bounded(id, released, "read of GUARD after the core reset", kind, value);
        taken = u_ring.taken_at(id);
        after_edge = int'($floor((taken - released) / ring_period)) + 1;
        if (after_edge >= AFTER_EDGES) after_edge = AFTER_EDGES - 1;
        if (kind == READ_RESPONSE && value === GUARD_RESET) begin
            after_reads[after_edge]++;
        end else if (kind == ERROR_RESPONSE && taken - released <= 4.0 * ring_period) begin
            after_errors[after_edge]++;
        end else if (u_ring.was_done(id)) begin
            fail($sformatf("read of GUARD taken %0.2f ns after the core reset's end (ring edge %0d) got %s %h, %h or, up to %0.1f ns, an error response expected",
                           taken - released, after_edge, u_ring.kind_name(kind), value, GUARD_RESET, 4.0 * ring_period));
        end

        restore_guard(released);
        u_ring.release_bus();
    endtask

    task automatic reset_read();
        real offset;
        int  reads;
        int  error_responses;
        int  first_read_edge;

        $display("[%t] phase: ring reads cut by a core reset, %0d offsets from %0.3f ns in steps of %0.2f ns",
                 $time, CUT_OFFSETS, CUT_FIRST, CUT_STEP);
        u_ring.pass_period = 0;
        write_register(GUARD, GUARD_WRITTEN);
        check_register(GUARD, GUARD_WRITTEN, "GUARD before the sweep");
        foreach (cut_reads[target, bin]) begin
            cut_reads[target][bin] = 0;
            cut_errors[target][bin] = 0;
        end
        foreach (after_reads[i]) begin
            after_reads[i] = 0;
            after_errors[i] = 0;
        end

        // sweep the reset across the read
        for (int step = 0; step < CUT_OFFSETS; step++) begin
            offset = CUT_FIRST + CUT_STEP * step;
            cut_read(2 * step, 1'b0, offset);
            cut_read(2 * step + 1, 1'b1, offset);
            if (step % 34 == 33) $display("[%t] %0d offsets done, %0d errors so far", $time, step + 1, total_errors());
        end

        // print the tally by offset of the reset from the take
        $display("[%t] reset after the take     ID read  ID error  GUARD read  GUARD error", $time);
        reads = 0;
        error_responses = 0;
        for (int bin = 0; bin < CUT_BINS; bin++) begin
            $display("[%t]   %5.1f to %5.1f ns   %7d  %8d  %10d  %11d", $time,
                     (bin - 1) * ring_period, bin * ring_period,
                     cut_reads[0][bin], cut_errors[0][bin], cut_reads[1][bin], cut_errors[1][bin]);
            reads += cut_reads[0][bin] + cut_reads[1][bin];
            error_responses += cut_errors[0][bin] + cut_errors[1][bin];
        end
        $display("[%t] cut reads: %0d read responses with the true value, %0d error responses, the slowest answered %0.2f ns after the take (bound %0.2f ns)",
                 $time, reads, error_responses, cut_latency, cut_bound);
        if (reads == 0 || error_responses == 0) begin
            fail("the sweep did not produce both read responses and error responses, so it missed the reset window");
        end

        // print the tally of the reads after the release
        first_read_edge = 0;
        for (int i = 1; i < AFTER_EDGES; i++) begin
            if (after_reads[i] + after_errors[i] == 0) continue;
            $display("[%t] read of GUARD taken at ring edge %0d after the release: %0d read GUARD 3, %0d error responses",
                     $time, i, after_reads[i], after_errors[i]);
            if (first_read_edge == 0 && after_reads[i] > 0) first_read_edge = i;
        end
        if (first_read_edge == 0) begin
            fail("no read after a core reset got a read response");
        end else begin
            $display("[%t] the ring side first saw the core out of reset at ring edge %0d after the release", $time, first_read_edge);
        end
    endtask

    int loaded;

    // Bring the bench back to its state after power-up, with both resets asserted
    task automatic restart_bench();
        core_armed = 1'b0;
        ring_armed = 1'b0;
        while (!clear_of_edges()) #(0.05);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        $display("[%t] phase: both resets asserted", $time);

        // clear the agents and monitors
        u_source.clear();
        u_dsp.clear();
        u_monitor.clear();
        u_ring.clear();
        u_check_snap.clear();
        u_check_cmd.clear();
        u_check_sts.clear();
        u_check_ring_in.clear();
        u_check_ring_out.clear();

        // clear the bench's own counts
        errors = 0;
        two_phase = 1'b0;
        core_cycle = 0;
        ring_cycle = 0;
        core_release_edges.delete();
        ring_release_edges.delete();
        waiting_for = "the start";
        deadline = 0;
        case_start = $realtime;
        setup_count = 0;
        estimate_count = 0;
        command_count = 0;
        foreach (expected_counters[i]) expected_counters[i] = 32'h0;
        windows_value = 16;
        held_reads = 0;
        release_cycle = 0;
        release_time = 0;
        cut_latency = 0;
        cut_bound = 0;
        live_count = 0;
        side_done = 1'b1;
        loaded = 0;
        idle_reset = 1'b0;
        step_count = 0;
        step_first = 0;
        window_base = 0;
        taken_base = 0;
        setup_done = 1'b0;
        trace_on = 1'b0;
        lane_trace.delete();
        handoff_skips = 32'h0;
        window_timeouts_read = 32'h0;
        skip_mark = 0;
        skips_at_mark = 32'h0;
        strict_owed = 1'b0;
        frozen_entry = -1;
        clear_delay = 0.0;
        command_waiting = 1'b0;
        control_value.delete();
        control_issued.delete();
        control_acked.delete();
        foreach (counter_adjust[i]) counter_adjust[i] = 0;
    endtask

    // Run one case from its reset to its verdict
    task automatic run_case();
        case_dir = {case_root, "/", test_name};
        if (single_case()) begin
            $display("[%t] rfe_tb: run %s, cases in %s, core_clk %0.3f ns, ring_clk %0.3f ns",
                     $time, test_name, case_dir, core_period, ring_period);
        end else begin
            $display("[%t] rfe_tb: case %0d of %0d, %s, cases in %s, core_clk %0.3f ns, ring_clk %0.3f ns",
                     $time, case_index + 1, case_names.size(), test_name, case_dir, core_period, ring_period);
        end
        if (case_index > 0) restart_bench();

        // apply the settings of the run
        u_source.drive_delay = 0.1 * core_period;
        u_dsp.drive_delay = 0.1 * core_period;
        u_ring.drive_delay = 0.1 * ring_period;
        u_ring.pass_period = 48;
        if (test_name == "backpressure") begin
            u_source.random_gaps = 1'b1;
            u_source.scramble_lane = 1'b1;
            u_dsp.random_ready = 1'b1;
            u_dsp.random_delay = 1'b1;
            u_ring.random_ready = 1'b1;
            u_ring.pass_period = 8;
        end
        if (test_name == "handoff") u_dsp.stray_before = 8;
        if (test_name == "slow_status" || test_name == "x7_long_handoffs") begin
            u_dsp.answer_edge = 1000;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end
        if (test_name == "slow_status") skip_mark = 8;
        if (test_name == "owed_rotation" || test_name == "x7_alternate_timeouts") begin
            u_dsp.answer_edge = 700;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end
        if (test_name == "held_replace") begin
            u_dsp.answer_edge = 825;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end
        if (test_name == "stopped_lane") begin
            u_dsp.answer_edge = 1200;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end
        if (test_name == "pause_held" || test_name == "pause_brief" || test_name == "pause_edge" || test_name == "pause_reset") begin
            u_dsp.answer_edge = 825;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end
        if (test_name == "pause_idle") begin
            u_dsp.answer_edge = 300;
            u_dsp.handoff_mode = 1'b1;
            strict_owed = 1'b1;
        end

        // The sweeps time their writes to the core cycle, so no passing flit may go ahead of them.
        if (test_name == "disable_edge" || test_name == "enable_edge" || test_name == "pause_edge") u_ring.pass_period = 0;

        // read the case files of phase one
        if (test_name != "reset_read") begin
            if (!file_exists({case_dir, "/setup.hex"})) fail($sformatf("no case folder %s", case_dir));
            u_dsp.load_taps({case_dir, "/taps.hex"});
            read_phase_files("");
            u_source.load(case_dir, "", loaded);
            $display("[%t] %0d windows queued", $time, loaded);
            read_steps("");
            if (test_name == "handoff") u_source.hold_beat = 0;
            if (test_name == "live_writes") begin
                u_source.hold_beat = u_source.window_first_beat[4];
                read_setup({case_dir, "/live.hex"}, live_count);
                for (int i = 0; i < live_count; i++) live_lines[i] = setup_lines[i];
                read_setup({case_dir, "/setup.hex"}, setup_count);
            end
            if (test_name == "disable_edge" || test_name == "enable_edge") begin
                u_source.hold_beat = u_source.window_first_beat[4];
            end
            two_phase = file_exists({case_dir, "/setup_2.hex"});
            idle_reset = two_phase && (test_name == "reset_idle" || test_name == "pause_reset");
            if (two_phase && !idle_reset && u_dsp.handoff_mode) u_dsp.hold_last = 1'b1;
            else if (two_phase && !idle_reset) u_dsp.hold_command = command_count;
        end
        if (total_errors() > 0) begin
            $display("BENCH FAIL case files of run %s unusable", test_name);
            finish_run();
        end

        // apply the power-up resets, or release those asserted after the last case
        if (case_index == 0) begin
            clocks_on = 1'b1;
            #(0.2);
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
        end
        expect_within((case_index == 0) ? "the power-up reset" : "the reset between cases", 1000);
        #(40.0);
        @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b1;
        #(7.0);
        @(posedge ring_clk);
        #(0.3 * ring_period);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        core_armed = 1'b1;
        ring_armed = 1'b1;
        $display("[%t] phase: out of reset", $time);

        // Check ID and load the twiddles. A core reset keeps the twiddle banks, so a later case only reads them back.
        expect_within("the register check", 50000);
        check_register(ID, ID_VALUE, "ID");
        if (test_name == "reset_read") begin
            reset_read();
            check_register(HANDOFF_SKIPS, 32'd0, "HANDOFF_SKIPS at the end");
        end else begin
            if (test_name == "wincount") check_registers(1'b1);
            if (twiddles_loaded) check_twiddles("after the reset between cases");
            else load_twiddles();
            window_base = 0;
            taken_base = 0;
            run_phase("", 0);
            if (idle_reset) begin
                idle_reset_sequence();
                run_phase("_2", 0);
            end else if (two_phase && u_dsp.handoff_mode) begin
                handoff_cut_sequence();
                run_phase("_2", 0);
                check_frozen_release();
            end else if (two_phase) begin
                core_reset_sequence();
                run_phase("_2", 1);
            end
        end

        if (test_name == "workload") report_rate("window_cycles", 1, 3, 0);
        if (test_name == "slow_status") report_rate("slow_status_window_cycles", 4, 7, WINDOW_LIMIT_CYCLES);
        u_ring.drain();
        $display("[%t] ring: %0d accesses, %0d passing flits, register accesses answered in %0d ring cycles or more",
                 $time, u_ring.accesses, u_ring.passed, u_ring.shortest_answer);
        finish_case();
    endtask

    // Runs
    initial begin : main
        if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("period_ns=%f", core_period));
        $timeformat(-9, 1, " ns", 0);
        split_cases(run_name);
        for (case_index = 0; case_index < case_names.size(); case_index++) begin
            test_name = case_names[case_index];
            run_case();
        end
        finish_all();
    end

endmodule
