// Proof model of the kit's clock gate ICGx1_ASAP7_75t_L, written from its Liberty view as
// grade/proof/icg_model.v is for ICGx2: a latch that follows ENA | SE while CLK is low, and
// GCLK = CLK & latch
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    reg iq;
    always @* if (!CLK) iq = ENA | SE;
    assign GCLK = CLK & iq;
endmodule
