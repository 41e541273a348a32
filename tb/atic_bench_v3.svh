// AXI reset between the slave's readies and the handshake, and two tests in one run

    localparam int CUT_INDEX = 229;

    bit cut_watch = 1'b0;
    string cut_what = "";

    // no response may follow a cut transfer
    always @(sample_event) begin
        if (cut_watch && (s_bvalid === 1'b1 || s_rvalid === 1'b1))
            fail($sformatf("%s: %s after the AXI reset cut the transfer before its handshake", cut_what,
                           s_bvalid === 1'b1 ? "write response" : "read response"));
    end

    // The master offers a write. Right after the axi_clk edge X at which the
    // slave raises awready and wready, s_axi_aresetn falls and the valids drop,
    // so the readies meet low valids at X+1 and there is no handshake. The
    // reset is held across four axi_clk edges; the watch on the responses
    // stays on until 40 cycles after its release.
    task automatic axi_reset_cut(input logic [11:0] address, input logic [31:0] data, input string what);
        int raised;
        int low_edges;
        int release_edge;
        cut_what = what;
        axi_acquire();
        do @(drive_event); while (!edge_was_axi);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = 3'($urandom);
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1'b1;

        raised = NEVER;
        for (int waited = 0; waited < 8 && raised == NEVER; waited++) begin
            wait_axi_sample();
            if (s_awready === 1'b1 || s_wready === 1'b1)
                fail($sformatf("%s: a ready was high before the edge that sampled the valids", what));
            @(drive_event);
            if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) raised = edge_count;
        end
        if (raised == NEVER) begin
            fail($sformatf("%s: awready and wready never rose for a write offered to an idle slave", what));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
            axi_release();
            return;
        end

        // the cut, in the same cycle as X
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        cut_watch = 1'b1;
        wait_axi_sample();
        if (s_awready !== 1'b1 || s_wready !== 1'b1)
            fail($sformatf("%s: awready %b and wready %b at the axi_clk edge after X = %0d, expected both high",
                           what, s_awready, s_wready, raised));
        low_edges = 1;
        while (low_edges < 4) begin
            @(drive_event);
            wait_axi_sample();
            low_edges++;
        end
        @(drive_event);
        s_axi_aresetn = 1'b1;
        release_edge = edge_count + 1;
        while (sample_edge < release_edge + 40) @(sample_event);
        cut_watch = 1'b0;
        s_axi_bready = 1'b0;
        axi_release();
        progress($sformatf("%s: readies raised at edge %0d, AXI reset released at %0d", what, raised, release_edge));
    endtask

    // One lookup of a table word, compared with the word that the table must hold
    task automatic cut_lookup(input int index, input string what);
        int lookup_edge;
        logic [255:0] expected;
        expected = shadow[index];
        table_unsure(index);
        lookup_answers.delete();
        lookup_answers_on = 1'b1;
        @(drive_event);
        lookup_edge = edge_count + 2;
        lookup_script[lookup_edge] = index;
        while (sample_edge < lookup_edge + LOOKUP_LATENCY + 2) @(drive_event);
        lookup_answers_on = 1'b0;
        if (!lookup_answers.exists(lookup_edge)) begin
            fail($sformatf("%s: lookup of index %0d not answered", what, index));
        end else begin
            if (lookup_answers[lookup_edge] !== expected)
                fail($sformatf("%s: lookup of index %0d returned %h, expected the word stored before the cut %h",
                               what, index, lookup_answers[lookup_edge], expected));
            shadow[index] = lookup_answers[lookup_edge];
            known[index] = 1'b1;
        end
    endtask

    task automatic cut_no_table_command(input string what);
        logic [31:0] data;
        read_register(REG_IRQ_STATUS, data);
        if (data[IRQ_TABLE_DONE] !== 1'b0)
            fail($sformatf("%s: IRQ_STATUS.TABLE_DONE is set, so the command acted without a handshake", what));
        read_register(REG_STATUS, data);
        if (data[1] !== 1'b0) fail($sformatf("%s: TABLE_BUSY is set", what));
        read_register(REG_ERROR, data);
        if (data[3:0] !== 4'b0000) fail($sformatf("%s: ERROR reads %b", what, data[3:0]));
    endtask

    task automatic test_axi_reset_cut;
        logic [255:0] window_word;
        logic [31:0] data;
        int marked [0:4];
        string what;
        boot();
        lookup_mode = LOOKUP_OFF;
        traffic_level = 0;

        // stored words, every one of them non-zero
        marked[0] = CUT_INDEX;
        marked[1] = 0;
        marked[2] = 37;
        marked[3] = 128;
        marked[4] = 255;
        foreach (marked[i]) begin
            window_word = random_word();
            window_word[0] = 1'b1;
            table_write(marked[i], window_word);
        end

        // TABLE_WRITE of a window word that differs from the stored one
        do window_word = random_word(); while (window_word[254:0] === shadow[CUT_INDEX][254:0]);
        write_register(REG_TABLE_INDEX, 32'(CUT_INDEX));
        for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), window_word[32 * i +: 32]);
        write_register(REG_IRQ_STATUS, 32'h1F);
        what = "AXI reset cut of a TABLE_WRITE";
        axi_reset_cut(REG_CTRL, 32'h1 << TABLE_WRITE, what);
        cut_lookup(CUT_INDEX, what);
        cut_no_table_command(what);

        // TABLE_CLEAR
        write_register(REG_IRQ_STATUS, 32'h1F);
        what = "AXI reset cut of a TABLE_CLEAR";
        axi_reset_cut(REG_CTRL, 32'h1 << TABLE_CLEAR, what);
        foreach (marked[i]) cut_lookup(marked[i], what);
        cut_no_table_command(what);

        // a window word, IRQ_ENABLE and ARM_UPPER
        what = "AXI reset cut of a window write";
        axi_reset_cut(REG_TABLE_WINDOW + 12'h8, ~window_word[95:64], what);
        expect_register(REG_TABLE_WINDOW + 12'h8, 32'hFFFF_FFFF, window_word[95:64], what);
        what = "AXI reset cut of an IRQ_ENABLE write";
        write_register(REG_IRQ_ENABLE, 32'h0);
        axi_reset_cut(REG_IRQ_ENABLE, 32'h1F, what);
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
        what = "AXI reset cut of ARM_UPPER";
        axi_reset_cut(REG_CTRL, 32'h1 << ARM_UPPER, what);
        read_register(REG_STATUS, data);
        if (data[4:2] !== 3'b000) fail($sformatf("%s: ARMED reads %b", what, data[4:2]));
        expect_error_bits(4'b0000, "AXI reset cuts");

        // the same words once the transfers go through
        table_write(CUT_INDEX, window_word);
        cut_lookup(CUT_INDEX, "TABLE_WRITE after the cuts");
        table_check(CUT_INDEX, "TABLE_WRITE after the cuts");
    endtask

    // Bench state as at power-up, so that another test can follow in the same
    // run. The test that follows starts with its own power-up.
    task automatic restart;
        lookup_mode = LOOKUP_OFF;
        lookup_drain();
        axi_acquire();
        checks_on = 1'b0;
        lookups.delete();
        lookup_script.delete();
        lookup_answers.delete();
        lookup_answers_on = 1'b0;
        lookup_focus = -1;
        lookup_focus_percent = 0;
        lookup_force_edge = NEVER;
        rule_breaks_allowed = 0;
        rule_breaks_seen = 0;
        last_rule_break_edge = NEVER;
        hook_kind = HOOK_NONE;
        table_done_watch = 1'b0;
        traffic_level = 0;
        irq_service_passes = 1'b0;
        irq_enable_shadow = '0;
        irq_held_low = 1'b0;
        irq_low_from = NEVER;
        irq_low_to = NEVER;
        en_hold_low = 1'b0;
        en_random_stops = 1'b0;
        axi_ready_delay_max = 0;
        fe_busy = 1'b0;
        fe_interleave = 1'b0;
        fe_gap_percent = 0;
        fe_other_percent = 0;
        fe_sync_inside_percent = 0;
        fe_presync = 0;
        fe_missing_cycle = -1;
        calibrating = 1'b0;
        current_cal_index = -1;
        axi_release();
    endtask

    // The two shortest tests without a calibration share a run
    task automatic test_clear_and_lookup_rule;
        test_clear();
        restart();
        test_lookup_rule();
    endtask
