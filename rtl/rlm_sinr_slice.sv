// ------------------------------------------------------------------
// rlm_sinr_slice.sv  Whitening and squared norm of one RE
// ------------------------------------------------------------------

module rlm_sinr_slice (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            load,
    input  logic    [287:0] factor,
    input  logic    [127:0] entry,
    output logic            tag_valid,
    output logic    [31:0]  tag,
    output logic            result_valid,
    output logic    [25:0]  result
);

    localparam logic [5:0]  IDLE     = 6'd40;
    localparam logic        PRODUCT  = 1'b0;
    localparam logic        SQUARE   = 1'b1;
    localparam logic        FIRST    = 1'b1;
    localparam logic        NEXT     = 1'b0;
    localparam logic        ADD      = 1'b0;
    localparam logic        SUB      = 1'b1;
    localparam logic        LAST     = 1'b1;
    localparam logic        MORE     = 1'b0;

    // ------------------------------------------------------------------
    // Copy of the RE and its factor
    // ------------------------------------------------------------------

    logic           copy_clk;
    logic   [287:0] weights;
    logic   [95:0]  estimate;

    rlm_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (advance & load),
        .scan_en    (scan_en),
        .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        weights <= factor;
        estimate <= entry[95:0];
        tag <= entry[127:96];
    end

    // ------------------------------------------------------------------
    // Step counter and schedule
    // ------------------------------------------------------------------

    // Steps 0 to 31 are the 32 products of z = W h, one component after
    // the other, and steps 32 to 39 the squares of the 8 components. The
    // last component is rounded at step 35, in time for its square.
    logic   [5:0]   step;
    logic   [5:0]   step_next;
    logic   [14:0]  schedule_next;

    assign step_next = load ? 6'd0 : (step == IDLE) ? IDLE : step + 6'd1;

    always_comb begin
        case (step_next)
            // row 0
            6'd0:    schedule_next = {1'b1, PRODUCT, FIRST, ADD, LAST, 4'd0,  3'd0, 3'd0};
            6'd1:    schedule_next = {1'b1, PRODUCT, FIRST, ADD, LAST, 4'd0,  3'd1, 3'd1};

            // row 1
            6'd2:    schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd4,  3'd0, 3'd2};
            6'd3:    schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd5,  3'd1, 3'd2};
            6'd4:    schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd1,  3'd2, 3'd2};
            6'd5:    schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd4,  3'd1, 3'd3};
            6'd6:    schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd5,  3'd0, 3'd3};
            6'd7:    schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd1,  3'd3, 3'd3};

            // row 2
            6'd8:    schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd6,  3'd0, 3'd4};
            6'd9:    schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd7,  3'd1, 3'd4};
            6'd10:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd8,  3'd2, 3'd4};
            6'd11:   schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd9,  3'd3, 3'd4};
            6'd12:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd2,  3'd4, 3'd4};
            6'd13:   schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd6,  3'd1, 3'd5};
            6'd14:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd7,  3'd0, 3'd5};
            6'd15:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd8,  3'd3, 3'd5};
            6'd16:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd9,  3'd2, 3'd5};
            6'd17:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd2,  3'd5, 3'd5};

            // row 3
            6'd18:   schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd10, 3'd0, 3'd6};
            6'd19:   schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd11, 3'd1, 3'd6};
            6'd20:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd12, 3'd2, 3'd6};
            6'd21:   schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd13, 3'd3, 3'd6};
            6'd22:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd14, 3'd4, 3'd6};
            6'd23:   schedule_next = {1'b1, PRODUCT, NEXT,  SUB, MORE, 4'd15, 3'd5, 3'd6};
            6'd24:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd3,  3'd6, 3'd6};
            6'd25:   schedule_next = {1'b1, PRODUCT, FIRST, ADD, MORE, 4'd10, 3'd1, 3'd7};
            6'd26:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd11, 3'd0, 3'd7};
            6'd27:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd12, 3'd3, 3'd7};
            6'd28:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd13, 3'd2, 3'd7};
            6'd29:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd14, 3'd5, 3'd7};
            6'd30:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, MORE, 4'd15, 3'd4, 3'd7};
            6'd31:   schedule_next = {1'b1, PRODUCT, NEXT,  ADD, LAST, 4'd3,  3'd7, 3'd7};

            // squares
            6'd32:   schedule_next = {1'b1, SQUARE,  FIRST, ADD, MORE, 4'd0,  3'd0, 3'd0};
            6'd33:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd1};
            6'd34:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd2};
            6'd35:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd3};
            6'd36:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd4};
            6'd37:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd5};
            6'd38:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, MORE, 4'd0,  3'd0, 3'd6};
            6'd39:   schedule_next = {1'b1, SQUARE,  NEXT,  ADD, LAST, 4'd0,  3'd0, 3'd7};
            default: schedule_next = 15'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------

    logic           issue_valid;
    logic           issue_square;
    logic           issue_first;
    logic           issue_subtract;
    logic           issue_last;
    logic   [3:0]   issue_field;
    logic   [2:0]   issue_part;
    logic   [2:0]   issue_component;

    logic           operand_valid;
    logic           operand_square;
    logic           operand_first;
    logic           operand_subtract;
    logic           operand_last;
    logic   [2:0]   operand_component;

    logic           partial_valid;
    logic           partial_square;
    logic           partial_first;
    logic           partial_subtract;
    logic           partial_last;
    logic   [2:0]   partial_component;

    logic           product_valid;
    logic           product_square;
    logic           product_first;
    logic           product_subtract;
    logic           product_last;
    logic   [2:0]   product_component;

    logic           component_write;
    logic   [2:0]   write_component;

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= IDLE;
            issue_valid <= 1'b0;
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            component_write <= 1'b0;
            result_valid <= 1'b0;
        end else if (advance) begin
            step <= step_next;
            issue_valid <= schedule_next[14];
            operand_valid <= issue_valid;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            component_write <= product_valid & ~product_square & product_last;
            result_valid <= product_valid & product_square & product_last;
        end
    end

    assign tag_valid = (step == 6'd39);

    logic pipe_clk;

    rlm_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        issue_square <= schedule_next[13];
        issue_first <= schedule_next[12];
        issue_subtract <= schedule_next[11];
        issue_last <= schedule_next[10];
        issue_field <= schedule_next[9:6];
        issue_part <= schedule_next[5:3];
        issue_component <= schedule_next[2:0];

        operand_square <= issue_square;
        operand_first <= issue_first;
        operand_subtract <= issue_subtract;
        operand_last <= issue_last;
        operand_component <= issue_component;

        partial_square <= operand_square;
        partial_first <= operand_first;
        partial_subtract <= operand_subtract;
        partial_last <= operand_last;
        partial_component <= operand_component;

        product_square <= partial_square;
        product_first <= partial_first;
        product_subtract <= partial_subtract;
        product_last <= partial_last;
        product_component <= partial_component;

        write_component <= product_component;
    end

    // ------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------

    logic        [95:0] components;
    logic signed [11:0] square_operand;
    logic signed [17:0] weight_operand;
    logic signed [11:0] estimate_operand;
    logic signed [17:0] operand_a;
    logic signed [11:0] operand_b;

    assign square_operand = components[12*issue_component +: 12];
    assign weight_operand = weights[18*issue_field +: 18];
    assign estimate_operand = estimate[12*issue_part +: 12];

    // The operands are registered ahead of the multiplier, because the
    // 16-way field select takes about a third of a cycle.
    always_ff @(posedge pipe_clk) begin
        operand_a <= issue_square ? 18'(square_operand) : weight_operand;
        operand_b <= issue_square ? square_operand : estimate_operand;
    end

    // ------------------------------------------------------------------
    // Multiplier, two stages
    // ------------------------------------------------------------------

    // The 12-bit operand is split into a signed upper and an unsigned
    // lower half, so each stage holds one 18x6 product and one add.
    logic signed [23:0] partial_high;
    logic signed [23:0] partial_low;
    logic signed [29:0] product_sum;
    logic signed [29:0] product;

    assign product_sum = (30'(partial_high) <<< 6) + 30'(partial_low);

    // A product to subtract is stored inverted, and the accumulator adds
    // the missing one as its carry in.
    always_ff @(posedge pipe_clk) begin
        partial_high <= operand_a * $signed(operand_b[11:6]);
        partial_low <= operand_a * $signed({1'b0, operand_b[5:0]});
        product <= partial_subtract ? ~product_sum : product_sum;
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    // Products and squares share the accumulator. The sum of squares is
    // complete for exactly one cycle, while result_valid is high.
    logic               sum_clk;
    logic signed [31:0] sum;
    logic signed [31:0] sum_base;

    rlm_clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (advance & product_valid),
        .scan_en    (scan_en),
        .gated_clk  (sum_clk)
    );

    assign sum_base = product_first ? 32'sd0 : sum;

    always_ff @(posedge sum_clk) begin
        sum <= sum_base + 32'(product) + 32'(product_subtract);
    end

    assign result = sum[25:0];

    // ------------------------------------------------------------------
    // Component rounding and storage
    // ------------------------------------------------------------------

    logic signed [23:0] rounded;
    logic signed [11:0] saturated;

    assign rounded = 24'((sum + 32'sd128) >>> 8);

    always_comb begin
        if (rounded > 24'sd2047) begin
            saturated = 12'sd2047;
        end else if (rounded < -24'sd2048) begin
            saturated = -12'sd2048;
        end else begin
            saturated = rounded[11:0];
        end
    end

    for (genvar index = 0; index < 8; index++) begin : g_component
        logic component_clk;

        rlm_clock_gate u_component_gate (
            .clk        (clk),
            .enable     (advance & component_write & (write_component == index)),
            .scan_en    (scan_en),
            .gated_clk  (component_clk)
        );

        logic [11:0] value;

        always_ff @(posedge component_clk) begin
            value <= saturated;
        end

        assign components[12*index +: 12] = value;
    end

endmodule
