// Scheduler constants and time arithmetic
package sched_pkg;

    localparam int STATIONS = 4;

    // Audio packets and slots
    localparam int AUDIO_SAMPLES   = 120;
    localparam int AUDIO_WORDS     = 180;
    localparam int AUDIO_PERIOD    = 153600;
    localparam int RAMP_STEPS      = 48;

    // Subcarrier packets and slots
    localparam int AUX_SAMPLES     = 120;
    localparam int AUX_WORDS       = 126;
    localparam int AUX_SLOTS       = 8;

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
    localparam int COUNT_AUX_ACCEPTED  = 7;
    localparam int COUNT_AUX_LATE      = 8;
    localparam int COUNT_AUX_EARLY     = 9;
    localparam int COUNT_AUX_DUPLICATE = 10;
    localparam int COUNT_AUX_MALFORMED = 11;
    localparam int COUNT_AUX_EMPTY     = 12;
    localparam int COUNTERS        = 13;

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

    // Gain of ramp step k in units of 2^-16, floor((65,536 k + 24) / 48)
    function automatic logic [16:0] ramp_gain(input logic [5:0] steps);
        case (steps)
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

endpackage
