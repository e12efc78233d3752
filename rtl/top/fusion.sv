// Cross-band fusion and flag return
module fusion (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      band_enable,
    input  logic [8:0]      xband_limit,
    input  logic            run_start,

    input  logic [3:0]      lane_ready,
    input  logic [3:0][7:0] lane_slot,
    input  logic [3:0][6:0] lane_count,
    input  logic [3:0]      lane_head,
    output logic [3:0]      lane_take,
    output logic [3:0]      lane_shift,

    output logic [3:0]      fus_valid,
    output logic [7:0]      fus_slot,
    output logic [5:0]      fus_chan,
    output logic            fus_flag
);

    typedef enum logic [1:0] {
        IDLE,
        TOTAL,
        COMPARE,
        SEND
    } state_t;

    state_t     state;
    logic [3:0] send_bands;
    logic [7:0] send_slot;
    logic [8:0] total;
    logic       cross_band;
    logic [1:0] band;
    logic [5:0] chan;

    logic [7:0] reference_slot;
    logic       slots_match;
    logic       match;
    logic [8:0] total_next;
    logic [1:0] first_band;
    logic [1:0] next_band;
    logic       more_bands;

    // Match the enabled lanes by slot number
    always_comb begin
        reference_slot = lane_slot[0];
        for (int b = 3; b >= 0; b--) begin
            if (band_enable[b]) begin
                reference_slot = lane_slot[b];
            end
        end
    end

    always_comb begin
        slots_match = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (band_enable[b] && (lane_slot[b] != reference_slot)) begin
                slots_match = 1'b0;
            end
        end
    end

    assign match = (band_enable != 4'd0) && ((lane_ready & band_enable) == band_enable) && slots_match;

    // Add the set lane flags of the enabled bands
    always_comb begin
        total_next = '0;
        for (int b = 0; b < 4; b++) begin
            if (send_bands[b]) begin
                total_next = total_next + {2'd0, lane_count[b]};
            end
        end
    end

    // Pick the first band and the one after the current band
    always_comb begin
        first_band = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (send_bands[b]) begin
                first_band = 2'(b);
            end
        end
    end

    always_comb begin
        next_band = band;
        more_bands = 1'b0;
        for (int b = 3; b >= 0; b--) begin
            if (send_bands[b] && (2'(b) > band)) begin
                next_band = 2'(b);
                more_bands = 1'b1;
            end
        end
    end

    // Step the fusion of one slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            send_bands <= '0;
            send_slot <= '0;
            total <= '0;
            cross_band <= 1'b0;
            band <= '0;
            chan <= '0;
            lane_take <= '0;
        end else if (run_start) begin
            state <= IDLE;
            lane_take <= '0;
        end else begin
            lane_take <= '0;
            case (state)
                IDLE: begin
                    if (match) begin
                        state <= TOTAL;
                        send_bands <= band_enable;
                        send_slot <= reference_slot;
                        lane_take <= band_enable;
                    end
                end
                TOTAL: begin
                    state <= COMPARE;
                    total <= total_next;
                end
                COMPARE: begin
                    state <= SEND;
                    cross_band <= (total > xband_limit);
                    band <= first_band;
                    chan <= '0;
                end
                default: begin
                    chan <= chan + 6'd1;
                    if (chan == 6'd63) begin
                        band <= next_band;
                        if (!more_bands) begin
                            state <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Rotate the sending lane so that its next channel comes to the head
    always_comb begin
        lane_shift = '0;
        if (state == SEND) begin
            lane_shift[band] = 1'b1;
        end
    end

    // Drive the fused flags from flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fus_valid <= '0;
            fus_slot <= '0;
            fus_chan <= '0;
            fus_flag <= 1'b0;
        end else begin
            fus_valid <= lane_shift;
            if (state == SEND) begin
                fus_slot <= send_slot;
                fus_chan <= chan;
                fus_flag <= lane_head[band] || cross_band;
            end
        end
    end

endmodule
