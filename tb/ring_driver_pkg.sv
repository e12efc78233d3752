// Register ring master
`timescale 1ns/1ps
package ring_driver_pkg;
    import moraine_model_pkg::fail;

    // One byte seen on the ring output
    typedef struct {
        logic [7:0] value;
        longint edge_number;
        longint cycle;
    } ring_byte_t;

    class ring_driver;
        virtual ring_if pins;
        ring_byte_t received[$];
        moraine_tb_pkg::random_source random;
        longint edge_number;
        int gap_percent;
        bit expecting;
        bit reset_seen;
        bit armed;
        longint capture_edge[7];
        realtime request_end_time;

        // Timing of the last access, in core cycles
        longint request_end_cycle;
        longint response_cycle;
        longint response_edge_delay;

        function new(virtual ring_if pins);
            this.pins = pins;
            random = new(64'd31);
            edge_number = 0;
            gap_percent = 0;
            expecting = 0;
            reset_seen = 0;
            armed = 0;
            pins.in_valid = 1'b0;
            pins.in_data = '0;
        endfunction

        // Collect output bytes; none may come unasked
        task monitor();
            forever begin
                @(posedge pins.rng_clk);
                edge_number++;
                if (!armed) begin
                    continue;
                end else if (!pins.rng_rst_n) begin
                    reset_seen = 1;
                    if (pins.out_valid) fail("rng_out_valid high while rng_rst_n is low");
                end else if (pins.out_valid) begin
                    if (!expecting) fail($sformatf("ring byte 0x%02h came out with no request outstanding", pins.out_data));
                    if (reset_seen) fail($sformatf("ring byte 0x%02h came out after rng_rst_n cut its access", pins.out_data));
                    received.push_back('{pins.out_data, edge_number, pins.core_cycle});
                end
            end
        endtask

        // Send bytes, with random idle cycles between them when gap_percent is set
        task send(logic [7:0] bytes[7], output bit sent);
            sent = 0;
            for (int i = 0; i < 7; i++) begin
                while (gap_percent > 0 && i > 0 && random.below(100) < gap_percent) begin
                    @(posedge pins.rng_clk);
                    #1;
                    pins.in_valid <= 1'b0;
                end
                @(posedge pins.rng_clk);
                #1;
                if (!pins.rng_rst_n) begin
                    pins.in_valid <= 1'b0;
                    return;
                end
                pins.in_valid <= 1'b1;
                pins.in_data <= bytes[i];
                capture_edge[i] = edge_number + 1;
            end
            @(posedge pins.rng_clk);
            #1;
            pins.in_valid <= 1'b0;
            sent = pins.rng_rst_n;
        endtask

        // Wait for count bytes or limit edges
        task collect(int count, int limit, output ring_byte_t bytes[$]);
            int waited = 0;
            bytes.delete();
            while (bytes.size() < count && waited < limit) begin
                @(posedge pins.rng_clk);
                #1;
                waited++;
                while (received.size() > 0 && bytes.size() < count) bytes.push_back(received.pop_front());
            end
        endtask

        // One access; responded is 0 when no complete response came
        task access(bit write, int target, int address, logic [31:0] data,
                    output int status, output logic [31:0] read_data, output bit responded);
            logic [7:0] request[7];
            ring_byte_t response[$];
            bit sent;
            longint last_edge;
            request[0] = 8'd0;
            request[1] = {write, 1'b0, 3'd0, 3'(target)};
            request[2] = 8'(address);
            request[3] = data[31:24];
            request[4] = data[23:16];
            request[5] = data[15:8];
            request[6] = data[7:0];
            status = -1;
            read_data = '0;
            responded = 0;
            request_end_time = 0;
            received.delete();
            reset_seen = 0;
            expecting = 1;
            send(request, sent);
            if (!sent) begin
                expecting = 0;
                return;
            end
            // The node captured the last byte at the edge just passed
            last_edge = capture_edge[6];
            request_end_cycle = pins.core_cycle;
            request_end_time = $realtime;
            collect(7, 60, response);
            expecting = 0;
            if (response.size() < 7) begin
                $display("ring: %0d of 7 response bytes for target %0d address 0x%02h", response.size(), target, address);
                return;
            end
            response_cycle = response[0].cycle;
            response_edge_delay = response[0].edge_number - last_edge;
            responded = 1;
            if (response_edge_delay > 42) fail($sformatf("ring response began %0d rng_clk cycles after the request", response_edge_delay));
            for (int i = 1; i < 7; i++) begin
                if (response[i].edge_number != response[0].edge_number + longint'(i)) fail("ring response bytes are not consecutive");
            end
            if (response[0].value != 8'd0) fail($sformatf("ring response HOP %0d", response[0].value));
            if (response[1].value[7] != write || response[1].value[6] != 1'b1 || response[1].value[2:0] != 3'(target)) begin
                fail($sformatf("ring response byte 1 0x%02h for a request 0x%02h", response[1].value, request[1]));
            end
            if (response[2].value != 8'(address)) fail($sformatf("ring response ADDR 0x%02h for 0x%02h", response[2].value, address));
            status = int'(response[1].value[5:3]);
            read_data = {response[3].value, response[4].value, response[5].value, response[6].value};
        endtask

        // Send a packet that is not for this node and return what comes out
        task pass_through(logic [7:0] bytes[7], output ring_byte_t out[$]);
            bit sent;
            received.delete();
            reset_seen = 0;
            expecting = 1;
            fork
                send(bytes, sent);
                collect(7, 40, out);
            join
            expecting = 0;
        endtask
    endclass

    // Register accesses checked against the model's settings
    class register_port;
        ring_driver ring;
        moraine_model_pkg::moraine_model model;

        function new(ring_driver ring, moraine_model_pkg::moraine_model model);
            this.ring = ring;
            this.model = model;
        endfunction

        task access(bit write, int target, int address, logic [31:0] data, output int status, output logic [31:0] value);
            bit responded;
            string kind = "read";
            if (write) kind = "write";
            ring.access(write, target, address, data, status, value, responded);
            if (!responded) fail($sformatf("no ring response to a %s of target %0d address 0x%02h", kind, target, address));
        endtask

        task write(int target, int address, logic [31:0] data, int expected_status);
            int status;
            logic [31:0] value;
            access(1, target, address, data, status, value);
            if (status != expected_status) begin
                fail($sformatf("write of 0x%08h to target %0d address 0x%02h: status %0d, expected %0d", data, target, address, status, expected_status));
            end else if (value !== ((status == moraine_model_pkg::STATUS_OK) ? data : 32'd0)) begin
                fail($sformatf("write to target %0d address 0x%02h: response data 0x%08h", target, address, value));
            end
            if (status == moraine_model_pkg::STATUS_OK) model.write(target, address, data);
        endtask

        task read(int target, int address, output logic [31:0] value, input int expected_status);
            int status;
            access(0, target, address, 32'd0, status, value);
            if (status != expected_status) fail($sformatf("read of target %0d address 0x%02h: status %0d, expected %0d", target, address, status, expected_status));
            if (status != moraine_model_pkg::STATUS_OK && value !== 32'd0) fail($sformatf("read of target %0d address 0x%02h: data 0x%08h with status %0d", target, address, value, status));
        endtask

        task expect_value(int target, int address, logic [31:0] expected_value, string name);
            logic [31:0] value;
            read(target, address, value, moraine_model_pkg::STATUS_OK);
            if (value !== expected_value) fail($sformatf("%s (target %0d address 0x%02h) reads 0x%08h, expected 0x%08h", name, target, address, value, expected_value));
        endtask

        // Compare every setting and counter with the model
        task check_settings(string when);
            $display("%0t: checking settings %s", $time, when);
            expect_value(0, moraine_model_pkg::TOP_ID, moraine_model_pkg::DESIGN_ID, "ID");
            for (int a = moraine_model_pkg::TOP_BAND_ENABLE; a <= moraine_model_pkg::TOP_XBAND_LIMIT; a++) begin
                expect_value(0, a, model.settings.top_value(a), $sformatf("top register 0x%02h", a));
            end
            for (int b = 0; b < 4; b++) begin
                for (int a = moraine_model_pkg::BAND_M; a <= moraine_model_pkg::BAND_WIDEN; a++) begin
                    expect_value(4 + b, a, model.settings.band_value(b, a), $sformatf("band %0d register 0x%02h", b, a));
                end
                expect_value(4 + b, moraine_model_pkg::BAND_INCOMPLETE_SLOTS, 32'(model.incomplete_count[b]), $sformatf("band %0d INCOMPLETE_SLOTS", b));
                expect_value(4 + b, moraine_model_pkg::BAND_LATE_SLOTS, 32'(model.late_count[b]), $sformatf("band %0d LATE_SLOTS", b));
            end
        endtask
    endclass

endpackage
