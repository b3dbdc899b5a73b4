// ============================================================================
// rseq_regfile.sv      APB register file, pclk side of crossings
// ============================================================================

module rseq_regfile (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clk_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic [8:0]  cfg_timeout,
  output logic [3:0]  cfg_uc_weight,
  output logic [3:0]  cfg_mc_weight,
  input  logic        cfg_ack,
  input  logic        cfg_valid,
  input  logic        core_ready,

  output logic        count_req,
  output logic [1:0]  count_select,
  input  logic        count_ack,
  input  logic [31:0] count_value
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT       = 12'h008;
  localparam logic [11:0] ADDR_WEIGHTS       = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h010;
  localparam logic [11:0] ADDR_DUP_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_TIMEOUT_COUNT = 12'h018;

  localparam logic [31:0] BLOCK_ID           = 32'h5253_4551;
  localparam logic [8:0]  TIMEOUT_RESET      = 9'd64;
  localparam logic [8:0]  TIMEOUT_MIN        = 9'd40;
  localparam logic [3:0]  WEIGHT_RESET       = 4'd1;

  localparam logic [1:0]  SELECT_DROP        = 2'd0;
  localparam logic [1:0]  SELECT_DUP         = 2'd1;
  localparam logic [1:0]  SELECT_TIMEOUT     = 2'd2;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------

  // These run on the ungated clock, so a change from the core is seen while
  // the rest of the register file has its clock stopped.
  logic cfg_ack_sync;
  logic cfg_valid_sync;
  logic core_ready_sync;
  logic count_ack_sync;

  rseq_sync u_cfg_ack_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  rseq_sync u_cfg_valid_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (cfg_valid),
    .q     (cfg_valid_sync)
  );

  rseq_sync u_ready_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  rseq_sync u_count_ack_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (count_ack),
    .q     (count_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  logic cfg_pending;
  logic wait_cfg;
  logic wait_count;

  assign clk_en = !rst_n
                | apb_psel
                | cfg_req
                | cfg_ack_sync
                | cfg_pending
                | !cfg_valid_sync
                | count_req
                | count_ack_sync;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic        access;
  logic        is_id;
  logic        is_status;
  logic        is_timeout;
  logic        is_weights;
  logic        is_counter;
  logic [1:0]  counter_select;
  logic        count_idle;
  logic        cfg_write;
  logic [8:0]  timeout_written;
  logic [3:0]  uc_weight_written;
  logic [3:0]  mc_weight_written;

  assign access     = apb_psel & apb_penable & !apb_pready & !wait_cfg & !wait_count;
  assign is_id      = (apb_paddr == ADDR_ID);
  assign is_status  = (apb_paddr == ADDR_STATUS);
  assign is_timeout = (apb_paddr == ADDR_TIMEOUT);
  assign is_weights = (apb_paddr == ADDR_WEIGHTS);
  assign is_counter = (apb_paddr == ADDR_DROP_COUNT)
                    | (apb_paddr == ADDR_DUP_COUNT)
                    | (apb_paddr == ADDR_TIMEOUT_COUNT);
  assign count_idle = !count_req & !count_ack_sync;
  assign cfg_write  = access & apb_pwrite & (is_timeout | is_weights);

  always_comb begin
    case (apb_paddr)
      ADDR_DUP_COUNT:     counter_select = SELECT_DUP;
      ADDR_TIMEOUT_COUNT: counter_select = SELECT_TIMEOUT;
      default:            counter_select = SELECT_DROP;
    endcase
  end

  // Clamping at write
  assign timeout_written   = (apb_pwdata[8:0] < TIMEOUT_MIN) ? TIMEOUT_MIN : apb_pwdata[8:0];
  assign uc_weight_written = (apb_pwdata[3:0] == 4'd0) ? WEIGHT_RESET : apb_pwdata[3:0];
  assign mc_weight_written = (apb_pwdata[11:8] == 4'd0) ? WEIGHT_RESET : apb_pwdata[11:8];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [8:0] timeout_reg;
  logic [3:0] uc_weight_reg;
  logic [3:0] mc_weight_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_reg   <= TIMEOUT_RESET;
      uc_weight_reg <= WEIGHT_RESET;
      mc_weight_reg <= WEIGHT_RESET;
    end else if (cfg_write & is_timeout) begin
      timeout_reg   <= timeout_written;
    end else if (cfg_write & is_weights) begin
      uc_weight_reg <= uc_weight_written;
      mc_weight_reg <= mc_weight_written;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration send
  // ---------------------------------------------------------------------------

  // The whole configuration is copied onto a held bus and sent with a
  // four-phase request and acknowledge. The bus changes only while both are
  // low, so the core samples it through its synchronized request alone. This
  // is the synchronized qualifier with held data of "Asynchronous Clock Domain
  // Crossings Aware Physical Implementation of ASICs" (data bus crossings,
  // mux recirculation synchronizer) and of "Clock Domain Crossing Verification
  // in Transistor-level Design" (section II.C).
  logic send_start;
  logic write_sent;

  assign send_start = !cfg_req & !cfg_ack_sync & (cfg_pending | !cfg_valid_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req       <= 1'b0;
      cfg_timeout   <= TIMEOUT_RESET;
      cfg_uc_weight <= WEIGHT_RESET;
      cfg_mc_weight <= WEIGHT_RESET;
    end else if (send_start) begin
      cfg_req       <= 1'b1;
      cfg_timeout   <= timeout_reg;
      cfg_uc_weight <= uc_weight_reg;
      cfg_mc_weight <= mc_weight_reg;
    end else if (cfg_req & cfg_ack_sync) begin
      cfg_req       <= 1'b0;
    end
  end

  // A send that starts in the cycle of a write still carries the old value, so
  // the write leaves the send pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b1;
    end else if (cfg_write) begin
      cfg_pending <= 1'b1;
    end else if (send_start) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sent <= 1'b0;
    end else if (cfg_write) begin
      write_sent <= 1'b0;
    end else if (wait_cfg & send_start) begin
      write_sent <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read request
  // ---------------------------------------------------------------------------

  logic count_start;
  logic count_done;
  logic count_abort;

  assign count_start = access & !apb_pwrite & is_counter & core_ready_sync & count_idle;
  assign count_done  = wait_count & count_req & count_ack_sync;
  assign count_abort = wait_count & !count_ack_sync & !core_ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_req    <= 1'b0;
      count_select <= SELECT_DROP;
    end else if (count_start) begin
      count_req    <= 1'b1;
      count_select <= counter_select;
    end else if (count_done | count_abort) begin
      count_req    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer completion
  // ---------------------------------------------------------------------------

  logic cfg_done;
  logic cfg_wait_start;
  logic complete_now;

  assign cfg_done       = wait_cfg & ((write_sent & cfg_req & cfg_ack_sync) | !core_ready_sync);
  assign cfg_wait_start = cfg_write & core_ready_sync;
  assign complete_now   = access & !cfg_wait_start & !(is_counter & !apb_pwrite & core_ready_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cfg <= 1'b0;
    end else if (cfg_wait_start) begin
      wait_cfg <= 1'b1;
    end else if (cfg_done) begin
      wait_cfg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 1'b0;
    end else if (count_start) begin
      wait_count <= 1'b1;
    end else if (count_done | count_abort) begin
      wait_count <= 1'b0;
    end
  end

  // A counter read waits in its access phase while the previous counter
  // handshake still returns to idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (count_done) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= count_value;
    end else if (count_abort) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= 32'd0;
    end else if (cfg_done) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (complete_now) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      if (apb_pwrite) begin
        apb_pslverr <= !(is_timeout | is_weights);
      end else if (is_id) begin
        apb_prdata  <= BLOCK_ID;
      end else if (is_status) begin
        apb_prdata  <= {31'd0, core_ready_sync};
      end else if (is_timeout) begin
        apb_prdata  <= {23'd0, timeout_reg};
      end else if (is_weights) begin
        apb_prdata  <= {20'd0, mc_weight_reg, 4'd0, uc_weight_reg};
      end else begin
        apb_pslverr <= 1'b1;
      end
    end else begin
      apb_pready  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Stands behind the max delay and hold false path from the configuration bus
  a_cfg_bus_held: assert property (@(posedge free_clk) disable iff (!rst_n)
    $past(cfg_req) |-> $stable({cfg_timeout, cfg_uc_weight, cfg_mc_weight}));

  // Stands behind the max delay and hold false path from count_select
  a_count_select_held: assert property (@(posedge free_clk) disable iff (!rst_n)
    $past(count_req) |-> $stable(count_select));

endmodule
