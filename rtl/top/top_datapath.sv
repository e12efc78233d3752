// Top datapath: fusion, long integration and results
module top_datapath (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             scan_en,

    input  logic [3:0]       band_enable,
    input  logic [7:0]       long_length,
    input  logic [5:0]       output_shift,
    input  logic [7:0]       xpol_ratio,
    input  logic [7:0]       xfreq_ratio,
    input  logic [8:0]       xband_limit,

    input  logic             run_start,
    input  logic             running,
    input  logic             last_slot_valid,
    input  logic [7:0]       last_slot,
    output logic             datapath_idle,
    output logic             record_dropped,

    input  logic [3:0]       rpt_valid,
    input  logic [3:0][7:0]  rpt_slot,
    input  logic [3:0][5:0]  rpt_chan,
    input  logic [3:0]       rpt_pol,
    input  logic [3:0][25:0] rpt_power,
    input  logic [3:0][2:0]  rpt_flags,

    output logic [3:0]       fus_valid,
    output logic [7:0]       fus_slot,
    output logic [5:0]       fus_chan,
    output logic             fus_flag,

    input  logic [3:0]       rei_valid,
    output logic [3:0]       rei_ready,
    input  logic [3:0][7:0]  rei_slot,
    input  logic [3:0][5:0]  rei_chan,
    input  logic [3:0]       rei_pol,
    input  logic [3:0][25:0] rei_power,
    input  logic [3:0]       rei_flag,

    output logic             res_valid,
    input  logic             res_ready,
    output logic [63:0]      res_data,
    output logic             res_last,

    input  logic             bist_enable,
    input  logic             bist_hold,
    input  logic [1:0]       bist_memory_enable,
    input  logic             bist_write,
    input  logic [8:0]       bist_address,
    input  logic [63:0]      bist_data,
    output logic [63:0]      li_read_data,
    output logic [63:0]      result_read_data
);

    logic [3:0]       lane_ready;
    logic [3:0][7:0]  lane_slot;
    logic [3:0][6:0]  lane_count;
    logic [3:0]       lane_head;
    logic [3:0]       lane_take;
    logic [3:0]       lane_shift;

    logic [3:0]       record_open;
    logic             half_free;
    logic             halves_full;
    logic             open_valid;
    logic [1:0]       open_tag;
    logic             handover_valid;
    logic [1:0]       handover_band;
    logic [5:0]       handover_chan;
    logic             handover_pol;
    logic [1:0]       handover_tag;
    logic [47:0]      handover_sum;
    logic [15:0]      handover_count;

    logic             integration_idle;
    logic             result_busy;

    // Fusion lanes
    for (genvar b = 0; b < 4; b++) begin : g_lane
        fusion_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .band_enable (band_enable[b]),
            .run_start   (run_start),
            .xpol_ratio  (xpol_ratio),
            .xfreq_ratio (xfreq_ratio),
            .rpt_valid   (rpt_valid[b]),
            .rpt_slot    (rpt_slot[b]),
            .rpt_chan    (rpt_chan[b]),
            .rpt_pol     (rpt_pol[b]),
            .rpt_power   (rpt_power[b]),
            .rpt_flags   (rpt_flags[b]),
            .slot_ready  (lane_ready[b]),
            .slot_number (lane_slot[b]),
            .flag_count  (lane_count[b]),
            .head_flag   (lane_head[b]),
            .take        (lane_take[b]),
            .read_shift  (lane_shift[b])
        );
    end

    // Cross-band fusion and flag return
    fusion u_fusion (
        .clk         (clk),
        .rst_n       (rst_n),
        .band_enable (band_enable),
        .xband_limit (xband_limit),
        .run_start   (run_start),
        .lane_ready  (lane_ready),
        .lane_slot   (lane_slot),
        .lane_count  (lane_count),
        .lane_head   (lane_head),
        .lane_take   (lane_take),
        .lane_shift  (lane_shift),
        .fus_valid   (fus_valid),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag)
    );

    // Long integration
    long_integration u_long_integration (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .band_enable        (band_enable),
        .long_length        (long_length),
        .run_start          (run_start),
        .running            (running),
        .last_slot_valid    (last_slot_valid),
        .last_slot          (last_slot),
        .idle               (integration_idle),
        .rei_valid          (rei_valid),
        .rei_ready          (rei_ready),
        .rei_slot           (rei_slot),
        .rei_chan           (rei_chan),
        .rei_pol            (rei_pol),
        .rei_power          (rei_power),
        .rei_flag           (rei_flag),
        .record_open        (record_open),
        .half_free          (half_free),
        .halves_full        (halves_full),
        .open_valid         (open_valid),
        .open_tag        (open_tag),
        .handover_valid     (handover_valid),
        .handover_band      (handover_band),
        .handover_chan      (handover_chan),
        .handover_pol       (handover_pol),
        .handover_tag    (handover_tag),
        .handover_sum       (handover_sum),
        .handover_count     (handover_count),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable[0]),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .li_read_data       (li_read_data)
    );

    // Result buffer and east stream
    result_buffer u_result_buffer (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .band_enable        (band_enable),
        .output_shift       (output_shift),
        .run_start          (run_start),
        .record_dropped     (record_dropped),
        .busy               (result_busy),
        .open_valid         (open_valid),
        .open_tag        (open_tag),
        .record_open        (record_open),
        .half_free          (half_free),
        .halves_full        (halves_full),
        .handover_valid     (handover_valid),
        .handover_band      (handover_band),
        .handover_chan      (handover_chan),
        .handover_pol       (handover_pol),
        .handover_tag    (handover_tag),
        .handover_sum       (handover_sum),
        .handover_count     (handover_count),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable[1]),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .result_read_data   (result_read_data)
    );

    // Report idle once the last slot is taken and its writes are done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_idle <= 1'b0;
        end else begin
            datapath_idle <= integration_idle && !result_busy;
        end
    end

endmodule
