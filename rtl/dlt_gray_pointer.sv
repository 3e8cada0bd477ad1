`default_nettype none

// FIFO pointer kept in binary and in Gray code, both straight from flops
module dlt_gray_pointer #(
    parameter int WIDTH = 3
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             clear,
    input  wire             advance,
    output reg  [WIDTH-1:0] count,
    output reg  [WIDTH-1:0] gray
);

    wire [WIDTH-1:0] count_next = count + 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= '0;
            gray <= '0;
        end else if (clear) begin
            count <= '0;
            gray <= '0;
        end else if (advance) begin
            count <= count_next;
            gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule

`default_nettype wire
