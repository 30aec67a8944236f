// AXI4-Lite slave

module usx_axil_slave (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        wr_toggle,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_strb_full,
  output logic        rd_toggle,
  output logic [11:0] rd_addr,

  input  logic        wr_resp_toggle,
  input  logic        wr_resp_err,
  input  logic        rd_resp_toggle,
  input  logic        rd_resp_err,
  input  logic [31:0] rd_resp_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Boundary registers
  logic        aw_valid_q;
  logic [11:0] aw_addr_q;
  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_valid_q;
  logic [11:0] ar_addr_q;

  // Transfer state
  logic write_busy;
  logic write_waiting;
  logic write_start;
  logic write_handshake;
  logic read_busy;
  logic read_waiting;
  logic read_start;
  logic read_handshake;

  // Response toggle copies
  logic wr_resp_seen;
  logic rd_resp_seen;
  logic wr_resp_event;
  logic rd_resp_event;

  // Register the pins
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_valid_q <= 1'b0;
      aw_addr_q  <= '0;
      w_valid_q  <= 1'b0;
      w_data_q   <= '0;
      w_strb_q   <= '0;
      ar_valid_q <= 1'b0;
      ar_addr_q  <= '0;
    end else begin
      aw_valid_q <= s_axi_awvalid;
      aw_addr_q  <= s_axi_awaddr;
      w_valid_q  <= s_axi_wvalid;
      w_data_q   <= s_axi_wdata;
      w_strb_q   <= s_axi_wstrb;
      ar_valid_q <= s_axi_arvalid;
      ar_addr_q  <= s_axi_araddr;
    end
  end

  // The copies have no reset and follow the toggles on every edge, so that a
  // reset of this domain cannot make a difference that looks like a response.
  // A toggle that core reset turns back changes together with core_in_reset,
  // which then blocks it.
  always_ff @(posedge axi_aclk) begin
    wr_resp_seen <= wr_resp_toggle;
    rd_resp_seen <= rd_resp_toggle;
  end

  assign wr_resp_event = wr_resp_toggle ^ wr_resp_seen;
  assign rd_resp_event = rd_resp_toggle ^ rd_resp_seen;

  // Ready is raised for exactly one cycle once the registered valids are
  // seen, and a request is passed on only if its valids are still high at the
  // edge that ends that cycle. The valids are taken straight from the pins for
  // that, as BREADY and RREADY are, because a master drops them while
  // ARESETn is low, before this domain's reset arrives.
  assign write_start     = !write_busy && aw_valid_q && w_valid_q && !core_in_reset;
  assign write_handshake = s_axi_awvalid && s_axi_wvalid;
  assign read_start      = !read_busy && ar_valid_q && !core_in_reset;
  assign read_handshake  = s_axi_arvalid;

  // Write channel
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      write_busy    <= 1'b0;
      write_waiting <= 1'b0;
      wr_toggle     <= 1'b0;
      wr_addr       <= '0;
      wr_data       <= '0;
      wr_strb_full  <= 1'b0;
    end else begin
      // Open address and data together
      if (write_start) begin
        s_axi_awready <= 1'b1;
        s_axi_wready  <= 1'b1;
        write_busy    <= 1'b1;
      end

      // Close both channels, and pass the write on at its handshake. Without
      // one no transfer took place, and the channel is free again.
      if (s_axi_awready) begin
        s_axi_awready <= 1'b0;
        s_axi_wready  <= 1'b0;
        if (write_handshake) begin
          wr_toggle     <= !wr_toggle;
          wr_addr       <= aw_addr_q;
          wr_data       <= w_data_q;
          wr_strb_full  <= &w_strb_q;
          write_waiting <= 1'b1;
        end else begin
          write_busy    <= 1'b0;
        end
      end

      // Take the response, or answer SLVERR once core reset is seen. The
      // clk side drops any request that it receives during that reset.
      if (write_waiting && (core_in_reset || wr_resp_event)) begin
        write_waiting <= 1'b0;
        s_axi_bvalid  <= 1'b1;
        s_axi_bresp   <= (core_in_reset || wr_resp_err) ? RESP_SLVERR : RESP_OKAY;
      end

      // BREADY goes straight to this flop. A registered copy would arrive a
      // cycle late and let the master take the same response twice.
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        write_busy   <= 1'b0;
      end
    end
  end

  // Read channel
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
      read_busy     <= 1'b0;
      read_waiting  <= 1'b0;
      rd_toggle     <= 1'b0;
      rd_addr       <= '0;
    end else begin
      // Open the address channel
      if (read_start) begin
        s_axi_arready <= 1'b1;
        read_busy     <= 1'b1;
      end

      // Close the channel, and pass the read on at its handshake
      if (s_axi_arready) begin
        s_axi_arready <= 1'b0;
        if (read_handshake) begin
          rd_toggle    <= !rd_toggle;
          rd_addr      <= ar_addr_q;
          read_waiting <= 1'b1;
        end else begin
          read_busy    <= 1'b0;
        end
      end

      // Take the response
      if (read_waiting && (core_in_reset || rd_resp_event)) begin
        read_waiting <= 1'b0;
        s_axi_rvalid <= 1'b1;
        if (core_in_reset || rd_resp_err) begin
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= '0;
        end else begin
          s_axi_rresp <= RESP_OKAY;
          s_axi_rdata <= rd_resp_data;
        end
      end

      // Release on RREADY, taken straight from the pin as BREADY is
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        read_busy    <= 1'b0;
      end
    end
  end

endmodule
