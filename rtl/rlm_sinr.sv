// ------------------------------------------------------------------
// rlm_sinr.sv  Interference-whitened RLM SINR estimator
// ------------------------------------------------------------------

module rlm_sinr #(
    parameter int NUM_SLICES = 10
) (
    input  logic            s_axis_tvalid,
    output logic            s_axis_tready,
    input  logic    [7:0]   s_axis_tuser,
    input  logic    [191:0] s_axis_tdata,
    output logic            m_axis_tvalid,
    input  logic            m_axis_tready,
    output logic    [31:0]  m_axis_tdata,
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic    [7:0]   scan_in,
    output logic    [7:0]   scan_out
);

    localparam int FACTOR_DEPTH = 9;

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------

    logic reset;

    always_ff @(posedge clk) begin
        reset <= ~rst_n;
    end

    // ------------------------------------------------------------------
    // Unit connections
    // ------------------------------------------------------------------

    logic           advance_next;
    logic           advance;

    logic           re_valid;
    logic   [79:0]  re_residual;
    logic           re_close;
    logic   [6:0]   rb_count;
    logic   [8:0]   rb_slot;
    logic   [3:0]   rb_shift;
    logic   [15:0]  rb_loading;
    logic           rb_close_accept;

    logic           buffer_write;
    logic   [6:0]   buffer_write_address;
    logic   [127:0] buffer_write_data;
    logic           buffer_read;
    logic   [6:0]   buffer_read_address;
    logic   [127:0] buffer_read_data;
    logic           re_dispatch;

    logic           hold_valid;
    logic   [447:0] hold_sums;
    logic   [6:0]   hold_count;
    logic   [8:0]   hold_slot;
    logic   [3:0]   hold_shift;
    logic   [15:0]  hold_loading;
    logic           rb_take;
    logic           unit_idle;
    logic           sweep_busy;

    logic           factor_valid;
    logic   [287:0] factor;
    logic   [6:0]   factor_count;
    logic           factor_load;
    logic           broadcast_load;

    logic           sinr_valid;
    logic   [25:0]  sinr;
    logic   [31:0]  sinr_tag;

    logic           result_valid;
    logic   [31:0]  result;

    // ------------------------------------------------------------------
    // Advance copy
    // ------------------------------------------------------------------

    // The RE buffer wrapper and the latency check use this copy. Every
    // unit holds its own, loaded from advance_next of u_output.
    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b1;
        end
        else begin
            advance <= advance_next;
        end
    end

    // ------------------------------------------------------------------
    // Ingest and covariance
    // ------------------------------------------------------------------

    rlm_ingest #(
        .NUM_SLICES     (NUM_SLICES),
        .FACTOR_DEPTH   (FACTOR_DEPTH)
    ) u_ingest (
        .clk                    (clk),
        .reset                  (reset),
        .advance_next           (advance_next),
        .scan_en                (scan_en),
        .s_axis_tvalid          (s_axis_tvalid),
        .s_axis_tready          (s_axis_tready),
        .s_axis_tuser           (s_axis_tuser),
        .s_axis_tdata           (s_axis_tdata),
        .re_valid               (re_valid),
        .re_residual            (re_residual),
        .re_close               (re_close),
        .rb_count               (rb_count),
        .rb_slot                (rb_slot),
        .rb_shift               (rb_shift),
        .rb_loading             (rb_loading),
        .buffer_write           (buffer_write),
        .buffer_write_address   (buffer_write_address),
        .buffer_write_data      (buffer_write_data),
        .re_dispatch            (re_dispatch),
        .broadcast_load         (broadcast_load),
        .unit_idle              (unit_idle),
        .rb_take                (rb_take),
        .sweep_busy             (sweep_busy),
        .rb_close_accept        (rb_close_accept)
    );

    rlm_cov u_cov (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (scan_en),
        .re_valid       (re_valid),
        .re_residual    (re_residual),
        .re_close       (re_close),
        .rb_count       (rb_count),
        .rb_slot        (rb_slot),
        .rb_shift       (rb_shift),
        .rb_loading     (rb_loading),
        .hold_valid     (hold_valid),
        .hold_sums      (hold_sums),
        .hold_count     (hold_count),
        .hold_slot      (hold_slot),
        .hold_shift     (hold_shift),
        .hold_loading   (hold_loading),
        .rb_take        (rb_take)
    );

    // ------------------------------------------------------------------
    // Smoothing and inversion
    // ------------------------------------------------------------------

    rlm_smooth_inv u_smooth_inv (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (scan_en),
        .hold_valid     (hold_valid),
        .hold_sums      (hold_sums),
        .hold_count     (hold_count),
        .hold_slot      (hold_slot),
        .hold_shift     (hold_shift),
        .hold_loading   (hold_loading),
        .rb_take        (rb_take),
        .unit_idle      (unit_idle),
        .sweep_busy     (sweep_busy),
        .factor_valid   (factor_valid),
        .factor         (factor),
        .factor_count   (factor_count),
        .factor_load    (factor_load)
    );

    // ------------------------------------------------------------------
    // RE buffer and SINR engine
    // ------------------------------------------------------------------

    rlm_sram_1r1w_128x64 u_buffer (
        .clk            (clk),
        .advance        (advance),
        .write          (buffer_write),
        .write_address  (buffer_write_address),
        .write_data     (buffer_write_data),
        .read           (buffer_read),
        .read_address   (buffer_read_address),
        .read_data      (buffer_read_data)
    );

    rlm_sinr_engine #(
        .NUM_SLICES     (NUM_SLICES),
        .FACTOR_DEPTH   (FACTOR_DEPTH)
    ) u_engine (
        .clk                    (clk),
        .reset                  (reset),
        .advance_next           (advance_next),
        .scan_en                (scan_en),
        .factor_valid           (factor_valid),
        .factor                 (factor),
        .factor_count           (factor_count),
        .factor_load            (factor_load),
        .broadcast_load         (broadcast_load),
        .buffer_read            (buffer_read),
        .buffer_read_address    (buffer_read_address),
        .buffer_read_data       (buffer_read_data),
        .re_dispatch            (re_dispatch),
        .sinr_valid             (sinr_valid),
        .sinr                   (sinr),
        .sinr_tag               (sinr_tag)
    );

    // ------------------------------------------------------------------
    // EESM and output
    // ------------------------------------------------------------------

    rlm_eesm u_eesm (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (scan_en),
        .sinr_valid     (sinr_valid),
        .sinr           (sinr),
        .sinr_tag       (sinr_tag),
        .result_valid   (result_valid),
        .result         (result)
    );

    rlm_output u_output (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .result_valid   (result_valid),
        .result         (result),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .advance_next   (advance_next)
    );

    // ------------------------------------------------------------------
    // Factor latency
    // ------------------------------------------------------------------

    // Advancing cycles from the port transfer of an RB's closing RE to the
    // load of its factor into the broadcast register. The bench reads
    // latency at every stamp_pop. Sixteen stamps cover the input register,
    // the bank and the RBs between close and admission.
    logic   [15:0]  advancing_cycles;
    logic   [15:0]  stamp           [16];
    logic   [3:0]   stamp_write;
    logic   [3:0]   stamp_read;
    logic   [4:0]   stamp_count;
    logic           stamp_push;
    logic           stamp_pop;
    logic   [15:0]  latency;

    assign stamp_push = advance & rb_close_accept;
    assign stamp_pop = advance & broadcast_load;
    assign latency = advancing_cycles - stamp[stamp_read];

    always_ff @(posedge clk) begin
        if (reset) begin
            advancing_cycles <= 16'd0;
            stamp_write <= 4'd0;
            stamp_read <= 4'd0;
            stamp_count <= 5'd0;
        end
        else if (advance) begin
            advancing_cycles <= advancing_cycles + 16'd1;
            if (stamp_push) begin
                stamp[stamp_write] <= advancing_cycles;
                stamp_write <= stamp_write + 4'd1;
            end
            if (stamp_pop) begin
                stamp_read <= stamp_read + 4'd1;
            end
            stamp_count <= stamp_count + 5'(stamp_push) - 5'(stamp_pop);
        end
    end

    always @(posedge clk) begin
        if (!reset && stamp_pop) begin
            assert (stamp_count != 5'd0)
            else $error("broadcast load without an accepted RB close");
        end
        if (!reset && stamp_push) begin
            assert (stamp_count != 5'd16)
            else $error("more than 16 RBs between close and broadcast load");
        end
    end

endmodule
