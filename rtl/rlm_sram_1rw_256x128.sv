// ------------------------------------------------------------------
// rlm_sram_1rw_256x128.sv  Covariance history, two bank pairs
// ------------------------------------------------------------------

module rlm_sram_1rw_256x128 (
    input  logic            clk,
    input  logic            advance,
    input  logic            request,
    input  logic            write,
    input  logic            sweep,
    input  logic    [8:0]   slot,
    input  logic    [255:0] write_data,
    output logic    [255:0] read_data
);

    logic           access;
    logic   [1:0]   pair_enable;
    logic           read_pending;
    logic           read_pair;
    logic   [255:0] pair0_data;
    logic   [255:0] pair1_data;

    // A sweep writes the same address in both pairs.
    assign access = request & advance;
    assign pair_enable[0] = access & (sweep | ~slot[8]);
    assign pair_enable[1] = access & (sweep | slot[8]);

    // ------------------------------------------------------------------
    // Pair 0 (slot bit 8 low)
    // ------------------------------------------------------------------

    fakeram_256x128 u_pair0_low (
        .clk        (clk),
        .ce_in      (pair_enable[0]),
        .we_in      (write),
        .addr_in    (slot[7:0]),
        .wd_in      (write_data[127:0]),
        .rd_out     (pair0_data[127:0])
    );

    fakeram_256x128 u_pair0_high (
        .clk        (clk),
        .ce_in      (pair_enable[0]),
        .we_in      (write),
        .addr_in    (slot[7:0]),
        .wd_in      (write_data[255:128]),
        .rd_out     (pair0_data[255:128])
    );

    // ------------------------------------------------------------------
    // Pair 1 (slot bit 8 high)
    // ------------------------------------------------------------------

    fakeram_256x128 u_pair1_low (
        .clk        (clk),
        .ce_in      (pair_enable[1]),
        .we_in      (write),
        .addr_in    (slot[7:0]),
        .wd_in      (write_data[127:0]),
        .rd_out     (pair1_data[127:0])
    );

    fakeram_256x128 u_pair1_high (
        .clk        (clk),
        .ce_in      (pair_enable[1]),
        .we_in      (write),
        .addr_in    (slot[7:0]),
        .wd_in      (write_data[255:128]),
        .rd_out     (pair1_data[255:128])
    );

    // ------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------

    // The capture ignores advance, so a read issued just before a stall
    // is still caught and then held through it.
    always_ff @(posedge clk) begin
        read_pending <= access & ~write;
        read_pair <= slot[8];
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= read_pair ? pair1_data : pair0_data;
        end
    end

endmodule
