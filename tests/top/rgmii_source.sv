// RGMII receive pin driver
`timescale 1ns / 1fs
`default_nettype none

module rgmii_source #(
    parameter int PORT = 0
) (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);

    import "DPI-C" function int  tb_rgmii_half(input int port, input int falling, input longint time_fs);
    import "DPI-C" function real tb_rgmii_period(input int port);

    // Take the time through a real variable because Verilator truncates
    // $realtime to whole units inside a longint cast
    function automatic longint now_fs();
        realtime now;
        now = $realtime;
        return longint'(now * 1.0e6);
    endfunction

    real  period;
    int   half;
    logic falling;

    // Drive each half a quarter period before its clock edge
    // The data change midway between clock edges because the PHY is assumed
    // to add the receive clock delay itself. The value is fetched at the
    // edge before, and an idle line is not touched at all, which saves two
    // simulator time steps per clock period while no frame is sent.
    initial begin
        rxc     = 1'b0;
        rx_ctl  = 1'b0;
        rxd     = 4'h0;
        falling = 1'b0;
        forever begin
            period = tb_rgmii_period(PORT);
            if (period <= 0.0) begin
                #(100.0);
            end else begin
                half = tb_rgmii_half(PORT, {31'd0, falling}, now_fs());
                if (half[4:0] != {rx_ctl, rxd}) begin
                    #(period / 4.0) {rx_ctl, rxd} = half[4:0];
                    #(period / 4.0);
                end else begin
                    #(period / 2.0);
                end
                rxc     = !falling;
                falling = !falling;
            end
        end
    end

endmodule
