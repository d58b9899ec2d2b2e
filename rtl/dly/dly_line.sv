// Station delay line
`default_nettype none

module dly_line #(
    parameter logic [1:0] STATION = 2'd0
) (
    input  wire         clk_bb,
    input  wire         rst_bb,

    input  wire         time_start,
    input  wire         time_running,
    input  wire  [10:0] phase,
    input  wire  [18:0] period,

    // Tracker samples
    input  wire         sample_valid,
    input  wire  [17:0] sample_left,
    input  wire  [17:0] sample_right,

    // SRAM requests and responses
    output logic        request_valid,
    input  wire         request_ready,
    output logic [65:0] request_word,
    input  wire         response_valid,
    output wire         response_ready,
    input  wire  [46:0] response_word,

    // Delayed audio
    output logic        audio_valid,
    output logic [17:0] audio_left,
    output logic [17:0] audio_right,

    // Registers
    input  wire  [18:0] cfg_delay,
    output logic [18:0] status_active,
    output wire         status_muted,
    output wire         status_changing,
    output wire         status_unwritten,
    output logic [15:0] count_late,
    output logic [15:0] count_stale,
    output logic [15:0] count_unwritten,
    output logic [15:0] count_missed
);

    localparam logic [10:0] DEADLINE = 11'd1208;
    localparam logic [10:0] VERDICT = 11'd1210;
    localparam logic [10:0] GAIN_STEP = 11'd1211;
    localparam logic [10:0] MULTIPLY = 11'd1212;
    localparam logic [10:0] ROUND = 11'd1213;
    localparam logic [10:0] PRESENT = 11'd1216;
    localparam logic [5:0]  FULL_GAIN = 6'd48;
    localparam logic        WRITE = 1'b0;
    localparam logic        READ = 1'b1;

    // Ramp table G(g) = round(65,536 g / 48), as in the rate tracker
    function automatic logic [16:0] gain_of(input logic [5:0] step);
        case (step)
            6'd0: gain_of = 17'd0;
            6'd1: gain_of = 17'd1365;
            6'd2: gain_of = 17'd2731;
            6'd3: gain_of = 17'd4096;
            6'd4: gain_of = 17'd5461;
            6'd5: gain_of = 17'd6827;
            6'd6: gain_of = 17'd8192;
            6'd7: gain_of = 17'd9557;
            6'd8: gain_of = 17'd10923;
            6'd9: gain_of = 17'd12288;
            6'd10: gain_of = 17'd13653;
            6'd11: gain_of = 17'd15019;
            6'd12: gain_of = 17'd16384;
            6'd13: gain_of = 17'd17749;
            6'd14: gain_of = 17'd19115;
            6'd15: gain_of = 17'd20480;
            6'd16: gain_of = 17'd21845;
            6'd17: gain_of = 17'd23211;
            6'd18: gain_of = 17'd24576;
            6'd19: gain_of = 17'd25941;
            6'd20: gain_of = 17'd27307;
            6'd21: gain_of = 17'd28672;
            6'd22: gain_of = 17'd30037;
            6'd23: gain_of = 17'd31403;
            6'd24: gain_of = 17'd32768;
            6'd25: gain_of = 17'd34133;
            6'd26: gain_of = 17'd35499;
            6'd27: gain_of = 17'd36864;
            6'd28: gain_of = 17'd38229;
            6'd29: gain_of = 17'd39595;
            6'd30: gain_of = 17'd40960;
            6'd31: gain_of = 17'd42325;
            6'd32: gain_of = 17'd43691;
            6'd33: gain_of = 17'd45056;
            6'd34: gain_of = 17'd46421;
            6'd35: gain_of = 17'd47787;
            6'd36: gain_of = 17'd49152;
            6'd37: gain_of = 17'd50517;
            6'd38: gain_of = 17'd51883;
            6'd39: gain_of = 17'd53248;
            6'd40: gain_of = 17'd54613;
            6'd41: gain_of = 17'd55979;
            6'd42: gain_of = 17'd57344;
            6'd43: gain_of = 17'd58709;
            6'd44: gain_of = 17'd60075;
            6'd45: gain_of = 17'd61440;
            6'd46: gain_of = 17'd62805;
            6'd47: gain_of = 17'd64171;
            6'd48: gain_of = 17'd65536;
            default: gain_of = 17'd65536;
        endcase
    endfunction

    // Hold an age once it passes every delay
    function automatic logic [19:0] age_step(input logic [19:0] age);
        return age[19] ? age : age + 20'd1;
    endfunction

    // Round half up by 16 bits, then saturate to 18
    // The caller passes the product shifted right by 15, and adding bit 0 to
    // the rest is the same as adding half an LSB before the shift.
    function automatic logic [17:0] round_gain(input logic signed [20:0] upper);
        logic signed [19:0] rounded;
        rounded = upper[20:1] + 20'(upper[0]);
        if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) return rounded[17:0];
        return rounded[19] ? 18'h20000 : 18'h1FFFF;
    endfunction

    // Line state
    logic        in_period;
    logic [7:0]  tag;
    logic [18:0] read_index;
    logic        write_waiting;
    logic        write_done;
    logic        read_waiting;
    logic        read_done;
    logic [17:0] read_left;
    logic [17:0] read_right;
    logic [5:0]  gain_step;
    logic [17:0] last_left;
    logic [17:0] last_right;
    logic [17:0] play_left;
    logic [17:0] play_right;
    logic [19:0] elapsed;
    logic        hole_valid;
    logic [19:0] age_low;
    logic [19:0] age_high;
    logic        in_set;

    wire [18:0] delay_now = (gain_step == 6'd0) ? cfg_delay : status_active;
    wire [19:0] active_wide = {1'b0, status_active};

    assign status_muted = gain_step == 6'd0;
    assign status_changing = cfg_delay != status_active;
    assign status_unwritten = (active_wide > elapsed) || hole_valid;

    // Check responses against the outstanding request of their kind
    wire       response_read = response_word[44];
    wire       response_match = response_valid && response_word[46:45] == STATION && response_word[43:36] == tag
                                && in_period && phase < DEADLINE;
    wire       take_ack = response_match && !response_read && write_waiting;
    wire       take_word = response_match && response_read && read_waiting;
    wire       stale = response_valid && !take_ack && !take_word;

    assign response_ready = 1'b1;

    // Unwritten test of the read index, one cycle behind the state
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) in_set <= 1'b0;
        else        in_set <= (active_wide > elapsed)
                              || (hole_valid && age_high <= active_wide && active_wide <= age_low);
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            in_period <= 1'b0;
            tag <= '0;
            read_index <= '0;
            request_valid <= 1'b0;
            request_word <= '0;
            write_waiting <= 1'b0;
            write_done <= 1'b0;
            read_waiting <= 1'b0;
            read_done <= 1'b0;
            read_left <= '0;
            read_right <= '0;
            gain_step <= '0;
            last_left <= '0;
            last_right <= '0;
            play_left <= '0;
            play_right <= '0;
            elapsed <= '0;
            hole_valid <= 1'b0;
            age_low <= '0;
            age_high <= '0;
            status_active <= '0;
            count_late <= '0;
            count_stale <= '0;
            count_unwritten <= '0;
            count_missed <= '0;
        end else begin
            if (stale) count_stale <= count_stale + 16'd1;

            if (time_start || !time_running) begin
                // Restart the line
                in_period <= 1'b0;
                request_valid <= 1'b0;
                write_waiting <= 1'b0;
                write_done <= 1'b0;
                read_waiting <= 1'b0;
                read_done <= 1'b0;
                gain_step <= '0;
                last_left <= '0;
                last_right <= '0;
                play_left <= '0;
                play_right <= '0;
                elapsed <= '0;
                hole_valid <= 1'b0;
            end else begin
                // Start the period with its write
                if (sample_valid) begin
                    in_period <= 1'b1;
                    tag <= period[7:0];
                    status_active <= delay_now;
                    read_index <= period - delay_now;
                    request_valid <= 1'b1;
                    request_word <= {STATION, WRITE, period[7:0], period, sample_left, sample_right};
                    write_waiting <= 1'b0;
                    write_done <= 1'b0;
                    read_waiting <= 1'b0;
                    read_done <= 1'b0;
                end

                // Hand the request over
                if (request_valid && request_ready) begin
                    request_valid <= 1'b0;
                    if (request_word[63] == READ) read_waiting <= 1'b1;
                    else                          write_waiting <= 1'b1;
                end

                // Send the read once the write is acknowledged
                if (take_ack) begin
                    write_waiting <= 1'b0;
                    write_done <= 1'b1;
                    if (!in_set) begin
                        request_valid <= 1'b1;
                        request_word <= {STATION, READ, tag, read_index, 36'd0};
                    end
                end

                if (take_word) begin
                    read_waiting <= 1'b0;
                    read_done <= 1'b1;
                    read_left <= response_word[35:18];
                    read_right <= response_word[17:0];
                end

                // Withdraw what the crossing has not taken
                if (phase == DEADLINE - 11'd1) request_valid <= 1'b0;

                // Enter a missed write into the hole
                if (phase == DEADLINE) begin
                    write_waiting <= 1'b0;
                    read_waiting <= 1'b0;
                    if (in_period && !write_done) begin
                        count_missed <= count_missed + 16'd1;
                        if (!hole_valid) age_low <= '0;
                        hole_valid <= 1'b1;
                        age_high <= '0;
                    end
                end

                // Take the verdict and step the gain
                if (phase == VERDICT && in_period) begin
                    if (in_set)          count_unwritten <= count_unwritten + 16'd1;
                    else if (!read_done) count_late <= count_late + 16'd1;

                    if (!in_set && read_done) begin
                        play_left <= read_left;
                        play_right <= read_right;
                        last_left <= read_left;
                        last_right <= read_right;
                    end else begin
                        play_left <= last_left;
                        play_right <= last_right;
                    end

                    if (!in_set && read_done && !status_changing)
                        gain_step <= (gain_step == FULL_GAIN) ? FULL_GAIN : gain_step + 6'd1;
                    else if (gain_step != 6'd0)
                        gain_step <= gain_step - 6'd1;

                    // Empty the hole once the read has reached its end
                    if (hole_valid && active_wide <= age_high) hole_valid <= 1'b0;

                    elapsed <= age_step(elapsed);
                    age_low <= age_step(age_low);
                    age_high <= age_step(age_high);
                end

                if (phase == PRESENT) in_period <= 1'b0;
            end
        end
    end

    // Apply the gain
    logic [16:0]        gain_value;
    logic signed [20:0] product_left;
    logic signed [20:0] product_right;

    // The low 15 bits of the product only carry into the rounding below it
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] full_left = $signed(play_left) * $signed({1'b0, gain_value});
    wire signed [35:0] full_right = $signed(play_right) * $signed({1'b0, gain_value});
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk_bb) begin
        if (phase == GAIN_STEP) gain_value <= gain_of(gain_step);
        if (phase == MULTIPLY) begin
            product_left <= full_left[35:15];
            product_right <= full_right[35:15];
        end
    end

    // Present the sample
    logic [17:0] result_left;
    logic [17:0] result_right;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            result_left <= '0;
            result_right <= '0;
            audio_valid <= 1'b0;
            audio_left <= '0;
            audio_right <= '0;
        end else begin
            audio_valid <= 1'b0;
            if (phase == ROUND) begin
                result_left <= round_gain(product_left);
                result_right <= round_gain(product_right);
            end
            if (phase == PRESENT && in_period && time_running && !time_start) begin
                audio_valid <= 1'b1;
                audio_left <= result_left;
                audio_right <= result_right;
            end
        end
    end

endmodule

`default_nettype wire
