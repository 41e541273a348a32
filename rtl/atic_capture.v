module atic_capture #(
    parameter TAPS = 10
) (
    input          clk,
    input          rst,
    input          scan_en,

    // West pins
    input  [7:0]   fe_sample0,
    input  [7:0]   fe_sample1,
    input  [1:0]   fe_track,
    input          fe_sync,
    input          fe_valid,
    input  [1:0]   det_decision,
    input          det_valid,

    // Capture control
    input  [2:0]   arm,
    input  [6:0]   det_latency,
    output [2:0]   armed,
    output [2:0]   complete,
    output         capture_done,
    output         decision_missing,

    // Pass read streams
    input          pass_start,
    input  [5:0]   offset_upper,
    input  [5:0]   offset_lower,
    output [63:0]  main_word,
    output [31:0]  decision_word,
    output [127:0] upper_window,
    output [127:0] lower_window,
    output [3:0]   main_position,
    output [2:0]   upper_position,
    output [2:0]   lower_position,
    output         main_valid,
    output         main_last
);

endmodule
