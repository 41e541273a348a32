// Releases 2.1 and 3.0, with the data holds
bind atic atic_sequencer_checks u_sequencer_checks (
    .clk              (clk),
    .rst              (rst),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .fit_pass         (fit_pass),
    .pass_done        (pass_done),
    .stream_reading   (stream_reading),
    .error_valid      (error_valid),
    .error_last       (error_last),
    .correlation_done (correlation_done)
);

bind atic atic_hold_checks #(
    .TAPS (TAPS)
) u_hold_checks (
    .clk            (clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .fit_pass       (fit_pass),
    .stream_reading (stream_reading),
    .error_valid    (error_valid),
    .error_last     (error_last),
    .upper_line     (u_correlator_array.upper_line),
    .lower_line     (u_correlator_array.lower_line)
);
