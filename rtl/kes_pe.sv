// Key-equation processing element

module kes_pe
    import fec_pkg::*;
(
    input  logic       clk,
    input  logic       load,
    input  logic [7:0] initial_value,
    input  logic [7:0] gamma,
    input  logic [7:0] discrepancy,
    input  logic       swap,
    input  logic [7:0] delta_above,
    output logic [7:0] delta,
    output logic [7:0] delta_next
);

    logic [7:0] theta;

    // Update delta and theta
    assign delta_next = load ? initial_value : gf_mul(gamma, delta_above) ^ gf_mul(discrepancy, theta);

    always_ff @(posedge clk) begin
        delta <= delta_next;
        if (load) begin
            theta <= initial_value;
        end else if (swap) begin
            theta <= delta_above;
        end
    end

endmodule
