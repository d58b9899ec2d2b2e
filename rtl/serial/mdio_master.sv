// PHY management master, clause 22
`default_nettype none

module mdio_master (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // Command, taken while not busy
    input  wire         start,
    input  wire         read,
    input  wire  [4:0]  phy_address,
    input  wire  [4:0]  register_address,
    input  wire  [15:0] write_data,
    output logic        busy,
    output logic        done,
    output logic        answered,
    output logic [15:0] read_data,

    // Pins, every one from a flop
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_enable,
    input  wire         mdio_in
);

    // Frame slots: 0 to 31 preamble, 32 to 63 start, operation, addresses,
    // turnaround and data, then one slot with mdc low and the pin released.
    // A bit lasts forty clk_sys cycles, mdc high in the last twenty.
    localparam int BITS = 64;

    logic [5:0]  phase;
    logic [6:0]  slot;
    logic [31:0] frame;
    logic        reading;
    logic [15:0] shift_in;
    logic        turnaround_low;

    wire       last_phase = phase == 6'd39;
    wire       sample = phase == 6'd18;
    wire [5:0] phase_next = last_phase ? 6'd0 : phase + 6'd1;
    wire [6:0] slot_next = last_phase ? slot + 7'd1 : slot;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            busy <= 1'b0;
            done <= 1'b0;
            answered <= 1'b0;
            read_data <= '0;
            phase <= '0;
            slot <= '0;
            frame <= '0;
            reading <= 1'b0;
            shift_in <= '0;
            turnaround_low <= 1'b0;
            mdc <= 1'b0;
            mdio_out <= 1'b0;
            mdio_enable <= 1'b0;
        end else if (!busy) begin
            // Start a frame with the first preamble bit
            if (start) begin
                busy <= 1'b1;
                done <= 1'b0;
                answered <= 1'b0;
                phase <= '0;
                slot <= '0;
                frame <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address, 2'b10, write_data};
                reading <= read;
                mdio_out <= 1'b1;
                mdio_enable <= 1'b1;
            end
        end else begin
            phase <= phase_next;
            slot <= slot_next;
            mdc <= slot_next < 7'(BITS) && phase_next >= 6'd20;

            // Place the next bit on the falling edge
            if (last_phase && slot_next >= 7'd32) begin
                if (slot_next > 7'd32) frame <= frame << 1;
                mdio_out <= slot_next == 7'd32 ? frame[31] : frame[30];
            end

            // Release the pin for the turnaround of a read and after the frame
            if (last_phase && ((reading && slot_next == 7'd46) || slot_next == 7'(BITS)))
                mdio_enable <= 1'b0;

            // Sample 10 ns before each rising edge from the turnaround on
            if (reading && sample && slot == 7'd47)
                turnaround_low <= !mdio_in;
            if (reading && sample && slot >= 7'd48 && slot < 7'(BITS))
                shift_in <= {shift_in[14:0], mdio_in};

            // End the frame
            if (last_phase && slot == 7'(BITS)) begin
                busy <= 1'b0;
                done <= 1'b1;
                answered <= reading && turnaround_low;
                if (reading) read_data <= shift_in;
            end
        end
    end

endmodule

`default_nettype wire
