// Four-state reset release of the netlist

`timescale 1ns / 1ps

module reset_sim_tb;

    localparam integer RESET_RING_CYCLES = 8;
    localparam integer SETTLE_RING_CYCLES = 8;
    localparam integer CHECK_RING_CYCLES = 12;
    // ring_clk starts 1.37 ns after core_clk, so no edges of the two clocks coincide
    localparam real RING_PHASE = 1.37;
    localparam real RELEASE_OFFSET = 0.2;

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;

    wire          snap_ready;
    wire  [2:0]   snap_req_lane;
    wire          tap_cmd_valid;
    wire  [31:0]  tap_cmd_data;
    wire          tap_sts_ready;
    wire          ring_in_ready;
    wire          ring_out_valid;
    wire  [63:0]  ring_out_data;
    wire  [15:0]  scan_out;

    integer       misses = 0;
    integer       reset_samples = 0;
    integer       release_samples = 0;
    logic         in_reset = 1'b1;
    logic         released = 1'b0;
    logic [10:0]  missed = '0;

    always #0.5 core_clk = ~core_clk;

    initial begin
        #(RING_PHASE);
        forever #2.5 ring_clk = ~ring_clk;
    end

    // idle inputs: no valid, ready where the link partner takes transfers
    rfe dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .snap_valid     (1'b0),
        .snap_last      (1'b0),
        .snap_lane      (3'd0),
        .snap_data      (256'd0),
        .snap_ready     (snap_ready),
        .snap_req_lane  (snap_req_lane),
        .tap_cmd_valid  (tap_cmd_valid),
        .tap_cmd_data   (tap_cmd_data),
        .tap_cmd_ready  (1'b1),
        .tap_sts_valid  (1'b0),
        .tap_sts_data   (32'd0),
        .tap_sts_ready  (tap_sts_ready),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (1'b1),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    function automatic integer unknown_bits(input logic [63:0] value, input integer width);
        unknown_bits = 0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                unknown_bits++;
            end
        end
    endfunction

    // Report each output once, at the first sample that misses.
    task automatic miss(input integer index, input string name, input string rule, input logic [63:0] value,
                        input integer width);
        if (!missed[index]) begin
            missed[index] = 1'b1;
            misses++;
            $display("MISS %s %s: %0d'b%s at %0.2f ns", name, rule, width, bits(value, width), $realtime);
        end
    endtask

    function automatic string bits(input logic [63:0] value, input integer width);
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
            bits = {bits, value[bit_index] === 1'b0 ? "0" : value[bit_index] === 1'b1 ? "1" :
                          value[bit_index] === 1'bz ? "z" : "x"};
        end
    endfunction

    // sample every output a quarter period after each core edge
    always @(core_clk) begin
        #0.25;
        if (in_reset && $realtime > 0.1) begin
            reset_samples++;
            if (snap_ready !== 1'b0) miss(0, "snap_ready", "low in reset", snap_ready, 1);
            if (tap_cmd_valid !== 1'b0) miss(1, "tap_cmd_valid", "low in reset", tap_cmd_valid, 1);
            if (tap_sts_ready !== 1'b0) miss(2, "tap_sts_ready", "low in reset", tap_sts_ready, 1);
            if (ring_in_ready !== 1'b0) miss(3, "ring_in_ready", "low in reset", ring_in_ready, 1);
            if (ring_out_valid !== 1'b0) miss(4, "ring_out_valid", "low in reset", ring_out_valid, 1);
        end
        if (released) begin
            release_samples++;
            if (unknown_bits(snap_ready, 1)) miss(5, "snap_ready", "known after release", snap_ready, 1);
            if (unknown_bits(tap_cmd_valid, 1)) miss(6, "tap_cmd_valid", "known after release", tap_cmd_valid, 1);
            if (unknown_bits(tap_sts_ready, 1)) miss(7, "tap_sts_ready", "known after release", tap_sts_ready, 1);
            if (unknown_bits(ring_in_ready, 1)) miss(8, "ring_in_ready", "known after release", ring_in_ready, 1);
            if (unknown_bits(ring_out_valid, 1)) miss(9, "ring_out_valid", "known after release", ring_out_valid, 1);
            if (unknown_bits(snap_req_lane, 3)) miss(10, "snap_req_lane", "known after release", snap_req_lane, 3);
        end
    end

    task automatic show(input string name, input logic [63:0] value, input integer width);
        $display("  %-15s %0d'b%s", name, width, bits(value, width));
    endtask

    task automatic show_outputs();
        show("snap_ready", snap_ready, 1);
        show("snap_req_lane", snap_req_lane, 3);
        show("tap_cmd_valid", tap_cmd_valid, 1);
        show("tap_sts_ready", tap_sts_ready, 1);
        show("ring_in_ready", ring_in_ready, 1);
        show("ring_out_valid", ring_out_valid, 1);
        $display("  %-15s %0d of 32 bits unknown, tap_cmd_valid %b", "tap_cmd_data", unknown_bits(tap_cmd_data, 32),
                 tap_cmd_valid);
        $display("  %-15s %0d of 64 bits unknown, ring_out_valid %b", "ring_out_data", unknown_bits(ring_out_data, 64),
                 ring_out_valid);
        $display("  %-15s %0d of 16 bits unknown", "scan_out", unknown_bits(scan_out, 16));
    endtask

    initial begin
        $display("reset_sim: both resets asserted at 0 ns for %0d ring_clk cycles, scan_en and scan_mode low",
                 RESET_RING_CYCLES);
        #(RESET_RING_CYCLES * 5.0 + RELEASE_OFFSET);
        $display("reset_sim: outputs at the end of reset, %0.2f ns, %0d samples", $realtime, reset_samples);
        show_outputs();
        in_reset = 1'b0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("reset_sim: both resets released at %0.2f ns", $realtime);

        #(SETTLE_RING_CYCLES * 5.0);
        released = 1'b1;
        $display("reset_sim: outputs %0d ring_clk cycles after release, %0.2f ns", SETTLE_RING_CYCLES, $realtime);
        show_outputs();

        #(CHECK_RING_CYCLES * 5.0);
        $display("reset_sim: outputs at %0.2f ns, %0d samples since the settling time", $realtime, release_samples);
        show_outputs();
        $display("reset_sim: %0d misses", misses);
        $display("reset_sim: reached the end at %0.2f ns", $realtime);
        $finish;
    end

endmodule
