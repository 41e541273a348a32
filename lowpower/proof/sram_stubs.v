// Stand-ins for the SRAM macros in the register clock gate proof. Each returns, after an
// enabled edge of its clock, a fixed function of the address, write enable and write data of
// that edge, so that both copies of a unit read the same data whenever their macro pins agree.
// The stored contents are not modelled.
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
    reg [63:0] read_q;
    always @(posedge clk) if (ce_in) read_q <= wd_in ^ {8{addr_in}} ^ {64{we_in}};
    assign rd_out = read_q;
endmodule

module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
    reg [31:0] read_q;
    always @(posedge clk) if (ce_in) read_q <= wd_in ^ {4{addr_in}} ^ {32{we_in}};
    assign rd_out = read_q;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
    reg [127:0] read_q;
    always @(posedge clk) if (ce_in) read_q <= wd_in ^ {16{addr_in}} ^ {128{we_in}};
    assign rd_out = read_q;
endmodule
