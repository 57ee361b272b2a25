// ------------------------------------------------------------------
// rlm_ingest.sv  Input stream, configuration table and RB admission
// ------------------------------------------------------------------

module rlm_ingest #(
    parameter int NUM_SLICES    = 12,
    parameter int FACTOR_DEPTH  = 8
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance_next,
    input  logic            scan_en,

    input  logic            s_axis_tvalid,
    output logic            s_axis_tready,
    input  logic    [7:0]   s_axis_tuser,
    input  logic    [191:0] s_axis_tdata,

    output logic            re_valid,
    output logic    [79:0]  re_residual,
    output logic            re_close,
    output logic    [6:0]   rb_count,
    output logic    [8:0]   rb_slot,
    output logic    [3:0]   rb_shift,
    output logic    [15:0]  rb_loading,

    output logic            buffer_write,
    output logic    [6:0]   buffer_write_address,
    output logic    [127:0] buffer_write_data,

    input  logic            re_dispatch,
    input  logic            broadcast_load,
    input  logic            unit_idle,
    input  logic            rb_take,
    input  logic            sweep_busy,
    output logic            rb_close_accept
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
    // Admission constants
    // ------------------------------------------------------------------

    localparam int SPACING          = (40 + NUM_SLICES - 1) / NUM_SLICES;
    localparam int RESERVED_BITS    = $clog2(FACTOR_DEPTH + 1);

    localparam logic [2:0]                  GAP_RELOAD      = 3'(SPACING - 1);
    localparam logic [RESERVED_BITS-1:0]    RESERVED_LIMIT  = RESERVED_BITS'(FACTOR_DEPTH);

    // ------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------

    logic           ready;
    logic   [6:0]   count;
    logic           forced;
    logic           accept;
    logic           accept_re;
    logic           accept_close;

    // s_axis_tready comes from registers alone, because the port budgets
    // leave no room for a path from tuser. A closing RE that the
    // admission rule holds waits in the input register instead.
    assign s_axis_tready = ready & advance & ~reset;

    assign forced = (count == 7'd95);
    assign accept = s_axis_tvalid & s_axis_tready;
    assign accept_re = accept & ~s_axis_tuser[0];
    assign accept_close = accept_re & (s_axis_tuser[1] | forced);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic           beat_clk;
    logic           beat_valid;
    logic   [5:0]   beat_user;
    logic   [5:0]   beat_index;
    logic   [175:0] beat_data;
    logic           beat_close;
    logic           beat_first;
    logic   [6:0]   beat_count;
    logic           close_allowed;
    logic           beat_fire;

    rlm_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (accept),
        .scan_en    (scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_user <= s_axis_tuser[5:0];
        beat_index <= s_axis_tdata[5:0];
        beat_data <= s_axis_tdata[191:16];
        beat_close <= accept_close;
        beat_first <= (count == 7'd0);
        beat_count <= count + 7'd1;
    end

    // The beat leaves the input register when it is admitted. Only a
    // closing RE can be held.
    assign beat_fire = advance & beat_valid & (~beat_close | close_allowed);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end
        else if (accept) begin
            beat_valid <= 1'b1;
        end
        else if (beat_fire) begin
            beat_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Admission state
    // ------------------------------------------------------------------

    logic   [2:0]                   gap;
    logic   [7:0]                   used;
    logic   [7:0]                   used_next;
    logic   [1:0]                   pending;
    logic   [RESERVED_BITS-1:0]     reserved;
    logic                           close_fire;
    logic                           held_next;
    logic                           hold_free;

    assign close_fire = beat_fire & beat_close;
    assign held_next = beat_valid & ~beat_fire;

    // The RE that leaves the input register in this cycle is counted, so
    // that a beat accepted in the next cycle always finds a free entry.
    assign used_next = used + 8'(beat_fire & ~beat_user[0]) - 8'(re_dispatch);

    // A close may follow one RB that the unit has not taken yet only while
    // the unit is idle. That RB is then taken when its sums reach the hold
    // register, at the latest in the cycle in which the new sums arrive.
    assign hold_free = (pending == 2'd0) | ((pending == 2'd1) & unit_idle);

    // An admitted RB keeps a bank entry reserved until its factor moves
    // into the broadcast register. The flags are registered, so a close in
    // this cycle blocks the next one.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            close_allowed <= 1'b0;
            gap <= 3'd0;
            count <= 7'd0;
            used <= 8'd0;
            pending <= 2'd0;
            reserved <= '0;
        end
        else if (advance) begin
            ready <= ~accept & ~held_next & (gap <= 3'd1) & ~sweep_busy & ~used_next[7];
            close_allowed <= ~close_fire & hold_free & (reserved < RESERVED_LIMIT);

            if (accept) begin
                gap <= GAP_RELOAD;
            end
            else if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end

            if (accept_close) begin
                count <= 7'd0;
            end
            else if (accept_re) begin
                count <= count + 7'd1;
            end

            used <= used_next;
            pending <= pending + 2'(close_fire) - 2'(rb_take);
            reserved <= reserved + RESERVED_BITS'(close_fire) - RESERVED_BITS'(broadcast_load);
        end
    end

    // ------------------------------------------------------------------
    // Field split
    // ------------------------------------------------------------------

    logic           beat_config;
    logic           beat_re;
    logic   [2:0]   beat_resource;
    logic   [2:0]   first_resource;
    logic   [5:0]   first_index;
    logic   [2:0]   rb_resource;
    logic   [5:0]   rb_index;
    logic           occasion_end;
    logic   [95:0]  estimate;
    logic   [79:0]  residual;

    assign beat_config = beat_user[0];
    assign beat_re = beat_fire & ~beat_config;
    assign beat_resource = beat_user[5:3];
    assign occasion_end = beat_user[1] & beat_user[2];

    assign rb_resource = beat_first ? beat_resource : first_resource;
    assign rb_index = beat_first ? beat_index : first_index;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
        assign estimate[24*antenna +: 24] = beat_data[44*antenna +: 24];
        assign residual[20*antenna +: 20] = beat_data[44*antenna + 24 +: 20];
    end

    always_ff @(posedge clk) begin
        if (advance & beat_re & beat_first) begin
            first_resource <= beat_resource;
            first_index <= beat_index;
        end
    end

    // ------------------------------------------------------------------
    // Configuration table
    // ------------------------------------------------------------------

    logic   [3:0]   table_shift     [8];
    logic   [15:0]  table_loading   [8];
    logic   [15:0]  table_beta      [8];

    for (genvar entry = 0; entry < 8; entry++) begin : g_table
        always_ff @(posedge clk) begin
            if (reset) begin
                table_shift[entry] <= 4'd0;
                table_loading[entry] <= 16'd1;
                table_beta[entry] <= 16'h1000;
            end
            else if (beat_fire & beat_config & (beat_resource == 3'(entry))) begin
                table_shift[entry] <= beat_index[3:0];
                table_loading[entry] <= beat_data[15:0];
                table_beta[entry] <= beat_data[31:16];
            end
        end
    end

    // ------------------------------------------------------------------
    // RE buffer write
    // ------------------------------------------------------------------

    logic   [31:0]  tag;

    assign tag = {11'd0, beat_close, table_beta[rb_resource], occasion_end, rb_resource};

    assign buffer_write = beat_re;
    assign buffer_write_data = {tag, estimate};

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_write_address <= 7'd0;
        end
        else if (advance & beat_re) begin
            buffer_write_address <= buffer_write_address + 7'd1;
        end
    end

    assign rb_close_accept = accept_close;

    // ------------------------------------------------------------------
    // Output register to the covariance engine
    // ------------------------------------------------------------------

    logic output_clk;

    rlm_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (advance & beat_re),
        .scan_en    (scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        re_residual <= residual;
        re_close <= beat_close;
        rb_count <= beat_count;
        rb_slot <= {rb_resource, rb_index};
        rb_shift <= table_shift[rb_resource];
        rb_loading <= table_loading[rb_resource];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            re_valid <= 1'b0;
        end
        else if (advance) begin
            re_valid <= beat_re;
        end
    end

endmodule
