// Folded signed square

module signed_square (
    input  logic [15:0] value,
    output logic [30:0] square
);

    logic [14:0] magnitude;
    logic [31:0] total;

    // Fold a negative value onto its one's complement, so that
    // value^2 = magnitude^2 + 2 magnitude + 1 needs no carry chain first
    assign magnitude = value[14:0] ^ {15{value[15]}};

    // Add each partial product once, the cross terms doubled
    always_comb begin
        total = value[15] ? {16'd0, magnitude, 1'b1} : 32'd0;
        for (int i = 0; i < 15; i++) begin
            total = total + (32'({(magnitude & {15{magnitude[i]}}) >> (i + 1), 1'b0, magnitude[i]}) << (2 * i));
        end
    end

    assign square = total[30:0];

endmodule
