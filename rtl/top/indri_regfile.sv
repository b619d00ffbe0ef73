// Register file on dir_clk, reached from the AHB-Lite slave through a toggle
// handshake. A change of the synchronized request toggle starts one access,
// which reads or writes the registers and answers by copying the toggle into
// the acknowledge toggle. The access address and data are held by the slave
// until that answer, so they cross without synchronizers. A reset of either
// domain clears both toggles and the request synchronizer.
module indri_regfile
  import indri_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fab_rst_n,

  input  logic              request_toggle,
  input  logic [9:0]        access_addr,
  input  logic              access_write,
  input  logic [31:0]       access_wdata,
  output logic              ack_toggle,
  output logic [31:0]       access_rdata,

  input  logic              all_clear,
  input  logic              request_accepted,
  input  logic              grant_sent,
  input  logic              nack_sent,
  input  logic              trap_sent,
  input  logic              ack_error,
  input  logic              parity_sent,
  input  logic [SET_W-1:0]  parity_set,
  input  logic [WAY_W-1:0]  parity_way,
  input  logic [BANK_W-1:0] parity_bank,

  output logic [BANKS-1:0]  err_inject,
  input  logic [BANKS-1:0]  err_injected
);

  // word addresses, ahb_haddr[11:2]
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERR_INJECT = 10'h002;
  localparam logic [9:0] ADDR_ERR_LOG = 10'h003;
  localparam logic [9:0] ADDR_REQUESTS = 10'h004;
  localparam logic [9:0] ADDR_GRANTS = 10'h005;
  localparam logic [9:0] ADDR_NACKS = 10'h006;
  localparam logic [9:0] ADDR_TRAPS = 10'h007;
  localparam logic [9:0] ADDR_ACK_ERRORS = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h1D1D_0001;

  logic              handshake_clear;
  logic              request_sync;
  logic              access;
  logic              ack_toggle_q;
  logic [31:0]       rdata_q;
  logic [31:0]       read_value;
  logic              inject_write;

  logic [BANKS-1:0]  inject_q;
  logic              ack_error_seen_q;
  logic [SET_W-1:0]  log_set_q;
  logic [WAY_W-1:0]  log_way_q;
  logic [BANK_W-1:0] log_bank_q;
  logic [15:0]       parity_count_q;
  logic [31:0]       requests;
  logic [31:0]       grants;
  logic [31:0]       nacks;
  logic [31:0]       traps;
  logic [31:0]       ack_errors;
  logic [BANK_W-1:0] inject_bank_q;

  // access handshake
  assign handshake_clear = !rst_n || !fab_rst_n;

  indri_sync2 u_request_sync (
    .clk   (clk),
    .clear (handshake_clear),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The clear asserts asynchronously to clk, so it can reach the acknowledge
  // toggle an edge before or after the synchronizer. Holding access off while
  // it is asserted keeps such a split from repeating the held access.
  assign access = !handshake_clear && request_sync != ack_toggle_q;

  always_ff @(posedge clk) begin
    if (handshake_clear)
      ack_toggle_q <= 1'b0;
    else if (access)
      ack_toggle_q <= request_sync;
  end

  // read data
  always_comb begin
    case (access_addr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_STATUS:
        read_value = {30'd0, ack_error_seen_q, all_clear};
      ADDR_ERR_INJECT:
        read_value = {29'd0, inject_bank_q, inject_q != '0};
      ADDR_ERR_LOG:
        read_value = {parity_count_q, 3'd0, log_bank_q, log_way_q, log_set_q};
      ADDR_REQUESTS:
        read_value = requests;
      ADDR_GRANTS:
        read_value = grants;
      ADDR_NACKS:
        read_value = nacks;
      ADDR_TRAPS:
        read_value = traps;
      ADDR_ACK_ERRORS:
        read_value = ack_errors;
      default:
        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      rdata_q <= read_value;
  end

  assign ack_toggle = ack_toggle_q;
  assign access_rdata = rdata_q;

  // The arm is kept one-hot by bank, so each bank's err_inject is a
  // register. A write in the cycle of an err_injected pulse wins.
  assign inject_write = access && access_write && access_addr == ADDR_ERR_INJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q <= '0;
      inject_bank_q <= '0;
    end else if (inject_write) begin
      for (int b = 0; b < BANKS; b++)
        inject_q[b] <= access_wdata[0] && access_wdata[2:1] == BANK_W'(b);
      inject_bank_q <= access_wdata[2:1];
    end else begin
      inject_q <= inject_q & ~err_injected;
    end
  end

  assign err_inject = inject_q;

  // status and error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_error_seen_q <= 1'b0;
      log_set_q <= '0;
      log_way_q <= '0;
      log_bank_q <= '0;
      parity_count_q <= '0;
    end else begin
      if (ack_error)
        ack_error_seen_q <= 1'b1;
      if (parity_sent) begin
        log_set_q <= parity_set;
        log_way_q <= parity_way;
        log_bank_q <= parity_bank;
        parity_count_q <= parity_count_q + 1'b1;
      end
    end
  end

  // counters
  indri_event_counter u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (request_accepted),
    .count     (requests)
  );

  indri_event_counter u_grants (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (grant_sent),
    .count     (grants)
  );

  indri_event_counter u_nacks (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (nack_sent),
    .count     (nacks)
  );

  indri_event_counter u_traps (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (trap_sent),
    .count     (traps)
  );

  indri_event_counter u_ack_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (ack_error),
    .count     (ack_errors)
  );

endmodule
