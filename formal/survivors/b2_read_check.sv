// B2 read path equivalence

module b2_read_check #(
    parameter bit RETURN_ALWAYS = 1'b0,
    parameter bit RETURN_HALF   = 1'b0,
    parameter bit OBSERVED_ONLY = 1'b0,
    parameter bit RESET_ANYTIME = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             read_enable,
    input  logic [7:0]       read_addr,
    input  logic             write_enable,
    input  logic [7:0]       write_addr,
    input  logic [31:0]      write_data,
    input  logic [3:0]       valid_a,
    input  logic [3:0][31:0] data_a,
    input  logic [3:0]       valid_b,
    input  logic [3:0][31:0] data_b,
    input  logic [2:0]       valid_t,
    input  logic [2:0][31:0] data_t,
    input  logic             rotate,
    input  logic             set,
    input  logic [1:0]       select_x,
    input  logic [1:0]       select_y,
    output logic             mismatch
);

    // Hold reset in the first cycle
    logic started;
    logic reset_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = started & (rst_n | ~RESET_ANYTIME);

    // The engine never reads and writes a bank in the same cycle.
    logic port_write;

    assign port_write = write_enable & ~read_enable;

    // Original port, bank and crossbar
    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic [31:0] macro_rdata;
    logic        read_valid;
    logic [31:0] read_data;

    fft_bank_port u_port (
        .clk          (clk),
        .rst_n        (reset_n),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .write_enable (port_write),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .macro_ce     (macro_ce),
        .macro_we     (macro_we),
        .macro_addr   (macro_addr),
        .macro_wdata  (macro_wdata),
        .macro_rdata  (macro_rdata),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    sram_256x32 u_bank (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (macro_wdata),
        .rdata (macro_rdata)
    );

    logic [3:0]       valid_b_original;
    logic [3:0][31:0] data_b_original;
    logic [2:0][31:0] return_t_original;
    logic [3:0][31:0] operand_original;
    logic [2:0][31:0] operand_twiddle_original;

    always_comb begin
        valid_b_original = valid_b;
        data_b_original = data_b;
        valid_b_original[2] = read_valid;
        data_b_original[2] = read_data;
    end

    fft_read_crossbar u_crossbar (
        .clk             (clk),
        .valid_a         (valid_a),
        .data_a          (data_a),
        .valid_b         (valid_b_original),
        .data_b          (data_b_original),
        .valid_t         (valid_t),
        .data_t          (data_t),
        .rotate          (rotate),
        .set             (set),
        .select_x        (select_x),
        .select_y        (select_y),
        .return_t        (return_t_original),
        .operand         (operand_original),
        .operand_twiddle (operand_twiddle_original)
    );

    // Mutant port and crossbar
    // Both ports share one bank, which is sound because the check below
    // requires their bank pins to agree in every cycle.
    logic        mutant_ce;
    logic        mutant_we;
    logic [7:0]  mutant_addr;
    logic [31:0] mutant_wdata;
    logic        mutant_read_valid;
    logic [31:0] mutant_read_data;

    fft_bank_port u_mutant_port (
        .clk          (clk),
        .rst_n        (reset_n),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .write_enable (port_write),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .macro_ce     (mutant_ce),
        .macro_we     (mutant_we),
        .macro_addr   (mutant_addr),
        .macro_wdata  (mutant_wdata),
        .macro_rdata  (macro_rdata),
        .read_valid   (mutant_read_valid),
        .read_data    (mutant_read_data)
    );

    logic             every_other;
    logic [3:0]       valid_b_mutant;
    logic [3:0][31:0] data_b_mutant;
    logic [2:0][31:0] return_t_mutant;
    logic [3:0][31:0] operand_mutant;
    logic [2:0][31:0] operand_twiddle_mutant;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            every_other <= 1'b0;
        end else if (mutant_read_valid) begin
            every_other <= ~every_other;
        end
    end

    always_comb begin
        valid_b_mutant = valid_b;
        data_b_mutant = data_b;
        if (RETURN_ALWAYS) begin
            valid_b_mutant[2] = 1'b1;
        end else if (RETURN_HALF) begin
            valid_b_mutant[2] = mutant_read_valid & ~every_other;
        end else begin
            valid_b_mutant[2] = mutant_read_valid;
        end
        data_b_mutant[2] = mutant_read_data;
    end

    fft_read_crossbar u_mutant_crossbar (
        .clk             (clk),
        .valid_a         (valid_a),
        .data_a          (data_a),
        .valid_b         (valid_b_mutant),
        .data_b          (data_b_mutant),
        .valid_t         (valid_t),
        .data_t          (data_t),
        .rotate          (rotate),
        .set             (set),
        .select_x        (select_x),
        .select_y        (select_y),
        .return_t        (return_t_mutant),
        .operand         (operand_mutant),
        .operand_twiddle (operand_twiddle_mutant)
    );

    // Mark the cycles that return a read
    // The engine's read tag reaches the crossbar four cycles after the read
    // enable, so an operand from bank B2 is used only in those cycles.
    logic [3:0] read_age;
    logic       return_used;
    logic       operand_used;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_age <= '0;
            operand_used <= 1'b0;
        end else begin
            read_age <= {read_age[2:0], read_enable};
            operand_used <= return_used;
        end
    end

    assign return_used = read_age[3] | ~OBSERVED_ONLY;

    // Compare the bank pins and the unit outputs
    logic pins_differ;
    logic operand_differs;
    logic others_differ;

    assign pins_differ = (mutant_ce != macro_ce)
                       || (macro_ce && (mutant_we != macro_we || mutant_addr != macro_addr))
                       || (macro_ce && macro_we && mutant_wdata != macro_wdata);

    always_comb begin
        operand_differs = 1'b0;
        for (int q = 0; q < 4; q++) begin
            if (operand_mutant[q] != operand_original[q]) begin
                operand_differs = 1'b1;
            end
        end
    end

    assign others_differ = (return_t_mutant != return_t_original)
                         || (operand_twiddle_mutant != operand_twiddle_original);

    assign mismatch = started && (pins_differ || others_differ || (operand_used && operand_differs));

endmodule
