// Moraine-RFI top level
module moraine (
    input  logic        clk,
    // The raw core reset also feeds the ring and test-port synchronizers as data
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        smp0_valid,
    input  logic        smp0_first,
    input  logic [15:0] smp0_data,
    input  logic        smp1_valid,
    input  logic        smp1_first,
    input  logic [15:0] smp1_data,
    input  logic        smp2_valid,
    input  logic        smp2_first,
    input  logic [15:0] smp2_data,
    input  logic        smp3_valid,
    input  logic        smp3_first,
    input  logic [15:0] smp3_data,
    output logic [3:0]  pblank,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        rng_clk,
    input  logic        rng_rst_n,
    input  logic        rng_in_valid,
    input  logic [7:0]  rng_in_data,
    output logic        rng_out_valid,
    output logic [7:0]  rng_out_data,

    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    input  logic        scan_en,
    input  logic        test_mode,
    // Chains 16 to 20 are stitched in the netlist, so their inputs have no load here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0] scan_out
);

    logic             core_rst_n;
    logic             ring_rst_n;
    logic             tap_rst_n;

    logic             ring_request;
    logic             ring_write;
    logic [2:0]       ring_target;
    logic [5:0]       ring_address;
    logic [31:0]      ring_data;
    logic             ring_acknowledge;
    logic [2:0]       answer_status;
    logic [31:0]      answer_data;
    logic             access_start;
    logic             access_done;

    logic [3:0]       cfg_req;
    logic             cfg_we;
    logic [5:0]       cfg_addr;
    logic [31:0]      cfg_wdata;
    logic [3:0]       cfg_ack;
    logic [3:0][31:0] cfg_rdata;
    logic [3:0]       band_run;
    logic [3:0]       band_strobe;

    logic [3:0]       band_enable;
    logic [7:0]       long_length;
    logic [5:0]       output_shift;
    logic [7:0]       xpol_ratio;
    logic [7:0]       xfreq_ratio;
    logic [8:0]       xband_limit;
    logic             run_start;
    logic             running;
    logic             last_slot_valid;
    logic [7:0]       last_slot;
    logic             datapath_idle;
    logic             record_dropped;
    logic             busy;

    logic [3:0]       rpt_valid;
    logic [3:0][7:0]  rpt_slot;
    logic [3:0][5:0]  rpt_chan;
    logic [3:0]       rpt_pol;
    logic [3:0][25:0] rpt_power;
    logic [3:0][2:0]  rpt_flags;
    logic [3:0]       fus_valid;
    logic [7:0]       fus_slot;
    logic [5:0]       fus_chan;
    logic             fus_flag;
    logic [3:0]       rei_valid;
    logic [3:0]       rei_ready;
    logic [3:0][7:0]  rei_slot;
    logic [3:0][5:0]  rei_chan;
    logic [3:0]       rei_pol;
    logic [3:0][25:0] rei_power;
    logic [3:0]       rei_flag;

    logic             bist_request;
    logic             bist_acknowledge;
    logic             bist_accept;
    logic             bist_active;
    logic             bist_done;
    logic             bist_refused;
    logic [17:0]      bist_fail;
    logic             band_bist_start;
    logic [3:0]       band_bist_done;
    logic [3:0][3:0]  band_bist_fail;
    logic             bist_enable;
    logic             bist_hold;
    logic [1:0]       bist_memory_enable;
    logic             bist_write;
    logic [8:0]       bist_address;
    logic [63:0]      bist_data;
    logic [63:0]      li_read_data;
    logic [63:0]      result_read_data;

    // Synchronize each reset in its own domain
    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (rng_clk),
        .rst_n_in  (rng_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    reset_sync u_tap_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // Register ring
    ring_node u_ring_node (
        .rng_clk         (rng_clk),
        .rst_n           (ring_rst_n),
        .core_rst_n      (rst_n),
        .scan_en         (scan_en),
        .in_valid        (rng_in_valid),
        .in_data         (rng_in_data),
        .out_valid       (rng_out_valid),
        .out_data        (rng_out_data),
        .request         (ring_request),
        .request_write   (ring_write),
        .request_target  (ring_target),
        .request_address (ring_address),
        .request_data    (ring_data),
        .acknowledge     (ring_acknowledge),
        .answer_status   (answer_status),
        .answer_data     (answer_data)
    );

    ring_bridge u_ring_bridge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .request      (ring_request),
        .acknowledge  (ring_acknowledge),
        .access_start (access_start),
        .access_done  (access_done)
    );

    // Registers and run control
    core_regs u_core_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .access_start    (access_start),
        .access_write    (ring_write),
        .access_target   (ring_target),
        .access_address  (ring_address),
        .access_data     (ring_data),
        .access_done     (access_done),
        .answer_status   (answer_status),
        .answer_data     (answer_data),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .band_run        (band_run),
        .band_strobe     (band_strobe),
        .band_enable     (band_enable),
        .long_length     (long_length),
        .output_shift    (output_shift),
        .xpol_ratio      (xpol_ratio),
        .xfreq_ratio     (xfreq_ratio),
        .xband_limit     (xband_limit),
        .run_start       (run_start),
        .running         (running),
        .last_slot_valid (last_slot_valid),
        .last_slot       (last_slot),
        .datapath_idle   (datapath_idle),
        .record_dropped  (record_dropped),
        .bist_active     (bist_active),
        .bist_accept     (bist_accept),
        .busy            (busy)
    );

    // Test access port and memory BIST
    tap u_tap (
        .tck              (tck),
        .rst_n            (tap_rst_n),
        .core_rst_n       (rst_n),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .bist_request     (bist_request),
        .bist_acknowledge (bist_acknowledge),
        .bist_done        (bist_done),
        .bist_refused     (bist_refused),
        .bist_active      (bist_active),
        .bist_fail        (bist_fail)
    );

    top_bist u_top_bist (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .request            (bist_request),
        .acknowledge        (bist_acknowledge),
        .busy               (busy),
        .accept             (bist_accept),
        .active             (bist_active),
        .done               (bist_done),
        .refused            (bist_refused),
        .fail               (bist_fail),
        .band_start         (band_bist_start),
        .band_done          (band_bist_done),
        .band_fail          (band_bist_fail),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .li_read_data       (li_read_data),
        .result_read_data   (result_read_data)
    );

    // Fusion, long integration and results
    top_datapath u_datapath (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .band_enable        (band_enable),
        .long_length        (long_length),
        .output_shift       (output_shift),
        .xpol_ratio         (xpol_ratio),
        .xfreq_ratio        (xfreq_ratio),
        .xband_limit        (xband_limit),
        .run_start          (run_start),
        .running            (running),
        .last_slot_valid    (last_slot_valid),
        .last_slot          (last_slot),
        .datapath_idle      (datapath_idle),
        .record_dropped     (record_dropped),
        .rpt_valid          (rpt_valid),
        .rpt_slot           (rpt_slot),
        .rpt_chan           (rpt_chan),
        .rpt_pol            (rpt_pol),
        .rpt_power          (rpt_power),
        .rpt_flags          (rpt_flags),
        .fus_valid          (fus_valid),
        .fus_slot           (fus_slot),
        .fus_chan           (fus_chan),
        .fus_flag           (fus_flag),
        .rei_valid          (rei_valid),
        .rei_ready          (rei_ready),
        .rei_slot           (rei_slot),
        .rei_chan           (rei_chan),
        .rei_pol            (rei_pol),
        .rei_power          (rei_power),
        .rei_flag           (rei_flag),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .li_read_data       (li_read_data),
        .result_read_data   (result_read_data)
    );

    // Band partitions
    // Samples and pulse blank pass between the pins and the partitions with no logic, to keep the crossing short.
    rfi_band u_band0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp0_valid),
        .smp_first   (smp0_first),
        .smp_data    (smp0_data),
        .pblank      (pblank[0]),
        .cfg_req     (cfg_req[0]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[0]),
        .cfg_rdata   (cfg_rdata[0]),
        .run         (band_run[0]),
        .slot_strobe (band_strobe[0]),
        .rpt_valid   (rpt_valid[0]),
        .rpt_slot    (rpt_slot[0]),
        .rpt_chan    (rpt_chan[0]),
        .rpt_pol     (rpt_pol[0]),
        .rpt_power   (rpt_power[0]),
        .rpt_flags   (rpt_flags[0]),
        .fus_valid   (fus_valid[0]),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag),
        .rei_valid   (rei_valid[0]),
        .rei_ready   (rei_ready[0]),
        .rei_slot    (rei_slot[0]),
        .rei_chan    (rei_chan[0]),
        .rei_pol     (rei_pol[0]),
        .rei_power   (rei_power[0]),
        .rei_flag    (rei_flag[0]),
        .bist_start  (band_bist_start),
        .bist_done   (band_bist_done[0]),
        .bist_fail   (band_bist_fail[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    rfi_band u_band1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp1_valid),
        .smp_first   (smp1_first),
        .smp_data    (smp1_data),
        .pblank      (pblank[1]),
        .cfg_req     (cfg_req[1]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[1]),
        .cfg_rdata   (cfg_rdata[1]),
        .run         (band_run[1]),
        .slot_strobe (band_strobe[1]),
        .rpt_valid   (rpt_valid[1]),
        .rpt_slot    (rpt_slot[1]),
        .rpt_chan    (rpt_chan[1]),
        .rpt_pol     (rpt_pol[1]),
        .rpt_power   (rpt_power[1]),
        .rpt_flags   (rpt_flags[1]),
        .fus_valid   (fus_valid[1]),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag),
        .rei_valid   (rei_valid[1]),
        .rei_ready   (rei_ready[1]),
        .rei_slot    (rei_slot[1]),
        .rei_chan    (rei_chan[1]),
        .rei_pol     (rei_pol[1]),
        .rei_power   (rei_power[1]),
        .rei_flag    (rei_flag[1]),
        .bist_start  (band_bist_start),
        .bist_done   (band_bist_done[1]),
        .bist_fail   (band_bist_fail[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    rfi_band u_band2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp2_valid),
        .smp_first   (smp2_first),
        .smp_data    (smp2_data),
        .pblank      (pblank[2]),
        .cfg_req     (cfg_req[2]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[2]),
        .cfg_rdata   (cfg_rdata[2]),
        .run         (band_run[2]),
        .slot_strobe (band_strobe[2]),
        .rpt_valid   (rpt_valid[2]),
        .rpt_slot    (rpt_slot[2]),
        .rpt_chan    (rpt_chan[2]),
        .rpt_pol     (rpt_pol[2]),
        .rpt_power   (rpt_power[2]),
        .rpt_flags   (rpt_flags[2]),
        .fus_valid   (fus_valid[2]),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag),
        .rei_valid   (rei_valid[2]),
        .rei_ready   (rei_ready[2]),
        .rei_slot    (rei_slot[2]),
        .rei_chan    (rei_chan[2]),
        .rei_pol     (rei_pol[2]),
        .rei_power   (rei_power[2]),
        .rei_flag    (rei_flag[2]),
        .bist_start  (band_bist_start),
        .bist_done   (band_bist_done[2]),
        .bist_fail   (band_bist_fail[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    rfi_band u_band3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp3_valid),
        .smp_first   (smp3_first),
        .smp_data    (smp3_data),
        .pblank      (pblank[3]),
        .cfg_req     (cfg_req[3]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[3]),
        .cfg_rdata   (cfg_rdata[3]),
        .run         (band_run[3]),
        .slot_strobe (band_strobe[3]),
        .rpt_valid   (rpt_valid[3]),
        .rpt_slot    (rpt_slot[3]),
        .rpt_chan    (rpt_chan[3]),
        .rpt_pol     (rpt_pol[3]),
        .rpt_power   (rpt_power[3]),
        .rpt_flags   (rpt_flags[3]),
        .fus_valid   (fus_valid[3]),
        .fus_slot    (fus_slot),
        .fus_chan    (fus_chan),
        .fus_flag    (fus_flag),
        .rei_valid   (rei_valid[3]),
        .rei_ready   (rei_ready[3]),
        .rei_slot    (rei_slot[3]),
        .rei_chan    (rei_chan[3]),
        .rei_pol     (rei_pol[3]),
        .rei_power   (rei_power[3]),
        .rei_flag    (rei_flag[3]),
        .bist_start  (band_bist_start),
        .bist_done   (band_bist_done[3]),
        .bist_fail   (band_bist_fail[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // Tie off the top's own chains, which are stitched in the netlist
    assign scan_out[20:16] = 5'd0;

endmodule
