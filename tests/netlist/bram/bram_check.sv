// Block RAM shapes of the image
`default_nettype none

module bram_check (
    input  wire         clk_write,
    input  wire         clk_read,
    input  wire         write_enable,
    input  wire  [10:0] write_address,
    input  wire  [35:0] write_data,
    input  wire         read_enable,
    input  wire         read_clear,
    input  wire  [10:0] read_address,
    output logic [35:0] wide_rom,
    output logic [17:0] narrow_rom,
    output logic [8:0]  byte_ram,
    output logic [35:0] wide_ram
);

    logic [35:0] wide_table [0:511];
    logic [17:0] narrow_table [0:1023];
    logic [8:0]  byte_memory [0:2047];
    logic [35:0] wide_memory [0:511];

    // Fill both tables with distinct words
    initial begin
        for (int i = 0; i < 512; i++) wide_table[i] = {4'(i), 16'(i * 40503 + 7), 16'(i * 12345 + 99)};
        for (int i = 0; i < 1024; i++) narrow_table[i] = 18'(i * 2654435761 + 3);
    end

    always_ff @(posedge clk_read) begin
        if (read_enable) wide_rom <= wide_table[read_address[8:0]];
        narrow_rom <= narrow_table[read_address[9:0]];
    end

    // Write on one clock, read on the other
    always_ff @(posedge clk_write) begin
        if (write_enable) byte_memory[write_address] <= write_data[8:0];
        if (write_enable) wide_memory[write_address[8:0]] <= write_data;
    end

    always_ff @(posedge clk_read) begin
        if (read_enable) byte_ram <= byte_memory[read_address];
        if (read_clear)       wide_ram <= '0;
        else if (read_enable) wide_ram <= wide_memory[read_address[8:0]];
    end

endmodule

`default_nettype wire
