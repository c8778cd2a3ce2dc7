// Macro pairs for the clock gate proofs

// Each module stands for one macro in the original copy and the same macro in
// the mutant copy. Both read one shared value per access, which stands for
// any memory content, and differ flags any cycle in which the two copies
// access the macro differently.

module pair_fakeram7_256x32 (
    input  logic        clk,
    input  logic        original_enable,
    input  logic        original_ce,
    input  logic        original_we,
    input  logic [7:0]  original_addr,
    input  logic [31:0] original_wd,
    output logic [31:0] original_rd,
    input  logic        mutant_enable,
    input  logic        mutant_ce,
    input  logic        mutant_we,
    input  logic [7:0]  mutant_addr,
    input  logic [31:0] mutant_wd,
    output logic [31:0] mutant_rd,
    output logic        differ
);

    logic [31:0] read_value;
    logic [31:0] original_idle;
    logic [31:0] mutant_idle;
    logic        original_access;
    logic        mutant_access;

    // Read, and drive an unknown value after a clock with ce low as the kit model does
    always_ff @(posedge clk) begin
        if (original_enable) begin
            original_rd <= original_ce ? read_value : original_idle;
        end
        if (mutant_enable) begin
            mutant_rd <= mutant_ce ? read_value : mutant_idle;
        end
    end

    assign original_access = original_enable & original_ce;
    assign mutant_access = mutant_enable & mutant_ce;
    assign differ = (original_access != mutant_access)
                  || (original_access && (original_we != mutant_we || original_addr != mutant_addr))
                  || (original_access && original_we && original_wd != mutant_wd);

endmodule

module pair_fakeram_256x64 (
    input  logic        clk,
    input  logic        original_enable,
    input  logic        original_ce,
    input  logic        original_we,
    input  logic [7:0]  original_addr,
    input  logic [63:0] original_wd,
    output logic [63:0] original_rd,
    input  logic        mutant_enable,
    input  logic        mutant_ce,
    input  logic        mutant_we,
    input  logic [7:0]  mutant_addr,
    input  logic [63:0] mutant_wd,
    output logic [63:0] mutant_rd,
    output logic        differ
);

    logic [63:0] read_value;
    logic [63:0] original_idle;
    logic [63:0] mutant_idle;
    logic        original_access;
    logic        mutant_access;

    // Read, and drive an unknown value after a clock with ce low as the kit model does
    always_ff @(posedge clk) begin
        if (original_enable) begin
            original_rd <= original_ce ? read_value : original_idle;
        end
        if (mutant_enable) begin
            mutant_rd <= mutant_ce ? read_value : mutant_idle;
        end
    end

    assign original_access = original_enable & original_ce;
    assign mutant_access = mutant_enable & mutant_ce;
    assign differ = (original_access != mutant_access)
                  || (original_access && (original_we != mutant_we || original_addr != mutant_addr))
                  || (original_access && original_we && original_wd != mutant_wd);

endmodule

module pair_fakeram7_64x256 (
    input  logic         clk,
    input  logic         original_enable,
    input  logic         original_ce,
    input  logic         original_we,
    input  logic [5:0]   original_addr,
    input  logic [255:0] original_wd,
    output logic [255:0] original_rd,
    input  logic         mutant_enable,
    input  logic         mutant_ce,
    input  logic         mutant_we,
    input  logic [5:0]   mutant_addr,
    input  logic [255:0] mutant_wd,
    output logic [255:0] mutant_rd,
    output logic         differ
);

    logic [255:0] read_value;
    logic         original_access;
    logic         mutant_access;

    // Read, holding the output with ce low as the project's model does
    always_ff @(posedge clk) begin
        if (original_enable && original_ce) begin
            original_rd <= read_value;
        end
        if (mutant_enable && mutant_ce) begin
            mutant_rd <= read_value;
        end
    end

    assign original_access = original_enable & original_ce;
    assign mutant_access = mutant_enable & mutant_ce;
    assign differ = (original_access != mutant_access)
                  || (original_access && (original_we != mutant_we || original_addr != mutant_addr))
                  || (original_access && original_we && original_wd != mutant_wd);

endmodule
