module atic_aligner #(
    parameter TAPS = 10
) (
    input                            clk,
    input                            rst,

    // Read streams from capture
    input  [63:0]                    main_word,
    input  [31:0]                    decision_word,
    input  [127:0]                   upper_window,
    input  [127:0]                   lower_window,
    input  [3:0]                     main_position,
    input  [2:0]                     upper_position,
    input  [2:0]                     lower_position,
    input                            main_valid,
    input                            main_last,

    // Target
    input  [7:0]                     g0,
    input  [7:0]                     g1,
    input  [7:0]                     g2,

    // Delay-line heads and filter products
    output [15:0]                    upper_pair,
    output [15:0]                    lower_pair,
    input  [TAPS*72-1:0]             filter_products,

    // Error broadcast, one copy for each pair of slices
    output [((TAPS+1)/2)*20-1:0]     error_broadcast,
    output [(TAPS+1)/2-1:0]          broadcast_valid,
    output [(TAPS+1)/2-1:0]          broadcast_first,
    output                           broadcast_last,

    // Error and decisions to the slicer
    output [19:0]                    error_pair,
    output [1:0]                     error_decisions,
    output                           error_valid,
    output                           error_last
);

endmodule
