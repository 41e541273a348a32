// Kogelberg-ATIC top: clock gate, reset synchronizers and the units
module atic #(
    parameter TAPS = 12,
    parameter SCAN_CHAINS = 28
) (
    input                    clk,
    input                    rst_n,
    input                    s_axi_aresetn,
    input                    axi_clk_en,

    // Front end and detector
    input  [7:0]             fe_sample0,
    input  [7:0]             fe_sample1,
    input  [1:0]             fe_track,
    input                    fe_sync,
    input                    fe_valid,
    input  [1:0]             det_decision,
    input                    det_valid,

    // Lookup
    input  [7:0]             lookup_index,
    input                    lookup_valid,
    output [255:0]           lookup_word,
    output                   lookup_word_valid,

    // AXI4-Lite
    input  [11:0]            s_axi_awaddr,
    input  [2:0]             s_axi_awprot,
    input                    s_axi_awvalid,
    output                   s_axi_awready,
    input  [31:0]            s_axi_wdata,
    input  [3:0]             s_axi_wstrb,
    input                    s_axi_wvalid,
    output                   s_axi_wready,
    output [1:0]             s_axi_bresp,
    output                   s_axi_bvalid,
    input                    s_axi_bready,
    input  [11:0]            s_axi_araddr,
    input  [2:0]             s_axi_arprot,
    input                    s_axi_arvalid,
    output                   s_axi_arready,
    output [31:0]            s_axi_rdata,
    output [1:0]             s_axi_rresp,
    output                   s_axi_rvalid,
    input                    s_axi_rready,
    output                   irq,

    // Scan, stitched after placement
    input                    scan_en,
    input  [SCAN_CHAINS-1:0] scan_in,
    output [SCAN_CHAINS-1:0] scan_out
);

    // Clocks and resets
    wire axi_clk;
    wire rst;
    wire axi_reset_request;
    wire axi_rst;
    wire core_reset_flag;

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

    // Register file and AXI side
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
    wire         window_parity;

    // Sequencer and tap table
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
    wire         parity_fail;
    wire [1:0]   parity_fail_kind;
    wire [7:0]   parity_fail_index;

    // Boundary with the pass datapath
    wire [2:0]   arm;
    wire [2:0]   armed;
    wire [2:0]   complete;
    wire         capture_done;
    wire         decision_missing;
    wire         taps_load;
    wire         taps_load_zero;
    wire         pass_start;
    wire [1:0]   pass_kind;
    wire [5:0]   offset_upper;
    wire [5:0]   offset_lower;
    wire         pass_done;
    wire [13:0]  base_count;
    wire [13:0]  replay_count;
    wire         better;
    wire [255:0] candidate_word;

    // Inside the pass datapath
    wire [63:0]                main_word;
    wire [31:0]                decision_word;
    wire [127:0]               upper_window;
    wire [127:0]               lower_window;
    wire [3:0]                 main_position;
    wire [2:0]                 upper_position;
    wire [2:0]                 lower_position;
    wire                       main_valid;
    wire                       main_last;
    wire [15:0]                upper_pair;
    wire [15:0]                lower_pair;
    wire [TAPS*72-1:0]         filter_products;
    wire [((TAPS+1)/2)*20-1:0] error_broadcast;
    wire [(TAPS+1)/2-1:0]      broadcast_valid;
    wire [(TAPS+1)/2-1:0]      broadcast_first;
    wire                       broadcast_last;
    wire [19:0]                error_pair;
    wire [1:0]                 error_decisions;
    wire                       error_valid;
    wire                       error_last;
    wire [TAPS*32-1:0]         correlation_upper;
    wire [TAPS*32-1:0]         correlation_lower;
    wire                       correlation_done;
    wire [TAPS*10-1:0]         taps_upper;
    wire [TAPS*10-1:0]         taps_lower;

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
        .interrupt_level       (interrupt_level)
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
        .interrupt_level         (interrupt_level),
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
        .window_parity     (window_parity),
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
        .read_word         (read_word),
        .parity_fail       (parity_fail),
        .parity_fail_kind  (parity_fail_kind),
        .parity_fail_index (parity_fail_index)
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
        .window_parity     (window_parity),
        .table_done        (table_done),
        .table_read_valid  (table_read_valid),
        .read_word         (read_word),
        .cal_busy          (cal_busy),
        .cal_index         (cal_index),
        .cal_read_start    (cal_read_start),
        .cal_read_done     (cal_read_done),
        .stored_word       (stored_word),
        .cal_cancelled     (cal_cancelled),
        .parity_fail       (parity_fail),
        .parity_fail_kind  (parity_fail_kind),
        .parity_fail_index (parity_fail_index)
    );

    // Pass datapath
    atic_capture #(
        .TAPS (TAPS)
    ) u_capture (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .fe_sample0       (fe_sample0),
        .fe_sample1       (fe_sample1),
        .fe_track         (fe_track),
        .fe_sync          (fe_sync),
        .fe_valid         (fe_valid),
        .det_decision     (det_decision),
        .det_valid        (det_valid),
        .arm              (arm),
        .det_latency      (det_latency),
        .armed            (armed),
        .complete         (complete),
        .capture_done     (capture_done),
        .decision_missing (decision_missing),
        .pass_start       (pass_start),
        .offset_upper     (offset_upper),
        .offset_lower     (offset_lower),
        .main_word        (main_word),
        .decision_word    (decision_word),
        .upper_window     (upper_window),
        .lower_window     (lower_window),
        .main_position    (main_position),
        .upper_position   (upper_position),
        .lower_position   (lower_position),
        .main_valid       (main_valid),
        .main_last        (main_last)
    );

    atic_aligner #(
        .TAPS (TAPS)
    ) u_aligner (
        .clk             (clk),
        .rst             (rst),
        .main_word       (main_word),
        .decision_word   (decision_word),
        .upper_window    (upper_window),
        .lower_window    (lower_window),
        .main_position   (main_position),
        .upper_position  (upper_position),
        .lower_position  (lower_position),
        .main_valid      (main_valid),
        .main_last       (main_last),
        .g0              (g0),
        .g1              (g1),
        .g2              (g2),
        .upper_pair      (upper_pair),
        .lower_pair      (lower_pair),
        .filter_products (filter_products),
        .error_broadcast (error_broadcast),
        .broadcast_valid (broadcast_valid),
        .broadcast_first (broadcast_first),
        .broadcast_last  (broadcast_last),
        .error_pair      (error_pair),
        .error_decisions (error_decisions),
        .error_valid     (error_valid),
        .error_last      (error_last)
    );

    atic_correlator_array #(
        .TAPS (TAPS)
    ) u_correlator_array (
        .clk               (clk),
        .rst               (rst),
        .upper_pair        (upper_pair),
        .lower_pair        (lower_pair),
        .taps_upper        (taps_upper),
        .taps_lower        (taps_lower),
        .error_broadcast   (error_broadcast),
        .broadcast_valid   (broadcast_valid),
        .broadcast_first   (broadcast_first),
        .broadcast_last    (broadcast_last),
        .filter_products   (filter_products),
        .correlation_upper (correlation_upper),
        .correlation_lower (correlation_lower),
        .correlation_done  (correlation_done)
    );

    atic_tap_update #(
        .TAPS (TAPS)
    ) u_tap_update (
        .clk               (clk),
        .rst               (rst),
        .taps_load         (taps_load),
        .taps_load_zero    (taps_load_zero),
        .stored_word       (stored_word),
        .pass_kind         (pass_kind),
        .step_shift        (step_shift),
        .correlation_upper (correlation_upper),
        .correlation_lower (correlation_lower),
        .correlation_done  (correlation_done),
        .taps_upper        (taps_upper),
        .taps_lower        (taps_lower),
        .pass_done         (pass_done)
    );

    // The per-pass count is not needed here, only the two held counts
    atic_replay #(
        .TAPS (TAPS)
    ) u_replay (
        .clk             (clk),
        .rst             (rst),
        .pass_start      (pass_start),
        .pass_kind       (pass_kind),
        .offset_upper    (offset_upper),
        .offset_lower    (offset_lower),
        .g0              (g0),
        .error_pair      (error_pair),
        .error_decisions (error_decisions),
        .error_valid     (error_valid),
        .error_last      (error_last),
        .taps_upper      (taps_upper),
        .taps_lower      (taps_lower),
        .pass_count      (),
        .base_count      (base_count),
        .replay_count    (replay_count),
        .better          (better),
        .candidate_word  (candidate_word)
    );

    // Chains are stitched by the flow, so the RTL leaves them open
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
