// SRAM wrapper testbench

`timescale 1ns / 1ps

module sram_64x64_2p_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic        write_enable;
    logic [5:0]  write_address;
    logic        write_lower;
    logic [31:0] write_data;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;

    sram_64x64_2p u_sram (
        .clk           (clk),
        .test_enable   (1'b0),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_lower   (write_lower),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    logic [63:0] memory [64];
    int          errors;
    int          checks;
    int          latency;

    // Expected data by issue cycle
    logic [63:0] expect_data [$];
    logic        expect_valid [$];
    logic [63:0] last_read;

    always @(posedge clk) begin
        logic [63:0] value;
        logic        valid;

        // Compare the answer of the read issued two cycles ago
        if (expect_valid.size() >= latency) begin
            value = expect_data.pop_front();
            valid = expect_valid.pop_front();
            if (valid) begin
                last_read = value;
            end
            if (read_data !== last_read) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR: read_data %016x, expected %016x", read_data, last_read);
                end
            end
            checks++;
        end

        // Model the array, reading before the write of the same edge
        expect_valid.push_back(read_enable);
        expect_data.push_back(memory[read_address]);
        if (write_enable) begin
            if (write_lower) begin
                memory[write_address][31:0] = write_data;
            end else begin
                memory[write_address][63:32] = write_data;
            end
        end
    end

    initial begin
        int inject;
        inject  = 0;
        void'($value$plusargs("inject=%d", inject));
        latency = inject != 0 ? 1 : 2;
        errors  = 0;
        checks  = 0;

        write_enable = 1'b0;
        read_enable  = 1'b0;
        write_address = 6'd0;
        read_address  = 6'd0;
        write_data    = 32'd0;
        write_lower   = 1'b0;

        // Fill both halves of every row
        for (int a = 0; a < 128; a++) begin
            @(negedge clk);
            write_enable  = 1'b1;
            write_address = 6'(a / 2);
            write_lower   = a[0];
            write_data    = $urandom;
        end
        @(negedge clk);
        write_enable = 1'b0;
        repeat (3) @(negedge clk);

        // Flush the model pipeline so the first compare sees a real read
        @(negedge clk);
        read_enable  = 1'b1;
        read_address = 6'd0;
        @(negedge clk);
        read_enable = 1'b0;
        repeat (3) @(negedge clk);
        $display("array filled at %0t", $time);

        // Random reads, half-row writes, idle cycles and collisions
        for (int i = 0; i < 20000; i++) begin
            @(negedge clk);
            write_enable  = $urandom_range(1, 0);
            write_address = 6'($urandom);
            write_lower   = $urandom_range(1, 0);
            write_data    = $urandom;
            read_enable  = $urandom_range(2, 0) != 0;
            read_address = $urandom_range(3, 0) == 0 ? write_address : 6'($urandom);
        end
        @(negedge clk);
        write_enable = 1'b0;
        read_enable  = 1'b0;
        repeat (5) @(negedge clk);
        $display("random traffic done, %0d compares, %0d errors", checks, errors);

        if (errors == 0) begin
            $display("PASS sram_64x64_2p_tb");
        end else begin
            $display("FAIL sram_64x64_2p_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
