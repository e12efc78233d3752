// Top registers and run control
module core_regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             access_start,
    input  logic             access_write,
    input  logic [2:0]       access_target,
    input  logic [5:0]       access_address,
    input  logic [31:0]      access_data,
    output logic             access_done,
    output logic [2:0]       answer_status,
    output logic [31:0]      answer_data,

    output logic [3:0]       cfg_req,
    output logic             cfg_we,
    output logic [5:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata,

    output logic [3:0]       band_run,
    output logic [3:0]       band_strobe,

    output logic [3:0]       band_enable,
    output logic [7:0]       long_length,
    output logic [5:0]       output_shift,
    output logic [7:0]       xpol_ratio,
    output logic [7:0]       xfreq_ratio,
    output logic [8:0]       xband_limit,
    output logic             run_start,
    output logic             running,
    output logic             last_slot_valid,
    output logic [7:0]       last_slot,
    input  logic             datapath_idle,
    input  logic             record_dropped,

    input  logic             bist_active,
    input  logic             bist_accept,
    output logic             busy
);

    import moraine_pkg::*;

    logic [10:0] short_length;
    logic        partition_run;
    logic [17:0] slot_timer;
    logic [7:0]  slot_count;
    logic [15:0] dropped_records;
    logic        cfg_wait;

    logic        top_access;
    logic        top_write;
    logic        setting_address;
    logic        control_write;
    logic        run_accept;
    logic        run_clear;
    logic        setting_write;
    logic        integration_write;
    logic        band_write_refused;
    logic        refuse;
    logic        band_launch;
    logic        cfg_launch;
    logic [3:0]  band_select;
    logic [1:0]  answer_band;
    logic        cfg_answer;
    logic        answer_load;
    logic        slot_end;
    logic [17:0] slot_period;
    logic [31:0] top_read_data;
    logic [31:0] answer_next;

    logic        setting_clk;
    logic        cfg_clk;
    logic        answer_clk;

    // Decode the access
    assign top_access = (access_target == 3'd0);
    assign top_write = access_start && access_write && top_access;
    assign setting_address = (access_address >= TOP_REG_BAND_ENABLE) && (access_address <= TOP_REG_XBAND_LIMIT);
    assign control_write = top_write && (access_address == TOP_REG_CONTROL);
    assign run_accept = control_write && access_data[0] && !busy && !bist_active && !bist_accept;
    assign run_clear = control_write && !access_data[0];
    assign setting_write = top_write && setting_address && !busy;
    assign integration_write = setting_write && (access_address == TOP_REG_INTEGRATION);
    assign band_write_refused = access_start && access_write && !top_access && busy;
    assign refuse = (top_write && setting_address && busy)
                 || (control_write && access_data[0] && !run_accept)
                 || band_write_refused;
    assign band_launch = access_start && !top_access && !band_write_refused;
    assign cfg_launch = band_launch || integration_write;

    // Select the partitions of the target
    assign band_select = access_target[2] ? (4'b0001 << access_target[1:0]) : 4'b1111;
    assign answer_band = access_target[2] ? access_target[1:0] : 2'd0;
    assign cfg_answer = cfg_wait && cfg_ack[answer_band];

    // Keep the settings
    clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (setting_write),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            band_enable <= 4'hF;
            short_length <= 11'd16;
            long_length <= 8'd1;
            output_shift <= 6'd0;
            xpol_ratio <= 8'hFF;
            xfreq_ratio <= 8'hFF;
            xband_limit <= 9'd256;
        end else begin
            case (access_address)
                TOP_REG_BAND_ENABLE: begin
                    band_enable <= access_data[3:0];
                end
                TOP_REG_INTEGRATION: begin
                    short_length <= access_data[10:0];
                    long_length <= access_data[23:16];
                end
                TOP_REG_OUTPUT_SHIFT: begin
                    output_shift <= access_data[5:0];
                end
                TOP_REG_XPOL_RATIO: begin
                    xpol_ratio <= access_data[7:0];
                end
                TOP_REG_XFREQ_RATIO: begin
                    xfreq_ratio <= access_data[7:0];
                end
                TOP_REG_XBAND_LIMIT: begin
                    xband_limit <= access_data[8:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Drive the partition register bus
    // INTEGRATION also writes M of every partition, and its answer waits for that write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req <= 4'd0;
            cfg_wait <= 1'b0;
        end else begin
            cfg_req <= cfg_launch ? band_select : 4'd0;
            if (cfg_launch) begin
                cfg_wait <= 1'b1;
            end else if (cfg_answer) begin
                cfg_wait <= 1'b0;
            end
        end
    end

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_launch),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        cfg_we <= access_write;
        cfg_addr <= top_access ? BAND_REG_M : access_address;
        cfg_wdata <= top_access ? {21'd0, access_data[10:0]} : access_data;
    end

    // Read the top registers
    always_comb begin
        case (access_address)
            TOP_REG_ID: top_read_data = DESIGN_ID;
            TOP_REG_CONTROL: top_read_data = {31'd0, running};
            TOP_REG_STATUS: top_read_data = {28'd0, busy && !running, bist_active, busy, partition_run};
            TOP_REG_BAND_ENABLE: top_read_data = {28'd0, band_enable};
            TOP_REG_INTEGRATION: top_read_data = {8'd0, long_length, 5'd0, short_length};
            TOP_REG_OUTPUT_SHIFT: top_read_data = {26'd0, output_shift};
            TOP_REG_XPOL_RATIO: top_read_data = {24'd0, xpol_ratio};
            TOP_REG_XFREQ_RATIO: top_read_data = {24'd0, xfreq_ratio};
            TOP_REG_XBAND_LIMIT: top_read_data = {23'd0, xband_limit};
            TOP_REG_DROPPED_RECORDS: top_read_data = {16'd0, dropped_records};
            TOP_REG_SLOT_COUNT: top_read_data = {24'd0, slot_count};
            default: top_read_data = 32'd0;
        endcase
    end

    // Hold the answer for the ring
    assign answer_load = (access_start && !cfg_launch) || cfg_answer;
    assign access_done = answer_load;

    always_comb begin
        if (refuse) begin
            answer_next = 32'd0;
        end else if (access_write) begin
            answer_next = access_data;
        end else if (cfg_answer) begin
            answer_next = cfg_rdata[answer_band];
        end else begin
            answer_next = top_read_data;
        end
    end

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer_load),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_status <= refuse ? RING_REFUSED : RING_OK;
        answer_data <= answer_next;
    end

    // Time the slots
    assign slot_period = {short_length - 11'd1, 7'h7F};
    assign slot_end = partition_run && (slot_timer == 18'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            busy <= 1'b0;
            partition_run <= 1'b0;
            band_run <= 4'd0;
            band_strobe <= 4'd0;
            run_start <= 1'b0;
            slot_timer <= 18'd0;
            slot_count <= 8'd0;
            last_slot_valid <= 1'b0;
        end else begin
            run_start <= run_accept;
            band_strobe <= 4'd0;
            if (run_accept) begin
                running <= 1'b1;
                busy <= 1'b1;
                partition_run <= 1'b1;
                band_run <= band_enable;
                band_strobe <= band_enable;
                slot_timer <= slot_period;
                slot_count <= 8'd0;
                last_slot_valid <= 1'b0;
            end else begin
                if (run_clear) begin
                    running <= 1'b0;
                end
                if (partition_run) begin
                    slot_timer <= slot_end ? slot_period : slot_timer - 18'd1;
                end
                if (slot_end && running) begin
                    band_strobe <= band_enable;
                    slot_count <= slot_count + 8'd1;
                end
                if (slot_end && !running) begin
                    partition_run <= 1'b0;
                    band_run <= 4'd0;
                    last_slot_valid <= 1'b1;
                end
                if (busy && !running && last_slot_valid && datapath_idle) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    assign last_slot = slot_count;

    // Count dropped records, cleared when a run starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_records <= 16'd0;
        end else if (run_accept) begin
            dropped_records <= 16'd0;
        end else if (record_dropped && (dropped_records != 16'hFFFF)) begin
            dropped_records <= dropped_records + 16'd1;
        end
    end

endmodule
