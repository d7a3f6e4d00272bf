// Frame codes and header layout shared by the linkctl units.
package linkctl_pkg;

  // FRAME TYPES
  localparam logic [7:0] FRAME_DATA     = 8'h5A;
  localparam logic [7:0] FRAME_ACK      = 8'hA3;
  localparam logic [7:0] FRAME_NAK      = 8'hC6;
  localparam logic [7:0] FRAME_INIT_REQ = 8'h39;
  localparam logic [7:0] FRAME_INIT_ACK = 8'h95;

  // FIFO TYPE CODES
  localparam logic [2:0] KIND_NONE     = 3'd0;
  localparam logic [2:0] KIND_DATA     = 3'd1;
  localparam logic [2:0] KIND_ACK      = 3'd2;
  localparam logic [2:0] KIND_NAK      = 3'd3;
  localparam logic [2:0] KIND_INIT_REQ = 3'd4;
  localparam logic [2:0] KIND_INIT_ACK = 3'd5;

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [7:0] code_of_kind(input logic [2:0] kind);
    case (kind)
      KIND_DATA:     code_of_kind = FRAME_DATA;
      KIND_ACK:      code_of_kind = FRAME_ACK;
      KIND_NAK:      code_of_kind = FRAME_NAK;
      KIND_INIT_REQ: code_of_kind = FRAME_INIT_REQ;
      KIND_INIT_ACK: code_of_kind = FRAME_INIT_ACK;
      default:       code_of_kind = 8'h00;
    endcase
  endfunction

  function automatic logic [2:0] kind_of_code(input logic [7:0] code);
    case (code)
      FRAME_DATA:     kind_of_code = KIND_DATA;
      FRAME_ACK:      kind_of_code = KIND_ACK;
      FRAME_NAK:      kind_of_code = KIND_NAK;
      FRAME_INIT_REQ: kind_of_code = KIND_INIT_REQ;
      FRAME_INIT_ACK: kind_of_code = KIND_INIT_ACK;
      default:        kind_of_code = KIND_NONE;
    endcase
  endfunction

endpackage
