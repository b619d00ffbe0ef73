// AHB-Lite slave on fab_clk. Every 32-bit transfer is passed to the register
// file by flipping a request toggle, with its address and write data held in
// registers, and waits (hreadyout low) until the synchronized acknowledge
// toggle matches. Transfers of another size, and every transfer while the
// directory is in reset, get the two-cycle ERROR response.
module indri_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        dir_rst_n,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request_toggle,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    WRITE_DATA = 3'd1,
    WAIT_ACK = 3'd2,
    ERROR_FIRST = 3'd3,
    ERROR_SECOND = 3'd4
  } state_e;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  state_e      state_q;
  state_e      state_next;
  logic        handshake_clear;
  logic        ack_sync;
  logic        request_toggle_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] hrdata_q;
  logic        ready;
  logic        transfer;
  logic        bad_transfer;
  logic        launch;
  logic        answered;

  assign handshake_clear = !rst_n || !dir_rst_n;

  indri_sync2 u_ack_sync (
    .clk   (clk),
    .clear (handshake_clear),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // transfer decode
  assign ready = state_q == IDLE || state_q == ERROR_SECOND;
  assign transfer = rst_n && ready && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad_transfer = ahb_hsize != SIZE_WORD || !dir_rst_n;
  assign answered = ack_sync == request_toggle_q;

  always_comb begin
    state_next = state_q;
    launch = 1'b0;
    case (state_q)
      IDLE, ERROR_SECOND: begin
        if (!transfer)
          state_next = IDLE;
        else if (bad_transfer)
          state_next = ERROR_FIRST;
        else if (ahb_hwrite)
          state_next = WRITE_DATA;
        else begin
          state_next = WAIT_ACK;
          launch = 1'b1;
        end
      end
      WRITE_DATA: begin
        if (!dir_rst_n)
          state_next = ERROR_FIRST;
        else begin
          state_next = WAIT_ACK;
          launch = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (!dir_rst_n)
          state_next = ERROR_FIRST;
        else if (answered)
          state_next = IDLE;
      end
      ERROR_FIRST:
        state_next = ERROR_SECOND;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_toggle_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      state_q <= state_next;
      if (handshake_clear)
        request_toggle_q <= 1'b0;
      else if (launch)
        request_toggle_q <= !request_toggle_q;
      // The read data loads on the answer alone, and the state register
      // alone chooses OKAY or ERROR: a dir_rst_n that reaches the two on
      // different edges cannot end a read OKAY with the previous read's data.
      if (state_q == WAIT_ACK && answered && !write_q)
        hrdata_q <= access_rdata;
    end
  end

  // access registers, held from the launch until the answer
  always_ff @(posedge clk) begin
    if (transfer) begin
      addr_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
    if (state_q == WRITE_DATA)
      wdata_q <= ahb_hwdata;
  end

  assign request_toggle = request_toggle_q;
  assign access_addr = addr_q;
  assign access_write = write_q;
  assign access_wdata = wdata_q;

  // While fab_rst_n is low the slave shows ready, as AHB-Lite asks of a slave
  // in reset. While its release is still synchronizing, ready is held low
  // instead, so a transfer started in the first cycle after the release waits
  // rather than being lost.
  assign ahb_hreadyout = (rst_n && ready) || !rst_pin_n;
  assign ahb_hresp = rst_n && (state_q == ERROR_FIRST || state_q == ERROR_SECOND);
  assign ahb_hrdata = hrdata_q;

endmodule
