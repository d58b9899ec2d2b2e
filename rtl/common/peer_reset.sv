// Reset of the other side of a crossing
`default_nettype none

module peer_reset (
    input  wire clk,
    input  wire peer_rst,
    output wire hold,
    output wire clear
);

    // Stretch the other side's reset over four edges of this clock
    // The stretched level asserts at once and holds the other side in reset
    // until this side has taken its clear, even when this clock is stopped.
    reset_sync #(.STAGES(4)) u_stretch (.clk(clk), .arst(peer_rst), .rst(hold));

    // Clear this side on its own clock edges
    sync_bit u_clear (.clk(clk), .rst(1'b0), .d(hold), .q(clear));

endmodule

`default_nettype wire
