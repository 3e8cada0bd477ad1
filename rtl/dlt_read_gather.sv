`default_nettype none

// Read gather: compute requests in, bank reads, line responses out
module dlt_read_gather (
    input  wire         clk_read,
    input  wire         clk_free,
    input  wire         clk_cmp,
    input  wire         reset_core,
    input  wire         core_flush,
    input  wire         cmp_reset,
    input  wire         cmp_flush,

    input  wire [31:0]  window_base,
    input  wire [31:0]  window_mask,
    input  wire [44:0]  slot_sel,

    input  wire         cmp_req_valid,
    output wire         cmp_req_ready,
    input  wire [31:0]  cmp_req_data,
    output wire         cmp_rsp_valid,
    input  wire         cmp_rsp_ready,
    output wire [319:0] cmp_rsp_data,
    output wire [1:0]   cmp_rsp_status,
    output wire         cmp_rsp_last,

    output wire         rd_claim_valid,
    output wire         rd_claim_half,
    output wire         rd_claim_beat,
    output wire [7:0]   rd_claim_address,
    input  wire         rd_claim_grant,
    input  wire         rd_data_valid,
    input  wire [255:0] rd_data_words,
    input  wire [127:0] rd_data_check,
    output wire [8:0]   lookup_slot,
    input  wire         lookup_valid,
    output wire [8:0]   watch_slot,
    output wire         watch_enable,
    input  wire         watch_cleared,

    output wire         rsp_write_enable,
    output wire [5:0]   rsp_write_address,
    output wire [319:0] rsp_write_data,
    output wire         rsp_read_enable,
    output wire [5:0]   rsp_read_address,
    input  wire [319:0] rsp_read_data,

    output wire         busy,
    output wire         request_pending
);

    wire         request_write;
    wire         request_hold;
    wire         request_room;
    wire         request_ready;
    wire         request_take;
    wire [31:0]  request_address;
    wire         pointer_clear;
    wire         response_space;
    wire [4:0]   reserve_line;
    wire         reserve;
    wire         status_write;
    wire [4:0]   status_line;
    wire [1:0]   status_value;
    wire         data_write;
    wire         data_beat;
    wire [319:0] data;
    wire         commit;
    wire         line_ready;
    wire [4:0]   next_line;
    wire [1:0]   next_status;
    wire         line_start;
    wire         line_release;

    dlt_request_fifo u_request_fifo (
        .write_clk       (clk_cmp),
        .write_reset     (cmp_reset),
        .write_clear     (cmp_flush),
        .write_hold      (request_hold),
        .write_enable    (request_write),
        .write_data      (cmp_req_data),
        .write_room      (request_room),
        .read_clk        (clk_read),
        .free_clk        (clk_free),
        .read_reset      (reset_core),
        .read_clear      (pointer_clear),
        .read_enable     (request_take),
        .read_ready      (request_ready),
        .read_data       (request_address),
        .request_pending (request_pending)
    );

    dlt_read_engine u_engine (
        .clk              (clk_read),
        .free_clk         (clk_free),
        .reset            (reset_core),
        .flush            (core_flush),
        .window_base      (window_base),
        .window_mask      (window_mask),
        .slot_sel         (slot_sel),
        .request_ready    (request_ready),
        .request_address  (request_address),
        .request_take     (request_take),
        .pointer_clear    (pointer_clear),
        .response_space   (response_space),
        .reserve_line     (reserve_line),
        .reserve          (reserve),
        .status_write     (status_write),
        .status_line      (status_line),
        .status_value     (status_value),
        .data_write       (data_write),
        .data_beat        (data_beat),
        .data             (data),
        .commit           (commit),
        .rd_claim_valid   (rd_claim_valid),
        .rd_claim_half    (rd_claim_half),
        .rd_claim_beat    (rd_claim_beat),
        .rd_claim_address (rd_claim_address),
        .rd_claim_grant   (rd_claim_grant),
        .rd_data_valid    (rd_data_valid),
        .rd_data_words    (rd_data_words),
        .rd_data_check    (rd_data_check),
        .lookup_slot      (lookup_slot),
        .lookup_valid     (lookup_valid),
        .watch_slot       (watch_slot),
        .watch_enable     (watch_enable),
        .watch_cleared    (watch_cleared),
        .busy             (busy)
    );

    dlt_response_fifo u_response_fifo (
        .write_clk         (clk_read),
        .write_reset       (reset_core),
        .write_clear       (pointer_clear),
        .reserve           (reserve),
        .space             (response_space),
        .reserve_line      (reserve_line),
        .status_write      (status_write),
        .status_line       (status_line),
        .status_value      (status_value),
        .data_write        (data_write),
        .data_beat         (data_beat),
        .data              (data),
        .commit            (commit),
        .ram_write_enable  (rsp_write_enable),
        .ram_write_address (rsp_write_address),
        .ram_write_data    (rsp_write_data),
        .read_clk          (clk_cmp),
        .read_reset        (cmp_reset),
        .read_clear        (cmp_flush),
        .line_start        (line_start),
        .line_release      (line_release),
        .line_ready        (line_ready),
        .next_line         (next_line),
        .next_status       (next_status)
    );

    dlt_compute_port u_compute_port (
        .clk              (clk_cmp),
        .reset            (cmp_reset),
        .flush            (cmp_flush),
        .cmp_req_valid    (cmp_req_valid),
        .cmp_req_ready    (cmp_req_ready),
        .request_write    (request_write),
        .request_hold     (request_hold),
        .request_room     (request_room),
        .cmp_rsp_valid    (cmp_rsp_valid),
        .cmp_rsp_ready    (cmp_rsp_ready),
        .cmp_rsp_data     (cmp_rsp_data),
        .cmp_rsp_status   (cmp_rsp_status),
        .cmp_rsp_last     (cmp_rsp_last),
        .line_ready       (line_ready),
        .next_line        (next_line),
        .next_status      (next_status),
        .line_start       (line_start),
        .line_release     (line_release),
        .ram_read_enable  (rsp_read_enable),
        .ram_read_address (rsp_read_address),
        .ram_read_data    (rsp_read_data)
    );

endmodule

`default_nettype wire
