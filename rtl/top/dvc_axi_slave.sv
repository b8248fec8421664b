// ===========================================================================
// dvc_axi_slave.sv: AXI4-Lite slave, one outstanding access per direction
// ===========================================================================

module dvc_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  // The core reset leaves the handshake state alone, so that a master that
  // was not reset still gets its responses. It holds the ready outputs low
  // and marks the accesses under way, which then end with SLVERR and whose
  // writes are not performed.
  logic ready_rst_n;

  assign ready_rst_n = rst_n && core_rst_n;

  // -------------------------------------------------------------------------
  // Write channels
  // -------------------------------------------------------------------------

  logic address_held_q;
  logic data_held_q;
  logic write_failed_q;
  logic bresp_slverr_q;
  logic write_due;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;

  assign write_due         = address_held_q && data_held_q && !s_axi_bvalid;
  assign write_enable      = write_due && !write_failed_q;
  assign address_held_next = !write_due && (address_held_q || (s_axi_awvalid && s_axi_awready));
  assign data_held_next    = !write_due && (data_held_q || (s_axi_wvalid && s_axi_wready));
  assign bvalid_next       = write_due || (s_axi_bvalid && !s_axi_bready);
  assign s_axi_bresp       = {bresp_slverr_q, 1'b0};

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      bresp_slverr_q <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      write_strobe   <= '0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
      s_axi_bvalid   <= bvalid_next;
      if (write_due) begin
        bresp_slverr_q <= write_failed_q;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  always_ff @(posedge aclk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      s_axi_awready <= !address_held_next && !bvalid_next;
      s_axi_wready  <= !data_held_next && !bvalid_next;
    end
  end

  // Set by the core reset, cleared once no write is under way
  always_ff @(posedge aclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_failed_q <= 1'b1;
    end else begin
      write_failed_q <= write_failed_q && (address_held_next || data_held_next || bvalid_next);
    end
  end

  // -------------------------------------------------------------------------
  // Read channels
  // -------------------------------------------------------------------------

  logic read_held_q;
  logic read_failed_q;
  logic rresp_slverr_q;
  logic read_enable;
  logic read_held_next;
  logic rvalid_next;

  assign read_enable    = read_held_q && !s_axi_rvalid;
  assign read_held_next = !read_enable && (read_held_q || (s_axi_arvalid && s_axi_arready));
  assign rvalid_next    = read_enable || (s_axi_rvalid && !s_axi_rready);
  assign s_axi_rresp    = {rresp_slverr_q, 1'b0};

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      read_held_q    <= 1'b0;
      s_axi_rvalid   <= 1'b0;
      s_axi_rdata    <= '0;
      rresp_slverr_q <= 1'b0;
      read_address   <= '0;
    end else begin
      read_held_q   <= read_held_next;
      s_axi_rvalid  <= rvalid_next;
      if (s_axi_arvalid && s_axi_arready) begin
        read_address <= s_axi_araddr[11:2];
      end
      if (read_enable) begin
        s_axi_rdata    <= read_data;
        rresp_slverr_q <= read_failed_q;
      end
    end
  end

  always_ff @(posedge aclk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= !read_held_next && !rvalid_next;
    end
  end

  // Set by the core reset, cleared once no read is under way
  always_ff @(posedge aclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_failed_q <= 1'b1;
    end else begin
      read_failed_q <= read_failed_q && (read_held_next || rvalid_next);
    end
  end

endmodule
