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

    input  wire  [15:0] rx_overflow,
    input  wire  [15:0] tx_short,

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
    input  wire         event_reply,
    input  wire         event_arp,
    input  wire         event_reply_drop,
    input  wire         event_arp_drop,
    input  wire         event_stream_drop
);

    // Count events in distributed RAM
    // The sixteen clk_sys counters share one incrementer. Each event sets a
    // pending bit, and one pending counter is picked per cycle, read in the
    // next cycle into a register, and incremented and written back in the
    // cycle after, so the RAM read and the carry chain are in separate cycles.
    // An entry reads as zero until its first write after reset, because the
    // RAM itself cannot be reset.
    localparam int COUNTERS = 16;

    // Entries are ordered so that the bus offset gives the entry with one
    // gate (see entry_of), which keeps the offset decode out of the read.
    wire [COUNTERS-1:0] events = {event_address, event_other, event_error, event_stream_drop,
                                  event_long, event_runt, event_bad_fcs, event_good,
                                  event_arp_drop, event_reply_drop, event_arp, event_reply,
                                  event_request, event_stream, event_payload, event_header};

    logic [31:0]         counter_ram [0:15];
    logic [COUNTERS-1:0] pending;
    logic [15:0]         written;
    logic [3:0]          service;
    logic                service_valid;
    logic [3:0]          update_index;
    logic                update;
    logic [3:0]          write_index;
    logic                write;
    logic [31:0]         count_value;

    // Pick the lowest pending counter
    always_comb begin
        service       = '0;
        service_valid = 1'b0;
        for (int i = COUNTERS - 1; i >= 0; i--) begin
            if (pending[i]) begin
                service       = 4'(i);
                service_valid = 1'b1;
            end
        end
    end

    // Read the picked counter in the next cycle, and write it back one higher
    // in the cycle after. A counter read while its own write is in flight
    // takes the written value, so a counter picked twice in a row still
    // counts both events.
    wire [31:0] write_value = count_value + 1'b1;
    wire        forward = write & write_index == update_index;
    wire [31:0] stored_value = written[update_index] ? counter_ram[update_index] : 32'd0;

    always_ff @(posedge clk) begin
        if (update) count_value <= forward ? write_value : stored_value;
        if (write) counter_ram[write_index] <= write_value;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending      <= '0;
            written      <= '0;
            update       <= 1'b0;
            update_index <= '0;
            write        <= 1'b0;
            write_index  <= '0;
        end else begin
            pending      <= (pending & ~(COUNTERS'(service_valid) << service)) | events;
            update       <= service_valid;
            update_index <= service;
            write        <= update;
            write_index  <= update_index;
            if (write) written[write_index] <= 1'b1;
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

    // Map a counter offset to its entry
    // Offsets 0x08 to 0x0F keep their low bits, 0x10 to 0x17 take entries 0
    // to 7, and 0x18 takes entry 12, which 0x0C (RX_OVERFLOW) leaves free.
    function automatic logic [3:0] entry_of(input logic [4:0] word_offset);
        return {word_offset[3], word_offset[2] | (word_offset[4] & word_offset[3]), word_offset[1:0]};
    endfunction

    // Read the counter in parallel with the register mux
    wire [3:0]  bus_counter   = entry_of(offset);
    wire [31:0] counter_value = written[bus_counter] ? counter_ram[bus_counter] : 32'd0;
    wire        counter_wide  = offset == 5'h08 || offset == 5'h12 || offset == 5'h13;
    wire        counter_hit   = offset >= 5'h08 && offset <= 5'h18 && offset != 5'h0C;

    logic [31:0] register_value;
    logic        register_hit;

    always_comb begin
        register_hit = 1'b1;
        case (offset)
            5'h00:   register_value = {16'd0, local_mac[47:32]};
            5'h01:   register_value = local_mac[31:0];
            5'h02:   register_value = local_ip;
            5'h03:   register_value = {16'd0, local_port};
            5'h04:   register_value = {peer_valid, 15'd0, learned_mac[47:32]};
            5'h05:   register_value = learned_mac[31:0];
            5'h06:   register_value = learned_ip;
            5'h07:   register_value = {16'd0, learned_port};
            5'h0C:   register_value = {16'd0, rx_overflow};
            5'h19:   register_value = {16'd0, tx_short};
            default: begin
                register_value = '0;
                register_hit   = 1'b0;
            end
        endcase
    end

    wire        mapped     = register_hit || counter_hit;
    wire [31:0] read_value = counter_hit ? {counter_wide ? counter_value[31:16] : 16'd0, counter_value[15:0]}
                                         : register_value;

    // Keep the addresses through rst_sys
    // These flops have no reset and take their reset values from the
    // bitstream, so a clk_sys reset or a PLL_S unlock leaves the host's last
    // write in place. Only a bus write enables them, and the bus masters are
    // held by rst_sys.
    initial begin
        local_mac  = MAC_RESET;
        local_ip   = IP_RESET;
        local_port = PORT_RESET;
    end

    always_ff @(posedge clk) begin
        if (selected && rb_we) begin
            case (offset)
                5'h00:   local_mac[47:32] <= rb_wdata[15:0];
                5'h01:   local_mac[31:0] <= rb_wdata;
                5'h02:   local_ip <= rb_wdata;
                5'h03:   local_port <= rb_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Answer one cycle after the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_rdata <= '0;
            rb_err   <= 1'b0;
        end else begin
            rb_ack   <= selected;
            rb_rdata <= '0;
            rb_err   <= 1'b0;
            if (selected) begin
                if (rb_we) begin
                    rb_err <= ~writable;
                end else begin
                    rb_rdata <= read_value;
                    rb_err   <= ~mapped;
                end
            end
        end
    end

endmodule

`default_nettype wire
