// Scheduler constants and time arithmetic
package sched_pkg;

    localparam int STATIONS = 4;

    // Audio packets and slots
    localparam int AUDIO_SAMPLES   = 120;
    localparam int AUDIO_WORDS     = 180;
    localparam int AUDIO_PERIOD    = 153600;
    localparam int RAMP_STEPS      = 48;

    // Presentation windows in ticks ahead of station time
    localparam int AUDIO_LATE      = 2048;
    localparam int AUDIO_REACH     = 1024000;
    localparam int CARRIER_LATE    = 73728;
    localparam int CARRIER_REACH   = 524288;
    localparam int CARRIER_MAX     = 640;
    localparam int CARRIER_HALF    = 320;

    // Counters of block 0x0300
    localparam int COUNT_ACCEPTED  = 0;
    localparam int COUNT_LATE      = 1;
    localparam int COUNT_EARLY     = 2;
    localparam int COUNT_DUPLICATE = 3;
    localparam int COUNT_MALFORMED = 4;
    localparam int COUNT_UNKNOWN   = 5;
    localparam int COUNT_RDS_DROP  = 6;
    localparam int COUNTERS        = 7;

    localparam logic signed [27:0] DIFF_MAX = 28'sh7FFFFFF;
    localparam logic signed [27:0] DIFF_MIN = -28'sh7FFFFFF;

    // Ticks from time B to time A, saturated beyond one second apart
    function automatic logic signed [27:0] time_diff(
        input logic [31:0] seconds_a, input logic [25:0] ticks_a,
        input logic [31:0] seconds_b, input logic [25:0] ticks_b,
        input logic [26:0] ticks_per_second);
        logic [31:0]        delta;
        logic signed [27:0] base;
        delta = seconds_a - seconds_b;
        base  = $signed({2'b00, ticks_a}) - $signed({2'b00, ticks_b});
        if (delta == 32'd0)
            return base;
        else if (delta == 32'd1)
            return base + $signed({1'b0, ticks_per_second});
        else if (delta == 32'hFFFFFFFF)
            return base - $signed({1'b0, ticks_per_second});
        else if (delta[31])
            return DIFF_MIN;
        else
            return DIFF_MAX;
    endfunction

endpackage
