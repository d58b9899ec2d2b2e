// Clock window judge
`default_nettype none

module ctl_clock_judge #(
    parameter int NOMINAL = 10066
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         window_end,
    input  wire  [15:0] count,
    input  wire         enabled,
    output logic [15:0] last_count,
    output logic        in_range,
    output logic        fault,
    output logic        onset
);

    localparam int LOW  = NOMINAL - (NOMINAL >> 8);
    localparam int HIGH = NOMINAL + (NOMINAL >> 8);

    logic [15:0] previous;
    logic        have_previous;
    logic        enabled_through;
    logic        last_bad;

    // Judge four cycles after the window end, and only if the condition held
    // through them too. The condition comes through a synchronizer, so a
    // clock that stops together with its lock is still seen as disabled.
    logic [2:0]  pending;
    logic [15:0] difference;
    logic        pending_enabled;

    wire judged = pending_enabled && enabled;
    wire good = difference >= 16'(LOW) && difference <= 16'(HIGH);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            previous <= '0;
            have_previous <= 1'b0;
            enabled_through <= 1'b0;
            last_bad <= 1'b0;
            pending <= '0;
            difference <= '0;
            pending_enabled <= 1'b0;
            last_count <= '0;
            in_range <= 1'b0;
            fault <= 1'b0;
            onset <= 1'b0;
        end else begin
            fault <= 1'b0;
            onset <= 1'b0;

            if (window_end) begin
                previous <= count;
                have_previous <= 1'b1;
                enabled_through <= enabled;
                difference <= count - previous;
                pending_enabled <= have_previous && enabled_through && enabled;
                pending <= 3'd4;
            end else begin
                enabled_through <= enabled_through && enabled;
                if (pending != '0) begin
                    pending <= pending - 1'b1;
                    pending_enabled <= judged;
                end
            end

            if (pending == 3'd1 && !window_end) begin
                last_bad <= judged && !good;
                if (judged) begin
                    last_count <= difference;
                    in_range <= good;
                    fault <= !good;
                    onset <= !good && !last_bad;
                end
            end
        end
    end

endmodule

`default_nettype wire
