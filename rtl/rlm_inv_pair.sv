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
    output logic [1:0][46:0]    exact,
    output logic [1:0][17:0]    rounded,
    output logic [1:0][17:0]    forward,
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
    logic [49:0]      joined_sum;
    logic [49:0]      joined_carry;

    rlm_clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (advance & issue),
        .scan_en    (scan_en),
        .gated_clk  (stage_clk)
    );

    // Tree 1 is held a second time, cleared unless the operation is a dot
    // product. Tree 0 then always adds the second copy, and the dot flag
    // stays out of stage 2.
    always_ff @(posedge stage_clk) begin
        held_sum <= tree_sum;
        held_carry <= tree_carry;
        joined_sum <= tree_sum[1] & {50{dot}};
        joined_carry <= tree_carry[1] & {50{dot}};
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

    assign merge_sum[0] = held_sum[0] ^ held_carry[0] ^ joined_sum;
    assign merge_carry[0] = majority(held_sum[0], held_carry[0], joined_sum);
    assign merge_sum[1] = merge_sum[0] ^ merge_carry[0] ^ joined_carry;
    assign merge_carry[1] = majority(merge_sum[0], merge_carry[0], joined_carry);

    // ------------------------------------------------------------------
    // Final adders
    // ------------------------------------------------------------------

    // The carries are written out as a Kogge-Stone prefix. Left to the
    // generic adder mapping, the 50-bit sum came out as a long carry chain.
    function automatic logic [49:0] prefix_sum(input logic [49:0] x, input logic [49:0] y);
        logic [49:0] generate_bits;
        logic [49:0] propagate_bits;
        generate_bits = x & y;
        propagate_bits = x ^ y;
        for (int distance = 1; distance < 50; distance = 2 * distance) begin
            for (int i = 49; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        prefix_sum = x ^ y ^ {generate_bits[48:0], 1'b0};
    endfunction

    // Carry into bit 34 of x + y
    function automatic logic carry_34(input logic [49:0] x, input logic [49:0] y);
        logic [33:0] generate_bits;
        logic [33:0] propagate_bits;
        generate_bits = x[33:0] & y[33:0];
        propagate_bits = x[33:0] ^ y[33:0];
        for (int distance = 1; distance < 34; distance = 2 * distance) begin
            for (int i = 33; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        carry_34 = generate_bits[33];
    endfunction

    logic [1:0][49:0] final_x;
    logic [1:0][49:0] final_y;

    assign final_x[0] = merge_sum[1];
    assign final_y[0] = merge_carry[1];
    assign final_x[1] = held_sum[1];
    assign final_y[1] = held_carry[1];

    for (genvar t = 0; t < 2; t++) begin : g_total
        assign total[t] = prefix_sum(final_x[t], final_y[t]);
    end

    // ------------------------------------------------------------------
    // Rounded results, binary point at bit 17, 18-bit saturation
    // ------------------------------------------------------------------

    // Bits 49 to 34 of the sum are tested for all zeros and all ones on
    // the addends, bit by bit against the carry that each value needs,
    // so the test does not wait for the sum. Only bit 34 needs the
    // carry from below, which selects between the two outcomes.
    logic [1:0][17:0] rounded_next;

    for (genvar t = 0; t < 2; t++) begin : g_round
        logic [15:0] half_sum;
        logic [15:0] below_or;
        logic [15:0] below_and;
        logic        zeros_above;
        logic        ones_above;
        logic        carry_in;
        logic        fits;

        assign half_sum = final_x[t][49:34] ^ final_y[t][49:34];
        assign below_or = final_x[t][48:33] | final_y[t][48:33];
        assign below_and = final_x[t][48:33] & final_y[t][48:33];
        assign zeros_above = (half_sum[15:1] == below_or[15:1]);
        assign ones_above = (half_sum[15:1] == ~below_and[15:1]);
        assign carry_in = carry_34(final_x[t], final_y[t]);
        assign fits = (zeros_above & (half_sum[0] == carry_in)) | (ones_above & (half_sum[0] != carry_in));
        assign rounded_next[t] = fits ? total[t][34:17] : {total[t][49], {17{~total[t][49]}}};
    end

    // ------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------

    // The results stop here instead of fanning out to the working
    // registers, which load one cycle later. The rounded value has a
    // second copy for the operand selection, which takes a result needed
    // in the next cycle from it. The copy has its own clock gate to keep
    // synthesis from merging the two.
    logic issued;
    logic result_clk;
    logic forward_clk;

    always_ff @(posedge clk) begin
        if (advance) begin
            issued <= issue;
        end
    end

    rlm_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (advance & issued),
        .scan_en    (scan_en),
        .gated_clk  (result_clk)
    );

    rlm_clock_gate u_forward_gate (
        .clk        (clk),
        .enable     (advance & issued),
        .scan_en    (scan_en),
        .gated_clk  (forward_clk)
    );

    always_ff @(posedge result_clk) begin
        exact <= {total[1][46:0], total[0][46:0]};
        rounded <= rounded_next;
    end

    always_ff @(posedge forward_clk) begin
        forward <= rounded_next;
    end

    // ------------------------------------------------------------------
    // Pivot clamp to [2, 2**18 - 1]
    // ------------------------------------------------------------------

    logic above;
    logic below;

    assign above = total[0][49:35] != 15'd0;
    assign below = ~total[0][34] & (total[0][33:18] == 16'd0);

    always_comb begin
        if (total[0][49] | (~above & below)) begin
            pivot = 18'd2;
        end else if (above) begin
            pivot = 18'h3FFFF;
        end else begin
            pivot = total[0][34:17];
        end
    end

endmodule
