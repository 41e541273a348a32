// Core reset during a table clear, run at the end of the clear test

    // The table keeps its contents through a core reset, so every word must
    // read either as it stood before the clear or as zero. The order in which
    // the clear visits the words is free, so the check bounds how many it may
    // have reached: one write per edge from the command to F2, the last edge
    // before the synchronized reset takes the core.
    task automatic reset_during_clear;
        logic [255:0] old_words [0:255];
        logic [255:0] word;
        logic [31:0] data;
        int accepted;
        int reset_at;
        int first_lookup;
        int cleared;
        int kept;
        int reachable;

        // known words, both halves non-zero
        lookup_mode = LOOKUP_RANDOM;
        for (int i = 0; i < 256; i++) begin
            word = random_word();
            word[0] = 1'b1;
            word[252] = 1'b1;
            table_write(i, word);
        end
        for (int i = 0; i < 256; i++) begin
            if (!known[i]) fail($sformatf("reset during a clear: word %0d not known after the fill", i));
            old_words[i] = shadow[i];
        end
        lookup_drain();

        // Clear, refused once so that ERROR is set, then F1 well inside the 256 words.
        // core_reset_assert drives rst_n low one drive slot after it is called.
        reset_at = $urandom_range(192, 64);
        hook_arm(HOOK_CLEAR, 0, '0, TABLE_CLEAR);
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        accepted = hook_accept_edge;
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        read_register(REG_STATUS, data);
        if (!data[1]) fail("reset during a clear: TABLE_BUSY low just after TABLE_CLEAR");
        expect_register(REG_ERROR, 32'hF, 32'h4, "TABLE_CLEAR refused during a clear");
        while (edge_count + 1 < accepted + reset_at - 1) @(drive_event);
        core_reset_pulse(3, "core reset during a clear");
        if (reset_f1 != accepted + reset_at)
            fail($sformatf("reset during a clear: F1 at edge %0d, planned %0d", reset_f1, accepted + reset_at));
        progress($sformatf("reset during a clear: TABLE_CLEAR taken at edge %0d, F1 at %0d", accepted, reset_f1));

        // registers back to their defaults
        expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "TABLE_INDEX after a reset during a clear");
        for (int i = 0; i < 8; i++)
            expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, 32'h0,
                            "window after a reset during a clear");
        expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a reset during a clear");

        // every word through the lookup port
        first_lookup = edge_count + 4;
        lookup_answers.delete();
        lookup_answers_on = 1'b1;
        for (int i = 0; i < 256; i++) lookup_script[first_lookup + 2 * i] = i;
        while (edge_count < first_lookup + 2 * 255 + LOOKUP_LATENCY + 2) @(drive_event);
        lookup_answers_on = 1'b0;

        // each word kept or cleared, never a mix
        cleared = 0;
        kept = 0;
        for (int i = 0; i < 256; i++) begin
            if (!lookup_answers.exists(first_lookup + 2 * i)) begin
                fail($sformatf("reset during a clear: no answer for word %0d", i));
                continue;
            end
            word = lookup_answers[first_lookup + 2 * i];
            if (word === old_words[i]) begin
                kept++;
            end else if (word === '0) begin
                cleared++;
            end else begin
                fail($sformatf("reset during a clear: word %0d reads %h, neither its word before the clear %h nor zero (upper half %s, lower half %s)",
                               i, word, old_words[i], half_state(word[255:128], old_words[i][255:128]),
                               half_state(word[127:0], old_words[i][127:0])));
            end
            shadow[i] = word;
            known[i] = 1'b1;
        end
        reachable = reset_f1 + 1 - accepted;
        progress($sformatf("reset during a clear: %0d words cleared, %0d kept, at most %0d reachable",
                           cleared, kept, reachable));
        if (cleared == 0) fail("reset during a clear: no word cleared, so the reset came before the clear");
        if (kept == 0) fail("reset during a clear: every word cleared, so the clear ended before the reset");
        if (cleared > reachable)
            fail($sformatf("reset during a clear: %0d words cleared, more than the %0d edges from TABLE_CLEAR to F2",
                           cleared, reachable));
        expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the sweep");
    endtask

    function automatic string half_state(input logic [127:0] now, input logic [127:0] was);
        if (now === was) return "kept";
        if (now === '0) return "cleared";
        return "changed";
    endfunction
