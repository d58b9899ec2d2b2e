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

    // Keep only the odd sample of each integrator. The even sample of stage j
    // is o_j - o_(j-1), so stage j+1 steps by 2 o_j - o_(j-1), which is formed
    // ahead of its loop. The odd input of stage 1 is always zero.
    logic signed [21:0] odd1, odd1_delayed;
    logic signed [26:0] odd2, odd2_delayed, odd2_delayed2;
    logic signed [31:0] odd3, odd3_delayed, odd3_delayed2, step3;
    logic signed [36:0] odd4, odd4_delayed, odd4_delayed2, step4;
    logic signed [41:0] odd5, step5;

    always_ff @(posedge clk) begin
        if (clear) begin
            odd1 <= '0;
            odd2 <= '0;
            odd3 <= '0;
            odd4 <= '0;
            odd5 <= '0;
            step3 <= '0;
            step4 <= '0;
            step5 <= '0;
        end else begin
            odd1 <= odd1 + insert;
            odd2 <= odd2 + (27'(odd1) <<< 1);
            step3 <= (32'(odd2) <<< 1) - 32'(odd1_delayed);
            odd3 <= odd3 + step3;
            step4 <= (37'(odd3) <<< 1) - 37'(odd2_delayed2);
            odd4 <= odd4 + step4;
            step5 <= (42'(odd4) <<< 1) - 42'(odd3_delayed2);
            odd5 <= odd5 + step5;
        end
    end

    // Align each stage with the one two stages on
    always_ff @(posedge clk) begin
        if (clear) begin
            odd1_delayed <= '0;
            odd2_delayed <= '0;
            odd2_delayed2 <= '0;
            odd3_delayed <= '0;
            odd3_delayed2 <= '0;
            odd4_delayed <= '0;
            odd4_delayed2 <= '0;
        end else begin
            odd1_delayed <= odd1;
            odd2_delayed <= odd2;
            odd2_delayed2 <= odd2_delayed;
            odd3_delayed <= odd3;
            odd3_delayed2 <= odd3_delayed;
            odd4_delayed <= odd4;
            odd4_delayed2 <= odd4_delayed;
        end
    end

    // Rebuild the even sample and round away the gain of 2^24
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [41:0] even5;
    logic signed [18:0] round_even, round_odd;
    /* verilator lint_on UNUSEDSIGNAL */

    assign even5      = odd5 - 42'(odd4_delayed2);
    assign round_even = even5[41:23] + 19'sd1;
    assign round_odd  = odd5[41:23] + 19'sd1;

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
