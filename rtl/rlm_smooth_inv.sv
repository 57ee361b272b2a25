// ------------------------------------------------------------------
// rlm_smooth_inv.sv  Covariance smoothing and inverse Cholesky factor
// ------------------------------------------------------------------

module rlm_smooth_inv (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance_next,
    input  logic            scan_en,
    input  logic            hold_valid,
    input  logic    [447:0] hold_sums,
    input  logic    [6:0]   hold_count,
    input  logic    [8:0]   hold_slot,
    input  logic    [3:0]   hold_shift,
    input  logic    [15:0]  hold_loading,
    output logic            rb_take,
    output logic            unit_idle,
    output logic            sweep_busy,
    output logic            factor_valid,
    output logic    [287:0] factor,
    output logic    [6:0]   factor_count,
    input  logic            factor_load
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

    localparam logic [5:0]  TAKE_SPACING = 6'd38;
    localparam logic [49:0] HALF         = 50'd65536;

    // ------------------------------------------------------------------
    // Sequence control
    // ------------------------------------------------------------------

    // step[c] is set in the c-th cycle after the take. The schedule below
    // is written in these cycle numbers. The last step holds until the
    // output register is free.
    logic [33:1] step;
    logic [33:1] step_next;
    logic        idle;
    logic        idle_next;
    logic        transfer;
    logic        take;
    logic [5:0]  gap;
    logic [5:0]  gap_next;
    logic        sweep_active;
    logic        sweep_next;
    logic [7:0]  sweep_address;
    logic [7:0]  sweep_address_next;

    assign transfer = step[33] & (~factor_valid | factor_load);
    assign take = hold_valid & idle & ~reset;
    assign rb_take = take & advance;
    assign sweep_busy = sweep_active;

    always_comb begin
        step_next = {step[32:1], take};
        step_next[33] = step[32] | (step[33] & ~transfer);
    end

    always_comb begin
        if (take) begin
            gap_next = TAKE_SPACING - 6'd1;
        end else if (gap != 6'd0) begin
            gap_next = gap - 6'd1;
        end else begin
            gap_next = 6'd0;
        end
    end

    // History sweep after reset
    assign sweep_next = sweep_active & (sweep_address != 8'hFF);
    assign sweep_address_next = sweep_address + {7'd0, sweep_active};

    // The idle flag is registered from the next state, so the take and
    // the ingest admission see no wide OR of the steps.
    assign idle_next = ~sweep_next & (gap_next == 6'd0) & ~(|step_next);
    assign unit_idle = idle;

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= '0;
            gap <= 6'd0;
            factor_valid <= 1'b0;
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
            idle <= 1'b0;
        end else if (advance) begin
            step <= step_next;
            gap <= gap_next;
            sweep_active <= sweep_next;
            sweep_address <= sweep_address_next;
            idle <= idle_next;
            if (transfer) begin
                factor_valid <= 1'b1;
            end else if (factor_load) begin
                factor_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // RB capture at the take
    // ------------------------------------------------------------------

    logic [17:0] recip_next;
    logic [32:0] offset_next;

    rlm_recip_rom u_recip (
        .count  (hold_count),
        .recip  (recip_next)
    );

    // Rounding of the mean, of the 2**-k step and of the final 16 bits,
    // plus the +1 of the inverted history row, as one constant.
    always_comb begin
        offset_next = 33'h1000 + (33'h10000 << hold_shift) + 33'h20000;
        if (hold_shift != 4'd0) begin
            offset_next = offset_next + (33'h1000 << hold_shift);
        end
    end

    logic                 capture_clk;
    logic                 sums_clk;
    logic                 constants_clk;
    logic                 mean_phase;
    logic                 sums_load;
    logic [15:0][27:0]    sums;
    logic [17:0]          recip;
    logic [3:0]           shift;
    logic [15:0]          loading;
    logic [8:0]           slot;
    logic [6:0]           count;
    logic [32:0]          mean_offset;

    rlm_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (advance & take),
        .scan_en    (scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        shift <= hold_shift;
        loading <= hold_loading;
        slot <= hold_slot;
        count <= hold_count;
    end

    // The sums shift down by one group of four after each mean step, so
    // the trees always read group 0 and the register is clear after the
    // mean, as the operand OR below requires.
    rlm_clock_gate u_sums_gate (
        .clk        (clk),
        .enable     (advance & (take | mean_phase)),
        .scan_en    (scan_en),
        .gated_clk  (sums_clk)
    );

    // The shift select is a flop of its own, the complement of mean_phase,
    // which keeps its 448 loads off mean_phase.
    always_ff @(posedge clk) begin
        if (reset) begin
            sums_load <= 1'b1;
        end else if (advance) begin
            sums_load <= ~(|step_next[5:2]);
        end
    end

    always_ff @(posedge sums_clk) begin
        if (sums_load) begin
            sums <= hold_sums;
        end else begin
            sums <= {112'd0, sums[15:4]};
        end
    end

    // The reciprocal and the rounding constant are cleared after the mean
    // for the same reason.
    rlm_clock_gate u_constants_gate (
        .clk        (clk),
        .enable     (advance & (take | step[5])),
        .scan_en    (scan_en),
        .gated_clk  (constants_clk)
    );

    always_ff @(posedge constants_clk) begin
        if (step[5]) begin
            recip <= '0;
            mean_offset <= '0;
        end else begin
            recip <= recip_next;
            mean_offset <= offset_next;
        end
    end

    // ------------------------------------------------------------------
    // History memory
    // ------------------------------------------------------------------

    logic [15:0][15:0] stored;
    logic [15:0][15:0] history;
    logic              write_back;

    assign write_back = step[8];

    rlm_sram_1rw_256x128 u_history (
        .clk        (clk),
        .advance    (advance),
        .request    ((sweep_active & ~reset) | take | write_back),
        .write      (sweep_active | write_back),
        .sweep      (sweep_active),
        .slot       (sweep_active ? {1'b0, sweep_address} : (write_back ? slot : hold_slot)),
        .write_data (stored & {256{~sweep_active}}),
        .read_data  (history)
    );

    // ------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------

    // Kinds of pair operation, one bit per pair. Splits multiply a complex
    // value by a real one on both trees. The others are dot products on
    // the first adder: re(X conj Y), im(X conj Y), re(XY) and im(XY).
    logic [3:0] mean_group;
    logic [1:0] split_scaled;
    logic [1:0] split_weight;
    logic [1:0] split_negated;
    logic [1:0] conj_real_one;
    logic [1:0] conj_real_two;
    logic [1:0] conj_imag;
    logic [1:0] product_real;
    logic [1:0] product_imag;
    logic [1:0] split;
    logic [1:0] conj_real;
    logic [1:0] dot;
    logic [1:0] issue;
    logic [1:0] swap_x;
    logic [1:0] negate_first;
    logic [1:0] negate_second;

    // Operand picks are decoded a cycle early and registered
    logic pick_x0_a10;
    logic pick_x0_a30;
    logic pick_x0_l20;
    logic pick_x0_l30;
    logic pick_x0_numerator_a;
    logic pick_x0_l21;
    logic pick_x0_l31;
    logic pick_x0_partial21;
    logic pick_x0_l32;
    logic pick_x0_partial30;
    logic pick_x0_partial32;
    logic pick_y0_root;
    logic pick_y0_l10;
    logic pick_y0_l30;
    logic pick_y0_l20;
    logic pick_y0_l21;
    logic pick_y0_w10;
    logic pick_y0_quarter1;
    logic pick_y0_w20;
    logic pick_y0_w20_swapped;
    logic pick_y0_quarter2;
    logic pick_addend0_diagonal1;
    logic pick_addend0_element9;
    logic pick_addend0_element13;
    logic pick_addend0_diagonal3;
    logic pick_addend0_element15;
    logic pick_addend0_sum_d2;
    logic pick_addend0_sum_32_imag;
    logic pick_addend0_sum_w20_imag;
    logic pick_addend0_sum_d3;
    logic pick_addend0_exact;
    logic pick_x1_a20;
    logic pick_x1_l20;
    logic pick_x1_l30;
    logic pick_x1_l10;
    logic pick_x1_numerator_b;
    logic pick_x1_l31;
    logic pick_x1_l21;
    logic pick_x1_partial20;
    logic pick_x1_l32;
    logic pick_x1_partial31;
    logic pick_y1_root;
    logic pick_y1_l10;
    logic pick_y1_l20;
    logic pick_y1_quarter0;
    logic pick_y1_w10;
    logic pick_y1_w10_swapped;
    logic pick_y1_l31;
    logic pick_y1_w21;
    logic pick_addend1_element8;
    logic pick_addend1_element12;
    logic pick_addend1_diagonal2;
    logic pick_addend1_element14;
    logic pick_addend1_sum_32_real;
    logic pick_addend1_sum_d3;
    logic pick_addend1_sum_w30_real;
    logic pick_addend1_sum_w30_imag;
    logic pick_addend1_sum_w31_real;
    logic pick_addend1_sum_w31_imag;
    logic pick_addend1_exact;

    // Picks of the forwarding copies
    logic pick_x0_forward0;
    logic pick_x0_forward1;
    logic pick_x1_forward0;
    logic pick_x1_forward1;
    logic pick_y0_forward0;
    logic pick_y1_forward0;

    // Kinds one pair never runs
    assign conj_real_one[0] = 1'b0;
    assign conj_imag[1] = 1'b0;

    // Kind and operand decode for the next cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            mean_phase <= 1'b0;
            mean_group <= 4'd0;
            conj_imag[0] <= 1'b0;
            conj_real_one[1] <= 1'b0;
            conj_real_two[0] <= 1'b0;
            conj_real_two[1] <= 1'b0;
            product_imag[0] <= 1'b0;
            product_imag[1] <= 1'b0;
            product_real[0] <= 1'b0;
            product_real[1] <= 1'b0;
            split_negated[0] <= 1'b0;
            split_negated[1] <= 1'b0;
            split_scaled[0] <= 1'b0;
            split_scaled[1] <= 1'b0;
            split_weight[0] <= 1'b0;
            split_weight[1] <= 1'b0;
            pick_x0_a10 <= 1'b0;
            pick_x0_a30 <= 1'b0;
            pick_x0_l20 <= 1'b0;
            pick_x0_l30 <= 1'b0;
            pick_x0_numerator_a <= 1'b0;
            pick_x0_l21 <= 1'b0;
            pick_x0_l31 <= 1'b0;
            pick_x0_partial21 <= 1'b0;
            pick_x0_l32 <= 1'b0;
            pick_x0_partial30 <= 1'b0;
            pick_x0_partial32 <= 1'b0;
            pick_y0_root <= 1'b0;
            pick_y0_l10 <= 1'b0;
            pick_y0_l30 <= 1'b0;
            pick_y0_l20 <= 1'b0;
            pick_y0_l21 <= 1'b0;
            pick_y0_w10 <= 1'b0;
            pick_y0_quarter1 <= 1'b0;
            pick_y0_w20 <= 1'b0;
            pick_y0_w20_swapped <= 1'b0;
            pick_y0_quarter2 <= 1'b0;
            pick_addend0_diagonal1 <= 1'b0;
            pick_addend0_element9 <= 1'b0;
            pick_addend0_element13 <= 1'b0;
            pick_addend0_diagonal3 <= 1'b0;
            pick_addend0_element15 <= 1'b0;
            pick_addend0_sum_d2 <= 1'b0;
            pick_addend0_sum_32_imag <= 1'b0;
            pick_addend0_sum_w20_imag <= 1'b0;
            pick_addend0_sum_d3 <= 1'b0;
            pick_addend0_exact <= 1'b0;
            pick_x1_a20 <= 1'b0;
            pick_x1_l20 <= 1'b0;
            pick_x1_l30 <= 1'b0;
            pick_x1_l10 <= 1'b0;
            pick_x1_numerator_b <= 1'b0;
            pick_x1_l31 <= 1'b0;
            pick_x1_l21 <= 1'b0;
            pick_x1_partial20 <= 1'b0;
            pick_x1_l32 <= 1'b0;
            pick_x1_partial31 <= 1'b0;
            pick_y1_root <= 1'b0;
            pick_y1_l10 <= 1'b0;
            pick_y1_l20 <= 1'b0;
            pick_y1_quarter0 <= 1'b0;
            pick_y1_w10 <= 1'b0;
            pick_y1_w10_swapped <= 1'b0;
            pick_y1_l31 <= 1'b0;
            pick_y1_w21 <= 1'b0;
            pick_addend1_element8 <= 1'b0;
            pick_addend1_element12 <= 1'b0;
            pick_addend1_diagonal2 <= 1'b0;
            pick_addend1_element14 <= 1'b0;
            pick_addend1_sum_32_real <= 1'b0;
            pick_addend1_sum_d3 <= 1'b0;
            pick_addend1_sum_w30_real <= 1'b0;
            pick_addend1_sum_w30_imag <= 1'b0;
            pick_addend1_sum_w31_real <= 1'b0;
            pick_addend1_sum_w31_imag <= 1'b0;
            pick_addend1_exact <= 1'b0;
            pick_x0_forward0 <= 1'b0;
            pick_x0_forward1 <= 1'b0;
            pick_x1_forward0 <= 1'b0;
            pick_x1_forward1 <= 1'b0;
            pick_y0_forward0 <= 1'b0;
            pick_y1_forward0 <= 1'b0;
        end else if (advance) begin
            mean_phase <= |step_next[5:2];
            mean_group <= step_next[5:2];
            split_scaled[0] <= step_next[9] | step_next[10] | step_next[16] | step_next[23];
            split_weight[0] <= step_next[21] | step_next[22] | step_next[28];
            split_negated[0] <= step_next[17] | step_next[24] | step_next[30] | step_next[31];
            conj_real_two[0] <= step_next[11] | step_next[14] | step_next[18] | step_next[25];
            conj_imag[0] <= step_next[12] | step_next[13] | step_next[15] | step_next[19];
            product_real[0] <= step_next[26];
            product_imag[0] <= step_next[20] | step_next[27];
            split_scaled[1] <= step_next[9] | step_next[16];
            split_weight[1] <= step_next[15] | step_next[17] | step_next[21];
            split_negated[1] <= step_next[23] | step_next[30];
            conj_real_one[1] <= step_next[11] | step_next[12] | step_next[14] | step_next[18];
            conj_real_two[1] <= step_next[13] | step_next[20];
            product_real[1] <= step_next[19] | step_next[24] | step_next[26];
            product_imag[1] <= step_next[25] | step_next[27];
            pick_x0_a10 <= step_next[9];
            pick_x0_a30 <= step_next[10];
            pick_x0_l20 <= step_next[12];
            pick_x0_l30 <= step_next[13] | step_next[14] | step_next[15];
            pick_x0_numerator_a <= step_next[16] | step_next[23];
            pick_x0_l21 <= step_next[20] | step_next[21];
            pick_x0_l31 <= step_next[19] | step_next[22];
            pick_x0_partial21 <= step_next[24];
            pick_x0_l32 <= step_next[26] | step_next[27] | step_next[28];
            pick_x0_partial30 <= step_next[30];
            pick_x0_partial32 <= step_next[31];
            pick_y0_root <= step_next[9] | step_next[10] | step_next[16] | step_next[17] | step_next[23] | step_next[24] | step_next[30] | step_next[31];
            pick_y0_l10 <= step_next[12] | step_next[13];
            pick_y0_l30 <= step_next[14];
            pick_y0_l20 <= step_next[15];
            pick_y0_l21 <= step_next[19];
            pick_y0_w10 <= step_next[20];
            pick_y0_quarter1 <= step_next[21] | step_next[22];
            pick_y0_w20 <= step_next[26];
            pick_y0_w20_swapped <= step_next[27];
            pick_y0_quarter2 <= step_next[28];
            pick_addend0_diagonal1 <= step_next[11];
            pick_addend0_element9 <= step_next[12];
            pick_addend0_element13 <= step_next[13];
            pick_addend0_diagonal3 <= step_next[14];
            pick_addend0_element15 <= step_next[15];
            pick_addend0_sum_d2 <= step_next[18];
            pick_addend0_sum_32_imag <= step_next[19];
            pick_addend0_sum_w20_imag <= step_next[20];
            pick_addend0_sum_d3 <= step_next[25];
            pick_addend0_exact <= step_next[26] | step_next[27];
            pick_x1_a20 <= step_next[9];
            pick_x1_l20 <= step_next[13] | step_next[17];
            pick_x1_l30 <= step_next[14] | step_next[21];
            pick_x1_l10 <= step_next[15];
            pick_x1_numerator_b <= step_next[16];
            pick_x1_l31 <= step_next[20] | step_next[24] | step_next[25];
            pick_x1_l21 <= step_next[19];
            pick_x1_partial20 <= step_next[23];
            pick_x1_l32 <= step_next[26] | step_next[27];
            pick_x1_partial31 <= step_next[30];
            pick_y1_root <= step_next[9] | step_next[16] | step_next[23] | step_next[30];
            pick_y1_l10 <= step_next[12];
            pick_y1_l20 <= step_next[13] | step_next[14];
            pick_y1_quarter0 <= step_next[15] | step_next[17] | step_next[21];
            pick_y1_w10 <= step_next[24];
            pick_y1_w10_swapped <= step_next[25];
            pick_y1_l31 <= step_next[20];
            pick_y1_w21 <= step_next[27];
            pick_addend1_element8 <= step_next[11];
            pick_addend1_element12 <= step_next[12];
            pick_addend1_diagonal2 <= step_next[13];
            pick_addend1_element14 <= step_next[14];
            pick_addend1_sum_32_real <= step_next[18];
            pick_addend1_sum_d3 <= step_next[20];
            pick_addend1_sum_w30_real <= step_next[24];
            pick_addend1_sum_w30_imag <= step_next[25];
            pick_addend1_sum_w31_real <= step_next[26];
            pick_addend1_sum_w31_imag <= step_next[27];
            pick_addend1_exact <= step_next[19];
            pick_x0_forward0 <= step_next[11] | step_next[18] | step_next[25];
            pick_x0_forward1 <= step_next[17];
            pick_x1_forward0 <= step_next[12];
            pick_x1_forward1 <= step_next[11] | step_next[18];
            pick_y0_forward0 <= step_next[11] | step_next[18] | step_next[25];
            pick_y1_forward0 <= step_next[11] | step_next[18] | step_next[19] | step_next[26];
        end
    end

    assign split = split_scaled | split_weight | split_negated;
    assign conj_real = conj_real_one | conj_real_two;
    assign dot = conj_real | conj_imag | product_real | product_imag;
    assign issue = split | dot | {2{mean_phase}};
    assign swap_x = conj_imag;
    assign negate_first = split_negated | conj_real | conj_imag;
    assign negate_second = split_negated | conj_real | product_real;

    // ------------------------------------------------------------------
    // Working registers
    // ------------------------------------------------------------------

    // Complex values hold the real part in [17:0] and the imaginary part in [35:18].
    logic [3:1][17:0] diagonal;
    logic [17:0]      pivot;
    logic [17:0]      root;
    logic [15:0]      root_quarter;
    logic [2:0][15:0] quarter;
    logic [35:0]      l10;
    logic [35:0]      l20;
    logic [35:0]      l30;
    logic [35:0]      l21;
    logic [35:0]      l31;
    logic [35:0]      l32;
    logic [35:0]      numerator_a;
    logic [35:0]      numerator_b;
    logic [35:0]      partial20;
    logic [35:0]      partial21;
    logic [35:0]      partial30;
    logic [35:0]      partial31;
    logic [35:0]      partial32;
    logic [35:0]      w10;
    logic [35:0]      w20;
    logic [35:0]      w21;
    logic [35:0]      w30;
    logic [35:0]      w31;
    logic [39:0]      sum_d2;
    logic [39:0]      sum_d3;
    logic [37:0]      sum_32_real;
    logic [37:0]      sum_32_imag;
    logic [42:0]      sum_w20_imag;
    logic [46:0]      sum_w30_real;
    logic [46:0]      sum_w30_imag;
    logic [42:0]      sum_w31_real;
    logic [42:0]      sum_w31_imag;

    // Registered pair results
    logic [1:0][1:0][46:0] exact;
    logic [1:0][1:0][17:0] forward;
    logic [1:0][35:0]      forward_pair;

    assign forward_pair[0] = {forward[0][1], forward[0][0]};
    assign forward_pair[1] = {forward[1][1], forward[1][0]};

    // Off-diagonal inputs in complex order
    logic [35:0] a10;
    logic [35:0] a20;
    logic [35:0] a30;

    assign a10 = {{2{stored[5][15]}}, stored[5], {2{stored[4][15]}}, stored[4]};
    assign a20 = {{2{stored[7][15]}}, stored[7], {2{stored[6][15]}}, stored[6]};
    assign a30 = {{2{stored[11][15]}}, stored[11], {2{stored[10][15]}}, stored[10]};

    // ------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------

    function automatic logic [49:0] element_addend(input logic [15:0] value);
        element_addend = {{17{value[15]}}, value, 1'b1, 16'd0};
    endfunction

    function automatic logic [49:0] diagonal_addend(input logic [17:0] value);
        diagonal_addend = {{14{value[17]}}, value, 2'b01, 16'd0};
    endfunction

    function automatic logic [18:0] real_half(input logic [35:0] value);
        real_half = {value[17], value[17:0]};
    endfunction

    function automatic logic [18:0] imag_half(input logic [35:0] value);
        imag_half = {value[35], value[35:18]};
    endfunction

    logic [1:0][35:0] x;
    logic [1:0][1:0][18:0] y_part;
    logic [1:0][49:0] addend;

    always_comb begin
        x[0] = '0;
        x[0] = x[0] | ({36{pick_x0_forward0}} & forward_pair[0]);
        x[0] = x[0] | ({36{pick_x0_forward1}} & forward_pair[1]);
        x[0] = x[0] | ({36{pick_x0_a10}} & a10);
        x[0] = x[0] | ({36{pick_x0_a30}} & a30);
        x[0] = x[0] | ({36{pick_x0_l20}} & l20);
        x[0] = x[0] | ({36{pick_x0_l30}} & l30);
        x[0] = x[0] | ({36{pick_x0_numerator_a}} & numerator_a);
        x[0] = x[0] | ({36{pick_x0_l21}} & l21);
        x[0] = x[0] | ({36{pick_x0_l31}} & l31);
        x[0] = x[0] | ({36{pick_x0_partial21}} & partial21);
        x[0] = x[0] | ({36{pick_x0_l32}} & l32);
        x[0] = x[0] | ({36{pick_x0_partial30}} & partial30);
        x[0] = x[0] | ({36{pick_x0_partial32}} & partial32);

        // Tree 0 takes the real half and tree 1 the imaginary half, except
        // for the swapped picks. Real operands go to both trees.
        y_part[0][0] = {1'b0, recip};
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_forward0}} & real_half(forward_pair[0]));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_root}} & {1'b0, root});
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_l10}} & real_half(l10));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_l30}} & real_half(l30));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_l20}} & real_half(l20));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_l21}} & real_half(l21));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_w10}} & imag_half(w10));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_quarter1}} & {3'd0, quarter[1]});
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_w20}} & real_half(w20));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_w20_swapped}} & imag_half(w20));
        y_part[0][0] = y_part[0][0] | ({19{pick_y0_quarter2}} & {3'd0, quarter[2]});

        y_part[0][1] = {1'b0, recip};
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_forward0}} & imag_half(forward_pair[0]));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_root}} & {1'b0, root});
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_l10}} & imag_half(l10));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_l30}} & imag_half(l30));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_l20}} & imag_half(l20));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_l21}} & imag_half(l21));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_w10}} & real_half(w10));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_quarter1}} & {3'd0, quarter[1]});
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_w20}} & imag_half(w20));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_w20_swapped}} & real_half(w20));
        y_part[0][1] = y_part[0][1] | ({19{pick_y0_quarter2}} & {3'd0, quarter[2]});

        addend[0] = '0;
        addend[0] = addend[0] | ({50{split[0]}} & HALF);
        addend[0] = addend[0] | ({50{pick_addend0_diagonal1}} & diagonal_addend(diagonal[1]));
        addend[0] = addend[0] | ({50{pick_addend0_element9}} & element_addend(stored[9]));
        addend[0] = addend[0] | ({50{pick_addend0_element13}} & element_addend(stored[13]));
        addend[0] = addend[0] | ({50{pick_addend0_diagonal3}} & diagonal_addend(diagonal[3]));
        addend[0] = addend[0] | ({50{pick_addend0_element15}} & element_addend(stored[15]));
        addend[0] = addend[0] | ({50{pick_addend0_sum_d2}} & 50'($signed(sum_d2)));
        addend[0] = addend[0] | ({50{pick_addend0_sum_32_imag}} & 50'($signed(sum_32_imag)));
        addend[0] = addend[0] | ({50{pick_addend0_sum_w20_imag}} & 50'($signed(sum_w20_imag)));
        addend[0] = addend[0] | ({50{pick_addend0_sum_d3}} & 50'($signed(sum_d3)));
        addend[0] = addend[0] | ({50{pick_addend0_exact}} & 50'($signed(exact[1][0][46:0])));
    end

    always_comb begin
        x[1] = '0;
        x[1] = x[1] | ({36{pick_x1_forward0}} & forward_pair[0]);
        x[1] = x[1] | ({36{pick_x1_forward1}} & forward_pair[1]);
        x[1] = x[1] | ({36{pick_x1_a20}} & a20);
        x[1] = x[1] | ({36{pick_x1_l20}} & l20);
        x[1] = x[1] | ({36{pick_x1_l30}} & l30);
        x[1] = x[1] | ({36{pick_x1_l10}} & l10);
        x[1] = x[1] | ({36{pick_x1_numerator_b}} & numerator_b);
        x[1] = x[1] | ({36{pick_x1_l31}} & l31);
        x[1] = x[1] | ({36{pick_x1_l21}} & l21);
        x[1] = x[1] | ({36{pick_x1_partial20}} & partial20);
        x[1] = x[1] | ({36{pick_x1_l32}} & l32);
        x[1] = x[1] | ({36{pick_x1_partial31}} & partial31);

        y_part[1][0] = {1'b0, recip};
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_forward0}} & real_half(forward_pair[0]));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_root}} & {1'b0, root});
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_l10}} & real_half(l10));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_l20}} & real_half(l20));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_quarter0}} & {3'd0, quarter[0]});
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_w10}} & real_half(w10));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_w10_swapped}} & imag_half(w10));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_l31}} & real_half(l31));
        y_part[1][0] = y_part[1][0] | ({19{pick_y1_w21}} & imag_half(w21));

        y_part[1][1] = {1'b0, recip};
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_forward0}} & imag_half(forward_pair[0]));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_root}} & {1'b0, root});
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_l10}} & imag_half(l10));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_l20}} & imag_half(l20));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_quarter0}} & {3'd0, quarter[0]});
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_w10}} & imag_half(w10));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_w10_swapped}} & real_half(w10));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_l31}} & imag_half(l31));
        y_part[1][1] = y_part[1][1] | ({19{pick_y1_w21}} & real_half(w21));

        addend[1] = '0;
        addend[1] = addend[1] | ({50{split[1]}} & HALF);
        addend[1] = addend[1] | ({50{pick_addend1_element8}} & element_addend(stored[8]));
        addend[1] = addend[1] | ({50{pick_addend1_element12}} & element_addend(stored[12]));
        addend[1] = addend[1] | ({50{pick_addend1_diagonal2}} & diagonal_addend(diagonal[2]));
        addend[1] = addend[1] | ({50{pick_addend1_element14}} & element_addend(stored[14]));
        addend[1] = addend[1] | ({50{pick_addend1_sum_32_real}} & 50'($signed(sum_32_real)));
        addend[1] = addend[1] | ({50{pick_addend1_sum_d3}} & 50'($signed(sum_d3)));
        addend[1] = addend[1] | ({50{pick_addend1_sum_w30_real}} & 50'($signed(sum_w30_real)));
        addend[1] = addend[1] | ({50{pick_addend1_sum_w30_imag}} & 50'($signed(sum_w30_imag)));
        addend[1] = addend[1] | ({50{pick_addend1_sum_w31_real}} & 50'($signed(sum_w31_real)));
        addend[1] = addend[1] | ({50{pick_addend1_sum_w31_imag}} & 50'($signed(sum_w31_imag)));
        addend[1] = addend[1] | ({50{pick_addend1_exact}} & 50'($signed(exact[1][0][42:0])));
    end

    // ------------------------------------------------------------------
    // Pairs of product trees
    // ------------------------------------------------------------------

    logic [3:0][15:0] mean_history;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            mean_history[t] = '0;
            for (int g = 0; g < 4; g++) begin
                mean_history[t] = mean_history[t] | ({16{mean_group[g]}} & history[4*g+t]);
            end
        end
    end

    // The mean operands are ORed into the inversion operands, because each
    // side is zero while the other is in use. The sums are shifted out by
    // then, and mean_group and every pick are clear outside their steps.
    logic [1:0][1:0][49:0] total;
    logic [1:0][1:0][17:0] rounded;
    logic [1:0][17:0]      pivot_out;

    for (genvar p = 0; p < 2; p++) begin : g_pair
        logic [1:0][17:0] x_part;
        logic [1:0][27:0] chosen_x;
        logic [1:0][27:0] multiplicand;
        logic [1:0][18:0] multiplier;
        logic [1:0][49:0] addend_first;
        logic [1:0][49:0] addend_second;
        logic [1:0][49:0] addend_third;

        assign x_part[0] = swap_x[p] ? x[p][35:18] : x[p][17:0];
        assign x_part[1] = swap_x[p] ? x[p][17:0] : x[p][35:18];

        for (genvar t = 0; t < 2; t++) begin : g_tree
            logic [27:0] value;

            assign value = 28'($signed(x_part[t]));

            always_comb begin
                chosen_x[t] = '0;
                chosen_x[t] = chosen_x[t] | ({28{split_negated[p]}} & value);
                chosen_x[t] = chosen_x[t] | ({28{conj_real_one[p] | conj_imag[p]}} & (value << 1));
                chosen_x[t] = chosen_x[t] | ({28{conj_real_two[p]}} & (value << 2));
                chosen_x[t] = chosen_x[t] | ({28{split_scaled[p]}} & (value << 8));
                chosen_x[t] = chosen_x[t] | ({28{split_weight[p] | product_real[p] | product_imag[p]}} & (value << 9));
            end

            assign multiplicand[t] = chosen_x[t] | sums[2*p+t];
            assign multiplier[t] = y_part[p][t];
            assign addend_second[t] = {50{mean_phase}} & 50'((~50'($signed(mean_history[2*p+t]))) << 17);
            assign addend_third[t] = {17'd0, mean_offset};
        end

        assign addend_first[0] = 50'(50'($signed(mean_history[2*p])) << (6'd17 + 6'(shift))) | addend[p];
        assign addend_first[1] = 50'(50'($signed(mean_history[2*p+1])) << (6'd17 + 6'(shift))) | ({50{split[p]}} & HALF);

        rlm_inv_pair u_pair (
            .clk            (clk),
            .advance        (advance),
            .scan_en        (scan_en),
            .issue          (issue[p]),
            .dot            (dot[p]),
            .multiplicand   (multiplicand),
            .multiplier     (multiplier),
            .negate         ({negate_second[p], negate_first[p]}),
            .addend_first   (addend_first),
            .addend_second  (addend_second),
            .addend_third   (addend_third),
            .total          (total[p]),
            .exact          (exact[p]),
            .rounded        (rounded[p]),
            .forward        (forward[p]),
            .pivot          (pivot_out[p])
        );
    end

    // ------------------------------------------------------------------
    // Reciprocal square root
    // ------------------------------------------------------------------

    rlm_inv_rsqrt u_rsqrt (
        .clk            (clk),
        .advance        (advance),
        .scan_en        (scan_en),
        .enable_table   (step[6] | step[13] | step[20] | step[27]),
        .enable_blend   (step[7] | step[14] | step[21] | step[28]),
        .enable_scale   (step[8] | step[15] | step[22] | step[29]),
        .pivot          (pivot),
        .root           (root),
        .root_quarter   (root_quarter)
    );

    // ------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------

    // Register groups, one clock gate each, named by the cycles that load
    // them. Results of the pairs arrive here one cycle after the pair's
    // result registers, so a value needed in that cycle is picked from
    // the forwarding copy instead.
    logic [33:0] gated;

    localparam int G_STORED0     = 0;
    localparam int G_STORED1     = 1;
    localparam int G_STORED2     = 2;
    localparam int G_STORED3     = 3;
    localparam int G_DIAGONAL    = 4;
    localparam int G_PIVOT       = 5;
    localparam int G_QUARTER0    = 6;
    localparam int G_QUARTER1    = 7;
    localparam int G_QUARTER2    = 8;
    localparam int G_L10_L20     = 9;
    localparam int G_L30         = 10;
    localparam int G_L21_L31     = 11;
    localparam int G_L32         = 12;
    localparam int G_NUM_A_RE    = 13;
    localparam int G_NUM_A_IM    = 14;
    localparam int G_NUM_B_RE    = 15;
    localparam int G_NUM_B_IM    = 16;
    localparam int G_SUM_D2      = 17;
    localparam int G_SUM_D3      = 18;
    localparam int G_SUM_32_RE   = 19;
    localparam int G_SUM_32_IM   = 20;
    localparam int G_W10         = 21;
    localparam int G_SUM_W20     = 22;
    localparam int G_P20_RE      = 23;
    localparam int G_P20_IM      = 24;
    localparam int G_P21         = 25;
    localparam int G_SUM_W30     = 26;
    localparam int G_SUM_W31     = 27;
    localparam int G_W20         = 28;
    localparam int G_W21         = 29;
    localparam int G_P3X_RE      = 30;
    localparam int G_P3X_IM      = 31;
    localparam int G_P32         = 32;
    localparam int G_W30_W31     = 33;

    logic [33:0] group_enable;

    assign group_enable[G_STORED0] = step[4];
    assign group_enable[G_STORED1] = step[5];
    assign group_enable[G_STORED2] = step[6];
    assign group_enable[G_STORED3] = step[7];
    assign group_enable[G_DIAGONAL] = step[5];
    assign group_enable[G_PIVOT] = step[5] | step[12] | step[19] | step[26];
    assign group_enable[G_QUARTER0] = step[9];
    assign group_enable[G_QUARTER1] = step[16];
    assign group_enable[G_QUARTER2] = step[23];
    assign group_enable[G_L10_L20] = step[11];
    assign group_enable[G_L30] = step[12];
    assign group_enable[G_L21_L31] = step[18];
    assign group_enable[G_L32] = step[25];
    assign group_enable[G_NUM_A_RE] = step[13] | step[20];
    assign group_enable[G_NUM_A_IM] = step[14] | step[21];
    assign group_enable[G_NUM_B_RE] = step[14];
    assign group_enable[G_NUM_B_IM] = step[15];
    assign group_enable[G_SUM_D2] = step[15];
    assign group_enable[G_SUM_D3] = step[16] | step[22];
    assign group_enable[G_SUM_32_RE] = step[16];
    assign group_enable[G_SUM_32_IM] = step[17];
    assign group_enable[G_W10] = step[19];
    assign group_enable[G_SUM_W20] = step[19];
    assign group_enable[G_P20_RE] = step[21];
    assign group_enable[G_P20_IM] = step[22];
    assign group_enable[G_P21] = step[23];
    assign group_enable[G_SUM_W30] = step[23];
    assign group_enable[G_SUM_W31] = step[24];
    assign group_enable[G_W20] = step[25];
    assign group_enable[G_W21] = step[26];
    assign group_enable[G_P3X_RE] = step[28];
    assign group_enable[G_P3X_IM] = step[29];
    assign group_enable[G_P32] = step[30];
    assign group_enable[G_W30_W31] = step[32];

    for (genvar r = 0; r < 34; r++) begin : g_gate
        rlm_clock_gate u_gate (
            .clk        (clk),
            .enable     (advance & group_enable[r]),
            .scan_en    (scan_en),
            .gated_clk  (gated[r])
        );
    end

    // Smoothed history, element 4g+t from tree t. The 2**-k shift and the
    // 16-bit saturation take their own cycle, so the final adders only add.
    logic                  mean_clk;
    logic [3:0][32:0]      mean_total;
    logic [3:0][32:0]      mean_shifted;
    logic [3:0][15:0]      smoothed;

    rlm_clock_gate u_mean_gate (
        .clk        (clk),
        .enable     (advance & (|step[6:3])),
        .scan_en    (scan_en),
        .gated_clk  (mean_clk)
    );

    always_ff @(posedge mean_clk) begin
        mean_total[0] <= total[0][0][49:17];
        mean_total[1] <= total[0][1][49:17];
        mean_total[2] <= total[1][0][49:17];
        mean_total[3] <= total[1][1][49:17];
    end

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            mean_shifted[t] = $signed(mean_total[t]) >>> shift;
            if (mean_shifted[t][32:15] == {18{mean_shifted[t][15]}}) begin
                smoothed[t] = mean_shifted[t][15:0];
            end else begin
                smoothed[t] = {mean_shifted[t][32], {15{~mean_shifted[t][32]}}};
            end
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_stored
        logic [3:0][15:0] group;

        always_ff @(posedge gated[G_STORED0+g]) begin
            group <= smoothed;
        end

        assign stored[4*g +: 4] = group;
    end

    // Loading never saturates the 18-bit diagonal: 32767 + 65535 < 2**17.
    logic [17:0] first_diagonal;

    assign first_diagonal = 18'($signed(stored[0])) + {2'd0, loading};

    always_ff @(posedge gated[G_DIAGONAL]) begin
        for (int i = 1; i < 4; i++) begin
            diagonal[i] <= 18'($signed(stored[i])) + {2'd0, loading};
        end
    end

    always_ff @(posedge gated[G_PIVOT]) begin
        if (step[5]) begin
            pivot <= (first_diagonal[17] | (first_diagonal == 18'd0)) ? 18'd2 : {first_diagonal[16:0], 1'b0};
        end else begin
            pivot <= pivot_out[0];
        end
    end

    always_ff @(posedge gated[G_QUARTER0]) quarter[0] <= root_quarter;
    always_ff @(posedge gated[G_QUARTER1]) quarter[1] <= root_quarter;
    always_ff @(posedge gated[G_QUARTER2]) quarter[2] <= root_quarter;

    // Cholesky factor
    always_ff @(posedge gated[G_L10_L20]) begin
        l10 <= {rounded[0][1], rounded[0][0]};
        l20 <= {rounded[1][1], rounded[1][0]};
    end

    always_ff @(posedge gated[G_L30]) l30 <= {rounded[0][1], rounded[0][0]};

    always_ff @(posedge gated[G_L21_L31]) begin
        l21 <= {rounded[0][1], rounded[0][0]};
        l31 <= {rounded[1][1], rounded[1][0]};
    end

    always_ff @(posedge gated[G_L32]) l32 <= {rounded[0][1], rounded[0][0]};

    // Numerators of the next columns
    logic [17:0] numerator_a_real;
    logic [17:0] numerator_a_imag;
    logic [17:0] numerator_b_real;
    logic [17:0] numerator_b_imag;

    always_ff @(posedge gated[G_NUM_A_RE]) numerator_a_real <= rounded[1][0];
    always_ff @(posedge gated[G_NUM_A_IM]) numerator_a_imag <= rounded[0][0];
    always_ff @(posedge gated[G_NUM_B_RE]) numerator_b_real <= rounded[1][0];
    always_ff @(posedge gated[G_NUM_B_IM]) numerator_b_imag <= rounded[0][0];

    assign numerator_a = {numerator_a_imag, numerator_a_real};
    assign numerator_b = {numerator_b_imag, numerator_b_real};

    // Exact running sums
    always_ff @(posedge gated[G_SUM_D2]) sum_d2 <= exact[1][0][39:0];

    always_ff @(posedge gated[G_SUM_D3]) begin
        sum_d3 <= step[16] ? exact[0][0][39:0] : exact[1][0][39:0];
    end

    always_ff @(posedge gated[G_SUM_32_RE]) sum_32_real <= exact[1][0][37:0];
    always_ff @(posedge gated[G_SUM_32_IM]) sum_32_imag <= exact[0][0][37:0];
    always_ff @(posedge gated[G_SUM_W20]) sum_w20_imag <= exact[1][1][42:0];

    always_ff @(posedge gated[G_SUM_W30]) begin
        sum_w30_real <= exact[1][0][46:0];
        sum_w30_imag <= exact[1][1][46:0];
    end

    always_ff @(posedge gated[G_SUM_W31]) begin
        sum_w31_real <= exact[0][0][42:0];
        sum_w31_imag <= exact[0][1][42:0];
    end

    // Rounded partial sums of the inverse
    logic [17:0] partial20_real;
    logic [17:0] partial20_imag;
    logic [17:0] partial30_real;
    logic [17:0] partial30_imag;
    logic [17:0] partial31_real;
    logic [17:0] partial31_imag;

    always_ff @(posedge gated[G_P20_RE]) partial20_real <= rounded[1][0];
    always_ff @(posedge gated[G_P20_IM]) partial20_imag <= rounded[0][0];
    always_ff @(posedge gated[G_P21]) partial21 <= {rounded[0][1], rounded[0][0]};

    always_ff @(posedge gated[G_P3X_RE]) begin
        partial30_real <= rounded[0][0];
        partial31_real <= rounded[1][0];
    end

    always_ff @(posedge gated[G_P3X_IM]) begin
        partial30_imag <= rounded[0][0];
        partial31_imag <= rounded[1][0];
    end

    assign partial20 = {partial20_imag, partial20_real};
    assign partial30 = {partial30_imag, partial30_real};
    assign partial31 = {partial31_imag, partial31_real};

    always_ff @(posedge gated[G_P32]) partial32 <= {rounded[0][1], rounded[0][0]};

    // Inverse factor
    always_ff @(posedge gated[G_W10]) w10 <= {rounded[0][1], rounded[0][0]};
    always_ff @(posedge gated[G_W20]) w20 <= {rounded[1][1], rounded[1][0]};
    always_ff @(posedge gated[G_W21]) w21 <= {rounded[0][1], rounded[0][0]};

    always_ff @(posedge gated[G_W30_W31]) begin
        w30 <= {rounded[0][1], rounded[0][0]};
        w31 <= {rounded[1][1], rounded[1][0]};
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    logic output_clk;

    rlm_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (advance & transfer),
        .scan_en    (scan_en),
        .gated_clk  (output_clk)
    );

    // W32 is taken straight from the result register of pair 0, which
    // holds it from the last issue until the next RB's mean.
    always_ff @(posedge output_clk) begin
        factor <= {rounded[0][1], rounded[0][0], w31, w30, w21, w20, w10,
                   2'd0, root_quarter, 2'd0, quarter[2], 2'd0, quarter[1], 2'd0, quarter[0]};
        factor_count <= count;
    end

endmodule
