// ------------------------------------------------------------------
// rlm_sinr_engine.sv  Factor broadcast, RE dispatch and SINR slices
// ------------------------------------------------------------------

module rlm_sinr_engine #(
    parameter int NUM_SLICES    = 12,
    parameter int FACTOR_DEPTH  = 8
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance_next,
    input  logic            scan_en,
    input  logic            factor_valid,
    input  logic    [287:0] factor,
    input  logic    [6:0]   factor_count,
    output logic            factor_load,
    output logic            broadcast_load,
    output logic            buffer_read,
    output logic    [6:0]   buffer_read_address,
    input  logic    [127:0] buffer_read_data,
    output logic            re_dispatch,
    output logic            sinr_valid,
    output logic    [25:0]  sinr,
    output logic    [31:0]  sinr_tag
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

    localparam int SPACING      = (40 + NUM_SLICES - 1) / NUM_SLICES;
    localparam int STORED_BITS  = $clog2(FACTOR_DEPTH + 1);
    localparam int LOAD_SPACING = 38;
    localparam int LONG_COUNT   = (LOAD_SPACING - 4 + SPACING - 1) / SPACING + 1;

    localparam logic [2:0]              GAP_RELOAD  = 3'(SPACING - 1);
    localparam logic [STORED_BITS-1:0]  BANK_FULL   = STORED_BITS'(FACTOR_DEPTH);
    localparam logic [5:0]              LOAD_RELOAD = 6'(LOAD_SPACING - 1);
    localparam logic [6:0]              LONG_LIMIT  = 7'(LONG_COUNT);

    // ------------------------------------------------------------------
    // Factor bank
    // ------------------------------------------------------------------

    logic   [FACTOR_DEPTH-1:0]  write_select;
    logic   [FACTOR_DEPTH-1:0]  read_select;
    logic   [STORED_BITS-1:0]   stored;
    logic   [FACTOR_DEPTH-1:0]  bank_clk;
    logic   [287:0]             masked_factor   [FACTOR_DEPTH];
    logic   [6:0]               masked_count    [FACTOR_DEPTH];
    logic   [FACTOR_DEPTH-1:0]  masked_short;
    logic   [287:0]             oldest_factor;
    logic   [6:0]               oldest_count;
    logic                       oldest_short;

    // The ingest reserves an entry for every RB it admits, so the bank is
    // never full when a factor arrives. The full test only keeps an entry
    // from being overwritten should that rule ever be broken.
    assign factor_load = advance & factor_valid & (stored != BANK_FULL);

    for (genvar entry = 0; entry < FACTOR_DEPTH; entry++) begin : g_bank
        logic   [287:0] entry_factor;
        logic   [6:0]   entry_count;
        logic           entry_short;

        rlm_clock_gate u_bank_gate (
            .clk        (clk),
            .enable     (factor_load & write_select[entry]),
            .scan_en    (scan_en),
            .gated_clk  (bank_clk[entry])
        );

        always_ff @(posedge bank_clk[entry]) begin
            entry_factor <= factor;
            entry_count <= factor_count;
            entry_short <= (factor_count < LONG_LIMIT);
        end

        assign masked_factor[entry] = entry_factor & {288{read_select[entry]}};
        assign masked_count[entry] = entry_count & {7{read_select[entry]}};
        assign masked_short[entry] = entry_short & read_select[entry];
    end

    // Oldest entry
    always_comb begin
        oldest_factor = 288'd0;
        oldest_count = 7'd0;
        for (int entry = 0; entry < FACTOR_DEPTH; entry++) begin
            oldest_factor = oldest_factor | masked_factor[entry];
            oldest_count = oldest_count | masked_count[entry];
        end
    end

    assign oldest_short = |masked_short;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_select <= FACTOR_DEPTH'(1);
            read_select <= FACTOR_DEPTH'(1);
            stored <= '0;
        end else if (advance) begin
            if (factor_load) begin
                write_select <= {write_select[FACTOR_DEPTH-2:0], write_select[FACTOR_DEPTH-1]};
            end
            if (broadcast_load) begin
                read_select <= {read_select[FACTOR_DEPTH-2:0], read_select[FACTOR_DEPTH-1]};
            end
            stored <= stored + STORED_BITS'(factor_load) - STORED_BITS'(broadcast_load);
        end
    end

    // ------------------------------------------------------------------
    // Dispatch control
    // ------------------------------------------------------------------

    logic   [6:0]               remaining;
    logic   [2:0]               gap;
    logic                       fetched;
    logic                       copying;
    logic   [NUM_SLICES-1:0]    fetch_slice;
    logic   [NUM_SLICES-1:0]    copy_select;
    logic   [5:0]               load_wait;

    // The factor of the next RB is loaded no earlier than the cycle after
    // the last RE of the current RB was copied into its slice. That RE is
    // in flight while fetched or copying is set.
    //
    // The factor of an RB shorter than LONG_COUNT REs is also loaded no
    // earlier than 38 cycles after the previous load. Short RBs that waited
    // in the bank would otherwise start every few cycles, and their
    // occasion ends would overrun the single waiting register of the EESM.
    // Any later RB of LONG_COUNT REs or more ends its occasion at least 38
    // cycles after the end before it, so it never waits.
    assign broadcast_load = advance & (stored != '0) & (remaining == 7'd0) & ~fetched & ~copying & (~oldest_short | (load_wait == 6'd0));
    assign buffer_read = advance & (remaining != 7'd0) & (gap == 3'd0);
    assign re_dispatch = buffer_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining <= 7'd0;
            gap <= 3'd0;
            buffer_read_address <= 7'd0;
            fetched <= 1'b0;
            copying <= 1'b0;
            fetch_slice <= NUM_SLICES'(1) << (NUM_SLICES - 1);
            copy_select <= '0;
            load_wait <= 6'd0;
        end else if (advance) begin
            if (broadcast_load) begin
                remaining <= oldest_count;
            end else if (buffer_read) begin
                remaining <= remaining - 7'd1;
            end

            if (broadcast_load) begin
                load_wait <= LOAD_RELOAD;
            end else if (load_wait != 6'd0) begin
                load_wait <= load_wait - 6'd1;
            end

            if (buffer_read) begin
                gap <= GAP_RELOAD;
            end else if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end

            if (buffer_read) begin
                buffer_read_address <= buffer_read_address + 7'd1;
                fetch_slice <= {fetch_slice[NUM_SLICES-2:0], fetch_slice[NUM_SLICES-1]};
            end

            fetched <= buffer_read;
            copying <= fetched;
            copy_select <= fetched ? fetch_slice : '0;
        end
    end

    // ------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------

    logic           broadcast_clk;
    logic   [287:0] broadcast;

    rlm_clock_gate u_broadcast_gate (
        .clk        (clk),
        .enable     (broadcast_load),
        .scan_en    (scan_en),
        .gated_clk  (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
        broadcast <= oldest_factor;
    end

    // ------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------

    logic   [NUM_SLICES-1:0]    tag_valid;
    logic   [31:0]              tag         [NUM_SLICES];
    logic   [NUM_SLICES-1:0]    result_valid;
    logic   [25:0]              result      [NUM_SLICES];

    for (genvar index = 0; index < NUM_SLICES; index++) begin : g_slice
        rlm_sinr_slice u_slice (
            .clk            (clk),
            .reset          (reset),
            .advance        (advance),
            .scan_en        (scan_en),
            .load           (copy_select[index]),
            .factor         (broadcast),
            .entry          (buffer_read_data),
            .tag_valid      (tag_valid[index]),
            .tag            (tag[index]),
            .result_valid   (result_valid[index]),
            .result         (result[index])
        );
    end

    // ------------------------------------------------------------------
    // Result collection
    // ------------------------------------------------------------------

    // A slice presents its tag in its last step, before the next RE can
    // overwrite it, and its sum four cycles later. The tag is delayed to
    // meet the sum.
    logic   [31:0]  tag_selected;
    logic   [25:0]  result_selected;

    always_comb begin
        tag_selected = 32'd0;
        result_selected = 26'd0;
        for (int index = 0; index < NUM_SLICES; index++) begin
            tag_selected = tag_selected | (tag[index] & {32{tag_valid[index]}});
            result_selected = result_selected | (result[index] & {26{result_valid[index]}});
        end
    end

    logic           delay_clk;
    logic   [31:0]  tag_delay   [4];

    rlm_clock_gate u_delay_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        tag_delay[0] <= tag_selected;
        tag_delay[1] <= tag_delay[0];
        tag_delay[2] <= tag_delay[1];
        tag_delay[3] <= tag_delay[2];
    end

    // Output register
    logic output_clk;
    logic output_valid;

    rlm_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (advance & (|result_valid)),
        .scan_en    (scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        sinr <= result_selected;
        sinr_tag <= tag_delay[3];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
        end else if (advance) begin
            output_valid <= |result_valid;
        end
    end

    assign sinr_valid = output_valid & advance;

endmodule
