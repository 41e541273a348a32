// Pass facts at the sequencer's outputs, bound into atic
module atic_sequencer_checks (
    input       clk,
    input       rst,
    input       pass_start,
    input [1:0] pass_kind,
    input       fit_pass,
    input       pass_done,
    input       stream_reading,
    input       error_valid,
    input       error_last,
    input       correlation_done
);

    // Every value is taken in the middle of its cycle, where the registers have settled. The
    // state below describes the cycles before the one being checked.
    bit       started = 1'b0;
    bit       reset_previous = 1'b0;
    bit       pass_open = 1'b0;
    bit [1:0] start_kind = 2'd0;
    bit       errors_open = 1'b0;
    bit       last_seen = 1'b0;
    bit       kind_held = 1'b0;
    bit       done_previous = 1'b0;
    bit [1:0] kind_previous = 2'd0;
    bit       fit_previous = 1'b0;
    int       quiet = 9;

    // Checks of one cycle, in this order; the first that fails stops the run
    always @(negedge clk) begin
        if (started) begin
            kind_valid: assert (pass_kind != 2'd3)
                else $error("kind_valid: pass kind 3");
            errors_in_pass: assert (!error_valid || errors_open)
                else $error("errors_in_pass: error_valid outside a pass (error_last %0d)", error_last);
            kind_held_at_step: assert (!done_previous || reset_previous || pass_kind == kind_previous)
                else $error("kind_held_at_step: pass kind %0d after correlation_done in kind %0d", pass_kind, kind_previous);
            kind_held_to_count: assert (!kind_held || reset_previous || pass_kind == kind_previous)
                else $error("kind_held_to_count: pass kind %0d follows %0d before the count", pass_kind, kind_previous);
            fit_pass_quiet: assert (fit_pass == fit_previous || quiet == 9)
                else $error("fit_pass_quiet: fit_pass %0d after %0d cycles without reading", fit_pass, quiet);
            kind_stable_in_pass: assert (!pass_open || pass_kind == start_kind)
                else $error("kind_stable_in_pass: pass kind %0d in a pass that started as %0d", pass_kind, start_kind);
            start_not_reading: assert (!(pass_start && stream_reading))
                else $error("start_not_reading: pass_start while the capture unit reads a pass");
        end

        // Quiet cycles since the last stream read, nine at most
        if (rst)
            quiet = 9;
        else if (stream_reading)
            quiet = 0;
        else if (quiet < 9)
            quiet = quiet + 1;

        // A core reset ends a pass, since it stops the calibration
        kind_held = errors_open || last_seen;
        last_seen = !rst && error_valid && error_last;
        errors_open = !rst && (pass_start || (errors_open && !(error_valid && error_last)));
        pass_open = !rst && (pass_start || (pass_open && !pass_done));
        if (pass_start)
            start_kind = pass_kind;

        done_previous = correlation_done;
        kind_previous = pass_kind;
        fit_previous = fit_pass;
        reset_previous = rst;
        started = started || rst;
    end

endmodule
