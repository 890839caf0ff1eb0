// Kit cells that the RTL instantiates, for Verilator

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_IOPadIn (
    output logic p2c,
    input  logic pad
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output logic pad,
    input  logic c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
