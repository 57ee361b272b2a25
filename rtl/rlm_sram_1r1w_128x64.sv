// ------------------------------------------------------------------
// rlm_sram_1r1w_128x64.sv  RE buffer, 128 words of 128 bits
// ------------------------------------------------------------------

module rlm_sram_1r1w_128x64 (
    input  logic            clk,
    input  logic            advance,
    input  logic            write,
    input  logic    [6:0]   write_address,
    input  logic    [127:0] write_data,
    input  logic            read,
    input  logic    [6:0]   read_address,
    output logic    [127:0] read_data
);

    logic           write_enable;
    logic           read_enable;
    logic           read_pending;
    logic   [127:0] macro_data;

    assign write_enable = write & advance;
    assign read_enable = read & advance;

    // ------------------------------------------------------------------
    // Macros, low and high half of the word
    // ------------------------------------------------------------------

    fakeregfile_128x64 u_macro_low (
        .rclk       (clk),
        .ren_in     (read_enable),
        .raddr_in   (read_address),
        .rdata_out  (macro_data[63:0]),
        .wclk       (clk),
        .wen_in     (write_enable),
        .waddr_in   (write_address),
        .wdata_in   (write_data[63:0]),
        .wmask_in   ({64{1'b1}})
    );

    fakeregfile_128x64 u_macro_high (
        .rclk       (clk),
        .ren_in     (read_enable),
        .raddr_in   (read_address),
        .rdata_out  (macro_data[127:64]),
        .wclk       (clk),
        .wen_in     (write_enable),
        .waddr_in   (write_address),
        .wdata_in   (write_data[127:64]),
        .wmask_in   ({64{1'b1}})
    );

    // ------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------

    // The capture ignores advance, so a read issued just before a stall
    // is still caught and then held through it.
    always_ff @(posedge clk) begin
        read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
