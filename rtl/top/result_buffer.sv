// Result double buffer and east stream
module result_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [3:0]  band_enable,
    input  logic [5:0]  output_shift,
    input  logic        run_start,
    output logic        record_dropped,
    output logic        busy,

    input  logic        open_valid,
    input  logic [1:0]  open_tag,
    output logic [3:0]  record_open,
    output logic        half_free,
    output logic        halves_full,

    input  logic        handover_valid,
    input  logic [1:0]  handover_band,
    input  logic [5:0]  handover_chan,
    input  logic        handover_pol,
    input  logic [1:0]  handover_tag,
    input  logic [47:0] handover_sum,
    input  logic [15:0] handover_count,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        bist_enable,
    input  logic        bist_hold,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_data,
    output logic [63:0] result_read_data
);

    // Records in flight, indexed by record number modulo 4
    // Bands with different widening leave slots up to three records apart, so two tags would alias.
    logic [3:0]       record_dropped_flag;
    logic [3:0]       record_half;
    logic [3:0][3:0]  record_bands;

    // Halves
    logic [1:0]       half_empty;
    logic [1:0]       half_full;
    logic [1:0][3:0]  half_bands;
    logic             first_full;
    logic             free_half;

    // Scaled handover
    logic [47:0]      shifted_sum;
    logic [23:0]      scaled_sum;
    logic [7:0]       scaled_count;
    logic             scaled_valid;
    logic [1:0]       scaled_band;
    logic [5:0]       scaled_chan;
    logic             scaled_pol;
    logic [1:0]       scaled_tag;
    logic [31:0]      scaled_word;
    logic             scaled_end;
    logic             scaled_write;
    logic [3:0]       bands_after;
    logic             record_complete;
    logic             complete_half;

    // East stream
    logic             sending;
    logic             send_half;
    logic [7:0]       send_word;
    logic             send_issued;
    logic [1:0]       reserved;
    logic             issue;
    logic             move;
    logic             read_valid_1;
    logic             read_valid_2;
    logic             read_zero_1;
    logic             read_zero_2;
    logic             read_last_1;
    logic             read_last_2;
    logic [63:0]      arrival_data;
    logic [1:0]       queue_count;
    logic [1:0][63:0] queue_data;
    logic [1:0]       queue_last;
    logic             queue_clk;
    logic             queue_enable;
    logic             output_free;

    // Memory port registers
    logic             memory_enable;
    logic             memory_write;
    logic [8:0]       memory_address;
    logic [31:0]      memory_word;
    logic             memory_pol;
    logic             read_zero_0;
    logic             read_valid_0;
    logic             read_last_0;

    assign half_free = |half_empty;
    assign halves_full = &half_full;
    assign free_half = !half_empty[0];

    // Scale the sum and saturate both fields
    assign shifted_sum = handover_sum >> output_shift;
    assign scaled_sum = (|shifted_sum[47:24]) ? 24'hFF_FFFF : shifted_sum[23:0];
    assign scaled_count = (|handover_count[15:8]) ? 8'hFF : handover_count[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= handover_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled_word <= {scaled_count, scaled_sum};
        scaled_band <= handover_band;
        scaled_chan <= handover_chan;
        scaled_pol <= handover_pol;
        scaled_tag <= handover_tag;
    end

    // Look the record up a cycle after its handover, so that an open in that cycle is seen
    assign scaled_write = scaled_valid && record_open[scaled_tag] && !record_dropped_flag[scaled_tag];
    assign scaled_end = scaled_valid && (scaled_chan == 6'd63) && scaled_pol;
    assign bands_after = record_bands[scaled_tag] | (4'd1 << scaled_band);
    assign record_complete = scaled_end && record_open[scaled_tag] && ((bands_after & band_enable) == band_enable);
    assign complete_half = record_half[scaled_tag];

    // Track records and halves
    // Opening takes an empty half and completion or a sent record changes another, so one block
    // keeps every update in order.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_open <= '0;
            record_dropped_flag <= '0;
            record_half <= '0;
            record_bands <= '0;
            record_dropped <= 1'b0;
            half_empty <= 2'b11;
            half_full <= 2'b00;
            half_bands <= '0;
            first_full <= 1'b0;
        end else begin
            record_dropped <= 1'b0;

            // Free the halves of records left open by an earlier run
            if (run_start) begin
                record_open <= '0;
                half_empty <= half_empty | ~half_full;
            end else begin

                // Open a record at its first handover
                if (open_valid && !record_open[open_tag]) begin
                    record_open[open_tag] <= 1'b1;
                    record_bands[open_tag] <= '0;
                    if (half_free) begin
                        record_dropped_flag[open_tag] <= 1'b0;
                        record_half[open_tag] <= free_half;
                        half_empty[free_half] <= 1'b0;
                    end else begin
                        record_dropped_flag[open_tag] <= 1'b1;
                        record_dropped <= 1'b1;
                    end
                end

                // Mark the band's last handover and close a complete record
                if (scaled_end && record_open[scaled_tag]) begin
                    record_bands[scaled_tag] <= bands_after;
                end
                if (record_complete) begin
                    record_open[scaled_tag] <= 1'b0;
                    if (!record_dropped_flag[scaled_tag]) begin
                        half_full[complete_half] <= 1'b1;
                        half_bands[complete_half] <= band_enable;
                        if (!half_full[!complete_half]) begin
                            first_full <= complete_half;
                        end
                    end
                end
            end

            // Empty the half once its last word has moved
            if (move && res_last) begin
                half_full[send_half] <= 1'b0;
                half_empty[send_half] <= 1'b1;
            end
        end
    end

    // Send the record that completed first
    assign move = res_valid && res_ready;
    assign issue = sending && !send_issued && (reserved != 2'd3) && !scaled_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_half <= 1'b0;
            send_word <= '0;
            send_issued <= 1'b0;
            reserved <= '0;
        end else begin
            reserved <= reserved + {1'b0, issue} - {1'b0, move};
            if (!sending) begin
                if (half_full[first_full]) begin
                    sending <= 1'b1;
                    send_half <= first_full;
                end else if (half_full[!first_full]) begin
                    sending <= 1'b1;
                    send_half <= !first_full;
                end
                send_word <= '0;
                send_issued <= 1'b0;
            end else begin
                if (issue) begin
                    send_word <= send_word + 8'd1;
                    if (send_word == 8'd255) begin
                        send_issued <= 1'b1;
                    end
                end
                if (move && res_last) begin
                    sending <= 1'b0;
                end
            end
        end
    end

    // Load the memory port, handover writes ahead of stream reads
    // A word of a band left out of the record is not read, and goes east as zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            read_valid_0 <= 1'b0;
        end else begin
            memory_enable <= scaled_write || (issue && half_bands[send_half][send_word[7:6]]);
            memory_write <= scaled_write;
            read_valid_0 <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (scaled_write) begin
            memory_address <= {record_half[scaled_tag], scaled_band, scaled_chan};
        end else begin
            memory_address <= {send_half, send_word};
        end
        memory_word <= scaled_word;
        memory_pol <= scaled_pol;
        read_zero_0 <= !half_bands[send_half][send_word[7:6]];
        read_last_0 <= (send_word == 8'd255);
    end

    sram_1p_512x64 u_memory (
        .clk                (clk),
        .test_mode          (test_mode),
        .bist_hold          (bist_hold),
        .enable             (memory_enable),
        .write              (memory_write),
        .address            (memory_address),
        .write_data         ({memory_word, memory_word}),
        .write_mask         ({{32{memory_pol}}, {32{!memory_pol}}}),
        .read_data          (result_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    // Follow each read to its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
        end else begin
            read_valid_1 <= read_valid_0;
            read_valid_2 <= read_valid_1;
        end
    end

    always_ff @(posedge clk) begin
        read_zero_1 <= read_zero_0;
        read_zero_2 <= read_zero_1;
        read_last_1 <= read_last_0;
        read_last_2 <= read_last_1;
    end

    assign arrival_data = read_zero_2 ? 64'd0 : result_read_data;

    // Queue arrivals behind the output register
    // Three words are reserved at most, so the output register and two queue entries never overflow.
    assign output_free = !res_valid || move;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= '0;
            res_last <= 1'b0;
            queue_count <= '0;
        end else begin
            if (output_free) begin
                res_valid <= (queue_count != 2'd0) || read_valid_2;
                if (queue_count != 2'd0) begin
                    res_data <= queue_data[0];
                    res_last <= queue_last[0];
                end else if (read_valid_2) begin
                    res_data <= arrival_data;
                    res_last <= read_last_2;
                end
            end
            if (output_free && (queue_count != 2'd0)) begin
                queue_count <= queue_count - 2'd1 + {1'b0, read_valid_2};
            end else begin
                queue_count <= queue_count + {1'b0, read_valid_2 && !output_free};
            end
        end
    end

    // Gate the queue, which loads only on an arrival or while it holds words
    assign queue_enable = read_valid_2 || (queue_count != 2'd0);

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (output_free && (queue_count != 2'd0)) begin
            queue_data[0] <= (queue_count == 2'd2) ? queue_data[1] : arrival_data;
            queue_last[0] <= (queue_count == 2'd2) ? queue_last[1] : read_last_2;
            queue_data[1] <= arrival_data;
            queue_last[1] <= read_last_2;
        end else if (read_valid_2 && !output_free) begin
            queue_data[queue_count[0]] <= arrival_data;
            queue_last[queue_count[0]] <= read_last_2;
        end
    end

    // Report writes still on their way to the memory
    // Stay busy until both halves have left the east stream, so that BUSY covers the last record
    assign busy = handover_valid || scaled_valid || (memory_enable && memory_write) || !(&half_empty);

endmodule
