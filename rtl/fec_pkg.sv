// Shared decoder constants

package fec_pkg;

    // Shared by many units, so no one unit uses them all
    /* verilator lint_off UNUSEDPARAM */

    // Lane and slot counts
    localparam int LANES      = 4;
    localparam int SLOTS      = 8;
    localparam int SLOT_WIDTH = 3;

    // Reed-Solomon code
    localparam int RS_T          = 16;
    localparam int RS_PARITY     = 2 * RS_T;
    localparam int RS_MIN_LENGTH = RS_PARITY + 1;
    localparam int RS_MAX_LENGTH = 248;

    // Chien and Forney positions per cycle
    localparam int CORRECTION_WIDTH = 2;

    // Field polynomial x^8 + x^4 + x^3 + x^2 + 1
    localparam logic [8:0] GF_POLY  = 9'h11D;
    localparam logic [7:0] GF_ALPHA = 8'h02;

    /* verilator lint_on UNUSEDPARAM */

    // Multiply by alpha
    function automatic logic [7:0] gf_xtime(input logic [7:0] a);
        return {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
    endfunction

    // Multiply two field elements
    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;
        product = 8'h00;
        shifted = b;
        for (int k = 0; k < 8; k++) begin
            if (a[k]) begin
                product = product ^ shifted;
            end
            shifted = gf_xtime(shifted);
        end
        return product;
    endfunction

    // Square a field element
    function automatic logic [7:0] gf_square(input logic [7:0] a);
        return gf_mul(a, a);
    endfunction

    // Raise alpha to a non-negative power
    function automatic logic [7:0] gf_alpha_power(input int exponent);
        logic [7:0] value;
        value = 8'h01;
        for (int k = 0; k < exponent % 255; k++) begin
            value = gf_xtime(value);
        end
        return value;
    endfunction

    // Composite field GF((2^4)^2) used for inversion
    localparam logic [7:0] COMPOSITE_IN  [8] = '{8'h01, 8'h21, 8'h47, 8'h2B, 8'h3D, 8'hC8, 8'h4F, 8'h13};
    localparam logic [7:0] COMPOSITE_OUT [8] = '{8'h01, 8'h4E, 8'h99, 8'h44, 8'hCF, 8'h03, 8'hD2, 8'hB6};
    localparam logic [3:0] COMPOSITE_NU  = 4'h8;

    // Change basis through a column table
    function automatic logic [7:0] gf_basis(input logic [7:0] a, input logic [7:0] columns [8]);
        logic [7:0] result;
        result = 8'h00;
        for (int k = 0; k < 8; k++) begin
            if (a[k]) begin
                result = result ^ columns[k];
            end
        end
        return result;
    endfunction

    // Multiply in GF(2^4) with z^4 + z + 1
    function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] product;
        logic [3:0] shifted;
        product = 4'h0;
        shifted = b;
        for (int k = 0; k < 4; k++) begin
            if (a[k]) begin
                product = product ^ shifted;
            end
            shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
        end
        return product;
    endfunction

    // Invert in GF(2^4)
    function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
        logic [3:0] result;
        case (a)
            4'h1:    result = 4'h1;
            4'h2:    result = 4'h9;
            4'h3:    result = 4'hE;
            4'h4:    result = 4'hD;
            4'h5:    result = 4'hB;
            4'h6:    result = 4'h7;
            4'h7:    result = 4'h6;
            4'h8:    result = 4'hF;
            4'h9:    result = 4'h2;
            4'hA:    result = 4'hC;
            4'hB:    result = 4'h5;
            4'hC:    result = 4'hA;
            4'hD:    result = 4'h4;
            4'hE:    result = 4'h3;
            4'hF:    result = 4'h8;
            default: result = 4'h0;
        endcase
        return result;
    endfunction

    // Invert a field element, zero giving zero
    function automatic logic [7:0] gf_inverse(input logic [7:0] a);
        logic [7:0] composite;
        logic [3:0] high;
        logic [3:0] low;
        logic [3:0] norm;
        logic [3:0] norm_inverse;
        composite    = gf_basis(a, COMPOSITE_IN);
        high         = composite[7:4];
        low          = composite[3:0];
        norm         = gf16_mul(gf16_mul(high, high), COMPOSITE_NU) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
        norm_inverse = gf16_inverse(norm);
        return gf_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, COMPOSITE_OUT);
    endfunction

endpackage
