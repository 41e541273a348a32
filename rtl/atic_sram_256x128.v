// Tap-table macro wrapper, 256 words of 128 bits
module atic_sram_256x128 (
    input          clk,
    input          scan_en,
    input          chip_enable,
    input          write_enable,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [127:0] read_data
);

    // Held off while shifting, so that scan patterns never touch the table
    wire macro_enable = chip_enable & ~scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
