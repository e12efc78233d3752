// Long integration of re-integrated power
module long_integration (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             scan_en,

    input  logic [3:0]       band_enable,
    input  logic [7:0]       long_length,
    input  logic             run_start,
    input  logic             running,
    input  logic             last_slot_valid,
    input  logic [7:0]       last_slot,
    output logic             idle,

    input  logic [3:0]       rei_valid,
    output logic [3:0]       rei_ready,
    input  logic [3:0][7:0]  rei_slot,
    input  logic [3:0][5:0]  rei_chan,
    input  logic [3:0]       rei_pol,
    input  logic [3:0][25:0] rei_power,
    input  logic [3:0]       rei_flag,

    input  logic [3:0]       record_open,
    input  logic             half_free,
    input  logic             halves_full,
    output logic             open_valid,
    output logic [1:0]       open_tag,

    output logic             handover_valid,
    output logic [1:0]       handover_band,
    output logic [5:0]       handover_chan,
    output logic             handover_pol,
    output logic [1:0]       handover_tag,
    output logic [47:0]      handover_sum,
    output logic [15:0]      handover_count,

    input  logic             bist_enable,
    input  logic             bist_hold,
    input  logic             bist_memory_enable,
    input  logic             bist_write,
    input  logic [8:0]       bist_address,
    input  logic [63:0]      bist_data,
    output logic [63:0]      li_read_data
);

    // Stream port registers
    logic [3:0]       word_valid;
    logic [3:0][7:0]  word_slot;
    logic [3:0][5:0]  word_chan;
    logic [3:0]       word_pol;
    logic [3:0][25:0] word_power;
    logic [3:0]       word_flag;
    logic [3:0]       ready_seen;

    // Per-band state
    logic [3:0][7:0]  position;
    logic [3:0][1:0]  record_tag;
    logic [3:0]       slot_seen;
    logic [3:0][7:0]  seen_slot;
    logic [3:0][2:0]  record_count;
    logic [3:0]       ahead;

    // Arbitration
    logic             grant_phase;
    logic [1:0]       last_grant;
    logic [7:0]       last_position;
    logic             direct;
    logic [3:0]       at_last;
    logic [3:0]       at_first;
    logic [3:0]       first_handover;
    logic [3:0]       held;
    logic [3:0]       eligible;
    logic             grant;
    logic [1:0]       grant_band;

    // Taken value
    logic [3:0]       taken;
    logic             take;
    logic [1:0]       take_band;
    logic [5:0]       take_chan;
    logic             take_pol;
    logic [25:0]      take_power;
    logic             take_add;
    logic             take_end;

    // Values in flight
    typedef enum logic [1:0] {
        KIND_FIRST,
        KIND_MIDDLE,
        KIND_LAST,
        KIND_DIRECT
    } kind_t;

    kind_t            take_kind;
    logic             stage_clk;
    logic             early_valid;
    kind_t            early_kind;
    logic [1:0]       early_band;
    logic [5:0]       early_chan;
    logic             early_pol;
    logic [1:0]       early_tag;
    logic [25:0]      early_power;
    logic             early_add;
    logic             late_valid;
    kind_t            late_kind;
    logic [1:0]       late_band;
    logic [5:0]       late_chan;
    logic             late_pol;
    logic [1:0]       late_tag;
    logic [25:0]      late_power;
    logic             late_add;
    logic [47:0]      total_sum;
    logic [15:0]      total_count;

    // Memory port registers
    logic             access_clk;
    logic             access_enable;
    logic             memory_enable;
    logic             memory_write;
    logic [8:0]       memory_address;
    logic [63:0]      memory_data;

    logic             bands_done;

    // Register the stream words and the ready that was driven with them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= '0;
            ready_seen <= '0;
        end else begin
            word_valid <= rei_valid & band_enable;
            ready_seen <= rei_ready;
        end
    end

    always_ff @(posedge clk) begin
        word_slot <= rei_slot;
        word_chan <= rei_chan;
        word_pol <= rei_pol;
        word_power <= rei_power;
        word_flag <= rei_flag;
    end

    // Classify each band's waiting word by its position
    assign last_position = long_length - 8'd1;
    assign direct = (long_length <= 8'd1);

    // Hold a band that would open a record three records ahead of another enabled band
    // Record tags have two bits, so a band further ahead would reuse the tag of a record still open.
    // Bands drift apart when their time widening differs, or when overloaded slots leave short in some bands
    // and whole in others.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            ahead[b] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if ((other != b) && band_enable[other] && (3'(record_count[b] - record_count[other]) == 3'd3)) begin
                    ahead[b] = 1'b1;
                end
            end
        end
    end

    // Hold a record's first handover until a result half is empty
    // While running, the record is dropped instead only when both halves hold complete records that wait
    // for the east stream. A half that is still filling is completed by bands that lag, whose handovers go
    // to records already open.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            at_last[b] = (position[b] == last_position);
            at_first[b] = (position[b] == 8'd0);
            first_handover[b] = at_last[b] && (word_chan[b] == 6'd0) && !word_pol[b];
            held[b] = first_handover[b] && (ahead[b] || (!record_open[record_tag[b]] && !half_free && !(running && halves_full)));
        end
    end

    // Grant a waiting band every other cycle, round robin
    // A word seen in the cycle after its own transfer is stale, so ready_seen masks it.
    assign eligible = word_valid & ~ready_seen & ~held;

    always_comb begin
        grant = 1'b0;
        grant_band = last_grant;
        for (int k = 4; k >= 1; k--) begin
            if (eligible[2'(last_grant + 2'(k))]) begin
                grant = 1'b1;
                grant_band = 2'(last_grant + 2'(k));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_phase <= 1'b0;
            last_grant <= 2'd3;
            rei_ready <= '0;
        end else begin
            grant_phase <= !grant_phase;
            rei_ready <= '0;
            if (grant_phase && grant) begin
                rei_ready[grant_band] <= 1'b1;
                last_grant <= grant_band;
            end
        end
    end

    // Select the word that moved two cycles after its grant
    assign taken = word_valid & ready_seen;
    assign take = |taken;

    always_comb begin
        take_band = 2'd0;
        for (int b = 0; b < 4; b++) begin
            if (taken[b]) begin
                take_band = 2'(b);
            end
        end
    end

    assign take_chan = word_chan[take_band];
    assign take_pol = word_pol[take_band];
    assign take_add = !word_flag[take_band];
    assign take_power = take_add ? word_power[take_band] : 26'd0;
    assign take_end = (take_chan == 6'd63) && take_pol;

    always_comb begin
        if (direct) begin
            take_kind = KIND_DIRECT;
        end else if (at_first[take_band]) begin
            take_kind = KIND_FIRST;
        end else if (at_last[take_band]) begin
            take_kind = KIND_LAST;
        end else begin
            take_kind = KIND_MIDDLE;
        end
    end

    // Step the band's position after its 128th value of a slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            record_tag <= '0;
            record_count <= '0;
            slot_seen <= '0;
            seen_slot <= '0;
        end else if (run_start) begin
            position <= '0;
            record_tag <= '0;
            record_count <= '0;
            slot_seen <= '0;
        end else if (take && take_end) begin
            slot_seen[take_band] <= 1'b1;
            seen_slot[take_band] <= word_slot[take_band];
            if (at_last[take_band] || direct) begin
                position[take_band] <= 8'd0;
                record_tag[take_band] <= record_tag[take_band] + 2'd1;
                record_count[take_band] <= record_count[take_band] + 3'd1;
            end else begin
                position[take_band] <= position[take_band] + 8'd1;
            end
        end
    end

    // Ask for a result half at a band's first handover of a record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_tag <= 2'd0;
        end else begin
            open_valid <= take && (at_last[take_band] || direct) && (take_chan == 6'd0) && !take_pol;
            open_tag <= record_tag[take_band];
        end
    end

    // Carry each value until its read data returns
    // Values are taken only in grant-phase cycles, so two stages stepped in that phase cover the
    // three-cycle read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_valid <= 1'b0;
            late_valid <= 1'b0;
        end else if (grant_phase) begin
            early_valid <= take;
            late_valid <= early_valid;
        end
    end

    // Gate the stage values, which step only in the grant phase
    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (grant_phase),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (grant_phase) begin
            early_kind <= take_kind;
            early_band <= take_band;
            early_chan <= take_chan;
            early_pol <= take_pol;
            early_tag <= record_tag[take_band];
            early_power <= take_power;
            early_add <= take_add;
            late_kind <= early_kind;
            late_band <= early_band;
            late_chan <= early_chan;
            late_pol <= early_pol;
            late_tag <= early_tag;
            late_power <= early_power;
            late_add <= early_add;
        end
    end

    // Add the value to the entry read back
    assign total_sum = li_read_data[47:0] + {22'd0, late_power};
    assign total_count = li_read_data[63:48] + {15'd0, late_add};

    // Load the memory port: reads and first writes after a take, write-backs after the add
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end else if (take && grant_phase) begin
            memory_enable <= (take_kind != KIND_DIRECT);
            memory_write <= (take_kind == KIND_FIRST);
        end else if (late_valid && !grant_phase) begin
            memory_enable <= (late_kind == KIND_MIDDLE);
            memory_write <= 1'b1;
        end else begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end
    end

    // Gate the memory port and handover values, which load only on a take or a write-back
    assign access_enable = take || late_valid;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (take && grant_phase) begin
            memory_address <= {take_band, take_chan, take_pol};
            memory_data <= {15'd0, take_add, 22'd0, take_power};
        end else if (late_valid && !grant_phase) begin
            memory_address <= {late_band, late_chan, late_pol};
            memory_data <= {total_count, total_sum};
        end
    end

    sram_1p_512x64 u_memory (
        .clk                (clk),
        .test_mode          (test_mode),
        .bist_hold          (bist_hold),
        .enable             (memory_enable),
        .write              (memory_write),
        .address            (memory_address),
        .write_data         (memory_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (li_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    // Hand totals over at the last position, or at once with L of 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handover_valid <= 1'b0;
        end else if (take && grant_phase) begin
            handover_valid <= (take_kind == KIND_DIRECT);
        end else if (late_valid && !grant_phase) begin
            handover_valid <= (late_kind == KIND_LAST);
        end else begin
            handover_valid <= 1'b0;
        end
    end

    always_ff @(posedge access_clk) begin
        if (take && grant_phase) begin
            handover_band <= take_band;
            handover_chan <= take_chan;
            handover_pol <= take_pol;
            handover_tag <= record_tag[take_band];
            handover_sum <= {22'd0, take_power};
            handover_count <= {15'd0, take_add};
        end else if (late_valid && !grant_phase) begin
            handover_band <= late_band;
            handover_chan <= late_chan;
            handover_pol <= late_pol;
            handover_tag <= late_tag;
            handover_sum <= total_sum;
            handover_count <= total_count;
        end
    end

    // Report idle once every enabled band has delivered the last slot
    always_comb begin
        bands_done = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (band_enable[b] && !(slot_seen[b] && (seen_slot[b] == last_slot))) begin
                bands_done = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= last_slot_valid && bands_done && !early_valid && !late_valid && !handover_valid;
        end
    end

endmodule
