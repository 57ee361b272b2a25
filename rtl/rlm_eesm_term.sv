// ------------------------------------------------------------------
// rlm_eesm_term.sv  Exponential term of one RE
// ------------------------------------------------------------------

module rlm_eesm_term (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            sinr_valid,
    input  logic    [25:0]  sinr,
    input  logic    [15:0]  beta_inverse,
    input  logic    [2:0]   resource,
    input  logic            occasion_end,
    output logic            term_valid,
    output logic    [16:0]  term,
    output logic    [2:0]   term_resource,
    output logic            term_end,
    output logic    [2:0]   next_resource
);

    localparam int STAGES = 8;

    logic pipe_clk;

    rlm_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (pipe_clk)
    );

    // ------------------------------------------------------------------
    // Valid, resource and end flag along the pipeline
    // ------------------------------------------------------------------

    logic   [STAGES-1:0]    valid;
    logic   [2:0]           resources   [STAGES];
    logic   [STAGES-1:0]    ends;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else if (advance) begin
            valid <= {valid[STAGES-2:0], sinr_valid};
        end
    end

    always_ff @(posedge pipe_clk) begin
        resources[0] <= resource;
        ends[0] <= occasion_end;
        for (int stage = 1; stage < STAGES; stage++) begin
            resources[stage] <= resources[stage-1];
            ends[stage] <= ends[stage-1];
        end
    end

    assign term_valid = valid[STAGES-1];
    assign term_resource = resources[STAGES-1];
    assign term_end = ends[STAGES-1];
    assign next_resource = resources[STAGES-2];

    // ------------------------------------------------------------------
    // x = SINR / beta, two stages
    // ------------------------------------------------------------------

    logic   [33:0]  scale_high;
    logic   [33:0]  scale_low;
    logic   [41:0]  scaled;
    logic   [27:0]  x_rounded;
    logic   [19:0]  x;

    always_ff @(posedge pipe_clk) begin
        scale_high <= sinr * beta_inverse[15:8];
        scale_low <= sinr * beta_inverse[7:0];
    end

    assign scaled = {scale_high, 8'd0} + 42'(scale_low) + 42'd8192;
    assign x_rounded = scaled[41:14];

    always_ff @(posedge pipe_clk) begin
        x <= (x_rounded > 28'hFFFFF) ? 20'hFFFFF : x_rounded[19:0];
    end

    // ------------------------------------------------------------------
    // u = x log2(e), two stages
    // ------------------------------------------------------------------

    // log2(e) in Q16 is 94548 = (23 * 64 + 5) * 64 + 5 * 4, so the low
    // term is log_middle shifted by two, and bit 0 of x * 23 is x[0] like
    // log_middle[0]. Both are wired from log_middle instead of registered,
    // because synthesis merges equal flops and the RTL comparison then
    // finds no partner for the copy.
    logic   [24:0]  high_product;
    logic   [24:1]  log_high;
    logic   [22:0]  log_middle;
    logic   [36:0]  exponent;
    logic   [20:0]  u;

    assign high_product = x * 5'd23;

    always_ff @(posedge pipe_clk) begin
        log_high <= high_product[24:1];
        log_middle <= x * 3'd5;
    end

    assign exponent = {log_high, log_middle[0], 12'd0} + {8'd0, log_middle, 6'd0} + {12'd0, log_middle, 2'd0} + 37'd32768;

    always_ff @(posedge pipe_clk) begin
        u <= exponent[36:16];
    end

    // ------------------------------------------------------------------
    // 2^-u by table interpolation, three stages
    // ------------------------------------------------------------------

    logic   [16:0]          table_base;
    logic signed [10:0]     table_slope;
    logic   [16:0]          base;
    logic signed [10:0]     slope;
    logic   [5:0]           weight;
    logic   [4:0]           shift;
    logic                   vanish;

    rlm_exp_rom u_exp_rom (
        .index  (u[11:6]),
        .base   (table_base),
        .slope  (table_slope)
    );

    always_ff @(posedge pipe_clk) begin
        base <= table_base;
        slope <= table_slope;
        weight <= u[5:0];
        shift <= u[16:12];
        vanish <= (u[20:12] >= 9'd17);
    end

    logic   [16:0]          interpolation_base;
    logic signed [16:0]     interpolation;
    logic   [4:0]           interpolation_shift;
    logic                   interpolation_vanish;

    always_ff @(posedge pipe_clk) begin
        interpolation_base <= base;
        interpolation <= slope * $signed({1'b0, weight});
        interpolation_shift <= shift;
        interpolation_vanish <= vanish;
    end

    logic signed [16:0]     correction;
    logic   [16:0]          value;
    logic   [4:0]           value_shift;
    logic                   value_vanish;

    assign correction = (interpolation + 17'sd32) >>> 6;

    always_ff @(posedge pipe_clk) begin
        value <= interpolation_base + correction;
        value_shift <= interpolation_shift;
        value_vanish <= interpolation_vanish;
    end

    // ------------------------------------------------------------------
    // Rounding shift by the integer part of u
    // ------------------------------------------------------------------

    // value >> (shift - 1), plus one, halved: the same as adding half an
    // LSB of the result before the shift.
    logic   [16:0]  partial;
    logic   [17:0]  halved;

    assign partial = value >> (value_shift - 5'd1);
    assign halved = 18'(partial) + 18'd1;

    always_ff @(posedge pipe_clk) begin
        if (value_vanish) begin
            term <= 17'd0;
        end else if (value_shift == 5'd0) begin
            term <= value;
        end else begin
            term <= halved[17:1];
        end
    end

endmodule
