// Two-port 64x64 SRAM wrapper

module sram_64x64_2p (
    input  logic        clk,
    input  logic        test_enable,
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

    // Register the enables
    // These flops and the ones below are placed in the channel beside the
    // macro pins. They have no reset because the enables follow the caller's
    // reset within one cycle.
    always_ff @(posedge clk) begin
        write_enable_q <= write_enable;
        read_enable_q  <= read_enable;
    end

    // Gate the request registers
    // Address and data are loaded only with a request, so they hold still
    // on the macro pins between requests.
    logic write_request_clk;
    logic read_request_clk;

    clock_gate u_write_request_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_request_clk)
    );

    clock_gate u_read_request_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_request_clk)
    );

    always_ff @(posedge write_request_clk) begin
        write_address_q <= write_address;
        write_upper_q   <= !write_lower;
        write_lower_q   <= write_lower;
        write_data_q    <= write_data;
    end

    always_ff @(posedge read_request_clk) begin
        read_address_q <= read_address;
    end

    // Gate the macro clocks
    // Each port's clock pulses only on the edge at which the macro samples
    // its registered enable high, so the macro's clock pin energy is spent
    // only on real accesses.
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable_q),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable_q),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    // Macro
    // Each data flop drives both halves of the row and the mask selects the
    // half being written. Data appears on read_data two cycles after
    // read_enable and holds until the next read.
    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable_q),
        .wen_in    (write_enable_q),
        .raddr_in  (read_address_q),
        .waddr_in  (write_address_q),
        .wdata_in  ({write_data_q, write_data_q}),
        .wmask_in  ({{32{write_upper_q}}, {32{write_lower_q}}}),
        .rdata_out (read_data)
    );

endmodule
