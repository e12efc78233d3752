// Test access port master
`timescale 1ns/1ps
package tap_driver_pkg;
    import moraine_model_pkg::fail;

    localparam logic [3:0] IR_IDCODE = 4'h1;
    localparam logic [3:0] IR_BIST_START = 4'h8;
    localparam logic [3:0] IR_BIST_STATUS = 4'h9;
    localparam logic [3:0] IR_BYPASS = 4'hF;

    class tap_driver;
        virtual tap_if pins;
        bit abort;
        event shifted;
        event updated;

        function new(virtual tap_if pins);
            this.pins = pins;
            abort = 0;
            pins.tms = 1'b1;
            pins.tdi = 1'b0;
        endfunction

        // Drive tms and tdi after a falling edge, for the next rising edge
        task step(bit tms_value, bit tdi_value = 1'b0);
            @(negedge pins.tck);
            pins.tms = tms_value;
            pins.tdi = tdi_value;
            @(posedge pins.tck);
        endtask

        // Test-Logic-Reset, then Run-Test/Idle
        task reset_to_idle();
            for (int i = 0; i < 5; i++) step(1);
            step(0);
        endtask

        // Shift n bits LSB first from Run-Test/Idle through the DR or IR path and back to Run-Test/Idle.
        // tdo is launched on the rising edge, so it is read at the falling edge before each shift.
        task scan(bit instruction, int n, logic [63:0] value_in, output logic [63:0] value_out);
            value_out = '0;
            step(1);
            if (instruction) step(1);
            step(0);
            step(0);
            for (int i = 0; i < n; i++) begin
                @(negedge pins.tck);
                value_out[i] = pins.tdo;
                pins.tms = (i == n - 1);
                pins.tdi = value_in[i];
                @(posedge pins.tck);
                if (abort) return;
            end
            if (!instruction) -> shifted;
            step(1);
            if (!instruction) -> updated;
            step(0);
        endtask

        task load_instruction(logic [3:0] instruction);
            logic [63:0] captured;
            scan(1, 4, 64'(instruction), captured);
            if (!abort && captured[3:0] !== 4'b0001) fail($sformatf("IR captured 0x%01h, expected 0x1", captured[3:0]));
        endtask

        task read_idcode(output logic [31:0] value);
            logic [63:0] captured;
            load_instruction(IR_IDCODE);
            scan(0, 32, 64'd0, captured);
            value = captured[31:0];
        endtask

        // Request a BIST run
        task bist_start();
            logic [63:0] captured;
            load_instruction(IR_BIST_START);
            scan(0, 1, 64'd1, captured);
            if (!abort && captured[0] !== 1'b0) fail("BIST_START register captured 1");
        endtask

        // [0] DONE, [1] REFUSED, [2] ACTIVE, [20:3] FAIL
        task bist_status(output logic [20:0] value);
            logic [63:0] captured;
            load_instruction(IR_BIST_STATUS);
            scan(0, 21, 64'd0, captured);
            value = captured[20:0];
        endtask

        // Bypass delays the pattern by one bit after a captured 0
        task check_bypass();
            logic [63:0] captured;
            logic [63:0] pattern = 64'h0000_00A5_3C96_E10F;
            load_instruction(IR_BYPASS);
            scan(0, 40, pattern, captured);
            if (captured[39:0] !== {pattern[38:0], 1'b0}) fail($sformatf("BYPASS shifted out 0x%010h", captured[39:0]));
        endtask
    endclass

endpackage
