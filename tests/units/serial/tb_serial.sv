// Serial bus masters testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_serial;

    // Clock and reset
    logic clk_sys = 1'b0;
    logic rst_sys = 1'b1;
    int   cycle = 0;

    always #5.0 clk_sys = !clk_sys;
    always @(posedge clk_sys) cycle++;

    // Register bus
    logic        rb_req = 1'b0;
    logic        rb_we = 1'b0;
    logic [7:0]  rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    wire         rb_ack;
    wire  [31:0] rb_rdata;
    wire         rb_err;

    // Pins as at the top level, pulled up on the board
    wire       dac_sclk;
    wire [3:0] dac_cs_n;
    wire       dac_sdio_out, dac_sdio_enable;
    wire       dac_spi_sdio;
    wire [1:0] mdc, mdio_out, mdio_enable;
    wire       mdio_main, mdio_backup;

    assign dac_spi_sdio = dac_sdio_enable ? dac_sdio_out : 1'bz;
    assign mdio_main = mdio_enable[0] ? mdio_out[0] : 1'bz;
    assign mdio_backup = mdio_enable[1] ? mdio_out[1] : 1'bz;

    pullup (dac_spi_sdio);
    pullup (mdio_main);
    pullup (mdio_backup);

    serial_regs dut (
        .clk_sys         (clk_sys),
        .rst_sys         (rst_sys),
        .rb_req          (rb_req),
        .rb_we           (rb_we),
        .rb_addr         (rb_addr),
        .rb_wdata        (rb_wdata),
        .rb_ack          (rb_ack),
        .rb_rdata        (rb_rdata),
        .rb_err          (rb_err),
        .dac_sclk        (dac_sclk),
        .dac_cs_n        (dac_cs_n),
        .dac_sdio_out    (dac_sdio_out),
        .dac_sdio_enable (dac_sdio_enable),
        .dac_sdio_in     (dac_spi_sdio),
        .mdc             (mdc),
        .mdio_out        (mdio_out),
        .mdio_enable     (mdio_enable),
        .mdio_in         ({mdio_backup, mdio_main})
    );

    // Devices, the PHYs reset with rst_sys as at the top level
    localparam logic [4:0] MAIN_PHY = 5'd1;
    localparam logic [4:0] BACKUP_PHY = 5'd4;

    for (genvar d = 0; d < 4; d++) begin : g_dac
        dac_serial_model #(.DAC(d)) u_model (
            .sclk (dac_sclk), .cs_n (dac_cs_n[d]), .reset_n (1'b1), .sdio (dac_spi_sdio));
    end

    phy_mdio_model #(.PORT(0), .PHY_ADDRESS(MAIN_PHY)) u_phy_main (
        .mdc (mdc[0]), .reset_n (!rst_sys), .mdio (mdio_main));
    phy_mdio_model #(.PORT(1), .PHY_ADDRESS(BACKUP_PHY), .IDENTIFIER_2(16'h5A02)) u_phy_backup (
        .mdc (mdc[1]), .reset_n (!rst_sys), .mdio (mdio_backup));

    // Checks, each name counted over the whole run
    localparam int RESET_PINS = 0;
    localparam int RESET_NO_ACK = 1;
    localparam int FIRST_CYCLE = 2;
    localparam int DAC_PINS = 3;
    localparam int DAC_DECODED = 4;
    localparam int DAC_READ = 5;
    localparam int DAC_TIMING = 6;
    localparam int DAC_SAMPLE = 7;
    localparam int MDIO_PINS = 8;
    localparam int MDIO_DECODED = 9;
    localparam int MDIO_READ = 10;
    localparam int MDIO_TIMING = 11;
    localparam int MDIO_SAMPLE = 12;
    localparam int MDIO_ANSWER = 13;
    localparam int BUSY_COMMAND = 14;
    localparam int BUSY_DATA = 15;
    localparam int READ_BACK = 16;
    localparam int REFUSED = 17;
    localparam int RESET_FRAME = 18;
    localparam int CONTENTION = 19;
    localparam int SELECTS = 20;
    localparam int MODELS = 21;
    localparam int RANDOM = 22;
    localparam int CHECKS = 23;

    string names [CHECKS];
    int    passes [CHECKS];
    int    fails [CHECKS];

    initial begin
        names[RESET_PINS] = "pins at rest in reset";
        names[RESET_NO_ACK] = "no answer while in reset";
        names[FIRST_CYCLE] = "access in the first cycle after reset";
        names[DAC_PINS] = "dac frame on the pins";
        names[DAC_DECODED] = "dac model decoded the frame";
        names[DAC_READ] = "dac read data";
        names[DAC_TIMING] = "dac timing at the device";
        names[DAC_SAMPLE] = "dac sampling point";
        names[MDIO_PINS] = "mdio frame on the pins";
        names[MDIO_DECODED] = "mdio model decoded the frame";
        names[MDIO_READ] = "mdio read data";
        names[MDIO_TIMING] = "mdio timing at the device";
        names[MDIO_SAMPLE] = "mdio sampling point";
        names[MDIO_ANSWER] = "mdio turnaround answer";
        names[BUSY_COMMAND] = "command while busy refused";
        names[BUSY_DATA] = "data read while busy refused";
        names[READ_BACK] = "status and command read back";
        names[REFUSED] = "unmapped and read-only offsets refused";
        names[RESET_FRAME] = "reset in mid-frame";
        names[CONTENTION] = "no bus contention";
        names[SELECTS] = "one select at a time";
        names[MODELS] = "models saw no protocol error";
        names[RANDOM] = "random traffic";
        for (int index = 0; index < CHECKS; index++) begin
            passes[index] = 0;
            fails[index] = 0;
        end
    end

    task automatic check(input int index, input logic ok, input string detail);
        if (ok === 1'b1) begin
            passes[index]++;
        end else begin
            fails[index]++;
            if (fails[index] <= 5) $display("FAIL  %s: %s at %0.1f ns", names[index], detail, $realtime);
        end
    endtask

    // Register offsets
    localparam logic [7:0] DAC_COMMAND = 8'h00;
    localparam logic [7:0] DAC_DATA = 8'h04;
    localparam logic [7:0] DAC_STATUS = 8'h08;

    function automatic logic [7:0] mdio_offset(input int port, input logic [7:0] offset);
        mdio_offset = 8'h10 + 8'(16 * port) + offset;
    endfunction

    // Run one access, taken at the next clock edge or later
    // Requests are set between edges, and rb_req drops in the cycle after
    // rb_ack, as the fabric does. taken is the edge that took the request.
    task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_value, output logic error, output int taken);
        int waited;
        @(negedge clk_sys);
        rb_req = 1'b1;
        rb_we = we;
        rb_addr = address;
        rb_wdata = data;
        waited = 0;
        do begin
            @(negedge clk_sys);
            waited++;
        end while (rb_ack !== 1'b1 && waited < 1000);
        if (waited >= 1000) $fatal(1, "no answer to an access at %0.1f ns", $realtime);
        taken = cycle;
        read_value = rb_rdata;
        error = rb_err;
        rb_req = 1'b0;
    endtask

    // Run one access taken exactly at edge number edge_number
    task automatic access_at(input int edge_number, input logic we, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] read_value, output logic error);
        int taken;
        while (cycle < edge_number - 2) @(negedge clk_sys);
        access(we, address, data, read_value, error, taken);
        if (taken != edge_number) $fatal(1, "access taken at edge %0d, wanted %0d", taken, edge_number);
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] data, output logic error, output int taken);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored, error, taken);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] value, output logic error);
        int taken;
        access(1'b0, address, 32'd0, value, error, taken);
    endtask

    // Golden waveforms, checked between edges in clk_sys cycles from the
    // edge that takes the command
    int dac_checkers = 0;
    int mdio_checkers [2] = '{0, 0};

    task automatic watch_dac_frame(input int start_edge, input logic [31:0] command);
        logic [23:0] frame;
        logic        reading;
        logic [3:0]  select_n;
        int          n;
        logic        want_sclk, want_enable, want_busy;
        logic [3:0]  want_cs_n;
        frame = {command[31], command[22:0]};
        reading = command[31];
        select_n = ~(4'b0001 << command[25:24]);
        dac_checkers++;
        for (n = 0; n <= 260; n++) begin
            while (cycle < start_edge + n) @(negedge clk_sys);
            if (rst_sys) break;
            want_sclk = n < 240 && n % 10 >= 5;
            want_cs_n = n < 250 ? select_n : 4'hF;
            want_enable = reading ? n < 159 : n < 250;
            want_busy = n < 260;
            check(DAC_PINS, dac_sclk === want_sclk && dac_cs_n === want_cs_n && dac_sdio_enable === want_enable
                            && dut.u_dac.busy === want_busy
                            && (!want_enable || n >= 240 || dac_sdio_out === frame[23 - n / 10]),
                  $sformatf("cycle %0d: sclk %b cs_n %b enable %b out %b busy %b, want %b %b %b %b %b", n,
                            dac_sclk, dac_cs_n, dac_sdio_enable, dac_sdio_out, dut.u_dac.busy, want_sclk,
                            want_cs_n, want_enable, frame[23 - (n < 240 ? n : 239) / 10], want_busy));
        end
        dac_checkers--;
    endtask

    task automatic watch_mdio_frame(input int port, input int start_edge, input logic [31:0] command);
        logic [63:0] frame;
        logic        reading;
        int          n;
        logic        want_mdc, want_enable, want_busy, out, enable, clock, busy;
        reading = command[31];
        frame = {32'hFFFF_FFFF, 2'b01, reading ? 2'b10 : 2'b01, command[28:24], command[20:16], 2'b10,
                 command[15:0]};
        mdio_checkers[port]++;
        for (n = 0; n <= 2600; n++) begin
            while (cycle < start_edge + n) @(negedge clk_sys);
            if (rst_sys) break;
            want_mdc = n < 2560 && n % 40 >= 20;
            want_enable = reading ? n < 1840 : n < 2560;
            want_busy = n < 2600;
            clock = mdc[port];
            enable = mdio_enable[port];
            out = mdio_out[port];
            busy = port == 0 ? dut.g_port[0].u_mdio.busy : dut.g_port[1].u_mdio.busy;
            check(MDIO_PINS, clock === want_mdc && enable === want_enable && busy === want_busy
                             && (!want_enable || out === frame[63 - n / 40]),
                  $sformatf("port %0d cycle %0d: mdc %b enable %b out %b busy %b, want %b %b %b %b", port, n,
                            clock, enable, out, busy, want_mdc, want_enable, frame[63 - (n < 2560 ? n : 2559) / 40],
                            want_busy));
        end
        mdio_checkers[port]--;
    endtask

    // Start a command and follow its frame on the pins
    task automatic dac_command(input logic [31:0] command, output logic error, output int taken);
        write(DAC_COMMAND, command, error, taken);
        if (!error)
            fork
                watch_dac_frame(taken, command);
            join_none
        #0;
    endtask

    task automatic mdio_command(input int port, input logic [31:0] command, output logic error, output int taken);
        write(mdio_offset(port, 8'h00), command, error, taken);
        if (!error)
            fork
                watch_mdio_frame(port, taken, command);
            join_none
        #0;
    endtask

    // Wait until a master is idle by polling its status
    task automatic wait_idle(input logic [7:0] status_offset, output logic [31:0] status);
        logic error;
        int   polls;
        polls = 0;
        do begin
            read(status_offset, status, error);
            polls++;
            if (error) $fatal(1, "status read refused");
        end while (status[0] && polls < 10000);
        if (polls >= 10000) $fatal(1, "master stayed busy");
    endtask

    function automatic logic [31:0] dac_word(input logic read_bit, input int dac, input logic [14:0] address,
                                             input logic [7:0] data);
        dac_word = {read_bit, 5'd0, 2'(dac), 1'b0, address, data};
    endfunction

    function automatic logic [31:0] mdio_word(input logic read_bit, input logic [4:0] phy, input logic [4:0] register,
                                              input logic [15:0] data);
        mdio_word = {read_bit, 2'd0, phy, 3'd0, register, data};
    endfunction

    function automatic logic [7:0] dac_register(input int dac, input logic [14:0] address);
        case (dac)
            0: dac_register = g_dac[0].u_model.registers[address];
            1: dac_register = g_dac[1].u_model.registers[address];
            2: dac_register = g_dac[2].u_model.registers[address];
            default: dac_register = g_dac[3].u_model.registers[address];
        endcase
    endfunction

    // One complete DAC access, returning the data register
    task automatic dac_transfer(input logic read_bit, input int dac, input logic [14:0] address,
                                input logic [7:0] data, output logic [7:0] result);
        logic [31:0] status, value;
        logic        error;
        int          taken;
        dac_command(dac_word(read_bit, dac, address, data), error, taken);
        if (error) $fatal(1, "DAC command refused while idle");
        wait_idle(DAC_STATUS, status);
        check(READ_BACK, status == 32'h2, $sformatf("DAC_SPI_STATUS %h after a frame", status));
        read(DAC_DATA, value, error);
        check(BUSY_DATA, !error, "DAC_SPI_DATA refused while idle");
        result = value[7:0];
        while (dac_checkers != 0) @(negedge clk_sys);
    endtask

    task automatic mdio_transfer(input int port, input logic read_bit, input logic [4:0] phy,
                                 input logic [4:0] register, input logic [15:0] data, output logic [15:0] result,
                                 output logic answered);
        logic [31:0] status, value;
        logic        error;
        int          taken;
        mdio_command(port, mdio_word(read_bit, phy, register, data), error, taken);
        if (error) $fatal(1, "MDIO command refused while idle");
        wait_idle(mdio_offset(port, 8'h08), status);
        check(READ_BACK, status[1:0] == 2'b10, $sformatf("MDIO status %h after a frame", status));
        answered = status[2];
        read(mdio_offset(port, 8'h04), value, error);
        check(BUSY_DATA, !error, "MDIO data refused while idle");
        result = value[15:0];
        while (mdio_checkers[port] != 0) @(negedge clk_sys);
    endtask

    // Monitors
    wire [3:0] dac_driving = {g_dac[3].u_model.driving, g_dac[2].u_model.driving, g_dac[1].u_model.driving,
                              g_dac[0].u_model.driving};

    always @(dac_sdio_enable or dac_driving)
        if (dac_sdio_enable && dac_driving != 4'd0)
            check(CONTENTION, 1'b0, $sformatf("sdio driven by the FPGA and DAC %b", dac_driving));

    always @(mdio_enable[0] or u_phy_main.driving)
        if (mdio_enable[0] && u_phy_main.driving) check(CONTENTION, 1'b0, "mdio_main driven by both ends");

    always @(mdio_enable[1] or u_phy_backup.driving)
        if (mdio_enable[1] && u_phy_backup.driving) check(CONTENTION, 1'b0, "mdio_backup driven by both ends");

    always @(dac_cs_n)
        if (cycle > 1)
            check(SELECTS, $countones(dac_cs_n) >= 3, $sformatf("selects %b", dac_cs_n));

    always @(dac_sclk)
        if (!rst_sys) check(SELECTS, dac_cs_n != 4'hF, "sclk moved with no DAC selected");

    // Reset at a time between edges, and release it on an edge
    task automatic pulse_reset(input int cycles_held);
        #3.0 rst_sys = 1'b1;
        #0.1;
        check(RESET_PINS, dac_sclk === 1'b0 && dac_cs_n === 4'hF && dac_sdio_enable === 1'b0 && mdc === 2'b00
                          && mdio_enable === 2'b00,
              $sformatf("sclk %b cs_n %b sdio enable %b mdc %b mdio enable %b", dac_sclk, dac_cs_n,
                        dac_sdio_enable, mdc, mdio_enable));
        repeat (cycles_held) begin
            @(posedge clk_sys);
            #0.1;
            check(RESET_PINS, dac_sclk === 1'b0 && dac_cs_n === 4'hF && dac_sdio_enable === 1'b0 && mdc === 2'b00
                              && mdio_enable === 2'b00, "pins moved in reset");
            check(RESET_NO_ACK, rb_ack === 1'b0, "rb_ack in reset");
        end
        @(posedge clk_sys);
        rst_sys <= 1'b0;
    endtask

    // Hold an access through a reset, and see it answered right after
    task automatic reset_with_access(input int cycles_held, input logic we, input logic [7:0] offset,
                                     input logic [31:0] data, output logic [31:0] read_value, output logic error,
                                     output int taken);
        rb_req = 1'b1;
        rb_we = we;
        rb_addr = offset;
        rb_wdata = data;
        pulse_reset(cycles_held);
        @(negedge clk_sys);
        check(FIRST_CYCLE, rb_ack === 1'b0 && dac_cs_n === 4'hF && mdio_enable === 2'b00,
              "answered in the cycle that reset ended");
        @(negedge clk_sys);
        check(FIRST_CYCLE, rb_ack === 1'b1, "no answer to an access in the first cycle after reset");
        taken = cycle;
        read_value = rb_rdata;
        error = rb_err;
        rb_req = 1'b0;
    endtask

    task automatic reset_with_read(input int cycles_held, input logic [7:0] offset);
        logic [31:0] read_value;
        logic        error;
        int          taken;
        reset_with_access(cycles_held, 1'b0, offset, 32'd0, read_value, error, taken);
        check(FIRST_CYCLE, error === 1'b0 && read_value === 32'd0,
              $sformatf("offset %h after reset: err %b data %h", offset, error, read_value));
    endtask

    // Cases
    logic [31:0] value, status;
    logic [7:0]  byte_result;
    logic [15:0] word_result;
    logic        error, answered;
    int          taken, frames_before, cut_before, writes_before;
    logic [14:0] address;
    logic [7:0]  data;
    int          seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // Rest state in reset, and the first access after it
        $display("serial: reset and first access");
        repeat (3) @(negedge clk_sys);
        check(RESET_PINS, dac_sclk === 1'b0 && dac_cs_n === 4'hF && dac_sdio_enable === 1'b0 && mdc === 2'b00
                          && mdio_enable === 2'b00, "pins not at rest in the first reset");
        reset_with_read(10, DAC_STATUS);

        // A write to each DAC, then read each back
        $display("serial: DAC writes and reads");
        for (int dac = 0; dac < 4; dac++) begin
            case (dac)
                0: g_dac[0].u_model.clear_timing();
                1: g_dac[1].u_model.clear_timing();
                2: g_dac[2].u_model.clear_timing();
                default: g_dac[3].u_model.clear_timing();
            endcase
        end
        for (int dac = 0; dac < 4; dac++) begin
            address = 15'($urandom) & 15'h7FFE;
            data = 8'($urandom);
            dac_transfer(1'b0, dac, address, data, byte_result);
            check(DAC_DECODED, dac_register(dac, address) === data,
                  $sformatf("DAC %0d register %h holds %h, wrote %h", dac, address, dac_register(dac, address), data));
            read(DAC_COMMAND, value, error);
            check(READ_BACK, !error && value === dac_word(1'b0, dac, address, data),
                  $sformatf("DAC_SPI_COMMAND %h", value));
            dac_transfer(1'b1, dac, address, 8'hA5, byte_result);
            check(DAC_READ, byte_result === data, $sformatf("DAC %0d read %h, want %h", dac, byte_result, data));
            address = 15'($urandom) & 15'h7FFE;
            dac_transfer(1'b1, dac, address, 8'h00, byte_result);
            check(DAC_READ, byte_result === dac_register(dac, address),
                  $sformatf("DAC %0d read %h, want %h", dac, byte_result, dac_register(dac, address)));
        end
        check(DAC_DECODED, g_dac[0].u_model.frames == 3 && g_dac[1].u_model.reads == 2 && g_dac[2].u_model.writes == 1
                           && g_dac[3].u_model.cut_frames == 0,
              $sformatf("frames %0d reads %0d writes %0d cut %0d", g_dac[0].u_model.frames, g_dac[1].u_model.reads,
                        g_dac[2].u_model.writes, g_dac[3].u_model.cut_frames));
        check(DAC_TIMING, g_dac[1].u_model.setup_min == 50.0 && g_dac[1].u_model.hold_min == 40.0
                          && g_dac[1].u_model.high_min == 50.0 && g_dac[1].u_model.low_min == 50.0,
              $sformatf("setup %0.3f hold %0.3f high %0.3f low %0.3f ns", g_dac[1].u_model.setup_min,
                        g_dac[1].u_model.hold_min, g_dac[1].u_model.high_min, g_dac[1].u_model.low_min));

        // Sampling point: data that settle 89 ns after the falling edge are
        // taken, and 91 ns after it are not
        $display("serial: DAC sampling point");
        address = 15'h1234;
        g_dac[2].u_model.drive_ns = 89.0;
        dac_transfer(1'b1, 2, address, 8'h00, byte_result);
        check(DAC_SAMPLE, byte_result === dac_register(2, address), $sformatf("89 ns: read %h", byte_result));
        g_dac[2].u_model.drive_ns = 91.0;
        dac_transfer(1'b1, 2, address, 8'h00, byte_result);
        check(DAC_SAMPLE, byte_result !== dac_register(2, address), $sformatf("91 ns: read %h all the same", byte_result));
        g_dac[2].u_model.drive_ns = 20.0;

        // Only the write frames, whose bits are held for 50 ns
        g_dac[3].u_model.clear_timing();
        for (int index = 0; index < 4; index++)
            dac_transfer(1'b0, 3, 15'($urandom), 8'($urandom), byte_result);
        check(DAC_TIMING, g_dac[3].u_model.setup_min == 50.0 && g_dac[3].u_model.hold_min == 50.0,
              $sformatf("write frames: setup %0.3f hold %0.3f ns", g_dac[3].u_model.setup_min,
                        g_dac[3].u_model.hold_min));

        // Management writes and reads on both ports
        $display("serial: MDIO writes and reads");
        u_phy_main.clear_timing();
        u_phy_backup.clear_timing();
        for (int port = 0; port < 2; port++) begin
            logic [4:0] phy;
            phy = port == 0 ? MAIN_PHY : BACKUP_PHY;
            mdio_transfer(port, 1'b1, phy, 5'd2, 16'h0, word_result, answered);
            check(MDIO_READ, word_result === 16'h0ACE, $sformatf("port %0d register 2 %h", port, word_result));
            check(MDIO_ANSWER, answered === 1'b1, "PHY answer not seen");
            mdio_transfer(port, 1'b1, phy, 5'd3, 16'h0, word_result, answered);
            check(MDIO_READ, word_result === (port == 0 ? 16'h5A01 : 16'h5A02),
                  $sformatf("port %0d register 3 %h", port, word_result));
            mdio_transfer(port, 1'b0, phy, 5'd9, 16'hBEEF - 16'(port), word_result, answered);
            check(MDIO_ANSWER, answered === 1'b0, "answer bit set after a write");
            read(mdio_offset(port, 8'h00), value, error);
            check(READ_BACK, !error && value === mdio_word(1'b0, phy, 5'd9, 16'hBEEF - 16'(port)),
                  $sformatf("MDIO command %h", value));
            mdio_transfer(port, 1'b1, phy, 5'd9, 16'h0, word_result, answered);
            check(MDIO_READ, word_result === 16'hBEEF - 16'(port), $sformatf("port %0d register 9 %h", port, word_result));

            // No PHY at this address, so the pull-up answers
            mdio_transfer(port, 1'b1, phy + 5'd1, 5'd2, 16'h0, word_result, answered);
            check(MDIO_ANSWER, answered === 1'b0 && word_result === 16'hFFFF,
                  $sformatf("absent PHY: answer %b data %h", answered, word_result));
        end
        check(MDIO_DECODED, u_phy_main.reads == 3 && u_phy_main.writes == 1 && u_phy_main.other_address == 1
                            && u_phy_backup.frames == 4 && u_phy_main.last_register == 5'd9,
              $sformatf("reads %0d writes %0d other %0d", u_phy_main.reads, u_phy_main.writes,
                        u_phy_main.other_address));
        check(MDIO_TIMING, u_phy_main.setup_min == 200.0 && u_phy_main.hold_min == 200.0
                           && u_phy_main.high_min == 200.0 && u_phy_main.low_min == 200.0
                           && u_phy_main.period_min == 400.0,
              $sformatf("setup %0.3f hold %0.3f high %0.3f low %0.3f period %0.3f ns", u_phy_main.setup_min,
                        u_phy_main.hold_min, u_phy_main.high_min, u_phy_main.low_min, u_phy_main.period_min));

        // Sampling point: 389 ns after the rising edge is taken, 391 ns not
        $display("serial: MDIO sampling point");
        u_phy_backup.drive_ns = 389.0;
        mdio_transfer(1, 1'b1, BACKUP_PHY, 5'd2, 16'h0, word_result, answered);
        check(MDIO_SAMPLE, word_result === 16'h0ACE && answered === 1'b1,
              $sformatf("389 ns: read %h answer %b", word_result, answered));
        u_phy_backup.drive_ns = 391.0;
        mdio_transfer(1, 1'b1, BACKUP_PHY, 5'd2, 16'h0, word_result, answered);
        check(MDIO_SAMPLE, word_result !== 16'h0ACE && answered !== 1'b1,
              $sformatf("391 ns: read %h answer %b", word_result, answered));
        u_phy_backup.drive_ns = 300.0;

        // Requests that meet a busy master
        $display("serial: requests while busy");
        dac_command(dac_word(1'b0, 1, 15'h0042, 8'h11), error, taken);
        access_at(taken + 2, 1'b1, DAC_COMMAND, dac_word(1'b0, 2, 15'h0042, 8'h22), value, error);
        check(BUSY_COMMAND, error === 1'b1, "DAC command two cycles into a frame accepted");
        access_at(taken + 4, 1'b0, DAC_DATA, 32'd0, value, error);
        check(BUSY_DATA, error === 1'b1 && value === 32'd0, $sformatf("DAC_SPI_DATA while busy: err %b data %h", error, value));
        access_at(taken + 100, 1'b0, DAC_STATUS, 32'd0, value, error);
        check(READ_BACK, !error && value === 32'h1, $sformatf("DAC_SPI_STATUS in a frame %h", value));
        access_at(taken + 260, 1'b1, DAC_COMMAND, dac_word(1'b0, 3, 15'h0042, 8'h33), value, error);
        check(BUSY_COMMAND, error === 1'b1, "DAC command in the last busy cycle accepted");
        access_at(taken + 262, 1'b0, DAC_STATUS, 32'd0, value, error);
        check(READ_BACK, !error && value === 32'h2, $sformatf("DAC_SPI_STATUS after the frame %h", value));
        read(DAC_COMMAND, value, error);
        check(BUSY_COMMAND, value === dac_word(1'b0, 1, 15'h0042, 8'h11), $sformatf("DAC_SPI_COMMAND %h", value));
        check(BUSY_COMMAND, dac_register(1, 15'h0042) === 8'h11 && dac_register(2, 15'h0042) !== 8'h22
                            && dac_register(3, 15'h0042) !== 8'h33, "a refused command reached a DAC");

        // A command in the first idle cycle starts at once
        dac_command(dac_word(1'b1, 1, 15'h0042, 8'h00), error, taken);
        access_at(taken + 261, 1'b1, DAC_COMMAND, dac_word(1'b1, 0, 15'h0042, 8'h00), value, error);
        check(BUSY_COMMAND, error === 1'b0, "DAC command in the first idle cycle refused");
        if (!error)
            fork
                watch_dac_frame(taken + 261, dac_word(1'b1, 0, 15'h0042, 8'h00));
            join_none
        #0;
        wait_idle(DAC_STATUS, status);
        read(DAC_DATA, value, error);
        check(DAC_READ, value[7:0] === dac_register(0, 15'h0042), $sformatf("back-to-back read %h", value));
        while (dac_checkers != 0) @(negedge clk_sys);

        mdio_command(0, mdio_word(1'b1, MAIN_PHY, 5'd2, 16'h0), error, taken);
        access_at(taken + 2, 1'b1, mdio_offset(0, 8'h00), mdio_word(1'b0, MAIN_PHY, 5'd9, 16'h1), value, error);
        check(BUSY_COMMAND, error === 1'b1, "MDIO command in a frame accepted");
        access_at(taken + 1000, 1'b0, mdio_offset(0, 8'h04), 32'd0, value, error);
        check(BUSY_DATA, error === 1'b1 && value === 32'd0, "MDIO data while busy not refused");
        access_at(taken + 2600, 1'b1, mdio_offset(0, 8'h00), mdio_word(1'b0, MAIN_PHY, 5'd9, 16'h1), value, error);
        check(BUSY_COMMAND, error === 1'b1, "MDIO command in the last busy cycle accepted");
        access_at(taken + 2602, 1'b0, mdio_offset(0, 8'h04), 32'd0, value, error);
        check(MDIO_READ, !error && value === 32'h0ACE, $sformatf("MDIO data after the frame %h", value));
        while (mdio_checkers[0] != 0) @(negedge clk_sys);

        // Offsets that refuse the access
        $display("serial: refused offsets");
        for (int index = 0; index < 6; index++) begin
            logic [7:0] offset;
            offset = index == 0 ? 8'h04 : index == 1 ? 8'h08 : index == 2 ? 8'h14 : index == 3 ? 8'h28
                   : index == 4 ? 8'h0C : 8'hFC;
            access(1'b1, offset, 32'hFFFF_FFFF, value, error, taken);
            check(REFUSED, error === 1'b1, $sformatf("write to %h accepted", offset));
        end
        access(1'b0, 8'h0C, 32'd0, value, error, taken);
        check(REFUSED, error === 1'b1 && value === 32'd0, "read of 0x0C accepted");
        access(1'b0, 8'h30, 32'd0, value, error, taken);
        check(REFUSED, error === 1'b1, "read of 0x30 accepted");
        read(DAC_STATUS, value, error);
        check(REFUSED, !error && value === 32'h2 && dac_cs_n === 4'hF, "a refused write changed the status");

        // Unused command bits read as zero
        dac_command(32'hFFFF_FFFF, error, taken);
        read(DAC_COMMAND, value, error);
        check(READ_BACK, value === 32'h837F_FFFF, $sformatf("DAC_SPI_COMMAND %h", value));
        wait_idle(DAC_STATUS, status);
        mdio_command(1, 32'h7FFF_FFFF, error, taken);
        read(mdio_offset(1, 8'h00), value, error);
        check(READ_BACK, value === 32'h1F1F_FFFF, $sformatf("MDIO_BACKUP_COMMAND %h", value));
        wait_idle(mdio_offset(1, 8'h08), status);
        while (dac_checkers != 0 || mdio_checkers[1] != 0) @(negedge clk_sys);

        // Resets in mid-frame
        $display("serial: resets in mid-frame");
        frames_before = g_dac[1].u_model.frames;
        cut_before = g_dac[1].u_model.cut_frames;
        dac_command(dac_word(1'b0, 1, 15'h0100, 8'h77), error, taken);
        while (cycle < taken + 100) @(negedge clk_sys);
        reset_with_read(20, DAC_COMMAND);
        check(RESET_FRAME, g_dac[1].u_model.cut_frames == cut_before + 1 && g_dac[1].u_model.frames == frames_before
                           && dac_register(1, 15'h0100) !== 8'h77, "write cut in its instruction reached the DAC");
        dac_transfer(1'b1, 1, 15'h0100, 8'h0, byte_result);
        check(RESET_FRAME, byte_result === dac_register(1, 15'h0100), "read after a cut frame");

        // Cut after the last rising edge, so the DAC has written
        dac_command(dac_word(1'b0, 1, 15'h0101, 8'h78), error, taken);
        while (cycle < taken + 245) @(negedge clk_sys);
        reset_with_read(5, DAC_STATUS);
        check(RESET_FRAME, dac_register(1, 15'h0101) === 8'h78, "write cut after its last edge not in the DAC");

        // Cut in the read data, with the DAC driving
        cut_before = g_dac[0].u_model.cut_frames;
        dac_command(dac_word(1'b1, 0, 15'h0100, 8'h00), error, taken);
        while (cycle < taken + 200) @(negedge clk_sys);
        check(RESET_FRAME, g_dac[0].u_model.driving === 1'b1, "DAC not driving in the data phase");
        reset_with_read(3, DAC_DATA);
        check(RESET_FRAME, g_dac[0].u_model.cut_frames == cut_before + 1 && g_dac[0].u_model.driving === 1'b0,
              "DAC still driving after the cut");
        dac_transfer(1'b1, 0, 15'h0100, 8'h0, byte_result);
        check(RESET_FRAME, byte_result === dac_register(0, 15'h0100), "read after a cut read");

        // Cut a management read in its data, with the PHY driving
        cut_before = u_phy_main.cut_frames;
        mdio_command(0, mdio_word(1'b1, MAIN_PHY, 5'd3, 16'h0), error, taken);
        mdio_command(1, mdio_word(1'b0, BACKUP_PHY, 5'd7, 16'h1234), error, taken);
        while (cycle < taken + 2000) @(negedge clk_sys);
        check(RESET_FRAME, u_phy_main.driving === 1'b1, "PHY not driving in the data phase");
        reset_with_read(50, mdio_offset(0, 8'h08));
        check(RESET_FRAME, u_phy_main.cut_frames == cut_before + 1 && u_phy_main.driving === 1'b0
                           && u_phy_backup.registers[7] !== 16'h1234, "PHY frames not dropped in reset");
        mdio_transfer(0, 1'b1, MAIN_PHY, 5'd3, 16'h0, word_result, answered);
        check(RESET_FRAME, word_result === 16'h5A01 && answered === 1'b1, "read after a cut frame");

        // Cut a management write in its preamble
        mdio_command(1, mdio_word(1'b0, BACKUP_PHY, 5'd7, 16'h4321), error, taken);
        while (cycle < taken + 300) @(negedge clk_sys);
        reset_with_read(1, mdio_offset(1, 8'h00));
        writes_before = u_phy_backup.writes;
        mdio_transfer(1, 1'b0, BACKUP_PHY, 5'd7, 16'h5678, word_result, answered);
        check(RESET_FRAME, u_phy_backup.writes == writes_before + 1 && u_phy_backup.registers[7] === 16'h5678,
              "write after a cut preamble");

        // A command held through a reset starts its frame in the first cycle
        reset_with_access(4, 1'b1, DAC_COMMAND, dac_word(1'b0, 2, 15'h0200, 8'h5C), value, error, taken);
        check(FIRST_CYCLE, error === 1'b0, "command in the first cycle after reset refused");
        if (!error)
            fork
                watch_dac_frame(taken, dac_word(1'b0, 2, 15'h0200, 8'h5C));
            join_none
        #0;
        wait_idle(DAC_STATUS, status);
        check(FIRST_CYCLE, dac_register(2, 15'h0200) === 8'h5C, "command in the first cycle after reset lost");
        while (dac_checkers != 0) @(negedge clk_sys);

        // All three masters at once, with random traffic
        $display("serial: random traffic");
        begin
            logic [31:0] pending [3];
            logic        waiting [3];
            logic [15:0] expect_value [3];
            logic        expect_answer [3];
            int          operations;
            for (int master = 0; master < 3; master++) waiting[master] = 1'b0;
            operations = 0;
            while (operations < 150) begin
                int master;
                master = $urandom_range(0, 2);
                if (master == 0) read(DAC_STATUS, status, error);
                else read(mdio_offset(master - 1, 8'h08), status, error);
                if (status[0]) begin
                    repeat ($urandom_range(0, 40)) @(negedge clk_sys);
                    continue;
                end
                if (waiting[master]) begin
                    if (master == 0) read(DAC_DATA, value, error);
                    else read(mdio_offset(master - 1, 8'h04), value, error);
                    check(RANDOM, !error && value[15:0] === expect_value[master]
                                  && (master == 0 || status[2] === expect_answer[master]),
                          $sformatf("master %0d read %h answer %b, want %h %b", master, value, status[2],
                                    expect_value[master], expect_answer[master]));
                    waiting[master] = 1'b0;
                end
                if (master == 0) begin
                    int dac;
                    logic read_bit;
                    dac = $urandom_range(0, 3);
                    read_bit = $urandom_range(0, 1) == 1;
                    address = 15'($urandom_range(0, 15));
                    data = 8'($urandom);
                    if (read_bit) expect_value[0] = {8'd0, dac_register(dac, address)};
                    dac_command(dac_word(read_bit, dac, address, data), error, taken);
                    waiting[0] = read_bit;
                end else begin
                    int port;
                    logic read_bit, present;
                    logic [4:0] phy, register;
                    logic [15:0] word;
                    port = master - 1;
                    read_bit = $urandom_range(0, 2) != 0;
                    present = $urandom_range(0, 5) != 0;
                    phy = present ? (port == 0 ? MAIN_PHY : BACKUP_PHY) : 5'd20;
                    register = 5'($urandom_range(0, 11));
                    word = 16'($urandom);
                    if (read_bit) begin
                        expect_value[master] = !present ? 16'hFFFF
                                             : port == 0 ? u_phy_main.registers[register] : u_phy_backup.registers[register];
                        expect_answer[master] = present;
                    end
                    mdio_command(port, mdio_word(read_bit, phy, register, word), error, taken);
                    waiting[master] = read_bit;
                end
                check(RANDOM, error === 1'b0, "command refused while idle");
                operations++;
            end
            while (dac_checkers != 0 || mdio_checkers[0] != 0 || mdio_checkers[1] != 0) @(negedge clk_sys);
        end

        // Device models
        for (int dac = 0; dac < 4; dac++) begin
            int errors;
            case (dac)
                0: errors = g_dac[0].u_model.errors;
                1: errors = g_dac[1].u_model.errors;
                2: errors = g_dac[2].u_model.errors;
                default: errors = g_dac[3].u_model.errors;
            endcase
            check(MODELS, errors == 0, $sformatf("DAC %0d model errors %0d", dac, errors));
        end
        check(MODELS, u_phy_main.errors == 0 && u_phy_backup.errors == 0,
              $sformatf("PHY model errors %0d and %0d", u_phy_main.errors, u_phy_backup.errors));
        check(CONTENTION, 1'b1, "");
        check(SELECTS, 1'b1, "");

        // Summary, one line per check name
        begin
            int passed, failed;
            passed = 0;
            failed = 0;
            for (int index = 0; index < CHECKS; index++) begin
                if (fails[index] == 0 && passes[index] > 0) begin
                    passed++;
                    $display("pass  %s (%0d)", names[index], passes[index]);
                end else begin
                    failed++;
                    $display("FAIL  %s (%0d of %0d failed)", names[index], fails[index], passes[index] + fails[index]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL  serial: time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule

`default_nettype wire
