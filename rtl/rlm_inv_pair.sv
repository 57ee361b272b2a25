// ------------------------------------------------------------------
// rlm_inv_pair.sv  Two product trees with shared final adders
// ------------------------------------------------------------------

module rlm_inv_pair (
    input  logic                clk,
    input  logic                advance,
    input  logic                scan_en,
    input  logic                issue,
    input  logic                dot,
    input  logic [1:0][27:0]    multiplicand,
    input  logic [1:0][18:0]    multiplier,
    input  logic        [1:0]   negate,
    input  logic [1:0][49:0]    addend_first,
    input  logic [1:0][49:0]    addend_second,
    input  logic [1:0][49:0]    addend_third,
    output logic [1:0][49:0]    total,
    output logic [1:0][17:0]    rounded,
    output logic        [17:0]  pivot
);

    // ------------------------------------------------------------------
    // Stage 1: product trees
    // ------------------------------------------------------------------

    logic [1:0][49:0] tree_sum;
    logic [1:0][49:0] tree_carry;

    for (genvar t = 0; t < 2; t++) begin : g_tree
        rlm_inv_multiply u_multiply (
            .multiplicand   ($signed(multiplicand[t])),
            .multiplier     ($signed(multiplier[t])),
            .negate         (negate[t]),
            .addend_first   (addend_first[t]),
            .addend_second  (addend_second[t]),
            .addend_third   (addend_third[t]),
            .sum            (tree_sum[t]),
            .carry          (tree_carry[t])
        );
    end

    logic             stage_clk;
    logic [1:0][49:0] held_sum;
    logic [1:0][49:0] held_carry;
    logic             held_dot;

    rlm_clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (advance & issue),
        .scan_en    (scan_en),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        held_sum <= tree_sum;
        held_carry <= tree_carry;
        held_dot <= dot;
    end

    // ------------------------------------------------------------------
    // Stage 2: final adders
    // ------------------------------------------------------------------

    function automatic logic [49:0] majority(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
        logic [49:0] bits;
        bits = (x & y) | (x & z) | (y & z);
        majority = {bits[48:0], 1'b0};
    endfunction

    logic [49:0]      other_sum;
    logic [49:0]      other_carry;
    logic [1:0][49:0] merge_sum;
    logic [1:0][49:0] merge_carry;

    // In a dot product the second tree joins the first adder
    assign other_sum = held_sum[1] & {50{held_dot}};
    assign other_carry = held_carry[1] & {50{held_dot}};

    assign merge_sum[0] = held_sum[0] ^ held_carry[0] ^ other_sum;
    assign merge_carry[0] = majority(held_sum[0], held_carry[0], other_sum);
    assign merge_sum[1] = merge_sum[0] ^ merge_carry[0] ^ other_carry;
    assign merge_carry[1] = majority(merge_sum[0], merge_carry[0], other_carry);

    assign total[0] = merge_sum[1] + merge_carry[1];
    assign total[1] = held_sum[1] + held_carry[1];

    // ------------------------------------------------------------------
    // Rounded results, binary point at bit 17
    // ------------------------------------------------------------------

    logic [1:0][32:0] scaled;

    for (genvar t = 0; t < 2; t++) begin : g_round
        assign scaled[t] = total[t][49:17];

        always_comb begin
            if (scaled[t][32:17] == {16{scaled[t][17]}}) begin
                rounded[t] = scaled[t][17:0];
            end else begin
                rounded[t] = {scaled[t][32], {17{~scaled[t][32]}}};
            end
        end
    end

    // ------------------------------------------------------------------
    // Pivot clamp to [2, 2**18 - 1]
    // ------------------------------------------------------------------

    always_comb begin
        if (scaled[0][32] | (scaled[0][31:1] == 31'd0)) begin
            pivot = 18'd2;
        end else if (scaled[0][31:18] != 14'd0) begin
            pivot = 18'h3FFFF;
        end else begin
            pivot = scaled[0][17:0];
        end
    end

endmodule
