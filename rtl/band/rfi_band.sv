// Band partition
module rfi_band (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic        smp_first,
    input  logic [15:0] smp_data,
    output logic        pblank,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    // Bits above the widest register are not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        run,
    input  logic        slot_strobe,

    output logic        rpt_valid,
    output logic [7:0]  rpt_slot,
    output logic [5:0]  rpt_chan,
    output logic        rpt_pol,
    output logic [25:0] rpt_power,
    output logic [2:0]  rpt_flags,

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

    input  logic        bist_start,
    output logic        bist_done,
    output logic [3:0]  bist_fail,

    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    logic        core_rst_n;

    logic        cfg_req_port;
    logic        cfg_we_port;
    logic [5:0]  cfg_addr_port;
    logic [25:0] cfg_wdata_port;
    logic        run_port;
    logic        slot_strobe_port;
    logic        fus_valid_port;
    logic [7:0]  fus_slot_port;
    logic [5:0]  fus_chan_port;
    logic        fus_flag_port;
    logic        bist_start_port;

    logic [10:0] integration_length;
    logic [3:0]  square_shift;
    logic [15:0] kurtosis_high;
    logic [15:0] kurtosis_low;
    logic [25:0] power_threshold;
    logic [15:0] pulse_threshold;
    logic [7:0]  blank_hold;
    logic [1:0]  widen_slots;
    logic [1:0]  widen_channels;

    logic        sample_valid;
    logic        sample_first;
    logic [15:0] power;
    logic [30:0] square;

    logic        run_start;
    logic        acc_valid;
    logic        acc_first_spectrum;
    logic        acc_bank;
    logic [6:0]  acc_index;
    logic        pass_start;
    logic [7:0]  pass_slot;
    logic        pass_incomplete;
    logic        pass_final;
    logic        incomplete_slot;
    logic        late_slot;

    logic        pass_read;
    logic [7:0]  pass_address;
    logic [31:0] s1_read_data;
    logic [31:0] s2_read_data;
    logic        tp_first;
    logic        tp_last;
    logic        tp_final;

    logic        bist_enable;
    logic        bist_hold;
    logic [1:0]  acc_bist_a_enable;
    logic        acc_bist_a_write;
    logic [7:0]  acc_bist_a_address;
    logic [31:0] acc_bist_a_data;
    logic [1:0]  acc_bist_b_enable;
    logic [7:0]  acc_bist_b_address;
    logic [31:0] acc_bist_b_data;
    logic [1:0]  tile_bist_memory_enable;
    logic        tile_bist_write;
    logic [8:0]  tile_bist_address;
    logic [31:0] tile_bist_data;
    logic [31:0] tile_v_read_data;
    logic [31:0] tile_h_read_data;

    // Synchronize the reset
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Register the control inputs at the port
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_req_port <= 1'b0;
            cfg_we_port <= 1'b0;
            cfg_addr_port <= 6'd0;
            cfg_wdata_port <= 26'd0;
            run_port <= 1'b0;
            slot_strobe_port <= 1'b0;
            fus_valid_port <= 1'b0;
            fus_slot_port <= 8'd0;
            fus_chan_port <= 6'd0;
            fus_flag_port <= 1'b0;
            bist_start_port <= 1'b0;
        end else begin
            cfg_req_port <= cfg_req;
            cfg_we_port <= cfg_we;
            cfg_addr_port <= cfg_addr;
            cfg_wdata_port <= cfg_wdata[25:0];
            run_port <= run;
            slot_strobe_port <= slot_strobe;
            fus_valid_port <= fus_valid;
            fus_slot_port <= fus_slot;
            fus_chan_port <= fus_chan;
            fus_flag_port <= fus_flag;
            bist_start_port <= bist_start;
        end
    end

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 4'd0;

    // Registers
    band_regs u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .cfg_req            (cfg_req_port),
        .cfg_we             (cfg_we_port),
        .cfg_addr           (cfg_addr_port),
        .cfg_wdata          (cfg_wdata_port),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .run_start          (run_start),
        .incomplete_slot    (incomplete_slot),
        .late_slot          (late_slot),
        .integration_length (integration_length),
        .square_shift       (square_shift),
        .kurtosis_high      (kurtosis_high),
        .kurtosis_low       (kurtosis_low),
        .power_threshold    (power_threshold),
        .pulse_threshold    (pulse_threshold),
        .blank_hold         (blank_hold),
        .widen_slots        (widen_slots),
        .widen_channels     (widen_channels)
    );

    // Detector
    band_detector u_detector (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .smp_valid       (smp_valid),
        .smp_first       (smp_first),
        .smp_data        (smp_data),
        .pulse_threshold (pulse_threshold),
        .blank_hold      (blank_hold),
        .square_shift    (square_shift),
        .sample_valid    (sample_valid),
        .sample_first    (sample_first),
        .power           (power),
        .square          (square),
        .pblank          (pblank)
    );

    // Slot control
    band_slot u_slot (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .run                (run_port),
        .slot_strobe        (slot_strobe_port),
        .sample_valid       (sample_valid),
        .sample_first       (sample_first),
        .integration_length (integration_length),
        .run_start          (run_start),
        .acc_valid          (acc_valid),
        .acc_first_spectrum (acc_first_spectrum),
        .acc_bank           (acc_bank),
        .acc_index          (acc_index),
        .pass_start         (pass_start),
        .pass_slot          (pass_slot),
        .pass_incomplete    (pass_incomplete),
        .pass_final         (pass_final),
        .incomplete_slot    (incomplete_slot)
    );

    // Accumulator
    band_accumulator u_accumulator (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .acc_valid          (acc_valid),
        .acc_first_spectrum (acc_first_spectrum),
        .acc_bank           (acc_bank),
        .acc_index          (acc_index),
        .power              (power),
        .square             (square),
        .pass_read          (pass_read),
        .pass_address       (pass_address),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .acc_bist_a_enable  (acc_bist_a_enable),
        .acc_bist_a_write   (acc_bist_a_write),
        .acc_bist_a_address (acc_bist_a_address),
        .acc_bist_a_data    (acc_bist_a_data),
        .acc_bist_b_enable  (acc_bist_b_enable),
        .acc_bist_b_address (acc_bist_b_address),
        .acc_bist_b_data    (acc_bist_b_data),
        .s1_read_data       (s1_read_data),
        .s2_read_data       (s2_read_data)
    );

    // Tester
    band_tester u_tester (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .pass_start         (pass_start),
        .pass_slot          (pass_slot),
        .pass_incomplete    (pass_incomplete),
        .pass_final         (pass_final),
        .integration_length (integration_length),
        .square_shift       (square_shift),
        .kurtosis_high      (kurtosis_high),
        .kurtosis_low       (kurtosis_low),
        .power_threshold    (power_threshold),
        .pass_read          (pass_read),
        .pass_address       (pass_address),
        .s1_read_data       (s1_read_data[25:0]),
        .s2_read_data       (s2_read_data),
        .rpt_valid          (rpt_valid),
        .rpt_slot           (rpt_slot),
        .rpt_chan           (rpt_chan),
        .rpt_pol            (rpt_pol),
        .rpt_power          (rpt_power),
        .rpt_flags          (rpt_flags),
        .tp_first           (tp_first),
        .tp_last            (tp_last),
        .tp_final           (tp_final)
    );

    // Tile buffer, flagger and re-integration
    band_drain #(
        .DEPTH (moraine_pkg::TILE_DEPTH)
    ) u_drain (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_mode               (test_mode),
        .scan_en                 (scan_en),
        .run_start               (run_start),
        .widen_slots             (widen_slots),
        .widen_channels          (widen_channels),
        .tp_valid                (rpt_valid),
        .tp_slot                 (rpt_slot),
        .tp_chan                 (rpt_chan),
        .tp_pol                  (rpt_pol),
        .tp_power                (rpt_power),
        .tp_first                (tp_first),
        .tp_last                 (tp_last),
        .tp_final                (tp_final),
        .fus_valid               (fus_valid_port),
        .fus_slot                (fus_slot_port),
        .fus_chan                (fus_chan_port),
        .fus_flag                (fus_flag_port),
        .rei_valid               (rei_valid),
        .rei_ready               (rei_ready),
        .rei_slot                (rei_slot),
        .rei_chan                (rei_chan),
        .rei_pol                 (rei_pol),
        .rei_power               (rei_power),
        .rei_flag                (rei_flag),
        .late_slot               (late_slot),
        .bist_enable             (bist_enable),
        .bist_hold               (bist_hold),
        .tile_bist_memory_enable (tile_bist_memory_enable),
        .tile_bist_write         (tile_bist_write),
        .tile_bist_address       (tile_bist_address),
        .tile_bist_data          (tile_bist_data),
        .tile_v_read_data        (tile_v_read_data),
        .tile_h_read_data        (tile_h_read_data)
    );

    // Memory BIST
    band_bist u_bist (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .start                   (bist_start_port),
        .done                    (bist_done),
        .fail                    (bist_fail),
        .bist_enable             (bist_enable),
        .bist_hold               (bist_hold),
        .acc_bist_a_enable       (acc_bist_a_enable),
        .acc_bist_a_write        (acc_bist_a_write),
        .acc_bist_a_address      (acc_bist_a_address),
        .acc_bist_a_data         (acc_bist_a_data),
        .acc_bist_b_enable       (acc_bist_b_enable),
        .acc_bist_b_address      (acc_bist_b_address),
        .acc_bist_b_data         (acc_bist_b_data),
        .s1_read_data            (s1_read_data),
        .s2_read_data            (s2_read_data),
        .tile_bist_memory_enable (tile_bist_memory_enable),
        .tile_bist_write         (tile_bist_write),
        .tile_bist_address       (tile_bist_address),
        .tile_bist_data          (tile_bist_data),
        .tile_v_read_data        (tile_v_read_data),
        .tile_h_read_data        (tile_h_read_data)
    );

endmodule
