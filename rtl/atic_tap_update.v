module atic_tap_update #(
    parameter TAPS = 10
) (
    input                 clk,
    input                 rst,

    input                 taps_load,
    input                 taps_load_zero,
    input  [255:0]        stored_word,

    input  [1:0]          pass_kind,
    input  [4:0]          step_shift,
    input  [TAPS*32-1:0]  correlation_upper,
    input  [TAPS*32-1:0]  correlation_lower,
    input                 correlation_done,

    output [TAPS*10-1:0]  taps_upper,
    output [TAPS*10-1:0]  taps_lower,
    output                pass_done
);

endmodule
