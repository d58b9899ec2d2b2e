// ECP5 PLL model
`timescale 1ns / 1ps
`default_nettype none

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    `include "ecp5_seed.vh"

    // Feedback divider
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_CPHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam integer FEEDBACK_FPHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_FPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_FPHASE : CLKOP_FPHASE;

    // VCO cycles between two phase comparisons (CLKI_DIV input periods)
    localparam integer VCO_PER_COMPARE = CLKFB_DIV * FEEDBACK_DIV;

    integer seed;
    integer lock_cycles;
    integer input_edges;
    integer divider_count;
    integer checked_edges;
    real    last_edge;
    real    input_period;
    real    vco_period;
    real    anchor_time;
    longint anchor_vco;
    bit     running;
    bit     drifting;
    int     lock_offset [4];

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        seed = instance_seed($sformatf("%m"));
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        running = 1'b0;
        input_edges = 0;
        divider_count = 0;
        last_edge = -1.0;
        input_period = 0.0;
    end

    // Measure the input and anchor the VCO
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            input_edges = 0;
            divider_count = 0;
            running = 1'b0;
            LOCK = 1'b0;
        end else begin
            drifting = 1'b0;
            if (last_edge >= 0.0) begin
                if (input_period > 0.0 &&
                    ($realtime - last_edge > 1.01 * input_period ||
                     $realtime - last_edge < 0.99 * input_period))
                    drifting = 1'b1;
                input_period = $realtime - last_edge;
            end
            last_edge = $realtime;

            if (drifting) begin
                input_edges = 0;
                running = 1'b0;
                LOCK = 1'b0;
            end else begin
                input_edges = input_edges + 1;
            end

            if (!running && input_edges == 4) begin
                start_outputs();
            end else if (running) begin
                divider_count = divider_count + 1;
                if (divider_count == CLKI_DIV) begin
                    divider_count = 0;
                    anchor_vco = anchor_vco + VCO_PER_COMPARE;
                    anchor_time = $realtime;
                end
            end

            if (running && !LOCK && input_edges >= lock_cycles)
                LOCK = 1'b1;
        end
    end

    // Start the dividers on a random reference edge
    task automatic start_outputs();
        int draw;
        vco_period = input_period * CLKI_DIV / VCO_PER_COMPARE;
        anchor_vco = 0;
        anchor_time = $realtime;
        divider_count = 0;
        seed = random_step(seed);
        draw = seed & 32'h7fff_ffff;
        draw = draw % 1024;
        lock_offset[0] = (VCO_PER_COMPARE * draw) % CLKOP_DIV;
        lock_offset[1] = (VCO_PER_COMPARE * draw) % CLKOS_DIV;
        lock_offset[2] = (VCO_PER_COMPARE * draw) % CLKOS2_DIV;
        lock_offset[3] = (VCO_PER_COMPARE * draw) % CLKOS3_DIV;
        seed = random_step(seed);
        lock_cycles = 100 + (seed & 63);
        running = 1'b1;
    endtask

    // Lose lock when the input stops
    always begin
        if (!running) begin
            @(posedge running);
        end else begin
            checked_edges = input_edges;
            /* verilator lint_off ZERODLY */
            #(2.5 * input_period);
            /* verilator lint_on ZERODLY */
            if (running && input_edges == checked_edges) begin
                running = 1'b0;
                LOCK = 1'b0;
                input_edges = 0;
                last_edge = -1.0;
                input_period = 0.0;
            end
        end
    end

    // Time of a position in half VCO cycles
    function automatic real edge_time(input longint half_cycle, input real fraction);
        edge_time = anchor_time + ((half_cycle - 2 * anchor_vco) / 2.0 + fraction) * vco_period;
    endfunction

    // Output phase against the feedback output, in VCO cycles
    function automatic real phase_shift(input int offset, input int cphase, input int fphase);
        phase_shift = offset + (cphase - FEEDBACK_CPHASE) + (fphase - FEEDBACK_FPHASE) / 8.0;
    endfunction

    // Next rise at or after the present anchor, in half VCO cycles
    function automatic longint first_rise(input int divider, input real shift);
        longint whole;
        whole = longint'($floor(shift));
        first_rise = 2 * (anchor_vco + ((whole - anchor_vco) % divider + divider) % divider);
    endfunction

    // Output dividers
    /* verilator lint_off ZERODLY */
    `define EHXPLLL_OUTPUT(OUTPUT, INDEX, DIVIDER, ENABLE, CPHASE, FPHASE) \
    always begin : divider_``OUTPUT \
        longint next_toggle; \
        real    shift; \
        real    fraction; \
        real    delay; \
        OUTPUT = 1'b0; \
        if (!running || ENABLE != "ENABLED") begin \
            @(posedge running); \
        end else begin \
            shift = phase_shift(lock_offset[INDEX], CPHASE, FPHASE); \
            fraction = shift - $floor(shift); \
            next_toggle = first_rise(DIVIDER, shift); \
            while (running) begin \
                delay = edge_time(next_toggle, fraction) - $realtime; \
                if (delay > 0.0) \
                    #(delay); \
                if (running) \
                    OUTPUT = ~OUTPUT; \
                next_toggle = next_toggle + DIVIDER; \
            end \
        end \
    end

    `EHXPLLL_OUTPUT(CLKOP, 0, CLKOP_DIV, CLKOP_ENABLE, CLKOP_CPHASE, CLKOP_FPHASE)
    `EHXPLLL_OUTPUT(CLKOS, 1, CLKOS_DIV, CLKOS_ENABLE, CLKOS_CPHASE, CLKOS_FPHASE)
    `EHXPLLL_OUTPUT(CLKOS2, 2, CLKOS2_DIV, CLKOS2_ENABLE, CLKOS2_CPHASE, CLKOS2_FPHASE)
    `EHXPLLL_OUTPUT(CLKOS3, 3, CLKOS3_DIV, CLKOS3_ENABLE, CLKOS3_CPHASE, CLKOS3_FPHASE)

    `undef EHXPLLL_OUTPUT
    /* verilator lint_on ZERODLY */

endmodule

`default_nettype wire
