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
    localparam logic [19:0] AGE_LIMIT = 20'hFFFFF;
    localparam logic        WRITE = 1'b0;
    localparam logic        READ = 1'b1;

    // Ramp table G(g) = round(65,536 g / 48), never a tie
    function automatic logic [48:0][16:0] gain_table();
        for (int step = 0; step <= 48; step++)
            gain_table[step] = 17'((4096 * step + 1) / 3);
    endfunction

    localparam logic [48:0][16:0] GAIN = gain_table();

    function automatic logic [19:0] age_step(input logic [19:0] age);
        return (age == AGE_LIMIT) ? age : age + 20'd1;
    endfunction

    function automatic logic [17:0] round_gain(input logic signed [35:0] product);
        logic signed [19:0] rounded;
        rounded = 20'((product + 36'sd32768) >>> 16);
        if (rounded > 20'sd131071)       return 18'h1FFFF;
        else if (rounded < -20'sd131072) return 18'h20000;
        else                             return rounded[17:0];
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
    logic signed [35:0] product_left;
    logic signed [35:0] product_right;

    always_ff @(posedge clk_bb) begin
        if (phase == GAIN_STEP) gain_value <= GAIN[gain_step];
        if (phase == MULTIPLY) begin
            product_left <= $signed(play_left) * $signed({1'b0, gain_value});
            product_right <= $signed(play_right) * $signed({1'b0, gain_value});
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
