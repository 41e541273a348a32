// Proof that release 3.0's SRAM clock gates change nothing at the macros but their idle clock
// edges: for each wrapper, the macro's clock rises exactly at those rising edges of clk at which
// the wrapper's enable (chip_enable and not scan_en) is set, and at no other time. The macro
// models count their clock edges (macro_monitor.v), and assert ce_in at each. TABLE_ONLY leaves
// the two capture wrappers out, for the planted faults in the tap table's wrapper.
//
// Time runs in steps of the global clock; clk and the inputs are free. The inputs come from
// registers and ports that the SDC times against clk, so none changes in a step in which clk
// rises (the clock gate's setup and hold, which timing checks).
module check_sram_gates (
    input       clk,
    input [1:0] chip_enable,
    input [1:0] scan_en,
    input [2:0] write_enable
);
    (* gclk *) reg step;

    reg       clk_q = 1'b1;
    reg [1:0] chip_enable_q, scan_en_q;
    always @(posedge step) begin
        clk_q <= clk;
        chip_enable_q <= chip_enable;
        scan_en_q <= scan_en;
    end
    wire rise = clk & ~clk_q;
    initial assume (!clk);
    always @* if (rise) assume (chip_enable == chip_enable_q && scan_en == scan_en_q);

    // Expected edges: the rising edges of clk with the wrapper enabled. A register clocked by
    // clk shows its new value in the step in which clk rises, so the count of edges so far
    // includes this step's.
    wire [2:0] enabled = {(chip_enable[0] ^ chip_enable[1]) & ~scan_en[0],
                          chip_enable[1] & ~scan_en[1], chip_enable[0] & ~scan_en[0]};

    // Tap table
    wire [255:0] data_256;
    reg  [7:0]   before_256 = 8'd0;
    wire [7:0]   expected_256 = before_256 + {7'd0, rise & enabled[2]};

    atic_sram_256x256 u_table (
        .clk (clk), .scan_en (scan_en[0]), .chip_enable (chip_enable[0] ^ chip_enable[1]),
        .write_enable (write_enable[2]), .address (8'd0), .write_data (256'd0), .read_data (data_256)
    );

    always @(posedge step) before_256 <= expected_256;
    always @* assert (data_256[7:0] == expected_256);

`ifndef TABLE_ONLY
    // Capture arrays and decisions
    wire [63:0] data_64;
    wire [31:0] data_32;
    reg  [7:0]  before_64 = 8'd0, before_32 = 8'd0;
    wire [7:0]  expected_64 = before_64 + {7'd0, rise & enabled[0]};
    wire [7:0]  expected_32 = before_32 + {7'd0, rise & enabled[1]};

    atic_sram_256x64 u_array (
        .clk (clk), .scan_en (scan_en[0]), .chip_enable (chip_enable[0]),
        .write_enable (write_enable[0]), .address (8'd0), .write_data (64'd0), .read_data (data_64)
    );
    atic_sram_256x32 u_decision (
        .clk (clk), .scan_en (scan_en[1]), .chip_enable (chip_enable[1]),
        .write_enable (write_enable[1]), .address (8'd0), .write_data (32'd0), .read_data (data_32)
    );

    always @(posedge step) begin
        before_64 <= expected_64;
        before_32 <= expected_32;
    end
    always @* begin
        assert (data_64[7:0] == expected_64);
        assert (data_32[7:0] == expected_32);
    end
`endif
endmodule
