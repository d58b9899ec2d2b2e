// Ethernet receive framing
`default_nettype none

module net_rx_mac (
    input  wire         clk,
    input  wire         rst,
    input  wire         rx_valid,
    input  wire         rx_error,
    input  wire  [7:0]  rx_data,
    input  wire         fifo_open,
    input  wire         fifo_room,
    output logic        fifo_valid,
    output logic        fifo_first,
    output logic [31:0] fifo_data,
    output logic        fifo_commit,
    output logic        fifo_commit_first,
    output logic [31:0] fifo_header,
    output logic        fifo_abort,
    output logic        event_overflow
);

    localparam logic [7:0]  PREAMBLE = 8'h55;
    localparam logic [7:0]  SFD = 8'hD5;
    localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
    localparam int          MIN_BYTES = 64;
    localparam int          MAX_BYTES = 1518;

    // Status codes in the first word of each frame
    localparam logic [2:0] GOOD = 3'd0;
    localparam logic [2:0] BAD_FCS = 3'd1;
    localparam logic [2:0] RUNT = 3'd2;
    localparam logic [2:0] LONG = 3'd3;
    localparam logic [2:0] ERROR = 3'd4;

    typedef enum logic [2:0] {
        IDLE,
        PREAMBLE_WAIT,
        DATA,
        DISCARD,
        FRAGMENT,
        FLUSH,
        FINISH
    } state_t;

    state_t      state;
    logic [31:0] crc;
    wire  [31:0] crc_next;
    logic        crc_residue;
    logic [10:0] count;
    logic [1:0]  lane;
    logic [23:0] partial;
    logic        seen_error;
    logic        too_long;
    logic        overflow;
    logic [2:0]  status;

    net_crc32_byte u_crc (.crc(crc), .data(rx_data), .next(crc_next));

    // Name the first check that the frame fails
    always_comb begin
        if (seen_error)                   status = ERROR;
        else if (count < 11'(MIN_BYTES))  status = RUNT;
        else if (too_long)                status = LONG;
        else if (!crc_residue)            status = BAD_FCS;
        else                              status = GOOD;
    end

    // Place each byte after a two-byte pad so the IPv4 header is word aligned
    wire [31:0] word_out = {partial, rx_data};
    wire        byte_in = state == DATA && rx_valid;
    wire        word_done = byte_in && lane == 2'd3;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= IDLE;
            crc            <= '1;
            crc_residue    <= 1'b0;
            count          <= '0;
            lane           <= '0;
            partial        <= '0;
            seen_error     <= 1'b0;
            too_long       <= 1'b0;
            overflow       <= 1'b0;
            fifo_valid     <= 1'b0;
            fifo_first     <= 1'b0;
            fifo_data      <= '0;
            fifo_commit    <= 1'b0;
            fifo_commit_first <= 1'b0;
            fifo_header    <= '0;
            fifo_abort     <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            fifo_valid     <= 1'b0;
            fifo_first     <= 1'b0;
            fifo_commit    <= 1'b0;
            fifo_commit_first <= 1'b0;
            fifo_abort     <= 1'b0;
            event_overflow <= 1'b0;

            case (state)
                // Wait for the start of a frame
                IDLE: begin
                    if (rx_valid) begin
                        seen_error <= rx_error;
                        state <= PREAMBLE_WAIT;
                        if (rx_data == SFD) state <= DATA;
                        else if (rx_data != PREAMBLE) state <= DISCARD;
                    end
                    crc      <= '1;
                    crc_residue <= 1'b0;
                    count    <= '0;
                    lane     <= 2'd2;
                    partial  <= '0;
                    too_long <= 1'b0;
                    overflow <= ~fifo_open | ~fifo_room;
                end

                // Skip the rest of the preamble
                PREAMBLE_WAIT: begin
                    if (!rx_valid) begin
                        state <= FRAGMENT;
                    end else begin
                        seen_error <= seen_error | rx_error;
                        overflow   <= ~fifo_open | ~fifo_room;
                        if (rx_data == SFD) state <= DATA;
                        else if (rx_data != PREAMBLE) state <= DISCARD;
                    end
                end

                // Collect bytes into words
                // A reset of the FIFO's read side also empties its write
                // side, so a frame that saw the FIFO closed is dropped.
                DATA: begin
                    if (!fifo_open) overflow <= 1'b1;
                    if (rx_valid) begin
                        seen_error <= seen_error | rx_error;
                        crc <= crc_next;
                        crc_residue <= crc_next == RESIDUE;
                        if (count != 11'h7FF) count <= count + 1'b1;
                        if (count == 11'(MAX_BYTES)) too_long <= 1'b1;
                        lane <= lane + 1'b1;
                        partial <= {partial[15:0], rx_data};
                        if (word_done && !too_long) begin
                            if (fifo_room && !overflow) begin
                                fifo_valid <= 1'b1;
                                fifo_data  <= word_out;
                            end else begin
                                overflow <= 1'b1;
                            end
                        end
                    end else begin
                        state <= FLUSH;
                    end

                    // Reserve the length word as the frame starts
                    if (count == 0 && lane == 2'd2 && !overflow) begin
                        fifo_valid <= 1'b1;
                        fifo_first <= 1'b1;
                        fifo_data  <= '0;
                    end
                end

                // Write the last partial word
                FLUSH: begin
                    if (!fifo_open) overflow <= 1'b1;
                    if (lane != 2'd0 && !too_long) begin
                        if (fifo_room && !overflow) begin
                            fifo_valid <= 1'b1;
                            case (lane)
                                2'd1:    fifo_data <= {partial[7:0], 24'd0};
                                2'd2:    fifo_data <= {partial[15:0], 16'd0};
                                default: fifo_data <= {partial, 8'd0};
                            endcase
                        end else begin
                            overflow <= 1'b1;
                        end
                    end
                    state <= FINISH;
                end

                // Commit a good frame, keep only a status record of any other
                FINISH: begin
                    if (overflow) begin
                        event_overflow <= 1'b1;
                        fifo_abort     <= 1'b1;
                    end else begin
                        fifo_commit       <= 1'b1;
                        fifo_commit_first <= status != GOOD;
                        fifo_header       <= {17'd0, status, 1'b0, count};
                    end
                    state <= IDLE;
                end

                // Reserve a word for the record of a fragment without an SFD
                FRAGMENT: begin
                    if (fifo_open && fifo_room && !overflow) begin
                        fifo_valid <= 1'b1;
                        fifo_first <= 1'b1;
                        fifo_data  <= '0;
                    end else begin
                        overflow <= 1'b1;
                    end
                    state <= FINISH;
                end

                // Ignore a frame without an SFD
                default: begin
                    if (!rx_valid) begin
                        state <= FRAGMENT;
                    end else begin
                        seen_error <= seen_error | rx_error;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
