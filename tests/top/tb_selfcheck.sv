// Harness self-check
`timescale 1ns / 1fs
`default_nettype none

module tb;

    import "DPI-C" function int  tb_selfcheck_word(input int dac);
    import "DPI-C" function void tb_selfcheck_byte(input int port, input int value, input int error);
    import "DPI-C" function void tb_selfcheck_frame_end(input int port);
    import "DPI-C" function void tb_window(input int open, input longint time_fs);

    // Take the time through a real variable because Verilator truncates
    // $realtime to whole units inside a longint cast
    function automatic longint now_fs();
        realtime now;
        now = $realtime;
        return longint'(now * 1.0e6);
    endfunction

    localparam real WORD_PERIOD = 8.138020833;
    localparam real BIT_PERIOD  = WORD_PERIOD / 4.0;

    int fault;
    initial if (!$value$plusargs("fault=%d", fault)) fault = 0;

    // Serialize known words onto the lanes of DAC 0
    logic [3:0] lane;
    logic       word_clock;
    logic [15:0] word;
    logic [15:0] previous;

    initial begin
        lane       = '0;
        word_clock = 1'b0;
        previous   = '0;
        #(20.0);
        forever begin
            word = 16'(tb_selfcheck_word(0));
            for (int slot = 0; slot < 4; slot++) begin
                word_clock = (fault == 3) ? (slot == 0) : (slot < 2);
                for (int l = 0; l < 4; l++) begin
                    if (fault == 1)
                        lane[l] = (slot == 0) ? previous[4*l] : word[4*l+4-slot];
                    else
                        lane[l] = word[4*l+3-slot];
                end

                // Move lane 2 late enough to land next to the sampling point
                if (fault == 2) begin
                    lane[2] = (slot == 0) ? previous[8] : word[8+4-slot];
                    #(BIT_PERIOD * 0.4);
                    lane[2] = word[8+3-slot];
                    #(BIT_PERIOD * 0.6);
                end else begin
                    #(BIT_PERIOD);
                end
            end
            previous = word;
        end
    end

    dac_capture #(.DAC(0)) u_capture (.lane(lane), .word_clock(word_clock));

    // Decode both RGMII drivers back into bytes
    logic [1:0] rxc;
    logic [1:0] rx_ctl;
    logic [3:0] rxd[2];

    for (genvar p = 0; p < 2; p++) begin : g_port
        logic [3:0] low;
        logic       valid;
        logic       active;

        rgmii_source #(.PORT(p)) u_source (.rxc(rxc[p]), .rx_ctl(rx_ctl[p]), .rxd(rxd[p]));

        initial active = 1'b0;

        always @(posedge rxc[p]) begin
            low   = rxd[p];
            valid = rx_ctl[p];
            if (!valid && active) begin
                tb_selfcheck_frame_end(p);
                active = 1'b0;
            end
        end

        always @(negedge rxc[p]) begin
            if (valid) begin
                active = 1'b1;
                tb_selfcheck_byte(p, {24'd0, rxd[p], low}, {31'd0, rx_ctl[p] ^ valid});
            end
        end
    end

    // Run a few microseconds of traffic
    initial begin
        #(100.0) tb_window(1, now_fs());
        #(30000.0) tb_window(0, now_fs());
        #(100.0) $finish;
    end

endmodule
