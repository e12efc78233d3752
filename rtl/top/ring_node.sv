// Register ring node
module ring_node (
    input  logic        rng_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    output logic [7:0]  out_data,

    output logic        request,
    output logic        request_write,
    output logic [2:0]  request_target,
    output logic [5:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [2:0]  answer_status,
    input  logic [31:0] answer_data
);

    import moraine_pkg::*;

    typedef enum logic [1:0] {
        RECEIVE,
        ISSUE,
        WAIT,
        RESPOND
    } state_t;

    typedef enum logic [1:0] {
        PASS,
        PENDING,
        OWN,
        DISCARD
    } mode_t;

    state_t      state;
    mode_t       mode;
    logic [2:0]  byte_index;
    logic [2:0]  response_index;
    logic [2:0]  response_status;
    logic        response_from_core;
    logic        skid_valid;
    logic [7:0]  skid_data;

    logic        core_ready;
    logic        acknowledge_seen;
    logic        node_busy;
    logic        first_byte;
    logic        last_byte;
    logic        forward;
    logic        insert_hop;
    logic        take_byte;
    logic [7:0]  forward_data;

    logic        held_clk;
    // RSP and STATUS of a held request are never read, and synthesis drops their flops
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] held;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  held_address;
    logic        bad_address;
    logic [2:0]  status_out;
    logic [31:0] data_out;
    logic [7:0]  response_byte;

    // Synchronize the core reset pin and the acknowledge
    sync_bit u_core_ready_sync (
        .clk      (rng_clk),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_ready)
    );

    sync_bit u_acknowledge_sync (
        .clk      (rng_clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign node_busy = (state != RECEIVE);
    assign first_byte = in_valid && (byte_index == 3'd0);
    assign last_byte = in_valid && (byte_index == 3'd6);

    // Route each input byte
    // A packet with HOP 0 is held back until byte 1 tells a passing response from a request for this node.
    always_comb begin
        forward = 1'b0;
        insert_hop = 1'b0;
        take_byte = 1'b0;
        forward_data = in_data;
        if (first_byte) begin
            if (!node_busy && (in_data != 8'd0)) begin
                forward = 1'b1;
                forward_data = in_data - 8'd1;
            end
        end else if (in_valid) begin
            case (mode)
                PASS: begin
                    forward = 1'b1;
                end
                PENDING: begin
                    take_byte = 1'b1;
                    forward = in_data[6];
                    insert_hop = in_data[6];
                end
                OWN: begin
                    take_byte = 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // Frame packets and classify them at bytes 0 and 1
    always_ff @(posedge rng_clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index <= 3'd0;
            mode <= DISCARD;
        end else if (in_valid) begin
            byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
            if (first_byte) begin
                if (node_busy) begin
                    mode <= DISCARD;
                end else if (in_data == 8'd0) begin
                    mode <= PENDING;
                end else begin
                    mode <= PASS;
                end
            end else if (mode == PENDING) begin
                mode <= in_data[6] ? PASS : OWN;
            end
        end
    end

    // Hold bytes 1 to 6 of a request for the core crossing
    // They change only in RECEIVE, so they are stable while the request level is high.
    clock_gate u_held_gate (
        .clk         (rng_clk),
        .enable      (take_byte),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= {held[39:0], in_data};
    end

    assign request_write = held[47];
    assign request_target = held[42:40];
    assign held_address = held[39:32];
    assign request_address = held_address[5:0];
    assign request_data = held[31:0];

    // Check the target and address locally
    assign bad_address = (request_target[2:1] == 2'b01) || (held_address[7:6] != 2'b00)
                      || (!request_write && (request_target == 3'd1));

    // Serve the request
    always_ff @(posedge rng_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RECEIVE;
            request <= 1'b0;
            response_index <= 3'd0;
            response_status <= RING_OK;
            response_from_core <= 1'b0;
        end else begin
            case (state)
                RECEIVE: begin
                    if (last_byte && (mode == OWN)) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    response_index <= 3'd0;
                    response_from_core <= 1'b0;
                    if (bad_address) begin
                        state <= RESPOND;
                        response_status <= RING_BAD_ADDRESS;
                    end else if (!core_ready) begin
                        state <= RESPOND;
                        response_status <= RING_CORE_RESET;
                    end else if (!acknowledge_seen) begin
                        state <= WAIT;
                        request <= 1'b1;
                    end
                end
                WAIT: begin
                    if (!core_ready) begin
                        state <= RESPOND;
                        request <= 1'b0;
                        response_status <= RING_CORE_RESET;
                    end else if (acknowledge_seen) begin
                        state <= RESPOND;
                        request <= 1'b0;
                        response_from_core <= 1'b1;
                    end
                end
                RESPOND: begin
                    response_index <= response_index + 3'd1;
                    if (response_index == 3'd6) begin
                        state <= RECEIVE;
                    end
                end
                default: begin
                    state <= RECEIVE;
                end
            endcase
        end
    end

    // Assemble the response byte
    // The core's answer registers stay unchanged until the next request, so they are read in place.
    assign status_out = response_from_core ? answer_status : response_status;
    assign data_out = response_from_core ? answer_data : 32'd0;

    always_comb begin
        case (response_index)
            3'd0: response_byte = 8'd0;
            3'd1: response_byte = {request_write, 1'b1, status_out, request_target};
            3'd2: response_byte = held_address;
            3'd3: response_byte = data_out[31:24];
            3'd4: response_byte = data_out[23:16];
            3'd5: response_byte = data_out[15:8];
            default: response_byte = data_out[7:0];
        endcase
    end

    // Drive the output byte
    always_ff @(posedge rng_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
            skid_valid <= 1'b0;
            skid_data <= 8'd0;
        end else begin
            if (state == RESPOND) begin
                out_valid <= 1'b1;
                out_data <= response_byte;
            end else if (skid_valid) begin
                out_valid <= 1'b1;
                out_data <= skid_data;
            end else if (insert_hop) begin
                out_valid <= 1'b1;
                out_data <= 8'd0;
            end else begin
                out_valid <= forward;
                out_data <= forward_data;
            end

            if (skid_valid) begin
                skid_valid <= forward;
                skid_data <= forward_data;
            end else if (insert_hop) begin
                skid_valid <= 1'b1;
                skid_data <= in_data;
            end
        end
    end

    // Check that a passing byte never meets a response or a full skid
    // The checks wait a cycle after reset, since a random power-up state is not yet cleared before it.
    property no_pass_while_responding;
        @(posedge rng_clk) disable iff (!rst_n) $past(rst_n) && (state == RESPOND) |-> !forward && !skid_valid;
    endproperty
    assert property (no_pass_while_responding);

    property no_insert_with_full_skid;
        @(posedge rng_clk) disable iff (!rst_n) $past(rst_n) && insert_hop |-> !skid_valid;
    endproperty
    assert property (no_insert_with_full_skid);

endmodule
