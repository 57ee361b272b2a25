// ------------------------------------------------------------------
// rlm_eesm.sv  Exponential effective SINR per resource occasion
// ------------------------------------------------------------------

module rlm_eesm (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            sinr_valid,
    input  logic    [25:0]  sinr,
    input  logic    [31:0]  sinr_tag,
    output logic            result_valid,
    output logic    [31:0]  result
);

    localparam logic [12:0] COUNT_CAP = 13'd8191;

    // ------------------------------------------------------------------
    // Exp term
    // ------------------------------------------------------------------

    logic           term_valid;
    logic   [16:0]  term;
    logic   [2:0]   term_resource;
    logic           term_end;
    logic   [2:0]   next_resource;

    rlm_eesm_term u_term (
        .clk            (clk),
        .reset          (reset),
        .advance        (advance),
        .scan_en        (scan_en),
        .sinr_valid     (sinr_valid),
        .sinr           (sinr),
        .beta_inverse   (sinr_tag[19:4]),
        .resource       (sinr_tag[2:0]),
        .occasion_end   (sinr_tag[3]),
        .term_valid     (term_valid),
        .term           (term),
        .term_resource  (term_resource),
        .term_end       (term_end),
        .next_resource  (next_resource)
    );

    // The 1/beta of an occasion's last RE is kept from the input, so it
    // need not travel down the term pipeline. Occasion ends are at least
    // one RB apart, much longer than the pipeline.
    logic           end_beta_clk;
    logic   [15:0]  end_beta;

    rlm_clock_gate u_end_beta_gate (
        .clk        (clk),
        .enable     (advance & sinr_valid & sinr_tag[3]),
        .scan_en    (scan_en),
        .gated_clk  (end_beta_clk)
    );

    always_ff @(posedge end_beta_clk) begin
        end_beta <= sinr_tag[19:4];
    end

    // ------------------------------------------------------------------
    // Sums and counts per resource
    // ------------------------------------------------------------------

    logic   [239:0] sums;
    logic   [103:0] counts;
    logic   [29:0]  sum_current;
    logic   [12:0]  count_current;
    logic           counting;
    logic   [29:0]  sum_next;
    logic   [12:0]  count_next;

    // The sum and count of a resource are read one cycle ahead of its
    // term, which keeps the read select out of the add. REs are at least
    // two cycles apart, so the read always follows the previous update.
    logic read_clk;

    rlm_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        sum_current <= sums[30*next_resource +: 30];
        count_current <= counts[13*next_resource +: 13];
    end

    assign counting = (count_current != COUNT_CAP);
    assign sum_next = counting ? sum_current + 30'(term) : sum_current;
    assign count_next = counting ? count_current + 13'd1 : count_current;

    // Reset and the end of an occasion both clear the resource's sum and
    // count. Reset must act whether or not the pipeline advances.
    for (genvar index = 0; index < 8; index++) begin : g_resource
        logic           select;
        logic           clear;
        logic           account_clk;
        logic   [29:0]  sum;
        logic   [12:0]  count;

        assign select = term_valid & (term_resource == index) & (counting | term_end);
        assign clear = reset | term_end;

        rlm_clock_gate u_account_gate (
            .clk        (clk),
            .enable     (reset | (advance & select)),
            .scan_en    (scan_en),
            .gated_clk  (account_clk)
        );

        always_ff @(posedge account_clk) begin
            sum <= clear ? 30'd0 : sum_next;
            count <= clear ? 13'd0 : count_next;
        end

        assign sums[30*index +: 30] = sum;
        assign counts[13*index +: 13] = count;
    end

    // ------------------------------------------------------------------
    // Finished occasion
    // ------------------------------------------------------------------

    // A finished occasion is held apart from the sums, so the next RE of
    // the same resource can be summed while the dB conversion runs.
    logic           finish;
    logic           finished_clk;
    logic   [29:0]  finished_total;
    logic   [12:0]  finished_count;
    logic   [15:0]  finished_beta;
    logic   [2:0]   finished_resource;
    logic           start;

    assign finish = advance & term_valid & term_end;

    rlm_clock_gate u_finished_gate (
        .clk        (clk),
        .enable     (finish),
        .scan_en    (scan_en),
        .gated_clk  (finished_clk)
    );

    always_ff @(posedge finished_clk) begin
        finished_total <= sum_next;
        finished_count <= count_next;
        finished_beta <= end_beta;
        finished_resource <= term_resource;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            start <= 1'b0;
        end else if (advance) begin
            start <= term_valid & term_end;
        end
    end

    // ------------------------------------------------------------------
    // dB conversion
    // ------------------------------------------------------------------

    rlm_eesm_db u_db (
        .clk            (clk),
        .reset          (reset),
        .advance        (advance),
        .scan_en        (scan_en),
        .start          (start),
        .total          (finished_total),
        .count          (finished_count),
        .beta_inverse   (finished_beta),
        .resource       (finished_resource),
        .result_valid   (result_valid),
        .result         (result)
    );

endmodule
