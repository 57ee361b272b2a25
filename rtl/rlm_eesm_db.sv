// ------------------------------------------------------------------
// rlm_eesm_db.sv  Effective SINR in dB of a finished occasion
// ------------------------------------------------------------------

module rlm_eesm_db (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            start,
    input  logic    [29:0]  total,
    input  logic    [12:0]  count,
    input  logic    [15:0]  beta_inverse,
    input  logic    [2:0]   resource,
    output logic            busy,
    output logic            result_valid,
    output logic    [31:0]  result
);

    localparam logic [4:0]          IDLE = 5'd31;
    localparam logic signed [15:0]  HIGH = 16'sh7FFF;
    localparam logic signed [15:0]  LOW  = 16'sh8000;

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // Phase 0 to 2 issue log2 of the count, the sum and 1/beta, phase 8
    // log2 of y. The logarithm leaves the unit four phases after issue.
    logic   [4:0]   phase;
    logic           done;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= IDLE;
            done <= 1'b0;
        end else if (advance) begin
            if (start) begin
                phase <= 5'd0;
            end else if (phase == 5'd14) begin
                phase <= IDLE;
            end else if (phase != IDLE) begin
                phase <= phase + 5'd1;
            end
            done <= (phase == 5'd14);
        end
    end

    assign busy = (phase != IDLE);
    assign result_valid = done & advance;

    // The caller starts a conversion only when the previous one is done.
    always_ff @(posedge clk) begin
        if (!reset && advance && start) begin
            start_while_busy: assert (phase == IDLE);
        end
    end

    // ------------------------------------------------------------------
    // Shared logarithm
    // ------------------------------------------------------------------

    logic   [29:0]  log_operand;
    logic   [20:0]  logarithm;
    logic   [20:0]  y;

    always_comb begin
        case (phase)
            5'd0:    log_operand = 30'(count);
            5'd1:    log_operand = total;
            5'd2:    log_operand = 30'(beta_inverse);
            default: log_operand = 30'(y);
        endcase
    end

    rlm_eesm_log2 u_log2 (
        .clk        (clk),
        .advance    (advance),
        .scan_en    (scan_en),
        .operand    (log_operand),
        .logarithm  (logarithm)
    );

    // ------------------------------------------------------------------
    // Captured logarithms and the mean
    // ------------------------------------------------------------------

    logic               count_clk;
    logic               mean_clk;
    logic               beta_clk;
    logic   [20:0]      log_count;
    logic signed [21:0] mean;
    logic   [21:0]      log_beta;

    rlm_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (advance & (phase == 5'd4)),
        .scan_en    (scan_en),
        .gated_clk  (count_clk)
    );

    rlm_clock_gate u_mean_gate (
        .clk        (clk),
        .enable     (advance & (phase == 5'd5)),
        .scan_en    (scan_en),
        .gated_clk  (mean_clk)
    );

    rlm_clock_gate u_beta_gate (
        .clk        (clk),
        .enable     (advance & (phase == 5'd6)),
        .scan_en    (scan_en),
        .gated_clk  (beta_clk)
    );

    always_ff @(posedge count_clk) begin
        log_count <= logarithm;
    end

    // -log2 of the mean exp term: log2(count) + 16 - log2(sum)
    always_ff @(posedge mean_clk) begin
        mean <= $signed({1'b0, log_count}) + 22'sh100000 - $signed({1'b0, logarithm});
    end

    // The 4 of the level is added here, which leaves a two-input subtract
    // for the level itself.
    always_ff @(posedge beta_clk) begin
        log_beta <= 22'(logarithm) + 22'h40000;
    end

    // ------------------------------------------------------------------
    // y = mean ln(2), two stages
    // ------------------------------------------------------------------

    // ln(2) in Q16 is 45426 = (11 * 64 + 5) * 64 + 50. The product only
    // counts when the mean is positive, which is checked at the end.
    logic           pipe_clk;
    logic   [24:0]  ln_high;
    logic   [23:0]  ln_middle;
    logic   [26:0]  ln_low;
    logic   [36:0]  ln_sum;

    rlm_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        ln_high <= mean[20:0] * 4'd11;
        ln_middle <= 24'({mean[20:0], 2'b00}) + 24'(mean[20:0]);
        ln_low <= mean[20:0] * 6'd50;
    end

    assign ln_sum = {ln_high, 12'd0} + {7'd0, ln_middle, 6'd0} + 37'(ln_low) + 37'd32768;

    logic y_clk;

    rlm_clock_gate u_y_gate (
        .clk        (clk),
        .enable     (advance & (phase == 5'd7)),
        .scan_en    (scan_en),
        .gated_clk  (y_clk)
    );

    always_ff @(posedge y_clk) begin
        y <= ln_sum[36:16];
    end

    // ------------------------------------------------------------------
    // Level and dB, two stages
    // ------------------------------------------------------------------

    // level = log2(y) - 4 - log2(1/beta), with the 16 of the Q16 exp sum
    // and the 12 fraction bits of 1/beta folded into the 4. 10 log10(2)
    // in Q16 is 197283 = (48 * 64 + 10) * 64 + 35. Bits 6:0 of the low
    // product are alone in their columns of the sum (db_middle is even)
    // and carry into nothing, so they are not registered.
    logic signed [21:0] level;
    logic signed [27:0] db_high;
    logic signed [25:0] db_middle;
    logic signed [27:0] low_product;
    logic signed [27:7] db_low;
    logic signed [39:0] db_sum;

    assign low_product = level * $signed(7'd35);

    always_ff @(posedge pipe_clk) begin
        level <= $signed({1'b0, logarithm}) - $signed(log_beta);
        db_high <= level * $signed(7'd48);
        db_middle <= (26'(level) <<< 3) + (26'(level) <<< 1);
        db_low <= low_product[27:7];
    end

    assign db_sum = {db_high, 12'd0} + (40'(db_middle) <<< 6) + 40'($signed({db_low, 7'd0})) + 40'sh8000000;

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    logic               result_clk;
    logic signed [15:0] db;

    // The dB value is at most about 1,000 in magnitude, so the 16-bit
    // saturation of the model never acts and is left out.
    always_comb begin
        if (total == 30'd0) begin
            db = HIGH;
        end else if (beta_inverse == 16'd0 || count == 13'd0 || mean <= 22'sd0 || y == 21'd0) begin
            db = LOW;
        end else begin
            db = 16'(db_sum >>> 28);
        end
    end

    rlm_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (advance & (phase == 5'd14)),
        .scan_en    (scan_en),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= {count, resource, db};
    end

endmodule
