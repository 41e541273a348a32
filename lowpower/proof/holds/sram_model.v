// Stand-ins for the capture macros. After each enabled edge of its clock a macro returns a fixed
// function of that edge's pins: the write data on a write, else a pattern of the address with a
// different value in every byte. Both copies of the capture unit therefore read the same data
// wherever their macro pins agree. The miter asserts every register that drives those pins equal
// in both copies, so macros with real contents would return equal data as well.
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
    reg [63:0] read_q;
    always @(posedge clk) if (ce_in) read_q <= we_in ? wd_in : {8{addr_in}} ^ 64'h0706050403020100;
    assign rd_out = read_q;
endmodule

module fakeram7_256x32 (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);
    reg [31:0] read_q;
    always @(posedge clk) if (ce_in) read_q <= we_in ? wd_in : {4{addr_in}} ^ 32'h03020100;
    assign rd_out = read_q;
endmodule
