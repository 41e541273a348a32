// Proof models of release 3.0's three SRAM macros that watch their own pins: each counts the
// rising edges of its clock pin and drives the count on its read port, and asserts that ce_in
// is set at every such edge
module macro_monitor #(parameter WIDTH = 64) (
    input              clk,
    input              ce_in,
    output [WIDTH-1:0] rd_out
);
    reg [7:0] edges = 8'd0;
    always @(posedge clk) begin
        edges <= edges + 8'd1;
        assert (ce_in);
    end
    assign rd_out = {{(WIDTH - 8){1'b0}}, edges};
endmodule

module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
    macro_monitor #(64) u_monitor (.clk(clk), .ce_in(ce_in), .rd_out(rd_out));
endmodule

module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
    macro_monitor #(32) u_monitor (.clk(clk), .ce_in(ce_in), .rd_out(rd_out));
endmodule

module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in,
                         input clk, input ce_in);
    macro_monitor #(256) u_monitor (.clk(clk), .ce_in(ce_in), .rd_out(rd_out));
endmodule
