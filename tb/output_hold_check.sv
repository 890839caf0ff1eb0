// Output hold check

module output_hold_check (
    input real        period_ns,
    input logic       rst_n,
    input logic [1:0] value
);

    timeunit 1ns;
    timeprecision 1ps;

    real last_change = 0.0;
    real held = 0.0;
    bit  armed = 1'b0;

    // A chip reset counts as a long hold of the reset value. Changes within
    // one time step are one change.
    always @(value or negedge rst_n) begin
        if (rst_n !== 1'b1) begin
            armed = 1'b1;
            last_change = $realtime;
        end else if (armed && $realtime > last_change) begin
            held = $realtime - last_change;
            if (held < 3.0 * period_ns - 0.001) begin
                $error("%m: changed to %b after %0.3f ns, less than three clk cycles", value, held);
            end
            last_change = $realtime;
        end
    end

endmodule
