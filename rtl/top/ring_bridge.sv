// Core side of the ring crossing
module ring_bridge (
    input  logic clk,
    input  logic rst_n,

    input  logic request,
    output logic acknowledge,

    output logic access_start,
    input  logic access_done
);

    logic request_seen;
    logic access_active;

    // Synchronize the request level
    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Start one access for each rise of the request
    assign access_start = request_seen && !acknowledge && !access_active;

    // Raise the acknowledge with the answer and drop it after the request falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_active <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (access_start) begin
                access_active <= 1'b1;
            end
            if (access_done) begin
                access_active <= 1'b0;
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
