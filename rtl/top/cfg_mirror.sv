// Configuration mirror
`default_nettype none

module cfg_mirror #(
    parameter int RETRY_CYCLES  = 32,
    parameter int SETTLE_CYCLES = 16
) (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // Host accesses from the register fabric
    input  wire         req,
    input  wire         we,
    input  wire  [15:0] addr,
    input  wire  [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,
    output logic        err,

    // Master of the clk_bb crossing
    output logic        cross_req,
    output logic        cross_we,
    output logic [15:0] cross_addr,
    output logic [31:0] cross_wdata,
    input  wire         cross_ack,
    input  wire  [31:0] cross_rdata,
    input  wire         cross_err,

    // Flag of cfg_commit on clk_bb
    input  wire         bb_loaded
);

    localparam logic [15:0] OPEN_ADDRESS  = 16'h03F8;
    localparam logic [15:0] CLOSE_ADDRESS = 16'h03FC;
    localparam logic [8:0]  LAST_ENTRY    = 9'd383;

    // Entry of the host address, and the address of an entry
    wire [8:0] request_entry = addr[12] ? {1'b0, addr[9:2]} : {2'b10, addr[10], addr[7:2]};

    function automatic logic [15:0] address_of(input logic [8:0] entry);
        if (!entry[8])
            address_of = {6'b0001_00, entry[7:0], 2'b00};
        else if (!entry[6])
            address_of = {8'h03, entry[5:0], 2'b00};
        else
            address_of = {8'h04, entry[5:0], 2'b00};
    endfunction

    typedef enum logic [3:0] {
        START, OPENING, SCAN, ENTRY, CLOSING, SETTLE, RETRY, IDLE, RECORD, PASS
    } state_t;

    state_t state;

    // Take the flag of cfg_commit
    wire loaded_seen;

    sync_bit u_loaded (.clk(clk_sys), .rst(rst_sys), .d(bb_loaded), .q(loaded_seen));

    // Entry memory
    // The memory has no reset and is written only while the state machine
    // is out of reset, so its contents outlive rst_sys. A read in the cycle
    // of a write is never used, so no bypass is built.
    (* no_rw_check *) logic [32:0] memory [0:511];
    logic [32:0] entry_out;
    logic [8:0]  fetch_index;
    logic        store;
    logic [8:0]  store_index;
    logic [32:0] store_value;

    initial for (int index = 0; index < 512; index++) memory[index] = '0;

    always_ff @(posedge clk_sys) begin
        if (store) memory[store_index] <= store_value;
    end

    always_ff @(posedge clk_sys) begin
        entry_out <= memory[fetch_index];
    end

    // Host access in progress
    logic [8:0]  host_index;
    logic        host_we;
    logic [31:0] host_wdata;
    logic [32:0] previous;
    logic [8:0]  scan;
    logic [8:0]  timer;

    wire accepting = state == IDLE && loaded_seen;
    wire serving = state == RECORD || state == PASS;
    wire take = req && !ack && accepting;
    wire undo = state == PASS && cross_ack && host_we && cross_err;

    // Choose the entry to read next
    always_comb begin
        case (state)
            IDLE:    fetch_index = request_entry;
            OPENING: fetch_index = '0;
            default: fetch_index = scan + 9'd1;
        endcase
    end

    // Record a write before it goes out, undo it on an error
    always_comb begin
        store = 1'b0;
        store_index = host_index;
        store_value = {1'b1, host_wdata};
        if (state == RECORD) begin
            store = 1'b1;
        end else if (undo) begin
            store = 1'b1;
            store_value = previous;
        end
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state <= START;
            scan <= '0;
            timer <= '0;
            host_index <= '0;
            host_we <= 1'b0;
            host_wdata <= '0;
            previous <= '0;
            cross_req <= 1'b0;
            cross_we <= 1'b0;
            cross_addr <= '0;
            cross_wdata <= '0;
            ack <= 1'b0;
            rdata <= '0;
            err <= 1'b0;
        end else begin
            ack <= 1'b0;
            rdata <= '0;
            err <= 1'b0;
            if (cross_ack) cross_req <= 1'b0;

            // Refuse a host access while the registers are not in place
            if (req && !ack && !accepting && !serving) begin
                ack <= 1'b1;
                err <= 1'b1;
            end

            case (state)
                START: begin
                    scan <= '0;
                    cross_req <= 1'b1;
                    cross_we <= 1'b1;
                    cross_addr <= OPEN_ADDRESS;
                    cross_wdata <= 32'd1;
                    state <= OPENING;
                end

                OPENING: if (cross_ack) begin
                    timer <= '0;
                    state <= cross_err ? RETRY : SCAN;
                end

                // Write each valid entry, then close
                SCAN: begin
                    if (entry_out[32]) begin
                        cross_req <= 1'b1;
                        cross_addr <= address_of(scan);
                        cross_wdata <= entry_out[31:0];
                        state <= ENTRY;
                    end else if (scan == LAST_ENTRY) begin
                        cross_req <= 1'b1;
                        cross_addr <= CLOSE_ADDRESS;
                        cross_wdata <= 32'd1;
                        state <= CLOSING;
                    end else begin
                        scan <= scan + 9'd1;
                    end
                end

                ENTRY: if (cross_ack) begin
                    if (scan == LAST_ENTRY) begin
                        cross_req <= 1'b1;
                        cross_addr <= CLOSE_ADDRESS;
                        cross_wdata <= 32'd1;
                        state <= CLOSING;
                    end else begin
                        scan <= scan + 9'd1;
                        state <= SCAN;
                    end
                end

                CLOSING: if (cross_ack) begin
                    timer <= '0;
                    state <= cross_err ? START : SETTLE;
                end

                // Wait for the flag to come through its synchronizer
                SETTLE: begin
                    timer <= timer + 9'd1;
                    if (loaded_seen || timer == 9'(SETTLE_CYCLES - 1)) state <= IDLE;
                end

                RETRY: begin
                    timer <= timer + 9'd1;
                    if (timer == 9'(RETRY_CYCLES - 1)) state <= START;
                end

                IDLE: begin
                    if (!loaded_seen) begin
                        state <= START;
                    end else if (take) begin
                        cross_req <= 1'b1;
                        cross_we <= we;
                        cross_addr <= addr;
                        cross_wdata <= wdata;
                        host_index <= request_entry;
                        host_we <= we;
                        host_wdata <= wdata;
                        state <= we ? RECORD : PASS;
                    end
                end

                // Keep the old entry while the new one is written
                RECORD: begin
                    previous <= entry_out;
                    state <= PASS;
                end

                PASS: if (cross_ack) begin
                    ack <= 1'b1;
                    rdata <= cross_err ? 32'd0 : cross_rdata;
                    err <= cross_err;
                    state <= IDLE;
                end

                default: state <= START;
            endcase
        end
    end

endmodule

`default_nettype wire
