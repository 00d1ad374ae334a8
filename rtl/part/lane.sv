// FP8 multiply lane

// The product registers run freely with no reset. An idle or masked slot, a
// zero operand and a NaN operand all register a zero significand and a zero
// exponent, so the alignment tree can take the largest exponent over every
// lane without testing the significands.
module lane (
    input  logic       clk,
    input  logic       valid,
    input  logic [7:0] operand_a,
    input  logic [7:0] operand_b,
    input  logic       masked,
    output logic       product_sign,
    output logic [7:0] product_sig,
    output logic [4:0] product_exp,
    output logic       nan_seen
);

    logic       nan_a;
    logic       nan_b;
    logic       normal_a;
    logic       normal_b;
    logic       live;
    logic [3:0] sig_a;
    logic [3:0] sig_b;
    logic [3:0] exp_a;
    logic [3:0] exp_b;

    // Decode operands
    assign nan_a    = operand_a[6:0] == 7'h7f;
    assign nan_b    = operand_b[6:0] == 7'h7f;
    assign normal_a = operand_a[6:3] != 4'd0;
    assign normal_b = operand_b[6:3] != 4'd0;
    assign exp_a    = {operand_a[6:4], operand_a[3] | ~normal_a};
    assign exp_b    = {operand_b[6:4], operand_b[3] | ~normal_b};

    // Find a nonzero product
    assign live = valid & ~masked & ~nan_a & ~nan_b
                & (operand_a[6:0] != 7'd0) & (operand_b[6:0] != 7'd0);

    // Gate one significand only, since a zero factor clears the product
    assign sig_a = live ? {normal_a, operand_a[2:0]} : 4'd0;
    assign sig_b = {normal_b, operand_b[2:0]};

    // Register product
    always_ff @(posedge clk) begin
        product_sign <= operand_a[7] ^ operand_b[7];
        product_sig  <= 8'(sig_a * sig_b);
        product_exp  <= live ? 5'(exp_a + exp_b) : 5'd0;
        nan_seen     <= valid & ~masked & (nan_a | nan_b);
    end

endmodule
