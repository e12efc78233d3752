// Core-side memory BIST control
module top_bist (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            request,
    output logic            acknowledge,
    input  logic            busy,
    output logic            accept,

    output logic            active,
    output logic            done,
    output logic            refused,
    output logic [17:0]     fail,

    output logic            band_start,
    input  logic [3:0]      band_done,
    input  logic [3:0][3:0] band_fail,

    output logic            bist_enable,
    output logic            bist_hold,
    output logic [1:0]      bist_memory_enable,
    output logic            bist_write,
    output logic [8:0]      bist_address,
    output logic [63:0]     bist_data,
    input  logic [63:0]     li_read_data,
    input  logic [63:0]     result_read_data
);

    // Status settling time, longer than one tck period
    localparam int SETTLE_CYCLES = 8;

    typedef enum logic [2:0] {
        TOP_IDLE,
        TOP_ENABLE,
        TOP_START,
        TOP_WAIT,
        TOP_RELEASE,
        TOP_UNHOLD
    } top_state_t;

    typedef enum logic [1:0] {
        STATUS_IDLE,
        STATUS_CLEAR,
        STATUS_RUN,
        STATUS_FINISH
    } status_state_t;

    top_state_t    top_state;
    status_state_t status_state;
    logic          request_seen;
    logic          decide;
    logic          macro_select;
    logic          top_finished;
    logic [1:0]    top_fail;
    logic [3:0]    band_started;
    logic [2:0]    settle_count;
    logic          settled;
    logic          all_finished;

    logic          engine_clk;
    logic          engine_start;
    logic          engine_busy;
    logic          engine_done;
    logic          engine_fail;
    logic          engine_enable;
    logic [63:0]   engine_read_data;

    // Synchronize the start request from the test port
    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Decide once for each rise of the request
    assign decide = request_seen && !acknowledge;
    assign accept = decide && !busy && !active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            band_start <= 1'b0;
        end else begin
            acknowledge <= request_seen;
            band_start <= accept;
        end
    end

    // Track the partition engines
    // A partition keeps done high from its previous run, so it counts as finished only after done was seen low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_started <= 4'd0;
        end else if (accept) begin
            band_started <= 4'd0;
        end else begin
            band_started <= band_started | ~band_done;
        end
    end

    // Sequence the top engine over the two macros
    // The hold covers one cycle before and after each change of the BIST enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_state <= TOP_IDLE;
            bist_hold <= 1'b0;
            macro_select <= 1'b0;
            top_finished <= 1'b0;
            top_fail <= 2'd0;
        end else begin
            case (top_state)
                TOP_IDLE: begin
                    if (accept) begin
                        top_state <= TOP_ENABLE;
                        bist_hold <= 1'b1;
                        macro_select <= 1'b0;
                        top_finished <= 1'b0;
                    end
                end
                TOP_ENABLE: begin
                    top_state <= TOP_START;
                end
                TOP_START: begin
                    top_state <= TOP_WAIT;
                end
                TOP_WAIT: begin
                    if (engine_done && !engine_busy) begin
                        top_fail[macro_select] <= engine_fail;
                        if (!macro_select) begin
                            top_state <= TOP_START;
                            macro_select <= 1'b1;
                        end else begin
                            top_state <= TOP_RELEASE;
                        end
                    end
                end
                TOP_RELEASE: begin
                    top_state <= TOP_UNHOLD;
                end
                TOP_UNHOLD: begin
                    top_state <= TOP_IDLE;
                    bist_hold <= 1'b0;
                    top_finished <= 1'b1;
                end
                default: begin
                    top_state <= TOP_IDLE;
                end
            endcase
        end
    end

    // Clear the BIST enable at the first edge in reset
    // The memory enables fall at once with the reset, so the BIST enable falls an edge later and never
    // changes next to an access, as the macros require.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
        end else if (top_state == TOP_ENABLE) begin
            bist_enable <= 1'b1;
        end else if ((top_state == TOP_WAIT) && engine_done && !engine_busy && macro_select) begin
            bist_enable <= 1'b0;
        end
    end

    assign engine_start = (top_state == TOP_START);

    // Gate the engine, which starts and runs only inside the hold
    // Until the first run its address and expectation registers keep their reset values, which differ
    // from an ungated engine's only on the macros' BIST pins while BIST is off.
    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (bist_hold),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Leave the second port open, since both top macros are single-port
    /* verilator lint_off PINCONNECTEMPTY */
    march_engine #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (64),
        .TWO_PORT     (1'b0)
    ) u_engine (
        .clk       (engine_clk),
        .rst_n     (rst_n),
        .start     (engine_start),
        .busy      (engine_busy),
        .done      (engine_done),
        .fail      (engine_fail),
        .a_enable  (engine_enable),
        .a_write   (bist_write),
        .a_address (bist_address),
        .a_data    (bist_data),
        .b_enable  (),
        .b_address (),
        .b_data    (),
        .read_data (engine_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign bist_memory_enable = {engine_enable && macro_select, engine_enable && !macro_select};
    assign engine_read_data = macro_select ? result_read_data : li_read_data;

    // Publish the status for the test port
    // FAIL settles before DONE rises, and DONE falls before FAIL is cleared, so that the test port never
    // captures a DONE that does not belong to the FAIL bits beside it.
    assign all_finished = top_finished && (band_started == 4'hF) && (band_done == 4'hF);
    assign settled = (settle_count == 3'(SETTLE_CYCLES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_state <= STATUS_IDLE;
            settle_count <= 3'd0;
            active <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
            fail <= 18'd0;
        end else begin
            if (decide && !accept) begin
                refused <= 1'b1;
            end
            case (status_state)
                STATUS_IDLE: begin
                    if (accept) begin
                        status_state <= STATUS_CLEAR;
                        settle_count <= 3'd0;
                        active <= 1'b1;
                        done <= 1'b0;
                        refused <= 1'b0;
                    end
                end
                STATUS_CLEAR: begin
                    settle_count <= settle_count + 3'd1;
                    if (settled) begin
                        status_state <= STATUS_RUN;
                        fail <= 18'd0;
                    end
                end
                STATUS_RUN: begin
                    settle_count <= 3'd0;
                    if (all_finished) begin
                        status_state <= STATUS_FINISH;
                        fail <= {top_fail, band_fail[3], band_fail[2], band_fail[1], band_fail[0]};
                    end
                end
                STATUS_FINISH: begin
                    settle_count <= settle_count + 3'd1;
                    if (settled) begin
                        status_state <= STATUS_IDLE;
                        active <= 1'b0;
                        done <= 1'b1;
                    end
                end
                default: begin
                    status_state <= STATUS_IDLE;
                end
            endcase
        end
    end

endmodule
