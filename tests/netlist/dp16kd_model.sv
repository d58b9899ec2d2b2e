// ECP5 block RAM model for the netlist run
`timescale 1ns / 1ps
`default_nettype none

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
    parameter WID = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output reg  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output reg  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam [20479:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    localparam bit WIDE = DATA_WIDTH_A == 36;

    // Refuse the modes that synthesis does not use
    // Mixed port widths and the 1, 2 and 4 bit modes place their bits
    // differently in the array, and nothing here checks that placement.
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
            $fatal(1, "%m: only equal port widths of 9, 18 or 36 bits are modelled");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: only the unregistered outputs are modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "%m: only chip select decode 0b000 is modelled");
    end

    // Unpack the initial contents
    // Each INITVAL row holds sixteen 18-bit words on a 20-bit pitch.
    reg [17:0] memory [0:1023];

    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INIT[(word / 16) * 320 + (word % 16) * 20 +: 18];

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // Read one port's word
    // A 9-bit word is one half of an 18-bit row, a 36-bit word two rows
    // with the low half on the A pins.
    function [35:0] read_word(input integer width, input [13:0] address);
        case (width)
            9:       read_word = {27'd0, address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0]};
            18:      read_word = {18'd0, memory[address[13:4]]};
            default: read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
        endcase
    endfunction

    // Place one port's write in two rows under its byte enables
    // In 18 and 36 bit modes the low address pins are byte enables. Only a
    // 36-bit write reaches the second row.
    function [9:0] write_row(input integer width, input [13:0] address);
        write_row = width == 36 ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    function [35:0] write_mask(input integer width, input [13:0] address);
        case (width)
            9:       write_mask = address[3] ? 36'h0_0003_FE00 : 36'h0_0000_01FF;
            18:      write_mask = {18'd0, {9{address[1]}}, {9{address[0]}}};
            default: write_mask = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
        endcase
    endfunction

    function [35:0] write_data(input integer width, input [35:0] data);
        write_data = width == 9 ? {18'd0, data[8:0], data[8:0]} : data;
    endfunction

    wire [9:0]  row_a = write_row(DATA_WIDTH_A, address_a);
    wire [35:0] mask_a = write_mask(DATA_WIDTH_A, address_a);
    wire [35:0] word_a = write_data(DATA_WIDTH_A, {data_b, data_a});
    wire [9:0]  row_b = write_row(DATA_WIDTH_B, address_b);
    wire [35:0] mask_b = write_mask(DATA_WIDTH_B, address_b);
    wire [35:0] word_b = write_data(DATA_WIDTH_B, {18'd0, data_b});

    // Port A, or the write side in 36-bit mode
    wire [35:0] read_a = read_word(DATA_WIDTH_A, address_a);
    reg  [17:0] out_a;

    generate
        if (RESETMODE == "ASYNC") begin : g_async_a
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    out_a <= 18'd0;
                end else if (CEA && select_a) begin
                    if (WEA) begin
                        memory[row_a] <= (memory[row_a] & ~mask_a[17:0]) | (word_a[17:0] & mask_a[17:0]);
                        if (WIDE)
                            memory[row_a | 10'd1] <= (memory[row_a | 10'd1] & ~mask_a[35:18]) | (word_a[35:18] & mask_a[35:18]);
                    end
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= read_a[17:0];
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= data_a;
                end
        end else begin : g_sync_a
            always @(posedge clock_a)
                if (RSTA) begin
                    out_a <= 18'd0;
                end else if (CEA && select_a) begin
                    if (WEA) begin
                        memory[row_a] <= (memory[row_a] & ~mask_a[17:0]) | (word_a[17:0] & mask_a[17:0]);
                        if (WIDE)
                            memory[row_a | 10'd1] <= (memory[row_a | 10'd1] & ~mask_a[35:18]) | (word_a[35:18] & mask_a[35:18]);
                    end
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= read_a[17:0];
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= data_a;
                end
        end
    endgenerate

    // Port B, or the read side in 36-bit mode
    reg [35:0] out_b;

    generate
        if (RESETMODE == "ASYNC") begin : g_async_b
            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    out_b <= 36'd0;
                end else if (CEB && select_b) begin
                    if (WEB && !WIDE)
                        memory[row_b] <= (memory[row_b] & ~mask_b[17:0]) | (word_b[17:0] & mask_b[17:0]);
                    if (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= read_word(DATA_WIDTH_B, address_b);
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        out_b <= {18'd0, data_b};
                end
        end else begin : g_sync_b
            always @(posedge clock_b)
                if (RSTB) begin
                    out_b <= 36'd0;
                end else if (CEB && select_b) begin
                    if (WEB && !WIDE)
                        memory[row_b] <= (memory[row_b] & ~mask_b[17:0]) | (word_b[17:0] & mask_b[17:0]);
                    if (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= read_word(DATA_WIDTH_B, address_b);
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        out_b <= {18'd0, data_b};
                end
        end
    endgenerate

    // Drive the pins
    // In 36-bit mode the read side drives both pin groups.
    wire [17:0] pins_a = WIDE ? out_b[17:0] : out_a;
    wire [17:0] pins_b = WIDE ? out_b[35:18] : out_b[17:0];

    always @* begin
        {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
         DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
        {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
         DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;
    end

endmodule

`default_nettype wire
