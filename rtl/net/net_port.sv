// Ethernet port
`default_nettype none

module net_port #(
    parameter logic [15:0] BASE     = 16'h0200,
    parameter logic [47:0] MAC_RESET = 48'h024E_5658_0000,
    parameter logic [31:0] IP_RESET  = 32'hC0A8_0A0A
) (
    input  wire         rxc,
    input  wire         rst_rx,
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         clk_tx,
    input  wire         rst_tx,

    input  wire         rx_valid,
    input  wire         rx_error,
    input  wire  [7:0]  rx_data,
    output wire         tx_valid,
    output wire  [7:0]  tx_data,

    output wire         frame_valid,
    input  wire         frame_ready,
    output wire  [31:0] frame_word,
    input  wire         frame_busy,

    output wire         tx_fifo_open,
    output wire         tx_fifo_room,
    input  wire         tx_fifo_valid,
    input  wire         tx_fifo_first,
    input  wire  [31:0] tx_fifo_data,
    input  wire         tx_fifo_commit,
    input  wire  [31:0] tx_fifo_header,
    input  wire         tx_fifo_abort,

    input  wire         rb_req,
    input  wire         rb_we,
    input  wire  [15:0] rb_addr,
    input  wire  [31:0] rb_wdata,
    output wire         rb_ack,
    output wire  [31:0] rb_rdata,
    output wire         rb_err,

    output wire  [47:0] local_mac,
    output wire  [31:0] local_ip,
    output wire  [15:0] local_port,

    input  wire         peer_write,
    input  wire  [47:0] peer_mac,
    input  wire  [31:0] peer_ip,
    input  wire  [15:0] peer_port,

    output logic        overflow_seen,

    output wire         peer_valid,
    output wire  [47:0] learned_mac,
    output wire  [31:0] learned_ip,
    output wire  [15:0] learned_port,

    input  wire         event_good,
    input  wire         event_bad_fcs,
    input  wire         event_runt,
    input  wire         event_long,
    input  wire         event_error,
    input  wire         event_other,
    input  wire         event_address,
    input  wire         event_header,
    input  wire         event_payload,
    input  wire         event_stream,
    input  wire         event_request,
    input  wire         event_arp_drop,
    input  wire         event_stream_drop,
    input  wire         event_reply,
    input  wire         event_arp,
    input  wire         event_reply_drop
);

    // Receive framing
    wire        rx_fifo_open;
    wire        rx_fifo_room;
    wire        rx_fifo_valid;
    wire        rx_fifo_first;
    wire [31:0] rx_fifo_data;
    wire        rx_fifo_commit;
    wire        rx_fifo_commit_first;
    wire [31:0] rx_fifo_header;
    wire        rx_fifo_abort;
    wire        rx_event_overflow;

    net_rx_mac u_rx_mac (
        .clk            (rxc),
        .rst            (rst_rx),
        .rx_valid       (rx_valid),
        .rx_error       (rx_error),
        .rx_data        (rx_data),
        .fifo_open      (rx_fifo_open),
        .fifo_room      (rx_fifo_room),
        .fifo_valid     (rx_fifo_valid),
        .fifo_first     (rx_fifo_first),
        .fifo_data      (rx_fifo_data),
        .fifo_commit       (rx_fifo_commit),
        .fifo_commit_first (rx_fifo_commit_first),
        .fifo_header       (rx_fifo_header),
        .fifo_abort        (rx_fifo_abort),
        .event_overflow    (rx_event_overflow)
    );

    // Receive frame FIFO, 2,048 words in four EBR
    // Its words leave from a fabric register, so the router's output-word
    // multiplexer does not follow the EBR clock-to-output in clk_sys.
    net_frame_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (11),
        .OUT_REG    (1'b1)
    ) u_rx_fifo (
        .wclk         (rxc),
        .wrst         (rst_rx),
        .write_open   (rx_fifo_open),
        .write_room   (rx_fifo_room),
        .write_valid  (rx_fifo_valid),
        .write_first  (rx_fifo_first),
        .write_data   (rx_fifo_data),
        .write_commit (rx_fifo_commit),
        .commit_first (rx_fifo_commit_first),
        .commit_data  (rx_fifo_header),
        .write_abort  (rx_fifo_abort),
        .rclk         (clk_sys),
        .rrst         (rst_sys),
        .read_busy    (frame_busy),
        .read_valid   (frame_valid),
        .read_ready   (frame_ready),
        .read_data    (frame_word)
    );

    // Count overflows in the receive clock
    // A frame that overflows leaves no record in the FIFO, so its count
    // crosses into clk_sys on its own.
    wire [15:0] rx_overflow;

    net_event_count u_count_overflow (.src_clk(rxc), .src_rst(rst_rx), .src_event(rx_event_overflow),
                                      .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_count(rx_overflow));

    // Mark each change of the count for the alarm summary
    // A receive reset returns the count to 0, which is not an overflow.
    logic [15:0] last_overflow;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            last_overflow <= '0;
            overflow_seen <= 1'b0;
        end else begin
            last_overflow <= rx_overflow;
            overflow_seen <= rx_overflow != last_overflow && rx_overflow != '0;
        end
    end

    // Count dropped short transmit entries in clk_tx
    wire        tx_short_dropped;
    wire [15:0] tx_short;

    net_event_count u_count_tx_short (.src_clk(clk_tx), .src_rst(rst_tx), .src_event(tx_short_dropped),
                                      .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_count(tx_short));

    // Registers

    net_regs #(
        .BASE      (BASE),
        .MAC_RESET (MAC_RESET),
        .IP_RESET  (IP_RESET)
    ) u_regs (
        .clk               (clk_sys),
        .rst               (rst_sys),
        .rb_req            (rb_req),
        .rb_we             (rb_we),
        .rb_addr           (rb_addr),
        .rb_wdata          (rb_wdata),
        .rb_ack            (rb_ack),
        .rb_rdata          (rb_rdata),
        .rb_err            (rb_err),
        .local_mac         (local_mac),
        .local_ip          (local_ip),
        .local_port        (local_port),
        .peer_write        (peer_write),
        .peer_mac          (peer_mac),
        .peer_ip           (peer_ip),
        .peer_port         (peer_port),
        .peer_valid        (peer_valid),
        .learned_mac       (learned_mac),
        .learned_ip        (learned_ip),
        .learned_port      (learned_port),
        .rx_overflow       (rx_overflow),
        .tx_short          (tx_short),
        .event_good        (event_good),
        .event_bad_fcs     (event_bad_fcs),
        .event_runt        (event_runt),
        .event_long        (event_long),
        .event_error       (event_error),
        .event_other       (event_other),
        .event_address     (event_address),
        .event_header      (event_header),
        .event_payload     (event_payload),
        .event_stream      (event_stream),
        .event_request     (event_request),
        .event_reply       (event_reply),
        .event_arp         (event_arp),
        .event_reply_drop  (event_reply_drop),
        .event_arp_drop    (event_arp_drop),
        .event_stream_drop (event_stream_drop)
    );

    // Transmit frame FIFO, 1,024 words in two EBR
    wire        tx_read_valid;
    wire        tx_read_ready;
    wire [31:0] tx_read_data;
    wire        tx_busy;

    net_frame_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (10)
    ) u_tx_fifo (
        .wclk         (clk_sys),
        .wrst         (rst_sys),
        .write_open   (tx_fifo_open),
        .write_room   (tx_fifo_room),
        .write_valid  (tx_fifo_valid),
        .write_first  (tx_fifo_first),
        .write_data   (tx_fifo_data),
        .write_commit (tx_fifo_commit),
        .commit_first (1'b0),
        .commit_data  (tx_fifo_header),
        .write_abort  (tx_fifo_abort),
        .rclk         (clk_tx),
        .rrst         (rst_tx),
        .read_busy    (tx_busy),
        .read_valid   (tx_read_valid),
        .read_ready   (tx_read_ready),
        .read_data    (tx_read_data)
    );

    // Transmit framing
    net_tx_mac u_tx_mac (
        .clk           (clk_tx),
        .rst           (rst_tx),
        .fifo_valid    (tx_read_valid),
        .fifo_ready    (tx_read_ready),
        .fifo_data     (tx_read_data),
        .frame_busy    (tx_busy),
        .short_dropped (tx_short_dropped),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data)
    );

endmodule

`default_nettype wire
