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

    // Mask the station whose head is taken this cycle
    wire [3:0] taken = {grant[7] | grant[6], grant[5] | grant[4], grant[3] | grant[2], grant[1] | grant[0]};
    wire [8:0] pending = {grant[8], taken[3], taken[3], taken[2], taken[2], taken[1], taken[1], taken[0], taken[0]};
    wire [8:0] visible = request & ~pending;

    // Keep the data bus direction unless it has been idle long enough
    logic       last_read;
    logic [1:0] idle;
    wire        turned = idle == TURNAROUND;
    wire [8:0]  kind_ok = turned ? 9'h1FF : (last_read ? request_read : ~request_read);
    wire [8:0]  eligible = visible & kind_ok & {9{running}};

    // Round robin from the requester after the last grant
    logic [8:0] above;
    wire  [8:0] masked = eligible & above;
    wire  [8:0] candidates = (masked != '0) ? masked : eligible;
    wire  [8:0] pick = candidates & (~candidates + 9'd1);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            grant <= '0;
            above <= '0;
            last_read <= 1'b0;
            idle <= TURNAROUND;
        end else begin
            grant <= pick;
            if (pick != '0) begin
                above <= ~(pick | (pick - 9'd1));
                last_read <= (pick & request_read) != '0;
                idle <= '0;
            end else if (idle != TURNAROUND) begin
                idle <= idle + 2'd1;
            end
        end
    end

    // Longest wait from a visible request to its grant
    logic [8:0][7:0] wait_count;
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
            for (int index = 0; index < 9; index++) begin
                if (!visible[index] || pick[index]) wait_count[index] <= '0;
                else if (wait_count[index] != 8'hFF) wait_count[index] <= wait_count[index] + 8'd1;
                if (pick[index]) granted_wait <= wait_count[index];
            end
            granted <= pick != '0;
            if (wait_clear)                              wait_max <= '0;
            else if (granted && granted_wait > wait_max) wait_max <= granted_wait;
        end
    end

endmodule

`default_nettype wire
