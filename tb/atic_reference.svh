// Pass arithmetic of the calibrator on a window that the bench makes itself

    typedef int tap_array_t [12];
    typedef longint correlation_array_t [12];

    int model_main [0:8191];
    int model_decision [0:8191];
    int model_upper [0:8191];
    int model_lower [0:8191];

    // xorshift32, so that the same window can be rebuilt outside the simulator
    int unsigned model_state = 32'd1;

    function automatic int unsigned model_next;
        int unsigned x;
        x = model_state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        model_state = x;
        return x;
    endfunction

    function automatic int model_range(input int low, input int high);
        int unsigned span;
        span = int'(high - low + 1);
        return low + int'(model_next() % span);
    endfunction

    function automatic int saturate(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) return int'(high);
        if (value < low) return int'(low);
        return int'(value);
    endfunction

    function automatic int signed_field(input logic [255:0] word, input int low, input int bits);
        int value;
        value = 0;
        for (int i = 0; i < bits; i++) value[i] = word[low + i];
        if (word[low + bits - 1]) value = value - (1 << bits);
        return value;
    endfunction

    // Main track: target response of random decisions, interference from
    // both side tracks through the true taps (by slot), a DC offset and noise.
    // The DC offset keeps the error from averaging out, so that the low bits
    // of every side sample reach the correlations.
    task automatic model_make_window(input int unsigned seed, input tap_array_t true_upper,
                                     input tap_array_t true_lower, input int upper_offset,
                                     input int lower_offset, input int g0, input int g1, input int g2,
                                     input int dc, input int noise, input int amplitude,
                                     input int dataset);
        model_state = seed == 0 ? 32'd1 : seed;
        for (int k = 0; k < 8192; k++) model_decision[k] = (model_next() & 1) != 0 ? 1 : -1;
        for (int k = 0; k < 8192; k++) model_upper[k] = model_range(-amplitude, amplitude);
        for (int k = 0; k < 8192; k++) model_lower[k] = model_range(-amplitude, amplitude);
        for (int k = 0; k < 8192; k++) begin
            int a1;
            int a2;
            longint sum;
            a1 = k >= 1 ? model_decision[k - 1] : -1;
            a2 = k >= 2 ? model_decision[k - 2] : -1;
            sum = 0;
            for (int slot = 0; slot < 12; slot++) begin
                int position;
                position = k + upper_offset + slot - 6;
                if (position >= 0 && position < 8192) sum += true_upper[slot] * model_upper[position];
                position = k + lower_offset + slot - 6;
                if (position >= 0 && position < 8192) sum += true_lower[slot] * model_lower[position];
            end
            model_main[k] = saturate(g0 * model_decision[k] + g1 * a1 + g2 * a2 + ((sum + 256) >>> 9) + dc
                                     + model_range(-noise, noise), 8);
        end
        for (int n = 0; n < WINDOW_CYCLES; n++) begin
            logic [51:0] line;
            line = '0;
            line[7:0] = 8'(model_main[2 * n]);
            line[15:8] = 8'(model_main[2 * n + 1]);
            line[23:16] = 8'(model_upper[2 * n]);
            line[31:24] = 8'(model_upper[2 * n + 1]);
            line[39:32] = 8'(model_lower[2 * n]);
            line[47:40] = 8'(model_lower[2 * n + 1]);
            line[48] = model_decision[2 * n] > 0;
            line[49] = model_decision[2 * n + 1] > 0;
            windows[dataset * WINDOW_CYCLES + n] = line;
        end
    endtask

    function automatic int model_side(input bit lower, input int position);
        if (position < 0 || position >= 8192) return 0;
        return lower ? model_lower[position] : model_upper[position];
    endfunction

    // One pass: the disagreement count and, for a fit pass, the correlations
    function automatic int model_pass(input tap_array_t upper_taps, input tap_array_t lower_taps,
                                      input int upper_offset, input int lower_offset,
                                      input int g0, input int g1, input int g2,
                                      output correlation_array_t upper_correlation,
                                      output correlation_array_t lower_correlation);
        int count;
        count = 0;
        for (int j = 0; j < 12; j++) begin
            upper_correlation[j] = 0;
            lower_correlation[j] = 0;
        end
        for (int k = 0; k < 8192; k++) begin
            longint sum;
            int a1;
            int a2;
            int error;
            int decided;
            a1 = k >= 1 ? model_decision[k - 1] : -1;
            a2 = k >= 2 ? model_decision[k - 2] : -1;
            sum = 0;
            for (int j = 0; j < taps; j++) begin
                sum += upper_taps[j] * model_side(1'b0, k + upper_offset + j - taps / 2);
                sum += lower_taps[j] * model_side(1'b1, k + lower_offset + j - taps / 2);
            end
            error = saturate(model_main[k] - (g0 * model_decision[k] + g1 * a1 + g2 * a2)
                             - ((sum + 256) >>> 9), 10);
            decided = error + g0 * model_decision[k] >= 0 ? 1 : -1;
            if (decided != model_decision[k]) count++;
            for (int j = 0; j < taps; j++) begin
                upper_correlation[j] += error * model_side(1'b0, k + upper_offset + j - taps / 2);
                lower_correlation[j] += error * model_side(1'b1, k + lower_offset + j - taps / 2);
            end
        end
        return count;
    endfunction

    function automatic longint model_step(input longint correlation, input int shift);
        if (shift == 0) return correlation;
        return (correlation + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    // Baseline, fit passes, replay and the commit decision of one calibration
    function automatic void model_calibration(inout calibration_t c);
        tap_array_t upper;
        tap_array_t lower;
        tap_array_t stored_upper;
        tap_array_t stored_lower;
        correlation_array_t upper_correlation;
        correlation_array_t lower_correlation;
        int stored_upper_offset;
        int stored_lower_offset;
        int upper_offset;
        int lower_offset;
        int g0;
        int g1;
        int g2;
        logic [255:0] stored;
        logic [255:0] candidate;

        stored = c.mode == 1 ? c.word : '0;
        for (int j = 0; j < 12; j++) begin
            stored_upper[j] = 0;
            stored_lower[j] = 0;
        end
        stored_upper_offset = 0;
        stored_lower_offset = 0;
        if (stored[252]) begin
            for (int j = 0; j < taps; j++) begin
                stored_upper[j] = signed_field(stored, 10 * (j + 6 - taps / 2), 10);
                stored_lower[j] = signed_field(stored, 120 + 10 * (j + 6 - taps / 2), 10);
            end
            stored_upper_offset = signed_field(stored, 240, 6);
            stored_lower_offset = signed_field(stored, 246, 6);
        end
        upper_offset = c.upper_offset >= 32 ? c.upper_offset - 64 : c.upper_offset;
        lower_offset = c.lower_offset >= 32 ? c.lower_offset - 64 : c.lower_offset;
        g0 = signed_field({232'd0, c.target}, 0, 8);
        g1 = signed_field({232'd0, c.target}, 8, 8);
        g2 = signed_field({232'd0, c.target}, 16, 8);

        c.baseline = model_pass(stored_upper, stored_lower, stored_upper_offset, stored_lower_offset,
                                g0, g1, g2, upper_correlation, lower_correlation);
        for (int j = 0; j < 12; j++) begin
            upper[j] = c.from_stored ? stored_upper[j] : 0;
            lower[j] = c.from_stored ? stored_lower[j] : 0;
        end
        for (int pass = 0; pass < c.passes; pass++) begin
            void'(model_pass(upper, lower, upper_offset, lower_offset, g0, g1, g2,
                             upper_correlation, lower_correlation));
            for (int j = 0; j < taps; j++) begin
                upper[j] = saturate(upper[j] + model_step(upper_correlation[j], c.shift), 10);
                lower[j] = saturate(lower[j] + model_step(lower_correlation[j], c.shift), 10);
            end
        end
        c.replay = model_pass(upper, lower, upper_offset, lower_offset, g0, g1, g2,
                              upper_correlation, lower_correlation);

        candidate = '0;
        for (int j = 0; j < taps; j++) begin
            candidate[10 * (j + 6 - taps / 2) +: 10] = 10'(upper[j]);
            candidate[120 + 10 * (j + 6 - taps / 2) +: 10] = 10'(lower[j]);
        end
        candidate[245:240] = 6'(upper_offset);
        candidate[251:246] = 6'(lower_offset);
        candidate[252] = 1'b1;
        c.outcome = c.replay < c.baseline ? OUTCOME_COMMITTED : OUTCOME_NOT_BETTER;
        c.after = c.outcome == OUTCOME_COMMITTED ? candidate : stored;
    endfunction
