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
    // Stage 2: dot product merge
    // ------------------------------------------------------------------

    function automatic logic [49:0] majority(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
        logic [49:0] bits;
        bits = (x & y) | (x & z) | (y & z);
        majority = {bits[48:0], 1'b0};
    endfunction

    logic [1:0][49:0] merge_sum;
    logic [1:0][49:0] merge_carry;

    // Both trees are always merged, and the dot flag picks the merged or the
    // plain rows afterwards, so its fanout stays off the adder path.
    assign merge_sum[0] = held_sum[0] ^ held_carry[0] ^ held_sum[1];
    assign merge_carry[0] = majority(held_sum[0], held_carry[0], held_sum[1]);
    assign merge_sum[1] = merge_sum[0] ^ merge_carry[0] ^ held_carry[1];
    assign merge_carry[1] = majority(merge_sum[0], merge_carry[0], held_carry[1]);

    // ------------------------------------------------------------------
    // Final adders, split at bit 34
    // ------------------------------------------------------------------

    // The upper 16 bits are added for both carries in parallel with the
    // lower 34, so the range checks of the rounded result do not wait for
    // the full carry chain.
    logic [1:0][49:0] addend_a;
    logic [1:0][49:0] addend_b;
    logic [1:0][34:0] low;
    logic [1:0][15:0] high_plain;
    logic [1:0][15:0] high_carried;
    logic [1:0]       carry_in;
    logic [1:0]       fits_plain;
    logic [1:0]       fits_carried;
    logic [1:0]       sign;

    assign addend_a[0] = held_dot ? merge_sum[1] : held_sum[0];
    assign addend_b[0] = held_dot ? merge_carry[1] : held_carry[0];
    assign addend_a[1] = held_sum[1];
    assign addend_b[1] = held_carry[1];

    for (genvar t = 0; t < 2; t++) begin : g_final
        assign low[t] = {1'b0, addend_a[t][33:0]} + {1'b0, addend_b[t][33:0]};
        assign high_plain[t] = addend_a[t][49:34] + addend_b[t][49:34];
        assign high_carried[t] = addend_a[t][49:34] + addend_b[t][49:34] + 16'd1;
        assign carry_in[t] = low[t][34];

        assign total[t] = {carry_in[t] ? high_carried[t] : high_plain[t], low[t][33:0]};
        assign sign[t] = total[t][49];

        assign fits_plain[t] = (high_plain[t] == 16'h0000) | (high_plain[t] == 16'hFFFF);
        assign fits_carried[t] = (high_carried[t] == 16'h0000) | (high_carried[t] == 16'hFFFF);
    end

    // ------------------------------------------------------------------
    // Rounded results, binary point at bit 17, 18-bit saturation
    // ------------------------------------------------------------------

    // The rounded value drives many registers, so it is selected late by
    // the carry out of the 17 fraction bits. Both candidates are formed
    // from bits 17 to 33 added with and without that carry.
    logic [1:0]            fraction_carry;
    logic [1:0][1:0][17:0] middle;
    logic [1:0][1:0][17:0] candidate;

    for (genvar t = 0; t < 2; t++) begin : g_round
        logic [17:0] fraction_sum;

        assign fraction_sum = {1'b0, addend_a[t][16:0]} + {1'b0, addend_b[t][16:0]};
        assign fraction_carry[t] = fraction_sum[17];
        assign middle[t][0] = {1'b0, addend_a[t][33:17]} + {1'b0, addend_b[t][33:17]};
        assign middle[t][1] = {1'b0, addend_a[t][33:17]} + {1'b0, addend_b[t][33:17]} + 18'd1;

        for (genvar c = 0; c < 2; c++) begin : g_candidate
            logic [15:0] upper;
            logic        upper_fits;

            assign upper = middle[t][c][17] ? high_carried[t] : high_plain[t];
            assign upper_fits = middle[t][c][17] ? fits_carried[t] : fits_plain[t];
            assign candidate[t][c] = upper_fits ? {upper[0], middle[t][c][16:0]} : {upper[15], {17{~upper[15]}}};
        end

        assign rounded[t] = fraction_carry[t] ? candidate[t][1] : candidate[t][0];
    end

    // ------------------------------------------------------------------
    // Pivot clamp to [2, 2**18 - 1]
    // ------------------------------------------------------------------

    logic above_plain;
    logic above_carried;
    logic above;
    logic below;

    assign above_plain = high_plain[0][15:1] != 15'd0;
    assign above_carried = high_carried[0][15:1] != 15'd0;
    assign above = carry_in[0] ? above_carried : above_plain;
    assign below = ~total[0][34] & (low[0][33:18] == 16'd0);

    always_comb begin
        if (sign[0] | (~above & below)) begin
            pivot = 18'd2;
        end else if (above) begin
            pivot = 18'h3FFFF;
        end else begin
            pivot = total[0][34:17];
        end
    end

endmodule
