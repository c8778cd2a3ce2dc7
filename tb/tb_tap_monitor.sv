// Tap link monitor

`timescale 1ns/1ps

module tb_tap_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic        cmd_valid,
    input logic [31:0] cmd_data,
    input logic        cmd_ready,
    input logic        sts_valid,
    input logic [31:0] sts_data,
    input logic        sts_ready
);
    localparam logic [2:0] FREEZE  = 3'd1;
    localparam logic [2:0] MOVE    = 3'd2;
    localparam logic [2:0] SEED    = 3'd3;
    localparam logic [2:0] RELEASE = 3'd4;
    localparam logic [2:0] QUERY   = 3'd5;
    localparam logic [1:0] CONVERGING = 2'd1;
    localparam logic [1:0] FROZEN     = 2'd3;
    localparam logic [15:0] STATUS_LIMIT_RESET = 16'h0800;

    int          errors = 0;
    int          contradictions = 0;
    bit          outstanding = 1'b0;
    logic [31:0] command;
    longint      cycle = 0;
    longint      command_cycle = 0;

    // STATUS_LIMIT as written, and as read when the outstanding command was taken
    logic [15:0] status_limit = STATUS_LIMIT_RESET;
    logic [15:0] command_limit = STATUS_LIMIT_RESET;
    bit          expired = 1'b0;

    // what the block must count since the last core reset
    int          dropped = 0;
    int          timeouts = 0;

    // statuses that the block matches, for the tap table
    logic [31:0] query_answer [32];
    logic [31:0] last_answer  [32];
    bit          ever_queried [32];

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [%t] tap link monitor: %s", $time, message);
    endtask

    // The block forgets its outstanding command, its counters and its tap table in a core reset.
    always @(negedge rst_n) begin
        outstanding = 1'b0;
        expired = 1'b0;
        status_limit = STATUS_LIMIT_RESET;
        dropped = 0;
        timeouts = 0;
        foreach (ever_queried[i]) ever_queried[i] = 1'b0;
    end

    // Forget what was seen in the last case
    task automatic clear();
        errors = 0;
        contradictions = 0;
        outstanding = 1'b0;
        expired = 1'b0;
        cycle = 0;
        command_cycle = 0;
        status_limit = STATUS_LIMIT_RESET;
        command_limit = STATUS_LIMIT_RESET;
        dropped = 0;
        timeouts = 0;
        foreach (ever_queried[i]) begin
            ever_queried[i] = 1'b0;
            query_answer[i] = '0;
            last_answer[i] = '0;
        end
    endtask

    // Check a command word against the command format
    function automatic string malformed(input logic [31:0] word);
        logic [2:0] op;
        op = word[31:29];
        if (op == 3'd0 || op > QUERY) return $sformatf("opcode %0d is never sent", op);
        if (word[20:16] != 5'd0) return $sformatf("bits 20:16 are %b, not zero", word[20:16]);
        if (op == MOVE && word[15:10] != 6'd0) return $sformatf("MOVE argument %h has bits above the lag", word[15:0]);
        if (op == SEED && word[15:8] != {8{word[7]}}) return $sformatf("SEED argument %h is not a sign-extended weight", word[15:0]);
        if (op != MOVE && op != SEED && word[15:0] != 16'd0) return $sformatf("argument %h is not zero", word[15:0]);
        return "";
    endfunction

    // Check a status against the command it answers
    function automatic string contradiction(input logic [31:0] word, input logic [31:0] request);
        logic [1:0] state;
        state = word[19:18];
        if (word[20]) begin
            return (request[31:29] == QUERY) ? "QUERY rejected" : "";
        end
        case (request[31:29])
            FREEZE:  return (state != FROZEN) ? $sformatf("accepted FREEZE reports state %0d, not FROZEN", state) : "";
            MOVE:    return (state != FROZEN || word[9:0] != request[9:0])
                            ? $sformatf("accepted MOVE to lag %0d reports state %0d, lag %0d", request[9:0], state, word[9:0]) : "";
            SEED:    return (state != FROZEN || word[17:10] != request[7:0])
                            ? $sformatf("accepted SEED of %0d reports state %0d, weight %0d", $signed(request[7:0]), state, $signed(word[17:10])) : "";
            RELEASE: return (state != CONVERGING) ? $sformatf("accepted RELEASE reports state %0d, not CONVERGING", state) : "";
            default: return "";
        endcase
    endfunction

    always @(posedge clk) begin : watch
        string problem;
        int    entry;
        cycle++;
        if (rst_n === 1'b1) begin
            // allow one command at a time, or a new one once the block has given up the last
            if (outstanding && !expired && cmd_valid === 1'b1) begin
                fail($sformatf("command %h offered while %h waits for its status, %0d of %0d cycles",
                               cmd_data, command, cycle - command_cycle, command_limit));
            end

            // match statuses, including one taken in the cycle in which the limit is reached
            if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
                if (outstanding && !expired && sts_data[31:21] == command[31:21]) begin
                    problem = contradiction(sts_data, command);
                    if (problem != "") begin
                        contradictions++;
                        $display("[%t] tap link monitor: lane DSP fault, status %h contradicts command %h: %s",
                                 $time, sts_data, command, problem);
                    end
                    entry = int'(sts_data[28:24]);
                    last_answer[entry] = sts_data;
                    if (sts_data[31:29] == QUERY) begin
                        query_answer[entry] = sts_data;
                        ever_queried[entry] = 1'b1;
                    end
                    outstanding = 1'b0;
                end else if (outstanding && expired && sts_data[31:21] == command[31:21]) begin
                    dropped++;
                    outstanding = 1'b0;
                    $display("[%t] tap link monitor: status %h comes %0d cycles after its command, past the limit of %0d, so the block drops it",
                             $time, sts_data, cycle - command_cycle, command_limit);
                end else begin
                    dropped++;
                    $display("[%t] tap link monitor: status %h matches no outstanding command, so the block drops it",
                             $time, sts_data);
                end
            end

            // give up the outstanding command once STATUS_LIMIT is reached
            if (outstanding && !expired && command_limit != 16'h0 && cycle - command_cycle >= longint'(command_limit)) begin
                expired = 1'b1;
                timeouts++;
                $display("[%t] tap link monitor: no status for %h in %0d cycles, so the block abandons the handoff",
                         $time, command, command_limit);
            end

            // note commands
            if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
                problem = malformed(cmd_data);
                if (problem != "") fail($sformatf("command %h is malformed: %s", cmd_data, problem));
                outstanding = 1'b1;
                expired = 1'b0;
                command = cmd_data;
                command_cycle = cycle;
                command_limit = status_limit;
            end
        end
    end

endmodule
