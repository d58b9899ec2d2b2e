// Audio rate tracker
`default_nettype none

module rt_tracker #(
    parameter int TICKS_PER_SECOND = 61440000
) (
    input  wire                clk_bb,
    input  wire                rst_bb,

    input  wire                time_start,
    input  wire                time_running,
    input  wire         [31:0] time_seconds,
    input  wire         [25:0] time_ticks,

    output logic               pull_request,
    input  wire                pull_answer,
    input  wire          [1:0] pull_status,
    input  wire         [17:0] pull_left,
    input  wire         [17:0] pull_right,
    input  wire         [31:0] pull_seconds,
    input  wire         [25:0] pull_ticks,

    output logic               audio_valid,
    output logic        [17:0] audio_left,
    output logic        [17:0] audio_right,

    input  wire         [18:0] cfg_target_delay,
    input  wire          [3:0] cfg_kp,
    input  wire          [3:0] cfg_ki,

    output logic               status_timed,
    output logic               status_acquiring,
    output logic               status_locked,
    output logic               status_concealing,
    output logic               status_muted,
    output logic        [15:0] status_jumps,
    output logic        [15:0] status_missing,
    output logic        [19:0] status_ratio,
    output logic        [31:0] status_phase_error
);

    localparam logic [26:0] TPS = 27'(TICKS_PER_SECOND);
    localparam int TAPS = 16;

    localparam logic [9:0]  CAPTURE  = 10'd640;
    localparam logic [9:0]  CAPTURE_NEGATIVE = 10'd384;
    localparam logic [11:0] JUMP     = 12'd2560;
    localparam logic [11:0] JUMP_NEGATIVE = 12'd1536;

    // The job starts one period before its output, hence 1,280 more than the
    // filter's own offset of 10,235 ticks
    localparam logic signed [29:0] FILTER_OFFSET = 30'sd11515;
    localparam logic [11:0] LOCK_COUNT = 12'd2048;
    localparam logic [5:0]  RAMP_STEPS = 6'd48;

    function automatic logic [16:0] ramp_gain(input logic [5:0] step_count);
        case (step_count)
            6'd0: ramp_gain = 17'd0;
            6'd1: ramp_gain = 17'd1365;
            6'd2: ramp_gain = 17'd2731;
            6'd3: ramp_gain = 17'd4096;
            6'd4: ramp_gain = 17'd5461;
            6'd5: ramp_gain = 17'd6827;
            6'd6: ramp_gain = 17'd8192;
            6'd7: ramp_gain = 17'd9557;
            6'd8: ramp_gain = 17'd10923;
            6'd9: ramp_gain = 17'd12288;
            6'd10: ramp_gain = 17'd13653;
            6'd11: ramp_gain = 17'd15019;
            6'd12: ramp_gain = 17'd16384;
            6'd13: ramp_gain = 17'd17749;
            6'd14: ramp_gain = 17'd19115;
            6'd15: ramp_gain = 17'd20480;
            6'd16: ramp_gain = 17'd21845;
            6'd17: ramp_gain = 17'd23211;
            6'd18: ramp_gain = 17'd24576;
            6'd19: ramp_gain = 17'd25941;
            6'd20: ramp_gain = 17'd27307;
            6'd21: ramp_gain = 17'd28672;
            6'd22: ramp_gain = 17'd30037;
            6'd23: ramp_gain = 17'd31403;
            6'd24: ramp_gain = 17'd32768;
            6'd25: ramp_gain = 17'd34133;
            6'd26: ramp_gain = 17'd35499;
            6'd27: ramp_gain = 17'd36864;
            6'd28: ramp_gain = 17'd38229;
            6'd29: ramp_gain = 17'd39595;
            6'd30: ramp_gain = 17'd40960;
            6'd31: ramp_gain = 17'd42325;
            6'd32: ramp_gain = 17'd43691;
            6'd33: ramp_gain = 17'd45056;
            6'd34: ramp_gain = 17'd46421;
            6'd35: ramp_gain = 17'd47787;
            6'd36: ramp_gain = 17'd49152;
            6'd37: ramp_gain = 17'd50517;
            6'd38: ramp_gain = 17'd51883;
            6'd39: ramp_gain = 17'd53248;
            6'd40: ramp_gain = 17'd54613;
            6'd41: ramp_gain = 17'd55979;
            6'd42: ramp_gain = 17'd57344;
            6'd43: ramp_gain = 17'd58709;
            6'd44: ramp_gain = 17'd60075;
            6'd45: ramp_gain = 17'd61440;
            6'd46: ramp_gain = 17'd62805;
            6'd47: ramp_gain = 17'd64171;
            6'd48: ramp_gain = 17'd65536;
            default: ramp_gain = 17'd65536;
        endcase
    endfunction

    // Audio period phase
    // Every second holds a whole number of audio periods, so the phase is
    // zero at each time_start.
    logic [10:0] phase;
    wire clear = rst_bb || time_start || !time_running;

    always_ff @(posedge clk_bb) begin
        if (rst_bb || time_start || !time_running) phase <= time_start ? 11'd1 : 11'd0;
        else                                        phase <= (phase == 11'd1279) ? 11'd0 : phase + 11'd1;
    end

    // Job state
    typedef enum logic [3:0] {IDLE, COUNT, PULL, WAIT, DIFF, ERROR, DECIDE, DELTA, MAC, POST} step_t;
    step_t step;

    logic [31:0] start_seconds;
    logic [25:0] start_ticks;
    logic [18:0] target_delay;
    logic  [3:0] kp;
    logic  [3:0] ki;
    logic        was_timed;
    logic        have_result;

    logic        timed;
    logic        present;
    logic  [4:0] fresh;
    logic [31:0] stamp_seconds;
    logic [25:0] stamp_ticks;
    logic [35:0] last_sample;
    logic [31:0] fraction;
    logic signed [22:0] delta;
    logic signed [30:0] integrator;
    logic        acquiring;
    logic  [5:0] gain;
    logic [11:0] lock_count;
    logic signed [29:0] error;
    logic signed [27:0] difference;
    logic [10:0] position;

    logic  [5:0] pulls_left;
    logic  [5:0] wait_count;
    logic  [3:0] write_pointer;
    logic  [3:0] history_waddr;

    logic        history_we;
    logic [35:0] history_wdata;
    logic  [3:0] history_raddr;
    logic [35:0] history_rdata;

    logic [17:0] result_left;
    logic [17:0] result_right;

    // Pull count of this job
    wire signed [33:0] step_sum = $signed({2'b00, fraction}) + 34'(delta);

    logic [5:0] skip_count;
    always_comb begin
        if (error[29:16] != '0)        skip_count = 6'd32;
        else if (error[15:11] == 5'd0) skip_count = 6'd2;
        else                           skip_count = 6'd1 + 6'(error[15:11]);
    end

    // Station time of the job start less the stamp
    wire [31:0] second_delta = start_seconds - stamp_seconds;
    wire signed [27:0] tick_delta = $signed({2'b00, start_ticks}) - $signed({2'b00, stamp_ticks});
    wire signed [27:0] second_ticks = (second_delta == 32'd1) ? $signed({1'b0, TPS})
                                    : (second_delta == 32'hFFFFFFFF) ? -$signed({1'b0, TPS}) : 28'sd0;

    // Acquisition and loop decisions
    // Compare the error with small thresholds on its low bits only
    wire error_sign   = error[29];
    wire error_high10 = error_sign ? !(&error[28:10]) : (|error[28:10]);
    wire error_high12 = error_sign ? !(&error[28:12]) : (|error[28:12]);
    wire error_above  = !error_sign && (error_high10 || error[9:0] > CAPTURE);
    wire error_below  = error_sign && (error_high10 || error[9:0] < CAPTURE_NEGATIVE);
    wire error_big    = error_high12 || (error_sign ? error[11:0] < JUMP_NEGATIVE : error[11:0] > JUMP);
    wire error_small  = !error_above && !error_below;
    wire enter_acquiring = timed && (!was_timed || error_big) && !acquiring;
    wire acquiring_next  = timed && (acquiring || enter_acquiring) && !error_small;
    wire loop_enable     = timed && !acquiring_next && present;

    wire error_wide = error_sign ? !(&error[28:15]) : (|error[28:15]);
    wire signed [15:0] error_short = error_wide ? {error_sign, {15{!error_sign}}} : error[15:0];
    wire signed [32:0] integrator_sum = 33'(integrator) + (33'(error_short) <<< ki);
    wire signed [32:0] delta_sum = 33'(integrator >>> 8) + (33'(error_short) <<< kp);

    // Multiply-accumulate sequence
    // Each of the four passes (left A, left B, right A, right B) takes the 16
    // taps of one phase. Tap m of the prototype is folded onto the stored
    // half, and m = 2048 reads as zero.
    logic  [5:0] mac_index;
    logic        mac_run;
    wire   [1:0] mac_pass = mac_index[5:4];
    wire   [3:0] mac_tap  = mac_index[3:0];
    wire  [11:0] tap_m    = {1'b0, mac_tap, 7'd0} + {5'd0, fraction[31:25]} + {11'd0, mac_pass[0]};
    wire   [9:0] rom_address = tap_m[10] ? ~tap_m[9:0] : tap_m[9:0];
    logic [17:0] rom_data;

    logic  [3:0] stage_valid;
    logic  [2:0] stage_first;
    logic  [3:0] stage_last;
    logic  [1:0] stage_pass [4];
    logic        stage_zero;
    logic signed [17:0] operand_coef;
    logic signed [17:0] operand_sample;
    logic signed [35:0] mac_product;
    logic signed [39:0] accumulator;

    logic signed [19:0] sum_a_left;
    logic signed [19:0] sum_b_left;
    logic signed [19:0] sum_a_right;
    logic signed [19:0] sum_b_right;

    rt_coef_rom u_rom (
        .clk     (clk_bb),
        .address (rom_address),
        .data    (rom_data)
    );

    // Give the 16-word history a whole EBR, because as LUT RAM it costs more
    // of the unit's LUTs than its second EBR is worth
    sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) u_history (
        .wclk  (clk_bb),
        .we    (history_we),
        .waddr ({5'd0, history_waddr}),
        .wdata (history_wdata),
        .rclk  (clk_bb),
        .re    (1'b1),
        .raddr ({5'd0, history_raddr}),
        .rdata (history_rdata)
    );

    assign history_raddr = write_pointer - 4'd1 - mac_tap;

    // Round each pass to Q2.18
    wire signed [23:0] pass_rounded = 24'(accumulator >>> 16);
    wire signed [19:0] pass_sum = (pass_rounded[23:19] == '0 || pass_rounded[23:19] == '1) ? pass_rounded[19:0]
                                : {pass_rounded[23], {19{!pass_rounded[23]}}};

    always_ff @(posedge clk_bb) begin
        stage_valid <= {stage_valid[2:0], mac_run};
        stage_first <= {stage_first[1:0], mac_run && mac_tap == 4'd0};
        stage_last  <= {stage_last[2:0], mac_run && mac_tap == 4'd15};
        stage_pass[0] <= mac_pass;
        stage_pass[1] <= stage_pass[0];
        stage_pass[2] <= stage_pass[1];
        stage_pass[3] <= stage_pass[2];
        stage_zero  <= tap_m[11];

        // Register the operands, multiply, accumulate
        operand_coef   <= stage_zero ? 18'sd0 : $signed(rom_data);
        operand_sample <= stage_pass[0][1] ? $signed(history_rdata[17:0]) : $signed(history_rdata[35:18]);
        mac_product    <= operand_coef * operand_sample;
        // Start each pass from half an LSB of the rounded sum
        if (stage_valid[2]) accumulator <= (stage_first[2] ? 40'sd32768 : accumulator) + 40'(mac_product);

        // Keep each pass rounded to Q2.18
        if (stage_valid[3] && stage_last[3]) begin
            case (stage_pass[3])
                2'd0: sum_a_left  <= pass_sum;
                2'd1: sum_b_left  <= pass_sum;
                2'd2: sum_a_right <= pass_sum;
                default: sum_b_right <= pass_sum;
            endcase
        end
    end

    // Interpolation, gain and ratio on a second multiplier
    logic  [3:0] post_step;
    logic signed [17:0] post_a;
    logic signed [17:0] post_b;
    logic signed [35:0] post_product;
    logic signed [17:0] y_left;
    logic signed [17:0] y_right;

    always_ff @(posedge clk_bb) post_product <= post_a * post_b;

    function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
        if (value[20:17] == '0 || value[20:17] == '1) saturate18 = value[17:0];
        else                                          saturate18 = {value[20], {17{!value[20]}}};
    endfunction

    // One channel at a time, left on even steps
    wire signed [19:0] post_sum_a = post_step[0] ? sum_a_right : sum_a_left;
    wire signed [19:0] post_sum_b = post_step[0] ? sum_b_right : sum_b_left;
    wire signed [17:0] post_slope = saturate18(21'(post_sum_b) - 21'(post_sum_a));
    wire signed [20:0] post_y = 21'(post_sum_a) + 21'((post_product + 36'sd65536) >>> 17);
    wire signed [17:0] post_interpolated = saturate18((post_y + 21'sd1) >>> 1);

    wire signed [17:0] mu = {1'b0, fraction[24:8]};
    wire signed [17:0] gain_word = {1'b0, ramp_gain(gain)};
    wire signed [17:0] integrator_top = integrator[30:13];
    wire signed [19:0] post_rounded = 20'((post_product + 36'sd32768) >>> 16);

    // Job sequencer
    always_ff @(posedge clk_bb) begin
        if (clear) begin
            step          <= IDLE;
            stamp_seconds <= '0;
            stamp_ticks   <= '0;
            difference    <= '0;
            position      <= '0;
            history_wdata <= '0;
            history_waddr <= '0;
            post_a        <= '0;
            post_b        <= '0;
            y_left        <= '0;
            y_right       <= '0;
            result_left   <= '0;
            result_right  <= '0;
            start_seconds <= '0;
            start_ticks   <= '0;
            target_delay  <= '0;
            kp            <= '0;
            ki            <= '0;
            audio_left    <= '0;
            audio_right   <= '0;
            mac_index     <= '0;
            pulls_left    <= '0;
            wait_count    <= '0;
            pull_request  <= 1'b0;
            audio_valid   <= 1'b0;
            have_result   <= 1'b0;
            was_timed     <= 1'b0;
            timed         <= 1'b0;
            present       <= 1'b0;
            fresh         <= '0;
            last_sample   <= '0;
            fraction      <= '0;
            delta         <= '0;
            integrator    <= '0;
            acquiring     <= 1'b0;
            gain          <= '0;
            lock_count    <= '0;
            error         <= '0;
            write_pointer <= '0;
            history_we    <= 1'b0;
            mac_run     <= 1'b0;
            post_step     <= '0;
            status_ratio  <= '0;
        end else begin
            audio_valid  <= 1'b0;
            pull_request <= 1'b0;
            history_we   <= 1'b0;

            // Present the last result and start the next job
            if (phase == 11'd640) begin
                audio_valid  <= have_result;
                audio_left   <= result_left;
                audio_right  <= result_right;
                start_seconds <= time_seconds;
                start_ticks   <= time_ticks;
                target_delay <= cfg_target_delay;
                kp           <= cfg_kp;
                ki           <= cfg_ki;
                was_timed    <= timed;
                step         <= COUNT;
            end

            case (step)
                // Step the position or follow the acquisition rule
                COUNT: begin
                    if (!timed) begin
                        pulls_left <= 6'd1;
                        step       <= PULL;
                    end else if (acquiring && gain == 6'd0) begin
                        if (error_above) begin
                            pulls_left <= skip_count;
                            step       <= PULL;
                        end else if (error_below) begin
                            pulls_left <= 6'd0;
                            step       <= DIFF;
                        end else begin
                            pulls_left <= 6'd1;
                            step       <= PULL;
                        end
                    end else begin
                        fraction <= step_sum[31:0];
                        case (step_sum[33:32])
                            2'b11:   pulls_left <= 6'd0;
                            2'b01:   pulls_left <= 6'd2;
                            default: pulls_left <= 6'd1;
                        endcase
                        step <= (step_sum[33:32] == 2'b11) ? DIFF : PULL;
                    end
                end

                PULL: begin
                    pull_request <= 1'b1;
                    wait_count   <= '0;
                    step         <= WAIT;
                end

                // Take the answer, or give up after 32 cycles
                WAIT: begin
                    wait_count <= wait_count + 6'd1;
                    if (pull_answer && (pull_status == 2'd1 || pull_status == 2'd2)) begin
                        timed         <= 1'b1;
                        stamp_seconds <= pull_seconds;
                        stamp_ticks   <= pull_ticks;
                        history_we    <= 1'b1;
                        history_waddr <= write_pointer;
                        write_pointer <= write_pointer + 4'd1;
                        if (pull_status == 2'd2) begin
                            history_wdata <= {pull_left, pull_right};
                            last_sample   <= {pull_left, pull_right};
                            fresh         <= (fresh == 5'(TAPS)) ? fresh : fresh + 5'd1;
                            present       <= 1'b1;
                        end else begin
                            history_wdata <= last_sample;
                            fresh         <= '0;
                            present       <= 1'b0;
                        end
                        pulls_left <= pulls_left - 6'd1;
                        step       <= (pulls_left == 6'd1) ? DIFF : PULL;
                    end else if (pull_answer || wait_count == 6'd32) begin
                        timed   <= 1'b0;
                        present <= 1'b0;
                        fresh   <= '0;
                        step    <= DIFF;
                    end
                end

                // Phase detector
                DIFF: begin
                    if (second_delta == 32'd0 || second_delta == 32'd1 || second_delta == 32'hFFFFFFFF)
                        difference <= tick_delta + second_ticks;
                    else
                        difference <= second_delta[31] ? -28'sh7FFFFFF : 28'sh7FFFFFF;
                    position <= 11'(({3'b000, fraction[31:22]} + {1'b0, fraction[31:22], 2'b00}) >> 2);
                    step     <= ERROR;
                end

                ERROR: begin
                    error <= timed ? 30'(difference) - 30'(target_delay) + FILTER_OFFSET - 30'(position) : '0;
                    step  <= DECIDE;
                end

                // Acquisition, integrator, lock and gain
                DECIDE: begin
                    acquiring <= acquiring_next;
                    if (loop_enable) begin
                        if (integrator_sum[32:30] == '0 || integrator_sum[32:30] == '1)
                            integrator <= integrator_sum[30:0];
                        else
                            integrator <= {integrator_sum[32], {30{!integrator_sum[32]}}};
                    end
                    if (timed && !acquiring_next && error_small)
                        lock_count <= (lock_count == LOCK_COUNT) ? lock_count : lock_count + 12'd1;
                    else
                        lock_count <= '0;
                    if (timed && !acquiring_next && fresh == 5'(TAPS))
                        gain <= (gain == RAMP_STEPS) ? gain : gain + 6'd1;
                    else
                        gain <= (gain == 6'd0) ? gain : gain - 6'd1;
                    step <= DELTA;
                end

                DELTA: begin
                    if (timed && !acquiring && present) begin
                        if (delta_sum[32:22] == '0 || delta_sum[32:22] == '1)
                            delta <= delta_sum[22:0];
                        else
                            delta <= {delta_sum[32], {22{!delta_sum[32]}}};
                    end
                    mac_index <= '0;
                    mac_run <= 1'b1;
                    step      <= MAC;
                end

                MAC: begin
                    if (mac_run) begin
                        mac_index <= mac_index + 6'd1;
                        if (mac_index == 6'd63) mac_run <= 1'b0;
                    end else if (stage_valid == 4'd0) begin
                        post_step <= '0;
                        step      <= POST;
                    end
                end

                // Interpolate both channels, apply the gain, then scale the ratio
                POST: begin
                    post_step <= post_step + 4'd1;
                    case (post_step)
                        4'd0: begin
                            post_a <= post_slope;
                            post_b <= mu;
                        end
                        4'd1: begin
                            post_a <= post_slope;
                            post_b <= mu;
                        end
                        4'd2: y_left <= post_interpolated;
                        4'd3: begin
                            y_right <= post_interpolated;
                            post_a  <= y_left;
                            post_b  <= gain_word;
                        end
                        4'd4: begin
                            post_a <= y_right;
                            post_b <= gain_word;
                        end
                        4'd5: begin
                            result_left <= post_rounded[17:0];
                            post_a      <= integrator_top;
                            post_b      <= 18'sd125000;
                        end
                        4'd6: result_right <= post_rounded[17:0];
                        4'd7: begin
                            status_ratio <= post_rounded;
                            have_result  <= 1'b1;
                            step         <= IDLE;
                        end
                        default: ;
                    endcase
                end

                default: ;
            endcase
        end
    end

    // Counters survive a time_start
    always_ff @(posedge clk_bb) begin
        if (rst_bb) begin
            status_jumps   <= '0;
            status_missing <= '0;
        end else if (!clear) begin
            if (step == DECIDE && enter_acquiring) status_jumps <= status_jumps + 16'd1;
            if (step == WAIT && pull_answer && pull_status == 2'd1) status_missing <= status_missing + 16'd1;
        end
    end

    assign status_timed       = timed;
    assign status_acquiring   = acquiring;
    assign status_locked      = lock_count == LOCK_COUNT;
    assign status_concealing  = fresh != 5'(TAPS);
    assign status_muted       = gain == 6'd0;
    assign status_phase_error = 32'(error);

endmodule

`default_nettype wire
