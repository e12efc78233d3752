// Test access port
module tap (
    input  logic        tck,
    input  logic        rst_n,
    input  logic        core_rst_n,

    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    output logic        bist_request,
    input  logic        bist_acknowledge,
    input  logic        bist_done,
    input  logic        bist_refused,
    input  logic        bist_active,
    input  logic [17:0] bist_fail
);

    import moraine_pkg::*;

    localparam logic [3:0] IR_IDCODE = 4'h1;
    localparam logic [3:0] IR_BIST_START = 4'h8;
    localparam logic [3:0] IR_BIST_STATUS = 4'h9;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t  state;
    tap_state_t  state_next;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [3:0]  ir_shift_next;
    logic [31:0] dr_shift;
    logic [31:0] dr_shift_next;
    logic [31:0] dr_capture;
    logic [20:0] status_raw;
    logic [20:0] status_seen;
    logic        core_ready;
    logic        acknowledge_seen;

    // Synchronize the core reset, the acknowledge and the BIST status
    sync_bit u_core_ready_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_ready)
    );

    sync_bit u_acknowledge_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (bist_acknowledge),
        .data_out (acknowledge_seen)
    );

    assign status_raw = {bist_fail, bist_active, bist_refused, bist_done};

    for (genvar i = 0; i < 21; i++) begin : gen_status_sync
        sync_bit u_status_sync (
            .clk      (tck),
            .rst_n    (rst_n),
            .data_in  (status_raw[i]),
            .data_out (status_seen[i])
        );
    end

    // Step the controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default: state_next = TEST_LOGIC_RESET;
        endcase
    end

    // Select the captured data register
    always_comb begin
        case (instruction)
            IR_IDCODE: dr_capture = TAP_IDCODE;
            IR_BIST_STATUS: dr_capture = {11'd0, status_seen};
            default: dr_capture = 32'd0;
        endcase
    end

    // Capture and shift the registers, with TDI entering at the selected length
    always_comb begin
        ir_shift_next = ir_shift;
        dr_shift_next = dr_shift;
        case (state)
            CAPTURE_IR: begin
                ir_shift_next = 4'b0001;
            end
            SHIFT_IR: begin
                ir_shift_next = {tdi, ir_shift[3:1]};
            end
            CAPTURE_DR: begin
                dr_shift_next = dr_capture;
            end
            SHIFT_DR: begin
                dr_shift_next = {1'b0, dr_shift[31:1]};
                case (instruction)
                    IR_IDCODE: dr_shift_next[31] = tdi;
                    IR_BIST_STATUS: dr_shift_next[20] = tdi;
                    default: dr_shift_next[0] = tdi;
                endcase
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
            instruction <= IR_IDCODE;
            ir_shift <= 4'd0;
            dr_shift <= 32'd0;
        end else begin
            state <= state_next;
            ir_shift <= ir_shift_next;
            dr_shift <= dr_shift_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // Launch TDO on the rising edge from the bit that the next shift state presents
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state_next == SHIFT_IR) begin
            tdo <= ir_shift_next[0];
        end else if (state_next == SHIFT_DR) begin
            tdo <= dr_shift_next[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // Request a BIST run, withdrawn while the core is in reset
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            bist_request <= 1'b0;
        end else if (!core_ready || acknowledge_seen) begin
            bist_request <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == IR_BIST_START) && dr_shift[0]) begin
            bist_request <= 1'b1;
        end
    end

endmodule
