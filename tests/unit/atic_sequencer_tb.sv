// Unit test of the sequencer with the other control units and a datapath stub
`timescale 1ns/1ps
module atic_sequencer_tb;

    localparam TAPS = 10;

    logic clk = 1'b0;
    logic axi_clk_en = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // The SoC's AXI clock, at half the core clock
    always @(negedge clk) begin
        axi_clk_en <= ~axi_clk_en;
    end

    logic [11:0] s_axi_awaddr = 12'd0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = 12'd0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_rready = 1'b0;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;
    integer      axi_reset_epoch = 0;

    logic [7:0]  lookup_index = 8'd0;
    logic        lookup_valid = 1'b0;
    wire [255:0] lookup_word;
    wire         lookup_word_valid;

    // Datapath side, driven by the stub below
    logic [2:0]   armed = 3'd0;
    logic [2:0]   complete = 3'd0;
    logic         capture_done = 1'b0;
    logic         decision_missing = 1'b0;
    logic         pass_done = 1'b0;
    logic [13:0]  base_count = 14'd0;
    logic [13:0]  replay_count = 14'd0;
    logic         better = 1'b0;
    logic [255:0] candidate_word = 256'd0;

    // Control units wired as in the top
    wire         axi_clk;
    wire         rst;
    wire         axi_reset_request;
    wire         axi_rst;
    wire         core_reset_flag;
    wire         req_toggle;
    wire         req_write;
    wire [9:0]   req_address;
    wire [31:0]  req_wdata;
    wire [3:0]   req_wstrb;
    wire         ack_toggle;
    wire [31:0]  response_data;
    wire         interrupt_level;
    wire [6:0]   command;
    wire         arm_refused;
    wire         cal_refused;
    wire         table_refused;
    wire [7:0]   cal_index;
    wire [2:0]   fit_passes_minus1;
    wire         from_stored;
    wire [4:0]   step_shift;
    wire [5:0]   register_offset_upper;
    wire [5:0]   register_offset_lower;
    wire [7:0]   g0;
    wire [7:0]   g1;
    wire [7:0]   g2;
    wire [6:0]   det_latency;
    wire [7:0]   table_index;
    wire [255:0] table_window;
    wire         cal_busy;
    wire         table_busy;
    wire [1:0]   outcome;
    wire [3:0]   pass_number;
    wire [13:0]  status_base_count;
    wire [13:0]  status_replay_count;
    wire         cal_done;
    wire         cal_read_start;
    wire         cal_read_done;
    wire [255:0] stored_word;
    wire         cal_cancelled;
    wire         commit_start;
    wire         commit_done;
    wire         commit_written;
    wire         table_read_start;
    wire         table_write_start;
    wire         table_clear_start;
    wire         table_done;
    wire         table_read_valid;
    wire [255:0] read_word;
    wire [2:0]   arm;
    wire         taps_load;
    wire         taps_load_zero;
    wire         pass_start;
    wire [1:0]   pass_kind;
    wire [5:0]   offset_upper;
    wire [5:0]   offset_lower;

    atic_clock_gate u_axi_clock_gate (
        .clk       (clk),
        .enable    (axi_clk_en),
        .scan_en   (scan_en),
        .gated_clk (axi_clk)
    );

    atic_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .scan_en (scan_en),
        .rst     (rst)
    );

    atic_reset_sync u_axi_reset_sync (
        .clk     (clk),
        .reset_n (s_axi_aresetn),
        .scan_en (scan_en),
        .rst     (axi_reset_request)
    );

    atic_axi_slave u_axi_slave (
        .axi_clk         (axi_clk),
        .rst             (axi_rst),
        .core_reset_flag (core_reset_flag),
        .s_axi_awaddr    (s_axi_awaddr[11:2]),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr[11:2]),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .irq             (irq),
        .req_toggle      (req_toggle),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .ack_toggle      (ack_toggle),
        .response_data   (response_data),
        .interrupt_level (interrupt_level)
    );

    atic_registers #(
        .TAPS (TAPS)
    ) u_registers (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .axi_clk_en        (axi_clk_en),
        .axi_reset_request (axi_reset_request),
        .axi_rst           (axi_rst),
        .core_reset_flag   (core_reset_flag),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_wdata         (req_wdata),
        .req_wstrb         (req_wstrb),
        .ack_toggle        (ack_toggle),
        .response_data     (response_data),
        .interrupt_level   (interrupt_level),
        .command           (command),
        .arm_refused       (arm_refused),
        .cal_refused       (cal_refused),
        .table_refused     (table_refused),
        .cal_index         (cal_index),
        .fit_passes_minus1 (fit_passes_minus1),
        .from_stored       (from_stored),
        .step_shift        (step_shift),
        .offset_upper      (register_offset_upper),
        .offset_lower      (register_offset_lower),
        .g0                (g0),
        .g1                (g1),
        .g2                (g2),
        .det_latency       (det_latency),
        .table_index       (table_index),
        .table_window      (table_window),
        .cal_busy          (cal_busy),
        .table_busy        (table_busy),
        .armed             (armed),
        .complete          (complete),
        .outcome           (outcome),
        .pass_number       (pass_number),
        .base_count        (status_base_count),
        .replay_count      (status_replay_count),
        .pass_done         (pass_done),
        .cal_done          (cal_done),
        .capture_done      (capture_done),
        .table_done        (table_done),
        .decision_missing  (decision_missing),
        .table_read_valid  (table_read_valid),
        .read_word         (read_word)
    );

    atic_sequencer u_sequencer (
        .clk                   (clk),
        .rst                   (rst),
        .command               (command),
        .arm_refused           (arm_refused),
        .cal_refused           (cal_refused),
        .table_refused         (table_refused),
        .fit_passes_minus1     (fit_passes_minus1),
        .from_stored           (from_stored),
        .register_offset_upper (register_offset_upper),
        .register_offset_lower (register_offset_lower),
        .complete              (complete),
        .arm                   (arm),
        .taps_load             (taps_load),
        .taps_load_zero        (taps_load_zero),
        .pass_start            (pass_start),
        .pass_kind             (pass_kind),
        .offset_upper          (offset_upper),
        .offset_lower          (offset_lower),
        .pass_done             (pass_done),
        .better                (better),
        .base_count            (base_count),
        .replay_count          (replay_count),
        .cal_read_start        (cal_read_start),
        .cal_read_done         (cal_read_done),
        .stored_valid          (stored_word[252]),
        .stored_offset_upper   (stored_word[245:240]),
        .stored_offset_lower   (stored_word[251:246]),
        .cal_cancelled         (cal_cancelled),
        .commit_start          (commit_start),
        .commit_done           (commit_done),
        .commit_written        (commit_written),
        .table_read_start      (table_read_start),
        .table_write_start     (table_write_start),
        .table_clear_start     (table_clear_start),
        .table_done            (table_done),
        .cal_busy              (cal_busy),
        .table_busy            (table_busy),
        .outcome               (outcome),
        .pass_number           (pass_number),
        .status_base_count     (status_base_count),
        .status_replay_count   (status_replay_count),
        .cal_done              (cal_done)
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
        .commit_word       (candidate_word),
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

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors < 30) $display("BENCH FAIL at %0t: %s", $time, message);
        end
    endtask

    `include "atic_axi_slave_master.svh"

    // Register addresses
    localparam [11:0] CTRL = 12'h004;
    localparam [11:0] CAL_INDEX = 12'h008;
    localparam [11:0] CAL_CONFIG = 12'h00C;
    localparam [11:0] OFFSETS = 12'h010;
    localparam [11:0] TARGET = 12'h014;
    localparam [11:0] STATUS = 12'h020;
    localparam [11:0] COUNTS = 12'h024;
    localparam [11:0] IRQ_STATUS = 12'h028;
    localparam [11:0] IRQ_ENABLE = 12'h02C;
    localparam [11:0] ERROR = 12'h030;
    localparam [11:0] TABLE_INDEX = 12'h040;
    localparam [11:0] WINDOW = 12'h060;

    // Edge counter and the taps that the stub's tap unit would hold
    integer       edge_count = 0;
    logic         stub_taps_zero;
    logic [255:0] stub_taps_word;
    integer       taps_loads = 0;
    integer       taps_load_edge = -10;

    // Counted at falling edges, so that every rising-edge process reads the
    // same number for the edge it runs at
    always @(negedge clk) begin
        edge_count = edge_count + 1;
    end

    // Capture stub: an armed stream completes after a while
    integer capture_left [0:2];
    initial for (int s = 0; s < 3; s++) capture_left[s] = 0;

    always @(posedge clk) begin
        capture_done <= 1'b0;
        for (int s = 0; s < 3; s++) begin
            if (rst) begin
                armed[s] <= 1'b0;
                complete[s] <= 1'b0;
                capture_left[s] = 0;
            end else if (arm[s]) begin
                armed[s] <= 1'b1;
                complete[s] <= 1'b0;
                capture_left[s] = $urandom_range(30, 120);
            end else if (armed[s]) begin
                capture_left[s] = capture_left[s] - 1;
                if (capture_left[s] == 0) begin
                    armed[s] <= 1'b0;
                    complete[s] <= 1'b1;
                    capture_done <= 1'b1;
                end
            end
        end
    end

    // Pass stub: pass_done a fixed time after pass_start, with the counts
    integer       pass_length = 60;
    logic         hold_replay = 1'b0;
    integer       pass_left = 0;
    logic [1:0]   running_kind;
    logic [5:0]   running_upper;
    logic [5:0]   running_lower;
    logic         pass_running = 1'b0;
    logic [13:0]  next_base;
    logic [13:0]  next_replay;
    integer       pass_done_edge = -10;
    integer       baseline_edge = -10;
    integer       pass_starts = 0;
    integer       max_gap = 0;
    logic [1:0]   kinds [$];

    always @(posedge clk) begin
        pass_done <= 1'b0;
        if (rst) begin
            pass_running = 1'b0;
        end else begin
            if (taps_load) begin
                taps_loads = taps_loads + 1;
                taps_load_edge = edge_count - 1;
                stub_taps_zero = taps_load_zero;
                stub_taps_word = stored_word;
            end
            if (pass_start) begin
                if (pass_running && checking) fail("pass_start while a pass runs");
                if (pass_kind != 2'd0 && checking) begin
                    if (edge_count - pass_done_edge > max_gap) max_gap = edge_count - pass_done_edge;
                    if (edge_count - pass_done_edge > 2) fail($sformatf("pass_start %0d cycles after pass_done", edge_count - pass_done_edge));
                end
                pass_running = 1'b1;
                pass_left = pass_length;
                running_kind = pass_kind;
                running_upper = offset_upper;
                running_lower = offset_lower;
                pass_starts = pass_starts + 1;
                if (pass_kind == 2'd0) baseline_edge = edge_count - 1;
                kinds.push_back(pass_kind);
                if (pass_kind == 2'd2) candidate_word <= 256'd0;
            end else if (pass_running) begin
                if (pass_kind !== running_kind || offset_upper !== running_upper || offset_lower !== running_lower) begin
                    fail("pass kind or offsets changed during a pass");
                end
                if (!(running_kind == 2'd2 && hold_replay && pass_left == 1)) pass_left = pass_left - 1;
                if (pass_left == 0) begin
                    pass_running = 1'b0;
                    pass_done <= 1'b1;
                    pass_done_edge = edge_count + 1;
                    if (running_kind == 2'd0) base_count <= next_base;
                    if (running_kind == 2'd2) begin
                        replay_count <= next_replay;
                        better <= next_replay < base_count;
                        for (int w = 0; w < 8; w++) candidate_word[32 * w +: 32] <= $urandom;
                    end
                end
            end
        end
    end

    // Lookups at the densest legal rate, and the table as the tb knows it
    logic   lookups_on = 1'b0;
    logic [255:0] table_shadow [0:255];
    integer commit_writes = 0;
    logic [7:0] commit_write_index;

    logic       probe_request = 1'b0;
    logic [7:0] probe_index;
    logic       probe_sent = 1'b0;
    logic       probe_checked = 1'b0;
    integer     probe_edge;

    always @(negedge clk) begin
        probe_sent = 1'b0;
        if (lookup_valid) begin
            lookup_valid = 1'b0;
        end else if (probe_request) begin
            lookup_valid = 1'b1;
            lookup_index = probe_index;
            probe_request = 1'b0;
            probe_sent = 1'b1;
        end else begin
            lookup_valid = lookups_on;
            lookup_index = $urandom_range(0, 3);
        end
    end

    // A probe lookup is answered four edges after its index is sampled
    always @(posedge clk) begin
        if (probe_sent) probe_edge = edge_count + 4;
        if (edge_count == probe_edge) begin
            if (!lookup_word_valid || lookup_word !== table_shadow[probe_index]) begin
                fail("lookup after CAL_DONE did not see the commit");
            end
            probe_checked = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (u_tap_table.ram_enable && u_tap_table.ram_write) begin
            table_shadow[u_tap_table.ram_address] = u_tap_table.ram_write_data;
            if (u_tap_table.commit_grant) begin
                commit_writes = commit_writes + 1;
                commit_write_index = u_tap_table.ram_address;
                if (u_tap_table.ram_write_data !== candidate_word) fail("commit wrote another word");
            end
        end
    end

    // A lookup sampled after the write response of TABLE_WRITE must see the
    // new word, so the macro write must come no later than the first edge at
    // which bvalid is high
    integer response_orders = 0;
    integer least_margin = 1000;
    integer table_write_edge = -1;
    logic   table_write_open = 1'b0;

    always @(posedge clk) begin
        if (checking) begin
            if (table_write_start) begin
                table_write_open = 1'b1;
                table_write_edge = -1;
            end
            if (u_tap_table.axi_write_grant) table_write_edge = edge_count;
            if (s_axi_bvalid && table_write_open) begin
                table_write_open = 1'b0;
                response_orders = response_orders + 1;
                if (table_write_edge < 0) begin
                    fail("write response given before the table write");
                end else if (edge_count - table_write_edge < least_margin) begin
                    least_margin = edge_count - table_write_edge;
                end
            end
        end
    end

    // CTRL write taken by the register file
    integer ctrl_served_edge = -10;
    always @(posedge clk) begin
        if (u_registers.serve && req_write && req_address == 10'h001) ctrl_served_edge = edge_count;
    end

    // Helpers
    logic [31:0] read_value;

    task automatic write_register(input [11:0] address, input [31:0] data);
        logic [1:0] response;
        bit dropped;
        begin
            axi_write(address, data, 4'hF, response, dropped);
            if (dropped || response != 2'b00) fail($sformatf("write to %h failed", address));
        end
    endtask

    task automatic read_register(input [11:0] address, output [31:0] data);
        logic [1:0] response;
        bit dropped;
        begin
            axi_read(address, data, response, dropped);
            if (dropped || response != 2'b00) fail($sformatf("read of %h failed", address));
        end
    endtask

    task automatic expect_register(input [11:0] address, input [31:0] mask, input [31:0] value, input string what);
        logic [31:0] data;
        begin
            read_register(address, data);
            if ((data & mask) !== value) fail($sformatf("%s: %h reads %h, expected %h", what, address, data & mask, value));
        end
    endtask

    task automatic capture_all();
        begin
            write_register(CTRL, 32'h7);
            do begin
                read_register(STATUS, read_value);
            end while (read_value[7:5] != 3'b111);
        end
    endtask

    task automatic store_word(input [7:0] index, input [255:0] word);
        begin
            write_register(TABLE_INDEX, index);
            for (int w = 0; w < 8; w++) write_register(WINDOW + 4 * w, word[32 * w +: 32]);
            write_register(CTRL, 32'h200);
            do begin
                read_register(STATUS, read_value);
            end while (read_value[1]);
        end
    endtask

    // One calibration from start to CAL_DONE, checked against the stub
    task automatic calibrate(input [7:0] index, input [2:0] passes_minus1, input logic from_stored_bit,
                             input [5:0] upper, input [5:0] lower, input logic replay_better,
                             input logic write_during, input logic with_table_read);
        logic [255:0] stored;
        logic         valid;
        integer       start_edge;
        integer       loads_before;
        integer       writes_before;
        logic [1:0]   expected_outcome;
        begin
            write_register(CAL_INDEX, index);
            write_register(CAL_CONFIG, {19'd0, 5'd3, 3'd0, from_stored_bit, 1'b0, passes_minus1});
            write_register(OFFSETS, {18'd0, lower, 2'd0, upper});
            write_register(IRQ_STATUS, 32'h1F);
            stored = table_shadow[index];
            valid = stored[252];
            next_base = $urandom_range(100, 2000);
            next_replay = replay_better ? next_base - $urandom_range(1, 50) : next_base + $urandom_range(0, 50);
            kinds.delete();
            loads_before = taps_loads;
            writes_before = commit_writes;
            // With TABLE_READ in the same write, the AXI read goes first
            write_register(CTRL, with_table_read ? 32'h110 : 32'h10);
            start_edge = ctrl_served_edge;

            // Baseline pass start within 12 cycles of the CAL_START write
            while (kinds.size() == 0) @(negedge clk);
            if (baseline_edge - start_edge > 12) fail($sformatf("baseline started %0d cycles after CAL_START", baseline_edge - start_edge));
            if (baseline_edge - start_edge > worst_start) worst_start = baseline_edge - start_edge;
            if (taps_loads != loads_before + 1 || taps_load_edge >= baseline_edge) fail("no tap load before the baseline");
            if (stub_taps_zero !== !valid) fail("baseline tap load zero flag wrong");
            if (stub_taps_word !== stored) fail("stored word differs from the table");
            if (running_upper !== (valid ? stored[245:240] : 6'd0)) fail("baseline upper offset wrong");
            if (running_lower !== (valid ? stored[251:246] : 6'd0)) fail("baseline lower offset wrong");

            if (write_during) begin
                store_word(index, {3'd0, 1'b1, 252'h5});
            end

            // Wait for CAL_DONE through the interrupt
            do begin
                read_register(IRQ_STATUS, read_value);
            end while (!read_value[1]);

            if (kinds.size() != passes_minus1 + 3) fail($sformatf("%0d passes run", kinds.size()));
            for (int k = 0; k < kinds.size(); k++) begin
                logic [1:0] expected_kind;
                expected_kind = (k == 0) ? 2'd0 : (k == kinds.size() - 1) ? 2'd2 : 2'd1;
                if (kinds[k] !== expected_kind) fail($sformatf("pass %0d has kind %0d", k, kinds[k]));
            end
            if (taps_loads != loads_before + 2) fail("tap loads not exactly two");
            if (stub_taps_zero !== !(from_stored_bit && valid)) fail("fit tap load zero flag wrong");
            if (running_upper !== upper || running_lower !== lower) fail("register offsets not used");

            expected_outcome = write_during ? 2'd3 : replay_better ? 2'd1 : 2'd2;
            if (commit_writes != writes_before + (expected_outcome == 2'd1)) fail("commit writes wrong");
            if (expected_outcome == 2'd1 && commit_write_index !== index) fail("commit to another index");
            expect_register(STATUS, 32'h0000_F303, {16'd0, 4'd9, 2'd0, expected_outcome, 8'd0}, "status after calibration");
            expect_register(COUNTS, 32'h3FFF_3FFF, {2'd0, next_replay, 2'd0, next_base}, "counts");
            if (expected_outcome == 2'd1) begin
                // A lookup sampled now sees the committed word
                probe_checked = 1'b0;
                probe_index = index;
                probe_request = 1'b1;
                while (!probe_checked) @(negedge clk);
            end
            calibrations = calibrations + 1;
        end
    endtask

    task automatic expect_refusal(input [31:0] commands, input [3:0] error_bits, input string what);
        begin
            write_register(ERROR, 32'hF);
            write_register(CTRL, commands);
            repeat (4) @(negedge clk);
            expect_register(ERROR, 32'h7, {29'd0, error_bits[2:0]}, what);
        end
    endtask

    integer worst_start = 0;
    logic   checking = 1'b0;
    integer calibrations = 0;
    integer seed = 1;

    initial begin
        #2000000;
        fail("watchdog");
        $finish;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (10) @(negedge clk);
        checking = 1'b1;
        lookups_on = 1'b1;

        // Clear the table, then give two words known values
        write_register(CTRL, 32'h400);
        do begin
            read_register(STATUS, read_value);
        end while (read_value[1]);
        for (int i = 0; i < 256; i++) begin
            if (table_shadow[i] !== 256'd0) begin
                fail("table not clear");
                break;
            end
        end
        store_word(8'd3, {3'd0, 1'b1, 6'd5, 6'd60, 240'h1234});
        store_word(8'd9, {3'd0, 1'b0, 6'd7, 6'd8, 240'h5678});

        // Refusals: calibration without complete streams
        expect_refusal(32'h10, 4'b0010, "CAL_START without captures");
        capture_all();

        // Commands of one write act in bit order
        expect_refusal(32'h11, 4'b0010, "ARM_MAIN then CAL_START");
        capture_all();
        expect_refusal(32'h300, 4'b0100, "TABLE_READ then TABLE_WRITE");
        do begin
            read_register(STATUS, read_value);
        end while (read_value[1]);

        // Calibrations: stored valid word, invalid word, each outcome
        calibrate(8'd3, 3'd0, 1'b1, 6'd1, 6'd62, 1'b1, 1'b0, 1'b0);
        calibrate(8'd9, 3'd2, 1'b1, 6'd2, 6'd3, 1'b0, 1'b0, 1'b1);
        calibrate(8'd3, 3'd7, 1'b0, 6'd4, 6'd5, 1'b1, 1'b0, 1'b0);
        calibrate(8'd3, 3'd1, 1'b1, 6'd6, 6'd7, 1'b1, 1'b1, 1'b0);
        for (int k = 0; k < 6; k++) begin
            calibrate($urandom_range(0, 3), $urandom, $urandom, $urandom, $urandom, $urandom, 1'b0, $urandom);
        end

        // A TABLE_WRITE that meets the commit, with lookups at the legal rate
        for (int k = 0; k < 24; k++) begin
            logic [1:0] response;
            bit dropped;
            next_base = 1000;
            next_replay = 10;
            hold_replay = 1'b1;
            write_register(IRQ_STATUS, 32'h1F);
            write_register(TABLE_INDEX, k[0] ? 8'd2 : 8'd1);
            write_register(CAL_INDEX, 8'd1);
            write_register(CTRL, 32'h10);
            while (!(pass_running && running_kind == 2'd2 && pass_left == 1)) @(negedge clk);
            kinds.delete();
            fork
                axi_write(CTRL, 32'h200, 4'hF, response, dropped);
                begin
                    repeat (k / 2) @(negedge clk);
                    hold_replay = 1'b0;
                end
            join
            do begin
                read_register(IRQ_STATUS, read_value);
            end while (!read_value[1]);
            do begin
                read_register(STATUS, read_value);
            end while (read_value[1]);
        end

        // Refusals while a calibration runs, and CAL_START against TABLE_CLEAR
        write_register(CTRL, 32'h10);
        expect_refusal(32'h1, 4'b0001, "ARM during a calibration");
        expect_refusal(32'h10, 4'b0010, "CAL_START during a calibration");
        expect_refusal(32'h400, 4'b0100, "TABLE_CLEAR during a calibration");
        do begin
            read_register(STATUS, read_value);
        end while (read_value[0]);
        expect_refusal(32'h410, 4'b0100, "CAL_START then TABLE_CLEAR");
        do begin
            read_register(STATUS, read_value);
        end while (read_value[0]);
        write_register(CTRL, 32'h400);
        expect_refusal(32'h10, 4'b0010, "CAL_START during a table clear");
        do begin
            read_register(STATUS, read_value);
        end while (read_value[1]);

        // Core reset in the middle of a commit-bound calibration
        next_base = 1000;
        next_replay = 10;
        write_register(CTRL, 32'h10);
        kinds.delete();
        while (kinds.size() < 2) @(negedge clk);
        begin
            integer writes_before;
            writes_before = commit_writes;
            repeat ($urandom_range(0, 100)) @(negedge clk);
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            repeat (pass_length * 12) @(negedge clk);
            if (commit_writes != writes_before) fail("commit written after a core reset");
            if (cal_busy) fail("calibration still busy after a core reset");
        end

        $display("calibrations %0d, longest start to baseline %0d cycles, longest pass_done to pass_start %0d cycles, %0d TABLE_WRITE responses at least %0d edges after their write",
                 calibrations, worst_start, max_gap, response_orders, least_margin);
        if (max_gap > 2) fail("pass_start more than two cycles after pass_done");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
