// Eight-bit log power

module log_power (
    input  logic [31:0] sum,
    output logic [7:0]  level
);

    logic [4:0]  exponent;
    logic [33:0] padded;

    // Find the leading one
    always_comb begin
        exponent = 5'd0;
        for (int i = 1; i < 32; i++) begin
            if (sum[i]) begin
                exponent = 5'(i);
            end
        end
    end

    // Take the three bits after it
    assign padded = {sum[30:0], 3'b000};
    assign level  = {exponent, padded[{1'b0, exponent} +: 3]};

endmodule
