// Block RAM model against the RTL
`timescale 1ns / 1ps
`default_nettype none

module tb_bram_check;

    logic        clk_write = 0;
    logic        clk_read = 0;
    logic        write_enable = 0;
    logic [10:0] write_address = 0;
    logic [35:0] write_data = 0;
    logic        read_enable = 0;
    logic        read_clear = 0;
    logic [10:0] read_address = 0;

    wire [35:0] wide_rom [2];
    wire [17:0] narrow_rom [2];
    wire [8:0]  byte_ram [2];
    wire [35:0] wide_ram [2];

    bram_check u_rtl (
        .clk_write, .clk_read, .write_enable, .write_address, .write_data,
        .read_enable, .read_clear, .read_address,
        .wide_rom(wide_rom[0]), .narrow_rom(narrow_rom[0]), .byte_ram(byte_ram[0]), .wide_ram(wide_ram[0])
    );

    bram_check_netlist u_netlist (
        .clk_write, .clk_read, .write_enable, .write_address, .write_data,
        .read_enable, .read_clear, .read_address,
        .wide_rom(wide_rom[1]), .narrow_rom(narrow_rom[1]), .byte_ram(byte_ram[1]), .wide_ram(wide_ram[1])
    );

    always #5 clk_write = ~clk_write;
    always #3.5 clk_read = ~clk_read;

    // Drive each side away from its own rising edge
    always @(negedge clk_write) begin
        write_enable  <= $urandom_range(0, 3) != 0;
        write_address <= 11'($urandom);
        write_data    <= {4'($urandom), 32'($urandom)};
    end

    always @(negedge clk_read) begin
        read_enable  <= $urandom_range(0, 3) != 0;
        read_clear   <= $urandom_range(0, 15) == 0;
        read_address <= 11'($urandom);
    end

    // Compare every output after each read edge
    int checked = 0;
    int mismatches = 0;

    always @(negedge clk_read) begin
        checked++;
        if (wide_rom[0] !== wide_rom[1] || narrow_rom[0] !== narrow_rom[1] ||
            byte_ram[0] !== byte_ram[1] || wide_ram[0] !== wide_ram[1]) begin
            mismatches++;
            if (mismatches <= 5)
                $display("mismatch at %0t ns: wide rom %h/%h narrow rom %h/%h byte ram %h/%h wide ram %h/%h",
                         $time, wide_rom[0], wide_rom[1], narrow_rom[0], narrow_rom[1],
                         byte_ram[0], byte_ram[1], wide_ram[0], wide_ram[1]);
        end
    end

    initial begin
        $display("bram: comparing the DP16KD model against the RTL");
        #200000;
        if (mismatches == 0 && checked > 20000) begin
            $display("pass  DP16KD model equals the RTL on %0d read cycles", checked);
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL  DP16KD model differs from the RTL on %0d of %0d read cycles", mismatches, checked);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule

`default_nettype wire
