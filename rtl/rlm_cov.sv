// ------------------------------------------------------------------
// rlm_cov.sv  Residual covariance accumulation
// ------------------------------------------------------------------

module rlm_cov (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance_next,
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
    // Advance copy
    // ------------------------------------------------------------------

    logic advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b1;
        end
        else begin
            advance <= advance_next;
        end
    end

    // ------------------------------------------------------------------
    // Element map
    // ------------------------------------------------------------------

    // Every element is a sum of two products of residual components
    // (I0, Q0, I1, Q1 and so on), first_a * first_b plus or minus
    // second_a * second_b. Units pair two elements whose b operands are
    // the same antenna's I and Q, so that only the a operands change with
    // the phase and the Booth digits never do.
    localparam int FIRST_A      [16] = '{0, 2, 4, 6, 2, 3, 0, 5, 2, 5, 6, 7, 6, 7, 4, 7};
    localparam int SECOND_A     [16] = '{1, 3, 5, 7, 3, 2, 1, 4, 3, 4, 7, 6, 7, 6, 5, 6};
    localparam int ELEMENT0     [8]  = '{0, 7, 4, 1, 13, 2, 6, 3};
    localparam int ELEMENT1     [8]  = '{5, 11, 10, 9, 12, 15, 8, 14};
    localparam int ANTENNA_B    [8]  = '{0, 0, 0, 1, 1, 2, 2, 3};

    logic signed [9:0] component [8];

    for (genvar index = 0; index < 8; index++) begin : g_component
        assign component[index] = re_residual[10*index +: 10];
    end

    // ------------------------------------------------------------------
    // Booth rows and carry-save adders
    // ------------------------------------------------------------------

    // Both products of an element are formed as radix-4 Booth rows and
    // reduced to three words, which are registered. The last carry-save
    // level and the carry add follow in the second stage. Rows are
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

    // ------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------

    // Each of the 8 product units forms its ELEMENT0 in the cycle of
    // re_valid (phase 0) and its ELEMENT1 in the next advancing cycle
    // (phase 1). re_residual and the RB fields hold until the next
    // re_valid, which comes at least two advancing cycles later.
    logic   phase;
    logic   start_a;
    logic   valid_a;
    logic   close_a;
    logic   phase_a;
    logic   valid_b;
    logic   close_b;
    logic   phase_b;

    assign start_a = re_valid | phase;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 1'b0;
            valid_a <= 1'b0;
            close_a <= 1'b0;
            phase_a <= 1'b0;
            valid_b <= 1'b0;
            close_b <= 1'b0;
            phase_b <= 1'b0;
        end
        else if (advance) begin
            phase <= re_valid;
            valid_a <= start_a;
            close_a <= start_a & re_close;
            phase_a <= phase;
            valid_b <= valid_a;
            close_b <= close_a;
            phase_b <= phase_a;
        end
    end

    // ------------------------------------------------------------------
    // Products, first stage
    // ------------------------------------------------------------------

    // The tree leaves bit 20 of the sum word at one and bit 19 at zero for
    // every operand, so sum_a holds bits 18:0 and the two are wired in
    // the second stage.
    logic           product_clk;
    logic   [18:0]  sum_a   [8];
    logic   [20:0]  carry_a [8];
    logic   [20:0]  spare_a [8];

    rlm_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (advance & start_a),
        .scan_en    (scan_en),
        .gated_clk  (product_clk)
    );

    for (genvar unit = 0; unit < 8; unit++) begin : g_first
        localparam int  LOW     = ELEMENT0[unit];
        localparam int  HIGH    = ELEMENT1[unit];
        localparam logic INVERT_LOW  = (LOW >= 4) && (LOW % 2 == 1);
        localparam logic INVERT_HIGH = (HIGH >= 4) && (HIGH % 2 == 1);

        logic signed    [9:0]   unit_first_a;
        logic signed    [9:0]   unit_first_b;
        logic signed    [9:0]   unit_second_a;
        logic signed    [9:0]   unit_second_b;
        logic                   invert;
        logic           [20:0]  row     [11];
        logic           [41:0]  level1  [3];
        logic           [41:0]  level2  [2];
        logic           [41:0]  level3  [2];
        logic           [41:0]  level4;

        assign unit_first_a = phase ? component[FIRST_A[HIGH]] : component[FIRST_A[LOW]];
        assign unit_second_a = phase ? component[SECOND_A[HIGH]] : component[SECOND_A[LOW]];
        assign unit_first_b = component[2*ANTENNA_B[unit]];
        assign unit_second_b = component[2*ANTENNA_B[unit] + 1];
        assign invert = phase ? INVERT_HIGH : INVERT_LOW;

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

                first_triplet = triplet_of(unit_first_b, digit);
                second_triplet = triplet_of(unit_second_b, digit);
                first_negative = first_triplet[2];
                second_negative = second_triplet[2] ^ invert;
                row[digit] = booth_row(unit_first_a, first_triplet, 1'b0, 2 * digit);
                row[digit + 5] = booth_row(unit_second_a, second_triplet, invert, 2 * digit);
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

        always_ff @(posedge product_clk) begin
            sum_a[unit] <= level4[18:0];
            carry_a[unit] <= level4[41:21];
            spare_a[unit] <= level3[1][41:21];
        end
    end

    // ------------------------------------------------------------------
    // Products, second stage
    // ------------------------------------------------------------------

    logic               term_clk;
    logic signed [20:0] term_b  [8];

    rlm_clock_gate u_term_gate (
        .clk        (clk),
        .enable     (advance & valid_a),
        .scan_en    (scan_en),
        .gated_clk  (term_clk)
    );

    for (genvar unit = 0; unit < 8; unit++) begin : g_second
        logic [41:0] level5;

        assign level5 = carry_save({2'b10, sum_a[unit]}, carry_a[unit], spare_a[unit]);

        always_ff @(posedge term_clk) begin
            term_b[unit] <= level5[20:0] + level5[41:21];
        end
    end

    // ------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------

    // The accumulators are never cleared. An RB starts from zero when
    // empty is set, which reset and every close do. Each unit's adder
    // serves its lower accumulator in phase 0 and its upper one in phase 1.
    logic               lower_clk;
    logic               upper_clk;
    logic               empty;
    logic signed [27:0] lower       [8];
    logic signed [27:0] upper       [8];
    logic signed [27:0] total       [8];

    rlm_clock_gate u_lower_gate (
        .clk        (clk),
        .enable     (advance & valid_b & ~phase_b),
        .scan_en    (scan_en),
        .gated_clk  (lower_clk)
    );

    rlm_clock_gate u_upper_gate (
        .clk        (clk),
        .enable     (advance & valid_b & phase_b),
        .scan_en    (scan_en),
        .gated_clk  (upper_clk)
    );

    for (genvar unit = 0; unit < 8; unit++) begin : g_accumulate
        logic signed [27:0] previous;

        assign previous = phase_b ? upper[unit] : lower[unit];
        assign total[unit] = (empty ? 28'sd0 : previous) + 28'(term_b[unit]);

        always_ff @(posedge lower_clk) begin
            lower[unit] <= total[unit];
        end

        always_ff @(posedge upper_clk) begin
            upper[unit] <= total[unit];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            empty <= 1'b1;
        end
        else if (advance & valid_b & phase_b) begin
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

    logic hold_lower_clk;
    logic hold_upper_clk;

    rlm_clock_gate u_hold_lower_gate (
        .clk        (clk),
        .enable     (advance & close_b & ~phase_b),
        .scan_en    (scan_en),
        .gated_clk  (hold_lower_clk)
    );

    rlm_clock_gate u_hold_upper_gate (
        .clk        (clk),
        .enable     (advance & close_b & phase_b),
        .scan_en    (scan_en),
        .gated_clk  (hold_upper_clk)
    );

    logic [27:0] hold_lower [8];
    logic [27:0] hold_upper [8];

    for (genvar unit = 0; unit < 8; unit++) begin : g_hold
        always_ff @(posedge hold_lower_clk) begin
            hold_lower[unit] <= total[unit];
        end

        always_ff @(posedge hold_upper_clk) begin
            hold_upper[unit] <= total[unit];
        end

        assign hold_sums[28*ELEMENT0[unit] +: 28] = hold_lower[unit];
        assign hold_sums[28*ELEMENT1[unit] +: 28] = hold_upper[unit];
    end

    // The RB fields move with the lower half, because the next close can
    // overwrite them two cycles after this one.
    always_ff @(posedge hold_lower_clk) begin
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
            if (close_b & phase_b) begin
                hold_valid <= 1'b1;
            end
            else if (rb_take) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // The admission rule of the ingest keeps a close from reaching a full
    // hold register, and its cadence keeps REs two cycles apart.
    always @(posedge clk) begin
        if (!reset && advance) begin
            assert (!(close_b && hold_valid && !rb_take))
            else $error("covariance hold register overwritten before rb_take");
            assert (!(re_valid && phase))
            else $error("REs closer than two advancing cycles");
        end
    end

endmodule
