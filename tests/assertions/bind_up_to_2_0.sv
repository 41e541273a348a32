// Frozen design and releases 1.0, 1.1 and 2.0: no fit_pass or stream_reading net in atic yet
bind atic atic_sequencer_checks u_sequencer_checks (
    .clk              (clk),
    .rst              (rst),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .fit_pass         (pass_kind[0]),
    .pass_done        (pass_done),
    .stream_reading   (u_capture.reading),
    .error_valid      (error_valid),
    .error_last       (error_last),
    .correlation_done (correlation_done)
);
