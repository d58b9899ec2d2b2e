// Pipelined NoBL SRAM model
`timescale 1ns / 1ps
`default_nettype none

module sram_model #(
    parameter int SEED = 1,
    parameter real CLOCK_TO_OUT_NS = 3.0,
    parameter real OUTPUT_HOLD_NS = 1.5
) (
    input  wire        clk,
    input  wire        adv_ld_n,
    input  wire        we_n,
    input  wire        ce_n,
    input  wire        oe_n,
    input  wire [3:0]  bw_n,
    input  wire [20:0] a,
    inout  wire [35:0] dq
);

    // Assumed input figures of the device
    localparam real SETUP_NS = 1.4;
    localparam real HOLD_NS = 0.4;
    localparam int REPORT_LIMIT = 20;

    // Error and access counters, read by the benches
    int unsigned errors = 0;
    int unsigned contention_errors = 0;
    int unsigned unknown_errors = 0;
    int unsigned timing_errors = 0;
    int unsigned burst_errors = 0;
    int unsigned reads = 0;
    int unsigned writes = 0;

    // A plusarg can replace the seed so that a bench need not be rebuilt
    int seed_value = SEED;
    initial void'($value$plusargs("sram_seed=%d", seed_value));

    // Bit 36 marks a written word; the others read their power-up value
    bit [36:0] memory [0:(1 << 21) - 1];

    typedef struct packed {
        logic        valid;
        logic        write;
        logic [3:0]  byte_n;
        logic [20:0] address;
    } access_t;

    access_t issued;
    access_t waiting;
    logic [35:0] out_word = 'x;
    logic        out_active = 1'b0;
    wire         driving = out_active && oe_n === 1'b0;

    assign dq = driving ? out_word : 36'bz;

    realtime edge_time = -1.0e9;
    realtime control_change = -1.0e9;
    realtime address_change = -1.0e9;
    realtime data_change = -1.0e9;
    logic    address_sampled = 1'b0;
    logic    data_sampled = 1'b0;

    initial begin
        issued = '0;
        waiting = '0;
    end

    // Power-up contents, never zero in either half
    function automatic logic [35:0] initial_word(input logic [20:0] address);
        logic [63:0] x;
        x = 64'(seed_value) * 64'h9E3779B97F4A7C15 + 64'(address) * 64'hD1B54A32D192ED03;
        x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
        x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
        x = x ^ (x >> 31);
        if (x[17:0] == 18'd0) x[0] = 1'b1;
        if (x[35:18] == 18'd0) x[18] = 1'b1;
        return x[35:0];
    endfunction

    function automatic logic [35:0] peek(input logic [20:0] address);
        bit [36:0] stored;
        stored = memory[address];
        return stored[36] ? stored[35:0] : initial_word(address);
    endfunction

    function automatic void report(input string kind, input string what);
        errors++;
        if (errors <= REPORT_LIMIT)
            $error("sram_model: %s at %0t: %s", kind, $realtime, what);
        else if (errors == REPORT_LIMIT + 1)
            $display("sram_model: further errors are counted only");
    endfunction

    // Track input changes for the setup and hold checks
    always @(ce_n or adv_ld_n) begin
        control_change = $realtime;
        if ($realtime - edge_time < HOLD_NS) begin
            timing_errors++;
            report("hold", $sformatf("ce_n or adv_ld_n changed %.3f ns after the clock", $realtime - edge_time));
        end
    end

    always @(a or we_n or bw_n) begin
        address_change = $realtime;
        if (address_sampled && $realtime - edge_time < HOLD_NS) begin
            timing_errors++;
            report("hold", $sformatf("address or we_n or bw_n changed %.3f ns after the clock", $realtime - edge_time));
        end
    end

    always @(dq) begin
        data_change = $realtime;
        if (data_sampled && $realtime - edge_time < HOLD_NS) begin
            timing_errors++;
            report("hold", $sformatf("write data changed %.3f ns after the clock", $realtime - edge_time));
        end
    end

    // Compare the bus with the driven word once the bus has settled
    always @(dq or out_word or driving) begin
        #(0.01);
        if (driving && dq !== out_word) begin
            contention_errors++;
            report("contention", $sformatf("bus shows %h while the model drives %h", dq, out_word));
        end
    end

    // Sample and run the pipeline
    always @(posedge clk) begin
        access_t sampled;
        access_t due;
        logic [35:0] stored;
        logic [35:0] mask;
        logic [35:0] next_word;
        logic next_active;

        edge_time = $realtime;
        due = waiting;
        address_sampled = 1'b0;
        data_sampled = 1'b0;

        // Check the controls
        if ($isunknown(ce_n)) begin
            unknown_errors++;
            report("unknown", "ce_n is x or z");
        end
        if (edge_time - control_change < SETUP_NS) begin
            timing_errors++;
            report("setup", $sformatf("ce_n or adv_ld_n changed %.3f ns before the clock", edge_time - control_change));
        end

        sampled = '0;
        if (ce_n === 1'b0) begin
            address_sampled = 1'b1;
            if ($isunknown({adv_ld_n, we_n, a}) || (we_n === 1'b0 && $isunknown(bw_n))) begin
                unknown_errors++;
                report("unknown", $sformatf("x or z on a control or the address (a %h, we_n %b, bw_n %b)", a, we_n, bw_n));
            end else if (adv_ld_n !== 1'b0) begin
                burst_errors++;
                report("burst", "adv_ld_n high while selected, bursts are not modelled");
            end else begin
                sampled.valid = 1'b1;
                sampled.write = we_n == 1'b0;
                sampled.byte_n = bw_n;
                sampled.address = a;
            end
            if (edge_time - address_change < SETUP_NS) begin
                timing_errors++;
                report("setup", $sformatf("address or we_n or bw_n changed %.3f ns before the clock", edge_time - address_change));
            end
        end

        // Take the write data of the access two edges back
        if (due.valid && due.write) begin
            data_sampled = 1'b1;
            if (edge_time - data_change < SETUP_NS) begin
                timing_errors++;
                report("setup", $sformatf("write data changed %.3f ns before the clock", edge_time - data_change));
            end
            mask = {{9{!due.byte_n[3]}}, {9{!due.byte_n[2]}}, {9{!due.byte_n[1]}}, {9{!due.byte_n[0]}}};
            if ((^(dq & mask)) === 1'bx) begin
                unknown_errors++;
                report("unknown", $sformatf("x or z on enabled write data (%h, byte enables %b)", dq, ~due.byte_n));
            end
            stored = peek(due.address);
            stored = (stored & ~mask) | (dq & mask);
            memory[due.address] = {1'b1, stored};
            writes++;
        end

        // Fetch the read of the previous edge, after any write stored at this one
        next_active = issued.valid && !issued.write;
        next_word = 'x;
        if (next_active) begin
            next_word = peek(issued.address);
            reads++;
        end

        waiting = issued;
        issued = sampled;

        // Hold the old word, then drive the new one from the clock-to-out time
        if (out_active || next_active) begin
            #(OUTPUT_HOLD_NS);
            if (out_active) begin
                out_active = next_active;
                out_word = 'x;
            end
            #(CLOCK_TO_OUT_NS - OUTPUT_HOLD_NS);
            if (next_active) begin
                out_active = 1'b1;
                out_word = next_word;
            end
        end
    end

endmodule

`default_nettype wire
