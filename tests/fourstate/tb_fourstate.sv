// Four-state start-up test
`timescale 1ns / 1ps
`default_nettype none

module tb_fourstate;

    localparam real REF_HALF = 500.0 / 122.88;
    localparam real RESET_TIMEOUT_NS = 400000.0;
    real watch_ns;
    initial if (!$value$plusargs("watch_ns=%f", watch_ns)) watch_ns = 40000.0;

    // Board clocks and idle inputs
    reg ref_a_p = 1'b0;
    reg ref_b_p = 1'b0;
    reg osc_25m = 1'b0;
    reg pps_in = 1'b0;
    reg rxc = 1'b0;

    always #(REF_HALF) ref_a_p = !ref_a_p;
    always @(ref_a_p) ref_b_p <= #0.1 ref_a_p;
    always #20.0 osc_25m = !osc_25m;
    always #4.0 rxc = !rxc;

    wire [3:0]  dac0_lane_p, dac1_lane_p, dac2_lane_p, dac3_lane_p;
    wire        dac0_wclk_p, dac1_wclk_p, dac2_wclk_p, dac3_wclk_p;
    wire        dac_spi_sclk, dac_spi_sdio;
    wire [3:0]  dac_spi_cs_n, dac_reset_n;
    wire        rgmii_main_txc, rgmii_main_tx_ctl, rgmii_backup_txc, rgmii_backup_tx_ctl;
    wire [3:0]  rgmii_main_txd, rgmii_backup_txd;
    wire        mdc_main, mdc_backup, mdio_main, mdio_backup;
    wire        phy_main_reset_n, phy_backup_reset_n;
    wire [35:0] sram_dq;
    wire [20:0] sram_a;
    wire        sram_clk, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_oe_n;
    wire [3:0]  sram_bw_n;
    wire [3:0]  led;

    // Board pull-ups on the management and DAC serial data lines
    pullup (mdio_main);
    pullup (mdio_backup);
    pullup (dac_spi_sdio);

    exciter_top dut (
        .ref_a_p(ref_a_p), .ref_b_p(ref_b_p), .osc_25m(osc_25m), .pps_in(pps_in),
        .dac0_lane_p(dac0_lane_p), .dac0_wclk_p(dac0_wclk_p), .dac1_lane_p(dac1_lane_p), .dac1_wclk_p(dac1_wclk_p),
        .dac2_lane_p(dac2_lane_p), .dac2_wclk_p(dac2_wclk_p), .dac3_lane_p(dac3_lane_p), .dac3_wclk_p(dac3_wclk_p),
        .dac_spi_sclk(dac_spi_sclk), .dac_spi_sdio(dac_spi_sdio), .dac_spi_cs_n(dac_spi_cs_n),
        .dac_reset_n(dac_reset_n),
        .rgmii_main_rxc(rxc), .rgmii_main_rxd(4'h0), .rgmii_main_rx_ctl(1'b0),
        .rgmii_main_txc(rgmii_main_txc), .rgmii_main_txd(rgmii_main_txd), .rgmii_main_tx_ctl(rgmii_main_tx_ctl),
        .mdc_main(mdc_main), .mdio_main(mdio_main), .phy_main_reset_n(phy_main_reset_n),
        .rgmii_backup_rxc(rxc), .rgmii_backup_rxd(4'h0), .rgmii_backup_rx_ctl(1'b0),
        .rgmii_backup_txc(rgmii_backup_txc), .rgmii_backup_txd(rgmii_backup_txd),
        .rgmii_backup_tx_ctl(rgmii_backup_tx_ctl),
        .mdc_backup(mdc_backup), .mdio_backup(mdio_backup), .phy_backup_reset_n(phy_backup_reset_n),
        .sram_dq(sram_dq), .sram_a(sram_a), .sram_clk(sram_clk), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_bw_n(sram_bw_n),
        .led(led)
    );

    // Domain resets of the top level
    wire [6:0] resets = {dut.rst_bb, dut.rst_sys, dut.rst_sclk_l, dut.rst_sclk_r, dut.rst_tx,
                         dut.rst_rx_main, dut.rst_rx_backup};

    reg     watching = 1'b0;
    integer passed = 0;
    integer failed = 0;

    // Watch one output group for x or z from the end of the resets on
    `define WATCH(NAME, SIGNAL) \
        reg    seen_``NAME = 1'b0; \
        real   when_``NAME = 0.0; \
        always @(SIGNAL or posedge watching) \
            if (watching && !seen_``NAME && ((^SIGNAL) === 1'bx)) begin \
                seen_``NAME = 1'b1; \
                when_``NAME = $realtime; \
            end

    `define REPORT(NAME) \
        if (seen_``NAME) begin \
            failed = failed + 1; \
            $display("FAIL  %s unknown at %0.3f ns", `"NAME`", when_``NAME); \
        end else begin \
            passed = passed + 1; \
            $display("pass  %s known after reset", `"NAME`"); \
        end

    `WATCH(dac0_lane_p, dac0_lane_p)
    `WATCH(dac1_lane_p, dac1_lane_p)
    `WATCH(dac2_lane_p, dac2_lane_p)
    `WATCH(dac3_lane_p, dac3_lane_p)
    `WATCH(dac_wclk_p, {dac0_wclk_p, dac1_wclk_p, dac2_wclk_p, dac3_wclk_p})
    `WATCH(dac_spi_sclk, dac_spi_sclk)
    `WATCH(dac_spi_cs_n, dac_spi_cs_n)
    `WATCH(dac_reset_n, dac_reset_n)
    `WATCH(rgmii_main_tx, {rgmii_main_txc, rgmii_main_tx_ctl, rgmii_main_txd})
    `WATCH(rgmii_backup_tx, {rgmii_backup_txc, rgmii_backup_tx_ctl, rgmii_backup_txd})
    `WATCH(mdc, {mdc_main, mdc_backup})
    `WATCH(mdio, {mdio_main, mdio_backup})
    `WATCH(dac_spi_sdio, dac_spi_sdio)
    `WATCH(phy_reset_n, {phy_main_reset_n, phy_backup_reset_n})
    `WATCH(sram_a, sram_a)
    `WATCH(sram_control, {sram_clk, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_oe_n, sram_bw_n})
    `WATCH(led, led)

    // Wait for every reset to end, then watch the outputs
    initial begin : run
        real released;
        $display("fourstate: waiting for the domain resets to end");
        fork : wait_resets
            begin
                wait (resets === 7'b0);
                disable wait_resets;
            end
            begin
                #(RESET_TIMEOUT_NS);
                disable wait_resets;
            end
        join
        if (resets !== 7'b0) begin
            $display("FAIL  domain resets ended within %0.0f ns: resets %b", RESET_TIMEOUT_NS, resets);
            $display("0 passed, 1 failed");
            $finish;
        end
        released = $realtime;
        passed = passed + 1;
        $display("pass  domain resets ended at %0.3f ns", released);

        watching = 1'b1;
        $display("fourstate: watching the outputs for %0.0f ns", watch_ns);

        // Plant an unknown on the status lights to show that the check fires
        if ($test$plusargs("plant_unknown")) begin
            #(1000.0);
            force led = 4'bxxxx;
        end
        #(watch_ns);

        `REPORT(dac0_lane_p)
        `REPORT(dac1_lane_p)
        `REPORT(dac2_lane_p)
        `REPORT(dac3_lane_p)
        `REPORT(dac_wclk_p)
        `REPORT(dac_spi_sclk)
        `REPORT(dac_spi_cs_n)
        `REPORT(dac_reset_n)
        `REPORT(rgmii_main_tx)
        `REPORT(rgmii_backup_tx)
        `REPORT(mdc)
        `REPORT(mdio)
        `REPORT(dac_spi_sdio)
        `REPORT(phy_reset_n)
        `REPORT(sram_a)
        `REPORT(sram_control)
        `REPORT(led)

        // Check that no reset came back while watching
        if (resets !== 7'b0) begin
            failed = failed + 1;
            $display("FAIL  resets stayed released: resets %b", resets);
        end else begin
            passed = passed + 1;
            $display("pass  resets stayed released");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
