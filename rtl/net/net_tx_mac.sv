// Ethernet transmit framing
`default_nettype none

module net_tx_mac (
    input  wire         clk,
    input  wire         rst,
    input  wire         fifo_valid,
    output logic        fifo_ready,
    input  wire  [31:0] fifo_data,
    output wire         frame_busy,
    output logic        short_dropped,
    output logic        tx_valid,
    output logic [7:0]  tx_data
);

    localparam int MIN_BYTES = 60;
    localparam int GAP = 12;
    localparam int HEADER_BYTES = 14;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        PREAMBLE,
        DATA,
        PAD,
        FCS,
        GAP_WAIT,
        SKIP
    } state_t;

    state_t      state;
    logic [10:0] frame_bytes;
    logic [10:0] sent;
    logic [3:0]  count;
    logic [1:0]  lane;
    logic [23:0] word;
    logic [31:0] crc;
    wire  [31:0] crc_next;
    logic [7:0]  data_byte;
    logic [7:0]  next_byte;
    logic [10:0] left;
    logic        last_byte;
    logic        short_frame;
    logic [31:0] fifo_word;
    wire         short_entry = fifo_word[10:0] < 11'(HEADER_BYTES);

    // Copy the FIFO output every cycle
    // The EBR output is slow, so it feeds only this register. A word is
    // taken from the copy, which is valid because the FIFO output holds for
    // at least one cycle before every read.
    always_ff @(posedge clk) fifo_word <= fifo_data;

    // Pick the byte of the following lane, first byte in the top bits
    // The byte on the wire is kept in data_byte a cycle ahead, and is zero
    // outside DATA, so the CRC sees no lane multiplexer or state decode.
    always_comb begin
        case (lane)
            2'd0:    next_byte = word[23:16];
            2'd1:    next_byte = word[15:8];
            2'd2:    next_byte = word[7:0];
            default: next_byte = fifo_word[31:24];
        endcase
    end

    net_crc32_byte u_crc (.crc(crc), .data(data_byte), .next(crc_next));

    // Hold off the FIFO's flush until the frame has left
    // A clk_sys reset flushes the transmit FIFO, and this side reads the
    // frame's words without looking at fifo_valid, so a flush in mid-frame
    // would send stale words under a good FCS.
    assign frame_busy = state != IDLE;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            frame_bytes <= '0;
            sent        <= '0;
            count       <= '0;
            lane        <= '0;
            word        <= '0;
            crc         <= '1;
            left        <= '0;
            last_byte   <= 1'b0;
            short_frame <= 1'b0;
            data_byte   <= '0;
            fifo_ready  <= 1'b0;
            short_dropped <= 1'b0;
            tx_valid    <= 1'b0;
            tx_data     <= '0;
        end else begin
            // Read a word at the SFD and after each fourth lane
            // The FIFO shows a committed frame one word per clk_sys cycle,
            // faster than this side reads, so the next word is always there.
            // The read strobe is registered and set a cycle before the
            // LOAD state, the SFD and the fourth lane of DATA.
            fifo_ready    <= 1'b0;
            short_dropped <= 1'b0;

            case (state)
                // Wait a cycle for the copy of the length word
                IDLE: begin
                    tx_valid <= 1'b0;
                    tx_data  <= '0;
                    count    <= '0;
                    if (fifo_valid) begin
                        fifo_ready <= 1'b1;
                        state      <= LOAD;
                    end
                end

                // Take the length word of the next frame
                // An entry shorter than the Ethernet header has no frame to
                // send. Its data words must still be read to reach the next
                // length word, so only their number is kept.
                LOAD: begin
                    frame_bytes <= fifo_word[10:0];
                    left        <= (fifo_word[10:0] + 11'd5) >> 2;
                    state       <= short_entry ? SKIP : PREAMBLE;
                end

                // Send seven preamble bytes and the SFD
                PREAMBLE: begin
                    tx_valid <= 1'b1;
                    tx_data  <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count    <= count + 1'b1;
                    crc       <= '1;
                    sent      <= '0;
                    lane      <= 2'd2;
                    left      <= frame_bytes;
                    last_byte <= 1'b0;
                    if (count == 4'd6) fifo_ready <= 1'b1;
                    if (count == 4'd7) begin
                        word      <= fifo_word[23:0];
                        data_byte <= fifo_word[15:8];
                        state     <= DATA;
                    end
                end

                // Send the frame bytes, skipping the two pad bytes
                DATA: begin
                    tx_data <= data_byte;
                    crc     <= crc_next;
                    sent      <= sent + 1'b1;
                    lane      <= lane + 1'b1;
                    left      <= left - 1'b1;
                    last_byte <= left == 11'd2;
                    data_byte <= next_byte;
                    if (lane == 2'd2 && left != 11'd2 && !last_byte) fifo_ready <= 1'b1;
                    if (fifo_ready) word <= fifo_word[23:0];

                    // Decide on padding a byte early
                    // short_frame is valid with last_byte, which is never set
                    // in the first DATA cycle.
                    short_frame <= sent < 11'(MIN_BYTES - 2);
                    if (last_byte) begin
                        data_byte <= '0;
                        state     <= short_frame ? PAD : FCS;
                    end
                    count <= '0;
                end

                // Pad short frames with zeros
                PAD: begin
                    tx_data <= 8'd0;
                    crc     <= crc_next;
                    sent    <= sent + 1'b1;
                    if (sent == 11'(MIN_BYTES - 1)) state <= FCS;
                end

                // Send the inverted CRC, least significant byte first
                FCS: begin
                    tx_data <= ~crc[7:0];
                    crc     <= {8'd0, crc[31:8]};
                    count   <= count + 1'b1;
                    if (count == 4'd3) begin
                        count <= '0;
                        state <= GAP_WAIT;
                    end
                end

                // Read and drop the words of a short entry
                // The reads keep the spacing of the data state, the first
                // one in the cycle of the SFD, so the FIFO is never read
                // faster than for a frame.
                SKIP: begin
                    count <= count + 1'b1;
                    if (left == '0) begin
                        short_dropped <= 1'b1;
                        state         <= IDLE;
                    end else if (count == 4'd6) begin
                        fifo_ready <= 1'b1;
                        left       <= left - 1'b1;
                        count      <= 4'd3;
                    end
                end

                // Keep the inter-frame gap
                default: begin
                    tx_valid <= 1'b0;
                    tx_data  <= '0;
                    count    <= count + 1'b1;
                    if (count == 4'(GAP - 1)) state <= IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
