// AHB-Lite slave on ahb_hclk that passes each access to the core domain.
module aex_ahb_bridge (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // HANDSHAKE WITH THE CORE DOMAIN
  output logic        request_toggle,
  output logic        flush_request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic        flush_acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready,
  input  logic        irq_request
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DATA,
    BRIDGE_CHECK,
    BRIDGE_SEND,
    BRIDGE_WAIT,
    BRIDGE_ERROR
  } bridge_state_t;

  logic          hresetn_sync;
  logic          bridge_rst_n;
  logic          acknowledge_sync;
  logic          flush_acknowledge_sync;
  logic          flush_acknowledge_sync_q;
  logic          core_ready_sync;
  logic          irq_sync;

  bridge_state_t state_q;
  logic          hreadyout_q;
  logic          hresp_q;
  logic [31:0]   hrdata_q;
  logic          irq_q;
  logic          request_toggle_q;
  logic          flush_q;
  logic [11:2]   address_q;
  logic          write_q;
  logic [31:0]   wdata_q;

  logic          transfer;
  logic          legal_size;
  logic          handshake_ready;
  logic          handshake_idle;
  logic          launch;

  // RESET
  // Assertion of ahb_hresetn may be asynchronous, so the bridge enters reset only
  // through the synchronized copy. Release is synchronous to ahb_hclk, so the pin
  // ends the reset at once and a transfer in the first cycle after release is taken.
  aex_sync u_hresetn_sync (
    .clk     (ahb_hclk),
    .rst_n   (1'b1),
    .async_in(ahb_hresetn),
    .sync_out(hresetn_sync)
  );

  assign bridge_rst_n = ahb_hresetn | hresetn_sync;

  // CORE DOMAIN SYNCHRONIZERS
  // Not reset: during the bridge's reset they must keep following the core domain.
  aex_sync #(
    .WIDTH(4)
  ) u_core_sync (
    .clk     (ahb_hclk),
    .rst_n   (1'b1),
    .async_in({irq_request, core_ready, flush_acknowledge, acknowledge_toggle}),
    .sync_out({irq_sync, core_ready_sync, flush_acknowledge_sync, acknowledge_sync})
  );

  always_ff @(posedge ahb_hclk) begin
    flush_acknowledge_sync_q <= flush_acknowledge_sync;
  end

  // FLUSH AFTER RESET
  // After its own reset the bridge waits for a full request and acknowledge cycle of
  // the flush signal before it sends a request. During the flush the core side stops
  // any request from before the reset and aligns its acknowledge with the toggle. The
  // extra register on the acknowledge covers the skew between its synchronizer and
  // that of the acknowledge toggle.
  always_ff @(posedge ahb_hclk) begin
    if (!bridge_rst_n) begin
      flush_q <= 1'b1;
    end else if (flush_acknowledge_sync) begin
      flush_q <= 1'b0;
    end
  end

  assign handshake_ready = !flush_q && !flush_acknowledge_sync && !flush_acknowledge_sync_q;
  assign handshake_idle = (acknowledge_sync == request_toggle_q);

  // ADDRESS PHASE
  assign transfer = hreadyout_q
                 && ahb_hsel
                 && ahb_hready
                 && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign legal_size = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);

  assign launch = bridge_rst_n
               && (state_q == BRIDGE_SEND)
               && hresetn_sync
               && core_ready_sync
               && handshake_ready
               && handshake_idle;

  // ACCESS STATE
  // The write data is taken at the first edge of the data phase, and the access is sent
  // no earlier than two cycles later, only if the synchronized reset is still high
  // then. That shows the pin was high from the address phase to the data edge, so an
  // access that met an asynchronous reset assertion is answered with ERROR and never
  // reaches the core.
  always_ff @(posedge ahb_hclk) begin
    if (!bridge_rst_n) begin
      state_q <= BRIDGE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      request_toggle_q <= 1'b0;
    end else begin
      case (state_q)
        BRIDGE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            hreadyout_q <= 1'b0;
            if (legal_size) begin
              state_q <= BRIDGE_DATA;
            end else begin
              hresp_q <= 1'b1;
              state_q <= BRIDGE_ERROR;
            end
          end
        end
        BRIDGE_DATA: begin
          state_q <= BRIDGE_CHECK;
        end
        BRIDGE_CHECK: begin
          state_q <= BRIDGE_SEND;
        end
        BRIDGE_SEND: begin
          if (!hresetn_sync || !core_ready_sync) begin
            hresp_q <= 1'b1;
            state_q <= BRIDGE_ERROR;
          end else if (launch) begin
            request_toggle_q <= ~request_toggle_q;
            state_q <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (handshake_idle) begin
            if (response_error) begin
              hresp_q <= 1'b1;
              state_q <= BRIDGE_ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              state_q <= BRIDGE_IDLE;
            end
          end
        end
        BRIDGE_ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= BRIDGE_IDLE;
        end
        default: begin
          state_q <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // Not reset. The address and write data change only in the first two cycles of an
  // access, which cannot begin while the core side may still be sampling the previous
  // request.
  always_ff @(posedge ahb_hclk) begin
    if (bridge_rst_n && transfer) begin
      address_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (bridge_rst_n && (state_q == BRIDGE_DATA)) begin
      wdata_q <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge ahb_hclk) begin
    if ((state_q == BRIDGE_WAIT) && handshake_idle) begin
      hrdata_q <= response_rdata;
    end
  end

  // INTERRUPT
  always_ff @(posedge ahb_hclk) begin
    if (!bridge_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign irq = irq_q;
  assign request_toggle = request_toggle_q;
  assign flush_request = flush_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_wdata = wdata_q;

endmodule
