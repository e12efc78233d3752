// Partition registers and counters
module band_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    input  logic [25:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        run_start,
    input  logic        incomplete_slot,
    input  logic        late_slot,

    output logic [10:0] integration_length,
    output logic [3:0]  square_shift,
    output logic [15:0] kurtosis_high,
    output logic [15:0] kurtosis_low,
    output logic [25:0] power_threshold,
    output logic [15:0] pulse_threshold,
    output logic [7:0]  blank_hold,
    output logic [1:0]  widen_slots,
    output logic [1:0]  widen_channels
);

    import moraine_pkg::*;

    localparam int SETTINGS = 8;

    logic                write;
    logic [SETTINGS-1:0] setting_write;
    logic [SETTINGS-1:0] setting_clk;
    logic                incomplete_enable;
    logic                incomplete_clk;
    logic [15:0]         incomplete_count;
    logic                late_enable;
    logic                late_clk;
    logic [15:0]         late_count;
    logic                read_clk;
    logic [31:0]         read_value;

    // Decode the write
    assign write = cfg_req && cfg_we;
    assign setting_write[0] = write && (cfg_addr == BAND_REG_M);
    assign setting_write[1] = write && (cfg_addr == BAND_REG_SQUARE_SHIFT);
    assign setting_write[2] = write && (cfg_addr == BAND_REG_KURTOSIS_HIGH);
    assign setting_write[3] = write && (cfg_addr == BAND_REG_KURTOSIS_LOW);
    assign setting_write[4] = write && (cfg_addr == BAND_REG_POWER_THRESHOLD);
    assign setting_write[5] = write && (cfg_addr == BAND_REG_PULSE_THRESHOLD);
    assign setting_write[6] = write && (cfg_addr == BAND_REG_BLANK_HOLD);
    assign setting_write[7] = write && (cfg_addr == BAND_REG_WIDEN);

    // Gate the clock of each setting
    for (genvar i = 0; i < SETTINGS; i++) begin : g_setting_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (setting_write[i]),
            .test_enable (scan_en),
            .gated_clk   (setting_clk[i])
        );
    end

    // Settings
    always_ff @(posedge setting_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            integration_length <= 11'd16;
        end else begin
            integration_length <= cfg_wdata[10:0];
        end
    end

    always_ff @(posedge setting_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            square_shift <= 4'd0;
        end else begin
            square_shift <= cfg_wdata[3:0];
        end
    end

    always_ff @(posedge setting_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            kurtosis_high <= 16'hFFFF;
        end else begin
            kurtosis_high <= cfg_wdata[15:0];
        end
    end

    always_ff @(posedge setting_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            kurtosis_low <= 16'd0;
        end else begin
            kurtosis_low <= cfg_wdata[15:0];
        end
    end

    always_ff @(posedge setting_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            power_threshold <= 26'h3FF_FFFF;
        end else begin
            power_threshold <= cfg_wdata[25:0];
        end
    end

    always_ff @(posedge setting_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            pulse_threshold <= 16'hFFFF;
        end else begin
            pulse_threshold <= cfg_wdata[15:0];
        end
    end

    always_ff @(posedge setting_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            blank_hold <= 8'd0;
        end else begin
            blank_hold <= cfg_wdata[7:0];
        end
    end

    always_ff @(posedge setting_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            widen_slots <= 2'd0;
            widen_channels <= 2'd0;
        end else begin
            widen_slots <= cfg_wdata[1:0];
            widen_channels <= cfg_wdata[9:8];
        end
    end

    // Count incomplete slots, saturating, cleared at run start
    assign incomplete_enable = run_start || (incomplete_slot && (incomplete_count != 16'hFFFF));

    clock_gate u_incomplete_gate (
        .clk         (clk),
        .enable      (incomplete_enable),
        .test_enable (scan_en),
        .gated_clk   (incomplete_clk)
    );

    always_ff @(posedge incomplete_clk or negedge rst_n) begin
        if (!rst_n) begin
            incomplete_count <= 16'd0;
        end else if (run_start) begin
            incomplete_count <= 16'd0;
        end else begin
            incomplete_count <= incomplete_count + 16'd1;
        end
    end

    // Count late slots likewise
    assign late_enable = run_start || (late_slot && (late_count != 16'hFFFF));

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (late_enable),
        .test_enable (scan_en),
        .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= 16'd0;
        end else if (run_start) begin
            late_count <= 16'd0;
        end else begin
            late_count <= late_count + 16'd1;
        end
    end

    // Select the read value
    always_comb begin
        case (cfg_addr)
            BAND_REG_M:                read_value = {21'd0, integration_length};
            BAND_REG_SQUARE_SHIFT:     read_value = {28'd0, square_shift};
            BAND_REG_KURTOSIS_HIGH:    read_value = {16'd0, kurtosis_high};
            BAND_REG_KURTOSIS_LOW:     read_value = {16'd0, kurtosis_low};
            BAND_REG_POWER_THRESHOLD:  read_value = {6'd0, power_threshold};
            BAND_REG_PULSE_THRESHOLD:  read_value = {16'd0, pulse_threshold};
            BAND_REG_BLANK_HOLD:       read_value = {24'd0, blank_hold};
            BAND_REG_WIDEN:            read_value = {22'd0, widen_channels, 6'd0, widen_slots};
            BAND_REG_INCOMPLETE_SLOTS: read_value = {16'd0, incomplete_count};
            BAND_REG_LATE_SLOTS:       read_value = {16'd0, late_count};
            default:                   read_value = 32'd0;
        endcase
    end

    // Answer the request one cycle after its port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= cfg_req;
        end
    end

    // Load the read data only on a request
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (cfg_req),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_value;
        end
    end

endmodule
