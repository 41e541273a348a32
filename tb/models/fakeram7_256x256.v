// Behavioural model of the fakeram7_256x256 macro for simulation
module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [255:0] mem [0:255];

    // A write replaces the word and leaves the read port unknown, as does an
    // idle cycle, so that logic relying on a stale read shows up in simulation.
    always @(posedge clk) begin
        if (ce_in & we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in & ~we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
