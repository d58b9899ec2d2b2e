// DAC serial bus master
`default_nettype none

module dac_serial (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // Command, taken while not busy
    input  wire         start,
    input  wire         read,
    input  wire  [1:0]  select,
    input  wire  [14:0] address,
    input  wire  [7:0]  write_data,
    output logic        busy,
    output logic        done,
    output logic [7:0]  read_data,

    // Pins, every one from a flop
    output logic        sclk,
    output logic [3:0]  cs_n,
    output logic        sdio_out,
    output logic        sdio_enable,
    input  wire         sdio_in
);

    // Frame slots: 0 to 23 carry the bits, 24 holds the select low after
    // the last edge and 25 keeps it high before the next frame
    // A bit lasts ten clk_sys cycles, sclk high in the last five
    localparam int BITS = 24;
    localparam int SLOTS = BITS + 2;

    logic [3:0]      phase;
    logic [4:0]      slot;
    logic [BITS-1:0] frame;
    logic            reading;
    logic [7:0]      shift_in;

    wire       last_phase = phase == 4'd9;
    wire       sample = phase == 4'd8;
    wire [3:0] phase_next = last_phase ? 4'd0 : phase + 4'd1;
    wire [4:0] slot_next = last_phase ? slot + 5'd1 : slot;
    wire       finished = last_phase && slot == 5'(SLOTS - 1);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            busy <= 1'b0;
            done <= 1'b0;
            read_data <= '0;
            phase <= '0;
            slot <= '0;
            frame <= '0;
            reading <= 1'b0;
            shift_in <= '0;
            sclk <= 1'b0;
            cs_n <= '1;
            sdio_out <= 1'b0;
            sdio_enable <= 1'b0;
        end else if (!busy) begin
            // Start a frame, first bit out with the select
            if (start) begin
                busy <= 1'b1;
                done <= 1'b0;
                phase <= '0;
                slot <= '0;
                frame <= {read, address, write_data};
                reading <= read;
                cs_n <= ~(4'b0001 << select);
                sdio_out <= read;
                sdio_enable <= 1'b1;
            end
        end else begin
            phase <= phase_next;
            slot <= slot_next;
            sclk <= slot_next < 5'(BITS) && phase_next >= 4'd5;

            // Shift the next bit out on the falling edge
            if (last_phase) begin
                frame <= frame << 1;
                sdio_out <= frame[BITS-2];
            end

            // Release the pin 10 ns before the DAC starts to drive it, so the
            // two drivers never overlap at the turnaround
            if (reading && slot == 5'd15 && sample)
                sdio_enable <= 1'b0;

            // Sample read data 10 ns before each falling edge
            if (reading && sample && slot >= 5'd16 && slot < 5'(BITS))
                shift_in <= {shift_in[6:0], sdio_in};

            // End the frame
            if (last_phase && slot == 5'(SLOTS - 2)) begin
                cs_n <= '1;
                sdio_enable <= 1'b0;
            end
            if (finished) begin
                busy <= 1'b0;
                done <= 1'b1;
                if (reading) read_data <= shift_in;
            end
        end
    end

endmodule

`default_nettype wire
