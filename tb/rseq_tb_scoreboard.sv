// =============================================================================
// rseq_tb_scoreboard.sv: fabric and egress monitor, delivery checks
// =============================================================================

`timescale 1ns / 1ps

module rseq_tb_scoreboard
  import rseq_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            cycle,
  input  logic [3:0]             fab_valid,
  input  logic [3:0]             fab_head,
  input  logic [3:0][127:0]      fab_data,
  input  logic [3:0]             fab_credit,
  input  logic [3:0][1:0]        send_kind,
  input  logic                   eg_valid,
  input  logic                   eg_ready,
  input  logic [511:0]           eg_data,
  input  logic                   eg_sop,
  input  logic                   eg_eop,
  input  logic [6:0]             eg_len,
  input  logic [8:0]             eg_ctx
);

  localparam int ERROR_LIMIT = 20;
  localparam int INIT_CYCLES = 128;

  // ---------------------------------------------------------------------------
  // Cells sent, by {ctx, number}
  // ---------------------------------------------------------------------------

  int          copies[longint];
  int          rejected[longint];
  longint      first_cycle[longint];
  longint      first_counted[longint];
  logic [15:0] tags[longint];
  logic [8:0]  attributes[longint];
  longint      delivered_cycle[longint];

  // Accepted headers of each context in arrival order
  int unsigned hist_number[CONTEXTS][$];
  longint      hist_counted[CONTEXTS][$];
  longint      hist_cycle[CONTEXTS][$];

  // Delivered numbers of each context
  bit          ctx_delivered[CONTEXTS];
  int unsigned first_delivered[CONTEXTS];
  int unsigned last_delivered[CONTEXTS];
  int          delivered_count[CONTEXTS];

  // ---------------------------------------------------------------------------
  // Totals since the last core reset
  // ---------------------------------------------------------------------------

  int     accepted;
  int     no_credit;
  int     not_ready;
  int     delivered_cells;
  longint last_delivery;
  longint counted;
  int     errors;
  logic [8:0] delivery_log[$];

  // Reset timing, in cycles
  bit     released;
  longint low_cycles;
  longint high_cycles;

  // Header decode per plane
  int          rx_beat[PLANES];
  logic [127:0] rx_header[PLANES];
  logic [1:0]  rx_kind[PLANES];
  longint      rx_cycle[PLANES];

  // Egress
  int          eg_beat;
  longint      eg_key;
  logic [3:0]  eg_tag;
  logic [8:0]  eg_first_ctx;
  logic [6:0]  eg_first_len;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic clear();
    copies.delete();
    rejected.delete();
    first_cycle.delete();
    first_counted.delete();
    tags.delete();
    attributes.delete();
    delivered_cycle.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      hist_number[c].delete();
      hist_counted[c].delete();
      hist_cycle[c].delete();
      ctx_delivered[c]   = 1'b0;
      first_delivered[c] = 0;
      last_delivered[c]  = 0;
      delivered_count[c] = 0;
    end
    delivery_log.delete();
    accepted        = 0;
    no_credit       = 0;
    not_ready       = 0;
    delivered_cells = 0;
    last_delivery   = 0;
    for (int p = 0; p < PLANES; p++) begin
      rx_beat[p] = 0;
    end
    eg_beat = 0;
  endtask

  initial begin
    errors        = 0;
    counted       = 0;
    released      = 1'b0;
    low_cycles    = 0;
    high_cycles   = 0;
    clear();
  end

  // ---------------------------------------------------------------------------
  // Queries for the tests
  // ---------------------------------------------------------------------------

  function automatic bit is_delivered(input logic [8:0] ctx, input logic [31:0] number);
    longint key;
    key = cell_key(ctx, number);
    return delivered_cycle.exists(key);
  endfunction

  function automatic longint delivery_of(input logic [8:0] ctx, input logic [31:0] number);
    longint key;
    key = cell_key(ctx, number);
    return delivered_cycle.exists(key) ? delivered_cycle[key] : -1;
  endfunction

  function automatic longint arrival_of(input logic [8:0] ctx, input logic [31:0] number);
    longint key;
    key = cell_key(ctx, number);
    return first_cycle.exists(key) ? first_cycle[key] : -1;
  endfunction

  function automatic longint counted_arrival_of(input logic [8:0] ctx, input logic [31:0] number);
    longint key;
    key = cell_key(ctx, number);
    return first_counted.exists(key) ? first_counted[key] : -1;
  endfunction

  function automatic int given_up(input int ctx);
    if (!ctx_delivered[ctx]) begin
      return 0;
    end
    return int'(last_delivered[ctx] - first_delivered[ctx]) + 1 - delivered_count[ctx];
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  task automatic record_cell(input int plane, input logic [127:0] header, input logic [1:0] kind,
                             input longint at_cycle, input logic [127:0] first_beat);
    logic [8:0]  ctx;
    logic [31:0] number;
    logic [3:0]  tag;
    logic [8:0]  attr;
    longint      key;
    ctx    = payload_ctx(first_beat);
    number = payload_number(first_beat);
    tag    = payload_tag(first_beat);
    attr   = {header[38:32], header[40], header[41]};
    if (ctx != header[8:0] || number[11:0] != header[27:16] || payload_index(first_beat) != 0) begin
      fail($sformatf("plane %0d: sender's header does not match its payload", plane));
      return;
    end
    key = cell_key(ctx, number);
    if (attributes.exists(key) && attributes[key] != attr) begin
      fail($sformatf("plane %0d: copies of ctx 0x%03h number %0d differ", plane, ctx, number));
    end
    attributes[key] = attr;
    if (kind == SEND_NORMAL) begin
      accepted = accepted + 1;
      if (!copies.exists(key)) begin
        copies[key]        = 0;
        tags[key]          = '0;
        first_cycle[key]   = at_cycle;
        first_counted[key] = counted;
      end
      copies[key]    = copies[key] + 1;
      tags[key][tag] = 1'b1;
      hist_number[ctx].push_back(number);
      hist_counted[ctx].push_back(counted);
      hist_cycle[ctx].push_back(at_cycle);
    end else begin
      if (!rejected.exists(key)) begin
        rejected[key] = 0;
      end
      rejected[key] = rejected[key] + 1;
      if (kind == SEND_NO_CREDIT) begin
        no_credit = no_credit + 1;
      end else begin
        not_ready = not_ready + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (eg_valid !== 1'b1 || eg_ready !== 1'b0) begin
      counted <= counted + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (released) begin
        clear();
      end
      released = 1'b0;
    end else begin
      released = 1'b1;
      for (int p = 0; p < PLANES; p++) begin
        if (fab_valid[p] === 1'b1) begin
          if (fab_head[p] === 1'b1) begin
            rx_header[p] = fab_data[p];
            rx_kind[p]   = send_kind[p];
            rx_cycle[p]  = cycle;
            rx_beat[p]   = 1;
          end else if (rx_beat[p] == 1) begin
            record_cell(p, rx_header[p], rx_kind[p], rx_cycle[p], fab_data[p]);
            rx_beat[p] = 2;
          end else if (rx_beat[p] != 0) begin
            rx_beat[p] = (rx_beat[p] == 8) ? 0 : rx_beat[p] + 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and outputs around a core reset
  // ---------------------------------------------------------------------------

  // Two cycles are allowed after the reset pin falls, for its synchronizer.
  // This block keeps its own counts, so that it does not depend on the order
  // in which the blocks of one edge run.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles  = low_cycles + 1;
      high_cycles = 0;
    end else begin
      low_cycles  = 0;
      high_cycles = high_cycles + 1;
    end
    if (low_cycles > 2) begin
      if (fab_credit !== 4'b0000) begin
        fail($sformatf("credit pulse 0b%04b while the core is in reset", fab_credit));
      end
      if (eg_valid !== 1'b0) begin
        fail("eg_valid high while the core is in reset");
      end
    end
    if (rst_n && fab_credit !== 4'b0000) begin
      if (high_cycles <= INIT_CYCLES) begin
        fail($sformatf("credit %0d cycles after reset release, before the banks can be initialized",
                       high_cycles));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  task automatic check_beats(input logic [8:0] ctx, input logic [31:0] number, input logic [3:0] tag,
                             input int half);
    logic [127:0] expected;
    for (int i = 0; i < 4; i++) begin
      expected = cell_pattern::payload_beat(ctx, number, 3'(4 * half + i), tag);
      if (eg_data[128*i +: 128] !== expected) begin
        fail($sformatf("ctx 0x%03h number %0d: payload beat %0d differs (got %h, expected %h)",
                       ctx, number, 4 * half + i, eg_data[128*i +: 128], expected));
      end
    end
  endtask

  task automatic egress_beat();
    logic [8:0]  ctx;
    logic [31:0] number;
    logic [3:0]  tag;
    logic [8:0]  attr;
    longint      key;
    if (eg_beat == 0) begin
      ctx    = payload_ctx(eg_data[127:0]);
      number = payload_number(eg_data[127:0]);
      tag    = payload_tag(eg_data[127:0]);
      key    = cell_key(ctx, number);
      eg_beat      = 1;
      eg_key       = key;
      eg_tag       = tag;
      eg_first_ctx = eg_ctx;
      eg_first_len = eg_len;
      if (eg_data[63:48] !== 16'hCE11 || payload_index(eg_data[127:0]) !== 3'd0) begin
        fail($sformatf("egress beat 0 carries no cell's first payload beat (eg_ctx 0x%03h)", eg_ctx));
        eg_key = -1;
        return;
      end
      if (!copies.exists(key)) begin
        if (rejected.exists(key)) begin
          fail($sformatf("ctx 0x%03h number %0d delivered, but it was sent without credit or before ready",
                         ctx, number));
        end else begin
          fail($sformatf("ctx 0x%03h number %0d delivered, but never sent since the last core reset",
                         ctx, number));
        end
        eg_key = -1;
        return;
      end
      if (!tags[key][tag]) begin
        fail($sformatf("ctx 0x%03h number %0d: delivered copy %0d was not accepted", ctx, number, tag));
      end
      if (delivered_cycle.exists(key)) begin
        fail($sformatf("ctx 0x%03h number %0d delivered twice", ctx, number));
      end
      if (ctx_delivered[ctx] && $signed(number - last_delivered[ctx]) <= 0) begin
        fail($sformatf("ctx 0x%03h: number %0d delivered after %0d", ctx, number, last_delivered[ctx]));
      end
      attr = attributes[key];
      if (eg_ctx !== ctx) begin
        fail($sformatf("ctx 0x%03h number %0d: eg_ctx 0x%03h", ctx, number, eg_ctx));
      end
      if (eg_len !== attr[8:2]) begin
        fail($sformatf("ctx 0x%03h number %0d: eg_len %0d, expected %0d", ctx, number, eg_len, attr[8:2]));
      end
      if (eg_sop !== attr[1] || eg_eop !== 1'b0) begin
        fail($sformatf("ctx 0x%03h number %0d: beat 0 sop %b eop %b, expected %b 0",
                       ctx, number, eg_sop, eg_eop, attr[1]));
      end
      check_beats(ctx, number, tag, 0);
    end else begin
      eg_beat = 0;
      if (eg_key < 0) begin
        return;
      end
      ctx    = eg_key[40:32];
      number = eg_key[31:0];
      attr   = attributes[eg_key];
      if (eg_ctx !== eg_first_ctx || eg_len !== eg_first_len) begin
        fail($sformatf("ctx 0x%03h number %0d: eg_ctx or eg_len changed between the two beats", ctx, number));
      end
      if (eg_sop !== 1'b0 || eg_eop !== attr[0]) begin
        fail($sformatf("ctx 0x%03h number %0d: beat 1 sop %b eop %b, expected 0 %b",
                       ctx, number, eg_sop, eg_eop, attr[0]));
      end
      check_beats(ctx, number, eg_tag, 1);
      delivered_cycle[eg_key] = cycle;
      if (!ctx_delivered[ctx]) begin
        ctx_delivered[ctx]   = 1'b1;
        first_delivered[ctx] = number;
      end
      last_delivered[ctx]  = number;
      delivered_count[ctx] = delivered_count[ctx] + 1;
      delivered_cells      = delivered_cells + 1;
      last_delivery        = cycle;
      delivery_log.push_back(ctx);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      eg_beat = 0;
    end else if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
      egress_beat();
    end
  end

  // Oldest accepted cells still waiting, for a hang report
  task automatic report_waiting(input int limit);
    int shown;
    shown = 0;
    foreach (copies[key]) begin
      if (!delivered_cycle.exists(key) && shown < limit &&
          (!ctx_delivered[key[40:32]] || $signed(key[31:0] - last_delivered[key[40:32]]) > 0)) begin
        $display("  waiting: ctx 0x%03h number %0d accepted at cycle %0d, last delivered of its context %0d",
                 key[40:32], key[31:0], first_cycle[key], last_delivered[key[40:32]]);
        shown = shown + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  // Every accepted cell is delivered unless the block may give it up: a copy
  // of a delivered number, a number behind the first one delivered, or a
  // number that a slide or a timeout could have passed before it arrived. The
  // sums give the counters that the block must show.
  task automatic final_check(input int timeout_floor, output int expected_dup,
                             output int expected_given_up);
    int          ctx;
    int unsigned number;
    bit          excused;
    expected_dup      = accepted - delivered_cells;
    expected_given_up = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      expected_given_up = expected_given_up + given_up(c);
    end
    foreach (copies[key]) begin
      if (delivered_cycle.exists(key)) begin
        continue;
      end
      ctx    = int'(key[40:32]);
      number = key[31:0];
      if (!ctx_delivered[ctx] || $signed(number - last_delivered[ctx]) > 0) begin
        fail($sformatf("ctx 0x%03h number %0d accepted at cycle %0d and never delivered",
                       ctx, number, first_cycle[key]));
        continue;
      end
      if ($signed(number - first_delivered[ctx]) < 0) begin
        continue;
      end
      excused = 1'b0;
      for (int i = 0; i < hist_number[ctx].size(); i++) begin
        if (hist_cycle[ctx][i] > first_cycle[key]) begin
          break;
        end
        if ($signed(hist_number[ctx][i] - number) >= WINDOW) begin
          excused = 1'b1;
        end
        if ($signed(hist_number[ctx][i] - number) > 0 &&
            hist_counted[ctx][i] + longint'((timeout_floor - 1) * 16) <= first_counted[key]) begin
          excused = 1'b1;
        end
      end
      if (!excused) begin
        fail($sformatf("ctx 0x%03h number %0d accepted at cycle %0d and given up without a slide or timeout",
                       ctx, number, first_cycle[key]));
      end
    end
  endtask

endmodule
