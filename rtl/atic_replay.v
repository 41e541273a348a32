module atic_replay #(
    parameter TAPS = 10
) (
    input                 clk,
    input                 rst,

    input                 pass_start,
    input  [1:0]          pass_kind,
    input  [5:0]          offset_upper,
    input  [5:0]          offset_lower,
    input  [7:0]          g0,

    input  [19:0]         error_pair,
    input  [1:0]          error_decisions,
    input                 error_valid,
    input                 error_last,

    input  [TAPS*10-1:0]  taps_upper,
    input  [TAPS*10-1:0]  taps_lower,

    output [13:0]         pass_count,
    output [13:0]         base_count,
    output [13:0]         replay_count,
    output                better,
    output [255:0]        candidate_word
);

endmodule
