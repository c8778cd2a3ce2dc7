// Register ring node

module ring_node (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_in_reset_ring,
    input  logic         ring_in_reset_core,

    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_in_ready_reg,
    output logic         ring_out_valid_reg,
    output logic [63:0]  ring_out_data,
    input  logic         ring_out_ready,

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

    output logic         tw_req,
    output logic         tw_write,
    output logic [1:0]   tw_bank,
    output logic [7:0]   tw_addr,
    output logic [31:0]  tw_wdata,
    input  logic         tw_ack,
    input  logic [31:0]  tw_rdata,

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

    localparam logic [3:0] KIND_READ = 4'd1;
    localparam logic [3:0] KIND_WRITE = 4'd2;
    localparam logic [3:0] KIND_READ_RESPONSE = 4'd9;
    localparam logic [3:0] KIND_WRITE_ACK = 4'd10;
    localparam logic [3:0] KIND_ERROR = 4'd11;

    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_LAUNCH,
        LINK_WAIT,
        LINK_DRAIN
    } link_state_t;

    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_DECODE,
        CORE_REGISTER,
        CORE_TWIDDLE,
        CORE_ACK
    } core_state_t;

    // Ring side

    logic [63:0] fifo_data [2];
    logic        fifo_write_ptr;
    logic        fifo_read_ptr;
    logic [1:0]  fifo_count;
    logic [1:0]  fifo_count_next;
    logic [63:0] head;
    logic [3:0]  head_kind;
    logic [3:0]  head_hop;
    logic        head_request;
    logic        head_local;
    logic        push;
    logic        pop;
    logic        out_free;
    logic        pass;
    logic        start;
    logic [63:0] pass_flit;

    link_state_t link_state;
    logic        request;
    logic        request_write;
    logic [7:0]  request_tag;
    logic [15:0] request_addr;
    logic [31:0] request_data;
    logic        acknowledge_seen;
    logic        response_valid;
    logic [63:0] response_flit;

    // Core side

    core_state_t core_state;
    logic        request_seen;
    logic [1:0]  settle;
    logic        armed;
    logic        dropped;
    logic        acknowledge;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_data;
    logic        access_twiddle;
    logic        response_error;
    logic [31:0] response_data;
    logic        register_access;
    logic        register_done;
    logic        register_error;
    logic [31:0] register_rdata;

    // Classify the flit at the head of the input queue
    assign head = fifo_data[fifo_read_ptr];
    assign head_kind = head[63:60];
    assign head_hop = head[59:56];
    assign head_request = (head_kind == KIND_READ) || (head_kind == KIND_WRITE);
    assign head_local = head_request && (head_hop == 4'd0);

    // Count down the hops of a request that passes
    always_comb begin
        pass_flit = head;
        if (head_request) begin
            pass_flit[59:56] = head_hop - 4'd1;
        end
    end

    // Choose what leaves the queue
    assign push = ring_in_valid && ring_in_ready_reg;
    assign out_free = !ring_out_valid_reg || ring_out_ready;
    assign pass = (fifo_count != 2'd0) && !head_local && out_free && !response_valid;
    assign start = (fifo_count != 2'd0) && head_local && (link_state == LINK_IDLE) && !response_valid;
    assign pop = pass || start;
    assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

    // Queue two flits so that passing flits move every cycle
    always_ff @(posedge ring_clk) begin
        if (push) begin
            fifo_data[fifo_write_ptr] <= ring_in_data;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            fifo_write_ptr <= 1'b0;
            fifo_read_ptr <= 1'b0;
            fifo_count <= 2'd0;
            ring_in_ready_reg <= 1'b0;
        end else begin
            fifo_write_ptr <= fifo_write_ptr ^ push;
            fifo_read_ptr <= fifo_read_ptr ^ pop;
            fifo_count <= fifo_count_next;
            ring_in_ready_reg <= fifo_count_next != 2'd2;
        end
    end

    // Drive the output, responses first
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid_reg <= 1'b0;
        end else if (out_free) begin
            ring_out_valid_reg <= response_valid || pass;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (out_free && response_valid) begin
            ring_out_data <= response_flit;
        end else if (pass) begin
            ring_out_data <= pass_flit;
        end
    end

    // Hand a local request to the core side
    always_ff @(posedge ring_clk) begin
        if (start) begin
            request_write <= head_kind == KIND_WRITE;
            request_tag <= head[55:48];
            request_addr <= head[47:32];
            request_data <= head[31:0];
        end
    end

    sync_bit u_sync_acknowledge (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    // Hold the request until the acknowledge or a core reset is seen
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            link_state <= LINK_IDLE;
            request <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            if (out_free && response_valid) begin
                response_valid <= 1'b0;
            end
            case (link_state)
                LINK_IDLE: begin
                    if (start && core_in_reset_ring) begin
                        response_valid <= 1'b1;
                        link_state <= LINK_DRAIN;
                    end else if (start) begin
                        link_state <= LINK_LAUNCH;
                    end
                end
                LINK_LAUNCH: begin
                    request <= 1'b1;
                    link_state <= LINK_WAIT;
                end
                LINK_WAIT: begin
                    if (core_in_reset_ring || acknowledge_seen) begin
                        request <= 1'b0;
                        response_valid <= 1'b1;
                        link_state <= LINK_DRAIN;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        link_state <= LINK_IDLE;
                    end
                end
            endcase
        end
    end

    // Build the response flit
    always_ff @(posedge ring_clk) begin
        if (start && core_in_reset_ring) begin
            response_flit <= {KIND_ERROR, 4'd0, head[55:32], 32'd0};
        end else if (link_state == LINK_WAIT && core_in_reset_ring) begin
            response_flit <= {KIND_ERROR, 4'd0, request_tag, request_addr, 32'd0};
        end else if (link_state == LINK_WAIT && acknowledge_seen && response_error) begin
            response_flit <= {KIND_ERROR, 4'd0, request_tag, request_addr, 32'd0};
        end else if (link_state == LINK_WAIT && acknowledge_seen && request_write) begin
            response_flit <= {KIND_WRITE_ACK, 4'd0, request_tag, request_addr, 32'd0};
        end else if (link_state == LINK_WAIT && acknowledge_seen) begin
            response_flit <= {KIND_READ_RESPONSE, 4'd0, request_tag, request_addr, response_data};
        end
    end

    sync_bit u_sync_request (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(request),
        .q(request_seen)
    );

    // Take only a request that rose after the core reset, so that a request
    // abandoned by that reset is never carried out. The synchronizer reads 0
    // for two cycles after the reset, so request_seen is trusted only after that.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle <= '0;
            armed <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !request_seen) begin
                armed <= 1'b1;
            end
        end
    end

    // Capture the held request
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_IDLE && armed && request_seen) begin
            access_write <= request_write;
            access_addr <= request_addr;
            access_data <= request_data;
        end
    end

    assign access_twiddle = (access_addr[15:10] == 6'b000100) && (access_addr[9:8] != 2'b11);
    assign register_access = (core_state == CORE_DECODE) && !access_twiddle;

    ring_registers u_registers (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .access(register_access),
        .write(access_write),
        .addr(access_addr),
        .wdata(access_data),
        .done(register_done),
        .error(register_error),
        .rdata(register_rdata),
        .cfg_enable(cfg_enable),
        .cfg_handoff(cfg_handoff),
        .cfg_windows(cfg_windows),
        .cfg_max_lag(cfg_max_lag),
        .cfg_span(cfg_span),
        .cfg_guard(cfg_guard),
        .cfg_peak_floor(cfg_peak_floor),
        .cfg_keep_floor(cfg_keep_floor),
        .cfg_seed_shift(cfg_seed_shift),
        .cfg_seed_gain(cfg_seed_gain),
        .cfg_lane_enable(cfg_lane_enable),
        .cfg_window_limit(cfg_window_limit),
        .cfg_status_limit(cfg_status_limit),
        .status_busy(status_busy),
        .status_lane(status_lane),
        .status_estimates(status_estimates),
        .drop_length(drop_length),
        .drop_lane(drop_lane),
        .drop_status(drop_status),
        .tap_fault(tap_fault),
        .tap_skip(tap_skip),
        .window_timeouts(window_timeouts),
        .status_timeouts(status_timeouts),
        .handoff_skips(handoff_skips),
        .rep_count(rep_count),
        .rep_lane(rep_lane),
        .rep_exp(rep_exp),
        .rep_candidates(rep_candidates),
        .rep_lag(rep_lag),
        .rep_value(rep_value),
        .table_index(table_index),
        .table_data(table_data)
    );

    // Carry out one access and acknowledge it.
    // A twiddle access can outlast a ring reset and the next request, so it
    // remembers a fall of the request and then ends without an acknowledge.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
            dropped <= 1'b0;
            tw_req <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    dropped <= 1'b0;
                    if (armed && request_seen && !ring_in_reset_core) begin
                        core_state <= CORE_DECODE;
                    end
                end
                CORE_DECODE: begin
                    if (access_twiddle) begin
                        tw_req <= 1'b1;
                        core_state <= CORE_TWIDDLE;
                    end else begin
                        core_state <= CORE_REGISTER;
                    end
                end
                CORE_REGISTER: begin
                    if (register_done) begin
                        acknowledge <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_TWIDDLE: begin
                    dropped <= dropped || !request_seen;
                    if (tw_ack) begin
                        tw_req <= 1'b0;
                        if (request_seen && !dropped) begin
                            acknowledge <= 1'b1;
                            core_state <= CORE_ACK;
                        end else begin
                            core_state <= CORE_IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the response for the ring side
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_REGISTER && register_done) begin
            response_error <= register_error;
            response_data <= register_rdata;
        end else if (core_state == CORE_TWIDDLE && tw_ack) begin
            response_error <= 1'b0;
            response_data <= tw_rdata;
        end
    end

    // Drive the twiddle access
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_DECODE) begin
            tw_write <= access_write;
            tw_bank <= access_addr[9:8];
            tw_addr <= access_addr[7:0];
            tw_wdata <= access_data;
        end
    end

    // Checks
    assert property (@(posedge ring_clk) disable iff (!ring_rst_n) fifo_count != 2'd3);
    assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !request || link_state == LINK_WAIT);
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !acknowledge || core_state == CORE_ACK);
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !tw_req || core_state == CORE_TWIDDLE);

endmodule
