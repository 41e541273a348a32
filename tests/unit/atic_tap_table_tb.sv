// Unit test of the tap table: port priority, lookup latency and write order
`timescale 1ns/1ps
module atic_tap_table_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    logic [7:0]   lookup_index = 8'd0;
    logic         lookup_valid = 1'b0;
    logic         commit_start = 1'b0;
    logic [255:0] commit_word = 256'd0;
    logic         table_read_start = 1'b0;
    logic         table_write_start = 1'b0;
    logic         table_clear_start = 1'b0;
    logic [7:0]   table_index = 8'd0;
    logic [255:0] table_window = 256'd0;
    logic         cal_busy = 1'b0;
    logic [7:0]   cal_index = 8'd0;
    logic         cal_read_start = 1'b0;

    wire          rst;
    wire [255:0]  lookup_word;
    wire          lookup_word_valid;
    wire          commit_done;
    wire          commit_written;
    wire          table_done;
    wire          table_read_valid;
    wire [255:0]  read_word;
    wire          cal_read_done;
    wire [255:0]  stored_word;
    wire          cal_cancelled;

    atic_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .scan_en (scan_en),
        .rst     (rst)
    );

    atic_tap_table u_tap_table (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .lookup_index      (lookup_index),
        .lookup_valid      (lookup_valid),
        .lookup_word       (lookup_word),
        .lookup_word_valid (lookup_word_valid),
        .commit_start      (commit_start),
        .commit_word       (commit_word),
        .commit_done       (commit_done),
        .commit_written    (commit_written),
        .table_read_start  (table_read_start),
        .table_write_start (table_write_start),
        .table_clear_start (table_clear_start),
        .table_index       (table_index),
        .table_window      (table_window),
        .table_done        (table_done),
        .table_read_valid  (table_read_valid),
        .read_word         (read_word),
        .cal_busy          (cal_busy),
        .cal_index         (cal_index),
        .cal_read_start    (cal_read_start),
        .cal_read_done     (cal_read_done),
        .stored_word       (stored_word),
        .cal_cancelled     (cal_cancelled)
    );

    // Macro pins as the two macros see them
    wire          ram_enable = u_tap_table.u_ram_table_0.u_macro.ce_in;
    wire          ram_write = u_tap_table.u_ram_table_0.u_macro.we_in;
    wire [7:0]    ram_address = u_tap_table.u_ram_table_0.u_macro.addr_in;
    wire [255:0]  ram_write_data = {u_tap_table.u_ram_table_1.u_macro.wd_in, u_tap_table.u_ram_table_0.u_macro.wd_in};
    wire          pins_agree = (u_tap_table.u_ram_table_1.u_macro.ce_in == ram_enable) &&
                               (u_tap_table.u_ram_table_1.u_macro.we_in == ram_write) &&
                               (u_tap_table.u_ram_table_1.u_macro.addr_in == ram_address);

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors < 20) $display("BENCH FAIL at %0t: %s", $time, message);
        end
    endtask

    // Reference state: table contents and the requests waiting for the port
    logic [255:0] shadow [0:255];
    logic         m_lookup_valid = 1'b0;
    logic [7:0]   m_lookup_index;
    logic         m_commit = 1'b0;
    logic         m_clear = 1'b0;
    logic [7:0]   m_clear_address = 8'd0;
    logic         m_axi_read = 1'b0;
    logic         m_axi_write = 1'b0;
    logic         m_cal_read = 1'b0;
    logic         m_cancel = 1'b0;

    // Expected outputs, by the edge that loads them
    logic         e_read_lookup = 1'b0;
    logic         e_read_axi = 1'b0;
    logic         e_read_cal = 1'b0;
    logic [255:0] e_read_word;
    logic         e_lookup_stage = 1'b0;
    logic [255:0] e_lookup_stage_word;
    logic         e_lookup_out = 1'b0;
    logic [255:0] e_lookup_out_word = 256'd0;
    logic         e_commit_done = 1'b0;
    logic         e_commit_written = 1'b0;
    logic         e_table_done = 1'b0;
    logic         e_table_read_valid = 1'b0;
    logic [255:0] e_table_read_word;
    logic         e_cal_read_done = 1'b0;
    logic [255:0] e_stored_word;
    logic         checking = 1'b0;

    // Counters for the report
    integer lookups = 0;
    integer answered = 0;
    integer commits = 0;
    integer cancelled = 0;
    integer clears = 0;
    integer axi_reads = 0;
    integer axi_writes = 0;
    integer cal_reads = 0;
    integer reset_edges_checked = 0;

    // Grant of the coming edge, as the priority order gives it
    function automatic logic [5:0] expected_grant();
        logic commit_request;
        logic clear_request;
        logic read_request;
        logic write_request;
        logic cal_request;
        logic axi_turn;
        begin
            commit_request = commit_start | m_commit;
            clear_request = table_clear_start | m_clear;
            read_request = table_read_start | m_axi_read;
            write_request = table_write_start | m_axi_write;
            cal_request = cal_read_start | m_cal_read;
            axi_turn = !m_lookup_valid && !commit_request && !clear_request;
            return {m_lookup_valid,
                    commit_request && !m_lookup_valid,
                    clear_request && !m_lookup_valid && !commit_request,
                    read_request && axi_turn,
                    write_request && axi_turn,
                    cal_request && axi_turn && !read_request && !write_request};
        end
    endfunction

    // Checks and reference update at each edge
    logic [5:0] grant;
    logic [7:0] expected_address;
    logic       access;
    logic       writes;

    always @(posedge clk) begin
        grant = expected_grant();
        expected_address = grant[5] ? m_lookup_index :
                           (grant[4] || grant[0] || (commit_start | m_commit)) ? cal_index :
                           grant[3] ? m_clear_address : table_index;
        writes = (grant[4] && !m_cancel) || grant[3] || grant[1];
        access = !rst && (grant[5] || writes || grant[2] || grant[0]);

        if (checking) begin
            // Macro pins
            if (!pins_agree) fail("the two macros see different pins");
            if (ram_enable !== access) begin
                fail($sformatf("chip enable %b, expected %b (grant %b)", ram_enable, access, grant));
            end else if (access) begin
                if (ram_write !== writes) fail("write enable wrong");
                if (ram_address !== expected_address) fail($sformatf("address %0d, expected %0d", ram_address, expected_address));
                if (writes) begin
                    if (grant[4] && ram_write_data !== commit_word) fail("commit data wrong");
                    if (grant[3] && ram_write_data !== 256'd0) fail("clear data not zero");
                    if (grant[1] && ram_write_data !== table_window) fail("window data wrong");
                end
            end

            // Completions and read data of the last edges
            if (commit_done !== e_commit_done) fail("commit_done wrong");
            if (e_commit_done && commit_written !== e_commit_written) fail("commit_written wrong");
            if (table_done !== e_table_done) fail("table_done wrong");
            if (table_read_valid !== e_table_read_valid) fail("table_read_valid wrong");
            if (e_table_read_valid && read_word !== e_table_read_word) fail("table read word wrong");
            if (cal_read_done !== e_cal_read_done) fail("cal_read_done wrong");
            if (e_cal_read_done && stored_word !== e_stored_word) fail("stored word wrong");
            if (cal_cancelled !== m_cancel) fail("cancel state wrong");

            // Lookup answer, all zero when not valid
            if (lookup_word_valid !== e_lookup_out) begin
                fail($sformatf("lookup_word_valid %b, expected %b", lookup_word_valid, e_lookup_out));
            end
            if (lookup_word !== e_lookup_out_word) fail($sformatf("lookup word %h, expected %h", lookup_word[63:0], e_lookup_out_word[63:0]));
        end
        if (lookup_word_valid) answered = answered + 1;

        // Counts
        if (grant[4]) commits = commits + 1;
        if (grant[4] && m_cancel) cancelled = cancelled + 1;
        if (grant[2]) axi_reads = axi_reads + 1;
        if (grant[1]) axi_writes = axi_writes + 1;
        if (grant[0]) cal_reads = cal_reads + 1;
        if (grant[3]) clears = clears + 1;

        // Pipeline of expectations
        e_commit_done = !rst && grant[4];
        if (!rst && grant[4]) e_commit_written = !m_cancel;
        e_table_done = !rst && (grant[1] || (grant[3] && m_clear_address == 8'hFF) || e_read_axi);
        e_table_read_valid = !rst && e_read_axi;
        e_table_read_word = e_read_word;
        e_cal_read_done = !rst && e_read_cal;
        if (e_read_cal) e_stored_word = e_read_word;
        e_lookup_out = !rst && e_lookup_stage;
        e_lookup_out_word = (!rst && e_lookup_stage) ? e_lookup_stage_word : 256'd0;
        e_lookup_stage = !rst && e_read_lookup;
        if (e_read_lookup) e_lookup_stage_word = e_read_word;
        e_read_lookup = !rst && grant[5];
        e_read_axi = !rst && grant[2];
        e_read_cal = !rst && grant[0];
        if (!rst && (grant[5] || grant[2] || grant[0])) e_read_word = shadow[expected_address];

        // The table itself
        if (access && writes) begin
            shadow[expected_address] = grant[4] ? commit_word : (grant[3] ? 256'd0 : table_window);
        end

        // Requests
        if (rst) begin
            m_commit = 0;
            m_clear = 0;
            m_clear_address = 0;
            m_axi_read = 0;
            m_axi_write = 0;
            m_cal_read = 0;
        end else begin
            m_commit = (commit_start | m_commit) && !grant[4];
            m_clear = (table_clear_start | m_clear) && !(grant[3] && m_clear_address == 8'hFF);
            if (grant[3]) m_clear_address = m_clear_address + 1;
            m_axi_read = (table_read_start | m_axi_read) && !grant[2];
            m_axi_write = (table_write_start | m_axi_write) && !grant[1];
            m_cal_read = (cal_read_start | m_cal_read) && !grant[0];
        end
        if (rst || !cal_busy) begin
            m_cancel = 0;
        end else if (grant[1] && table_index == cal_index) begin
            m_cancel = 1;
        end
        m_lookup_valid = !rst && lookup_valid;
        m_lookup_index = lookup_index;
        if (lookup_valid) lookups = lookups + 1;
    end

    // Reset edges by the rule of the interface: lookups sampled from F1 to R2
    // are not answered, the output is low from F3, and a lookup sampled at R3
    // is answered four edges later
    integer edge_count = 0;
    integer f1_edge = -100;
    integer r1_edge = -100;
    logic   rst_n_seen = 1'b0;
    integer sampled_r3 [$];

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (!rst_n && rst_n_seen) f1_edge = edge_count;
        if (rst_n && !rst_n_seen) r1_edge = edge_count;
        rst_n_seen = rst_n;
        if (checking && edge_count >= f1_edge + 3 && (r1_edge < f1_edge || edge_count <= r1_edge + 5)) begin
            if (lookup_word_valid) fail("lookup answered across a core reset");
            reset_edges_checked = reset_edges_checked + 1;
        end
        if (lookup_valid && r1_edge > f1_edge && edge_count == r1_edge + 2) begin
            sampled_r3.push_back(edge_count + 4);
        end
        if (sampled_r3.size() > 0 && sampled_r3[0] == edge_count) begin
            void'(sampled_r3.pop_front());
            if (!lookup_word_valid) fail("lookup sampled at R3 not answered");
        end
    end

    // Stimulus, like a canceller and a sequencer that keep the rules
    logic   dense = 1'b0;
    logic   commit_open = 1'b0;
    logic   table_open = 1'b0;
    logic   cal_open = 1'b0;
    integer seed = 1;
    integer n;

    always @(negedge clk) begin
        if (commit_done) commit_open = 1'b0;
        if (table_done) table_open = 1'b0;
        if (cal_read_done) cal_open = 1'b0;
        if (rst) begin
            commit_open = 1'b0;
            table_open = 1'b0;
            cal_open = 1'b0;
        end
        commit_start = 1'b0;
        table_read_start = 1'b0;
        table_write_start = 1'b0;
        table_clear_start = 1'b0;
        cal_read_start = 1'b0;

        if (dense) begin
            lookup_valid = ($urandom_range(0, 9) < 9);
        end else begin
            lookup_valid = !lookup_valid && ($urandom_range(0, 9) < 7);
        end
        lookup_index = ($urandom_range(0, 3) == 0) ? $urandom : $urandom_range(0, 7);

        if (!commit_open && !cal_open && $urandom_range(0, 40) == 0) begin
            commit_start = 1'b1;
            commit_open = 1'b1;
            for (int w = 0; w < 8; w++) commit_word[32 * w +: 32] = $urandom;
        end
        if (!table_open && $urandom_range(0, 30) == 0) begin
            table_open = 1'b1;
            table_index = (cal_busy && $urandom_range(0, 1)) ? cal_index : $urandom_range(0, 7);
            for (int w = 0; w < 8; w++) table_window[32 * w +: 32] = $urandom;
            case ($urandom_range(0, 20))
                0: table_clear_start = 1'b1;
                1, 2, 3, 4, 5, 6, 7, 8: table_read_start = 1'b1;
                default: table_write_start = 1'b1;
            endcase
        end
        if (!cal_open && !commit_open && $urandom_range(0, 40) == 0) begin
            cal_read_start = 1'b1;
            cal_open = 1'b1;
        end
        if (!commit_open && !cal_open && $urandom_range(0, 100) == 0) begin
            cal_busy = ~cal_busy;
            if (!cal_busy) cal_index = $urandom_range(0, 7);
        end
    end

    initial begin
        #300000;
        fail("watchdog");
        $finish;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        // Random flops may write the macros before the first reset acts, so the
        // reference copy of the contents is taken inside the reset
        repeat (6) @(negedge clk);
        for (n = 0; n < 256; n++) shadow[n] = {u_tap_table.u_ram_table_1.u_macro.mem[n], u_tap_table.u_ram_table_0.u_macro.mem[n]};
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        checking = 1'b1;

        // Legal lookup rate, then lookups in every cycle
        repeat (20000) @(negedge clk);
        dense = 1'b1;
        repeat (5000) @(negedge clk);
        dense = 1'b0;

        // Core resets at random points
        for (n = 0; n < 60; n++) begin
            repeat ($urandom_range(5, 60)) @(negedge clk);
            #0.2 rst_n = 1'b0;
            repeat ($urandom_range(1, 6)) @(negedge clk);
            #0.3 rst_n = 1'b1;
        end
        repeat (2000) @(negedge clk);

        $display("lookups %0d answered %0d, commits %0d (%0d cancelled), clear words %0d, AXI reads %0d writes %0d, calibration reads %0d, reset edges %0d",
                 lookups, answered, commits, cancelled, clears, axi_reads, axi_writes, cal_reads, reset_edges_checked);
        if (cancelled == 0) fail("no commit was cancelled");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
