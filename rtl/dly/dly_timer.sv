// Audio period timer
`default_nettype none

module dly_timer #(
    parameter int TICKS_PER_SECOND = 61440000
) (
    input  wire         clk_bb,
    input  wire         rst_bb,

    input  wire         time_start,
    input  wire         time_running,
    input  wire  [18:0] time_seconds_low,

    output logic [10:0] phase,
    output logic [18:0] period
);

    localparam logic [18:0] PERIODS_PER_SECOND = 19'(TICKS_PER_SECOND / 1280);
    localparam logic [10:0] LAST_PHASE = 11'd1279;

    // Period phase, zero at each time_start
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)                          phase <= '0;
        else if (time_start || !time_running) phase <= time_start ? 11'd1 : 11'd0;
        else                                 phase <= (phase == LAST_PHASE) ? 11'd0 : phase + 11'd1;
    end

    // Period number modulo 2^19
    // The start period is S0 x periods per second. It is formed bit by bit in
    // the 19 cycles after time_start, long before the first sample at tick
    // 1,280 + 640, so no multiplier is needed.
    logic [18:0] multiplicand;
    logic [18:0] addend;
    logic [4:0]  seed_left;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            period <= '0;
            multiplicand <= '0;
            addend <= '0;
            seed_left <= '0;
        end else if (time_start) begin
            period <= '0;
            multiplicand <= time_seconds_low;
            addend <= PERIODS_PER_SECOND;
            seed_left <= 5'd19;
        end else if (seed_left != 5'd0) begin
            if (multiplicand[0]) period <= period + addend;
            multiplicand <= multiplicand >> 1;
            addend <= addend << 1;
            seed_left <= seed_left - 5'd1;
        end else if (time_running && phase == LAST_PHASE) begin
            period <= period + 19'd1;
        end
    end

endmodule

`default_nettype wire
