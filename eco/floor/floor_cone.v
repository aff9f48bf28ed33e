module rse_floor_cone (
    input  wire       bc_valid,
    input  wire       reset,
    input  wire [1:0] passed_n,
    input  wire [1:0] passed_next,
    output wire [1:0] passed_d
);

    // the registers are read at their inverted outputs, as the slice's
    // flip-flops have no true output; the reset synchronizer's inverted
    // output is the reset itself
    wire hold = bc_valid & ~reset;

    // the release's next state is zero in every cycle with a spill, so the
    // held count is added to it
    assign passed_d = passed_next | ({2{hold}} & ~passed_n);

endmodule
