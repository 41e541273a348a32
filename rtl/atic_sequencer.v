// Capture, pass and commit control. It judges the commands of one CTRL write
// in bit order against the busy state that the earlier ones leave, then runs a
// calibration: read the stored word, baseline pass, fit passes, replay pass,
// and the commit write when the replay beats the baseline.
module atic_sequencer (
    input          clk,
    input          rst,

    // Commands and refusals
    input  [6:0]   command,
    output         arm_refused,
    output         cal_refused,
    output         table_refused,

    // Settings
    input  [2:0]   fit_passes_minus1,
    input          from_stored,
    input  [5:0]   register_offset_upper,
    input  [5:0]   register_offset_lower,

    // Capture
    input  [2:0]   complete,
    output [2:0]   arm,

    // Passes
    output         taps_load,
    output         taps_load_zero,
    output         pass_start,
    output [1:0]   pass_kind,
    output [5:0]   offset_upper,
    output [5:0]   offset_lower,
    input          pass_done,
    input          better,
    input  [13:0]  base_count,
    input  [13:0]  replay_count,

    // Tap table
    output         cal_read_start,
    input          cal_read_done,
    input          stored_valid,
    input  [5:0]   stored_offset_upper,
    input  [5:0]   stored_offset_lower,
    input          cal_cancelled,
    output         commit_start,
    input          commit_done,
    input          commit_written,
    output         table_read_start,
    output         table_write_start,
    output         table_clear_start,
    input          table_done,

    // Status
    output         cal_busy,
    output         table_busy,
    output [1:0]   outcome,
    output [3:0]   pass_number,
    output [13:0]  status_base_count,
    output [13:0]  status_replay_count,
    output         cal_done
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_READ = 2'd1;
    localparam [1:0] STATE_PASS = 2'd2;
    localparam [1:0] STATE_COMMIT = 2'd3;

    localparam [1:0] KIND_BASELINE = 2'd0;
    localparam [1:0] KIND_FIT = 2'd1;
    localparam [1:0] KIND_REPLAY = 2'd2;

    localparam [1:0] OUTCOME_NONE = 2'd0;
    localparam [1:0] OUTCOME_COMMITTED = 2'd1;
    localparam [1:0] OUTCOME_NOT_BETTER = 2'd2;
    localparam [1:0] OUTCOME_CANCELLED = 2'd3;

    localparam [3:0] PASS_REPLAY = 4'd9;

    reg  [1:0]  state;
    reg         table_busy_q;
    reg         clear_busy;
    reg  [2:0]  arm_q;
    reg         arm_refused_q;
    reg         cal_refused_q;
    reg         table_refused_q;
    reg         table_read_start_q;
    reg         table_write_start_q;
    reg         table_clear_start_q;
    reg         cal_read_start_q;
    reg         taps_load_q;
    reg         taps_load_zero_q;
    reg         pass_start_q;
    reg  [1:0]  pass_kind_q;
    reg  [5:0]  offset_upper_q;
    reg  [5:0]  offset_lower_q;
    reg  [3:0]  pass_number_q;
    reg         commit_start_q;
    reg  [1:0]  outcome_q;
    reg  [13:0] base_count_q;
    reg  [13:0] replay_count_q;
    reg         cal_done_q;

    wire calibrating = state != STATE_IDLE;

    // Commands of one write, each judged against what the ones before left
    wire [2:0] arm_command = command[2:0];
    wire       cal_command = command[3];
    wire       read_command = command[4];
    wire       write_command = command[5];
    wire       clear_command = command[6];

    wire [2:0] arm_accept = arm_command & {3{~calibrating}};
    wire [2:0] complete_left = complete & ~arm_accept;
    wire       cal_accept = cal_command & ~calibrating & ~clear_busy & (&complete_left);
    wire       read_accept = read_command & ~table_busy_q;
    wire       write_accept = write_command & ~table_busy_q & ~read_accept;
    wire       table_free = ~table_busy_q & ~read_accept & ~write_accept;
    wire       clear_accept = clear_command & table_free & ~calibrating & ~cal_accept;

    always @(posedge clk) begin
        if (rst) begin
            arm_q <= 3'd0;
            arm_refused_q <= 1'b0;
            cal_refused_q <= 1'b0;
            table_refused_q <= 1'b0;
            table_read_start_q <= 1'b0;
            table_write_start_q <= 1'b0;
            table_clear_start_q <= 1'b0;
        end else begin
            arm_q <= arm_accept;
            arm_refused_q <= (|arm_command) & calibrating;
            cal_refused_q <= cal_command & ~cal_accept;
            table_refused_q <= (read_command & ~read_accept) | (write_command & ~write_accept) | (clear_command & ~clear_accept);
            table_read_start_q <= read_accept;
            table_write_start_q <= write_accept;
            table_clear_start_q <= clear_accept;
        end
    end

    // Table command busy
    always @(posedge clk) begin
        if (rst) begin
            table_busy_q <= 1'b0;
            clear_busy <= 1'b0;
        end else if (read_accept | write_accept | clear_accept) begin
            table_busy_q <= 1'b1;
            clear_busy <= clear_accept;
        end else if (table_done) begin
            table_busy_q <= 1'b0;
            clear_busy <= 1'b0;
        end
    end

    // Pass order
    wire stored_ready = (state == STATE_READ) & cal_read_done;
    wire pass_ended = (state == STATE_PASS) & pass_done;
    wire baseline_done = pass_ended & (pass_kind_q == KIND_BASELINE);
    wire fit_done = pass_ended & (pass_kind_q == KIND_FIT);
    wire replay_done = pass_ended & (pass_kind_q == KIND_REPLAY);
    wire last_fit = (pass_number_q[2:0] - 3'd1) == fit_passes_minus1;
    wire next_fit = fit_done & ~last_fit;
    wire start_replay = fit_done & last_fit;
    wire no_commit = replay_done & (cal_cancelled | ~better);
    wire commit_ended = (state == STATE_COMMIT) & commit_done;
    wire finish = no_commit | commit_ended;

    // Calibration state
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            cal_read_start_q <= 1'b0;
            commit_start_q <= 1'b0;
            cal_done_q <= 1'b0;
        end else begin
            cal_read_start_q <= 1'b0;
            commit_start_q <= 1'b0;
            cal_done_q <= finish;
            case (state)
                STATE_IDLE: begin
                    if (cal_accept) begin
                        state <= STATE_READ;
                        cal_read_start_q <= 1'b1;
                    end
                end
                STATE_READ: begin
                    if (stored_ready) begin
                        state <= STATE_PASS;
                    end
                end
                STATE_PASS: begin
                    if (no_commit) begin
                        state <= STATE_IDLE;
                    end else if (replay_done) begin
                        state <= STATE_COMMIT;
                        commit_start_q <= 1'b1;
                    end
                end
                default: begin
                    if (commit_ended) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Tap loads before the baseline and the first fit pass
    always @(posedge clk) begin
        if (rst) begin
            taps_load_q <= 1'b0;
            taps_load_zero_q <= 1'b0;
        end else begin
            taps_load_q <= stored_ready | baseline_done;
            if (stored_ready) begin
                taps_load_zero_q <= ~stored_valid;
            end else if (baseline_done) begin
                taps_load_zero_q <= ~(from_stored & stored_valid);
            end
        end
    end

    // Pass start one cycle after a tap load, else right after pass_done
    always @(posedge clk) begin
        if (rst) begin
            pass_start_q <= 1'b0;
            pass_kind_q <= KIND_BASELINE;
            pass_number_q <= 4'd0;
            offset_upper_q <= 6'd0;
            offset_lower_q <= 6'd0;
        end else begin
            pass_start_q <= taps_load_q | next_fit | start_replay;
            if (cal_accept) begin
                pass_kind_q <= KIND_BASELINE;
                pass_number_q <= 4'd0;
            end else if (baseline_done) begin
                pass_kind_q <= KIND_FIT;
                pass_number_q <= 4'd1;
            end else if (next_fit) begin
                pass_number_q <= pass_number_q + 4'd1;
            end else if (start_replay) begin
                pass_kind_q <= KIND_REPLAY;
                pass_number_q <= PASS_REPLAY;
            end
            if (stored_ready) begin
                offset_upper_q <= stored_valid ? stored_offset_upper : 6'd0;
                offset_lower_q <= stored_valid ? stored_offset_lower : 6'd0;
            end else if (baseline_done) begin
                offset_upper_q <= register_offset_upper;
                offset_lower_q <= register_offset_lower;
            end
        end
    end

    // Outcome and counts
    always @(posedge clk) begin
        if (rst) begin
            outcome_q <= OUTCOME_NONE;
            base_count_q <= 14'd0;
            replay_count_q <= 14'd0;
        end else if (cal_accept) begin
            outcome_q <= OUTCOME_NONE;
            base_count_q <= 14'd0;
            replay_count_q <= 14'd0;
        end else if (replay_done) begin
            base_count_q <= base_count;
            replay_count_q <= replay_count;
            if (cal_cancelled) begin
                outcome_q <= OUTCOME_CANCELLED;
            end else if (~better) begin
                outcome_q <= OUTCOME_NOT_BETTER;
            end
        end else if (commit_ended) begin
            outcome_q <= commit_written ? OUTCOME_COMMITTED : OUTCOME_CANCELLED;
        end
    end

    assign arm = arm_q;
    assign arm_refused = arm_refused_q;
    assign cal_refused = cal_refused_q;
    assign table_refused = table_refused_q;
    assign table_read_start = table_read_start_q;
    assign table_write_start = table_write_start_q;
    assign table_clear_start = table_clear_start_q;
    assign cal_read_start = cal_read_start_q;
    assign commit_start = commit_start_q;
    assign taps_load = taps_load_q;
    assign taps_load_zero = taps_load_zero_q;
    assign pass_start = pass_start_q;
    assign pass_kind = pass_kind_q;
    assign offset_upper = offset_upper_q;
    assign offset_lower = offset_lower_q;
    assign cal_busy = calibrating;
    assign table_busy = table_busy_q;
    assign outcome = outcome_q;
    assign pass_number = pass_number_q;
    assign status_base_count = base_count_q;
    assign status_replay_count = replay_count_q;
    assign cal_done = cal_done_q;

endmodule
