// Slot boundaries and completeness
module band_slot (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run,
    input  logic        slot_strobe,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic [10:0] integration_length,

    output logic        run_start,

    output logic        acc_valid,
    output logic        acc_first_spectrum,
    output logic        acc_bank,
    output logic [6:0]  acc_index,

    output logic        pass_start,
    output logic [7:0]  pass_slot,
    output logic        pass_incomplete,
    output logic        pass_final,
    output logic        incomplete_slot
);

    logic        run_last;
    logic        run_rise;
    logic        run_fall;
    logic        strobe_seen;
    logic [7:0]  strobe_number;
    logic [7:0]  strobe_number_now;

    logic        window_open;
    logic        window_final;
    logic [7:0]  window_count;
    logic        window_start;
    logic        window_active;
    logic        window_final_now;
    logic [7:0]  window_position;

    logic        first_seen;
    logic        boundary_found;
    logic        boundary_forced;
    logic        boundary;
    logic        boundary_carried;
    logic        final_carried;
    logic        final_met;
    logic        slot_opens;
    logic        slot_closes;
    logic        slot_complete;

    logic        in_slot;
    logic        in_slot_now;
    logic [7:0]  slot_number;
    logic [7:0]  slot_number_now;
    logic        first_spectrum;
    logic        first_spectrum_now;
    logic        slot_good;
    logic [10:0] spectrum_count;
    logic [10:0] spectrum_base;
    logic [7:0]  sample_count;

    // Detect run edges and strobes
    assign run_rise = run && !run_last;
    assign run_fall = !run && run_last;
    assign strobe_seen = slot_strobe && run;
    assign strobe_number_now = !strobe_seen ? strobe_number : run_rise ? 8'd0 : strobe_number + 8'd1;

    // Open a 128-cycle window at a strobe or at the fall of run
    assign window_start = strobe_seen || run_fall;
    assign window_active = window_start || window_open;
    assign window_position = window_start ? 8'd0 : window_count;
    assign window_final_now = window_start ? run_fall : window_final;

    // Place the boundary at the first smp_first in the window, or force it after the window
    assign first_seen = sample_valid && sample_first;
    assign boundary_found = window_active && (window_position != 8'd128) && first_seen && !final_met;
    assign boundary_forced = window_open && !window_start && (window_count == 8'd128);
    assign boundary = boundary_found || boundary_forced;
    assign slot_opens = boundary && !window_final_now;
    assign slot_closes = boundary && in_slot;

    // Carry a forced boundary that meets a window start into the next cycle
    // At M = 1 the next strobe comes in the cycle in which a window forces its boundary, and the window
    // would start again without one, so no slot would close on a silent stream. Loading the count with
    // 128 forces the boundary one cycle later, where it opens the new strobe's slot and ends its window.
    // If run fell instead, the carried boundary opens the last slot and the final window starts again.
    // A smp_first in the cycle in which run falls is then no boundary, since it would end the run on the
    // slot before the last and leave the last slot number without a test pass.
    // Only that case leaves a window open with run low outside the final window.
    assign boundary_carried = window_open && window_start && (window_count == 8'd128) && !boundary;
    assign final_met = run_fall && window_open && (window_count == 8'd128);
    assign final_carried = boundary_forced && !run && !window_final;

    // Judge the ending slot before the boundary sample counts
    assign slot_complete = slot_good && (spectrum_count == integration_length) && (sample_count == 8'd128);

    // Assign this cycle's sample to a slot
    assign in_slot_now = slot_opens || (in_slot && !boundary);
    assign slot_number_now = slot_opens ? strobe_number_now : slot_number;
    assign first_spectrum_now = slot_opens || (first_spectrum && !first_seen);
    assign spectrum_base = slot_opens ? 11'd0 : spectrum_count;

    // Track run, strobes and the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_last <= 1'b0;
            strobe_number <= 8'd0;
            window_open <= 1'b0;
            window_final <= 1'b0;
            window_count <= 8'd0;
        end else begin
            run_last <= run;
            strobe_number <= strobe_number_now;
            window_open <= (window_active && !boundary) || final_carried;
            window_final <= (window_final_now && !boundary_carried) || final_carried;
            if (boundary_carried) begin
                window_count <= 8'd128;
            end else if (final_carried) begin
                window_count <= 8'd1;
            end else if (window_active) begin
                window_count <= window_position + 8'd1;
            end
        end
    end

    // Track the open slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_slot <= 1'b0;
            slot_number <= 8'd0;
            first_spectrum <= 1'b0;
        end else begin
            in_slot <= in_slot_now;
            slot_number <= slot_number_now;
            first_spectrum <= first_spectrum_now;
        end
    end

    // Count spectra and valid samples of each spectrum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_good <= 1'b0;
            spectrum_count <= 11'd0;
            sample_count <= 8'd0;
        end else begin
            if (slot_opens) begin
                slot_good <= boundary_found;
            end else if (first_seen && (sample_count != 8'd128)) begin
                slot_good <= 1'b0;
            end

            if (first_seen && (spectrum_base != 11'h7FF)) begin
                spectrum_count <= spectrum_base + 11'd1;
            end else begin
                spectrum_count <= spectrum_base;
            end

            if (first_seen) begin
                sample_count <= 8'd1;
            end else if (sample_valid && (sample_count != 8'hFF)) begin
                sample_count <= sample_count + 8'd1;
            end
        end
    end

    // Tag each sample for the accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
            acc_first_spectrum <= 1'b0;
            acc_bank <= 1'b0;
            acc_index <= 7'd0;
        end else begin
            acc_valid <= sample_valid && in_slot_now;
            acc_first_spectrum <= first_spectrum_now;
            acc_bank <= slot_number_now[0];
            acc_index <= sample_first ? 7'd0 : sample_count[6:0];
        end
    end

    // Start the test pass of the ending slot and hold its tags until the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_start <= 1'b0;
            pass_start <= 1'b0;
            pass_slot <= 8'd0;
            pass_incomplete <= 1'b0;
            pass_final <= 1'b0;
            incomplete_slot <= 1'b0;
        end else begin
            run_start <= run_rise;
            pass_start <= slot_closes;
            incomplete_slot <= slot_closes && !slot_complete;
            if (slot_closes) begin
                pass_slot <= slot_number;
                pass_incomplete <= !slot_complete;
                pass_final <= window_final_now;
            end
        end
    end

endmodule
