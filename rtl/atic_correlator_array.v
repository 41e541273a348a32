module atic_correlator_array #(
    parameter TAPS = 10
) (
    input                            clk,
    input                            rst,

    input  [15:0]                    upper_pair,
    input  [15:0]                    lower_pair,
    input  [TAPS*10-1:0]             taps_upper,
    input  [TAPS*10-1:0]             taps_lower,

    input  [((TAPS+1)/2)*20-1:0]     error_broadcast,
    input  [(TAPS+1)/2-1:0]          broadcast_valid,
    input  [(TAPS+1)/2-1:0]          broadcast_first,
    input                            broadcast_last,

    output [TAPS*72-1:0]             filter_products,
    output [TAPS*32-1:0]             correlation_upper,
    output [TAPS*32-1:0]             correlation_lower,
    output                           correlation_done
);

endmodule
