// Pass-through bus register

module bus_stage (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         bus_in_valid,
    input  logic [255:0] bus_in_data,
    input  logic         bus_in_sof,
    input  logic         bus_in_eof,
    output logic         bus_out_valid,
    output logic [255:0] bus_out_data,
    output logic         bus_out_sof,
    output logic         bus_out_eof
);

    logic data_clock;

    // Gate the data register on valid
    clock_gate u_gate (
        .clk         (clk),
        .enable      (bus_in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    // The stage has no reset, so frames pass through a core reset intact.
    always_ff @(posedge clk) begin
        bus_out_valid <= bus_in_valid;
        bus_out_sof   <= bus_in_sof;
        bus_out_eof   <= bus_in_eof;
    end

    always_ff @(posedge data_clock) begin
        bus_out_data <= bus_in_data;
    end

endmodule
