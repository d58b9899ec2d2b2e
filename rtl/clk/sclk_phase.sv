// Baseband phase in sclk
`default_nettype none

module sclk_phase (
    input  wire  sclk,
    input  wire  rst_sclk,
    input  wire  bb_toggle,
    input  wire  bb_parity_odd,

    output logic sclk_start,
    output logic sclk_bb_phase,
    output wire  sclk_parity_odd,
    output logic phase_error
);

    // Sample the clk_bb toggle on falling edges, 4.07 ns from every clk_bb edge
    logic fall_sample;
    logic rise_sample;
    logic rise_last;

    always_ff @(negedge sclk)
        fall_sample <= bb_toggle;

    always_ff @(posedge sclk) begin
        rise_sample <= fall_sample;
        rise_last <= rise_sample;
    end

    // The toggle moves in the sclk cycle that starts between clk_bb edges
    wire mid_cycle = rise_sample ^ rise_last;

    // Start strobe in the first whole cycle that begins on a clk_bb edge
    logic [3:0] settle;
    logic       started;

    always_ff @(posedge sclk or posedge rst_sclk) begin
        if (rst_sclk) begin
            settle <= '0;
            started <= 1'b0;
            sclk_start <= 1'b0;
            sclk_bb_phase <= 1'b0;
            phase_error <= 1'b0;
        end else begin
            sclk_bb_phase <= mid_cycle;
            sclk_start <= 1'b0;
            if (settle != 4'hf)
                settle <= settle + 1'b1;
            if (settle == 4'hf && !started && mid_cycle) begin
                sclk_start <= 1'b1;
                started <= 1'b1;
            end
            if (settle == 4'hf && sclk_bb_phase == mid_cycle)
                phase_error <= 1'b1;
        end
    end

    sync_bit u_parity_sync (.clk(sclk), .rst(rst_sclk), .d(bb_parity_odd), .q(sclk_parity_odd));

endmodule

`default_nettype wire
