// Two-flop synchronizer

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;

    // The first stage may go metastable, so it has no reset and no other load.
    always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule
