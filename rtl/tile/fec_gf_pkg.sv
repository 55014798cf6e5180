// GF(2^8) constants for the RS(32,29) decoder, primitive polynomial 0x11D
package fec_gf_pkg;

    typedef logic [7:0] symbol_t;

    function automatic symbol_t times_alpha(symbol_t value);
        return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
    endfunction

    function automatic symbol_t alpha_power(int exponent);
        symbol_t element;
        element = 8'h01;
        for (int step = 0; step < exponent % 255; step++) begin
            element = times_alpha(element);
        end
        return element;
    endfunction

    // Bit b of value * factor is the parity of value & product_row(factor, b).
    function automatic symbol_t product_row(symbol_t factor, logic [2:0] bit_index);
        symbol_t row;
        symbol_t term;
        term = factor;
        for (int n = 0; n < 8; n++) begin
            row[n] = term[bit_index];
            term = times_alpha(term);
        end
        return row;
    endfunction

    // Bit b of S_root is the parity of the received codeword & syndrome_mask(root, b).
    function automatic logic [255:0] syndrome_mask(int root, logic [2:0] bit_index);
        logic [255:0] mask;
        for (int position = 0; position < 32; position++) begin
            mask[8 * position +: 8] = product_row(alpha_power(root * position), bit_index);
        end
        return mask;
    endfunction

endpackage
