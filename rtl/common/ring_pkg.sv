// -----------------------------------------------------------------------------
// ring_pkg.sv : register ring opcodes, status codes and framing
// -----------------------------------------------------------------------------
package ring_pkg;

    // -------------------------------------------------------------------------
    // Header fields
    // -------------------------------------------------------------------------

    localparam logic [3:0] OPCODE_READ       = 4'd1;
    localparam logic [3:0] OPCODE_WRITE      = 4'd2;
    localparam logic [3:0] OPCODE_READ_CLEAR = 4'd3;
    localparam logic [3:0] OPCODE_RESPONSE   = 4'd4;
    localparam logic [3:0] OPCODE_MARKER     = 4'd5;

    localparam logic [1:0] STATUS_BUSY       = 2'd1;
    localparam logic [1:0] STATUS_NOT_READY  = 2'd2;

    // -------------------------------------------------------------------------
    // Packet decoding
    // -------------------------------------------------------------------------

    // Flits after the header. An unknown opcode is taken as a one-flit packet.
    function automatic logic [1:0] trailing_flits(input logic [3:0] opcode);
        case (opcode)
            OPCODE_READ       : trailing_flits = 2'd1;
            OPCODE_WRITE      : trailing_flits = 2'd3;
            OPCODE_READ_CLEAR : trailing_flits = 2'd1;
            OPCODE_RESPONSE   : trailing_flits = 2'd2;
            OPCODE_MARKER     : trailing_flits = 2'd0;
            default           : trailing_flits = 2'd0;
        endcase
    endfunction

    function automatic logic is_access(input logic [3:0] opcode);
        is_access = (opcode == OPCODE_READ) || (opcode == OPCODE_WRITE) || (opcode == OPCODE_READ_CLEAR);
    endfunction

    // Access interface code: 0 read, 1 write, 2 read-and-clear
    function automatic logic [1:0] access_op_of(input logic [1:0] opcode_low);
        access_op_of = opcode_low - 2'd1;
    endfunction

    function automatic logic [15:0] response_header(input logic [2:0] target, input logic [1:0] status);
        response_header = {OPCODE_RESPONSE, target, 7'd0, status};
    endfunction

endpackage
