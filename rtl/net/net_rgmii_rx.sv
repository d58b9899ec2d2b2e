// RGMII receive pins
`default_nettype none

module net_rgmii_rx (
    input  wire        rxc,
    input  wire        rst,
    input  wire  [3:0] rxd,
    input  wire        rx_ctl,
    output logic       rx_valid,
    output logic       rx_error,
    output logic [7:0] rx_data
);

    wire [3:0] rise_nibble;
    wire [3:0] fall_nibble;
    wire       rise_ctl;
    wire       fall_ctl;

    // Capture both edges of each pin
    for (genvar i = 0; i < 4; i++) begin : g_rxd
        IDDRX1F u_rxd (.D(rxd[i]), .SCLK(rxc), .RST(rst), .Q0(rise_nibble[i]), .Q1(fall_nibble[i]));
    end

    IDDRX1F u_rx_ctl (.D(rx_ctl), .SCLK(rxc), .RST(rst), .Q0(rise_ctl), .Q1(fall_ctl));

    // Register the byte with its valid and error bits
    always_ff @(posedge rxc or posedge rst) begin
        if (rst) begin
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
            rx_data  <= '0;
        end else begin
            rx_valid <= rise_ctl;
            rx_error <= rise_ctl ^ fall_ctl;
            rx_data  <= {fall_nibble, rise_nibble};
        end
    end

endmodule

`default_nettype wire
