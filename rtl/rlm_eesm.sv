// ------------------------------------------------------------------
// rlm_eesm.sv  Exponential effective SINR per resource occasion
// ------------------------------------------------------------------

module rlm_eesm (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance_next,
    input  logic            scan_en,
    input  logic            sinr_valid,
    input  logic    [25:0]  sinr,
    input  logic    [31:0]  sinr_tag,
    output logic            result_valid,
    output logic    [31:0]  result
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

    // The 1/beta of an occasion's last RE is queued at the input, so it
    // need not travel down the term pipeline. Two entries are enough,
    // because at most two occasion ends are in the eight term stages at
    // a time.
    logic           beta_write;
    logic           beta_read;
    logic   [31:0]  end_betas;
    logic   [15:0]  end_beta;

    always_ff @(posedge clk) begin
        if (reset) begin
            beta_write <= 1'b0;
            beta_read <= 1'b0;
        end else if (advance) begin
            if (sinr_valid & sinr_tag[3]) begin
                beta_write <= ~beta_write;
            end
            if (term_valid & term_end) begin
                beta_read <= ~beta_read;
            end
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_end_beta
        logic           end_beta_clk;
        logic   [15:0]  beta;

        rlm_clock_gate u_end_beta_gate (
            .clk        (clk),
            .enable     (advance & sinr_valid & sinr_tag[3] & (beta_write == index)),
            .scan_en    (scan_en),
            .gated_clk  (end_beta_clk)
        );

        always_ff @(posedge end_beta_clk) begin
            beta <= sinr_tag[19:4];
        end

        assign end_betas[16*index +: 16] = beta;
    end

    assign end_beta = end_betas[16*beta_read +: 16];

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
    // Finished occasions
    // ------------------------------------------------------------------

    // A finished occasion waits in its own register until the dB
    // conversion is free, and then moves to the converting register, which
    // holds it for the 16 cycles of the conversion. Results therefore
    // leave in the order of the occasion ends.
    //
    // The engine keeps any three successive occasion ends at least 38
    // cycles apart, although two of them can come C cycles apart. A
    // conversion takes a new occasion every 17 cycles, at most half that
    // span, so one waiting entry is enough.
    logic           finish;
    logic           waiting_valid;
    logic           waiting_clk;
    logic   [29:0]  waiting_total;
    logic   [12:0]  waiting_count;
    logic   [15:0]  waiting_beta;
    logic   [2:0]   waiting_resource;
    logic           converting;
    logic           move;
    logic           finished_clk;
    logic   [29:0]  finished_total;
    logic   [12:0]  finished_count;
    logic   [15:0]  finished_beta;
    logic   [2:0]   finished_resource;
    logic           start;

    assign finish = term_valid & term_end;
    assign move = waiting_valid & ~start & ~converting;

    rlm_clock_gate u_waiting_gate (
        .clk        (clk),
        .enable     (advance & finish),
        .scan_en    (scan_en),
        .gated_clk  (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
        waiting_total <= sum_next;
        waiting_count <= count_next;
        waiting_beta <= end_beta;
        waiting_resource <= term_resource;
    end

    rlm_clock_gate u_finished_gate (
        .clk        (clk),
        .enable     (advance & move),
        .scan_en    (scan_en),
        .gated_clk  (finished_clk)
    );

    always_ff @(posedge finished_clk) begin
        finished_total <= waiting_total;
        finished_count <= waiting_count;
        finished_beta <= waiting_beta;
        finished_resource <= waiting_resource;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            waiting_valid <= 1'b0;
            start <= 1'b0;
        end else if (advance) begin
            waiting_valid <= finish | (waiting_valid & ~move);
            start <= move;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && advance && finish) begin
            finish_while_full: assert (!waiting_valid || move);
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
        .busy           (converting),
        .result_valid   (result_valid),
        .result         (result)
    );

endmodule
