// Partition memory BIST controller
module band_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    output logic        done,
    output logic [3:0]  fail,

    output logic        bist_enable,
    output logic        bist_hold,

    output logic [1:0]  acc_bist_a_enable,
    output logic        acc_bist_a_write,
    output logic [7:0]  acc_bist_a_address,
    output logic [31:0] acc_bist_a_data,
    output logic [1:0]  acc_bist_b_enable,
    output logic [7:0]  acc_bist_b_address,
    output logic [31:0] acc_bist_b_data,
    input  logic [31:0] s1_read_data,
    input  logic [31:0] s2_read_data,

    output logic [1:0]  tile_bist_memory_enable,
    output logic        tile_bist_write,
    output logic [8:0]  tile_bist_address,
    output logic [31:0] tile_bist_data,
    input  logic [31:0] tile_v_read_data,
    input  logic [31:0] tile_h_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        GUARD_ON,
        TEST_S1,
        TEST_S2,
        TEST_V,
        TEST_H,
        GUARD_OFF
    } state_t;

    state_t      state;
    logic        guard_count;
    logic        acc_start;
    logic        tile_start;
    logic        engine_enable;
    logic        acc_engine_clk;
    logic        tile_engine_clk;

    logic        acc_done;
    logic        acc_fail;
    logic        acc_a_enable;
    logic        acc_b_enable;
    logic [31:0] acc_read_data;
    logic        acc_finished;

    logic        tile_done;
    logic        tile_fail;
    logic        tile_enable;
    logic [31:0] tile_read_data;
    logic        tile_finished;

    // Clock the engines from a start until the sequence is idle again
    // The hold is high in every state but IDLE. The controller itself stays on the free-running clock.
    assign engine_enable = start || bist_hold;

    clock_gate u_acc_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_engine_clk)
    );

    clock_gate u_tile_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gated_clk   (tile_engine_clk)
    );

    // Leave the unused engine outputs open, since port B exists only on the accumulators.
    /* verilator lint_off PINCONNECTEMPTY */

    // Accumulator engine, S1 then S2
    march_engine #(
        .ADDRESS_BITS (8),
        .DATA_BITS    (32),
        .TWO_PORT     (1'b1)
    ) u_acc_engine (
        .clk       (acc_engine_clk),
        .rst_n     (rst_n),
        .start     (acc_start),
        .busy      (),
        .done      (acc_done),
        .fail      (acc_fail),
        .a_enable  (acc_a_enable),
        .a_write   (acc_bist_a_write),
        .a_address (acc_bist_a_address),
        .a_data    (acc_bist_a_data),
        .b_enable  (acc_b_enable),
        .b_address (acc_bist_b_address),
        .b_data    (acc_bist_b_data),
        .read_data (acc_read_data)
    );

    // Tile engine, V then H
    march_engine #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (32),
        .TWO_PORT     (1'b0)
    ) u_tile_engine (
        .clk       (tile_engine_clk),
        .rst_n     (rst_n),
        .start     (tile_start),
        .busy      (),
        .done      (tile_done),
        .fail      (tile_fail),
        .a_enable  (tile_enable),
        .a_write   (tile_bist_write),
        .a_address (tile_bist_address),
        .a_data    (tile_bist_data),
        .b_enable  (),
        .b_address (),
        .b_data    (),
        .read_data (tile_read_data)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Route the engines to the macro under test
    assign acc_bist_a_enable = {(state == TEST_S2) && acc_a_enable, (state == TEST_S1) && acc_a_enable};
    assign acc_bist_b_enable = {(state == TEST_S2) && acc_b_enable, (state == TEST_S1) && acc_b_enable};
    assign acc_read_data = (state == TEST_S2) ? s2_read_data : s1_read_data;
    assign tile_bist_memory_enable = {(state == TEST_H) && tile_enable, (state == TEST_V) && tile_enable};
    assign tile_read_data = (state == TEST_H) ? tile_h_read_data : tile_v_read_data;

    // An engine's done is still high from its last run in the cycle of its start.
    assign acc_finished = acc_done && !acc_start;
    assign tile_finished = tile_done && !tile_start;

    // Sequence the guard cycles and the four macros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            guard_count <= 1'b0;
            acc_start <= 1'b0;
            tile_start <= 1'b0;
            bist_hold <= 1'b0;
            done <= 1'b0;
            fail <= '0;
        end else begin
            acc_start <= 1'b0;
            tile_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= GUARD_ON;
                        bist_hold <= 1'b1;
                        done <= 1'b0;
                        fail <= '0;
                    end
                end
                GUARD_ON: begin
                    state <= TEST_S1;
                    acc_start <= 1'b1;
                end
                TEST_S1: begin
                    if (acc_finished) begin
                        state <= TEST_S2;
                        fail[0] <= acc_fail;
                        acc_start <= 1'b1;
                    end
                end
                TEST_S2: begin
                    if (acc_finished) begin
                        state <= TEST_V;
                        fail[1] <= acc_fail;
                        tile_start <= 1'b1;
                    end
                end
                TEST_V: begin
                    if (tile_finished) begin
                        state <= TEST_H;
                        fail[2] <= tile_fail;
                        tile_start <= 1'b1;
                    end
                end
                TEST_H: begin
                    if (tile_finished) begin
                        state <= GUARD_OFF;
                        fail[3] <= tile_fail;
                        guard_count <= 1'b0;
                    end
                end
                GUARD_OFF: begin
                    guard_count <= 1'b1;
                    if (guard_count) begin
                        state <= IDLE;
                        bist_hold <= 1'b0;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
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
        end else if (state == GUARD_ON) begin
            bist_enable <= 1'b1;
        end else if ((state == TEST_H) && tile_finished) begin
            bist_enable <= 1'b0;
        end
    end

endmodule
