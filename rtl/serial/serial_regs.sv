// DAC serial bus and PHY management registers
`default_nettype none

module serial_regs (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // Register target, offsets within the block
    input  wire         rb_req,
    input  wire         rb_we,
    input  wire  [7:0]  rb_addr,
    input  wire  [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // DAC serial bus
    output wire         dac_sclk,
    output wire  [3:0]  dac_cs_n,
    output wire         dac_sdio_out,
    output wire         dac_sdio_enable,
    input  wire         dac_sdio_in,

    // PHY management, 0 main and 1 backup
    output wire  [1:0]  mdc,
    output wire  [1:0]  mdio_out,
    output wire  [1:0]  mdio_enable,
    input  wire  [1:0]  mdio_in
);

    // DAC master
    logic [31:0] dac_command;
    wire         dac_busy;
    wire         dac_done;
    wire  [7:0]  dac_data;
    wire         dac_start;

    dac_serial u_dac (
        .clk_sys     (clk_sys),
        .rst_sys     (rst_sys),
        .start       (dac_start),
        .read        (rb_wdata[31]),
        .select      (rb_wdata[25:24]),
        .address     (rb_wdata[22:8]),
        .write_data  (rb_wdata[7:0]),
        .busy        (dac_busy),
        .done        (dac_done),
        .read_data   (dac_data),
        .sclk        (dac_sclk),
        .cs_n        (dac_cs_n),
        .sdio_out    (dac_sdio_out),
        .sdio_enable (dac_sdio_enable),
        .sdio_in     (dac_sdio_in)
    );

    // Management masters
    logic [1:0][31:0] mdio_command;
    wire  [1:0]       mdio_busy;
    wire  [1:0]       mdio_done;
    wire  [1:0]       mdio_answered;
    wire  [1:0][15:0] mdio_data;
    wire  [1:0]       mdio_start;

    for (genvar port = 0; port < 2; port++) begin : g_port
        mdio_master u_mdio (
            .clk_sys          (clk_sys),
            .rst_sys          (rst_sys),
            .start            (mdio_start[port]),
            .read             (rb_wdata[31]),
            .phy_address      (rb_wdata[28:24]),
            .register_address (rb_wdata[20:16]),
            .write_data       (rb_wdata[15:0]),
            .busy             (mdio_busy[port]),
            .done             (mdio_done[port]),
            .answered         (mdio_answered[port]),
            .read_data        (mdio_data[port]),
            .mdc              (mdc[port]),
            .mdio_out         (mdio_out[port]),
            .mdio_enable      (mdio_enable[port]),
            .mdio_in          (mdio_in[port])
        );
    end

    // Decode the access
    // A command while its master is busy and a data read before the frame
    // has ended both end with rb_err, so the host never takes a stale value
    // for a new one.
    wire selected = rb_req && !rb_ack;
    wire writing = selected && rb_we;

    assign dac_start = writing && rb_addr == 8'h00 && !dac_busy;
    assign mdio_start[0] = writing && rb_addr == 8'h10 && !mdio_busy[0];
    assign mdio_start[1] = writing && rb_addr == 8'h20 && !mdio_busy[1];

    logic [31:0] read_value;
    logic        read_ok;

    always_comb begin
        read_ok = 1'b1;
        case (rb_addr)
            8'h00: read_value = dac_command;
            8'h04: begin
                read_value = {24'd0, dac_data};
                read_ok = !dac_busy;
            end
            8'h08: read_value = {30'd0, dac_done, dac_busy};
            8'h10: read_value = mdio_command[0];
            8'h14: begin
                read_value = {16'd0, mdio_data[0]};
                read_ok = !mdio_busy[0];
            end
            8'h18: read_value = {29'd0, mdio_answered[0], mdio_done[0], mdio_busy[0]};
            8'h20: read_value = mdio_command[1];
            8'h24: begin
                read_value = {16'd0, mdio_data[1]};
                read_ok = !mdio_busy[1];
            end
            8'h28: read_value = {29'd0, mdio_answered[1], mdio_done[1], mdio_busy[1]};
            default: begin
                read_value = '0;
                read_ok = 1'b0;
            end
        endcase
    end

    // Answer one cycle after the request
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            dac_command <= '0;
            mdio_command <= '0;
        end else begin
            rb_ack <= selected;
            rb_rdata <= '0;
            rb_err <= 1'b0;

            if (writing) begin
                rb_err <= !(dac_start || mdio_start[0] || mdio_start[1]);
                if (dac_start) dac_command <= rb_wdata & 32'h837F_FFFF;
                if (mdio_start[0]) mdio_command[0] <= rb_wdata & 32'h9F1F_FFFF;
                if (mdio_start[1]) mdio_command[1] <= rb_wdata & 32'h9F1F_FFFF;
            end else if (selected) begin
                rb_rdata <= read_ok ? read_value : 32'd0;
                rb_err <= !read_ok;
            end
        end
    end

endmodule

`default_nettype wire
