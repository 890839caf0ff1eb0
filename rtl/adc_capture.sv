// ADC input stage

module adc_capture (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [13:0] adc_data,
    input  logic        adc_ovr,
    output logic [14:0] word,
    output logic        word_valid
);

    // Let the FIFO storage flops capture the pins themselves. A sample is
    // then in the FIFO at the edge that captures it, and none is left
    // waiting in an input register while adc_clk stops.
    assign word = {adc_ovr, adc_data};

    // Write from the first edge after reset
    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= 1'b1;
        end
    end

endmodule
