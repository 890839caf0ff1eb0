// BIST output check

module bist_output_check (
    input real  period_ns,
    input logic rst_n,
    input logic done,
    input logic fail
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real HOLD_CYCLES  = 2.0;
    localparam real MARCH_CYCLES = 10240.0;

    real done_changed = 0.0;
    real fail_changed = 0.0;
    real march_start = 0.0;
    real reset_time = 0.0;
    real moved = 0.0;
    real held = 0.0;
    bit  armed = 1'b0;

    // Arm at a chip reset, which clears both pins and counts as a long hold
    // and as the start of a march
    always @(negedge rst_n) begin
        armed = 1'b1;
        reset_time = $realtime;
        done_changed = $realtime;
        fail_changed = $realtime;
        march_start = $realtime;
    end

    // Check the hold of bist_done and that it rises no sooner than one march
    // after its fall. Changes within one time step are one change.
    always @(done) begin
        if (rst_n !== 1'b1) begin
            done_changed = $realtime;
        end else if (armed && $realtime > done_changed) begin
            held = $realtime - done_changed;
            if (held < HOLD_CYCLES * period_ns - 0.001) begin
                $error("%m: bist_done changed to %b after %0.3f ns, less than two clk cycles", done, held);
            end
            if (done === 1'b1 && $realtime - march_start < MARCH_CYCLES * period_ns - 0.001) begin
                $error("%m: bist_done rose %0.3f ns after the march start, less than one march of 10,240 clk cycles",
                       $realtime - march_start);
            end
            if (done !== 1'b1) begin
                march_start = $realtime;
            end
            done_changed = $realtime;
        end
    end

    // Check the hold of bist_fail
    always @(fail) begin
        if (rst_n !== 1'b1) begin
            fail_changed = $realtime;
        end else if (armed && $realtime > fail_changed) begin
            held = $realtime - fail_changed;
            if (held < HOLD_CYCLES * period_ns - 0.001) begin
                $error("%m: bist_fail changed to %b after %0.3f ns, less than two clk cycles", fail, held);
            end
            fail_changed = $realtime;
        end
    end

    // Judge the pair half a cycle after a pin moves
    // The two pins may reach their pads apart by the netlist's delays, so a
    // bist_done change within half a cycle either side counts as the same edge.
    always @(done or fail) begin
        if (armed && rst_n === 1'b1) begin
            moved = $realtime;
            #(0.5 * period_ns);
            if (reset_time < moved) begin
                if (fail_changed == moved && (done_changed < moved - 0.5 * period_ns || done_changed > moved + 0.5 * period_ns)) begin
                    $error("%m: bist_fail changed to %b without bist_done", fail);
                end
                if (fail === 1'b1 && done !== 1'b1) begin
                    $error("%m: bist_fail is high while bist_done is low");
                end
            end
        end
    end

endmodule
