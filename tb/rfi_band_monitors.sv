// Partition port monitors
`timescale 1ns/1ps
module rfi_band_monitors (
    input logic        clk,
    input logic        rst_n,

    input logic        smp_valid,
    // Only the pulse blank depends on the samples, and it ignores smp_first.
    /* verilator lint_off UNUSEDSIGNAL */
    input logic        smp_first,
    /* verilator lint_on UNUSEDSIGNAL */
    input logic [15:0] smp_data,
    input logic        pblank,

    input logic        cfg_req,
    input logic        cfg_we,
    input logic [5:0]  cfg_addr,
    input logic [31:0] cfg_wdata,
    input logic        cfg_ack,
    input logic [31:0] cfg_rdata,

    input logic        run,
    input logic        slot_strobe,

    input logic        rpt_valid,
    input logic [7:0]  rpt_slot,
    input logic [5:0]  rpt_chan,
    input logic        rpt_pol,
    input logic [25:0] rpt_power,
    input logic [2:0]  rpt_flags,

    input logic        fus_valid,
    input logic [7:0]  fus_slot,
    input logic [5:0]  fus_chan,
    /* verilator lint_off UNUSEDSIGNAL */
    input logic        fus_flag,
    /* verilator lint_on UNUSEDSIGNAL */

    input logic        rei_valid,
    input logic        rei_ready,
    input logic [7:0]  rei_slot,
    input logic [5:0]  rei_chan,
    input logic        rei_pol,
    input logic [25:0] rei_power,
    input logic        rei_flag,

    input logic        bist_start,
    input logic        bist_done,
    input logic [3:0]  bist_fail,

    input logic        test_mode
);
    import moraine_pkg::*;

    localparam int DEPTH = TILE_DEPTH;
    localparam int CAPTURE_EDGE = 3;
    localparam int TEST_CAPTURE_EDGE = 1;
    localparam longint BIST_EDGES = 31258;
    localparam int SPECIFIED_M = 16;
    localparam longint NONE = -1;

    typedef struct {
        bit          valid;
        bit          known;
        bit          status;
        int          counter;
        int          epoch;
        logic [5:0]  address;
        logic [31:0] value;
    } access_t;

    // Monitor whose view a +monitor_check run corrupts once
    string check;
    bit corrupted;

    // Reset window
    bit reset_seen;
    bit armed_once;
    bit fall_pending;
    bit first_after_fall;
    realtime release_time;
    realtime edge_time;
    int since_rise;
    int capture_edge;
    bit window_test_mode;
    longint edge_index;

    // Registers as written at the ports
    logic [31:0] setting [8];
    access_t access_pipe [2];
    int rise_count;
    longint last_rise_edge;
    int status_epoch [2];
    logic [15:0] status_value [2];
    bit status_read [2];

    // Pulse blank model
    bit blank_model;
    logic [7:0] blank_count;
    bit hot_pipe [2];
    logic [7:0] hold_pipe [2];

    // Run, strobes and slots
    bit run_seen;
    bit run_last;
    longint strobe_period;
    longint last_strobe;
    int strobes;
    int run_m;
    bit test_mode_seen;
    bit test_mode_last;

    // Reports
    bit report_last_known;
    bit report_last_valid;
    int report_last_index;
    logic [7:0] report_last_slot;
    logic [25:0] report_last_power;
    logic [2:0] report_last_flags;
    int passes_begun;
    int passes_done;
    logic [25:0] reported_power [256][128];

    // Fused flags
    bit fused_last_valid;
    logic [5:0] fused_last_chan;
    logic [7:0] fused_last_slot;

    // Re-integration stream
    bit drain_waiting;
    logic [7:0] drain_last_slot;
    logic [5:0] drain_last_chan;
    logic drain_last_pol;
    logic [25:0] drain_last_power;
    logic drain_last_flag;
    int slots_left;
    int leave_index;
    bit first_flag;

    // Memory BIST
    bit bist_start_last;
    bit bist_running;
    bit bist_test_mode;
    longint bist_clear_edge;
    longint bist_done_edge;
    longint bist_old_done_edge;
    bit bist_last_known;
    logic bist_last_done;
    logic [3:0] bist_last_fail;

    function automatic void violation(string monitor, string text);
        $error("%0.1f ns: monitor %s: %s", $realtime, monitor, text);
    endfunction

    // Take the one corruption of a +monitor_check run
    function automatic bit corrupt(string name, bit condition);
        if (corrupted || check != name || !condition) return 1'b0;
        corrupted = 1'b1;
        $display("%0.1f ns: monitor_check=%s corrupts the monitor's view here", $realtime, name);
        return 1'b1;
    endfunction

    function automatic logic [31:0] setting_reset(int address);
        case (address)
            0: return 32'd16;
            2: return 32'h0000_FFFF;
            4: return 32'h03FF_FFFF;
            5: return 32'h0000_FFFF;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] setting_mask(int address);
        case (address)
            0: return 32'h0000_07FF;
            1: return 32'h0000_000F;
            2, 3, 5: return 32'h0000_FFFF;
            4: return 32'h03FF_FFFF;
            6: return 32'h0000_00FF;
            default: return 32'h0000_0303;
        endcase
    endfunction

    function automatic int power_of(logic [15:0] data);
        int in_phase = int'($signed(data[15:8]));
        int quadrature = int'($signed(data[7:0]));
        return in_phase * in_phase + quadrature * quadrature;
    endfunction

    // The partition is idle with run low, every slot number of its run gone and no BIST run
    function automatic bit idle();
        return !run_last && slots_left == strobes && !bist_running;
    endfunction

    // Forget everything at a fall of rst_n
    function automatic void clear_state();
        for (int i = 0; i < 8; i++) setting[i] = setting_reset(i);
        for (int i = 0; i < 2; i++) begin
            access_pipe[i].valid = 1'b0;
            status_epoch[i] = -1;
            status_value[i] = 16'd0;
            status_read[i] = 1'b0;
            hot_pipe[i] = 1'b0;
            hold_pipe[i] = 8'd0;
        end
        rise_count = 0;
        last_rise_edge = NONE;
        blank_model = 1'b0;
        blank_count = 8'd0;
        run_seen = 1'b0;
        run_last = 1'b0;
        strobe_period = 0;
        last_strobe = NONE;
        strobes = 0;
        run_m = SPECIFIED_M;
        test_mode_seen = 1'b0;
        report_last_known = 1'b0;
        report_last_valid = 1'b0;
        passes_begun = 0;
        passes_done = 0;
        fused_last_valid = 1'b0;
        drain_waiting = 1'b0;
        slots_left = 0;
        leave_index = 0;
        first_flag = 1'b0;
        bist_start_last = 1'b0;
        bist_running = 1'b0;
        bist_test_mode = 1'b0;
        bist_clear_edge = NONE;
        bist_done_edge = NONE;
        bist_old_done_edge = NONE;
        bist_last_known = 1'b0;
    endfunction

    // Outputs at their reset values in the window
    function automatic void check_reset_values();
        logic blank_view = pblank | corrupt("reset", !rst_n);
        if (blank_view !== 1'b0 || cfg_ack !== 1'b0 || cfg_rdata !== 32'd0 || rpt_valid !== 1'b0 || rpt_slot !== 8'd0
                || rpt_chan !== 6'd0 || rpt_pol !== 1'b0 || rpt_power !== 26'd0 || rpt_flags !== 3'd0 || rei_valid !== 1'b0
                || rei_slot !== 8'd0 || rei_chan !== 6'd0 || rei_pol !== 1'b0 || rei_power !== 26'd0 || rei_flag !== 1'b0
                || bist_done !== 1'b0 || bist_fail !== 4'd0) begin
            violation("reset", $sformatf("an output left its reset value in the reset window, %s (pblank %b, cfg_ack %b, rpt_valid %b, rei_valid %b, bist_done %b)",
                                         rst_n ? $sformatf("%0d edges after the rise of rst_n", since_rise) : "with rst_n low",
                                         blank_view, cfg_ack, rpt_valid, rei_valid, bist_done));
        end
    endfunction

    // Pulse blank three edges after a hot sample, held BLANK_HOLD edges more
    function automatic void check_blank();
        logic blank_view = pblank ^ corrupt("blank", blank_model);
        if (blank_view !== blank_model) violation("blank", $sformatf("pblank is %b, expected %b", blank_view, blank_model));
    endfunction

    function automatic void step_blank();
        if (hot_pipe[1]) begin
            blank_model = 1'b1;
            blank_count = hold_pipe[1];
        end else if (blank_count != 8'd0) begin
            blank_model = 1'b1;
            blank_count = blank_count - 8'd1;
        end else begin
            blank_model = 1'b0;
        end
        hot_pipe[1] = hot_pipe[0];
        hold_pipe[1] = hold_pipe[0];
        hot_pipe[0] = smp_valid && (power_of(smp_data) > int'(setting[BAND_REG_PULSE_THRESHOLD]));
        hold_pipe[0] = setting[BAND_REG_BLANK_HOLD][7:0];
    endfunction

    // Answer two edges after each request, with the value that the request reads
    function automatic void check_answer();
        access_t request = access_pipe[1];
        logic ack_view = cfg_ack & !corrupt("config", request.valid);
        logic [31:0] data_view;
        if (ack_view !== request.valid) begin
            if (request.valid) violation("config", $sformatf("no cfg_ack two cycles after the request to 0x%02h", request.address));
            else violation("config", "cfg_ack with no request two cycles before");
            return;
        end
        if (!request.valid) return;
        if (request.known) begin
            data_view = cfg_rdata ^ 32'(corrupt("settings", 1'b1));
            if (data_view !== request.value) begin
                violation("settings", $sformatf("cfg_rdata 0x%08h for 0x%02h, expected 0x%08h", data_view, request.address, request.value));
            end
        end else if (request.status) begin
            check_status(request);
        end
    endfunction

    // Counters read zero until the first clear and never fall between clears
    function automatic void check_status(access_t request);
        int c = request.counter;
        logic [31:0] data_view = cfg_rdata ^ 32'(corrupt("status", 1'b1));
        if (data_view[31:16] !== 16'd0) begin
            violation("status", $sformatf("0x%02h answers 0x%08h, above 16 bits", request.address, data_view));
        end else if (request.epoch == 0 && data_view !== 32'd0) begin
            violation("status", $sformatf("0x%02h answers %0d before run has risen since the reset", request.address, data_view));
        end else if (status_read[c] && status_epoch[c] == request.epoch && data_view[15:0] < status_value[c]) begin
            violation("status", $sformatf("0x%02h answers %0d after %0d with no rise of run between", request.address, data_view, status_value[c]));
        end
        status_read[c] = 1'b1;
        status_epoch[c] = request.epoch;
        status_value[c] = data_view[15:0];
    endfunction

    // Take a request, answered from the registers as they stand before its own write
    function automatic void take_request();
        access_t request;
        int address = int'(cfg_addr);
        request.valid = cfg_req;
        request.address = cfg_addr;
        request.known = 1'b0;
        request.status = 1'b0;
        request.counter = 0;
        request.value = 32'd0;
        request.epoch = (rise_count > 0 && edge_index >= last_rise_edge + 2) ? rise_count : (rise_count > 0 ? rise_count - 1 : 0);
        if (cfg_req) begin
            if (address < 8) begin
                request.known = 1'b1;
                request.value = setting[address];
                if (cfg_we) setting[address] = cfg_wdata & setting_mask(address);
            end else if (cfg_addr == BAND_REG_INCOMPLETE_SLOTS || cfg_addr == BAND_REG_LATE_SLOTS) begin
                request.status = 1'b1;
                request.counter = (cfg_addr == BAND_REG_LATE_SLOTS) ? 1 : 0;
            end else begin
                request.known = 1'b1;
            end
        end
        access_pipe[1] = access_pipe[0];
        access_pipe[0] = request;
    endfunction

    // Run rises with a strobe while idle, strobes every M * 128 edges, run falls when one is due
    function automatic void take_run();
        logic strobe_view = slot_strobe;
        if (run && !run_last) begin
            if (!slot_strobe) violation("strobe", "run rose without slot_strobe");
            if (!idle()) begin
                violation("idle", $sformatf("run rose while the partition was not idle (%0d of %0d slot numbers left, BIST %s)",
                                            slots_left, strobes, bist_running ? "running" : "idle"));
            end
            run_m = int'(setting[BAND_REG_M]);
            strobe_period = 128 * ((run_m == 0) ? 2048 : run_m);
            last_strobe = edge_index;
            strobes = 1;
            slots_left = 0;
            leave_index = 0;
            passes_begun = 0;
            passes_done = 0;
            run_seen = 1'b1;
            rise_count++;
            last_rise_edge = edge_index;
            test_mode_seen = test_mode;
        end else if (run) begin
            strobe_view = slot_strobe & !corrupt("strobe", strobes == 1 && edge_index - last_strobe == strobe_period);
            if (strobe_view && edge_index - last_strobe != strobe_period) begin
                violation("strobe", $sformatf("slot_strobe %0d cycles after the previous one, expected every %0d", edge_index - last_strobe, strobe_period));
            end else if (!strobe_view && edge_index - last_strobe == strobe_period) begin
                violation("strobe", $sformatf("no slot_strobe %0d cycles after the previous one", strobe_period));
            end
            if (strobe_view) begin
                last_strobe = edge_index;
                strobes++;
            end
        end else if (run_last && edge_index - last_strobe != strobe_period) begin
            violation("strobe", $sformatf("run fell %0d cycles after the last strobe, not when the next one was due (%0d)", edge_index - last_strobe, strobe_period));
        end
        run_last = run;
        if (test_mode) test_mode_seen = 1'b1;
    endfunction

    // Test pass entries in order, and the report held between entries
    function automatic void check_report();
        int index = {rpt_chan, rpt_pol};
        bit strict = run_m == 0 || run_m >= SPECIFIED_M;
        bit begins = 1'b0;
        logic [25:0] power_view = rpt_power ^ 26'(corrupt("hold", report_last_known && !rpt_valid && report_last_valid));
        if (rpt_valid) begin
            index = index ^ int'(corrupt("report", index == 9));
            if (!run_seen) violation("report", "test pass entry with no rise of run since the reset");
            if (!report_last_valid) begin
                if (index != 0) violation("report", $sformatf("test pass begins at entry %0d", index));
                begins = 1'b1;
            end else if (report_last_index == 127) begin
                if (strict) violation("report", "entry in the cycle after entry 127 with M of 16 or more");
                else if (index != 0) violation("report", $sformatf("entry %0d follows entry 127", index));
                begins = 1'b1;
            end else if (index == report_last_index + 1) begin
                if (strict && (rpt_slot !== report_last_slot || rpt_flags[2] !== report_last_flags[2])) begin
                    violation("report", $sformatf("entry %0d changes rpt_slot or rpt_flags[2] within a test pass", index));
                end
            end else if (!strict && index == 0) begin
                begins = 1'b1;
            end else begin
                violation("report", $sformatf("entry %0d follows entry %0d", index, report_last_index));
            end
            if (begins) begin
                if (strict && rpt_slot !== 8'(passes_begun)) begin
                    violation("report", $sformatf("test pass %0d of the run carries slot %0d", passes_begun, rpt_slot));
                end
                passes_begun++;
            end
            if (strict) reported_power[(passes_begun - 1) % 256][index] = rpt_power;
            if (index == 127) passes_done++;
        end else if (report_last_valid && report_last_index != 127) begin
            violation("report", $sformatf("rpt_valid fell after entry %0d", report_last_index));
        end
        if (report_last_known && !rpt_valid) begin
            if (power_view !== report_last_power || rpt_flags[1:0] !== report_last_flags[1:0]) begin
                violation("hold", $sformatf("rpt_power or rpt_flags[1:0] changed while rpt_valid was low (power %0d to %0d, flags %b to %b)",
                                            report_last_power, power_view, report_last_flags[1:0], rpt_flags[1:0]));
            end
        end
        report_last_known = 1'b1;
        report_last_valid = rpt_valid;
        report_last_index = index;
        report_last_slot = rpt_slot;
        report_last_power = power_view;
        report_last_flags = rpt_flags;
    endfunction

    // Re-integration words held while they wait, slots in order, values from the report
    function automatic void check_drain();
        int index = {rei_chan, rei_pol};
        bit strict = run_m == 0 || run_m >= SPECIFIED_M;
        bit moves = rei_valid && rei_ready;
        logic [25:0] power_view = rei_power ^ 26'(corrupt("handshake", drain_waiting));
        logic [7:0] slot_view = rei_slot ^ 8'(corrupt("drain", moves));
        logic [25:0] expected;
        if (drain_waiting && (rei_valid !== 1'b1 || rei_slot !== drain_last_slot || rei_chan !== drain_last_chan
                || rei_pol !== drain_last_pol || power_view !== drain_last_power || rei_flag !== drain_last_flag)) begin
            violation("handshake", "rei_ word changed while it waited for rei_ready");
        end
        if (moves) begin
            if (!run_seen) violation("drain", "rei_ word with no rise of run since the reset");
            if (slot_view !== 8'(slots_left)) violation("drain", $sformatf("rei_ slot %0d, expected slot %0d", slot_view, 8'(slots_left)));
            if (leave_index == 0) begin
                if (index != 0) violation("drain", $sformatf("slot %0d begins with entry %0d", slots_left, index));
                if (strict && passes_done <= slots_left) violation("drain", $sformatf("slot %0d leaves before its test pass has ended", slots_left));
                first_flag = rei_flag;
            end else if (leave_index == 1 && index == 127) begin
                if (!first_flag || !rei_flag) violation("drain", $sformatf("short slot %0d sends a value without its flag", slots_left));
            end else if (index != leave_index) begin
                violation("drain", $sformatf("slot %0d entry %0d, expected entry %0d", slots_left, index, leave_index));
            end

            // Compare the value with its report while no later pass can have written its tile position
            if (strict && !test_mode && !test_mode_seen && passes_begun <= slots_left + DEPTH) begin
                expected = reported_power[slots_left % 256][index];
                power_view = rei_power ^ 26'(corrupt("drain_data", index == 4));
                if (power_view !== expected) begin
                    violation("drain_data", $sformatf("slot %0d entry %0d: rei_power %0d, reported %0d", slots_left, index, power_view, expected));
                end
            end

            leave_index = index + 1;
            if (index == 127) begin
                slots_left++;
                leave_index = 0;
            end
        end
        drain_waiting = rei_valid && !rei_ready;
        drain_last_slot = rei_slot;
        drain_last_chan = rei_chan;
        drain_last_pol = rei_pol;
        drain_last_power = rei_power;
        drain_last_flag = rei_flag;
    endfunction

    // Fused flags of a slot in 64 consecutive cycles, channel 0 first
    function automatic void take_fused();
        logic [5:0] chan_view = fus_chan ^ 6'(corrupt("fused", fus_valid && fus_chan == 6'd4));
        if (fus_valid) begin
            if (fused_last_valid && fused_last_chan != 6'd63) begin
                if (chan_view != fused_last_chan + 6'd1 || fus_slot != fused_last_slot) begin
                    violation("fused", $sformatf("slot %0d channel %0d follows slot %0d channel %0d", fus_slot, chan_view, fused_last_slot, fused_last_chan));
                end
            end else if (chan_view != 6'd0) begin
                violation("fused", $sformatf("flags of slot %0d begin at channel %0d", fus_slot, chan_view));
            end
        end else if (fused_last_valid && fused_last_chan != 6'd63) begin
            violation("fused", $sformatf("flags of slot %0d stop after channel %0d", fused_last_slot, fused_last_chan));
        end
        fused_last_valid = fus_valid;
        fused_last_chan = chan_view;
        fused_last_slot = fus_slot;
    endfunction

    // BIST outputs: cleared two edges after a start, done 31,258 edges after it, held otherwise
    function automatic void check_bist();
        logic done_view = bist_done;
        if (bist_old_done_edge != NONE && edge_index == bist_old_done_edge) begin
            if (bist_done !== 1'b1) violation("bist", "bist_done not high at the end of the run before a restart");
            bist_old_done_edge = NONE;
        end else if (bist_running && edge_index == bist_clear_edge) begin
            if (bist_done !== 1'b0 || bist_fail !== 4'd0) violation("bist", $sformatf("bist_done %b, bist_fail %b two cycles after a start", bist_done, bist_fail));
        end else if (bist_running && edge_index > bist_clear_edge && edge_index < bist_done_edge) begin
            if (bist_done !== 1'b0) violation("bist", $sformatf("bist_done high %0d cycles after a start", edge_index - bist_clear_edge + 2));
        end else if (bist_running && edge_index == bist_done_edge) begin
            done_view = bist_done & !corrupt("bist", 1'b1);
            if (done_view !== 1'b1) violation("bist", $sformatf("bist_done not high %0d edges after the start", BIST_EDGES));
            if (bist_test_mode && bist_fail !== 4'hF) violation("bist", $sformatf("bist_fail %b after a run in test mode, expected 1111", bist_fail));
            bist_running = 1'b0;
        end else if (bist_last_known && (bist_done !== bist_last_done || bist_fail !== bist_last_fail)) begin
            violation("bist", $sformatf("bist_done or bist_fail changed outside a run (%b %b to %b %b)", bist_last_done, bist_last_fail, bist_done, bist_fail));
        end
        bist_last_known = 1'b1;
        bist_last_done = done_view;
        bist_last_fail = bist_fail;
    endfunction

    // One-cycle starts, taken while no run is in progress and only while idle
    function automatic void take_bist_start();
        logic start_view = bist_start | corrupt("bist_pulse", bist_start_last)
                         | corrupt("idle", run && run_last && !bist_running);
        if (start_view) begin
            if (bist_start_last) violation("bist_pulse", "bist_start high in two consecutive cycles");
            if (!bist_running || edge_index >= bist_done_edge - 1) begin
                if (run || !idle()) begin
                    violation("idle", $sformatf("bist_start while the partition was not idle (run %b, %0d of %0d slot numbers left)", run, slots_left, strobes));
                end
                bist_old_done_edge = (bist_running && bist_done_edge == edge_index + 1) ? bist_done_edge : NONE;
                bist_running = 1'b1;
                bist_clear_edge = edge_index + 2;
                bist_done_edge = edge_index + BIST_EDGES + 1;
                bist_test_mode = test_mode;
            end
        end
        if (bist_running) bist_test_mode = bist_test_mode && test_mode;
        bist_start_last = start_view;
    endfunction

    // test_mode changes only while idle
    function automatic void take_test_mode();
        logic mode_view = test_mode ^ corrupt("test_mode", run && run_last);
        if (mode_view !== test_mode_last && !idle()) begin
            violation("test_mode", $sformatf("test_mode changed to %b while the partition was not idle", mode_view));
        end
        test_mode_last = mode_view;
    endfunction

    initial begin
        check = "";
        corrupted = 1'b0;
        reset_seen = 1'b0;
        armed_once = 1'b0;
        fall_pending = 1'b0;
        first_after_fall = 1'b0;
        release_time = -1.0;
        edge_time = -1.0;
        since_rise = 0;
        capture_edge = CAPTURE_EDGE;
        window_test_mode = 1'b0;
        test_mode_last = 1'b0;
        edge_index = 0;
        void'($value$plusargs("monitor_check=%s", check));
        clear_state();
    end

    // Count the window from the first fall of rst_n after time zero
    always @(negedge rst_n) begin
        if ($realtime > 0.0 && check != "armed") begin
            reset_seen = 1'b1;
            fall_pending = 1'b1;
        end
    end

    always @(posedge rst_n) begin
        release_time = $realtime;
        if (reset_seen && $realtime == edge_time) violation("reset", "rst_n released at a rising edge of clk");
    end

    always @(posedge clk) begin
        edge_time = $realtime;
        edge_index++;
        if (reset_seen) begin
            // Skip the edge that first sees the fall, whose outputs may not show the reset yet
            first_after_fall = fall_pending || (!rst_n && since_rise != 0);
            if (first_after_fall) begin
                fall_pending = 1'b0;
                clear_state();
                since_rise = 0;
            end
            if (!rst_n) begin
                since_rise = 0;
            end else if (since_rise < CAPTURE_EDGE + 2) begin
                since_rise++;
            end

            // Take the window's length from test_mode at the first edge after the rise
            if (since_rise == 1) begin
                window_test_mode = test_mode;
                if (release_time == $realtime || corrupt("release", 1'b1)) violation("reset", "rst_n released at a rising edge of clk");
            end
            capture_edge = window_test_mode ? TEST_CAPTURE_EDGE : CAPTURE_EDGE;
            if (rst_n && since_rise >= 2 && since_rise <= capture_edge && test_mode !== window_test_mode) begin
                violation("test_mode", "test_mode changed between the rise of rst_n and the end of the reset window");
            end
            if (!first_after_fall && (!rst_n || since_rise <= capture_edge + 1)) check_reset_values();

            // Outside the window, check the outputs and then take the inputs
            if (rst_n && since_rise >= capture_edge) begin
                if (!armed_once) $display("%0.1f ns: port monitors armed", $realtime);
                if (since_rise == capture_edge) test_mode_last = test_mode;
                armed_once = 1'b1;
                check_blank();
                check_answer();
                check_report();
                check_drain();
                check_bist();
                take_request();
                step_blank();
                take_run();
                take_bist_start();
                take_fused();
                take_test_mode();
            end
        end
    end

    final begin
        if (!armed_once) $error("port monitors never armed: no fall of rst_n after time zero, or none released");
    end

endmodule
