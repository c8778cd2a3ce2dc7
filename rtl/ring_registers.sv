// Register file of the ring node

module ring_registers (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         access,
    input  logic         write,
    input  logic [15:0]  addr,
    input  logic [31:0]  wdata,
    output logic         done,
    output logic         error,
    output logic [31:0]  rdata,

    output logic         cfg_enable,
    output logic         cfg_handoff,
    output logic [10:0]  cfg_windows,
    output logic [9:0]   cfg_max_lag,
    output logic [9:0]   cfg_span,
    output logic [2:0]   cfg_guard,
    output logic [31:0]  cfg_peak_floor,
    output logic [6:0]   cfg_keep_floor,
    output logic [5:0]   cfg_seed_shift,
    output logic [7:0]   cfg_seed_gain,
    output logic [7:0]   cfg_lane_enable,
    output logic [15:0]  cfg_window_limit,
    output logic [15:0]  cfg_status_limit,

    input  logic         status_busy,
    input  logic [2:0]   status_lane,
    input  logic [15:0]  status_estimates,
    input  logic [15:0]  drop_length,
    input  logic [15:0]  drop_lane,
    input  logic [15:0]  drop_status,
    input  logic [15:0]  tap_fault,
    input  logic [15:0]  tap_skip,
    input  logic [15:0]  window_timeouts,
    input  logic [15:0]  status_timeouts,
    input  logic [15:0]  handoff_skips,

    input  logic [3:0]   rep_count,
    input  logic [2:0]   rep_lane,
    input  logic [6:0]   rep_exp,
    input  logic [8:0]   rep_candidates,
    input  logic [79:0]  rep_lag,
    input  logic [127:0] rep_value,

    output logic [4:0]   table_index,
    input  logic [31:0]  table_data
);

    localparam logic [31:0] BLOCK_ID = 32'h5246_4531;

    logic [31:0] peak_word [8];
    logic [31:0] read_word;
    logic        read_mapped;
    logic        table_hit;
    logic [31:0] held_word;
    logic        held_mapped;
    logic        held_table;
    logic [31:0] table_word;
    logic        access_seen;
    logic [10:0] windows_field;
    logic [9:0]  max_lag_field;
    logic [9:0]  span_field;

    // Build the peak report words
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (4'(i) < rep_count) begin
                peak_word[i] = {rep_value[16*i +: 16], 6'd0, rep_lag[10*i +: 10]};
            end else begin
                peak_word[i] = '0;
            end
        end
    end

    // Decode the read address
    always_comb begin
        read_word = '0;
        read_mapped = 1'b1;
        table_hit = 1'b0;
        case (addr)
            16'h0000: read_word = BLOCK_ID;
            16'h0001: read_word = {30'd0, cfg_handoff, cfg_enable};
            16'h0002: read_word = {21'd0, cfg_windows};
            16'h0003: read_word = {22'd0, cfg_max_lag};
            16'h0004: read_word = {22'd0, cfg_span};
            16'h0005: read_word = {29'd0, cfg_guard};
            16'h0006: read_word = cfg_peak_floor;
            16'h0007: read_word = {25'd0, cfg_keep_floor};
            16'h0008: read_word = {16'd0, cfg_seed_gain, 2'd0, cfg_seed_shift};
            16'h0009: read_word = {24'd0, cfg_lane_enable};
            16'h000A: read_word = {16'd0, cfg_window_limit};
            16'h000B: read_word = {16'd0, cfg_status_limit};
            16'h0010: read_word = {status_estimates, 12'd0, status_lane, status_busy};
            16'h0011: read_word = {16'd0, drop_length};
            16'h0012: read_word = {16'd0, drop_lane};
            16'h0013: read_word = {16'd0, drop_status};
            16'h0014: read_word = {16'd0, tap_fault};
            16'h0015: read_word = {16'd0, tap_skip};
            16'h0016: read_word = {16'd0, window_timeouts};
            16'h0017: read_word = {16'd0, status_timeouts};
            16'h0018: read_word = {16'd0, handoff_skips};
            16'h0020: read_word = peak_word[0];
            16'h0021: read_word = peak_word[1];
            16'h0022: read_word = peak_word[2];
            16'h0023: read_word = peak_word[3];
            16'h0024: read_word = peak_word[4];
            16'h0025: read_word = peak_word[5];
            16'h0026: read_word = peak_word[6];
            16'h0027: read_word = peak_word[7];
            16'h0028: read_word = {7'd0, rep_candidates, 1'b0, rep_exp, 1'b0, rep_lane, rep_count};
            default: begin
                table_hit = addr[15:5] == 11'h002;
                read_mapped = table_hit;
            end
        endcase
    end

    assign table_index = addr[4:0];

    // Hold the decoded word and the tap table entry
    always_ff @(posedge clk) begin
        if (access) begin
            held_word <= read_word;
            held_mapped <= read_mapped;
            held_table <= table_hit;
            table_word <= table_data;
        end
    end

    // Answer two cycles after the access
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_seen <= 1'b0;
            done <= 1'b0;
        end else begin
            access_seen <= access;
            done <= access_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (access_seen) begin
            error <= !held_mapped;
            rdata <= held_table ? table_word : held_word;
        end
    end

    // Select the written fields
    assign windows_field = wdata[10:0];
    assign max_lag_field = wdata[9:0];
    assign span_field = wdata[9:0];

    // Write parameters with their clamps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_handoff <= 1'b0;
            cfg_windows <= 11'd16;
            cfg_max_lag <= 10'd256;
            cfg_span <= 10'd12;
            cfg_guard <= 3'd3;
            cfg_peak_floor <= 32'h0000_4000;
            cfg_keep_floor <= 7'd16;
            cfg_seed_shift <= 6'h2E;
            cfg_seed_gain <= 8'h01;
            cfg_lane_enable <= 8'hFF;
            cfg_window_limit <= 16'h0400;
            cfg_status_limit <= 16'h0800;
        end else if (access && write) begin
            case (addr)
                16'h0001: begin
                    cfg_enable <= wdata[0];
                    cfg_handoff <= wdata[1];
                end
                16'h0002: begin
                    if (windows_field < 11'd4) begin
                        cfg_windows <= 11'd4;
                    end else if (windows_field > 11'd1024) begin
                        cfg_windows <= 11'd1024;
                    end else begin
                        cfg_windows <= windows_field;
                    end
                end
                16'h0003: begin
                    if (max_lag_field < 10'd16) begin
                        cfg_max_lag <= 10'd16;
                    end else if (max_lag_field > 10'd512) begin
                        cfg_max_lag <= 10'd512;
                    end else begin
                        cfg_max_lag <= max_lag_field;
                    end
                end
                16'h0004: begin
                    if (span_field == 10'd0) begin
                        cfg_span <= 10'd1;
                    end else begin
                        cfg_span <= span_field;
                    end
                end
                16'h0005: cfg_guard <= wdata[2:0];
                16'h0006: cfg_peak_floor <= wdata;
                16'h0007: cfg_keep_floor <= wdata[6:0];
                16'h0008: begin
                    cfg_seed_shift <= wdata[5:0];
                    cfg_seed_gain <= wdata[15:8];
                end
                16'h0009: cfg_lane_enable <= wdata[7:0];
                16'h000A: cfg_window_limit <= wdata[15:0];
                16'h000B: cfg_status_limit <= wdata[15:0];
                default: ;
            endcase
        end
    end

endmodule
