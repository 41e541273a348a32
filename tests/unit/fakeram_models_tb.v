// Unit test of the SRAM simulation models
`timescale 1ns/1ps
module fakeram_models_tb;

    reg          clk = 1'b0;
    reg          ce = 1'b0;
    reg          we = 1'b0;
    reg  [7:0]   addr = 8'd0;
    reg  [127:0] wd = 128'd0;
    wire [63:0]  rd64;
    wire [31:0]  rd32;
    wire [127:0] rd128;
    integer      errors = 0;
    integer      i;

    fakeram_256x64 u_ram64 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd[63:0]), .rd_out(rd64));
    fakeram7_256x32 u_ram32 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd[31:0]), .rd_out(rd32));
    fakeram_256x128 u_ram128 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd128));

    always #0.5 clk = ~clk;

    task access(input write, input [7:0] address, input [127:0] data);
        begin
            @(negedge clk);
            ce = 1'b1;
            we = write;
            addr = address;
            wd = data;
            @(negedge clk);
            ce = 1'b0;
            we = 1'b0;
        end
    endtask

    task expect_read(input [7:0] address, input [127:0] data);
        begin
            access(1'b0, address, 128'd0);
            if (rd128 !== data || rd64 !== data[63:0] || rd32 !== data[31:0]) begin
                $display("BENCH FAIL read %0d gave %h, expected %h", address, rd128, data);
                errors = errors + 1;
            end
        end
    endtask

    // Write all ones, then a pattern over it: a model that ORs writes keeps ones
    initial begin
        @(posedge clk);
        for (i = 0; i < 256; i = i + 1) begin
            access(1'b1, i[7:0], {128{1'b1}});
        end
        for (i = 0; i < 256; i = i + 1) begin
            access(1'b1, i[7:0], {4{i[7:0], 24'h5a0f00}} ^ {96'd0, 32'h1});
        end
        for (i = 255; i >= 0; i = i - 1) begin
            expect_read(i[7:0], {4{i[7:0], 24'h5a0f00}} ^ {96'd0, 32'h1});
        end
        access(1'b1, 8'd7, 128'd0);
        expect_read(8'd7, 128'd0);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
