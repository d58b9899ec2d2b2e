// SRAM request arbiter
`default_nettype none

module dly_arbiter (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire        running,
    input  wire  [8:0] request,
    input  wire  [8:0] request_read,
    output logic [8:0] grant,

    input  wire        wait_clear,
    output logic [7:0] wait_max
);

    localparam logic [1:0] TURNAROUND = 2'd3;

    // Decide in every second cycle
    // The cycle before a decision registers the eligible requesters, and the
    // cycle after it updates the round-robin mask and the bus direction from
    // the grant register. That keeps the priority chain alone in its cycle.
    logic decide;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) decide <= 1'b0;
        else         decide <= !decide;
    end

    // Mask the station whose head is taken this cycle
    wire [3:0] taken = {grant[7] | grant[6], grant[5] | grant[4], grant[3] | grant[2], grant[1] | grant[0]};
    wire [8:0] pending = {grant[8], taken[3], taken[3], taken[2], taken[2], taken[1], taken[1], taken[0], taken[0]};
    wire [8:0] visible = request & ~pending;

    // Keep the data bus direction until three cycles have passed without a grant
    // The test is made for the decision in the next cycle, so it looks at the
    // direction and idle count that cycle will have.
    logic       last_read;
    logic [1:0] idle;
    logic [8:0] eligible;
    wire        read_next = (grant != '0) ? (grant & request_read) != '0 : last_read;
    wire        turned_next = idle >= TURNAROUND - 2'd1;
    wire [8:0]  kind_ok = turned_next ? 9'h1FF : (read_next ? request_read : ~request_read);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) eligible <= '0;
        else         eligible <= visible & kind_ok & {9{running && !decide}};
    end

    // Round robin from the requester after the last grant
    logic [8:0] above;
    wire  [8:0] masked = eligible & above;
    wire  [8:0] candidates = (masked != '0) ? masked : eligible;
    wire  [8:0] pick = decide ? candidates & (~candidates + 9'd1) : 9'd0;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            grant <= '0;
            above <= '0;
            last_read <= 1'b0;
            idle <= TURNAROUND;
        end else begin
            grant <= pick;
            if (decide && eligible != '0) idle <= '0;
            else if (idle != TURNAROUND)  idle <= idle + 2'd1;
            if (grant != '0) begin
                above <= ~(grant | (grant - 9'd1));
                last_read <= read_next;
            end
        end
    end

    // Longest wait from a visible request to its grant
    // A station shows one request at a time, so one count per station and
    // one for the test port are enough. The count includes the cycle of the
    // decision.
    wire [4:0] source_visible = {visible[8], visible[7] | visible[6], visible[5] | visible[4],
                                 visible[3] | visible[2], visible[1] | visible[0]};
    wire [4:0] source_grant = {grant[8], taken};

    logic [4:0][7:0] wait_count;
    logic [7:0]      granted_wait;
    logic            granted;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            wait_count <= '0;
            granted_wait <= '0;
            granted <= 1'b0;
            wait_max <= '0;
        end else begin
            granted_wait <= '0;
            for (int index = 0; index < 5; index++) begin
                if (!source_visible[index])         wait_count[index] <= '0;
                else if (wait_count[index] != 8'hFF) wait_count[index] <= wait_count[index] + 8'd1;
                if (source_grant[index]) granted_wait <= wait_count[index];
            end
            granted <= grant != '0;
            if (wait_clear)                              wait_max <= '0;
            else if (granted && granted_wait > wait_max) wait_max <= granted_wait;
        end
    end

endmodule

`default_nettype wire
