// Cells and macros as black boxes

(* blackbox *)
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);
endmodule
