// SRAM registers and test port
`default_nettype none

module dly_sram_regs (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // Register target, offsets within the SRAM block
    input  wire         rb_req,
    input  wire         rb_we,
    input  wire  [7:0]  rb_addr,
    input  wire  [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // Status
    input  wire         running,
    input  wire  [31:0] accesses,
    input  wire  [7:0]  wait_max,
    input  wire  [15:0] dropped,
    output logic        wait_clear,

    // Test port
    output logic        test_request,
    output logic        test_read,
    output logic [20:0] test_word_address,
    output logic [35:0] test_word_data,
    input  wire         test_grant,
    input  wire         test_done,
    input  wire  [35:0] test_result
);

    logic [20:0] test_address;
    logic [35:0] test_data;
    logic        busy;

    // Read values
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (rb_addr)
            8'h00: read_value = {31'd0, running};
            8'h04: read_value = accesses;
            8'h08: read_value = {24'd0, wait_max};
            8'h0C: read_value = {16'd0, dropped};
            8'h10: read_value = {11'd0, test_address};
            8'h14: read_value = test_data[31:0];
            8'h18: read_value = {28'd0, test_data[35:32]};
            8'h1C: read_value = {31'd0, busy};
            default: begin
                read_value = '0;
                mapped = 1'b0;
            end
        endcase
    end

    // Answer one cycle after the request
    wire selected = rb_req && !rb_ack;
    wire command = selected && rb_we && rb_addr == 8'h1C && !busy
                   && (rb_wdata == 32'd1 || rb_wdata == 32'd2);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            wait_clear <= 1'b0;
            test_address <= '0;
            test_data <= '0;
            busy <= 1'b0;
            test_request <= 1'b0;
            test_read <= 1'b0;
            test_word_address <= '0;
            test_word_data <= '0;
        end else begin
            rb_ack <= selected;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            wait_clear <= selected && rb_we && rb_addr == 8'h08;

            if (selected && rb_we) begin
                rb_err <= !mapped;
                case (rb_addr)
                    8'h10: test_address <= rb_wdata[20:0];
                    8'h14: test_data[31:0] <= rb_wdata;
                    8'h18: test_data[35:32] <= rb_wdata[3:0];
                    default: ;
                endcase
            end else if (selected) begin
                rb_rdata <= mapped ? read_value : 32'd0;
                rb_err <= !mapped;
            end

            // Start a test access with the registers as they stand
            if (command) begin
                busy <= 1'b1;
                test_request <= 1'b1;
                test_read <= rb_wdata == 32'd1;
                test_word_address <= test_address;
                test_word_data <= test_data;
            end
            if (test_grant) test_request <= 1'b0;

            // Finish it, a read result over any value written meanwhile
            if (test_done) begin
                busy <= 1'b0;
                if (test_read) test_data <= test_result;
            end
        end
    end

endmodule

`default_nettype wire
