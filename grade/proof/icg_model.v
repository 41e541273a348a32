// Proof model of the kit's integrated clock gate ICGx2_ASAP7_75t_L, written from its Liberty
// view: clock_gating_integrated_cell latch_posedge_precontrol, a latch IQ that follows ENA | SE
// while CLK is low, and GCLK = CLK & IQ. PLANT_HIGH_LATCH plants a wrong gate, whose latch
// follows the enable while CLK is high, to see the check fail.
module ICGx2_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    reg iq;
`ifdef PLANT_HIGH_LATCH
    always @* if (CLK) iq = ENA | SE;
`else
    always @* if (!CLK) iq = ENA | SE;
`endif
    assign GCLK = CLK & iq;
endmodule
