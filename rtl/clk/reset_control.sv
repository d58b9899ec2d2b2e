// Domain resets
`default_nettype none

module reset_control (
    input  wire clk_bb,
    input  wire clk_sys,
    input  wire sclk_l,
    input  wire sclk_r,
    input  wire clk_tx,
    input  wire rxc_main,
    input  wire rxc_backup,

    input  wire pll_r_locked,
    input  wire pll_l_locked,
    input  wire pll_s_locked,
    input  wire sclk_l_ready,
    input  wire sclk_r_ready,

    // Test resets from the control block, one bit per domain
    input  wire hold_bb,
    input  wire hold_sys,
    input  wire hold_sclk_l,
    input  wire hold_sclk_r,
    input  wire hold_tx,
    input  wire hold_rx_main,
    input  wire hold_rx_backup,

    output wire rst_clocks_r,
    output wire rst_clocks_l,
    output wire rst_sys_por,
    output wire rst_bb,
    output wire rst_bb_sync,
    output wire rst_sys,
    output wire rst_sclk_l,
    output wire rst_sclk_r,
    output wire rst_tx,
    output wire rst_rx_main,
    output wire rst_rx_backup
);

    // Clock start-up, held only by the PLLs
    reset_sync u_clocks_r (.clk(clk_bb), .arst(!pll_r_locked), .rst(rst_clocks_r));
    reset_sync u_clocks_l (.clk(clk_bb), .arst(!pll_r_locked || !pll_l_locked), .rst(rst_clocks_l));
    reset_sync u_sys_por  (.clk(clk_sys), .arst(!pll_s_locked), .rst(rst_sys_por));

    // Domain resets
    reset_sync u_bb  (.clk(clk_bb), .arst(!pll_r_locked || hold_bb), .rst(rst_bb));
    reset_sync u_sys (.clk(clk_sys), .arst(!pll_s_locked || hold_sys), .rst(rst_sys));

    // Edge-aligned copies for logic that reads a reset as data
    // A reset_sync output asserts between clock edges, so it may drive
    // asynchronous resets only. Each copy passes a catch flop and two
    // synchronizer stages, so it asserts on the second or third edge after its
    // cause and releases on the same edge as a three-stage reset_sync, or one
    // cycle apart when the release meets an edge. The units on rst_bb_sync
    // absorb that, because their datapath only starts on a later time_start.
    wire bb_caught;
    wire sclk_l_caught;
    wire sclk_r_caught;

    reset_sync #(.STAGES(1)) u_bb_catch (.clk(clk_bb), .arst(!pll_r_locked || hold_bb), .rst(bb_caught));
    reset_sync #(.STAGES(1)) u_sclk_l_catch (.clk(sclk_l), .arst(!pll_l_locked || !sclk_l_ready || hold_sclk_l),
                                             .rst(sclk_l_caught));
    reset_sync #(.STAGES(1)) u_sclk_r_catch (.clk(sclk_r), .arst(!pll_r_locked || !sclk_r_ready || hold_sclk_r),
                                             .rst(sclk_r_caught));

    sync_bit u_bb_edge (.clk(clk_bb), .rst(1'b0), .d(bb_caught), .q(rst_bb_sync));
    sync_bit u_sclk_l_edge (.clk(sclk_l), .rst(1'b0), .d(sclk_l_caught), .q(rst_sclk_l));
    sync_bit u_sclk_r_edge (.clk(sclk_r), .rst(1'b0), .d(sclk_r_caught), .q(rst_sclk_r));

    reset_sync u_tx (.clk(clk_tx), .arst(!pll_s_locked || hold_tx), .rst(rst_tx));
    reset_sync u_rx_main (.clk(rxc_main), .arst(!pll_s_locked || hold_rx_main), .rst(rst_rx_main));
    reset_sync u_rx_backup (.clk(rxc_backup), .arst(!pll_s_locked || hold_rx_backup), .rst(rst_rx_backup));

endmodule

`default_nettype wire
