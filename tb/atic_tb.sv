// Self-checking testbench of the calibrator, driven and checked at the ports
`timescale 1ns/1ps

module atic_tb;

    // Register map
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CTRL         = 12'h004;
    localparam logic [11:0] REG_CAL_INDEX    = 12'h008;
    localparam logic [11:0] REG_CAL_CONFIG   = 12'h00C;
    localparam logic [11:0] REG_OFFSETS      = 12'h010;
    localparam logic [11:0] REG_TARGET       = 12'h014;
    localparam logic [11:0] REG_DET_LATENCY  = 12'h018;
    localparam logic [11:0] REG_STATUS       = 12'h020;
    localparam logic [11:0] REG_COUNTS       = 12'h024;
    localparam logic [11:0] REG_IRQ_STATUS   = 12'h028;
    localparam logic [11:0] REG_IRQ_ENABLE   = 12'h02C;
    localparam logic [11:0] REG_ERROR        = 12'h030;
    localparam logic [11:0] REG_TEST_CONTROL = 12'h034;
    localparam logic [11:0] REG_TABLE_INDEX  = 12'h040;
    localparam logic [11:0] REG_TABLE_WINDOW = 12'h060;

    localparam int ARM_MAIN = 0;
    localparam int ARM_UPPER = 1;
    localparam int ARM_LOWER = 2;
    localparam int CAL_START = 4;
    localparam int TABLE_READ = 8;
    localparam int TABLE_WRITE = 9;
    localparam int TABLE_CLEAR = 10;

    localparam int IRQ_PASS_DONE = 0;
    localparam int IRQ_CAL_DONE = 1;
    localparam int IRQ_CAPTURE_DONE = 2;
    localparam int IRQ_TABLE_DONE = 3;
    localparam int IRQ_ERROR = 4;

    localparam int ERR_ARM = 0;
    localparam int ERR_CAL = 1;
    localparam int ERR_TABLE = 2;
    localparam int ERR_DECISION = 3;

    localparam int OUTCOME_COMMITTED = 1;
    localparam int OUTCOME_NOT_BETTER = 2;
    localparam int OUTCOME_CANCELLED = 3;

    localparam int LOOKUP_LATENCY = 4;
    localparam int PASS_CYCLES_GOAL = 4160;
    localparam int LOOKUP_CYCLES_GOAL = 5;
    localparam int NEVER = 32'h7FFF_FFFF;

    localparam int ALPHA = 0;
    localparam int BETA = 1;
    localparam int GAMMA = 2;
    localparam int SYNTHETIC = 3;
    localparam int WINDOW_CYCLES = 4096;
    localparam int CASE_LINES = 64;
    localparam string CASES = "tests/cases/";

    // Clock and phase
    real period_ns = 1.0;
    real skew_ns = 0.1;
    logic clk = 1'b0;
    int edge_count = 0;
    int sample_edge = 0;
    bit edge_was_axi = 1'b0;
    event drive_event;
    event sample_event;

    // Ports
    logic         rst_n = 1'b0;
    logic         s_axi_aresetn = 1'b0;
    logic         axi_clk_en = 1'b0;
    logic [7:0]   fe_sample0 = 8'd0;
    logic [7:0]   fe_sample1 = 8'd0;
    logic [1:0]   fe_track = 2'd3;
    logic         fe_sync = 1'b0;
    logic         fe_valid = 1'b0;
    logic [1:0]   det_decision = 2'd0;
    logic         det_valid = 1'b0;
    logic [7:0]   lookup_index = 8'd0;
    logic         lookup_valid = 1'b0;
    wire  [255:0] lookup_word;
    wire          lookup_word_valid;
    logic         s_axi_awvalid = 1'b0;
    wire          s_axi_awready;
    logic [11:0]  s_axi_awaddr = 12'd0;
    logic [2:0]   s_axi_awprot = 3'd0;
    logic         s_axi_wvalid = 1'b0;
    wire          s_axi_wready;
    logic [31:0]  s_axi_wdata = 32'd0;
    logic [3:0]   s_axi_wstrb = 4'd0;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    wire  [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    wire          s_axi_arready;
    logic [11:0]  s_axi_araddr = 12'd0;
    logic [2:0]   s_axi_arprot = 3'd0;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          irq;

    atic dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axi_aresetn     (s_axi_aresetn),
        .axi_clk_en        (axi_clk_en),
        .fe_sample0        (fe_sample0),
        .fe_sample1        (fe_sample1),
        .fe_track          (fe_track),
        .fe_sync           (fe_sync),
        .fe_valid          (fe_valid),
        .det_decision      (det_decision),
        .det_valid         (det_valid),
        .lookup_index      (lookup_index),
        .lookup_valid      (lookup_valid),
        .lookup_word       (lookup_word),
        .lookup_word_valid (lookup_word_valid),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (s_axi_awprot),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (s_axi_arprot),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .irq               (irq),
        .scan_en           (1'b0),
        .scan_in           ('0),
        .scan_out          ()
    );

    // Run state
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    int max_edges = 400000;
    int taps = 10;
    bit checks_on = 1'b0;
    bit debug = 1'b0;
    int error_limit = 20;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at edge %0d: %s", sample_edge, message);
        if (errors >= error_limit) begin
            $display("BENCH FAIL: %0d errors, stopping", errors);
            $finish;
        end
    endfunction

    function automatic void progress(input string message);
        $display("edge %0d: %s", edge_count, message);
    endfunction

    // Sampled outputs, taken just before the edge that they belong to
    logic [255:0] s_lookup_word;
    logic         s_lookup_word_valid;
    logic         s_awready;
    logic         s_wready;
    logic         s_bvalid;
    logic [1:0]   s_bresp;
    logic         s_arready;
    logic         s_rvalid;
    logic [31:0]  s_rdata;
    logic [1:0]   s_rresp;
    logic         s_irq;
    logic         s_lookup_valid;
    logic [7:0]   s_lookup_index;
    bit           s_axi_edge;
    logic [39:0]  axi_outputs_before = '0;
    bit           previous_lookup = 1'b0;
    bit           previous_edge_axi = 1'b0;

    // Clock, drive and sample points
    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns <= 0.0) period_ns = 1.0;
        end
        skew_ns = period_ns / 10.0;
        forever begin
            #(period_ns / 2.0 - skew_ns);
            sample_outputs();
            -> sample_event;
            #(skew_ns);
            clk = 1'b1;
            edge_count++;
            edge_was_axi = axi_clk_en;
            #(skew_ns);
            -> drive_event;
            #(period_ns / 2.0 - skew_ns);
            clk = 1'b0;
        end
    end

    // Watchdog
    always @(drive_event) begin
        if (edge_count > max_edges) begin
            $display("ERROR: watchdog after %0d edges in test %s", edge_count, test_name);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Case data

    logic [51:0]  windows [0:4*WINDOW_CYCLES-1];
    logic [255:0] cases [0:3*CASE_LINES-1];

    task automatic load_cases;
        $readmemh({CASES, "alpha_window.hex"}, windows, 0, WINDOW_CYCLES - 1);
        $readmemh({CASES, "beta_window.hex"}, windows, WINDOW_CYCLES, 2 * WINDOW_CYCLES - 1);
        $readmemh({CASES, "gamma_window.hex"}, windows, 2 * WINDOW_CYCLES, 3 * WINDOW_CYCLES - 1);
        for (int i = 0; i < 3 * CASE_LINES; i++) cases[i] = '0;
        $readmemh({CASES, "alpha_cal.hex"}, cases, 0);
        $readmemh({CASES, "beta_cal.hex"}, cases, CASE_LINES);
        $readmemh({CASES, "gamma_cal.hex"}, cases, 2 * CASE_LINES);
    endtask

    function automatic logic [255:0] case_line(input int dataset, input int record, input int line);
        return cases[dataset * CASE_LINES + 1 + record * 12 + line];
    endfunction

    function automatic int case_latency(input int dataset);
        return int'(cases[dataset * CASE_LINES][7:0]);
    endfunction

    // ------------------------------------------------------------------
    // Tap table shadow and lookup scoreboard

    logic [255:0] shadow [0:255];
    bit           known [0:255];
    bit           pending [0:255];
    logic [255:0] pending_word [0:255];
    int           new_seen_at [0:255];

    typedef struct packed {
        int           edge_sampled;
        logic [7:0]   index;
        bit           known;
        bit           pending;
        bit           old_only;
        logic [255:0] old_word;
        logic [255:0] new_word;
    } lookup_t;

    lookup_t lookups [$];
    bit lookup_answers_on = 1'b0;
    logic [255:0] lookup_answers [int];
    int lookup_answer_from = NEVER;
    int lookup_cycles_max = 0;
    int lookups_answered = 0;
    int rule_breaks_allowed = 0;
    int rule_breaks_seen = 0;
    int last_rule_break_edge = NEVER;

    // Word that a TABLE_WRITE of this window leaves in the table
    function automatic logic [255:0] written_word(input logic [255:0] word);
        return word;
    endfunction

    function automatic void table_forget_all;
        for (int i = 0; i < 256; i++) begin
            known[i] = 1'b0;
            pending[i] = 1'b0;
            new_seen_at[i] = NEVER;
        end
    endfunction

    // A write that lands somewhere between now and its resolution
    function automatic void table_expect(input int index, input logic [255:0] word);
        if (pending[index]) table_settle(index);
        pending[index] = 1'b1;
        pending_word[index] = word;
        new_seen_at[index] = NEVER;
    endfunction

    function automatic void table_settle(input int index);
        if (pending[index]) begin
            shadow[index] = pending_word[index];
            known[index] = 1'b1;
            pending[index] = 1'b0;
        end
    endfunction

    // Either word may stand after a reset that caught the write
    function automatic void table_unsure(input int index);
        known[index] = 1'b0;
        pending[index] = 1'b0;
    endfunction

    function automatic bit word_allowed(input int index, input logic [255:0] word, input int edge_sampled);
        if (pending[index]) begin
            if (word === pending_word[index]) return 1'b1;
            if (known[index] && word === shadow[index] && new_seen_at[index] > edge_sampled) return 1'b1;
            return !known[index] && new_seen_at[index] > edge_sampled;
        end
        return !known[index] || word === shadow[index];
    endfunction

    function automatic void note_word_seen(input int index, input logic [255:0] word, input int edge_sampled);
        if (pending[index] && word === pending_word[index] && edge_sampled < new_seen_at[index])
            new_seen_at[index] = edge_sampled;
    endfunction

    // Table writes seen at the ports. The acceptance of the command opens the
    // window in which either word may be seen. For TABLE_WRITE the window is
    // closed by the rise of irq for TABLE_DONE, and also by bvalid when no two
    // lookups came back to back since the acceptance. Inside a burst of
    // lookups the write waits for a cycle without one, so every lookup of an
    // unbroken run since the acceptance still sees the old word.
    localparam int HOOK_NONE = 0;
    localparam int HOOK_WRITE = 1;
    localparam int HOOK_CLEAR = 2;
    localparam int HOOK_COMMIT = 3;

    int           hook_kind = HOOK_NONE;
    int           hook_index = 0;
    logic [255:0] hook_word = '0;
    logic [31:0]  hook_command = '0;
    bit           hook_address_done = 1'b0;
    bit           hook_data_done = 1'b0;
    bit           hook_accepted = 1'b0;
    int           hook_accept_edge = NEVER;
    bit           hook_rule_kept = 1'b1;
    bit           hook_unbroken = 1'b0;
    bit           hook_done_irq = 1'b0;
    int           hook_response_edge = NEVER;
    int           hook_done_edge = NEVER;

    function automatic void hook_arm(input int kind, input int index, input logic [255:0] word,
                                     input int command);
        hook_kind = kind;
        hook_index = index;
        hook_word = word;
        hook_command = 32'h1 << command;
        hook_address_done = 1'b0;
        hook_data_done = 1'b0;
        hook_accepted = 1'b0;
        hook_accept_edge = NEVER;
        hook_rule_kept = 1'b1;
        hook_unbroken = 1'b0;
        hook_done_irq = 1'b0;
        hook_response_edge = NEVER;
        hook_done_edge = NEVER;
    endfunction

    function automatic void hook_close;
        if (debug) progress($sformatf("hook index %0d settled at %0d", hook_index, sample_edge));
        table_settle(hook_index);
        hook_kind = HOOK_NONE;
    endfunction

    function automatic void hook_sample(input bit back_to_back);
        if (hook_kind == HOOK_NONE) return;
        if (!hook_accepted && s_axi_edge) begin
            if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == REG_CTRL)
                hook_address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1 && (s_axi_wdata & hook_command) != 0)
                hook_data_done = 1'b1;
            if (hook_address_done && hook_data_done) begin
                if (debug) progress($sformatf("hook %0d index %0d accepted at %0d", hook_kind, hook_index, sample_edge));
                hook_accepted = 1'b1;
                hook_accept_edge = sample_edge;
                hook_unbroken = 1'b1;
                if (hook_kind == HOOK_CLEAR) begin
                    for (int i = 0; i < 256; i++) table_expect(i, '0);
                end else begin
                    table_expect(hook_index, hook_word);
                end
            end
            return;
        end
        if (hook_kind != HOOK_WRITE || !hook_accepted) return;
        if (back_to_back) hook_rule_kept = 1'b0;
        if (s_lookup_valid !== 1'b1) hook_unbroken = 1'b0;
        if (hook_done_irq && irq_rise_edge == sample_edge) begin
            hook_done_edge = sample_edge - 1;
            hook_close();
            return;
        end
        if (s_axi_bvalid === 1'b1 && hook_response_edge == NEVER) begin
            hook_response_edge = sample_edge - 1;
            if (hook_rule_kept) hook_close();
        end
    endfunction

    // ------------------------------------------------------------------
    // Sampling and checks at every edge

    int irq_rise_edge = NEVER;
    int irq_rises = 0;
    bit axi_edge_log [0:1023];
    int axi_edge_mark = NEVER;
    int axi_edges_since_mark = 0;
    int irq_low_from = NEVER;
    bit irq_held_low = 1'b0;
    int irq_low_to = NEVER;

    function automatic void sample_outputs;
        logic [39:0] axi_outputs;
        bit back_to_back;
        sample_edge = edge_count + 1;
        s_axi_edge = axi_clk_en;
        axi_edge_log[sample_edge % 1024] = s_axi_edge;
        s_lookup_word = lookup_word;
        s_lookup_word_valid = lookup_word_valid;
        s_awready = s_axi_awready;
        s_wready = s_axi_wready;
        s_bvalid = s_axi_bvalid;
        s_bresp = s_axi_bresp;
        s_arready = s_axi_arready;
        s_rvalid = s_axi_rvalid;
        s_rdata = s_axi_rdata;
        s_rresp = s_axi_rresp;
        s_lookup_valid = lookup_valid;
        s_lookup_index = lookup_index;

        back_to_back = lookup_valid === 1'b1 && previous_lookup;
        axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                       s_axi_rvalid, s_axi_rdata[31:0], s_axi_rresp};
        if (checks_on) begin
            // AXI outputs and irq change only on axi_clk edges
            if (!previous_edge_axi && (axi_outputs !== axi_outputs_before || irq !== s_irq))
                fail("AXI output or irq changed on an edge without axi_clk");
            check_lookup_answer();
            if (back_to_back) begin
                rule_breaks_seen++;
                last_rule_break_edge = sample_edge;
                if (rule_breaks_allowed == 0)
                    fail("the bench broke the lookup rule (two lookups in a row)");
            end
        end
        if (irq === 1'b1 && s_irq !== 1'b1 && checks_on) begin
            irq_rise_edge = sample_edge;
            irq_rises++;
            irq_rose();
        end
        if (s_axi_edge && sample_edge > axi_edge_mark) axi_edges_since_mark++;
        // irq is held low until the third axi_clk edge after R2 of an AXI reset
        if (irq_held_low) begin
            if (irq !== 1'b0) begin
                fail($sformatf("irq high before the third axi_clk edge after R2 = %0d of an AXI reset",
                               axi_edge_mark));
                irq_held_low = 1'b0;
            end
            if (axi_edges_since_mark >= 3) irq_held_low = 1'b0;
        end
        if (sample_edge >= irq_low_from && sample_edge <= irq_low_to && irq !== 1'b0)
            fail("irq is not low during the AXI reset");
        s_irq = irq;
        axi_outputs_before = axi_outputs;
        previous_edge_axi = s_axi_edge;
        previous_lookup = (lookup_valid === 1'b1);
        hook_sample(back_to_back);

        if (checks_on && lookup_valid === 1'b1 && sample_edge >= lookup_answer_from) begin
            lookup_t entry;
            entry.edge_sampled = sample_edge;
            entry.index = lookup_index;
            entry.known = known[lookup_index];
            entry.pending = pending[lookup_index];
            entry.old_only = hook_kind == HOOK_WRITE && hook_accepted && hook_unbroken
                             && sample_edge > hook_accept_edge
                             && hook_index == int'(lookup_index) && pending[lookup_index];
            entry.old_word = shadow[lookup_index];
            entry.new_word = pending_word[lookup_index];
            lookups.push_back(entry);
        end
    endfunction

    function automatic void check_lookup_answer;
        if (s_lookup_word_valid !== 1'b1) begin
            if (s_lookup_word_valid !== 1'b0)
                fail("lookup_word_valid is unknown");
            else if (s_lookup_word !== '0)
                fail("lookup_word is not zero while lookup_word_valid is low");
            if (lookups.size() > 0 && lookups[0].edge_sampled + LOOKUP_LATENCY <= sample_edge) begin
                fail($sformatf("lookup of index %0d sampled at edge %0d not answered",
                               lookups[0].index, lookups[0].edge_sampled));
                void'(lookups.pop_front());
            end
            return;
        end
        if (lookups.size() == 0) begin
            fail("lookup_word_valid without a lookup");
            return;
        end
        begin
            lookup_t entry;
            int latency;
            bit good;
            entry = lookups.pop_front();
            latency = sample_edge - entry.edge_sampled;
            if (latency > lookup_cycles_max) lookup_cycles_max = latency;
            lookups_answered++;
            if (lookup_answers_on) lookup_answers[entry.edge_sampled] = s_lookup_word;
            if (latency != LOOKUP_LATENCY)
                fail($sformatf("lookup of index %0d sampled at edge %0d answered after %0d cycles",
                               entry.index, entry.edge_sampled, latency));
            if (entry.old_only) begin
                good = !entry.known || s_lookup_word === entry.old_word;
            end else if (entry.pending) begin
                good = (s_lookup_word === entry.new_word)
                    || (entry.known && s_lookup_word === entry.old_word
                        && new_seen_at[entry.index] > entry.edge_sampled)
                    || (!entry.known && new_seen_at[entry.index] > entry.edge_sampled);
                if (s_lookup_word === entry.new_word && entry.edge_sampled < new_seen_at[entry.index])
                    new_seen_at[entry.index] = entry.edge_sampled;
            end else begin
                good = !entry.known || s_lookup_word === entry.old_word;
            end
            if (!good)
                fail($sformatf("lookup of index %0d sampled at edge %0d returned %h, expected %h%s",
                               entry.index, entry.edge_sampled, s_lookup_word,
                               entry.pending && !entry.old_only ? entry.new_word : entry.old_word,
                               entry.old_only ? " (the old word, since the write waits for a cycle without a lookup)"
                               : entry.pending ? " (or the old word before the new one is seen)" : ""));
        end
    endfunction

    // ------------------------------------------------------------------
    // axi_clk_en: every other cycle, with optional random stops

    bit en_hold_low = 1'b0;
    bit en_random_stops = 1'b0;
    int en_stop_left = 0;
    int en_stop_percent = 4;
    int en_stop_max = 40;

    always @(drive_event) begin
        if (en_hold_low) begin
            axi_clk_en <= 1'b0;
        end else if (en_stop_left > 0) begin
            en_stop_left--;
            axi_clk_en <= 1'b0;
        end else if (axi_clk_en) begin
            axi_clk_en <= 1'b0;
        end else begin
            axi_clk_en <= 1'b1;
            if (en_random_stops && $urandom_range(99) < en_stop_percent)
                en_stop_left = $urandom_range(en_stop_max, 1);
        end
    end

    // ------------------------------------------------------------------
    // Front end and detector

    bit       fe_busy = 1'b0;
    int       fe_dataset = ALPHA;
    bit [2:0] fe_streams = 3'b000;
    bit       fe_interleave = 1'b0;
    int       fe_gap_percent = 0;
    int       fe_other_percent = 0;
    int       fe_sync_inside_percent = 0;
    int       fe_presync = 0;
    int       fe_latency = 0;
    int       fe_missing_cycle = -1;
    int       fe_next [0:2];
    int       fe_presync_left [0:2];
    int       fe_done_edge [0:2];
    bit       det_scheduled [0:255];
    bit [1:0] det_value [0:255];
    bit       det_value_valid [0:255];

    initial begin
        for (int i = 0; i < 256; i++) det_scheduled[i] = 1'b0;
    end

    always @(drive_event) begin
        int cycle;
        int slot;
        int stream;
        cycle = edge_count + 1;
        slot = cycle % 256;

        if (det_scheduled[slot]) begin
            det_valid <= det_value_valid[slot];
            det_decision <= det_value[slot];
            det_scheduled[slot] = 1'b0;
        end else begin
            det_valid <= 1'($urandom_range(1));
            det_decision <= 2'($urandom_range(3));
        end

        stream = -1;
        if (fe_busy) begin
            if ($urandom_range(99) < fe_gap_percent) begin
                stream = -1;
            end else if ($urandom_range(99) < fe_other_percent) begin
                stream = 3;
            end else begin
                for (int s = 0; s < 3; s++) begin
                    if (fe_streams[s] && fe_next[s] < WINDOW_CYCLES && stream < 0) stream = s;
                end
                if (fe_interleave) begin
                    int pick;
                    pick = $urandom_range(2);
                    if (fe_streams[pick] && fe_next[pick] < WINDOW_CYCLES) stream = pick;
                end
            end
        end

        if (stream < 0) begin
            fe_valid <= fe_busy ? 1'b0 : 1'($urandom_range(1));
            fe_track <= fe_busy ? 2'($urandom_range(3)) : 2'd3;
            fe_sync <= 1'($urandom_range(1));
            fe_sample0 <= 8'($urandom);
            fe_sample1 <= 8'($urandom);
        end else if (stream == 3) begin
            int tag;
            tag = $urandom_range(3);
            if (tag < 3 && fe_streams[tag]) tag = 3;
            fe_valid <= 1'b1;
            fe_track <= 2'(tag);
            fe_sync <= 1'($urandom_range(1));
            fe_sample0 <= 8'($urandom);
            fe_sample1 <= 8'($urandom);
        end else if (fe_presync_left[stream] > 0) begin
            // same tag before the sync: not part of the window
            fe_presync_left[stream]--;
            fe_valid <= 1'b1;
            fe_track <= 2'(stream);
            fe_sync <= 1'b0;
            fe_sample0 <= 8'($urandom);
            fe_sample1 <= 8'($urandom);
        end else begin
            logic [51:0] line;
            int n;
            n = fe_next[stream];
            line = windows[fe_dataset * WINDOW_CYCLES + n];
            fe_valid <= 1'b1;
            fe_track <= 2'(stream);
            fe_sync <= (n == 0) || ($urandom_range(99) < fe_sync_inside_percent);
            fe_sample0 <= line[16 * stream +: 8];
            fe_sample1 <= line[16 * stream + 8 +: 8];
            if (stream == 0) begin
                int later;
                later = (cycle + fe_latency) % 256;
                if (fe_latency == 0) begin
                    det_valid <= (n != fe_missing_cycle);
                    det_decision <= line[49:48];
                end else begin
                    det_scheduled[later] = 1'b1;
                    det_value[later] = line[49:48];
                    det_value_valid[later] = (n != fe_missing_cycle);
                end
            end
            fe_next[stream] = n + 1;
            if (n + 1 == WINDOW_CYCLES) begin
                fe_done_edge[stream] = cycle + (stream == 0 ? fe_latency : 0);
                if (!((fe_streams[0] && fe_next[0] < WINDOW_CYCLES)
                      || (fe_streams[1] && fe_next[1] < WINDOW_CYCLES)
                      || (fe_streams[2] && fe_next[2] < WINDOW_CYCLES)))
                    fe_busy = 1'b0;
            end
        end
    end

    task automatic fe_start(input int dataset, input bit [2:0] streams, input int latency);
        fe_dataset = dataset;
        fe_streams = streams;
        fe_latency = latency;
        for (int s = 0; s < 3; s++) begin
            fe_next[s] = 0;
            fe_presync_left[s] = fe_presync;
            fe_done_edge[s] = NEVER;
        end
        fe_busy = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // AXI master, acting on the axi_clk edges

    bit axi_lock = 1'b0;
    int axi_ready_delay_max = 0;
    int axi_accept_edge = 0;
    int axi_response_edge = 0;

    task automatic axi_acquire;
        while (axi_lock) @(drive_event);
        axi_lock = 1'b1;
    endtask

    task automatic axi_release;
        axi_lock = 1'b0;
    endtask

    task automatic wait_axi_sample;
        do @(sample_event); while (!s_axi_edge);
    endtask

    task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, output logic [1:0] response);
        bit address_done;
        bit data_done;
        int delay;
        axi_acquire();
        do @(drive_event); while (!edge_was_axi);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = 3'($urandom);
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        delay = axi_ready_delay_max == 0 ? 0 : $urandom_range(axi_ready_delay_max);
        s_axi_bready = (delay == 0);
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            wait_axi_sample();
            if (s_awready === 1'b1 && s_axi_awvalid) address_done = 1'b1;
            if (s_wready === 1'b1 && s_axi_wvalid) data_done = 1'b1;
            if (s_bvalid === 1'b1) fail("bvalid before the write was accepted");
            axi_accept_edge = sample_edge;
            @(drive_event);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
        end
        axi_response_edge = NEVER;
        forever begin
            wait_axi_sample();
            if (s_bvalid === 1'b1 && axi_response_edge == NEVER) axi_response_edge = sample_edge - 1;
            if (s_bvalid === 1'b1 && s_axi_bready) begin
                response = s_bresp;
                break;
            end
            @(drive_event);
            if (s_bvalid === 1'b1) begin
                if (delay > 0) delay--;
                if (delay == 0) s_axi_bready = 1'b1;
            end
        end
        @(drive_event);
        s_axi_bready = 1'b0;
        axi_release();
    endtask

    task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response);
        int delay;
        axi_acquire();
        do @(drive_event); while (!edge_was_axi);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        s_axi_arprot = 3'($urandom);
        delay = axi_ready_delay_max == 0 ? 0 : $urandom_range(axi_ready_delay_max);
        s_axi_rready = (delay == 0);
        forever begin
            wait_axi_sample();
            if (s_rvalid === 1'b1) fail("rvalid before the read was accepted");
            if (s_arready === 1'b1) break;
            @(drive_event);
        end
        axi_accept_edge = sample_edge;
        @(drive_event);
        s_axi_arvalid = 1'b0;
        axi_response_edge = NEVER;
        forever begin
            wait_axi_sample();
            if (s_rvalid === 1'b1 && axi_response_edge == NEVER) axi_response_edge = sample_edge - 1;
            if (s_rvalid === 1'b1 && s_axi_rready) begin
                data = s_rdata;
                response = s_rresp;
                break;
            end
            @(drive_event);
            if (s_rvalid === 1'b1) begin
                if (delay > 0) delay--;
                if (delay == 0) s_axi_rready = 1'b1;
            end
        end
        @(drive_event);
        s_axi_rready = 1'b0;
        axi_release();
    endtask

    logic [4:0] irq_enable_shadow = '0;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        axi_write_raw(address, data, strobe, response);
        if (response !== 2'b00)
            fail($sformatf("write of %h to %h answered %b", data, address, response));
        else if (address[11:2] == REG_IRQ_ENABLE[11:2] && strobe[0])
            irq_enable_shadow = data[4:0];
    endtask

    // A pending cause that is enabled has reached irq by the time its read is answered
    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read_raw(address, data, response);
        if (response !== 2'b00)
            fail($sformatf("read of %h answered %b", address, response));
        if ($isunknown(data))
            fail($sformatf("read of %h returned unknown bits %h", address, data));
        if (address[11:2] == REG_IRQ_STATUS[11:2] && response === 2'b00
            && (data[4:0] & irq_enable_shadow) != 0 && irq !== 1'b1)
            fail($sformatf("irq low with causes %b pending and enabled", data[4:0] & irq_enable_shadow));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           what, address, data, expected, mask));
    endtask

    // ------------------------------------------------------------------
    // Interrupt service for pass timing

    bit irq_service_passes = 1'b0;
    bit irq_clear_pending = 1'b0;
    int pass_mark_edge = NEVER;
    int pass_cycles_max = 0;
    int passes_timed = 0;
    int passes_expected = 0;

    function automatic void irq_rose;
        if (irq_service_passes) begin
            if (pass_mark_edge != NEVER) begin
                int cycles;
                cycles = irq_rise_edge - pass_mark_edge;
                if (cycles > pass_cycles_max) pass_cycles_max = cycles;
                if (cycles > PASS_CYCLES_GOAL)
                    fail($sformatf("pass took %0d cycles, more than %0d", cycles, PASS_CYCLES_GOAL));
                passes_timed++;
            end
            pass_mark_edge = irq_rise_edge;
            irq_clear_pending = 1'b1;
        end
    endfunction

    initial begin
        forever begin
            @(drive_event);
            if (irq_clear_pending) begin
                irq_clear_pending = 1'b0;
                write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PASS_DONE);
            end
        end
    end

    // ------------------------------------------------------------------
    // Lookup traffic

    localparam int LOOKUP_OFF = 0;
    localparam int LOOKUP_DENSE = 1;
    localparam int LOOKUP_RANDOM = 2;
    localparam int LOOKUP_BURST = 3;
    localparam int LOOKUP_SWEEP = 4;

    int lookup_mode = LOOKUP_OFF;
    int lookup_focus = -1;
    int lookup_focus_percent = 0;
    int lookup_sweep_next = 0;
    int lookup_force_edge = NEVER;
    int lookup_script [int];

    always @(drive_event) begin
        bit issue;
        bit scripted;
        issue = 1'b0;
        case (lookup_mode)
            LOOKUP_DENSE:  issue = !lookup_valid;
            LOOKUP_RANDOM: issue = !lookup_valid && $urandom_range(99) < 40;
            LOOKUP_BURST:  issue = 1'b1;
            LOOKUP_SWEEP:  issue = !lookup_valid && lookup_sweep_next < 256;
            default:       issue = 1'b0;
        endcase
        if (!checks_on) issue = 1'b0;
        if (edge_count + 1 == lookup_force_edge) issue = 1'b1;
        scripted = lookup_script.exists(edge_count + 1);
        if (scripted) issue = 1'b1;
        lookup_valid <= issue;
        if (scripted) begin
            lookup_index <= 8'(lookup_script[edge_count + 1]);
            lookup_script.delete(edge_count + 1);
        end else if (lookup_mode == LOOKUP_SWEEP && issue) begin
            lookup_index <= 8'(lookup_sweep_next);
            lookup_sweep_next++;
        end else if (lookup_focus >= 0 && $urandom_range(99) < lookup_focus_percent) begin
            lookup_index <= 8'(lookup_focus);
        end else begin
            lookup_index <= 8'($urandom);
        end
    end

    task automatic lookup_drain;
        lookup_mode = LOOKUP_OFF;
        repeat (LOOKUP_LATENCY + 3) @(drive_event);
    endtask

    // ------------------------------------------------------------------
    // Resets

    int reset_f1 = 0;
    int reset_r1 = 0;

    task automatic core_reset_assert;
        @(drive_event);
        rst_n = 1'b0;
        reset_f1 = edge_count + 1;
        lookup_answer_from = NEVER;
        irq_enable_shadow = '0;
        // a lookup sampled at F1 - 1 would be answered at the first reset edge
        while (lookups.size() > 0 && lookups[lookups.size() - 1].edge_sampled >= reset_f1 - 1)
            void'(lookups.pop_back());
    endtask

    task automatic core_reset_release;
        @(drive_event);
        rst_n = 1'b1;
        reset_r1 = edge_count + 1;
        lookup_answer_from = reset_r1 + 2;
    endtask

    task automatic power_up;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        repeat (12) @(drive_event);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        reset_r1 = edge_count + 1;
        lookup_answer_from = reset_r1 + 2;
        repeat (10) @(drive_event);
        checks_on = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Table access through the window

    task automatic wait_table_idle(input string what);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_register(REG_STATUS, status);
            polls++;
            if (polls > 2000) begin
                fail($sformatf("%s: TABLE_BUSY never dropped", what));
                return;
            end
        end while (status[1]);
    endtask

    task automatic table_write(input int index, input logic [255:0] word);
        table_write_as(index, word, written_word(word));
    endtask

    // The window word, and the word that the table must then hold
    task automatic table_write_as(input int index, input logic [255:0] word, input logic [255:0] stored);
        if (debug) progress($sformatf("table write %0d: %h", index, word));
        write_register(REG_TABLE_INDEX, 32'(index));
        for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), word[32 * i +: 32]);
        table_write_command(index, stored);
    endtask

    bit table_done_watch = 1'b0;

    task automatic table_write_command(input int index, input logic [255:0] stored);
        logic [1:0] response;
        if (table_done_watch) begin
            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE);
            wait_irq_low("TABLE_WRITE with TABLE_DONE cleared");
        end
        hook_arm(HOOK_WRITE, index, stored, TABLE_WRITE);
        hook_done_irq = table_done_watch;
        axi_write_raw(REG_CTRL, 32'h1 << TABLE_WRITE, 4'hF, response);
        if (response !== 2'b00) fail("TABLE_WRITE answered an error");
        if (hook_kind != HOOK_NONE && hook_rule_kept)
            fail("TABLE_WRITE answered with the lookup rule kept, but the table model is still open");
        if (table_done_watch) wait_table_done("TABLE_WRITE");
        hook_kind = HOOK_NONE;
        table_settle(index);
        wait_table_idle("TABLE_WRITE");
    endtask

    task automatic wait_irq_low(input string what);
        int waited;
        waited = 0;
        while (irq !== 1'b0 && waited < 16) begin
            @(sample_event);
            waited++;
        end
        if (irq !== 1'b0) fail($sformatf("%s: irq still high after its causes were cleared", what));
    endtask

    // irq rise for TABLE_DONE, with every other cause clear
    task automatic wait_table_done(input string what);
        int waited;
        waited = 0;
        while (irq !== 1'b1 && waited < 400) begin
            @(sample_event);
            waited++;
        end
        if (irq !== 1'b1) fail($sformatf("%s: irq never rose for TABLE_DONE", what));
    endtask

    task automatic table_read(input int index, output logic [255:0] word);
        logic [31:0] data;
        write_register(REG_TABLE_INDEX, 32'(index));
        write_register(REG_CTRL, 32'h1 << TABLE_READ);
        wait_table_idle("TABLE_READ");
        for (int i = 0; i < 8; i++) begin
            read_register(REG_TABLE_WINDOW + 12'(4 * i), data);
            word[32 * i +: 32] = data;
        end
    endtask

    task automatic table_check(input int index, input string what);
        logic [255:0] word;
        table_read(index, word);
        if (!word_allowed(index, word, sample_edge))
            fail($sformatf("%s: table word %0d reads %h, expected %h", what, index, word,
                           pending[index] ? pending_word[index] : shadow[index]));
        note_word_seen(index, word, sample_edge);
    endtask

    task automatic table_clear;
        hook_arm(HOOK_CLEAR, 0, '0, TABLE_CLEAR);
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        wait_table_idle("TABLE_CLEAR");
        hook_kind = HOOK_NONE;
        for (int i = 0; i < 256; i++) table_settle(i);
    endtask

    // ------------------------------------------------------------------
    // Capture and calibration

    int traffic_level = 0;

    // Status polls and table reads while something runs
    task automatic background_traffic;
        int choice;
        logic [31:0] data;
        if (traffic_level == 0) begin
            repeat (40) @(drive_event);
            return;
        end
        choice = $urandom_range(9);
        if (choice < 5) begin
            read_register(REG_STATUS, data);
        end else if (choice < 7) begin
            read_register(REG_COUNTS, data);
        end else begin
            int index;
            index = $urandom_range(255);
            if (index != current_cal_index || !calibrating) table_check(index, "background read");
        end
        repeat ($urandom_range(traffic_level * 60, 10)) @(drive_event);
    endtask

    int current_cal_index = -1;
    bit calibrating = 1'b0;

    task automatic capture(input int dataset, input bit [2:0] streams, input int latency,
                           input bit expect_missing = 1'b0);
        logic [31:0] status;
        int polls;
        progress($sformatf("capture of data set %0d, streams %b, latency %0d", dataset, streams, latency));
        if (streams[0]) write_register(REG_DET_LATENCY, 32'(latency));
        write_register(REG_CTRL, 32'(streams));
        read_register(REG_STATUS, status);
        if (status[4:2] !== streams)
            fail($sformatf("ARMED reads %b after arming %b", status[4:2], streams));
        if ((status[7:5] & streams) !== 3'b000)
            fail("COMPLETE still set for an armed stream");
        fe_start(dataset, streams, latency);
        polls = 0;
        forever begin
            background_traffic();
            read_register(REG_STATUS, status);
            if ((status[7:5] & streams) == streams) break;
            polls++;
            if (polls > 4000) begin
                fail("capture never completed");
                break;
            end
        end
        if (fe_busy) fail("COMPLETE set before the window was sent");
        if (status[4:2] !== 3'b000) fail($sformatf("ARMED still %b after completion", status[4:2]));

        // CAPTURE_DONE, with the other events cleared, alone drives irq
        write_register(REG_IRQ_STATUS, (32'h1 << IRQ_PASS_DONE) | (32'h1 << IRQ_CAL_DONE) | (32'h1 << IRQ_TABLE_DONE));
        read_register(REG_IRQ_STATUS, status);
        if (!status[IRQ_CAPTURE_DONE]) fail("CAPTURE_DONE not raised by a completed capture");
        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_CAPTURE_DONE);
        read_register(REG_IRQ_STATUS, status);
        if (status[IRQ_CAPTURE_DONE]) fail("CAPTURE_DONE not cleared by writing 1");
        if ((status[4:0] & irq_enable_shadow) == 0) wait_irq_low("CAPTURE_DONE cleared");
    endtask

    // Each pending cause drives irq through its own enable bit
    task automatic check_irq_bits(input string what);
        logic [31:0] pending_causes;
        logic [4:0] saved;
        saved = irq_enable_shadow;
        read_register(REG_IRQ_STATUS, pending_causes);
        for (int i = 0; i < 5; i++) begin
            int waited;
            write_register(REG_IRQ_ENABLE, 32'h1 << i);
            waited = 0;
            while (irq !== pending_causes[i] && waited < 16) begin
                @(sample_event);
                waited++;
            end
            if (irq !== pending_causes[i])
                fail($sformatf("%s: irq is %b with only cause %0d enabled, which reads %b", what, irq, i,
                               pending_causes[i]));
        end
        write_register(REG_IRQ_ENABLE, 32'(saved));
    endtask

    typedef struct {
        int index;
        int passes;
        bit from_stored;
        int shift;
        int upper_offset;
        int lower_offset;
        logic [23:0] target;
        int mode;
        logic [255:0] word;
        int baseline;
        int replay;
        int outcome;
        logic [255:0] after;
    } calibration_t;

    function automatic calibration_t calibration_case(input int dataset, input int record);
        calibration_t c;
        logic [255:0] settings;
        logic [255:0] expected;
        settings = case_line(dataset, record, 0);
        c.index = int'(settings[7:0]);
        c.passes = int'(settings[11:8]);
        c.from_stored = settings[12];
        c.shift = int'(settings[20:16]);
        c.upper_offset = int'(settings[29:24]);
        c.lower_offset = int'(settings[37:32]);
        c.target = settings[63:40];
        c.mode = int'(settings[65:64]);
        c.word = case_line(dataset, record, 1);
        expected = case_line(dataset, record, 2 + taps - 8);
        c.baseline = int'(expected[13:0]);
        c.replay = int'(expected[29:16]);
        c.outcome = int'(expected[33:32]);
        c.after = case_line(dataset, record, 7 + taps - 8);
        return c;
    endfunction

    // A record's stored word is the word that the table holds once written
    task automatic calibration_setup(input calibration_t c);
        if (c.mode == 0) table_write(c.index, '0);
        else if (c.mode == 1) table_write_as(c.index, c.word, c.word);
        write_register(REG_CAL_INDEX, 32'(c.index));
        write_register(REG_CAL_CONFIG, 32'((c.passes - 1) | (int'(c.from_stored) << 4) | (c.shift << 8)));
        write_register(REG_OFFSETS, 32'(c.upper_offset | (c.lower_offset << 8)));
        write_register(REG_TARGET, 32'(c.target));
    endtask

    int cal_start_edge = 0;

    task automatic calibration_start(input calibration_t c, input logic [31:0] other_commands = '0);
        logic [1:0] response;
        current_cal_index = c.index;
        calibrating = 1'b1;
        if (c.outcome == OUTCOME_COMMITTED) hook_arm(HOOK_COMMIT, c.index, c.after, CAL_START);
        axi_write_raw(REG_CTRL, (32'h1 << CAL_START) | other_commands, 4'hF, response);
        if (response !== 2'b00) fail("CAL_START answered an error");
        cal_start_edge = axi_accept_edge;
        if (irq_service_passes) begin
            pass_mark_edge = axi_accept_edge;
            passes_expected += c.passes + 2;
        end
    endtask

    // Waits for CAL_BUSY to drop while the background traffic goes on
    task automatic calibration_wait(input calibration_t c, output logic [31:0] status);
        int polls;
        int last_pass;
        last_pass = 0;
        polls = 0;
        forever begin
            background_traffic();
            read_register(REG_STATUS, status);
            if (!status[0]) break;
            if (int'(status[15:12]) < last_pass)
                fail($sformatf("PASS went back from %0d to %0d", last_pass, status[15:12]));
            last_pass = int'(status[15:12]);
            if (last_pass > c.passes && last_pass != 9)
                fail($sformatf("PASS shows %0d with %0d fit passes", last_pass, c.passes));
            polls++;
            if (polls > 20000) begin
                fail("calibration never finished");
                break;
            end
        end
        // lookups sampled from here on see the committed word
        hook_kind = HOOK_NONE;
        table_settle(c.index);
        calibrating = 1'b0;
    endtask

    task automatic calibration_check(input calibration_t c, input logic [31:0] status,
                                     input int outcome, input string what);
        logic [31:0] counts;
        logic [31:0] irq_status;
        read_register(REG_COUNTS, counts);
        if (int'(counts[13:0]) != c.baseline || int'(counts[29:16]) != c.replay)
            fail($sformatf("%s: counts %0d/%0d, expected baseline %0d and replay %0d", what,
                           counts[13:0], counts[29:16], c.baseline, c.replay));
        if (int'(status[9:8]) != outcome)
            fail($sformatf("%s: OUTCOME %0d, expected %0d", what, status[9:8], outcome));
        read_register(REG_IRQ_STATUS, irq_status);
        if (!irq_status[IRQ_CAL_DONE]) fail($sformatf("%s: CAL_DONE not raised", what));
        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_CAL_DONE);
        if (outcome == c.outcome && known[c.index] && shadow[c.index] !== c.after)
            fail($sformatf("%s: the bench's table word differs from the case", what));
        table_check(c.index, what);
    endtask

    task automatic calibration(input int dataset, input int record);
        calibration_run(calibration_case(dataset, record),
                        $sformatf("calibration %0d of data set %0d", record, dataset));
    endtask

    task automatic calibration_run(input calibration_t c, input string what);
        logic [31:0] status;
        progress(what);
        calibration_setup(c);
        calibration_start(c);
        calibration_wait(c, status);
        calibration_check(c, status, c.outcome, what);
    endtask

    `include "atic_reference.svh"

    // ------------------------------------------------------------------
    // Tests

    task automatic boot;
        power_up();
        taps_from_id();
        table_forget_all();
        table_clear();
    endtask

    task automatic test_workload;
        traffic_level = 1;
        lookup_focus_percent = 40;
        lookup_mode = LOOKUP_DENSE;
        boot();
        irq_service_passes = 1'b1;
        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS_DONE);
        fe_gap_percent = 3;
        fe_other_percent = 3;
        fe_presync = 5;

        lookup_focus = 37;
        capture(ALPHA, 3'b111, case_latency(ALPHA));
        calibration(ALPHA, 0);
        calibration(ALPHA, 1);

        lookup_focus = 5;
        capture(BETA, 3'b111, case_latency(BETA));
        calibration(BETA, 0);
        calibration(BETA, 1);

        lookup_drain();
        if (passes_timed != passes_expected)
            fail($sformatf("%0d passes timed, expected %0d", passes_timed, passes_expected));
        $display("FIGURE pass_cycles %0d", pass_cycles_max);
        $display("FIGURE lookup_cycles %0d", lookup_cycles_max);
        if (lookup_cycles_max > LOOKUP_CYCLES_GOAL)
            fail($sformatf("lookup latency %0d above %0d", lookup_cycles_max, LOOKUP_CYCLES_GOAL));
    endtask

    // Register defaults, masks, strobes and unmapped addresses
    task automatic check_registers;
        logic [11:0] unmapped [0:6];
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL default");
        expect_register(REG_CAL_INDEX, 32'hFFFF_FFFF, 32'h0, "CAL_INDEX default");
        expect_register(REG_CAL_CONFIG, 32'hFFFF_FFFF, 32'h0, "CAL_CONFIG default");
        expect_register(REG_OFFSETS, 32'hFFFF_FFFF, 32'h0, "OFFSETS default");
        expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h0, "TARGET default");
        expect_register(REG_DET_LATENCY, 32'hFFFF_FFFF, 32'h0, "DET_LATENCY default");
        expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS default");
        expect_register(REG_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS default");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS default");
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE default");
        expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR default");
        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "TEST_CONTROL default");
        expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "TABLE_INDEX default");
        for (int i = 0; i < 8; i++)
            expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "TABLE_WINDOW default");

        // writable bits
        write_register(REG_CAL_INDEX, 32'hFFFF_FFFF);
        expect_register(REG_CAL_INDEX, 32'hFFFF_FFFF, 32'h0000_00FF, "CAL_INDEX bits");
        write_register(REG_CAL_CONFIG, 32'hFFFF_FFFF);
        expect_register(REG_CAL_CONFIG, 32'hFFFF_FFFF, 32'h0000_1F17, "CAL_CONFIG bits");
        write_register(REG_OFFSETS, 32'hFFFF_FFFF);
        expect_register(REG_OFFSETS, 32'hFFFF_FFFF, 32'h0000_3F3F, "OFFSETS bits");
        write_register(REG_TARGET, 32'hFFFF_FFFF);
        expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h00FF_FFFF, "TARGET bits");
        write_register(REG_DET_LATENCY, 32'hFFFF_FFFF);
        expect_register(REG_DET_LATENCY, 32'hFFFF_FFFF, 32'h0000_007F, "DET_LATENCY bits");
        write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_001F, "IRQ_ENABLE bits");
        write_register(REG_TEST_CONTROL, 32'hFFFF_FFFF);
        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "TEST_CONTROL bits");
        write_register(REG_TABLE_INDEX, 32'hFFFF_FFFF);
        expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0000_00FF, "TABLE_INDEX bits");
        for (int i = 0; i < 8; i++) begin
            write_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hA5C3_0F00 ^ (32'h1111_1111 * i));
            expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, 32'hA5C3_0F00 ^ (32'h1111_1111 * i),
                            "TABLE_WINDOW bits");
        end
        write_register(REG_STATUS, 32'hFFFF_FFFF);
        write_register(REG_COUNTS, 32'hFFFF_FFFF);
        write_register(REG_ID, 32'h0);
        expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS is read-only");
        expect_register(REG_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS is read-only");
        expect_register(REG_ID, 32'hFFFF_00FF, 32'h4154_0001, "ID is read-only");
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
        if (irq !== 1'b0) fail("irq high with no cause");

        // byte strobes and ignored address bits
        write_register(REG_TARGET, 32'h0011_2233);
        write_register(REG_TARGET, 32'hFFAA_BBCC, 4'b0010);
        expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h0011_BB33, "TARGET with one byte strobed");
        write_register(REG_TARGET | 12'h3, 32'h0044_5566, 4'b0101);
        expect_register(REG_TARGET | 12'h2, 32'hFFFF_FFFF, 32'h0044_BB66, "TARGET with address bits 1:0 set");
        write_register(REG_IRQ_ENABLE, 32'h0);
        // a command bit acts only if its byte is strobed
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR, 4'b1101);
        expect_register(REG_STATUS, 32'h0000_0002, 32'h0, "TABLE_CLEAR without its byte strobed");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no command without its strobe");

        unmapped[0] = 12'h01C;
        unmapped[1] = 12'h038;
        unmapped[2] = 12'h03C;
        unmapped[3] = 12'h044;
        unmapped[4] = 12'h05C;
        unmapped[5] = 12'h080;
        unmapped[6] = 12'hFFC;
        for (int i = 0; i < 7; i++) begin
            write_register(unmapped[i], 32'hFFFF_FFFF);
            expect_register(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
        end

        write_register(REG_CAL_INDEX, 0);
        write_register(REG_CAL_CONFIG, 0);
        write_register(REG_OFFSETS, 0);
        write_register(REG_TARGET, 0);
        write_register(REG_DET_LATENCY, 0);
        write_register(REG_TABLE_INDEX, 0);
    endtask

    function automatic logic [255:0] random_word;
        logic [255:0] word;
        for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
        return word;
    endfunction

    task automatic expect_error_bits(input logic [3:0] expected, input string what);
        logic [31:0] data;
        read_register(REG_ERROR, data);
        if (data[3:0] !== expected)
            fail($sformatf("%s: ERROR reads %b, expected %b", what, data[3:0], expected));
        read_register(REG_IRQ_STATUS, data);
        if (data[IRQ_ERROR] !== (expected != 0))
            fail($sformatf("%s: IRQ_STATUS.ERROR is %b", what, data[IRQ_ERROR]));
        if (expected != 0) begin
            write_register(REG_ERROR, 32'(expected));
            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
            read_register(REG_ERROR, data);
            if (data[3:0] !== 4'b0000) fail($sformatf("%s: ERROR not cleared by writing 1", what));
        end
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                               input string what, output logic [31:0] status);
        int polls;
        polls = 0;
        forever begin
            read_register(REG_STATUS, status);
            if ((status & mask) == value) break;
            polls++;
            if (polls > limit) begin
                fail($sformatf("%s: STATUS %h never matched %h under %h", what, status, value, mask));
                break;
            end
            repeat (20) @(drive_event);
        end
    endtask

    // Layout of table words: whole words through the window, back through the
    // window and the lookup port, with spare bits and unused slots set
    task automatic test_layout;
        int indices [0:5];
        logic [255:0] word;
        indices[0] = 0;
        indices[1] = 255;
        indices[2] = 1;
        indices[3] = 128;
        indices[4] = 77;
        indices[5] = 254;
        lookup_mode = LOOKUP_RANDOM;
        lookup_focus_percent = 60;
        foreach (indices[i]) begin
            lookup_focus = indices[i];
            word = random_word();
            if (i == 0) word = {256{1'b1}};
            if (i == 1) word = {128{2'b01}};
            table_write(indices[i], word);
            repeat (12) @(drive_event);
            table_check(indices[i], "layout");
        end
        foreach (indices[i]) table_check(indices[i], "layout again");
        lookup_focus = -1;
    endtask

    task automatic test_basic;
        logic [31:0] status;
        power_up();
        check_registers();
        taps_from_id();
        table_forget_all();
        lookup_mode = LOOKUP_RANDOM;
        table_clear();
        test_layout();

        // gamma saturates the error and the taps, then commits into index 0
        lookup_focus_percent = 30;
        lookup_focus = 255;
        capture(GAMMA, 3'b111, case_latency(GAMMA));
        calibration(GAMMA, 0);
        lookup_focus = 0;
        begin
            calibration_t c;
            c = calibration_case(GAMMA, 1);
            progress("calibration 1 of data set 2, then irq cause by cause");
            calibration_setup(c);
            calibration_start(c);
            calibration_wait(c, status);
            check_irq_bits("after a calibration");
            calibration_check(c, status, c.outcome, "calibration 1 of data set 2");
        end
        // a refused TABLE_WRITE behind a TABLE_READ raises ERROR next to TABLE_DONE
        write_register(REG_CTRL, (32'h1 << TABLE_READ) | (32'h1 << TABLE_WRITE));
        wait_table_idle("TABLE_READ");
        check_irq_bits("after a refusal");
        expect_error_bits(4'b0100, "TABLE_WRITE behind TABLE_READ");
        expect_error_bits(4'b0000, "basic");
        lookup_drain();
    endtask

    // Detector latency 0 and 127, gaps, other tags and a missing decision
    task automatic test_detector;
        logic [31:0] data;
        boot();
        lookup_mode = LOOKUP_RANDOM;
        lookup_focus = 90;
        lookup_focus_percent = 30;
        traffic_level = 1;
        write_register(REG_IRQ_ENABLE, 32'h1F);

        fe_interleave = 1'b1;
        fe_gap_percent = 10;
        fe_other_percent = 10;
        fe_sync_inside_percent = 2;
        fe_presync = 3;
        capture(ALPHA, 3'b111, 0);
        expect_error_bits(4'b0000, "latency 0");
        calibration(ALPHA, 3);

        // main stream again, decisions 127 cycles late with one det_valid gap
        fe_interleave = 1'b0;
        fe_gap_percent = 20;
        fe_other_percent = 15;
        fe_missing_cycle = 1234;
        capture(ALPHA, 3'b001, 127);
        fe_missing_cycle = -1;
        expect_error_bits(4'b1000, "latency 127 with a det_valid gap");
        calibration(ALPHA, 3);

        // DET_LATENCY holds while the main stream is armed
        write_register(REG_CTRL, 32'h1 << ARM_MAIN);
        write_register(REG_DET_LATENCY, 32'd5);
        expect_register(REG_DET_LATENCY, 32'hFF, 32'd127, "DET_LATENCY while armed");
        lookup_drain();
    endtask

    // axi_clk_en stopped at random, both phases, slow ready
    task automatic test_axi_phase;
        logic [31:0] data;
        logic [31:0] status;
        int first_cleared;
        int w1c_edge;
        int done_delay;
        en_random_stops = 1'b1;
        axi_ready_delay_max = 4;
        boot();
        lookup_mode = LOOKUP_RANDOM;
        traffic_level = 1;
        write_register(REG_IRQ_ENABLE, 32'h1F);
        fe_gap_percent = 2;
        capture(ALPHA, 3'b111, case_latency(ALPHA));
        expect_error_bits(4'b0000, "capture with the AXI clock stopping");

        // the calibration goes on while the AXI clock stands still
        begin
            calibration_t c;
            c = calibration_case(ALPHA, 3);
            calibration_setup(c);
            calibration_start(c);
            read_register(REG_STATUS, status);
            en_hold_low = 1'b1;
            repeat (5000) @(drive_event);
            en_hold_low = 1'b0;
            read_register(REG_STATUS, data);
            if (int'(data[15:12]) < 1 || !data[0])
                fail($sformatf("PASS %0d after 5,000 cycles without the AXI clock", data[15:12]));
            calibration_wait(c, status);
            calibration_check(c, status, c.outcome, "calibration with a stopped AXI clock");
        end
        expect_error_bits(4'b0000, "calibration with the AXI clock stopping");

        // A cause set in the cycle of its clear stays set. TABLE_CLEAR raises
        // TABLE_DONE some 256 cycles after it starts; the clear of the cause is
        // swept across that point in single cycles, with both phases, and the
        // outcome must turn from set to cleared exactly once.
        en_random_stops = 1'b0;
        axi_ready_delay_max = 0;
        lookup_mode = LOOKUP_OFF;
        traffic_level = 0;
        for (int phase = 0; phase < 2; phase++) begin
            int start_edge;
            int done_edge;
            if (phase == 1) en_skip_cycle();
            write_register(REG_IRQ_STATUS, 32'h1F);
            write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
            start_edge = axi_accept_edge;
            do @(sample_event); while (irq !== 1'b1);
            done_edge = sample_edge;
            done_delay = done_edge - start_edge;
            write_register(REG_IRQ_STATUS, 32'h1F);
            first_cleared = -1;
            for (int step = 0; step < 16; step++) begin
                int target_edge;
                // the W1C write is accepted about six cycles after it starts,
                // and an odd step moves it by one cycle against the command
                target_edge = done_delay - 14 + step;
                write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
                start_edge = axi_accept_edge;
                if (step % 2 == 1) en_skip_cycle();
                while (edge_count + 1 < start_edge + target_edge) @(drive_event);
                write_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE);
                w1c_edge = axi_accept_edge;
                wait_status(32'h2, 32'h0, 100, "clear sweep", status);
                read_register(REG_IRQ_STATUS, data);
                progress($sformatf("clear sweep phase %0d step %0d: W1C accepted %0d cycles after the command (irq at %0d), TABLE_DONE %b",
                                   phase, step, w1c_edge - start_edge, done_delay, data[IRQ_TABLE_DONE]));
                if (data[IRQ_TABLE_DONE] && first_cleared >= 0)
                    fail($sformatf("TABLE_DONE kept at step %0d after cleared at step %0d", step, first_cleared));
                if (!data[IRQ_TABLE_DONE] && first_cleared < 0) first_cleared = step;
                write_register(REG_IRQ_STATUS, 32'h1F);
            end
            if (first_cleared <= 0)
                fail($sformatf("clear sweep in phase %0d did not turn from kept to cleared (first cleared %0d)",
                               phase, first_cleared));
        end
        expect_error_bits(4'b0000, "clear sweep");
    endtask

    // One cycle more of axi_clk_en low, which turns the AXI phase around
    task automatic en_skip_cycle;
        @(sample_event);
        en_hold_low = 1'b1;
        @(sample_event);
        en_hold_low = 1'b0;
    endtask

    task automatic taps_from_id;
        logic [31:0] id;
        read_register(REG_ID, id);
        if (id[31:16] !== 16'h4154 || id[7:0] !== 8'h01)
            fail($sformatf("ID reads %h", id));
        taps = int'(id[15:8]);
        if (taps < 8 || taps > 12) begin
            fail($sformatf("ID gives TAPS = %0d", taps));
            taps = 10;
        end
    endtask

    // Core reset pulse with a lookup and an AXI read waiting at its end
    task automatic core_reset_pulse(input int low_cycles, input string what);
        logic [31:0] data;
        logic [1:0] response;
        int saved_mode;
        saved_mode = lookup_mode;
        lookup_mode = LOOKUP_OFF;
        core_reset_assert();
        fe_busy = 1'b0;
        repeat (low_cycles) @(drive_event);
        core_reset_release();
        // the first lookup answered is the one sampled at R3
        lookup_force_edge = reset_r1 + 2;
        table_unsure_pending();
        axi_read_raw(REG_STATUS, data, response);
        if (axi_accept_edge < reset_r1 + 2)
            fail($sformatf("%s: transfer accepted at edge %0d, before R3 = %0d", what, axi_accept_edge,
                           reset_r1 + 2));
        if (response !== 2'b00 || data !== 32'h0)
            fail($sformatf("%s: STATUS after the reset reads %h with response %b", what, data, response));
        lookup_mode = saved_mode;
        if (irq !== 1'b0) fail($sformatf("%s: irq high after a core reset", what));
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE after a core reset");
        expect_register(REG_CAL_INDEX, 32'hFFFF_FFFF, 0, "CAL_INDEX after a core reset");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after a core reset");
        hook_kind = HOOK_NONE;
        calibrating = 1'b0;
    endtask

    function automatic void table_unsure_pending;
        for (int i = 0; i < 256; i++) if (pending[i]) table_unsure(i);
    endfunction

    // AXI reset pulse, with the AXI master idle
    task automatic axi_reset_pulse(input int low_cycles, input string what);
        logic [31:0] data;
        logic [31:0] enabled;
        logic [1:0] response;
        int release_edge;
        read_register(REG_IRQ_ENABLE, enabled);
        axi_acquire();
        @(drive_event);
        s_axi_aresetn = 1'b0;
        if (low_cycles >= 4) begin
            irq_low_from = edge_count + 1 + 5;
            irq_low_to = edge_count + 1 + low_cycles;
        end
        repeat (low_cycles) @(drive_event);
        s_axi_aresetn = 1'b1;
        release_edge = edge_count + 1;
        // accepted at the third axi_clk edge after R2 at the earliest
        axi_edge_mark = release_edge + 1;
        axi_edges_since_mark = 0;
        irq_held_low = 1'b1;
        axi_release();
        axi_read_raw(REG_IRQ_STATUS, data, response);
        if (axi_edges_since_mark < 3)
            fail($sformatf("%s: transfer accepted %0d axi_clk edges after R2", what, axi_edges_since_mark));
        if (response !== 2'b00) fail($sformatf("%s: response %b after an AXI reset", what, response));
        irq_low_from = NEVER;
        irq_low_to = NEVER;
        repeat (8) @(drive_event);
        if ((data & enabled) != 0 && irq !== 1'b1)
            fail($sformatf("%s: irq low after the AXI reset with causes %h pending", what, data & enabled));
    endtask

    // An accepted read, the AXI clock stopped, and a reset while it stands
    task automatic reset_during_transfer(input bit core, input bit write, input string what);
        logic [1:0] response;
        logic [31:0] previous_index;
        logic [31:0] after_index;
        read_register(REG_TABLE_INDEX, previous_index);
        axi_acquire();
        do @(drive_event); while (!edge_was_axi);
        if (write) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = REG_TABLE_INDEX;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = previous_index ^ 32'h55;
            s_axi_wstrb = 4'hF;
            s_axi_bready = 1'b1;
        end else begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = REG_STATUS;
            s_axi_rready = 1'b1;
        end
        forever begin
            wait_axi_sample();
            if (write ? (s_awready === 1'b1 && s_wready === 1'b1) : s_arready === 1'b1) break;
        end
        // stop the AXI clock before the register file can answer
        en_hold_low = 1'b1;
        @(drive_event);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        repeat (3) @(drive_event);
        if (core) begin
            axi_release();
            core_reset_assert();
            repeat (4) @(drive_event);
            core_reset_release();
            axi_acquire();
        end else begin
            s_axi_aresetn = 1'b0;
            repeat (4) @(drive_event);
            s_axi_aresetn = 1'b1;
        end
        repeat (6) @(drive_event);
        en_hold_low = 1'b0;
        if (core) begin
            forever begin
                wait_axi_sample();
                if (write ? s_bvalid === 1'b1 : s_rvalid === 1'b1) break;
            end
            response = write ? s_bresp : s_rresp;
            if (response !== 2'b10)
                fail($sformatf("%s: response %b to a transfer caught by a core reset", what, response));
            if (!write && s_rdata !== 32'h0)
                fail($sformatf("%s: read data %h with SLVERR", what, s_rdata));
            @(drive_event);
        end else begin
            // an AXI reset drops the transfer: no response at all
            repeat (40) begin
                wait_axi_sample();
                if (s_bvalid === 1'b1 || s_rvalid === 1'b1)
                    fail($sformatf("%s: response after an AXI reset", what));
            end
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        axi_release();
        if (core) begin
            lookup_mode = LOOKUP_OFF;
            table_unsure_pending();
            hook_kind = HOOK_NONE;
            calibrating = 1'b0;
        end
        // A core reset undoes the write. An AXI reset drops the response, but
        // the register file may have taken the write in the cycle before the
        // handshake edge, so either value may stand.
        read_register(REG_TABLE_INDEX, after_index);
        if (core ? after_index !== 32'h0
                 : (after_index !== previous_index && !(write && after_index === (previous_index ^ 32'h55))))
            fail($sformatf("%s: TABLE_INDEX reads %h after the reset (%h before)", what, after_index,
                           previous_index));
    endtask

    task automatic test_resets;
        logic [31:0] status;
        logic [31:0] data;
        calibration_t c;
        boot();
        lookup_mode = LOOKUP_RANDOM;
        lookup_focus = 90;
        lookup_focus_percent = 30;
        write_register(REG_IRQ_ENABLE, 32'h1F);

        // AXI resets ending in both phases, with TABLE_DONE of the boot pending
        expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE, 32'h1 << IRQ_TABLE_DONE, "TABLE_DONE after the boot");
        for (int cycles = 6; cycles < 10; cycles++)
            axi_reset_pulse(cycles, $sformatf("AXI reset of %0d cycles", cycles));

        // core reset mid-capture
        write_register(REG_CTRL, 32'h7);
        fe_start(ALPHA, 3'b111, 0);
        repeat (1500) @(drive_event);
        core_reset_pulse(3, "core reset mid-capture");
        lookup_mode = LOOKUP_RANDOM;

        // AXI reset mid-capture: the capture completes
        write_register(REG_IRQ_ENABLE, 32'h1F);
        write_register(REG_DET_LATENCY, 32'(case_latency(ALPHA)));
        write_register(REG_CTRL, 32'h7);
        fe_start(ALPHA, 3'b111, case_latency(ALPHA));
        repeat (2000) @(drive_event);
        axi_reset_pulse(6, "AXI reset mid-capture");
        while (fe_busy) @(drive_event);
        repeat (200) @(drive_event);
        wait_status(32'hFC, 32'h7 << 5, 100, "capture across an AXI reset", status);
        expect_error_bits(4'b0000, "capture across an AXI reset");

        // AXI resets mid-pass and mid-transfer, then a core reset mid-commit
        write_register(REG_IRQ_STATUS, 32'h1F);
        c = calibration_case(ALPHA, 3);
        calibration_setup(c);
        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS_DONE);
        calibration_start(c);
        do @(sample_event); while (irq !== 1'b1);
        begin
            int baseline_done;
            int fit_done;
            int pass_length;
            baseline_done = sample_edge;
            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PASS_DONE);
            repeat (1000) @(drive_event);
            axi_reset_pulse(5, "AXI reset mid-pass");
            reset_during_transfer(1'b0, 1'b0, "AXI reset mid-read");
            reset_during_transfer(1'b0, 1'b1, "AXI reset mid-write");
            do @(sample_event); while (irq !== 1'b1);
            fit_done = sample_edge;
            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PASS_DONE);
            pass_length = fit_done - baseline_done;
            read_register(REG_STATUS, status);
            if (!status[0] || status[15:12] != 4'd9)
                fail($sformatf("STATUS %h in the replay pass", status));
            // the replay's commit lands a few cycles before its PASS_DONE shows
            while (edge_count + 1 < fit_done + pass_length - 12 + $urandom_range(10)) @(drive_event);
            core_reset_pulse(4, "core reset mid-commit");
            table_unsure(c.index);
            table_check(c.index, "word after a reset mid-commit");
        end

        // a transfer caught by a core reset is answered with SLVERR
        reset_during_transfer(1'b1, 1'b0, "core reset mid-read");
        reset_during_transfer(1'b1, 1'b1, "core reset mid-write");

        // core reset mid-pass
        lookup_mode = LOOKUP_RANDOM;
        write_register(REG_IRQ_ENABLE, 32'h1F);
        capture(ALPHA, 3'b111, case_latency(ALPHA));
        c = calibration_case(ALPHA, 0);
        calibration_setup(c);
        calibration_start(c);
        repeat (6000) @(drive_event);
        core_reset_pulse(5, "core reset mid-pass");
        table_check(c.index, "word after a reset mid-pass");
        expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a reset mid-pass");

        // nothing else in the table moved
        lookup_mode = LOOKUP_SWEEP;
        lookup_sweep_next = 0;
        while (lookup_sweep_next < 256) @(drive_event);
        lookup_drain();
    endtask

    // Table clear from a random start, and what it refuses
    task automatic test_clear;
        logic [31:0] data;
        logic [255:0] word;
        int written [0:31];
        power_up();
        taps_from_id();
        table_forget_all();
        write_register(REG_IRQ_ENABLE, 32'h1F);
        lookup_mode = LOOKUP_SWEEP;
        lookup_sweep_next = 0;
        while (lookup_sweep_next < 256) @(drive_event);
        lookup_mode = LOOKUP_RANDOM;
        for (int i = 0; i < 32; i++) begin
            written[i] = $urandom_range(255);
            word = random_word();
            word[252] = 1'b1;
            table_write(written[i], word);
        end

        // Commands and window writes while the clear runs, each refusal seen
        // on its own. A refused TABLE_READ must leave the window as it is.
        lookup_mode = LOOKUP_DENSE;
        hook_arm(HOOK_CLEAR, 0, '0, TABLE_CLEAR);
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        write_register(REG_TABLE_INDEX, 32'd17);
        write_register(REG_TABLE_WINDOW, 32'hDEAD_BEEF);
        write_register(REG_CTRL, 32'h1 << TABLE_READ);
        expect_error_bits(4'b0100, "TABLE_READ during a clear");
        write_register(REG_CTRL, 32'h1 << TABLE_WRITE);
        expect_error_bits(4'b0100, "TABLE_WRITE during a clear");
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        read_register(REG_STATUS, data);
        if (!data[1]) fail("TABLE_BUSY low during the clear, so the refusals above prove nothing");
        expect_register(REG_TABLE_INDEX, 32'hFF, 32'(written[31]), "TABLE_INDEX written while busy");
        expect_register(REG_ERROR, 32'hF, 32'h4, "TABLE_CLEAR during a clear");
        wait_table_idle("TABLE_CLEAR");
        hook_kind = HOOK_NONE;
        for (int i = 0; i < 256; i++) table_settle(i);
        expect_register(REG_IRQ_STATUS, 32'h18, 32'h18, "TABLE_DONE and ERROR after the clear");
        expect_error_bits(4'b0100, "TABLE_CLEAR during a clear");
        repeat (20) @(drive_event);
        for (int i = 0; i < 8; i++)
            expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, word[32 * i +: 32],
                            "window after commands refused during a clear");
        expect_register(REG_STATUS, 32'h2, 32'h0, "TABLE_BUSY after the clear");

        // every index reads zero
        lookup_mode = LOOKUP_SWEEP;
        lookup_sweep_next = 0;
        while (lookup_sweep_next < 256) @(drive_event);
        lookup_drain();
        for (int i = 0; i < 4; i++) table_check(written[i], "after the clear");
        reset_during_clear();
    endtask

    `include "atic_bench_v2.svh"
    `include "atic_bench_v3.svh"

    // Refused commands, command order within one write, and a cancelled commit
    task automatic test_refusals;
        logic [31:0] data;
        logic [31:0] status;
        logic [255:0] word;
        calibration_t c;
        boot();
        lookup_mode = LOOKUP_RANDOM;
        write_register(REG_IRQ_ENABLE, 32'h1F);

        write_register(REG_CTRL, 32'h1 << CAL_START);
        expect_error_bits(4'b0010, "CAL_START with no window");

        // start while the window is still coming in
        write_register(REG_DET_LATENCY, 32'(case_latency(ALPHA)));
        write_register(REG_CTRL, 32'h7);
        fe_start(ALPHA, 3'b111, case_latency(ALPHA));
        repeat (3000) @(drive_event);
        write_register(REG_CTRL, 32'h1 << CAL_START);
        expect_error_bits(4'b0010, "CAL_START during the capture");
        while (fe_busy) @(drive_event);
        wait_status(32'hFC, 32'h7 << 5, 100, "capture", status);

        // commands take effect in bit order
        write_register(REG_TABLE_INDEX, 32'd9);
        write_register(REG_CTRL, (32'h1 << TABLE_READ) | (32'h1 << TABLE_WRITE));
        wait_table_idle("TABLE_READ and TABLE_WRITE");
        expect_error_bits(4'b0100, "TABLE_WRITE behind TABLE_READ in one write");

        // a clear and a calibration refuse each other
        hook_arm(HOOK_CLEAR, 0, '0, TABLE_CLEAR);
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        write_register(REG_CTRL, 32'h1 << CAL_START);
        read_register(REG_STATUS, data);
        if (data[0]) fail("CAL_START taken during a clear");
        wait_table_idle("TABLE_CLEAR");
        hook_kind = HOOK_NONE;
        for (int i = 0; i < 256; i++) table_settle(i);
        expect_error_bits(4'b0010, "CAL_START during a clear");

        // calibration: refusals while it runs, then an AXI write to its index
        c = calibration_case(ALPHA, 3);
        calibration_setup(c);
        current_cal_index = c.index;
        calibrating = 1'b1;
        write_register(REG_CTRL, (32'h1 << CAL_START) | (32'h1 << TABLE_CLEAR));
        read_register(REG_STATUS, status);
        if (!status[0]) fail("CAL_START refused with complete windows");
        expect_error_bits(4'b0100, "TABLE_CLEAR behind CAL_START in one write");
        write_register(REG_CTRL, 32'h1 << ARM_UPPER);
        expect_error_bits(4'b0001, "ARM during a calibration");
        write_register(REG_CTRL, 32'h1 << CAL_START);
        expect_error_bits(4'b0010, "CAL_START during a calibration");
        write_register(REG_CTRL, 32'h1 << TABLE_CLEAR);
        expect_error_bits(4'b0100, "TABLE_CLEAR during a calibration");
        expect_register(REG_STATUS, 32'hFD, 32'hE1, "streams during a calibration");
        write_register(REG_CAL_INDEX, 32'd3);
        write_register(REG_CAL_CONFIG, 32'h0000_0A17);
        write_register(REG_OFFSETS, 32'h0000_0101);
        write_register(REG_TARGET, 32'h0001_0101);
        expect_register(REG_CAL_INDEX, 32'hFF, 32'(c.index), "CAL_INDEX written during a calibration");
        expect_register(REG_CAL_CONFIG, 32'h1F17,
                        32'((c.passes - 1) | (int'(c.from_stored) << 4) | (c.shift << 8)),
                        "CAL_CONFIG written during a calibration");
        expect_register(REG_OFFSETS, 32'h3F3F, 32'(c.upper_offset | (c.lower_offset << 8)),
                        "OFFSETS written during a calibration");
        expect_register(REG_TARGET, 32'hFF_FFFF, 32'(c.target), "TARGET written during a calibration");

        // table traffic on other indices does not cancel
        table_write(c.index + 1, random_word());
        table_check(c.index, "read of the calibrated index");

        // a write in the replay pass cancels the commit
        wait_status(32'hF000, 32'h9000, 2000, "replay pass", status);
        word = random_word();
        table_write(c.index, word);
        calibration_wait(c, status);
        calibration_check(c, status, OUTCOME_CANCELLED, "cancelled calibration");
        expect_error_bits(4'b0000, "after the cancelled calibration");
        lookup_drain();
    endtask

    // TABLE_WRITE timed to the edge, against lookups of its word and against
    // the end of a calibration. A is the edge of the W handshake of the CTRL
    // write, P the edge at which the replay pass ends, and F the edge at which
    // CAL_BUSY falls when no write cancels the calibration (P + 2 when the
    // replay is better, so that it commits, else P).
    localparam int RACE_INDEX = 90;
    localparam int TIMING_INDEX = 91;
    localparam int PLAIN_INDEX = 200;

    int command_lag = NEVER;
    int replay_end = NEVER;

    // Drive edge of a transfer started now, with axi_clk_en toggling freely
    function automatic int next_drive_edge;
        return edge_was_axi ? edge_count + 2 : edge_count + 1;
    endfunction

    task automatic measure_command_lag;
        logic [1:0] response;
        int drive_edge;
        @(drive_event);
        drive_edge = next_drive_edge();
        axi_write_raw(REG_TABLE_INDEX, 32'(RACE_INDEX), 4'hF, response);
        command_lag = axi_accept_edge - drive_edge;
        progress($sformatf("a write is accepted %0d cycles after it is driven", command_lag));
    endtask

    // axi_clk_en held low for one more cycle, which turns the AXI phase around
    task automatic axi_phase_flip;
        do @(sample_event); while (axi_clk_en);
        en_hold_low = 1'b1;
        @(sample_event);
        en_hold_low = 1'b0;
        @(drive_event);
    endtask

    // A write accepted at exactly the target edge
    task automatic write_accepted_at(input logic [11:0] address, input logic [31:0] data, input int target,
                                     input string what, output int accepted);
        logic [1:0] response;
        if ((target - command_lag - next_drive_edge()) % 2 != 0) axi_phase_flip();
        while (next_drive_edge() + command_lag < target) @(drive_event);
        axi_write_raw(address, data, 4'hF, response);
        accepted = axi_accept_edge;
        if (response !== 2'b00) fail($sformatf("%s: answered %b", what, response));
        if (accepted != target)
            fail($sformatf("%s: accepted at edge %0d instead of %0d", what, axi_accept_edge, target));
    endtask

    // First axi_clk edge after the given one, from the edges already seen
    function automatic int axi_edge_after(input int edge_number);
        for (int e = edge_number + 1; e < sample_edge; e++)
            if (axi_edge_log[e % 1024]) return e;
        return NEVER;
    endfunction

    // First axi_clk edge at or after the given one, with axi_clk_en toggling freely
    function automatic int axi_edge_from(input int edge_number);
        int next;
        next = next_drive_edge();
        if (next >= edge_number) return next;
        return next + 2 * ((edge_number - next + 1) / 2);
    endfunction

    task automatic wait_irq_rise(input int after, input int limit, input string what, output int rise);
        int waited;
        waited = 0;
        while (!(irq_rise_edge > after && irq_rise_edge != NEVER) && waited < limit) begin
            @(sample_event);
            waited++;
        end
        rise = irq_rise_edge;
        if (waited >= limit) fail($sformatf("%s: irq never rose", what));
    endtask

    // A TABLE_WRITE of a new word to TIMING_INDEX accepted at A, with a lookup
    // of that index sampled at A + k for each bit k set in lookups. The word
    // must reach the table at A + reach: every lookup sampled before that edge
    // returns the old word and every one from it on the new word, and irq for
    // TABLE_DONE rises at the first axi_clk edge after A + reach + 1.
    task automatic table_write_timed(input logic [7:0] lookups, input int reach, input string what);
        logic [255:0] word;
        logic [255:0] old_word;
        logic [255:0] new_word;
        int target;
        int accepted;
        int rise;
        int expected;
        word = random_word();
        old_word = shadow[TIMING_INDEX];
        new_word = written_word(word);
        write_register(REG_IRQ_STATUS, 32'h1F);
        wait_irq_low(what);
        write_register(REG_TABLE_INDEX, 32'(TIMING_INDEX));
        for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), word[32 * i +: 32]);
        @(drive_event);
        target = axi_edge_from(next_drive_edge() + command_lag + 12);
        for (int k = 0; k < 8; k++) if (lookups[k]) lookup_script[target + k] = TIMING_INDEX;
        rule_breaks_allowed = (lookups & (lookups >> 1)) != 0 ? 1 : 0;
        lookup_answers.delete();
        lookup_answers_on = 1'b1;
        table_expect(TIMING_INDEX, new_word);
        write_accepted_at(REG_CTRL, 32'h1 << TABLE_WRITE, target, what, accepted);
        wait_irq_rise(accepted, 40, what, rise);
        while (sample_edge < accepted + 8 + LOOKUP_LATENCY) @(drive_event);
        lookup_answers_on = 1'b0;
        rule_breaks_allowed = 0;

        expected = axi_edge_after(accepted + reach + 1);
        if (rise - 1 != expected)
            fail($sformatf("%s: irq for TABLE_DONE rose at edge %0d, expected %0d (A = %0d)", what, rise - 1,
                           expected, accepted));
        for (int k = 0; k < 8; k++) begin
            if (!lookups[k]) continue;
            if (!lookup_answers.exists(accepted + k))
                fail($sformatf("%s: lookup sampled at A+%0d not answered", what, k));
            else if (lookup_answers[accepted + k] !== (k < reach ? old_word : new_word))
                fail($sformatf("%s: lookup sampled at A+%0d returned %h, expected the %s word %h", what, k,
                               lookup_answers[accepted + k], k < reach ? "old" : "new",
                               k < reach ? old_word : new_word));
        end
        wait_table_idle(what);
        table_settle(TIMING_INDEX);
        progress($sformatf("%s: accepted at A = %0d, in the table at A+%0d, irq at A+%0d", what, accepted, reach,
                           rise - 1 - accepted));
    endtask

    task automatic race_start(input calibration_t c, input logic [255:0] word, output int start_edge);
        calibration_setup(c);
        for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), word[32 * i +: 32]);
        write_register(REG_IRQ_STATUS, 32'h1F);
        wait_irq_low("before the calibration");
        current_cal_index = c.index;
        calibrating = 1'b1;
        write_register(REG_CTRL, 32'h1 << CAL_START);
        start_edge = axi_accept_edge;
    endtask

    task automatic race_wait(input string what, output logic [31:0] status);
        wait_status(32'h3, 32'h0, 2000, what, status);
        calibrating = 1'b0;
    endtask

    // P - S for a calibration left alone, S being the edge that takes
    // CAL_START. irq rises for the replay's PASS_DONE at the first axi_clk
    // edge after P, so one run with each AXI phase against S pins P.
    task automatic measure_replay_end(input calibration_t c);
        logic [31:0] status;
        int lag [0:1];
        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS_DONE);
        for (int phase = 0; phase < 2; phase++) begin
            int start_edge;
            int rise;
            race_start(c, random_word(), start_edge);
            table_expect(c.index, c.after);
            if (phase == 1) axi_phase_flip();
            rise = start_edge;
            for (int pass = 0; pass < c.passes + 2; pass++) begin
                wait_irq_rise(rise, 4300, $sformatf("PASS_DONE of pass %0d", pass), rise);
                write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PASS_DONE);
            end
            lag[phase] = rise - 1 - start_edge;
            race_wait("calibration left alone", status);
            table_settle(c.index);
            calibration_check(c, status, OUTCOME_COMMITTED, "calibration left alone");
        end
        if (lag[0] - lag[1] != 1 && lag[1] - lag[0] != 1)
            fail($sformatf("irq for the replay's PASS_DONE %0d and %0d edges after CAL_START in the two AXI phases",
                           lag[0], lag[1]));
        replay_end = (lag[0] < lag[1] ? lag[0] : lag[1]) - 1;
        progress($sformatf("commit race: the replay ends %0d edges after CAL_START", replay_end));
    endtask

    // One calibration with a TABLE_WRITE to its index accepted at A = F + offset.
    // A better replay is cancelled up to offset -4, and from offset -5 down
    // CAL_BUSY falls at P with no commit. One that is not better is cancelled
    // up to offset -3. The table keeps the AXI word in every case.
    task automatic race_run(input calibration_t c, input int offset, input string what);
        logic [31:0] status;
        logic [31:0] counts;
        logic [31:0] data;
        logic [255:0] word;
        bit better;
        int outcome;
        int busy_fall;
        int start_edge;
        int fall;
        int accepted;
        int expected;
        better = c.outcome == OUTCOME_COMMITTED;
        if (better) begin
            outcome = offset <= -4 ? OUTCOME_CANCELLED : OUTCOME_COMMITTED;
            busy_fall = offset <= -5 ? -2 : 0;
        end else begin
            outcome = offset <= -3 ? OUTCOME_CANCELLED : OUTCOME_NOT_BETTER;
            busy_fall = 0;
        end

        word = random_word();
        word[252] = 1'b1;
        race_start(c, word, start_edge);
        table_unsure(c.index);
        fall = start_edge + replay_end + (better ? 2 : 0);
        write_accepted_at(REG_CTRL, 32'h1 << TABLE_WRITE, fall + offset, what, accepted);
        race_wait(what, status);
        progress($sformatf("commit race: %s, accepted %0d edges after CAL_START, OUTCOME %0d", what,
                           accepted - start_edge, status[9:8]));

        // outcome, counts and interrupts; CAL_DONE is set one edge after CAL_BUSY falls
        if (int'(status[9:8]) != outcome)
            fail($sformatf("%s: OUTCOME %0d, expected %0d", what, status[9:8], outcome));
        read_register(REG_COUNTS, counts);
        if (int'(counts[13:0]) != c.baseline || int'(counts[29:16]) != c.replay)
            fail($sformatf("%s: counts %0d/%0d, expected %0d/%0d", what, counts[13:0], counts[29:16],
                           c.baseline, c.replay));
        if (status[15:12] != 4'd9) fail($sformatf("%s: PASS %0d after the replay", what, status[15:12]));
        expected = axi_edge_after(fall + busy_fall + 1);
        if (irq_rise_edge - 1 != expected)
            fail($sformatf("%s: irq for CAL_DONE rose at edge %0d, expected %0d, so CAL_BUSY fell at F%0d",
                           what, irq_rise_edge - 1, expected, busy_fall));
        read_register(REG_IRQ_STATUS, data);
        if (data[4:0] !== 5'b01011)
            fail($sformatf("%s: IRQ_STATUS %b, expected PASS_DONE, CAL_DONE and TABLE_DONE", what, data[4:0]));
        if (irq !== 1'b1) fail($sformatf("%s: irq low with CAL_DONE pending", what));
        expect_error_bits(4'b0000, what);
        write_register(REG_IRQ_STATUS, 32'h1F);
        wait_irq_low(what);

        // the word left in the table, by lookup and by TABLE_READ
        shadow[c.index] = written_word(word);
        known[c.index] = 1'b1;
        lookup_focus = c.index;
        lookup_focus_percent = 100;
        lookup_mode = LOOKUP_RANDOM;
        repeat (40) @(drive_event);
        lookup_drain();
        table_check(c.index, what);
    endtask

    function automatic string race_name(input int offset, input bit better);
        string name;
        name = offset == 0 ? "F" : $sformatf("F%0d", offset);
        name = {"TABLE_WRITE to CAL_INDEX at ", name};
        if (!better) name = {name, ", replay not better"};
        return name;
    endfunction

    task automatic test_commit_race;
        calibration_t c;
        calibration_t plain;
        boot();
        lookup_mode = LOOKUP_OFF;
        traffic_level = 0;
        capture(ALPHA, 3'b111, case_latency(ALPHA));
        c = calibration_case(ALPHA, 3);
        plain = calibration_case(ALPHA, 2);
        if (c.outcome != OUTCOME_COMMITTED || c.index != RACE_INDEX)
            fail("the race needs a calibration that commits into its index");
        if (plain.outcome != OUTCOME_NOT_BETTER || plain.index != PLAIN_INDEX || plain.passes != c.passes)
            fail("the race needs a calibration of the same length that is not better");
        measure_command_lag();

        // no lookup in the way, one, and a burst of three that breaks the rule
        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE_DONE);
        table_write_timed(8'b0000_0101, 2, "TABLE_WRITE with no lookup in the way");
        table_write_timed(8'b0000_1010, 3, "TABLE_WRITE behind one lookup");
        table_write_timed(8'b0010_1110, 5, "TABLE_WRITE behind a burst of three lookups");
        table_check(TIMING_INDEX, "timed TABLE_WRITE");

        // the race, one calibration for each edge of A
        measure_replay_end(c);
        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_CAL_DONE);
        for (int offset = -6; offset <= 0; offset++) race_run(c, offset, race_name(offset, 1'b1));
        for (int offset = -3; offset <= -2; offset++) race_run(plain, offset, race_name(offset, 1'b0));
        lookup_focus = -1;
    endtask

    // The lookup rule, lookups against AXI writes, and a burst that breaks the rule
    task automatic test_lookup_rule;
        logic [31:0] data;
        logic [255:0] word;
        int burst_end;
        boot();
        write_register(REG_IRQ_ENABLE, 32'h1F);

        // lookups at the densest legal rate against AXI table writes
        table_done_watch = 1'b1;
        lookup_mode = LOOKUP_DENSE;
        lookup_focus = 77;
        lookup_focus_percent = 80;
        for (int i = 0; i < 12; i++) begin
            table_write(77, random_word());
            repeat ($urandom_range(9)) @(drive_event);
        end
        lookup_mode = LOOKUP_RANDOM;
        for (int i = 0; i < 6; i++) table_write(77, random_word());

        // A burst of back-to-back lookups around a TABLE_WRITE. The response
        // may come first, but the word is written only after the burst, which
        // TABLE_DONE shows, and every lookup of the burst sees the old word.
        table_done_watch = 1'b0;
        write_register(REG_IRQ_STATUS, 32'h1F);
        wait_irq_low("before the burst");
        rule_breaks_allowed = 1;
        lookup_mode = LOOKUP_BURST;
        word = random_word();
        write_register(REG_TABLE_INDEX, 32'd77);
        for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), word[32 * i +: 32]);
        hook_arm(HOOK_WRITE, 77, written_word(word), TABLE_WRITE);
        hook_done_irq = 1'b1;
        burst_end = edge_count + 150;
        fork
            begin
                while (edge_count < burst_end) @(drive_event);
                lookup_mode = LOOKUP_DENSE;
            end
        join_none
        write_register(REG_CTRL, 32'h1 << TABLE_WRITE);
        if (hook_accept_edge >= burst_end)
            fail($sformatf("TABLE_WRITE accepted at edge %0d, after the burst", hook_accept_edge));
        wait_table_done("TABLE_WRITE in a burst");
        while (edge_count < burst_end + 4) @(drive_event);
        progress($sformatf("burst: TABLE_WRITE accepted at %0d, response at %0d, last lookup pair at %0d, TABLE_DONE at %0d",
                           hook_accept_edge, hook_response_edge, last_rule_break_edge, hook_done_edge));
        // The write takes the first cycle without a lookup, so irq follows the
        // burst within the few cycles that the cause needs to reach the pin.
        if (hook_done_edge == NEVER)
            fail("the table model was not closed by TABLE_DONE after the burst");
        else if (hook_done_edge <= last_rule_break_edge)
            fail($sformatf("TABLE_DONE raised at edge %0d during a lookup burst whose last pair was sampled at %0d",
                           hook_done_edge, last_rule_break_edge));
        else if (hook_done_edge > last_rule_break_edge + 16)
            fail($sformatf("TABLE_DONE raised at edge %0d, %0d cycles after the lookup burst", hook_done_edge,
                           hook_done_edge - last_rule_break_edge));
        hook_kind = HOOK_NONE;
        table_settle(77);
        wait_table_idle("TABLE_WRITE after a burst");
        repeat (10) @(drive_event);
        rule_breaks_allowed = 0;
        if (rule_breaks_seen < 100) fail("the burst did not break the lookup rule");

        // a table clear through a burst
        rule_breaks_allowed = 1;
        lookup_mode = LOOKUP_BURST;
        lookup_focus_percent = 0;
        burst_end = edge_count + 400;
        fork
            begin
                while (edge_count < burst_end) @(drive_event);
                lookup_mode = LOOKUP_DENSE;
            end
        join_none
        table_clear();
        if (edge_count < burst_end) fail("TABLE_CLEAR finished during a lookup burst");
        lookup_mode = LOOKUP_RANDOM;
        repeat (10) @(drive_event);
        rule_breaks_allowed = 0;
        table_check(77, "after a clear through a burst");
        expect_error_bits(4'b0000, "lookup rule");
        lookup_drain();
    endtask

    // A window made by the bench, with the expected results computed here.
    // The steps keep every tap well inside its range, so that the low bits of
    // each correlation reach the committed word.
    task automatic test_arithmetic;
        tap_array_t true_upper;
        tap_array_t true_lower;
        calibration_t c;
        boot();
        lookup_mode = LOOKUP_RANDOM;
        lookup_focus_percent = 30;
        traffic_level = 1;
        write_register(REG_IRQ_ENABLE, 32'h1F);

        true_upper = '{0, 0, 0, 0, 30, 90, 150, -60, 0, 0, 0, 0};
        true_lower = '{0, 0, 0, -40, 0, -120, 70, 0, 25, 0, 0, 0};
        model_make_window(32'(12345 + seed), true_upper, true_lower, 5, -7, 40, 24, -8, 12, 3, 100, SYNTHETIC);
        capture(SYNTHETIC, 3'b111, 9);

        // fit from zero
        c.index = 150;
        c.passes = 2;
        c.from_stored = 1'b0;
        c.shift = 16;
        c.upper_offset = 5;
        c.lower_offset = 64 - 7;
        c.target = {8'hF8, 8'd24, 8'd40};
        c.mode = 0;
        c.word = '0;
        model_calibration(c);
        lookup_focus = c.index;
        progress($sformatf("bench's window, fit from zero: counts %0d/%0d, outcome %0d, word %h",
                           c.baseline, c.replay, c.outcome, c.after));
        calibration_run(c, "fit from zero on the bench's window");

        // refit from a stored word with offsets of its own and taps in every slot
        c.index = 151;
        c.passes = 1;
        c.from_stored = 1'b1;
        c.shift = 15;
        c.mode = 1;
        c.word = '0;
        for (int slot = 0; slot < 12; slot++) begin
            c.word[10 * slot +: 10] = 10'(model_range(-64, 64));
            c.word[120 + 10 * slot +: 10] = 10'(model_range(-64, 64));
        end
        c.word[251:240] = 12'(model_next());
        c.word[255:252] = 4'(model_next()) | 4'h1;
        model_calibration(c);
        lookup_focus = c.index;
        progress($sformatf("bench's window, refit from %h: counts %0d/%0d, outcome %0d, word %h",
                           c.word, c.baseline, c.replay, c.outcome, c.after));

        // The stored-word read of CAL_START and a TABLE_READ of the first
        // calibration's word, taken in the same CTRL write, meet on the table.
        begin
            logic [31:0] status;
            logic [31:0] data;
            calibration_setup(c);
            write_register(REG_TABLE_INDEX, 32'd150);
            calibration_start(c, 32'h1 << TABLE_READ);
            wait_table_idle("TABLE_READ beside CAL_START");
            for (int i = 0; i < 8; i++) begin
                read_register(REG_TABLE_WINDOW + 12'(4 * i), data);
                if (known[150] && data !== shadow[150][32 * i +: 32])
                    fail($sformatf("TABLE_READ beside CAL_START: window %0d reads %h, expected %h", i, data,
                                   shadow[150][32 * i +: 32]));
            end
            calibration_wait(c, status);
            calibration_check(c, status, c.outcome, "refit from a stored word on the bench's window");
        end

        // Side samples of -1, 0 and +1 with a small step, so that each
        // correlation reaches the taps to its last bit. The stored taps are
        // -512, 0, 254 and -258, which puts the filter sum of many samples
        // right at a rounding step of the cancellation.
        model_make_window(32'(4241 + seed), '{12{0}}, '{12{0}}, 0, 0, 6, 2, 0, 1, 1, 1, SYNTHETIC);
        capture(SYNTHETIC, 3'b111, 40);
        c.index = 152;
        c.passes = 1;
        c.from_stored = 1'b1;
        c.shift = 3;
        c.upper_offset = 0;
        c.lower_offset = 1;
        c.target = {8'd0, 8'd2, 8'd6};
        c.mode = 1;
        c.word = '0;
        for (int slot = 0; slot < 12; slot++) begin
            c.word[10 * slot +: 10] = slot == 6 ? 10'd254 : slot % 2 == 0 && slot <= 10 ? 10'h200 : 10'd0;
            c.word[120 + 10 * slot +: 10] = slot == 6 ? 10'h2FE : slot % 2 == 1 ? 10'h200 : 10'd0;
        end
        c.word[251:240] = {6'd1, 6'd0};
        c.word[252] = 1'b1;
        model_calibration(c);
        lookup_focus = c.index;
        progress($sformatf("bench's small window, refit from %h: counts %0d/%0d, outcome %0d, word %h",
                           c.word, c.baseline, c.replay, c.outcome, c.after));
        calibration_run(c, "refit on the bench's small window");
        expect_error_bits(4'b0000, "arithmetic");
        lookup_drain();
    endtask

    // ------------------------------------------------------------------

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        debug = $test$plusargs("debug");
        void'($value$plusargs("error_limit=%d", error_limit));
        void'($urandom(seed));
        load_cases();
        case (test_name)
            "workload": max_edges = 200000;
            "commit_race": max_edges = 250000;
            default:    max_edges = 100000;
        endcase
        case (test_name)
            "workload":    test_workload();
            "basic":       test_basic();
            "detector":    test_detector();
            "axi_phase":   test_axi_phase();
            "resets":      test_resets();
            "axi_reset_cut": test_axi_reset_cut();
            "clear":       test_clear();
            "clear_and_lookup_rule": test_clear_and_lookup_rule();
            "refusals":    test_refusals();
            "lookup_rule": test_lookup_rule();
            "arithmetic":  test_arithmetic();
            "commit_race": test_commit_race();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (8) @(drive_event);
        if (lookups.size() > 0) fail($sformatf("%0d lookups never answered", lookups.size()));
        $display("test %s: %0d edges, %0d lookups answered", test_name, edge_count, lookups_answered);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
