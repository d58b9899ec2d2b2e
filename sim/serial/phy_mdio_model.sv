// PHY management port model, clause 22
`timescale 1ns / 1ps
`default_nettype none

module phy_mdio_model #(
    parameter int          PORT = 0,
    parameter logic [4:0]  PHY_ADDRESS = 5'd1,
    parameter logic [15:0] IDENTIFIER_1 = 16'h0ACE,
    parameter logic [15:0] IDENTIFIER_2 = 16'h5A01,
    parameter real         SETUP_NS = 10.0,
    parameter real         HOLD_NS = 10.0,
    parameter real         MDC_HIGH_NS = 160.0,
    parameter real         MDC_LOW_NS = 160.0,
    parameter real         MDC_PERIOD_NS = 400.0,
    parameter real         DRIVE_NS = 300.0
) (
    input  wire mdc,
    input  wire reset_n,
    inout  wire mdio
);

    // Registers, 2 and 3 read only
    logic [15:0] registers [0:31];

    task automatic reset_registers();
        for (int index = 0; index < 32; index++)
            registers[index] = 16'(index * 16'h0101) ^ 16'hC3A5;
        registers[2] = IDENTIFIER_1;
        registers[3] = IDENTIFIER_2;
    endtask

    initial reset_registers();

    // Results for the testbench
    int  frames = 0;
    int  reads = 0;
    int  writes = 0;
    int  other_address = 0;
    int  cut_frames = 0;
    int  errors = 0;
    logic [4:0]  last_register = '0;
    logic [15:0] last_data = '0;
    real setup_min = 1.0e9;
    real hold_min = 1.0e9;
    real high_min = 1.0e9;
    real low_min = 1.0e9;
    real period_min = 1.0e9;

    // Output timing, which a testbench may change between frames. Between
    // a rising edge plus hold_ns and drive_ns after it the pin is unknown.
    real drive_ns = DRIVE_NS;
    real hold_ns = 0.0;

    // Pin drive
    logic driving = 1'b0;
    logic drive_value = 1'b0;

    assign mdio = driving ? drive_value : 1'bz;

    task automatic fault(input string text);
        errors++;
        $display("FAIL  phy model %0d: %s at %0.3f ns", PORT, text, $realtime);
    endtask

    // Frame decoder states
    localparam int IDLE = 0;
    localparam int START = 1;
    localparam int HEADER = 2;
    localparam int TURNAROUND = 3;
    localparam int DATA = 4;
    localparam int ANSWER = 5;
    localparam int SKIP = 6;

    int          state = IDLE;
    int          ones = 0;
    int          count = 0;
    logic [11:0] header = '0;
    logic [15:0] data = '0;
    logic        reading = 1'b0;
    int          generation = 0;
    real         last_change = 0.0;
    real         last_rise = 0.0;
    real         last_fall = 0.0;
    logic        hold_open = 1'b0;

    // Drop a frame in reset and release the pin
    always @(reset_n) begin
        if (reset_n !== 1'b1) begin
            if (state != IDLE) cut_frames++;
            state = IDLE;
            ones = 0;
            generation++;
            driving = 1'b0;
            hold_open = 1'b0;
            last_rise = 0.0;
            last_fall = 0.0;
            reset_registers();
        end
    end

    // Watch the pin while the FPGA drives it
    always @(mdio) begin
        if (!driving) begin
            if (hold_open && $realtime - last_rise < hold_min) hold_min = $realtime - last_rise;
            if (hold_open && $realtime - last_rise < HOLD_NS)
                fault($sformatf("mdio changed %0.3f ns after the rising edge", $realtime - last_rise));
            hold_open = 1'b0;
            last_change = $realtime;
        end
    end

    // Drive one bit from a rising edge, unless the frame is dropped first
    task automatic drive_bit(input int this_generation, input logic release_pin, input logic value);
        if (hold_ns < drive_ns && !release_pin) begin
            if (hold_ns > 0.0) #(hold_ns);
            if (generation != this_generation) return;
            driving = 1'b1;
            drive_value = 1'bx;
        end
        #(drive_ns - hold_ns);
        if (generation != this_generation) return;
        driving = !release_pin;
        drive_value = value;
    endtask

    // Judge a short mdc high only out of reset, because a reset of the FPGA
    // cuts the pulse as it resets the PHY
    task automatic short_high(input real high);
        #0.001;
        if (reset_n === 1'b1) fault($sformatf("mdc high for %0.3f ns", high));
    endtask

    always @(negedge mdc) begin
        if (last_rise > 0.0 && $realtime - last_rise < high_min) high_min = $realtime - last_rise;
        if (last_rise > 0.0 && $realtime - last_rise < MDC_HIGH_NS)
            fork
                short_high($realtime - last_rise);
            join_none
        last_fall = $realtime;
    end

    // Decode on the rising edge
    always @(posedge mdc) begin
        logic sampled;
        if (last_fall > 0.0 && $realtime - last_fall < low_min) low_min = $realtime - last_fall;
        if (last_fall > 0.0 && $realtime - last_fall < MDC_LOW_NS)
            fault($sformatf("mdc low for %0.3f ns", $realtime - last_fall));
        if (last_rise > 0.0 && $realtime - last_rise < period_min) period_min = $realtime - last_rise;
        if (last_rise > 0.0 && $realtime - last_rise < MDC_PERIOD_NS)
            fault($sformatf("mdc period %0.3f ns", $realtime - last_rise));
        last_rise = $realtime;

        if (reset_n === 1'b1) begin
            sampled = mdio === 1'b1;

            // Judge the setup of every bit that the FPGA drives
            if (!driving && state != IDLE && state != ANSWER && state != SKIP && !(state == TURNAROUND && reading)) begin
                if ($realtime - last_change < setup_min) setup_min = $realtime - last_change;
                if ($realtime - last_change < SETUP_NS)
                    fault($sformatf("mdio set %0.3f ns before the rising edge", $realtime - last_change));
                if (mdio !== 1'b0 && mdio !== 1'b1) fault("mdio unknown in a frame");
                hold_open = 1'b1;
            end

            case (state)
                IDLE: begin
                    if (sampled) begin
                        ones++;
                    end else begin
                        if (ones >= 32) begin
                            state = START;
                            if ($realtime - last_change < setup_min) setup_min = $realtime - last_change;
                            hold_open = 1'b1;
                        end
                        ones = 0;
                    end
                end
                START: begin
                    if (!sampled) fault("start bits not 01");
                    state = sampled ? HEADER : IDLE;
                    count = 0;
                end
                HEADER: begin
                    header = {header[10:0], sampled};
                    count++;
                    if (count == 12) begin
                        count = 0;
                        if (header[11:10] != 2'b10 && header[11:10] != 2'b01) begin
                            fault($sformatf("operation %b", header[11:10]));
                            state = SKIP;
                        end else if (header[9:5] != PHY_ADDRESS) begin
                            other_address++;
                            reading = header[11:10] == 2'b10;
                            state = SKIP;
                        end else begin
                            reading = header[11:10] == 2'b10;
                            last_register = header[4:0];
                            state = TURNAROUND;
                        end
                    end
                end
                TURNAROUND: begin
                    // A read releases the pin on the first bit, and the PHY
                    // drives a zero on the second
                    count++;
                    if (reading) begin
                        data = registers[header[4:0]];
                        last_data = data;
                        fork
                            drive_bit(generation, 1'b0, 1'b0);
                        join_none
                        state = ANSWER;
                        count = 0;
                    end else begin
                        if (count == 1 && !sampled) fault("write turnaround not 10");
                        if (count == 2) begin
                            if (sampled) fault("write turnaround not 10");
                            state = DATA;
                            count = 0;
                        end
                    end
                end
                DATA: begin
                    data = {data[14:0], sampled};
                    count++;
                    if (count == 16) begin
                        frames++;
                        writes++;
                        last_data = data;
                        if (header[4:0] != 5'd2 && header[4:0] != 5'd3) registers[header[4:0]] = data;
                        state = IDLE;
                        ones = 0;
                    end
                end
                ANSWER: begin
                    count++;
                    fork
                        drive_bit(generation, count == 17, count == 17 ? 1'b0 : data[16 - count]);
                    join_none
                    if (count == 17) begin
                        frames++;
                        reads++;
                        state = IDLE;
                        ones = 0;
                    end
                end
                SKIP: begin
                    count++;
                    if (count == 18) begin
                        state = IDLE;
                        ones = 0;
                    end
                end
                default: state = IDLE;
            endcase
        end
    end

    // Clear the statistics that a testbench judges per frame
    task automatic clear_timing();
        setup_min = 1.0e9;
        hold_min = 1.0e9;
        high_min = 1.0e9;
        low_min = 1.0e9;
        period_min = 1.0e9;
    endtask

endmodule

`default_nettype wire
