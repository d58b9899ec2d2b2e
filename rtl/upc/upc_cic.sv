// Five-stage CIC interpolator
`default_nettype none

module upc_cic (
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,
    input  wire               u_valid,
    input  wire signed [17:0] u,
    output logic signed [17:0] v_even,
    output logic signed [17:0] v_odd
);

    localparam int COMB_WIDTH = 22;

    logic signed [COMB_WIDTH-1:0] comb_value [1:5];
    logic signed [COMB_WIDTH-1:0] comb_delay [1:5];
    logic        [5:1]            comb_valid;

    // Pass the sample valid down the combs
    always_ff @(posedge clk or posedge rst) begin
        if (rst)        comb_valid <= '0;
        else if (clear) comb_valid <= '0;
        else            comb_valid <= {comb_valid[4:1], u_valid};
    end

    // Run the combs modulo 2^22, one stage a cycle
    always_ff @(posedge clk) begin
        if (clear) begin
            for (int k = 1; k <= 5; k++) begin
                comb_value[k] <= '0;
                comb_delay[k] <= '0;
            end
        end else begin
            if (u_valid) begin
                comb_value[1] <= COMB_WIDTH'(u) - comb_delay[1];
                comb_delay[1] <= COMB_WIDTH'(u);
            end
            for (int k = 2; k <= 5; k++) begin
                if (comb_valid[k-1]) begin
                    comb_value[k] <= comb_value[k-1] - comb_delay[k];
                    comb_delay[k] <= comb_value[k-1];
                end
            end
        end
    end

    // Insert the comb output as the even sample of its tick
    logic signed [COMB_WIDTH-1:0] insert;
    assign insert = comb_valid[5] ? comb_value[5] : '0;

    logic signed [21:0] stage1_even, stage1_odd;
    logic signed [26:0] stage2_even, stage2_odd;
    logic signed [31:0] stage3_even, stage3_odd;
    logic signed [36:0] stage4_even, stage4_odd;
    // The low bits of the last stage fall away in the output rounding
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [41:0] stage5_even, stage5_odd;
    /* verilator lint_on UNUSEDSIGNAL */

    upc_integrator #(.IN_WIDTH(22), .WIDTH(22)) integrator1 (
        .clk, .clear, .in_even(insert), .in_odd(22'sd0),
        .out_even(stage1_even), .out_odd(stage1_odd));
    upc_integrator #(.IN_WIDTH(22), .WIDTH(27)) integrator2 (
        .clk, .clear, .in_even(stage1_even), .in_odd(stage1_odd),
        .out_even(stage2_even), .out_odd(stage2_odd));
    upc_integrator #(.IN_WIDTH(27), .WIDTH(32)) integrator3 (
        .clk, .clear, .in_even(stage2_even), .in_odd(stage2_odd),
        .out_even(stage3_even), .out_odd(stage3_odd));
    upc_integrator #(.IN_WIDTH(32), .WIDTH(37)) integrator4 (
        .clk, .clear, .in_even(stage3_even), .in_odd(stage3_odd),
        .out_even(stage4_even), .out_odd(stage4_odd));
    upc_integrator #(.IN_WIDTH(37), .WIDTH(42)) integrator5 (
        .clk, .clear, .in_even(stage4_even), .in_odd(stage4_odd),
        .out_even(stage5_even), .out_odd(stage5_odd));

    // Round away the gain of 2^24 from the top 19 bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] round_even, round_odd;
    /* verilator lint_on UNUSEDSIGNAL */
    assign round_even = stage5_even[41:23] + 19'sd1;
    assign round_odd  = stage5_odd[41:23] + 19'sd1;

    always_ff @(posedge clk) begin
        if (clear) begin
            v_even <= '0;
            v_odd <= '0;
        end else begin
            v_even <= round_even[18:1];
            v_odd <= round_odd[18:1];
        end
    end

endmodule

`default_nettype wire
