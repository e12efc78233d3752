// March C- engine for one macro
module march_engine #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS = 32,
    parameter bit TWO_PORT = 1'b0
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    start,
    output logic                    busy,
    output logic                    done,
    output logic                    fail,

    output logic                    a_enable,
    output logic                    a_write,
    output logic [ADDRESS_BITS-1:0] a_address,
    output logic [DATA_BITS-1:0]    a_data,
    output logic                    b_enable,
    output logic [ADDRESS_BITS-1:0] b_address,
    output logic [DATA_BITS-1:0]    b_data,
    input  logic [DATA_BITS-1:0]    read_data
);

    localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
    localparam int DRAIN_CYCLES = 3;

    typedef enum logic [1:0] {
        IDLE,
        MARCH,
        CONCURRENT,
        DRAIN
    } state_t;

    // Second background, 0x55 repeated
    function automatic logic [DATA_BITS-1:0] alternate_pattern();
        logic [DATA_BITS-1:0] pattern;
        for (int i = 0; i < DATA_BITS; i++) begin
            pattern[i] = (i % 2 == 0);
        end
        return pattern;
    endfunction

    // Address repeated to the word width
    function automatic logic [DATA_BITS-1:0] repeat_address(input logic [ADDRESS_BITS-1:0] address);
        logic [DATA_BITS-1:0] word;
        for (int i = 0; i < DATA_BITS; i++) begin
            word[i] = address[i % ADDRESS_BITS];
        end
        return word;
    endfunction

    localparam logic [DATA_BITS-1:0] ALTERNATE = alternate_pattern();

    state_t                  state;
    logic                    background;
    logic [2:0]              element;
    logic                    second;
    logic [ADDRESS_BITS-1:0] address;
    logic                    final_read;
    logic [1:0]              drain_count;

    logic                    single_op;
    logic                    last_op;
    logic                    down;
    logic                    element_end;
    logic [ADDRESS_BITS-1:0] next_element_address;
    logic                    op_write;
    logic                    op_invert;
    logic [ADDRESS_BITS-1:0] previous_address;
    logic                    first_concurrent;

    // Expected-value pipeline, stage 0 aligned with the outputs
    logic [2:0]              check;
    logic [2:0]              expect_invert;
    logic [2:0]              expect_background;
    logic [2:0]              expect_address_mode;
    logic [ADDRESS_BITS-1:0] expect_address [3];

    logic [DATA_BITS-1:0]    expected;
    logic                    mismatch;

    // Decode the March operation
    assign single_op = (element == 3'd0) || (element == 3'd5);
    assign last_op = single_op || second;
    assign down = (element == 3'd3) || (element == 3'd4);
    assign element_end = last_op && (address == (down ? '0 : LAST_ADDRESS));
    assign next_element_address = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : '0;
    assign op_write = (element == 3'd0) || (!single_op && second);
    assign op_invert = second ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

    // Decode the concurrent operation
    assign previous_address = address - 1'b1;
    assign first_concurrent = (address == '0) && !final_read;

    // Step through the elements and backgrounds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            background <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            address <= '0;
            final_read <= 1'b0;
            drain_count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MARCH;
                        background <= 1'b0;
                        element <= 3'd0;
                        second <= 1'b0;
                        address <= '0;
                        final_read <= 1'b0;
                    end
                end
                MARCH: begin
                    if (!last_op) begin
                        second <= 1'b1;
                    end else if (!element_end) begin
                        second <= 1'b0;
                        address <= down ? address - 1'b1 : address + 1'b1;
                    end else if (element != 3'd5) begin
                        second <= 1'b0;
                        element <= element + 3'd1;
                        address <= next_element_address;
                    end else if (!background) begin
                        background <= 1'b1;
                        element <= 3'd0;
                        address <= '0;
                    end else if (TWO_PORT) begin
                        state <= CONCURRENT;
                        address <= '0;
                    end else begin
                        state <= DRAIN;
                        drain_count <= '0;
                    end
                end
                CONCURRENT: begin
                    if (final_read) begin
                        state <= DRAIN;
                        drain_count <= '0;
                    end else begin
                        address <= address + 1'b1;
                        final_read <= (address == LAST_ADDRESS);
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Register the macro controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            a_write <= 1'b0;
            a_address <= '0;
            a_data <= '0;
            b_enable <= 1'b0;
            b_address <= '0;
            b_data <= '0;
            check[0] <= 1'b0;
            expect_invert[0] <= 1'b0;
            expect_background[0] <= 1'b0;
            expect_address_mode[0] <= 1'b0;
            expect_address[0] <= '0;
        end else begin
            a_enable <= (state == MARCH) || (state == CONCURRENT);
            b_enable <= TWO_PORT && (state == CONCURRENT) && !final_read;
            check[0] <= (state == CONCURRENT) || ((state == MARCH) && !op_write);
            if (state == MARCH) begin
                a_write <= op_write;
                a_address <= address;
                a_data <= (background ? ALTERNATE : '0) ^ {DATA_BITS{op_invert}};
                expect_invert[0] <= op_invert;
                expect_background[0] <= background;
                expect_address_mode[0] <= 1'b0;
            end else begin
                a_write <= 1'b0;
                a_address <= previous_address;
                expect_invert[0] <= 1'b0;
                expect_background[0] <= 1'b1;
                expect_address_mode[0] <= !first_concurrent;
                expect_address[0] <= previous_address;
            end
            if (TWO_PORT) begin
                b_address <= address;
                b_data <= repeat_address(address);
            end
        end
    end

    // Delay the expectation to the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check[2:1] <= '0;
            expect_invert[2:1] <= '0;
            expect_background[2:1] <= '0;
            expect_address_mode[2:1] <= '0;
            expect_address[1] <= '0;
            expect_address[2] <= '0;
        end else begin
            check[2:1] <= check[1:0];
            expect_invert[2:1] <= expect_invert[1:0];
            expect_background[2:1] <= expect_background[1:0];
            expect_address_mode[2:1] <= expect_address_mode[1:0];
            expect_address[1] <= expect_address[0];
            expect_address[2] <= expect_address[1];
        end
    end

    // Compare the read data
    assign expected = expect_address_mode[2] ? repeat_address(expect_address[2])
                                             : ((expect_background[2] ? ALTERNATE : '0) ^ {DATA_BITS{expect_invert[2]}});
    assign mismatch = check[2] && (read_data != expected);

    // Collect the result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
            done <= 1'b0;
        end else if (start && (state == IDLE)) begin
            fail <= 1'b0;
            done <= 1'b0;
        end else begin
            if (mismatch) begin
                fail <= 1'b1;
            end
            if ((state == DRAIN) && (drain_count == 2'(DRAIN_CYCLES - 1))) begin
                done <= 1'b1;
            end
        end
    end

    assign busy = (state != IDLE);

endmodule
