// ============================================================================
// rseq_core_csr.sv     Core-side configuration copy and counters
// ============================================================================

module rseq_core_csr (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clk_en,

  input  logic        cfg_req,
  input  logic [8:0]  cfg_timeout,
  input  logic [3:0]  cfg_uc_weight,
  input  logic [3:0]  cfg_mc_weight,
  output logic        cfg_ack,
  output logic        cfg_valid,

  input  logic        count_req,
  input  logic [1:0]  count_select,
  output logic        count_ack,
  output logic [31:0] count_value,

  input  logic        init_done,
  output logic        core_ready,
  output logic [8:0]  timeout,
  output logic [3:0]  uc_weight,
  output logic [3:0]  mc_weight,

  input  logic        dup_event,
  input  logic [11:0] slide_drop_count,
  input  logic [11:0] timeout_count_inc,
  input  logic [3:0]  nocredit_drop
);

  localparam logic [8:0] TIMEOUT_RESET  = 9'd64;
  localparam logic [3:0] WEIGHT_RESET   = 4'd1;
  localparam logic [1:0] SELECT_DUP     = 2'd1;
  localparam logic [1:0] SELECT_TIMEOUT = 2'd2;

  // ---------------------------------------------------------------------------
  // Synchronizers from the register file
  // ---------------------------------------------------------------------------

  // These run on the ungated clock, so a request is seen while the rest of
  // this unit has its clock stopped.
  logic cfg_req_sync;
  logic count_req_sync;

  rseq_sync u_cfg_req_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  rseq_sync u_count_req_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (count_req),
    .q     (count_req_sync)
  );

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  logic any_event;
  logic increment_pending;

  assign any_event = dup_event
                   | (|slide_drop_count)
                   | (|timeout_count_inc)
                   | (|nocredit_drop);

  assign clk_en = !rst_n
                | any_event
                | increment_pending
                | (cfg_req_sync ^ cfg_ack)
                | (count_req_sync ^ count_ack)
                | (core_ready ^ (init_done & cfg_valid));

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  // The held bus is taken only while the synchronized request is high and not
  // yet acknowledged, as in the mux recirculation synchronizer of
  // "Asynchronous Clock Domain Crossings Aware Physical Implementation of
  // ASICs" (data bus crossings). The bus is stable from the request until the
  // acknowledge returns.
  logic cfg_take;

  assign cfg_take = cfg_req_sync & !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout   <= TIMEOUT_RESET;
      uc_weight <= WEIGHT_RESET;
      mc_weight <= WEIGHT_RESET;
      cfg_valid <= 1'b0;
    end else if (cfg_take) begin
      timeout   <= cfg_timeout;
      uc_weight <= cfg_uc_weight;
      mc_weight <= cfg_mc_weight;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Core ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done & cfg_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter increments
  // ---------------------------------------------------------------------------

  logic [2:0]  nocredit_sum;
  logic [12:0] drop_increment;
  logic        dup_increment;
  logic [11:0] timeout_increment;

  assign nocredit_sum = {2'd0, nocredit_drop[0]}
                      + {2'd0, nocredit_drop[1]}
                      + {2'd0, nocredit_drop[2]}
                      + {2'd0, nocredit_drop[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_increment    <= 13'd0;
      dup_increment     <= 1'b0;
      timeout_increment <= 12'd0;
      increment_pending <= 1'b0;
    end else begin
      drop_increment    <= {1'b0, slide_drop_count} + {10'd0, nocredit_sum};
      dup_increment     <= dup_event;
      timeout_increment <= timeout_count_inc;
      increment_pending <= any_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] drop_count;
  logic [31:0] dup_count;
  logic [31:0] timeout_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count    <= 32'd0;
      dup_count     <= 32'd0;
      timeout_count <= 32'd0;
    end else begin
      drop_count    <= drop_count + {19'd0, drop_increment};
      dup_count     <= dup_count + {31'd0, dup_increment};
      timeout_count <= timeout_count + {20'd0, timeout_increment};
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read copy
  // ---------------------------------------------------------------------------

  logic count_take;

  assign count_take = count_req_sync & !count_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_value <= 32'd0;
    end else if (count_take) begin
      case (count_select)
        SELECT_DUP:     count_value <= dup_count;
        SELECT_TIMEOUT: count_value <= timeout_count;
        default:        count_value <= drop_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_req_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Stands behind the max delay and hold false path from count_value
  a_count_copy_held: assert property (@(posedge free_clk) disable iff (!rst_n)
    $past(count_ack && count_req) |-> $stable(count_value));

endmodule
