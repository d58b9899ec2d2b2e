// DAC serial port model
`timescale 1ns / 1ps
`default_nettype none

module dac_serial_model #(
    parameter int  DAC = 0,
    parameter real SETUP_NS = 5.0,
    parameter real HOLD_NS = 5.0,
    parameter real SCLK_HIGH_NS = 20.0,
    parameter real SCLK_LOW_NS = 20.0,
    parameter real DRIVE_NS = 20.0,
    parameter real RELEASE_NS = 20.0
) (
    input  wire sclk,
    input  wire cs_n,
    input  wire reset_n,
    inout  wire sdio
);

    // Register file, filled with a pattern of the address
    logic [7:0] registers [0:32767];

    function automatic logic [7:0] fill(input int address);
        fill = 8'(address) ^ 8'(address >> 7) ^ 8'h5A;
    endfunction

    initial
        for (int address = 0; address < 32768; address++)
            registers[address] = fill(address);

    // Results for the testbench
    int  frames = 0;
    int  reads = 0;
    int  writes = 0;
    int  cut_frames = 0;
    int  ignored_frames = 0;
    int  errors = 0;
    logic [14:0] last_address = '0;
    logic [7:0]  last_data = '0;
    real setup_min = 1.0e9;
    real hold_min = 1.0e9;
    real high_min = 1.0e9;
    real low_min = 1.0e9;

    // Output timing, which a testbench may change between frames. Between
    // a falling edge plus hold_ns and drive_ns after it the pin is unknown.
    real drive_ns = DRIVE_NS;
    real hold_ns = 0.0;

    // Pin drive
    logic driving = 1'b0;
    logic drive_value = 1'b0;

    assign sdio = driving ? drive_value : 1'bz;

    task automatic fault(input string text);
        errors++;
        $display("FAIL  dac model %0d: %s at %0.3f ns", DAC, text, $realtime);
    endtask

    // Frame state
    logic        active = 1'b0;
    int          edges = 0;
    logic [23:0] instruction = '0;
    logic        reading = 1'b0;
    int          generation = 0;
    real         last_change = 0.0;
    real         last_rise = 0.0;
    real         last_fall = 0.0;
    logic        hold_open = 1'b0;

    // Start and end a frame on the select
    always @(negedge cs_n) begin
        generation++;
        edges = 0;
        reading = 1'b0;
        hold_open = 1'b0;
        last_change = $realtime;
        active = reset_n === 1'b1;
        if (!active) ignored_frames++;
        if (sclk !== 1'b0) fault("sclk not low as the select falls");
    end

    always @(posedge cs_n) begin
        generation++;
        if (active) begin
            if (sclk !== 1'b0) fault("sclk not low as the select rises");
            if (edges == 24) begin
                frames++;
                if (reading) reads++;
                else writes++;
            end else if (edges > 24) begin
                fault($sformatf("%0d sclk edges in one frame", edges));
            end else begin
                cut_frames++;
            end
        end
        active = 1'b0;
        #(RELEASE_NS);
        if (cs_n === 1'b1) driving = 1'b0;
    end

    // Watch the pin while the FPGA drives it
    always @(sdio) begin
        if (active && !driving) begin
            if (hold_open && $realtime - last_rise < hold_min) hold_min = $realtime - last_rise;
            if (hold_open && $realtime - last_rise < HOLD_NS)
                fault($sformatf("sdio changed %0.3f ns after the rising edge", $realtime - last_rise));
            hold_open = 1'b0;
            last_change = $realtime;
        end
    end

    // Take instruction and write data on the rising edge
    always @(posedge sclk) begin
        if ($realtime - last_fall < SCLK_LOW_NS && last_fall > 0.0)
            fault($sformatf("sclk low for %0.3f ns", $realtime - last_fall));
        if (last_fall > 0.0 && $realtime - last_fall < low_min) low_min = $realtime - last_fall;
        last_rise = $realtime;
        if (active) begin
            edges++;
            if (edges <= 16 || (!reading && edges <= 24)) begin
                if ($realtime - last_change < setup_min) setup_min = $realtime - last_change;
                if ($realtime - last_change < SETUP_NS)
                    fault($sformatf("sdio set %0.3f ns before the rising edge", $realtime - last_change));
                if (sdio !== 1'b0 && sdio !== 1'b1) fault($sformatf("sdio unknown at bit %0d", edges - 1));
                instruction = {instruction[22:0], sdio === 1'b1};
                hold_open = 1'b1;
            end
            if (edges == 16) begin
                reading = instruction[15];
                last_address = instruction[14:0];
            end
            if (edges == 24 && !reading) begin
                last_data = instruction[7:0];
                registers[last_address] = instruction[7:0];
            end
        end
    end

    // Judge a short sclk high only if the select stays low, because a reset
    // of the FPGA cuts the pulse as it raises the select
    task automatic short_high(input real high);
        #0.001;
        if (cs_n === 1'b0) fault($sformatf("sclk high for %0.3f ns", high));
    endtask

    // Drive one read bit, unless the frame ends first
    task automatic drive_bit(input int this_generation, input logic value);
        if (hold_ns < drive_ns) begin
            if (hold_ns > 0.0) #(hold_ns);
            if (generation != this_generation) return;
            driving = 1'b1;
            drive_value = 1'bx;
        end
        #(drive_ns - hold_ns);
        if (generation != this_generation) return;
        driving = 1'b1;
        drive_value = value;
    endtask

    // Drive read data from the falling edge after the instruction
    always @(negedge sclk) begin
        if ($realtime - last_rise < SCLK_HIGH_NS && last_rise > 0.0)
            fork
                short_high($realtime - last_rise);
            join_none
        if (last_rise > 0.0 && $realtime - last_rise < high_min) high_min = $realtime - last_rise;
        last_fall = $realtime;
        if (active && reading && edges >= 16 && edges < 24) begin
            if (edges == 16) last_data = registers[last_address];
            drive_bit(generation, last_data[23 - edges]);
        end
    end

    // Clear the statistics that a testbench judges per frame
    task automatic clear_timing();
        setup_min = 1.0e9;
        hold_min = 1.0e9;
        high_min = 1.0e9;
        low_min = 1.0e9;
    endtask

endmodule

`default_nettype wire
