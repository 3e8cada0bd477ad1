`default_nettype none

// Compute-side port of the read gather. Requests are counted as they are accepted, and each
// one is answered by a line of two beats, either read from the response FIFO or made up as
// an aborted line after a core flush. A beat is read from the register file into the beat
// stage and then into the output registers; while the output is stalled the beat stage reads
// its own address again, because the register file keeps no data between reads. Beats whose
// status is not valid leave with zero data.
module dlt_compute_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,

    input  wire         cmp_req_valid,
    output wire         cmp_req_ready,
    output wire         request_write,
    output wire         request_hold,
    input  wire         request_room,

    output reg          cmp_rsp_valid,
    input  wire         cmp_rsp_ready,
    output reg  [319:0] cmp_rsp_data,
    output reg  [1:0]   cmp_rsp_status,
    output reg          cmp_rsp_last,

    input  wire         line_ready,
    input  wire [4:0]   next_line,
    input  wire [1:0]   next_status,
    output wire         line_start,
    output wire         line_release,
    output wire         ram_read_enable,
    output wire [5:0]   ram_read_address,
    input  wire [319:0] ram_read_data
);

    localparam logic [1:0] STATUS_VALID = 2'd0;
    localparam logic [1:0] STATUS_ABORTED = 2'd3;
    // Requests whose line has not begun: the request FIFO, the core pipeline and 32 lines,
    // plus aborts still owed from a flush. The limit keeps the count from wrapping.
    localparam logic [6:0] PENDING_LIMIT = 7'd96;

    reg         ready_q;
    reg  [6:0]  pending;
    reg  [6:0]  aborts;
    reg         drain;
    reg         line_open;
    reg         line_releases;
    reg  [1:0]  line_status;
    reg  [4:0]  line_index;
    reg         beat_valid;
    reg         beat_releases;
    reg         beat_last;
    reg         beat_read;
    reg  [1:0]  beat_status;
    reg  [5:0]  beat_address;
    reg         beat_zero_shown;

    // request side
    // The ready flop learns of a flush or reset one cycle late, so both also mask it at the
    // port. A core reset then closes the port as soon as its flush is seen here.
    assign cmp_req_ready = ready_q && !flush && !reset;

    wire accept = cmp_req_valid && cmp_req_ready;

    assign request_write = accept;

    // line and beat issue
    // Everything but the stall is worked out from flops, so cmp_rsp_ready only picks
    // between two ready-made answers on its way to the register file.
    wire       output_free = !cmp_rsp_valid || cmp_rsp_ready;
    wire       stall = beat_valid && !output_free;
    wire [6:0] abort_budget = flush ? pending : aborts;
    wire       begin_abort = !line_open && (abort_budget != 7'd0);
    wire       begin_fifo = !line_open && (abort_budget == 7'd0) && !flush && line_ready && (pending != 7'd0);

    wire       line_aborted = line_open && flush && !beat_zero_shown;
    wire [1:0] issue_status = line_aborted ? STATUS_ABORTED
                            : line_open ? line_status
                            : (begin_abort ? STATUS_ABORTED : next_status);
    wire [4:0] issue_line = line_open ? line_index : next_line;
    wire       issue_any = line_open || begin_abort || begin_fifo;
    wire       issue_read = issue_any && (issue_status == STATUS_VALID);
    wire       issue_releases = line_open ? line_releases : begin_fifo;

    wire line_begin_abort = !stall && begin_abort;
    wire line_begin_fifo = !stall && begin_fifo;
    wire line_begin = line_begin_abort || line_begin_fifo;
    wire line_end = !stall && line_open;
    wire issue = !stall && issue_any;

    // register file read, again for a stalled beat
    assign ram_read_enable = stall ? beat_read : issue_read;
    assign ram_read_address = stall ? beat_address : {issue_line, line_open};

    assign line_start = line_begin_fifo;
    assign request_hold = drain;
    assign line_release = output_free && beat_valid && beat_last && beat_releases && !flush;

    // counts and flush drain
    // After a flush, new requests are held back from the core until the line in progress
    // has finished its register-file reads, because the core restarts its writes at line 0.
    // The sums are formed from flops alone and the late port inputs only select,
    // because accept and line_begin arrive with the 625 ps outside budget.
    wire [6:0] pending_up = pending + 7'd1;
    wire [6:0] pending_down = pending - 7'd1;
    wire       pending_rises = accept && !line_begin;
    wire       pending_falls = !accept && line_begin;
    wire [6:0] pending_next = pending_rises ? pending_up : (pending_falls ? pending_down : pending);
    wire       room_up = pending_up < PENDING_LIMIT;
    wire       room_down = pending_down < PENDING_LIMIT;
    wire       room_same = pending < PENDING_LIMIT;
    wire       pending_room = pending_rises ? room_up : (pending_falls ? room_down : room_same);
    wire       ram_busy = (line_open && line_status == STATUS_VALID) || (beat_valid && beat_read);
    wire       drain_next = flush || (drain && ram_busy);

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            pending <= 7'd0;
            aborts <= 7'd0;
            drain <= 1'b0;
        end else begin
            ready_q <= !flush && request_room && pending_room;
            pending <= pending_next;
            if (flush) begin
                aborts <= pending_next;
            end else if (line_begin_abort) begin
                aborts <= aborts - 7'd1;
            end
            drain <= drain_next;
        end
    end

    // line in progress
    always_ff @(posedge clk) begin
        if (reset) begin
            line_open <= 1'b0;
            line_releases <= 1'b0;
        end else begin
            if (line_begin) begin
                line_open <= 1'b1;
            end else if (line_end) begin
                line_open <= 1'b0;
            end
            if (flush) begin
                line_releases <= 1'b0;
            end else if (line_begin) begin
                line_releases <= line_begin_fifo;
            end
        end
    end

    // A flush aborts the line in progress unless its beat 0 has already reached
    // the port, where a shown beat must stay as it is until taken.
    wire abort_beat_zero = flush && beat_valid && !beat_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_zero_shown <= 1'b0;
        end else if (line_begin) begin
            beat_zero_shown <= 1'b0;
        end else if (output_free && beat_valid && !beat_last) begin
            beat_zero_shown <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (line_begin) begin
            line_status <= issue_status;
            line_index <= next_line;
        end else if (line_aborted) begin
            line_status <= STATUS_ABORTED;
        end
    end

    // beat stage
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_releases <= 1'b0;
        end else begin
            if (!stall) begin
                beat_valid <= issue;
            end
            if (flush) begin
                beat_releases <= 1'b0;
            end else if (!stall) begin
                beat_releases <= issue_releases;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            beat_last <= line_open;
            beat_read <= issue_read;
            beat_status <= issue_status;
            beat_address <= {issue_line, line_open};
        end else if (abort_beat_zero) begin
            beat_status <= STATUS_ABORTED;
        end
    end

    // output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            cmp_rsp_valid <= 1'b0;
            cmp_rsp_status <= 2'd0;
            cmp_rsp_last <= 1'b0;
        end else if (output_free) begin
            cmp_rsp_valid <= beat_valid;
            if (beat_valid) begin
                cmp_rsp_status <= abort_beat_zero ? STATUS_ABORTED : beat_status;
                cmp_rsp_last <= beat_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_free && beat_valid) begin
            cmp_rsp_data <= (beat_status == STATUS_VALID && !abort_beat_zero) ? ram_read_data : 320'd0;
        end
    end

endmodule

`default_nettype wire
