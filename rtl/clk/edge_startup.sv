// Edge clock start-up sequencer
`default_nettype none

module edge_startup #(
    parameter int CHECKS = 16
) (
    input  wire       clk_bb,
    input  wire       rst,
    input  wire       clk_det,
    input  wire       sclk,

    output logic      eclk_stop,
    output logic      div_reset,
    output logic      ready,
    output logic [7:0] attempts,
    output logic      phase_lost
);

    typedef enum logic [2:0] {
        STOP,
        RELEASE,
        START,
        CHECK,
        READY
    } state_t;

    // Sample sclk between its edges
    // clk_det rises 2.03 ns after clk_bb, so sclk reads high when it rose with
    // clk_bb and low when CLKDIVF started on the other edge.
    logic det_sample;
    wire  det_high;

    always_ff @(posedge clk_det)
        det_sample <= sclk;

    sync_bit u_det_sync (.clk(clk_bb), .rst(rst), .d(det_sample), .q(det_high));

    // Stop, reset the divider, restart and check
    state_t     state;
    logic [5:0] count;

    always_ff @(posedge clk_bb or posedge rst) begin
        if (rst) begin
            state <= STOP;
            count <= '0;
            eclk_stop <= 1'b1;
            div_reset <= 1'b1;
            ready <= 1'b0;
            attempts <= '0;
            phase_lost <= 1'b0;
        end else begin
            count <= count + 1'b1;
            case (state)
                STOP: begin
                    eclk_stop <= 1'b1;
                    div_reset <= 1'b1;
                    ready <= 1'b0;
                    if (count == 6'd15) begin
                        state <= RELEASE;
                        count <= '0;
                    end
                end
                RELEASE: begin
                    div_reset <= 1'b0;
                    if (count == 6'd7) begin
                        state <= START;
                        count <= '0;
                    end
                end
                START: begin
                    eclk_stop <= 1'b0;
                    if (count == 6'd31) begin
                        state <= CHECK;
                        count <= '0;
                    end
                end
                CHECK: begin
                    if (!det_high) begin
                        state <= STOP;
                        count <= '0;
                        if (attempts != 8'hff)
                            attempts <= attempts + 1'b1;
                    end else if (count == 6'(CHECKS - 1)) begin
                        state <= READY;
                        ready <= 1'b1;
                    end
                end
                READY: begin
                    count <= '0;
                    if (!det_high) begin
                        state <= STOP;
                        ready <= 1'b0;
                        phase_lost <= 1'b1;
                    end
                end
                default: state <= STOP;
            endcase
        end
    end

endmodule

`default_nettype wire
