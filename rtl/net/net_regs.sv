// Ethernet port registers
`default_nettype none

module net_regs #(
    parameter logic [15:0] BASE       = 16'h0200,
    parameter logic [47:0] MAC_RESET  = 48'h024E_5658_0000,
    parameter logic [31:0] IP_RESET   = 32'hC0A8_0A0A,
    parameter logic [15:0] PORT_RESET = 16'd50000
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         rb_req,
    input  wire         rb_we,
    // The bus carries word-aligned byte addresses
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [15:0] rb_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire  [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    output logic [47:0] local_mac,
    output logic [31:0] local_ip,
    output logic [15:0] local_port,

    input  wire         peer_write,
    input  wire  [47:0] peer_mac,
    input  wire  [31:0] peer_ip,
    input  wire  [15:0] peer_port,
    output logic        peer_valid,
    output logic [47:0] learned_mac,
    output logic [31:0] learned_ip,
    output logic [15:0] learned_port,

    input  wire  [15:0] rx_bad_fcs,
    input  wire  [15:0] rx_runt,
    input  wire  [15:0] rx_long,
    input  wire  [15:0] rx_overflow,
    input  wire  [15:0] rx_error,

    input  wire         event_good,
    input  wire         event_other,
    input  wire         event_address,
    input  wire         event_header,
    input  wire         event_payload,
    input  wire         event_stream,
    input  wire         event_request,
    input  wire         event_reply,
    input  wire         event_arp,
    input  wire         event_reply_drop,
    input  wire         event_arp_drop,
    input  wire         event_stream_drop
);

    // Count events
    logic [31:0] count_good;
    logic [31:0] count_stream;
    logic [31:0] count_request;
    logic [15:0] count_other;
    logic [15:0] count_address;
    logic [15:0] count_header;
    logic [15:0] count_payload;
    logic [15:0] count_reply;
    logic [15:0] count_arp;
    logic [15:0] count_reply_drop;
    logic [15:0] count_arp_drop;
    logic [15:0] count_stream_drop;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count_good        <= '0;
            count_stream      <= '0;
            count_request     <= '0;
            count_other       <= '0;
            count_address     <= '0;
            count_header      <= '0;
            count_payload     <= '0;
            count_reply       <= '0;
            count_arp         <= '0;
            count_reply_drop  <= '0;
            count_arp_drop    <= '0;
            count_stream_drop <= '0;
        end else begin
            count_good        <= count_good + 32'(event_good);
            count_stream      <= count_stream + 32'(event_stream);
            count_request     <= count_request + 32'(event_request);
            count_other       <= count_other + 16'(event_other);
            count_address     <= count_address + 16'(event_address);
            count_header      <= count_header + 16'(event_header);
            count_payload     <= count_payload + 16'(event_payload);
            count_reply       <= count_reply + 16'(event_reply);
            count_arp         <= count_arp + 16'(event_arp);
            count_reply_drop  <= count_reply_drop + 16'(event_reply_drop);
            count_arp_drop    <= count_arp_drop + 16'(event_arp_drop);
            count_stream_drop <= count_stream_drop + 16'(event_stream_drop);
        end
    end

    // Learn the peer from register requests
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            peer_valid   <= 1'b0;
            learned_mac  <= '0;
            learned_ip   <= '0;
            learned_port <= '0;
        end else if (peer_write) begin
            peer_valid   <= 1'b1;
            learned_mac  <= peer_mac;
            learned_ip   <= peer_ip;
            learned_port <= peer_port;
        end
    end

    // Decode the block
    wire       selected = rb_req && rb_addr[15:7] == BASE[15:7] && !rb_ack;
    wire [4:0] offset = rb_addr[6:2];
    wire       writable = offset <= 5'h03;

    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (offset)
            5'h00:   read_value = {16'd0, local_mac[47:32]};
            5'h01:   read_value = local_mac[31:0];
            5'h02:   read_value = local_ip;
            5'h03:   read_value = {16'd0, local_port};
            5'h04:   read_value = {peer_valid, 15'd0, learned_mac[47:32]};
            5'h05:   read_value = learned_mac[31:0];
            5'h06:   read_value = learned_ip;
            5'h07:   read_value = {16'd0, learned_port};
            5'h08:   read_value = count_good;
            5'h09:   read_value = {16'd0, rx_bad_fcs};
            5'h0A:   read_value = {16'd0, rx_runt};
            5'h0B:   read_value = {16'd0, rx_long};
            5'h0C:   read_value = {16'd0, rx_overflow};
            5'h0D:   read_value = {16'd0, rx_error};
            5'h0E:   read_value = {16'd0, count_other};
            5'h0F:   read_value = {16'd0, count_address};
            5'h10:   read_value = {16'd0, count_header};
            5'h11:   read_value = {16'd0, count_payload};
            5'h12:   read_value = count_stream;
            5'h13:   read_value = count_request;
            5'h14:   read_value = {16'd0, count_reply};
            5'h15:   read_value = {16'd0, count_arp};
            5'h16:   read_value = {16'd0, count_reply_drop};
            5'h17:   read_value = {16'd0, count_arp_drop};
            5'h18:   read_value = {16'd0, count_stream_drop};
            default: begin
                read_value = '0;
                mapped     = 1'b0;
            end
        endcase
    end

    // Answer one cycle after the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack     <= 1'b0;
            rb_rdata   <= '0;
            rb_err     <= 1'b0;
            local_mac  <= MAC_RESET;
            local_ip   <= IP_RESET;
            local_port <= PORT_RESET;
        end else begin
            rb_ack   <= selected;
            rb_rdata <= '0;
            rb_err   <= 1'b0;
            if (selected) begin
                if (rb_we) begin
                    rb_err <= ~writable;
                    case (offset)
                        5'h00:   local_mac[47:32] <= rb_wdata[15:0];
                        5'h01:   local_mac[31:0] <= rb_wdata;
                        5'h02:   local_ip <= rb_wdata;
                        5'h03:   local_port <= rb_wdata[15:0];
                        default: ;
                    endcase
                end else begin
                    rb_rdata <= read_value;
                    rb_err   <= ~mapped;
                end
            end
        end
    end

endmodule

`default_nettype wire
