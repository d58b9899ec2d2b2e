// Drift bench top
`timescale 1ns / 1ps
`default_nettype none

module tb_drift #(
    parameter int TICKS_PER_SECOND = 655360
) (
    input  wire          clk_bb,
    input  wire          rst_bb,
    input  wire          time_start,
    input  wire          time_running,
    input  wire  [31:0]  time_seconds,
    input  wire  [25:0]  time_ticks,

    output wire  [3:0]   pull_request,
    input  wire  [3:0]   pull_answer,
    input  wire  [1:0]   pull_status,
    input  wire  [17:0]  pull_left,
    input  wire  [17:0]  pull_right,
    input  wire  [31:0]  pull_seconds,
    input  wire  [25:0]  pull_ticks,

    output wire  [3:0]   audio_valid,
    output wire  [71:0]  audio_left,
    output wire  [71:0]  audio_right,

    input  wire  [3:0]   bbr_req,
    input  wire          bbr_we,
    input  wire  [7:0]   bbr_addr,
    input  wire  [31:0]  bbr_wdata,
    output wire  [3:0]   bbr_ack,
    output wire  [127:0] bbr_rdata,
    output wire  [3:0]   bbr_err,

    input  wire          clk_sys,
    input  wire          rst_sys,
    input  wire          rb_req,
    input  wire          rb_we,
    input  wire  [7:0]   rb_addr,
    input  wire  [31:0]  rb_wdata,
    output wire          rb_ack,
    output wire  [31:0]  rb_rdata,
    output wire          rb_err,

    output wire  [31:0]  sram_errors
);

    wire [35:0] sram_dq;
    wire [20:0] sram_a;
    wire        sram_clk;
    wire        sram_adv_ld_n;
    wire        sram_we_n;
    wire        sram_ce_n;
    wire        sram_oe_n;
    wire [3:0]  sram_bw_n;

    dly_top #(
        .TICKS_PER_SECOND(TICKS_PER_SECOND)
    ) dut (
        .clk_bb, .rst_bb, .time_start, .time_running, .time_seconds, .time_ticks,
        .pull_request, .pull_answer, .pull_status, .pull_left, .pull_right, .pull_seconds, .pull_ticks,
        .audio_valid, .audio_left, .audio_right,
        .bbr_req, .bbr_we, .bbr_addr, .bbr_wdata, .bbr_ack, .bbr_rdata, .bbr_err,
        .clk_sys, .rst_sys, .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
        .sram_dq, .sram_a, .sram_clk, .sram_adv_ld_n, .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_bw_n
    );

    sram_model sram (
        .clk      (sram_clk),
        .adv_ld_n (sram_adv_ld_n),
        .we_n     (sram_we_n),
        .ce_n     (sram_ce_n),
        .oe_n     (sram_oe_n),
        .bw_n     (sram_bw_n),
        .a        (sram_a),
        .dq       (sram_dq)
    );

    assign sram_errors = sram.errors;

endmodule

`default_nettype wire
