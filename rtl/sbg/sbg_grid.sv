// Symbol grid from absolute time
`default_nettype none

module sbg_grid #(
    parameter int unsigned TICKS_PER_SECOND = 61_440_000
) (
    input  wire               clk,
    input  wire               rst,

    input  wire         [5:0] time_phase,
    input  wire               start,
    input  wire        [31:0] start_seconds,
    input  wire               enable,

    input  wire         [8:0] prefix,
    input  wire        [12:0] ratio_num,
    input  wire        [12:0] ratio_den,

    output logic              seeded,
    output logic              ratio_error,
    output logic       [13:0] gain_step,
    output logic       [31:0] symbol,
    output logic       [11:0] address,
    output logic       [16:0] mu,
    output logic              trigger
);

    localparam int unsigned FRAMES_PER_SECOND = TICKS_PER_SECOND / 64;
    localparam int ADVANCE = 840;
    localparam int BUFFER_WORDS = 3072;
    localparam int SEED_FRAMES = 64;
    localparam int WIDE = 66;

    typedef enum logic [2:0] {
        SEED_IDLE, SEED_SECONDS, SEED_PRODUCT, SEED_POSITION, SEED_SYMBOL, SEED_GAIN, SEED_DONE
    } seed_state_t;

    seed_state_t        seed_state;
    logic [WIDE-1:0]    multiplicand;
    logic [WIDE-1:0]    work;
    logic [31:0]        multiplier;
    logic [12:0]        remainder;
    logic [12:0]        divisor;
    logic [11:0]        offset;
    logic [6:0]         count;
    logic [11:0]        length;
    logic [12:0]        seed_remainder;
    logic [31:0]        seed_symbol;
    logic [11:0]        seed_offset;
    logic [6:0]         frame_count;
    logic [12:0]        grid_remainder;

    logic [12:0]        trial;
    logic [13:0]        shifted;
    logic [13:0]        sum_remainder;
    logic               advance;
    logic [11:0]        next_offset;

    assign length  = 12'd2048 + {3'd0, prefix};
    assign shifted = {remainder, work[WIDE-1]};
    assign trial   = 13'(shifted - {1'b0, divisor});

    // Seed sequencer: multiply by shift and add, divide by restoring steps
    always_ff @(posedge clk) begin
        if (rst || !enable) begin
            seed_state  <= SEED_IDLE;
            seeded      <= 1'b0;
            ratio_error <= 1'b0;
        end else if (start) begin
            seeded       <= 1'b0;
            ratio_error  <= 1'b0;
            seed_state   <= SEED_SECONDS;
            multiplicand <= WIDE'(FRAMES_PER_SECOND);
            multiplier   <= start_seconds;
            work         <= '0;
            count        <= 7'd0;
        end else begin
            case (seed_state)
                // m_s = S0 x TPS / 64 + 64
                SEED_SECONDS: begin
                    if (multiplier[0]) work <= work + multiplicand;
                    multiplicand <= multiplicand << 1;
                    multiplier   <= multiplier >> 1;
                    count        <= count + 7'd1;
                    if (count == 7'd32) begin
                        multiplicand <= work + WIDE'(SEED_FRAMES);
                        multiplier   <= {19'd0, ratio_num};
                        work         <= '0;
                        count        <= 7'd0;
                        seed_state   <= SEED_PRODUCT;
                        ratio_error  <= ratio_num == 13'd0 || ratio_num >= ratio_den;
                    end
                end

                // m_s x NUM
                SEED_PRODUCT: begin
                    if (multiplier[0]) work <= work + multiplicand;
                    multiplicand <= multiplicand << 1;
                    multiplier   <= multiplier >> 1;
                    count        <= count + 7'd1;
                    if (count == 7'd13) begin
                        count      <= 7'd0;
                        remainder  <= '0;
                        divisor    <= ratio_den;
                        if (ratio_error) seed_state <= SEED_IDLE;
                        else             seed_state <= SEED_POSITION;
                    end
                end

                // p and a, then k and o, then 2^24 / L
                SEED_POSITION, SEED_SYMBOL, SEED_GAIN: begin
                    if (count == 7'(WIDE)) begin
                        count     <= 7'd0;
                        remainder <= '0;
                        divisor   <= {1'd0, length};
                        if (seed_state == SEED_POSITION) begin
                            seed_remainder <= remainder[12:0];
                            seed_state     <= SEED_SYMBOL;
                        end else if (seed_state == SEED_SYMBOL) begin
                            seed_symbol <= work[31:0];
                            seed_offset <= remainder[11:0];
                            work        <= WIDE'(1) << 24;
                            seed_state  <= SEED_GAIN;
                        end else begin
                            gain_step  <= work[13:0];
                            seed_state <= SEED_DONE;
                        end
                    end else begin
                        count <= count + 7'd1;
                        if (shifted >= {1'b0, divisor}) begin
                            remainder <= trial;
                            work      <= {work[WIDE-2:0], 1'b1};
                        end else begin
                            remainder <= shifted[12:0];
                            work      <= {work[WIDE-2:0], 1'b0};
                        end
                    end
                end

                // Load the grid at frame m_s
                SEED_DONE: begin
                    if (time_phase == 6'd0 && frame_count == 7'(SEED_FRAMES - 1)) begin
                        seeded     <= 1'b1;
                        seed_state <= SEED_IDLE;
                    end
                end

                default: ;
            endcase
        end
    end

    // Frames since the start
    always_ff @(posedge clk) begin
        if (rst || !enable || start) begin
            frame_count <= '0;
        end else if (time_phase == 6'd0 && frame_count != 7'd127) begin
            frame_count <= frame_count + 7'd1;
        end
    end

    // Step by NUM once a frame
    assign sum_remainder = {1'b0, grid_remainder} + {1'b0, ratio_num};
    assign advance       = sum_remainder >= {1'b0, ratio_den};
    assign next_offset   = offset == length - 12'd1 ? 12'd0 : offset + 12'd1;

    always_ff @(posedge clk) begin
        trigger <= 1'b0;
        if (rst || !enable) begin
            grid_remainder <= '0;
            symbol         <= '0;
            offset         <= '0;
            address        <= '0;
        end else if (time_phase == 6'd0) begin
            if (seed_state == SEED_DONE && frame_count == 7'(SEED_FRAMES - 1)) begin
                grid_remainder <= seed_remainder;
                symbol         <= seed_symbol;
                offset         <= seed_offset;
                address        <= seed_offset;
            end else if (seeded) begin
                grid_remainder <= advance ? sum_remainder[12:0] - ratio_den : sum_remainder[12:0];
                if (advance) begin
                    offset  <= next_offset;
                    address <= address == 12'(BUFFER_WORDS - 1) ? 12'd0 : address + 12'd1;
                    if (next_offset == 12'd0) symbol <= symbol + 32'd1;
                    trigger <= next_offset == length - 12'(ADVANCE);
                end
            end
        end
    end

    // Resampler phase a x 2^17 / DEN over phases 1 to 17
    logic [13:0] phase_remainder;
    logic [14:0] phase_shifted;
    logic [4:0]  phase_count;

    assign phase_shifted = {phase_remainder, 1'b0};

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_count     <= '0;
            phase_remainder <= '0;
            mu              <= '0;
        end else if (time_phase == 6'd1) begin
            phase_remainder <= {1'b0, grid_remainder};
            phase_count     <= 5'd17;
        end else if (phase_count != 5'd0) begin
            phase_count <= phase_count - 5'd1;
            if (phase_shifted >= {2'd0, ratio_den}) begin
                phase_remainder <= phase_shifted[13:0] - {1'b0, ratio_den};
                mu              <= {mu[15:0], 1'b1};
            end else begin
                phase_remainder <= phase_shifted[13:0];
                mu              <= {mu[15:0], 1'b0};
            end
        end
    end

endmodule

`default_nettype wire
