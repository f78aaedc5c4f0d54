// -----------------------------------------------------------------------------
// sync_late.sv : synchronizer that may resolve one cycle late
// -----------------------------------------------------------------------------
// Stand-in for trout_sync: a bit that changed since the last edge may
// resolve to its old value at this edge (one cycle late), never later.
module trout_sync #(parameter int WIDTH = 1) (input logic clk, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);
    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;
    logic [WIDTH-1:0] d_seen;
    always_ff @(posedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (d[i] !== d_seen[i] && $urandom_range(0, 1) == 1) first_stage[i] <= d_seen[i];
            else first_stage[i] <= d[i];
        end
        d_seen <= d;
        second_stage <= first_stage;
    end
    assign q = second_stage;
endmodule
