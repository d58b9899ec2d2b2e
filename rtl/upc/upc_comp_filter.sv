// Compensation filter
`default_nettype none

module upc_comp_filter
    import upc_tables_pkg::*;
(
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,
    input  wire               write,
    input  wire        [5:0]  slot,
    input  wire signed [17:0] x_i,
    input  wire signed [17:0] x_q,
    output logic              u_valid,
    output logic signed [17:0] u_i,
    output logic signed [17:0] u_q
);

    localparam int FIRST_TAP_SLOT = 12;

    logic [35:0] history [16];
    logic [3:0]  write_pointer;
    logic [3:0]  write_address;
    logic [4:0]  fill;
    logic        have_input;

    assign write_address = clear ? 4'd0 : write_pointer;

    // Store the input sample
    always_ff @(posedge clk) begin
        if (write) history[write_address] <= {x_i, x_q};
    end

    // Count samples since the start so older taps read as zero
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            fill <= '0;
            have_input <= 1'b0;
        end else if (write) begin
            write_pointer <= write_address + 4'd1;
            fill <= clear ? 5'd1 : (fill[4] ? fill : fill + 5'd1);
            have_input <= 1'b1;
        end else if (clear) begin
            write_pointer <= '0;
            fill <= '0;
            have_input <= 1'b0;
        end
    end

    // Run even taps in slots 12 to 27 and odd taps in slots 44 to 59
    logic [5:0]  mac_slot;
    logic [3:0]  tap;
    logic        odd_phase;
    logic        tap_enable;
    logic [3:0]  read_pointer;
    logic [35:0] tap_sample;

    assign mac_slot     = slot - 6'(FIRST_TAP_SLOT);
    assign tap          = mac_slot[3:0];
    assign odd_phase    = mac_slot[5];
    assign tap_enable   = have_input && !mac_slot[4] && !clear;
    assign read_pointer = write_pointer - 4'd1 - tap;
    assign tap_sample   = history[read_pointer];

    // Fold the symmetric coefficients onto the first half
    logic [3:0] coefficient_index;
    assign coefficient_index = {tap[2:0], odd_phase} ^ {4{tap[3]}};

    logic signed [17:0] mac_x_i, mac_x_q, mac_coefficient;
    logic               mac_first, mac_last;
    logic signed [35:0] product_i, product_q;
    logic               product_first, product_last;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] sum_i, sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               mac_valid, product_valid, sum_done;

    // Step the pipeline flags
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mac_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_done <= 1'b0;
            u_valid <= 1'b0;
        end else begin
            mac_valid <= tap_enable;
            product_valid <= mac_valid && !clear;
            sum_done <= product_valid && product_last && !clear;
            u_valid <= sum_done && !clear;
        end
    end

    // Fetch sample and coefficient
    always_ff @(posedge clk) begin
        mac_x_i <= ({1'b0, tap} < fill) ? tap_sample[35:18] : '0;
        mac_x_q <= ({1'b0, tap} < fill) ? tap_sample[17:0] : '0;
        mac_coefficient <= comp_coefficient(5'(coefficient_index));
        mac_first <= tap == 4'd0;
        mac_last <= tap == 4'd15;
    end

    // Multiply
    always_ff @(posedge clk) begin
        product_i <= mac_x_i * mac_coefficient;
        product_q <= mac_x_q * mac_coefficient;
        product_first <= mac_first;
        product_last <= mac_last;
    end

    // Accumulate one phase, starting from half an output LSB
    always_ff @(posedge clk) begin
        if (product_valid) begin
            sum_i <= (product_first ? 36'sd131072 : sum_i) + product_i;
            sum_q <= (product_first ? 36'sd131072 : sum_q) + product_q;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_done) begin
            u_i <= sum_i[35:18];
            u_q <= sum_q[35:18];
        end
    end

endmodule

`default_nettype wire
