`default_nettype none

// Request FIFO from the compute clock to the core clock, four entries of flops. The write
// side stores each request and publishes it through a Gray pointer that moves one step per
// cycle, and while write_hold is high it stores without publishing. The core side reads the
// entry under its own pointer once the synchronized write pointer has moved past it, and
// that synchronizer runs on the free core clock to wake the gated read region.
module dlt_request_fifo (
    input  wire        write_clk,
    input  wire        write_reset,
    input  wire        write_clear,
    input  wire        write_hold,
    input  wire        write_enable,
    input  wire [31:0] write_data,
    output wire        write_room,

    input  wire        read_clk,
    input  wire        free_clk,
    input  wire        read_reset,
    input  wire        read_clear,
    input  wire        read_enable,
    output wire        read_ready,
    output wire [31:0] read_data,
    output reg         request_pending
);

    function automatic [2:0] gray_to_binary(input [2:0] value);
        gray_to_binary[2] = value[2];
        gray_to_binary[1] = value[2] ^ value[1];
        gray_to_binary[0] = value[2] ^ value[1] ^ value[0];
    endfunction

    reg  [31:0] entry [0:3];
    reg  [2:0]  write_count;
    wire [2:0]  publish_count;
    wire [2:0]  write_gray;
    wire [2:0]  read_count;
    wire [2:0]  read_gray;
    wire [2:0]  read_gray_synced;
    wire [2:0]  write_gray_synced;

    wire push = write_enable && !write_clear;
    wire pop = read_enable && !read_clear;

    // compute side
    always_ff @(posedge write_clk) begin
        if (push) begin
            entry[write_count[1:0]] <= write_data;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_count <= 3'd0;
        end else if (write_clear) begin
            write_count <= 3'd0;
        end else if (push) begin
            write_count <= write_count + 3'd1;
        end
    end

    wire publish = !write_hold && (push || (publish_count != write_count));

    dlt_gray_pointer #(.WIDTH(3)) u_write_pointer (
        .clk     (write_clk),
        .reset   (write_reset),
        .clear   (write_clear),
        .advance (publish),
        .count   (publish_count),
        .gray    (write_gray)
    );

    dlt_sync #(.WIDTH(3)) u_read_pointer_sync (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // room after this cycle's write
    wire [2:0] write_count_next = write_count + {2'b00, push};
    wire [2:0] used_next = write_count_next - gray_to_binary(read_gray_synced);

    assign write_room = (used_next != 3'd4);

    // core side
    dlt_gray_pointer #(.WIDTH(3)) u_read_pointer (
        .clk     (read_clk),
        .reset   (read_reset),
        .clear   (read_clear),
        .advance (pop),
        .count   (read_count),
        .gray    (read_gray)
    );

    dlt_sync #(.WIDTH(3)) u_write_pointer_sync (
        .clk   (free_clk),
        .reset (read_reset),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_ready = (write_gray_synced != read_gray);
    assign read_data = entry[read_count[1:0]];

    // wake-up for the read region gate
    always_ff @(posedge free_clk) begin
        if (read_reset) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= (write_gray_synced != read_gray);
        end
    end

endmodule

`default_nettype wire
