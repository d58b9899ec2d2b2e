// SRAM pin registers
`default_nettype none

module dly_sram_pads (
    input  wire         clk_sys,

    input  wire  [20:0] pad_address,
    input  wire         pad_ce_n,
    input  wire         pad_we_n,
    input  wire         pad_oe_n,
    input  wire  [35:0] pad_dq_out,
    input  wire         pad_dq_drive,
    output wire  [35:0] pad_dq_in,

    inout  wire  [35:0] sram_dq,
    output wire  [20:0] sram_a,
    output wire         sram_clk,
    output wire         sram_adv_ld_n,
    output wire         sram_we_n,
    output wire         sram_ce_n,
    output wire         sram_oe_n,
    output wire  [3:0]  sram_bw_n
);

    // Output registers in the I/O cells
    // The registers have no reset, because ODDRX1F resets to 0 and that
    // would select the SRAM. The controller holds its own registers idle
    // in reset instead.
    for (genvar bit_index = 0; bit_index < 21; bit_index++) begin : g_address
        ODDRX1F u_address (
            .SCLK (clk_sys),
            .RST  (1'b0),
            .D0   (pad_address[bit_index]),
            .D1   (pad_address[bit_index]),
            .Q    (sram_a[bit_index])
        );
    end

    ODDRX1F u_ce (.SCLK(clk_sys), .RST(1'b0), .D0(pad_ce_n), .D1(pad_ce_n), .Q(sram_ce_n));
    ODDRX1F u_we (.SCLK(clk_sys), .RST(1'b0), .D0(pad_we_n), .D1(pad_we_n), .Q(sram_we_n));
    ODDRX1F u_oe (.SCLK(clk_sys), .RST(1'b0), .D0(pad_oe_n), .D1(pad_oe_n), .Q(sram_oe_n));
    ODDRX1F u_adv (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_adv_ld_n));

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_byte_write
        ODDRX1F u_byte_write (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_bw_n[bit_index]));
    end

    // Forward the clock inverted
    // sram_clk rises at the falling edge of clk_sys, half a period after the
    // address, controls and write data change.
    ODDRX1F u_clock (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

    // Data pins
    // The read data are taken at the falling edge (Q1), which is the SRAM's
    // rising edge after the one that put them out.
    wire [35:0] dq_out;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] dq_rise;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_data
        ODDRX1F u_out (
            .SCLK (clk_sys),
            .RST  (1'b0),
            .D0   (pad_dq_out[bit_index]),
            .D1   (pad_dq_out[bit_index]),
            .Q    (dq_out[bit_index])
        );

        assign sram_dq[bit_index] = pad_dq_drive ? dq_out[bit_index] : 1'bz;

        IDDRX1F u_in (
            .SCLK (clk_sys),
            .RST  (1'b0),
            .D    (sram_dq[bit_index]),
            .Q0   (dq_rise[bit_index]),
            .Q1   (pad_dq_in[bit_index])
        );
    end

endmodule

`default_nettype wire
