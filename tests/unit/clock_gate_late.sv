// Clock gate with a late enable

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_late;

    // Delay the enable by one cycle
    // This is a fault model. It replaces rtl/clock_gate.sv in one build of
    // the gating testbench, which must then fail.
    always_ff @(posedge clk) begin
        enable_late <= enable;
    end

    ICGx1_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable_late),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
