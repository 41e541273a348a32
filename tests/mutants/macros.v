// Port shells of the kit's SRAMs and SRAM clock gate. The proof keeps them as black boxes and
// turns their pins into ports of the unit, so that both copies read the same free data.
(* blackbox *)
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
    output [255:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [255:0] wd_in,
    input          clk,
    input          ce_in
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
endmodule
