// Reply and ARP frame builder
`default_nettype none

module net_tx_framer (
    input  wire              clk,
    input  wire              rst,

    input  wire              reply_valid,
    output logic             reply_ready,
    input  wire  [33:0]      reply_word,

    input  wire  [1:0]       arp_pending,
    output logic [1:0]       arp_done,
    input  wire  [1:0][47:0] arp_mac,
    input  wire  [1:0][31:0] arp_ip,

    input  wire  [1:0][47:0] local_mac,
    input  wire  [1:0][31:0] local_ip,
    input  wire  [1:0][15:0] local_port,
    input  wire  [1:0]       peer_valid,
    input  wire  [1:0][47:0] peer_mac,
    input  wire  [1:0][31:0] peer_ip,
    input  wire  [1:0][15:0] peer_port,

    input  wire  [1:0]       fifo_open,
    input  wire  [1:0]       fifo_room,
    output wire  [1:0]       fifo_valid,
    output logic             fifo_first,
    output logic [31:0]      fifo_data,
    output wire  [1:0]       fifo_commit,
    output logic [31:0]      fifo_header,
    output wire  [1:0]       fifo_abort,

    output logic [1:0]       event_reply,
    output logic [1:0]       event_arp,
    output logic [1:0]       event_drop
);

    localparam int MAX_WORDS = 368;

    typedef enum logic [2:0] {
        IDLE,
        BUILD,
        PAYLOAD,
        COMMIT,
        SKIP
    } state_t;

    state_t      state;
    logic        port;
    logic        arp_turn;
    logic        write;
    logic        commit;
    logic        abort;
    logic        is_arp;
    logic [3:0]  step;
    logic [8:0]  words_left;
    logic        last_word;
    logic [19:0] checksum_sum;
    logic [16:0] checksum_fold;
    logic [15:0] checksum;
    logic [47:0] target_mac;
    logic [31:0] target_ip;
    logic [15:0] target_port;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;

    // Track own reset
    logic running;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) running <= 1'b0;
        else     running <= 1'b1;
    end

    // Queue reply words ahead of the framer
    // The bridge sends a reply's descriptor and header before it runs the
    // request's first operation. When that operation opens the transmit FIFO
    // (the write that releases DOMAIN_HOLD bit 4), the framer must take those
    // words while the port is still closed, or the request waits on its own
    // reply. The queue therefore takes words whatever the port does.
    localparam int QUEUE_LOG2 = 4;

    logic [33:0]         queue [2**QUEUE_LOG2];
    logic [QUEUE_LOG2:0] queue_in;
    logic [QUEUE_LOG2:0] queue_out;
    logic                head_valid;
    logic [33:0]         head_word;
    logic                head_ready;

    wire queue_empty = queue_in == queue_out;
    wire queue_full  = queue_in == {~queue_out[QUEUE_LOG2], queue_out[QUEUE_LOG2-1:0]};
    wire push        = reply_valid & reply_ready;
    wire pop         = head_valid & head_ready;
    wire load        = ~queue_empty & (~head_valid | pop);

    assign reply_ready = running & ~queue_full;

    always_ff @(posedge clk) begin
        if (push) queue[queue_in[QUEUE_LOG2-1:0]] <= reply_word;
        if (load) head_word <= queue[queue_out[QUEUE_LOG2-1:0]];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_in   <= '0;
            queue_out  <= '0;
            head_valid <= 1'b0;
        end else begin
            if (push) queue_in <= queue_in + 1'b1;
            if (load) queue_out <= queue_out + 1'b1;
            head_valid <= load | (head_valid & ~pop);
        end
    end

    // Steer the shared write signals to the port being served
    assign fifo_valid  = {write & port, write & ~port};
    assign fifo_commit = {commit & port, commit & ~port};
    assign fifo_abort  = {abort & port, abort & ~port};

    wire open = fifo_open[port];
    wire room = fifo_room[port];

    // Serve ARP requests of both ports in turn, ahead of register replies
    wire [1:0] arp_ready = arp_pending & ~arp_done & fifo_open;
    wire       arp_start = |arp_ready;
    wire       arp_port = arp_ready[arp_turn] ? arp_turn : ~arp_turn;
    wire       reply_port = head_word[31];

    // Lengths of the frame, loaded with the descriptor
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic [10:0] frame_bytes;
    wire [15:0] descriptor_words = head_word[15:0];
    wire        descriptor_good = head_word[33] && descriptor_words >= 16'd5 &&
                                  descriptor_words <= 16'(MAX_WORDS) && peer_valid[reply_port];

    // Choose the header word of each step
    // The own addresses are copied when a frame starts, because a register
    // reply is framed while its request may write them.
    logic [31:0] header_word;

    always_comb begin
        case (step)
            4'd0:    header_word = '0;
            4'd1:    header_word = {16'd0, target_mac[47:32]};
            4'd2:    header_word = target_mac[31:0];
            4'd3:    header_word = source_mac[47:16];
            4'd4:    header_word = {source_mac[15:0], is_arp ? 16'h0806 : 16'h0800};
            4'd5:    header_word = is_arp ? 32'h00010800 : {16'h4500, total_length};
            4'd6:    header_word = is_arp ? 32'h06040002 : 32'h00004000;
            4'd7:    header_word = is_arp ? source_mac[47:16] : {16'h4011, checksum};
            4'd8:    header_word = is_arp ? {source_mac[15:0], source_ip[31:16]} : source_ip;
            4'd9:    header_word = is_arp ? {source_ip[15:0], target_mac[47:32]} : target_ip;
            4'd10:   header_word = is_arp ? target_mac[31:0] : {source_port, target_port};
            default: header_word = is_arp ? target_ip : {udp_length, 16'd0};
        endcase
    end

    // Time a reply waiting on a closed port
    // A reply waits up to 64 cycles for its transmit FIFO to open, which
    // covers the release handshake after rst_tx. After that it is taken and
    // dropped, so a port held in reset or without clk_tx never stalls the bridge.
    logic [6:0] wait_count;
    wire        give_up = wait_count[6];
    wire        waiting = state == IDLE && head_valid && running && !arp_start && !fifo_open[reply_port];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)                      wait_count <= '0;
        else if (!waiting || give_up) wait_count <= '0;
        else                          wait_count <= wait_count + 1'b1;
    end

    // Take reply words while there is room
    always_comb begin
        case (state)
            IDLE:    head_ready = running & ~arp_start & (fifo_open[reply_port] | give_up);
            PAYLOAD: head_ready = room & open;
            SKIP:    head_ready = 1'b1;
            default: head_ready = 1'b0;
        endcase
    end

    wire take = pop;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            port          <= 1'b0;
            arp_turn      <= 1'b0;
            write         <= 1'b0;
            commit        <= 1'b0;
            abort         <= 1'b0;
            is_arp        <= 1'b0;
            step          <= '0;
            total_length  <= 16'd28;
            udp_length    <= 16'd8;
            frame_bytes   <= 11'd42;
            words_left    <= '0;
            last_word     <= 1'b0;
            checksum_sum  <= '0;
            checksum_fold <= '0;
            checksum      <= '0;
            target_mac    <= '0;
            target_ip     <= '0;
            target_port   <= '0;
            source_mac    <= '0;
            source_ip     <= '0;
            source_port   <= '0;
            arp_done      <= '0;
            fifo_first    <= 1'b0;
            fifo_data     <= '0;
            fifo_header   <= '0;
            event_reply   <= '0;
            event_arp     <= '0;
            event_drop    <= '0;
        end else begin
            arp_done    <= '0;
            write       <= 1'b0;
            fifo_first  <= 1'b0;
            commit      <= 1'b0;
            abort       <= 1'b0;
            event_reply <= '0;
            event_arp   <= '0;
            event_drop  <= '0;

            case (state)
                // Start an ARP reply first, then a register reply
                IDLE: begin
                    step         <= '0;
                    checksum_sum <= 20'h0C511;
                    if (arp_start) begin
                        port       <= arp_port;
                        arp_turn   <= ~arp_port;
                        is_arp     <= 1'b1;
                        frame_bytes <= 11'd42;
                        target_mac <= arp_mac[arp_port];
                        target_ip  <= arp_ip[arp_port];
                        source_mac <= local_mac[arp_port];
                        source_ip  <= local_ip[arp_port];
                        state      <= BUILD;
                    end else if (take) begin
                        port        <= reply_port;
                        is_arp      <= 1'b0;
                        target_mac  <= peer_mac[reply_port];
                        target_ip   <= peer_ip[reply_port];
                        target_port <= peer_port[reply_port];
                        source_mac  <= local_mac[reply_port];
                        source_ip   <= local_ip[reply_port];
                        source_port <= local_port[reply_port];
                        total_length <= 16'd28 + {5'd0, descriptor_words[8:0], 2'd0};
                        udp_length  <= 16'd8 + {5'd0, descriptor_words[8:0], 2'd0};
                        frame_bytes <= 11'd42 + {descriptor_words[8:0], 2'd0};
                        words_left  <= descriptor_words[8:0];
                        last_word   <= descriptor_words[8:0] == 9'd1;
                        if (descriptor_good && fifo_open[reply_port]) begin
                            state <= BUILD;
                        end else begin
                            event_drop[reply_port] <= 1'b1;
                            state <= head_word[32] ? IDLE : SKIP;
                        end
                    end
                end

                // Write the Ethernet, IPv4 and UDP or ARP header
                BUILD: begin
                    if (!open) begin
                        state <= is_arp ? IDLE : SKIP;
                        event_drop[port] <= ~is_arp;
                    end else if (room) begin
                        write      <= 1'b1;
                        fifo_first <= step == 4'd0;
                        fifo_data  <= header_word;
                        step       <= step + 1'b1;
                        if (step == 4'd11) state <= is_arp ? COMMIT : PAYLOAD;

                        // Sum the IPv4 header ahead of word 7
                        case (step)
                            4'd0: checksum_sum <= checksum_sum + 20'(total_length);
                            4'd1: checksum_sum <= checksum_sum + 20'(source_ip[31:16]);
                            4'd2: checksum_sum <= checksum_sum + 20'(source_ip[15:0]);
                            4'd3: checksum_sum <= checksum_sum + 20'(target_ip[31:16]);
                            4'd4: checksum_sum <= checksum_sum + 20'(target_ip[15:0]);
                            4'd5: checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
                            4'd6: checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
                            default: ;
                        endcase
                    end
                end

                // Copy the reply payload and check its length
                PAYLOAD: begin
                    if (!open) begin
                        event_drop[port] <= 1'b1;
                        state <= SKIP;
                    end else if (take) begin
                        words_left <= words_left - 1'b1;
                        last_word  <= words_left == 9'd2;
                        if (head_word[33] || (head_word[32] && !last_word)) begin
                            abort            <= 1'b1;
                            event_drop[port] <= 1'b1;
                            state            <= head_word[32] ? IDLE : SKIP;
                        end else if (last_word && !head_word[32]) begin
                            abort            <= 1'b1;
                            event_drop[port] <= 1'b1;
                            state            <= SKIP;
                        end else begin
                            write      <= 1'b1;
                            fifo_data  <= head_word[31:0];
                            if (last_word) state <= COMMIT;
                        end
                    end
                end

                // Publish the frame with its length in front
                COMMIT: begin
                    commit            <= 1'b1;
                    fifo_header       <= {21'd0, frame_bytes};
                    event_reply[port] <= ~is_arp;
                    event_arp[port]   <= is_arp;
                    arp_done[port]    <= is_arp;
                    state             <= IDLE;
                end

                // Discard the rest of a reply that cannot be sent
                default: begin
                    if (take && head_word[32]) state <= IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
