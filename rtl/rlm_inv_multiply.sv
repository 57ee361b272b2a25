// ------------------------------------------------------------------
// rlm_inv_multiply.sv  Booth product tree with three addend rows
// ------------------------------------------------------------------

module rlm_inv_multiply (
    input  logic signed [27:0]  multiplicand,
    input  logic signed [18:0]  multiplier,
    input  logic                negate,
    input  logic        [49:0]  addend_first,
    input  logic        [49:0]  addend_second,
    input  logic        [49:0]  addend_third,
    output logic        [49:0]  sum,
    output logic        [49:0]  carry
);

    // ------------------------------------------------------------------
    // Radix-4 Booth rows
    // ------------------------------------------------------------------

    logic [20:0]        digits;
    logic [9:0]         one;
    logic [9:0]         two;
    logic [9:0]         minus;
    logic signed [28:0] single;
    logic signed [28:0] double;
    logic [9:0][2:0]    triple;
    logic [9:0][28:0]   chosen;
    logic [12:0][49:0]  rows;

    assign digits = {multiplier[18], multiplier, 1'b0};
    assign single = 29'(multiplicand);
    assign double = {multiplicand, 1'b0};

    // A zero digit with the sign flag set gives all ones plus the
    // correction bit, which is zero modulo 2**50, so no zero test is needed.
    // The rows carry no sign extension. Their top bits follow the usual
    // inverted-sign pattern, and the two ones at bits 48 and 49 of the last
    // row complete the constant modulo 2**50.
    always_comb begin
        for (int i = 0; i < 10; i++) begin
            triple[i] = digits[2*i +: 3];
            one[i] = triple[i][1] ^ triple[i][0];
            two[i] = (triple[i][2] & ~triple[i][1] & ~triple[i][0]) | (~triple[i][2] & triple[i][1] & triple[i][0]);
            minus[i] = triple[i][2] ^ negate;
            chosen[i] = (({29{one[i]}} & single) | ({29{two[i]}} & double)) ^ {29{minus[i]}};
            if (i == 0) begin
                rows[i] = {19'd0, ~chosen[i][28], chosen[i][28], chosen[i]};
            end else begin
                rows[i] = 50'({1'b1, ~chosen[i][28], chosen[i][27:0]}) << (2 * i);
            end
            if (i > 0) begin
                rows[i][2*i-2] = minus[i-1];
            end
        end
        rows[9][49:48] = 2'b11;
        rows[10] = addend_first;
        rows[11] = addend_second;
        rows[12] = addend_third;
        rows[12][18] = addend_third[18] | minus[9];
    end

    // ------------------------------------------------------------------
    // Carry-save reduction, 13 rows to 2
    // ------------------------------------------------------------------

    function automatic logic [49:0] majority(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
        logic [49:0] bits;
        bits = (x & y) | (x & z) | (y & z);
        majority = {bits[48:0], 1'b0};
    endfunction

    logic [8:0][49:0] level1;
    logic [5:0][49:0] level2;
    logic [3:0][49:0] level3;
    logic [2:0][49:0] level4;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            level1[2*g+1] = majority(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level1[8] = rows[12];

        for (int g = 0; g < 3; g++) begin
            level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
            level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end

        for (int g = 0; g < 2; g++) begin
            level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
            level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end

        level4[0] = level3[0] ^ level3[1] ^ level3[2];
        level4[1] = majority(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        sum = level4[0] ^ level4[1] ^ level4[2];
        carry = majority(level4[0], level4[1], level4[2]);
    end

endmodule
