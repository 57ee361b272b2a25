// ------------------------------------------------------------------
// rlm_cov.sv  Residual covariance accumulation
// ------------------------------------------------------------------

module rlm_cov (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,

    input  logic            re_valid,
    input  logic    [79:0]  re_residual,
    input  logic            re_close,
    input  logic    [6:0]   rb_count,
    input  logic    [8:0]   rb_slot,
    input  logic    [3:0]   rb_shift,
    input  logic    [15:0]  rb_loading,

    output logic            hold_valid,
    output logic    [447:0] hold_sums,
    output logic    [6:0]   hold_count,
    output logic    [8:0]   hold_slot,
    output logic    [3:0]   hold_shift,
    output logic    [15:0]  hold_loading,
    input  logic            rb_take
);

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // Every element is a sum of two products, first_a * first_b plus or
    // minus second_a * second_b, in the element order of the sums bus. The
    // imaginary parts of the pairs subtract.
    logic signed    [9:0]   real_part   [4];
    logic signed    [9:0]   imag_part   [4];
    logic signed    [9:0]   first_a     [16];
    logic signed    [9:0]   first_b     [16];
    logic signed    [9:0]   second_a    [16];
    logic signed    [9:0]   second_b    [16];

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_split
        assign real_part[antenna] = re_residual[20*antenna +: 10];
        assign imag_part[antenna] = re_residual[20*antenna + 10 +: 10];
    end

    always_comb begin
        int element;

        for (int antenna = 0; antenna < 4; antenna++) begin
            first_a[antenna] = real_part[antenna];
            first_b[antenna] = real_part[antenna];
            second_a[antenna] = imag_part[antenna];
            second_b[antenna] = imag_part[antenna];
        end

        element = 4;
        for (int row = 1; row < 4; row++) begin
            for (int column = 0; column < row; column++) begin
                first_a[element] = real_part[row];
                first_b[element] = real_part[column];
                second_a[element] = imag_part[row];
                second_b[element] = imag_part[column];

                first_a[element + 1] = imag_part[row];
                first_b[element + 1] = real_part[column];
                second_a[element + 1] = real_part[row];
                second_b[element + 1] = imag_part[column];

                element = element + 2;
            end
        end
    end

    // ------------------------------------------------------------------
    // Products, first stage
    // ------------------------------------------------------------------

    // Both products of an element are formed as radix-4 Booth rows and
    // reduced to a sum and a carry word, which are registered. Rows are
    // kept modulo 2**21, which holds every element term exactly. Each row
    // carries its sign as an inverted top bit, and the -2**10 that this
    // leaves per row is summed into the constant ROW_OFFSET.
    localparam logic [20:0] ROW_OFFSET = 21'(-(2 * 341) * 1024);

    function automatic logic [20:0] booth_row(
        input logic signed  [9:0]   operand,
        input logic         [2:0]   triplet,
        input logic                 invert,
        input int                   position
    );
        logic           one;
        logic           two;
        logic           negative;
        logic   [10:0]  magnitude;
        logic   [10:0]  bits;

        one = triplet[1] ^ triplet[0];
        two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        negative = triplet[2] ^ invert;
        magnitude = one ? 11'(operand) : two ? (11'(operand) << 1) : 11'd0;
        bits = magnitude ^ {11{negative}};
        return 21'({~bits[10], bits[9:0]}) << position;
    endfunction

    function automatic logic [2:0] triplet_of(input logic [9:0] multiplier, input int digit);
        logic [10:0] padded;

        padded = {multiplier, 1'b0};
        return padded[2*digit +: 3];
    endfunction

    function automatic logic [41:0] carry_save(input logic [20:0] first, input logic [20:0] second, input logic [20:0] third);
        logic [20:0] sum;
        logic [20:0] carry;

        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    logic           product_clk;
    logic           valid_a;
    logic           close_a;
    logic   [20:0]  sum_a   [16];
    logic   [20:0]  carry_a [16];

    rlm_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (advance & re_valid),
        .scan_en    (scan_en),
        .gated_clk  (product_clk)
    );

    for (genvar element = 0; element < 16; element++) begin : g_first
        localparam logic INVERT = (element >= 4) && (element % 2 == 1);

        logic   [20:0]  row     [11];
        logic   [41:0]  level1  [3];
        logic   [41:0]  level2  [2];
        logic   [41:0]  level3  [2];
        logic   [41:0]  level4;
        logic   [41:0]  level5;

        // Rows 0 to 4 from the first product, 5 to 9 from the second, and
        // row 10 holds the +1 of every inverted row, two per digit, above
        // which ROW_OFFSET has no bit below 11.
        always_comb begin
            row[10] = ROW_OFFSET;
            for (int digit = 0; digit < 5; digit++) begin
                logic [2:0] first_triplet;
                logic [2:0] second_triplet;
                logic       first_negative;
                logic       second_negative;

                first_triplet = triplet_of(first_b[element], digit);
                second_triplet = triplet_of(second_b[element], digit);
                first_negative = first_triplet[2];
                second_negative = second_triplet[2] ^ INVERT;
                row[digit] = booth_row(first_a[element], first_triplet, 1'b0, 2 * digit);
                row[digit + 5] = booth_row(second_a[element], second_triplet, INVERT, 2 * digit);
                row[10][2*digit] = first_negative ^ second_negative;
                row[10][2*digit + 1] = first_negative & second_negative;
            end
        end

        assign level1[0] = carry_save(row[0], row[1], row[2]);
        assign level1[1] = carry_save(row[3], row[4], row[5]);
        assign level1[2] = carry_save(row[6], row[7], row[8]);
        assign level2[0] = carry_save(level1[0][20:0], level1[0][41:21], level1[1][20:0]);
        assign level2[1] = carry_save(level1[1][41:21], level1[2][20:0], level1[2][41:21]);
        assign level3[0] = carry_save(level2[0][20:0], level2[0][41:21], level2[1][20:0]);
        assign level3[1] = carry_save(level2[1][41:21], row[9], row[10]);
        assign level4 = carry_save(level3[0][20:0], level3[0][41:21], level3[1][20:0]);
        assign level5 = carry_save(level4[20:0], level4[41:21], level3[1][41:21]);

        always_ff @(posedge product_clk) begin
            sum_a[element] <= level5[20:0];
            carry_a[element] <= level5[41:21];
        end
    end

    // ------------------------------------------------------------------
    // Products, second stage
    // ------------------------------------------------------------------

    logic               term_clk;
    logic               valid_b;
    logic               close_b;
    logic signed [20:0] term_b  [16];

    rlm_clock_gate u_term_gate (
        .clk        (clk),
        .enable     (advance & valid_a),
        .scan_en    (scan_en),
        .gated_clk  (term_clk)
    );

    for (genvar element = 0; element < 16; element++) begin : g_second
        logic [20:0] term;

        assign term = sum_a[element] + carry_a[element];

        always_ff @(posedge term_clk) begin
            term_b[element] <= term;
        end
    end

    // ------------------------------------------------------------------
    // Stage valid and close flags
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_a <= 1'b0;
            close_a <= 1'b0;
            valid_b <= 1'b0;
            close_b <= 1'b0;
        end
        else if (advance) begin
            valid_a <= re_valid;
            close_a <= re_valid & re_close;
            valid_b <= valid_a;
            close_b <= close_a;
        end
    end

    // ------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------

    // The accumulators are never cleared. An RB starts from zero when
    // empty is set, which reset and every close do.
    logic               accumulate_clk;
    logic               empty;
    logic signed [27:0] accumulator [16];
    logic signed [27:0] total       [16];

    rlm_clock_gate u_accumulate_gate (
        .clk        (clk),
        .enable     (advance & valid_b),
        .scan_en    (scan_en),
        .gated_clk  (accumulate_clk)
    );

    for (genvar element = 0; element < 16; element++) begin : g_accumulate
        assign total[element] = (empty ? 28'sd0 : accumulator[element]) + 28'(term_b[element]);

        always_ff @(posedge accumulate_clk) begin
            accumulator[element] <= total[element];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            empty <= 1'b1;
        end
        else if (advance & valid_b) begin
            empty <= close_b;
        end
    end

    // ------------------------------------------------------------------
    // RB fields
    // ------------------------------------------------------------------

    logic           field_clk;
    logic   [6:0]   count_a;
    logic   [8:0]   slot_a;
    logic   [3:0]   shift_a;
    logic   [15:0]  loading_a;

    rlm_clock_gate u_field_gate (
        .clk        (clk),
        .enable     (advance & re_valid & re_close),
        .scan_en    (scan_en),
        .gated_clk  (field_clk)
    );

    always_ff @(posedge field_clk) begin
        count_a <= rb_count;
        slot_a <= rb_slot;
        shift_a <= rb_shift;
        loading_a <= rb_loading;
    end

    // ------------------------------------------------------------------
    // Hold register
    // ------------------------------------------------------------------

    logic hold_clk;

    rlm_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (advance & valid_b & close_b),
        .scan_en    (scan_en),
        .gated_clk  (hold_clk)
    );

    for (genvar element = 0; element < 16; element++) begin : g_hold
        always_ff @(posedge hold_clk) begin
            hold_sums[28*element +: 28] <= total[element];
        end
    end

    always_ff @(posedge hold_clk) begin
        hold_count <= count_a;
        hold_slot <= slot_a;
        hold_shift <= shift_a;
        hold_loading <= loading_a;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end
        else if (advance) begin
            if (valid_b & close_b) begin
                hold_valid <= 1'b1;
            end
            else if (rb_take) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // A close while the hold register is full would overwrite an RB that
    // the unit has not taken. The admission rule of the ingest prevents it.
    always_comb begin
        assert (reset || !(advance && valid_b && close_b && hold_valid && !rb_take))
        else $error("covariance hold register overwritten before rb_take");
    end

endmodule
