`default_nettype none

// Response FIFO control for 32 lines of two beats, from the core clock to the compute clock.
// The beats sit in the five register files at address {line, beat}, the line status in a
// column of flops. The core side reserves a line before its lookup and commits it once both
// beats and the status are written, so every pointer that crosses counts whole lines and
// moves one Gray step at a time. The compute side starts lines in order and releases a line
// only when its last register-file read is done.
module dlt_response_fifo (
    input  wire         write_clk,
    input  wire         write_reset,
    input  wire         write_clear,
    input  wire         reserve,
    output wire         space,
    output wire [4:0]   reserve_line,
    input  wire         status_write,
    input  wire [4:0]   status_line,
    input  wire [1:0]   status_value,
    input  wire         data_write,
    input  wire         data_beat,
    input  wire [319:0] data,
    input  wire         commit,
    output wire         ram_write_enable,
    output wire [5:0]   ram_write_address,
    output wire [319:0] ram_write_data,

    input  wire         read_clk,
    input  wire         read_reset,
    input  wire         read_clear,
    input  wire         line_start,
    input  wire         line_release,
    output wire         line_ready,
    output wire [4:0]   next_line,
    output wire [1:0]   next_status
);

    function automatic [5:0] gray_to_binary(input [5:0] value);
        for (int i = 0; i < 6; i++) begin
            gray_to_binary[i] = ^(value >> i);
        end
    endfunction

    reg  [5:0] reserve_count;
    reg  [1:0] status_column [0:31];
    wire [5:0] write_count;
    wire [5:0] write_gray;
    wire [5:0] next_count;
    wire [5:0] next_gray;
    wire [5:0] release_gray;
    wire [5:0] release_gray_synced;
    wire [5:0] write_gray_synced;

    // reservations
    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            reserve_count <= 6'd0;
        end else if (write_clear) begin
            reserve_count <= 6'd0;
        end else if (reserve) begin
            reserve_count <= reserve_count + 6'd1;
        end
    end

    dlt_sync #(.WIDTH(6)) u_release_sync (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (release_gray),
        .q     (release_gray_synced)
    );

    wire [5:0] occupied = reserve_count - gray_to_binary(release_gray_synced);

    assign space = !occupied[5];
    assign reserve_line = reserve_count[4:0];

    // status column
    always_ff @(posedge write_clk) begin
        if (status_write) begin
            status_column[status_line] <= status_value;
        end
    end

    // beats and commit
    dlt_gray_pointer #(.WIDTH(6)) u_write_pointer (
        .clk     (write_clk),
        .reset   (write_reset),
        .clear   (write_clear),
        .advance (commit && !write_clear),
        .count   (write_count),
        .gray    (write_gray)
    );

    assign ram_write_enable = data_write;
    assign ram_write_address = {write_count[4:0], data_beat};
    assign ram_write_data = data;

    // compute side
    dlt_sync #(.WIDTH(6)) u_write_sync (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    dlt_gray_pointer #(.WIDTH(6)) u_next_pointer (
        .clk     (read_clk),
        .reset   (read_reset),
        .clear   (read_clear),
        .advance (line_start),
        .count   (next_count),
        .gray    (next_gray)
    );

    dlt_gray_pointer #(.WIDTH(6)) u_release_pointer (
        .clk     (read_clk),
        .reset   (read_reset),
        .clear   (read_clear),
        .advance (line_release),
        .count   (),
        .gray    (release_gray)
    );

    assign line_ready = !read_clear && (next_gray != write_gray_synced);
    assign next_line = next_count[4:0];
    assign next_status = status_column[next_count[4:0]];

endmodule

`default_nettype wire
