// Two-flop reset synchronizer on clk
module atic_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_en,
    output wire rst
);

    reg stage1;
    reg stage2;

    // Assertion and release both pass the two stages, so every user of rst
    // sees it change at the same edge and the path is an ordinary timed one.
    always @(posedge clk) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    assign rst = ~stage2 & ~scan_en;

endmodule
