// RGMII transmit pins
`default_nettype none

module net_rgmii_tx (
    input  wire       clk_tx,
    input  wire       clk_tx90,
    input  wire       rst,
    input  wire       tx_valid,
    input  wire [7:0] tx_data,
    output wire       txc,
    output wire [3:0] txd,
    output wire       tx_ctl
);

    // Drive the low nibble in the first half of each cycle
    for (genvar i = 0; i < 4; i++) begin : g_txd
        ODDRX1F u_txd (.D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(clk_tx), .RST(rst), .Q(txd[i]));
    end

    ODDRX1F u_tx_ctl (.D0(tx_valid), .D1(tx_valid), .SCLK(clk_tx), .RST(rst), .Q(tx_ctl));

    // Forward the clock a quarter period late so its edges sit mid-nibble
    ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(clk_tx90), .RST(rst), .Q(txc));

endmodule

`default_nettype wire
