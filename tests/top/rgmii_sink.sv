// RGMII transmit pin receiver
`timescale 1ns / 1fs
`default_nettype none

module rgmii_sink #(
    parameter int PORT = 0
) (
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd
);

    import "DPI-C" function void tb_tx_byte(input int port, input int value, input int error);
    import "DPI-C" function void tb_tx_frame_end(input int port, input longint time_fs);

    // Take the time through a real variable because Verilator truncates
    // $realtime to whole units inside a longint cast
    function automatic longint now_fs();
        realtime now;
        now = $realtime;
        return longint'(now * 1.0e6);
    endfunction

    logic [3:0] low;
    logic       enable;
    logic       active;

    initial begin
        low    = '0;
        enable = 1'b0;
        active = 1'b0;
    end

    // Take the low nibble and enable on the rising edge
    always @(posedge txc) begin
        low    = txd;
        enable = tx_ctl;
        if (!enable && active) begin
            tb_tx_frame_end(PORT, now_fs());
            active = 1'b0;
        end
    end

    // Take the high nibble and the error term on the falling edge
    always @(negedge txc) begin
        if (enable) begin
            active = 1'b1;
            tb_tx_byte(PORT, {24'd0, txd, low}, {31'd0, tx_ctl ^ enable});
        end
    end

endmodule
