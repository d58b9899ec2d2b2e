// Polyphase resampler for four stations
`default_nettype none

module sbg_resampler (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable,
    input  wire               restart,

    input  wire         [5:0] time_phase,
    input  wire               seeded,
    input  wire        [11:0] address,
    input  wire        [16:0] mu,

    // Symbol buffer reads, one address for all four
    output logic       [11:0] buffer_addr,
    input  wire  [3:0][35:0]  buffer_data,

    output logic        [3:0] sb_valid,
    output logic  [3:0][17:0] sb_i,
    output logic  [3:0][17:0] sb_q
);

    // Frame parameters, latched at phase 19
    logic [11:0] mac_address;
    logic [16:0] mac_mu;
    logic        mac_seeded;
    logic [5:0]  mac_count;

    assign mac_count = time_phase + 6'd44;

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            mac_seeded <= 1'b0;
        end else if (time_phase == 6'd19) begin
            mac_address <= address;
            mac_mu      <= mu;
            mac_seeded  <= seeded;
        end
    end

    // Tap addresses
    logic [3:0]  tap;
    logic [10:0] index;
    logic [9:0]  even_addr;
    logic        last_index;

    assign tap         = mac_count[3:0];
    assign index       = {tap, mac_mu[16:10]};
    assign even_addr   = 10'((index + 11'd1) >> 1);
    assign last_index  = index == 11'd2047;
    assign buffer_addr = mac_address >= {8'd0, tap} ? mac_address - {8'd0, tap}
                                                    : mac_address + 12'd3072 - {8'd0, tap};

    logic signed [17:0] coef_even;
    logic signed [17:0] coef_odd;

    sbg_coef_rom #(.ODD(1'b0)) u_even (
        .clk  (clk),
        .addr (even_addr),
        .coef (coef_even)
    );

    sbg_coef_rom #(.ODD(1'b1)) u_odd (
        .clk  (clk),
        .addr (index[10:1]),
        .coef (coef_odd)
    );

    // Pipeline control: station, first and last tap, seeded
    logic [1:0] station_d [6:1];
    logic       first_d   [6:1];
    logic       last_d    [6:1];
    logic       seeded_d  [6:1];
    logic       odd_d1;
    logic       zero_d1;
    logic [9:0] fraction_d1;

    always_ff @(posedge clk) begin
        station_d[1]  <= mac_count[5:4];
        first_d[1]    <= tap == 4'd0;
        last_d[1]     <= tap == 4'd15;
        seeded_d[1]   <= mac_seeded;
        odd_d1        <= index[0];
        zero_d1       <= last_index;
        fraction_d1   <= mac_mu[9:0];
        for (int k = 2; k <= 6; k++) begin
            station_d[k] <= station_d[k-1];
            first_d[k]   <= first_d[k-1];
            last_d[k]    <= last_d[k-1];
            seeded_d[k]  <= seeded_d[k-1];
        end

        // Drop results still in flight from before a start
        if (restart) begin
            for (int k = 1; k <= 6; k++) seeded_d[k] <= 1'b0;
        end
    end

    // Interpolate the coefficient between phases
    logic signed [17:0] h0;
    logic signed [17:0] h1;
    logic signed [17:0] h_base [3:2];
    logic signed [17:0] h_step;
    logic [9:0]         fraction_d2;
    logic signed [28:0] step_product;
    logic signed [17:0] coef;
    logic signed [17:0] y_re [4:2];
    logic signed [17:0] y_im [4:2];

    logic [35:0] sample;

    assign sample = buffer_data[station_d[1]];
    assign h0 = odd_d1 ? coef_odd : coef_even;
    assign h1 = odd_d1 ? (zero_d1 ? 18'sd0 : coef_even) : coef_odd;

    always_ff @(posedge clk) begin
        h_base[2]   <= h0;
        h_step      <= h1 - h0;
        fraction_d2 <= fraction_d1;
        y_re[2]     <= sample[35:18];
        y_im[2]     <= sample[17:0];

        step_product <= h_step * $signed({1'b0, fraction_d2});
        h_base[3]    <= h_base[2];
        y_re[3]      <= y_re[2];
        y_im[3]      <= y_im[2];

        coef    <= h_base[3] + 18'((step_product + 29'sd512) >>> 10);
        y_re[4] <= y_re[3];
        y_im[4] <= y_im[3];
    end

    // Multiply and accumulate 16 taps
    logic signed [35:0] tap_re;
    logic signed [35:0] tap_im;
    logic signed [39:0] acc_re;
    logic signed [39:0] acc_im;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;

    always_ff @(posedge clk) begin
        tap_re <= coef * y_re[4];
        tap_im <= coef * y_im[4];
        acc_re <= (first_d[5] ? 40'sd0 : acc_re) + 40'(tap_re);
        acc_im <= (first_d[5] ? 40'sd0 : acc_im) + 40'(tap_im);
    end

    assign sum_re = (acc_re + 40'sd32768) >>> 16;
    assign sum_im = (acc_im + 40'sd32768) >>> 16;

    function automatic logic signed [17:0] saturate(input logic signed [39:0] value);
        if (value > 40'sd131071) return 18'sd131071;
        if (value < -40'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    // Hold each station's result until phase 32
    logic [3:0][17:0] hold_i;
    logic [3:0][17:0] hold_q;

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            hold_i <= '0;
            hold_q <= '0;
        end else if (last_d[6]) begin
            hold_i[station_d[6]] <= seeded_d[6] ? saturate(sum_re) : 18'sd0;
            hold_q[station_d[6]] <= seeded_d[6] ? saturate(sum_im) : 18'sd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !enable) begin
            sb_valid <= '0;
            sb_i     <= '0;
            sb_q     <= '0;
        end else begin
            sb_valid <= '0;
            if (time_phase == 6'd31) begin
                sb_valid <= 4'hF;
                sb_i     <= hold_i;
                sb_q     <= hold_q;
            end
        end
    end

endmodule

`default_nettype wire
