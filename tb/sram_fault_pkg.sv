// SRAM model fault selection
package sram_fault_pkg;

    localparam int KIND_2P_256X32 = 0;
    localparam int KIND_1P_512X32 = 1;
    localparam int KIND_1P_512X64 = 2;

    // Enable check, off only until the power-up reset has acted
    bit enable_check = 1;

    // Number of macro models that reported their FAIL bit
    int macros_seen = 0;

    // FAIL bit that +sram_fault selects, or -1
    function automatic int selected_bit();
        int value;
        if ($value$plusargs("sram_fault=%d", value)) return value;
        return -1;
    endfunction

    // Address of the stuck cell that +sram_fault_address gives, else the model's own
    function automatic int selected_address(int own_address);
        int value;
        if ($value$plusargs("sram_fault_address=%d", value)) return value;
        return own_address;
    endfunction

    function automatic string lower(string text);
        string result = text;
        for (int i = 0; i < result.len(); i++) begin
            if (result[i] >= "A" && result[i] <= "Z") result[i] = result[i] + 8'd32;
        end
        return result;
    endfunction

    // True when token appears in path between separators (dot, underscore or end)
    function automatic bit has_token(string path, string token);
        int n = token.len();
        for (int i = 0; i + n <= path.len(); i++) begin
            if (path.substr(i, i + n - 1) == token) begin
                bit leading = (i == 0) || path[i-1] == "." || path[i-1] == "_";
                bit trailing = (i + n == path.len()) || path[i+n] == "." || path[i+n] == "_" || (path[i+n] >= "0" && path[i+n] <= "9");
                if (leading && trailing) return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit has_text(string path, string text);
        int n = text.len();
        for (int i = 0; i + n <= path.len(); i++) begin
            if (path.substr(i, i + n - 1) == text) return 1;
        end
        return 0;
    endfunction

    // Band number from the partition instance name u_bandB, or -1 at the top
    function automatic int band_of(string path);
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_band" && path[i+6] >= "0" && path[i+6] <= "3") return int'(path[i+6] - "0");
        end
        return -1;
    endfunction

    // FAIL bit of a macro, from its kind and the names on its instance path
    function automatic int fail_bit(string instance_path, int kind);
        string path = lower(instance_path);
        int band = band_of(path);

        // Count a partition macro outside any u_bandB, as in a partition-level bench, as band 0
        if (band < 0 && kind != KIND_1P_512X64) band = 0;
        case (kind)
            KIND_2P_256X32: begin
                if (has_text(path, "s2") || has_text(path, "square")) return 4 * band + 1;
                return 4 * band;
            end
            KIND_1P_512X32: begin
                if (has_token(path, "h") || has_text(path, "_h_") || has_text(path, "tile_h") || has_text(path, "horizontal")) return 4 * band + 3;
                return 4 * band + 2;
            end
            default: begin
                if (has_text(path, "res")) return 17;
                return 16;
            end
        endcase
    endfunction

endpackage
