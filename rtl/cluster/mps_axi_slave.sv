module mps_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // registers are words, so the byte offset is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [14:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_epoch,
  input  logic        response,
  input  logic        response_epoch,
  input  logic [31:0] response_rdata,
  input  logic        core_in_reset
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   write_unmapped;
  logic   read_unmapped;
  logic   answered;

  assign write_unmapped = axi_awaddr[15:12] > 4'd4;
  assign read_unmapped = axi_araddr[15:12] > 4'd4;
  assign answered = response && response_epoch == request_epoch;

  // one transfer at a time, a waiting write before a waiting read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_in_reset && axi_awvalid && axi_wvalid) begin
            state <= ACCEPT_WRITE;
          end else if (!core_in_reset && axi_arvalid) begin
            state <= ACCEPT_READ;
          end
        end
        ACCEPT_WRITE: begin
          if (write_unmapped || axi_wstrb != 4'b1111 || core_in_reset) begin
            state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
            axi_bresp <= write_unmapped ? DECERR : SLVERR;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        ACCEPT_READ: begin
          if (read_unmapped || core_in_reset) begin
            state <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
            axi_rresp <= read_unmapped ? DECERR : SLVERR;
            axi_rdata <= '0;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          // a core-domain reset answers the transfer at once
          if (core_in_reset || answered) begin
            request <= 1'b0;
            if (request_write) begin
              state <= WRITE_RESPONSE;
              axi_bvalid <= 1'b1;
              axi_bresp <= core_in_reset ? SLVERR : OKAY;
            end else begin
              state <= READ_RESPONSE;
              axi_rvalid <= 1'b1;
              axi_rresp <= core_in_reset ? SLVERR : OKAY;
              axi_rdata <= core_in_reset ? '0 : response_rdata;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
            axi_rvalid <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // the synchronized reset asserts at once, so no handshake can meet the first edge of a reset
  assign axi_awready = state == ACCEPT_WRITE && rst_n;
  assign axi_wready = state == ACCEPT_WRITE && rst_n;
  assign axi_arready = state == ACCEPT_READ && rst_n;

  // request contents, stable while the request is up
  always_ff @(posedge clk) begin
    if (state == ACCEPT_WRITE) begin
      request_write <= 1'b1;
      request_addr <= axi_awaddr[14:2];
      request_wdata <= axi_wdata;
    end else if (state == ACCEPT_READ) begin
      request_write <= 1'b0;
      request_addr <= axi_araddr[14:2];
    end
  end

  // an axi-domain reset loads the inverse of the epoch that the core domain last accepted, so no answer
  // to an older request can match. Only the core-domain reset clears that epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_epoch <= !response_epoch;
    end
  end

endmodule
