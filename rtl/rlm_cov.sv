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
    // minus second_a * second_b, in the element order of the sums bus.
    logic signed    [9:0]   real_part   [4];
    logic signed    [9:0]   imag_part   [4];
    logic signed    [9:0]   first_a     [16];
    logic signed    [9:0]   first_b     [16];
    logic signed    [9:0]   second_a    [16];
    logic signed    [9:0]   second_b    [16];
    logic           [15:0]  subtract;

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
            subtract[antenna] = 1'b0;
        end

        element = 4;
        for (int row = 1; row < 4; row++) begin
            for (int column = 0; column < row; column++) begin
                first_a[element] = real_part[row];
                first_b[element] = real_part[column];
                second_a[element] = imag_part[row];
                second_b[element] = imag_part[column];
                subtract[element] = 1'b0;

                first_a[element + 1] = imag_part[row];
                first_b[element + 1] = real_part[column];
                second_a[element + 1] = real_part[row];
                second_b[element + 1] = imag_part[column];
                subtract[element + 1] = 1'b1;

                element = element + 2;
            end
        end
    end

    // ------------------------------------------------------------------
    // Products, first stage
    // ------------------------------------------------------------------

    // Each 10x10 product is split on the second operand into a signed
    // upper half (bits 9:5) and an unsigned lower half (bits 4:0). The
    // two halves are summed over both products here and joined in the
    // second stage.
    logic               product_clk;
    logic               valid_a;
    logic               close_a;
    logic signed [15:0] lower_a [16];
    logic signed [15:0] upper_a [16];

    rlm_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (advance & re_valid),
        .scan_en    (scan_en),
        .gated_clk  (product_clk)
    );

    for (genvar element = 0; element < 16; element++) begin : g_first
        logic signed [15:0] first_lower;
        logic signed [15:0] second_lower;
        logic signed [15:0] first_upper;
        logic signed [15:0] second_upper;

        assign first_lower = 16'(first_a[element] * $signed({1'b0, first_b[element][4:0]}));
        assign second_lower = 16'(second_a[element] * $signed({1'b0, second_b[element][4:0]}));
        assign first_upper = 16'(first_a[element] * $signed(first_b[element][9:5]));
        assign second_upper = 16'(second_a[element] * $signed(second_b[element][9:5]));

        always_ff @(posedge product_clk) begin
            lower_a[element] <= subtract[element] ? first_lower - second_lower : first_lower + second_lower;
            upper_a[element] <= subtract[element] ? first_upper - second_upper : first_upper + second_upper;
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
        always_ff @(posedge term_clk) begin
            term_b[element] <= (21'(upper_a[element]) <<< 5) + 21'(lower_a[element]);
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
