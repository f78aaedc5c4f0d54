// -----------------------------------------------------------------------------
// trout_reset_sync.sv : reset synchronizer with pipelined reset tree
// -----------------------------------------------------------------------------
module trout_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    // -------------------------------------------------------------------------
    // Pin synchronizer
    // -------------------------------------------------------------------------

    // The pin is sampled as data, not used as an asynchronous clear, because
    // the scan flip-flops of the kit have no asynchronous reset.
    logic reset_n_synced;

    trout_sync u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (reset_n_synced)
    );

    // -------------------------------------------------------------------------
    // Reset tree
    // -------------------------------------------------------------------------

    logic tree_stage;

    always_ff @(posedge clk) begin
        tree_stage <= !reset_n_synced;
        reset      <= tree_stage;
    end

endmodule
