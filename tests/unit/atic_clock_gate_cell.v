// Maps the LVT clock gate onto the PDK's simulation model, which exists only for RVT
module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    ICGx1_ASAP7_75t_R u_cell (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
