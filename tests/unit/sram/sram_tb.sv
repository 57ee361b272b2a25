// ------------------------------------------------------------------
// sram_tb.sv  Unit test of the two memory wrappers
// ------------------------------------------------------------------

module sram_tb;

    logic           clk = 1'b0;
    logic           advance;
    int             errors = 0;

    // RE buffer
    logic           write;
    logic   [6:0]   write_address;
    logic   [127:0] write_data;
    logic           read;
    logic   [6:0]   read_address;
    logic   [127:0] read_data;

    // History
    logic           request;
    logic           history_write;
    logic           sweep;
    logic   [8:0]   slot;
    logic   [255:0] history_write_data;
    logic   [255:0] history_read_data;

    always #0.5 clk = ~clk;

    rlm_sram_1r1w_128x64 u_buffer (
        .clk            (clk),
        .advance        (advance),
        .write          (write),
        .write_address  (write_address),
        .write_data     (write_data),
        .read           (read),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    rlm_sram_1rw_256x128 u_history (
        .clk            (clk),
        .advance        (advance),
        .request        (request),
        .write          (history_write),
        .sweep          (sweep),
        .slot           (slot),
        .write_data     (history_write_data),
        .read_data      (history_read_data)
    );

    function automatic logic [127:0] buffer_word(input int address);
        return {address[7:0], 24'h5a5a5a, {3{address[7:0] ^ 8'h3c, 24'hc3a596}}};
    endfunction

    function automatic logic [255:0] history_word(input int where);
        return {2{where[15:0], 16'h1234 ^ where[15:0], 96'h0f0f_f0f0_3333_cccc_5555_aaaa}};
    endfunction

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    task automatic idle;
        write = 1'b0;
        read = 1'b0;
        request = 1'b0;
        history_write = 1'b0;
        sweep = 1'b0;
    endtask

    initial begin
        idle();
        advance = 1'b1;
        write_address = '0;
        read_address = '0;
        write_data = '0;
        slot = '0;
        history_write_data = '0;

        // Buffer fill
        for (int address = 0; address < 128; address++) begin
            @(negedge clk);
            write = 1'b1;
            write_address = 7'(address);
            write_data = buffer_word(address);
        end
        @(negedge clk);
        idle();

        // Buffer read, captured the cycle after the read
        for (int address = 0; address < 128; address += 9) begin
            @(negedge clk);
            read = 1'b1;
            read_address = 7'(address);
            @(negedge clk);
            read = 1'b0;
            read_address = 7'(address + 1);
            @(negedge clk);
            check(read_data == buffer_word(address), "buffer read");
        end

        // Capture during a stall and hold
        @(negedge clk);
        read = 1'b1;
        read_address = 7'd17;
        @(negedge clk);
        advance = 1'b0;
        read_address = 7'd18;
        @(negedge clk);
        check(read_data == buffer_word(17), "buffer capture under stall");
        repeat (3) @(negedge clk);
        check(read_data == buffer_word(17), "buffer hold under stall");

        // No write while advance is low
        write = 1'b1;
        write_address = 7'd18;
        write_data = '1;
        @(negedge clk);
        write = 1'b0;
        read = 1'b0;
        advance = 1'b1;
        @(negedge clk);
        read = 1'b1;
        read_address = 7'd18;
        @(negedge clk);
        read = 1'b0;
        @(negedge clk);
        check(read_data == buffer_word(18), "buffer write blocked by stall");

        // Read of the word being written returns the old word
        write = 1'b1;
        write_address = 7'd20;
        write_data = '0;
        read = 1'b1;
        read_address = 7'd20;
        @(negedge clk);
        idle();
        @(negedge clk);
        check(read_data == buffer_word(20), "buffer read during write");

        // History filled with ones, then swept
        for (int where = 0; where < 512; where++) begin
            @(negedge clk);
            request = 1'b1;
            history_write = 1'b1;
            slot = 9'(where);
            history_write_data = '1;
        end
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            request = 1'b1;
            history_write = 1'b1;
            sweep = 1'b1;
            slot = 9'(address);
            history_write_data = '0;
        end
        @(negedge clk);
        idle();

        // History writes to both pairs
        for (int where = 0; where < 512; where += 37) begin
            @(negedge clk);
            request = 1'b1;
            history_write = 1'b1;
            slot = 9'(where);
            history_write_data = history_word(where);
        end
        @(negedge clk);
        idle();

        // History reads, captured and held
        for (int where = 0; where < 512; where += 1) begin
            @(negedge clk);
            request = 1'b1;
            slot = 9'(where);
            @(negedge clk);
            idle();
            slot = 9'(where ^ 9'h100);
            @(negedge clk);
            @(negedge clk);
            check(history_read_data == ((where % 37 == 0) ? history_word(where) : '0), "history read");
        end

        // History read just before a stall
        @(negedge clk);
        request = 1'b1;
        slot = 9'd37;
        @(negedge clk);
        advance = 1'b0;
        slot = 9'd0;
        @(negedge clk);
        request = 1'b0;
        check(history_read_data == history_word(37), "history capture under stall");
        advance = 1'b1;

        if (errors == 0) begin
            $display("PASS sram");
        end
        else begin
            $display("FAIL sram with %0d errors", errors);
        end
        $finish;
    end

endmodule
