// Baseband phase and gearbox start in sclk
`default_nettype none

module sclk_phase (
    input  wire       clk_bb,
    input  wire       rst_bb,
    input  wire [1:0] tick_low,
    input  wire       bb_toggle,
    input  wire       restart,

    input  wire       sclk,
    input  wire       rst_sclk,
    input  wire       bb_parity_odd,

    output logic      sclk_start,
    output logic      sclk_bb_phase,
    output wire       sclk_parity_odd,
    output logic      phase_error
);

    // Mark every tick with N mod 4 = 1, one flop per side
    logic mark;
    logic restart_toggle;

    always_ff @(posedge clk_bb or posedge rst_bb)
        if (rst_bb) begin
            mark <= 1'b0;
            restart_toggle <= 1'b0;
        end else begin
            mark <= tick_low == 2'd0;
            if (restart)
                restart_toggle <= !restart_toggle;
        end

    // Sample on falling edges, 4.07 ns from every clk_bb edge
    logic toggle_fall;
    logic mark_fall;
    logic restart_fall;
    logic toggle_rise;
    logic toggle_last;
    logic mark_rise;
    logic mark_last;
    logic restart_rise;
    logic restart_last;

    always_ff @(negedge sclk) begin
        toggle_fall <= bb_toggle;
        mark_fall <= mark;
        restart_fall <= restart_toggle;
    end

    always_ff @(posedge sclk) begin
        toggle_rise <= toggle_fall;
        toggle_last <= toggle_rise;
        mark_rise <= mark_fall;
        mark_last <= mark_rise;
        restart_rise <= restart_fall;
        restart_last <= restart_rise;
    end

    // The toggle and the mark move in the sclk cycle between clk_bb edges
    wire mid_cycle = toggle_rise ^ toggle_last;
    wire mark_seen = mark_rise && !mark_last;

    sync_bit u_parity_sync (.clk(sclk), .rst(1'b0), .d(bb_parity_odd), .q(sclk_parity_odd));

    // Strobe the cycle that starts tick N with N mod 4 = 2
    // A new strobe follows each reset, each time_start, a step of the tick
    // count and a change of parity. A step shows up as a missing or misplaced
    // mark.
    logic [3:0] settle;
    logic [3:0] since_mark;
    logic       need_start;
    logic       parity_last;

    // Reset on sclk edges only
    // rst_sclk is edge-aligned, and the outputs feed the gearbox, whose output
    // the DAC cells read, and the PPS group, which clk_bb reads. The phase
    // keeps running in reset, so the PPS group is cleared on its own edges.
    // The phase flops have no reset and power up low, like every flop of the
    // device, so the phase is known from the first sclk edges.
    initial begin
        toggle_fall = 1'b0;
        toggle_rise = 1'b0;
        toggle_last = 1'b0;
        sclk_bb_phase = 1'b0;
    end

    always_ff @(posedge sclk) begin
        sclk_bb_phase <= mid_cycle;
    end

    always_ff @(posedge sclk) begin
        if (rst_sclk) begin
            settle <= '0;
            since_mark <= '1;
            need_start <= 1'b1;
            parity_last <= 1'b0;
            sclk_start <= 1'b0;
            phase_error <= 1'b0;
        end else begin
            sclk_start <= 1'b0;
            parity_last <= sclk_parity_odd;
            if (settle != 4'hf)
                settle <= settle + 1'b1;

            if (mark_seen)
                since_mark <= '0;
            else if (since_mark != 4'hf)
                since_mark <= since_mark + 1'b1;

            if (settle == 4'hf && mark_seen) begin
                if (need_start || since_mark != 4'd7) begin
                    sclk_start <= 1'b1;
                    need_start <= 1'b0;
                end
                if (!mid_cycle)
                    phase_error <= 1'b1;
            end
            if (sclk_parity_odd != parity_last || restart_rise != restart_last)
                need_start <= 1'b1;
            if (settle == 4'hf && sclk_bb_phase == mid_cycle)
                phase_error <= 1'b1;
        end
    end

endmodule

`default_nettype wire
