// Tap table macro stand-ins for release 3.0's table and gate proofs
module table_stand_in (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [127:0] wd_in,
    output [127:0] rd_out
);
    // At each enabled edge the read register is rotated by one bit and the edge's write data,
    // address and write enable are added to it (exclusive or). The read word thus depends on
    // every access so far, writes included, and a different access or an extra edge stays
    // visible until the next read loads the word into the unit. No contents are modelled.
    reg [127:0] read_q = 128'd0;
    always @(posedge clk) if (ce_in) read_q <= {read_q[126:0], read_q[127]} ^ wd_in ^ {2'd0, {14{we_in, addr_in}}};
    assign rd_out = read_q;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
    table_stand_in u_half (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
endmodule

// Two 256 x 128 stand-ins side by side, bit i of the word in bit i of the macro
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in,
                         input clk, input ce_in);
    table_stand_in u_low (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in[127:0]),
                          .rd_out(rd_out[127:0]));
    table_stand_in u_high (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in[255:128]),
                           .rd_out(rd_out[255:128]));
endmodule
