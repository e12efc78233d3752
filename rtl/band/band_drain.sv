// Tile buffer and re-integration
module band_drain #(
    parameter int DEPTH = moraine_pkg::TILE_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        run_start,
    input  logic [1:0]  widen_slots,
    input  logic [1:0]  widen_channels,

    input  logic        tp_valid,
    input  logic [7:0]  tp_slot,
    input  logic [5:0]  tp_chan,
    input  logic        tp_pol,
    input  logic [25:0] tp_power,
    input  logic        tp_first,
    input  logic        tp_last,
    input  logic        tp_final,

    input  logic        fus_valid,
    input  logic [7:0]  fus_slot,
    input  logic [5:0]  fus_chan,
    input  logic        fus_flag,

    output logic        rei_valid,
    input  logic        rei_ready,
    output logic [7:0]  rei_slot,
    output logic [5:0]  rei_chan,
    output logic        rei_pol,
    output logic [25:0] rei_power,
    output logic        rei_flag,

    output logic        late_slot,

    input  logic        bist_enable,
    input  logic        bist_hold,
    input  logic [1:0]  tile_bist_memory_enable,
    input  logic        tile_bist_write,
    input  logic [8:0]  tile_bist_address,
    input  logic [31:0] tile_bist_data,
    output logic [31:0] tile_v_read_data,
    output logic [31:0] tile_h_read_data
);

    localparam int FIFO_DEPTH = 4;
    localparam int BACKLOG_LIMIT = 16;

    typedef enum logic [2:0] {
        SETTLE,
        WAIT,
        PREP_SLOTS,
        PREP_CHANNELS,
        READ
    } state_t;

    typedef struct packed {
        logic [7:0]  slot;
        logic [5:0]  chan;
        logic        pol;
        logic [25:0] power;
        logic        flag;
    } entry_t;

    // Tile macro controls
    logic [2:0]  write_position;
    logic [2:0]  leave_position;
    logic        tile_v_enable;
    logic        tile_v_write;
    logic [8:0]  tile_v_address;
    logic        tile_h_enable;
    logic        tile_h_write;
    logic [8:0]  tile_h_address;
    logic [31:0] tile_write_data;
    logic        pass_writes_v;
    logic        pass_writes_h;
    logic        write_data_clk;

    // Leave sequence
    state_t      state;
    logic [7:0]  leave_slot;
    logic [6:0]  read_index;
    logic [5:0]  read_chan;
    logic        read_pol;
    logic        leave_ready;
    logic        force_flags;
    logic        short_slot;
    logic        slot_tested;
    logic [7:0]  counted_slot;
    logic [7:0]  tested_slot;
    logic [7:0]  slot_step;
    logic [7:0]  waiting;
    logic [7:0]  waiting_stepped;
    logic [7:0]  waiting_held;
    logic        slot_leaves;
    logic        late;
    logic        leave_blocked;
    logic        start_normal;
    logic        start_late;
    logic [63:0] final_flags;
    logic        macro_free;
    logic        issue;

    // Read pipeline, stage 1 aligned with the macro controls
    logic [3:1]  stage_valid;
    logic [3:1]  stage_pol;
    logic [5:0]  stage_chan [1:3];
    logic [7:0]  stage_slot [1:3];
    logic [3:1]  stage_flag;

    // Output queue
    logic [2:0]  outstanding;
    entry_t      fifo [FIFO_DEPTH];
    logic [1:0]  fifo_write_pointer;
    logic [1:0]  fifo_read_pointer;
    logic [2:0]  fifo_count;
    logic        fifo_push;
    logic        fifo_pop;
    entry_t      arriving;
    entry_t      head;
    logic        fifo_clk;

    // Count tile positions, one a slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= '0;
        end else if (run_start) begin
            write_position <= '0;
        end else if (tp_valid && tp_last) begin
            write_position <= (write_position == 3'(DEPTH - 1)) ? '0 : write_position + 3'd1;
        end
    end

    // Give the test pass priority on each macro
    assign pass_writes_v = tp_valid && !tp_pol;
    assign pass_writes_h = tp_valid && tp_pol;
    assign read_chan = read_index[6:1];
    assign read_pol = read_index[0];
    assign macro_free = read_pol ? !pass_writes_h : !pass_writes_v;
    assign issue = (state == READ) && macro_free && (outstanding < 3'(FIFO_DEPTH));

    // Register the tile macro controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_v_enable <= 1'b0;
            tile_v_write <= 1'b0;
            tile_v_address <= '0;
            tile_h_enable <= 1'b0;
            tile_h_write <= 1'b0;
            tile_h_address <= '0;
        end else begin
            tile_v_enable <= pass_writes_v || (issue && !read_pol);
            tile_v_write <= pass_writes_v;
            tile_v_address <= pass_writes_v ? {write_position, tp_chan} : {leave_position, read_chan};
            tile_h_enable <= pass_writes_h || (issue && read_pol);
            tile_h_write <= pass_writes_h;
            tile_h_address <= pass_writes_h ? {write_position, tp_chan} : {leave_position, read_chan};
        end
    end

    // Load the write data only in a test pass
    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (tp_valid),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_write_data <= '0;
        end else if (tp_valid) begin
            tile_write_data <= {6'd0, tp_power};
        end
    end

    // Tile macros
    sram_1p_512x32 u_tile_v (
        .clk                (clk),
        .test_mode          (test_mode),
        .bist_hold          (bist_hold),
        .enable             (tile_v_enable),
        .write              (tile_v_write),
        .address            (tile_v_address),
        .write_data         (tile_write_data),
        .read_data          (tile_v_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (tile_bist_memory_enable[0]),
        .bist_write         (tile_bist_write),
        .bist_address       (tile_bist_address),
        .bist_data          (tile_bist_data)
    );

    sram_1p_512x32 u_tile_h (
        .clk                (clk),
        .test_mode          (test_mode),
        .bist_hold          (bist_hold),
        .enable             (tile_h_enable),
        .write              (tile_h_write),
        .address            (tile_h_address),
        .write_data         (tile_write_data),
        .read_data          (tile_h_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (tile_bist_memory_enable[1]),
        .bist_write         (tile_bist_write),
        .bist_address       (tile_bist_address),
        .bist_data          (tile_bist_data)
    );

    // Flag map and final flags
    band_flagger #(
        .DEPTH (DEPTH)
    ) u_flagger (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .run_start        (run_start),
        .widen_slots      (widen_slots),
        .widen_channels   (widen_channels),
        .tp_valid         (tp_valid),
        .tp_first         (tp_first),
        .tp_slot          (tp_slot),
        .tp_final         (tp_final),
        .fus_valid        (fus_valid),
        .fus_slot         (fus_slot),
        .fus_chan         (fus_chan),
        .fus_flag         (fus_flag),
        .leave_slot       (leave_slot),
        .leave_ready      (leave_ready),
        .leave_blocked    (leave_blocked),
        .capture_slots    (state == PREP_SLOTS),
        .capture_channels (state == PREP_CHANNELS),
        .force_flags      (force_flags),
        .final_flags      (final_flags)
    );

    // Count slots tested but not yet started
    // A slot is late once D slots wait, since the test pass of slot n + D - 1 has then ended. Counting
    // instead of matching one deadline catches every late slot however far the drain falls behind.
    // A slot number that no test pass took (every second one on a silent stream at M = 1) still counts,
    // so the drain leaves every number of the run, late, and its last slot is the top's.
    // Count every earlier number when a test pass begins, and the pass's own slot when it ends
    // At M = 1 a number with no test pass, or one whose pass the next cut short, would otherwise wait
    // for the end of a later pass, and spectra shorter than 128 samples would bring dozens at once. The
    // tail of a pass at M = 1 can carry the next slot's number, so a step below zero counts nothing.
    assign counted_slot = tp_last ? tp_slot : tp_slot - 8'd1;
    assign slot_step = tp_slot + ~tested_slot + {7'd0, tp_last};
    assign slot_tested = tp_valid && (tp_last || (tp_first && !slot_step[7]));
    assign late = (waiting >= 8'(DEPTH)) || leave_blocked;
    assign start_normal = (state == WAIT) && leave_ready && !late && (waiting != 8'd0);
    assign start_late = (state == WAIT) && late && (waiting != 8'd0);

    // Form the count with and without the step, and pick one
    // The step is counted_slot - tested_slot written as one sum, so that the new count is a single adder
    // tree beside the test of its sign rather than behind it.
    assign slot_leaves = start_normal || start_late;
    assign waiting_stepped = waiting + tp_slot + ~tested_slot + {7'd0, tp_last} - {7'd0, slot_leaves};
    assign waiting_held = waiting - {7'd0, slot_leaves};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
            tested_slot <= 8'hFF;
        end else if (run_start) begin
            waiting <= '0;
            tested_slot <= 8'hFF;
        end else begin
            waiting <= slot_tested ? waiting_stepped : waiting_held;
            if (slot_tested) begin
                tested_slot <= counted_slot;
            end
        end
    end

    // Sequence the leaving slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SETTLE;
            leave_slot <= '0;
            leave_position <= '0;
            read_index <= '0;
            force_flags <= 1'b0;
            short_slot <= 1'b0;
            late_slot <= 1'b0;
        end else if (run_start) begin
            state <= SETTLE;
            leave_slot <= '0;
            leave_position <= '0;
            read_index <= '0;
            force_flags <= 1'b0;
            short_slot <= 1'b0;
            late_slot <= 1'b0;
        end else begin
            late_slot <= start_late;
            case (state)
                SETTLE: begin
                    state <= WAIT;
                end
                WAIT: begin
                    if (start_normal || start_late) begin
                        state <= PREP_SLOTS;
                        force_flags <= start_late;
                        short_slot <= start_late && (waiting >= 8'(BACKLOG_LIMIT));
                    end
                end
                PREP_SLOTS: begin
                    state <= PREP_CHANNELS;
                end
                PREP_CHANNELS: begin
                    state <= READ;
                    read_index <= '0;
                end
                // Send only the first and last values of a late slot far behind, to bound the backlog
                // The top opens a record on a band's first value and steps the band's position on its
                // last, so every band still moves on by every slot and the records stay aligned.
                READ: begin
                    if (issue) begin
                        read_index <= (short_slot && (read_index == 7'd0)) ? 7'd127 : read_index + 7'd1;
                        if (read_index == 7'd127) begin
                            state <= SETTLE;
                            leave_slot <= leave_slot + 8'd1;
                            leave_position <= (leave_position == 3'(DEPTH - 1)) ? '0 : leave_position + 3'd1;
                        end
                    end
                end
                default: begin
                    state <= SETTLE;
                end
            endcase
        end
    end

    // Carry each read to its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_pol <= '0;
            stage_flag <= '0;
            for (int i = 1; i < 4; i++) begin
                stage_chan[i] <= '0;
                stage_slot[i] <= '0;
            end
        end else begin
            stage_valid <= {stage_valid[2:1], issue};
            stage_pol <= {stage_pol[2:1], read_pol};
            stage_flag <= {stage_flag[2:1], final_flags[read_chan]};
            stage_chan[1] <= read_chan;
            stage_slot[1] <= leave_slot;
            for (int i = 2; i < 4; i++) begin
                stage_chan[i] <= stage_chan[i-1];
                stage_slot[i] <= stage_slot[i-1];
            end
        end
    end

    // Take the value from the macro that was read
    assign arriving.slot = stage_slot[3];
    assign arriving.chan = stage_chan[3];
    assign arriving.pol = stage_pol[3];
    assign arriving.power = stage_pol[3] ? tile_h_read_data[25:0] : tile_v_read_data[25:0];
    assign arriving.flag = stage_flag[3];

    // Queue values for the stream
    assign fifo_push = stage_valid[3];
    assign fifo_pop = (fifo_count != 3'd0) && (!rei_valid || rei_ready);
    assign head = fifo[fifo_read_pointer];

    // Clock the queue only when a value arrives
    clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (fifo_push),
        .test_enable (scan_en),
        .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (fifo_push) begin
            fifo[fifo_write_pointer] <= arriving;
        end
    end

    // Count reads in flight and queued, so that the queue never overflows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= '0;
            fifo_read_pointer <= '0;
            fifo_count <= '0;
            outstanding <= '0;
        end else begin
            if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
            outstanding <= outstanding + 3'(issue) - 3'(fifo_pop);
        end
    end

    // Hold the stream word until it moves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rei_valid <= 1'b0;
            rei_slot <= '0;
            rei_chan <= '0;
            rei_pol <= 1'b0;
            rei_power <= '0;
            rei_flag <= 1'b0;
        end else begin
            if (!rei_valid || rei_ready) begin
                rei_valid <= fifo_count != 3'd0;
            end
            if (fifo_pop) begin
                rei_slot <= head.slot;
                rei_chan <= head.chan;
                rei_pol <= head.pol;
                rei_power <= head.power;
                rei_flag <= head.flag;
            end
        end
    end

endmodule
