// -----------------------------------------------------------------------------
// trout_clock_gate.sv : latch-based clock gate with test enable
// -----------------------------------------------------------------------------
module trout_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Simulation body only. Synthesis maps this module to ICGx1_ASAP7_75t_R.
    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable || test_enable;
        end
    end

    assign gated_clk = clk && enable_latched;

endmodule
