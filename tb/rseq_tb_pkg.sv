// =============================================================================
// rseq_tb_pkg.sv: testbench cell record and payload pattern
// =============================================================================

`timescale 1ns / 1ps

package rseq_tb_pkg;

  localparam int WINDOW       = 16;
  localparam int PLANES       = 4;
  localparam int PLANE_CREDIT = 64;
  localparam int CONTEXTS     = 512;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_TIMEOUT       = 12'h008;
  localparam logic [11:0] REG_WEIGHTS       = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h010;
  localparam logic [11:0] REG_DUP_COUNT     = 12'h014;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h018;

  localparam logic [31:0] ID_VALUE        = 32'h5253_4551;
  localparam int          TIMEOUT_DEFAULT = 64;
  localparam int          TIMEOUT_MIN     = 40;
  localparam logic [31:0] WEIGHTS_DEFAULT = 32'h0000_0101;

  // ---------------------------------------------------------------------------
  // Timeout sweep
  // ---------------------------------------------------------------------------

  // Longest wait under any header traffic from the cycle in which a context's
  // age reaches TIMEOUT to its timeout release into the release FIFO, and the
  // cycles added by every other context timed out meanwhile (specification,
  // section 4.4.1)
  localparam int SWEEP_BOUND_CYCLES   = 3357;
  localparam int SWEEP_TIMEOUT_CYCLES = 42;

  // Without header traffic, the sweep times a context out within 512 cycles
  // of its age reaching TIMEOUT, and 3 cycles more for every other context
  // timed out meanwhile (interface specification, section 4.3)
  localparam int SWEEP_QUIET_TIMEOUT_CYCLES = 3;

  // ---------------------------------------------------------------------------
  // Egress ready patterns
  // ---------------------------------------------------------------------------

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALLS = 3;

  // ---------------------------------------------------------------------------
  // Cell record
  // ---------------------------------------------------------------------------

  // How a sender treats a cell: a normal cell spends a credit, the other two
  // kinds are sent on purpose without one.
  localparam logic [1:0] SEND_NORMAL    = 2'd0;
  localparam logic [1:0] SEND_NO_CREDIT = 2'd1;
  localparam logic [1:0] SEND_NOT_READY = 2'd2;

  typedef struct packed {
    logic [8:0]  ctx;
    logic [31:0] number;
    logic [6:0]  len;
    logic        sop;
    logic        eop;
    logic [3:0]  tag;
    logic [1:0]  kind;
    logic [31:0] not_before;
  } cell_t;

  // ---------------------------------------------------------------------------
  // Header and payload pattern
  // ---------------------------------------------------------------------------

  // Static methods of a class, so that each call stays one call.
  class cell_pattern;

    static function logic [127:0] header_beat(cell_t item);
      logic [127:0] beat;
      beat        = '0;
      beat[8:0]   = item.ctx;
      beat[27:16] = item.number[11:0];
      beat[38:32] = item.len;
      beat[40]    = item.sop;
      beat[41]    = item.eop;
      // Ignored header bits carry a pattern to show that the decode masks them
      beat[15:9]   = ~item.number[6:0];
      beat[31:28]  = item.tag;
      beat[127:64] = {item.number, 23'd0, item.ctx} ^ 64'hA5A5_5A5A_F00F_0FF0;
      return beat;
    endfunction

    // Low 64 bits name the cell, the beat and the copy; the upper 64 bits are a
    // hash of the same fields, so every delivered bit can be predicted.
    static function logic [127:0] payload_beat(logic [8:0] ctx, logic [31:0] number,
                                               logic [2:0] index, logic [3:0] tag);
      logic [63:0] hash;
      logic [63:0] fields;
      fields = {16'hCE11, tag, index, ctx, number};
      hash   = {23'd0, ctx, number} * 64'h9E37_79B9_7F4A_7C15;
      hash   = hash ^ ({57'd0, tag, index} * 64'hC2B2_AE3D_27D4_EB4F);
      hash   = hash ^ (hash >> 29);
      hash   = hash * 64'hBF58_476D_1CE4_E5B9;
      hash   = hash ^ (hash >> 32);
      return {hash, fields};
    endfunction

    // Length and packet boundaries follow from the cell's name, so that every
    // copy of a number carries the same header.
    static function cell_t make(input logic [8:0] ctx, input logic [31:0] number, input int tag,
                                input logic [1:0] kind, input longint not_before);
      cell_t       item;
      logic [31:0] mix;
      mix             = (number * 32'h9E37_79B1) ^ {23'd0, ctx} * 32'h85EB_CA6B;
      item.ctx        = ctx;
      item.number     = number;
      item.len        = mix[22:16];
      item.sop        = (number % 3) == 0;
      item.eop        = (number % 3) == 2;
      item.tag        = 4'(tag);
      item.kind       = kind;
      item.not_before = 32'(not_before);
      return item;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Payload fields
  // ---------------------------------------------------------------------------

  function automatic logic [8:0] payload_ctx(logic [127:0] beat);
    return beat[40:32];
  endfunction

  function automatic logic [31:0] payload_number(logic [127:0] beat);
    return beat[31:0];
  endfunction

  function automatic logic [2:0] payload_index(logic [127:0] beat);
    return beat[43:41];
  endfunction

  function automatic logic [3:0] payload_tag(logic [127:0] beat);
    return beat[47:44];
  endfunction

  function automatic longint cell_key(logic [8:0] ctx, logic [31:0] number);
    return longint'({ctx, number});
  endfunction

endpackage
