// Tap table macro models that keep one word, for release 3.0's contents miter
module tracked_word_half (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [127:0] wd_in,
    output [127:0] rd_out,
    input  [7:0]   tracked_address,
    input  [127:0] initial_word,
    input  [127:0] other_word
);
    reg          written = 1'b0;
    reg  [127:0] word = 128'd0;
    reg  [127:0] read_q = 128'd0;

    wire tracked = addr_in == tracked_address;
    wire [127:0] tracked_word = written ? word : initial_word;

    // Tracked word
    always @(posedge clk) begin
        if (ce_in & we_in & tracked) begin
            written <= 1'b1;
            word <= wd_in;
        end
    end

    // Read port. A write, which the kit leaves unknown on the port, loads the other word too:
    // under free inputs the unit does take the port after a write (in scan shift, or with an AXI
    // read and write started together), so both copies must see the same word there.
    always @(posedge clk) begin
        if (ce_in) begin
            read_q <= ~we_in & tracked ? tracked_word : other_word;
        end
    end

    assign rd_out = read_q;
endmodule

// Kit pins only. The halves' tracked index, first word and other word are left open here and
// tied to the copy's own inputs after flattening.
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
    tracked_word_half u_half (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in),
                              .rd_out(rd_out));
endmodule

// Two halves on one tracked index, bit i of the word in bit i of the macro
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in,
                         input clk, input ce_in);
    tracked_word_half u_low (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in[127:0]),
                             .rd_out(rd_out[127:0]));
    tracked_word_half u_high (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in[255:128]),
                              .rd_out(rd_out[255:128]));
endmodule
