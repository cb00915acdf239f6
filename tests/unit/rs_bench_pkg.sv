// Reed-Solomon bench helpers

package rs_bench_pkg;

    import fec_pkg::*;

    typedef logic [7:0] byte_t;
    typedef byte_t      syndrome_t [RS_PARITY];
    typedef byte_t      lambda_t   [RS_T+1];
    typedef byte_t      omega_t    [RS_T];

    typedef struct {
        int    position;
        byte_t value;
    } error_t;

    // Build the generator with roots alpha^0..alpha^31, lowest coefficient first
    function automatic void generator(output byte_t poly [RS_PARITY+1]);
        for (int i = 0; i <= RS_PARITY; i++) begin
            poly[i] = 8'h00;
        end
        poly[0] = 8'h01;
        for (int root = 0; root < RS_PARITY; root++) begin
            for (int i = RS_PARITY; i > 0; i--) begin
                poly[i] = poly[i-1] ^ gf_mul(poly[i], gf_alpha_power(root));
            end
            poly[0] = gf_mul(poly[0], gf_alpha_power(root));
        end
    endfunction

    // Append the parity to the data bytes in codeword
    function automatic void append_parity(ref byte_t codeword [$]);
        byte_t poly      [RS_PARITY+1];
        byte_t remainder [RS_PARITY];
        byte_t feedback;
        generator(poly);
        for (int i = 0; i < RS_PARITY; i++) begin
            remainder[i] = 8'h00;
        end
        foreach (codeword[k]) begin
            feedback = codeword[k] ^ remainder[RS_PARITY-1];
            for (int i = RS_PARITY - 1; i > 0; i--) begin
                remainder[i] = remainder[i-1] ^ gf_mul(feedback, poly[i]);
            end
            remainder[0] = gf_mul(feedback, poly[0]);
        end
        for (int i = RS_PARITY - 1; i >= 0; i--) begin
            codeword.push_back(remainder[i]);
        end
    endfunction

    // Fill a codeword of the given length with random data and its parity
    function automatic void encode(input int length, ref byte_t codeword [$]);
        codeword.delete();
        for (int k = 0; k < length - RS_PARITY; k++) begin
            codeword.push_back(byte_t'($urandom));
        end
        append_parity(codeword);
    endfunction

    // Check the field and the encoder against known figures
    function automatic int self_check();
        byte_t codeword [$];
        byte_t known [4] = '{8'h4B, 8'h7A, 8'hBE, 8'hAD};
        int    failures;
        failures = 0;
        if (gf_xtime(8'h80) != 8'h1D || gf_alpha_power(255) != 8'h01) begin
            failures++;
        end
        for (int a = 1; a < 256; a++) begin
            if (gf_mul(8'(a), gf_inverse(8'(a))) != 8'h01) begin
                failures++;
            end
            if (a < 255 && gf_alpha_power(a) == 8'h01) begin
                failures++;
            end
        end
        if (gf_inverse(8'h00) != 8'h00) begin
            failures++;
        end
        // Parity of the data bytes 0, 1, .., 215 starts 4B 7A BE AD
        for (int k = 0; k < RS_MAX_LENGTH - RS_PARITY; k++) begin
            codeword.push_back(8'(k));
        end
        append_parity(codeword);
        for (int i = 0; i < 4; i++) begin
            if (codeword[RS_MAX_LENGTH - RS_PARITY + i] != known[i]) begin
                failures++;
            end
        end
        return failures;
    endfunction

    // Evaluate the received word at alpha^0..alpha^31
    function automatic void syndromes(input byte_t codeword [$], output syndrome_t result);
        for (int j = 0; j < RS_PARITY; j++) begin
            result[j] = 8'h00;
            foreach (codeword[k]) begin
                result[j] = gf_mul(result[j], gf_alpha_power(j)) ^ codeword[k];
            end
        end
    endfunction

    // Add count random errors at distinct positions, sorted by position
    function automatic void inject(input int count, ref byte_t codeword [$], ref error_t errors [$]);
        int    position;
        bit    taken [int];
        error_t entry;
        errors.delete();
        while (errors.size() < count) begin
            position = $urandom_range(codeword.size() - 1);
            if (!taken.exists(position)) begin
                taken[position] = 1'b1;
                entry.position  = position;
                entry.value     = byte_t'($urandom_range(255, 1));
                errors.push_back(entry);
                codeword[position] = codeword[position] ^ entry.value;
            end
        end
        errors.sort() with (item.position);
    endfunction

    // Run the reformulated inversionless Berlekamp-Massey algorithm
    function automatic void ribm(input syndrome_t syndrome, output lambda_t lambda, output omega_t omega);
        byte_t delta     [3*RS_T+2];
        byte_t theta     [3*RS_T+1];
        byte_t delta_new [3*RS_T+1];
        byte_t gamma;
        byte_t discrepancy;
        int    k;
        for (int i = 0; i <= 3 * RS_T + 1; i++) begin
            delta[i] = 8'h00;
        end
        for (int i = 0; i <= 3 * RS_T; i++) begin
            theta[i] = 8'h00;
        end
        for (int i = 0; i < RS_PARITY; i++) begin
            delta[i] = syndrome[i];
            theta[i] = syndrome[i];
        end
        delta[3*RS_T] = 8'h01;
        theta[3*RS_T] = 8'h01;
        gamma = 8'h01;
        k     = 0;
        for (int r = 0; r < RS_PARITY; r++) begin
            discrepancy = delta[0];
            for (int i = 0; i <= 3 * RS_T; i++) begin
                delta_new[i] = gf_mul(gamma, delta[i+1]) ^ gf_mul(discrepancy, theta[i]);
            end
            if (discrepancy != 8'h00 && k >= 0) begin
                for (int i = 0; i <= 3 * RS_T; i++) begin
                    theta[i] = delta[i+1];
                end
                gamma = discrepancy;
                k     = -k - 1;
            end else begin
                k = k + 1;
            end
            for (int i = 0; i <= 3 * RS_T; i++) begin
                delta[i] = delta_new[i];
            end
        end
        for (int i = 0; i <= RS_T; i++) begin
            lambda[i] = delta[RS_T + i];
        end
        for (int i = 0; i < RS_T; i++) begin
            omega[i] = delta[i];
        end
    endfunction

    // Check that every syndrome is zero
    function automatic bit is_codeword(input byte_t codeword [$]);
        syndrome_t result;
        syndromes(codeword, result);
        foreach (result[j]) begin
            if (result[j] != 8'h00) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

endpackage
