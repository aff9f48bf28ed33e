// kit clock gate; the name is filled in for every ICG cell of the libraries
module CLOCK_GATE_CELL (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule
