// DAC lane receiver
`timescale 1ns / 1fs
`default_nettype none

module dac_capture #(
    parameter int  DAC         = 0,
    parameter real WORD_PERIOD = 8.138020833
) (
    input wire [3:0] lane,
    input wire       word_clock
);

    import "DPI-C" function void tb_dac_word(input int dac, input longint time_fs, input int sample,
                                             input int flags);

    localparam real BIT_PERIOD = WORD_PERIOD / 4.0;

    // Data edges closer than this to a sampling point count as framing faults
    localparam real SETTLE = BIT_PERIOD / 4.0;

    localparam int FLAG_WORD_CLOCK = 1;
    localparam int FLAG_LANE_EDGE  = 2;
    localparam int FLAG_OVERRUN    = 4;

    realtime lane_edge[4];
    realtime clock_edge;
    int      rising_edges;
    int      captured_words;

    initial begin
        for (int l = 0; l < 4; l++) lane_edge[l] = 0.0;
        clock_edge     = 0.0;
        rising_edges   = 0;
        captured_words = 0;
    end

    // Track edges of every pin
    // Watch the whole vector because Verilator does not wake a process on a
    // bit select of a generate index.
    logic [3:0] lane_seen;
    initial lane_seen = '0;

    always @(lane) begin
        for (int l = 0; l < 4; l++) if (lane[l] !== lane_seen[l]) lane_edge[l] = $realtime;
        lane_seen = lane;
    end

    always @(word_clock) begin
        clock_edge = $realtime;
        if (word_clock) rising_edges++;
    end

    // Sample one word at the bit centres after each rising word clock
    always @(posedge word_clock) begin : capture
        realtime     start;
        realtime     centre;
        logic [15:0] word;
        int          flags;

        start = $realtime;
        flags = 0;
        word  = '0;
        for (int slot = 0; slot < 4; slot++) begin
            centre = start + BIT_PERIOD * (slot + 0.5);
            #(centre - $realtime);

            // Check the word clock pattern 1100
            if (word_clock !== (slot < 2)) flags |= FLAG_WORD_CLOCK;

            // Check that no lane moved within the settle time before the centre
            for (int l = 0; l < 4; l++) begin
                if (centre - lane_edge[l] < SETTLE) flags |= FLAG_LANE_EDGE;
                word[4*l+3-slot] = lane[l];
            end

            // Check that no lane or clock moves within the settle time after it
            #(SETTLE);
            for (int l = 0; l < 4; l++) if (lane_edge[l] > centre) flags |= FLAG_LANE_EDGE;
            if (clock_edge > centre) flags |= FLAG_WORD_CLOCK;
        end

        // Flag rising edges that arrived while this word was being sampled
        captured_words++;
        if (rising_edges != captured_words) begin
            flags |= FLAG_OVERRUN;
            captured_words = rising_edges;
        end
        tb_dac_word(DAC, longint'(start * 1.0e6), int'(word), flags);
    end

endmodule
