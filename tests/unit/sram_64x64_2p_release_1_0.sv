// Release 1.0 ungated SRAM wrapper, kept as the reference for the gated one

module sram_64x64_2p_release_1_0 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic        write_lower,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    logic        write_enable_q;
    logic [5:0]  write_address_q;
    logic        write_upper_q;
    logic        write_lower_q;
    logic [31:0] write_data_q;
    logic        read_enable_q;
    logic [5:0]  read_address_q;

    // Register macro inputs
    // These flops are placed in the channel beside the macro pins. They have
    // no reset because the enables follow the caller's reset within one cycle.
    always_ff @(posedge clk) begin
        write_enable_q  <= write_enable;
        write_address_q <= write_address;
        write_upper_q   <= !write_lower;
        write_lower_q   <= write_lower;
        write_data_q    <= write_data;
        read_enable_q   <= read_enable;
        read_address_q  <= read_address;
    end

    // Macro
    // Each data flop drives both halves of the row and the mask selects the
    // half being written. Data appears on read_data two cycles after
    // read_enable and holds until the next read.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable_q),
        .wen_in    (write_enable_q),
        .raddr_in  (read_address_q),
        .waddr_in  (write_address_q),
        .wdata_in  ({write_data_q, write_data_q}),
        .wmask_in  ({{32{write_upper_q}}, {32{write_lower_q}}}),
        .rdata_out (read_data)
    );

endmodule
