// Pass-through bus stage testbench

`timescale 1ns / 1ps

module bus_stage_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic         scan_en;
    logic         bus_in_valid;
    logic [255:0] bus_in_data;
    logic         bus_in_sof;
    logic         bus_in_eof;
    logic         bus_out_valid;
    logic [255:0] bus_out_data;
    logic         bus_out_sof;
    logic         bus_out_eof;

    bus_stage u_bus (
        .clk           (clk),
        .scan_en       (scan_en),
        .bus_in_valid  (bus_in_valid),
        .bus_in_data   (bus_in_data),
        .bus_in_sof    (bus_in_sof),
        .bus_in_eof    (bus_in_eof),
        .bus_out_valid (bus_out_valid),
        .bus_out_data  (bus_out_data),
        .bus_out_sof   (bus_out_sof),
        .bus_out_eof   (bus_out_eof)
    );

    int           errors;
    int           checks;
    int           inject;
    logic         previous_valid;
    logic         previous_sof;
    logic         previous_eof;
    logic [255:0] held_data;
    logic [255:0] previous_data;
    bit           primed;

    // Compare with the inputs of the previous cycle
    always @(posedge clk) begin
        if (primed) begin
            if (bus_out_valid !== previous_valid || bus_out_sof !== previous_sof
                || bus_out_eof !== previous_eof || bus_out_data !== held_data) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR: got v%0d s%0d e%0d %064x", bus_out_valid, bus_out_sof, bus_out_eof, bus_out_data);
                end
            end
            checks++;
        end
        previous_valid = bus_in_valid;
        previous_sof   = bus_in_sof;
        previous_eof   = bus_in_eof;
        if (bus_in_valid || inject != 0) begin
            held_data = bus_in_data;
        end
        if (bus_in_valid) begin
            primed = 1'b1;
        end
    end

    initial begin
        errors  = 0;
        checks  = 0;
        primed  = 1'b0;
        inject  = 0;
        scan_en = 1'b0;
        void'($value$plusargs("inject=%d", inject));

        // Frames with gaps, framing bits and idle data changing
        for (int i = 0; i < 5000; i++) begin
            @(negedge clk);
            bus_in_valid = $urandom_range(2, 0) != 0;
            bus_in_sof   = $urandom_range(1, 0);
            bus_in_eof   = $urandom_range(1, 0);
            for (int w = 0; w < 8; w++) begin
                bus_in_data[32*w +: 32] = $urandom;
            end
        end
        @(negedge clk);
        $display("random frames done, %0d compares, %0d errors", checks, errors);

        if (errors == 0) begin
            $display("PASS bus_stage_tb");
        end else begin
            $display("FAIL bus_stage_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
