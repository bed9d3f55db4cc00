// Reset pipeline

module reset_pipeline #(
    parameter int DEPTH = 1
) (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic [DEPTH-1:0] stage;

    // Keep each pipeline's own registers
    // Synthesis would otherwise merge the equal pipelines of the top into one
    // register that drives every consumer across the die in one cycle.
    (* keep *)
    always_ff @(posedge clk) begin
        stage[0] <= reset_n_in;
        for (int i = 1; i < DEPTH; i++) begin
            stage[i] <= stage[i-1];
        end
    end

    assign reset_n_out = stage[DEPTH-1];

endmodule
