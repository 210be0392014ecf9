// AXI4-Lite slave on axi_clk. It holds one write and one read, decodes their
// addresses as they arrive and hands each to the register file on clk by
// flipping a request toggle, which the register file answers with its own
// acknowledge toggle. axi_clk is clk divided by two and edge aligned, so the
// paths between the two domains are plain synchronous paths. A read waits
// only for a write that is issued or being issued, and a write whose address
// and data have both arrived waits for a read in flight, so the two are never
// in flight together and a half-arrived write never holds a read back.
module rdc_axi_slave (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,

  // Write address and data
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,

  // Write response
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,

  // Read
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core domain
  input  logic        rst_n,
  output logic        axi_reset,
  output logic        write_request,
  output logic [3:0]  write_reader,
  output logic [3:0]  write_global_word,
  output logic [8:0]  write_reader_word,
  output logic        write_mapped,
  output logic        write_tile,
  output logic [4:0]  write_cfg_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_request,
  output logic [3:0]  read_reader,
  output logic [3:0]  read_global_word,
  output logic [8:0]  read_reader_word,
  output logic        read_coef,
  output logic [3:0]  read_word,
  output logic        read_mapped,
  output logic [rdc_pkg::EQ_TAPS-1:0] coef_select,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlaveError = 2'b10;

  logic core_reset;
  logic aw_held;
  logic w_held;
  logic write_busy;
  logic ar_held;
  logic read_busy;

  logic accept;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic write_issue;
  logic write_done;
  logic write_abort;
  logic read_issue;
  logic read_done;
  logic read_abort;

  logic [3:0] aw_reader;
  logic [3:0] aw_word;
  logic       aw_coef;
  logic       aw_mapped;
  logic [3:0] aw_global_word;
  logic [8:0] aw_reader_word;
  logic       aw_tile;
  logic [4:0] aw_cfg_addr;
  logic [3:0] ar_reader;
  logic [3:0] ar_word;
  logic       ar_coef;
  logic       ar_mapped;
  logic [3:0] ar_global_word;
  logic [8:0] ar_reader_word;
  logic       ar_tile;
  logic [4:0] ar_cfg_addr;
  logic       unused_decode;

  // AXI reset
  always_ff @(posedge axi_clk) begin
    axi_reset <= !s_axi_aresetn;
  end

  // Core reset as seen on axi_clk. This flop takes rst_n on the same edge as
  // the first stage of the core reset pipeline, so at every axi_clk edge it
  // holds what reset_active held in the clk cycle before that edge. The ready
  // outputs and the abort logic use it instead of reset_active, which can
  // change at a clk edge inside an axi_clk cycle and would then miss the
  // port's half-period output budget.
  always_ff @(posedge axi_clk) begin
    core_reset <= !rst_n;
  end

  // Ready outputs, from registers only
  assign accept = !axi_reset && !core_reset;
  assign s_axi_awready = accept && !aw_held && !write_busy && !s_axi_bvalid;
  assign s_axi_wready = accept && !w_held && !write_busy && !s_axi_bvalid;
  assign s_axi_arready = accept && !ar_held && !read_busy && !s_axi_rvalid;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;

  // Write sequence
  // A core reset cuts only a write that is issued or has both halves. A lone
  // AW or W stays held through the reset, because AXI allows no response
  // before both handshakes, and its other half then completes the write.
  assign write_issue = !write_busy && (aw_held || aw_handshake) && (w_held || w_handshake)
                       && (!read_busy || read_done);
  assign write_done = !core_reset && write_busy && (write_request == write_ack);
  assign write_abort = core_reset && (write_busy || (aw_held && w_held));

  always_ff @(posedge axi_clk) begin
    if (axi_reset || write_abort || write_done) begin
      aw_held <= 1'b0;
    end else if (aw_handshake) begin
      aw_held <= 1'b1;
    end
  end

  // The address is decoded down to one-hot register selects and the cfg port
  // address as it is captured, where the input has half an axi_clk period to
  // spare, so that the register file and the readers only gate them.
  rdc_reg_decode u_write_decode (
    .word_addr     (s_axi_awaddr),
    .reader_select (aw_reader),
    .word          (aw_word),
    .coef          (aw_coef),
    .mapped        (aw_mapped),
    .global_word   (aw_global_word),
    .reader_word   (aw_reader_word),
    .tile          (aw_tile),
    .cfg_addr      (aw_cfg_addr)
  );

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_reader <= 4'd0;
      write_global_word <= 4'd0;
      write_reader_word <= 9'd0;
      write_mapped <= 1'b0;
      write_tile <= 1'b0;
      write_cfg_addr <= 5'd0;
    end else if (aw_handshake) begin
      write_reader <= aw_reader;
      write_global_word <= aw_global_word;
      write_reader_word <= aw_reader_word;
      write_mapped <= aw_mapped;
      write_tile <= aw_tile;
      write_cfg_addr <= aw_cfg_addr;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || write_abort || write_done) begin
      w_held <= 1'b0;
    end else if (w_handshake) begin
      w_held <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_data <= 32'd0;
      write_strb <= 4'd0;
    end else if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset || write_done) begin
      write_busy <= 1'b0;
    end else if (write_issue) begin
      write_busy <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset) begin
      write_request <= 1'b0;
    end else if (write_issue) begin
      write_request <= !write_request;
    end
  end

  // Write response
  // BVALID and RVALID clear on the first edge that samples s_axi_aresetn low,
  // from the pin itself, and stay 0 while axi_reset holds the interface idle.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || !s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_abort || write_done) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bresp <= RespOkay;
    end else if (write_abort) begin
      s_axi_bresp <= RespSlaveError;
    end else if (write_done) begin
      s_axi_bresp <= write_error ? RespSlaveError : RespOkay;
    end
  end

  // Read sequence. A read waits for a write that is issued or being issued on
  // the same edge, and is issued at the edge where that write completes, so it
  // returns the written value. It passes a write of which only one half has
  // arrived and returns the value from before that write.
  assign read_issue = ((ar_held && !read_busy) || ar_handshake)
                      && (!(write_busy || write_issue) || write_done);
  assign read_done = !core_reset && read_busy && (read_request == read_ack);
  assign read_abort = core_reset && (ar_held || read_busy);

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset || read_done) begin
      ar_held <= 1'b0;
    end else if (ar_handshake) begin
      ar_held <= 1'b1;
    end
  end

  rdc_reg_decode u_read_decode (
    .word_addr     (s_axi_araddr),
    .reader_select (ar_reader),
    .word          (ar_word),
    .coef          (ar_coef),
    .mapped        (ar_mapped),
    .global_word   (ar_global_word),
    .reader_word   (ar_reader_word),
    .tile          (ar_tile),
    .cfg_addr      (ar_cfg_addr)
  );

  assign unused_decode = ^{ar_tile, ar_cfg_addr};

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_reader <= 4'd0;
      read_global_word <= 4'd0;
      read_reader_word <= 9'd0;
      read_coef <= 1'b0;
      read_word <= 4'd0;
      read_mapped <= 1'b0;
    end else if (ar_handshake) begin
      read_reader <= ar_reader;
      read_global_word <= ar_global_word;
      read_reader_word <= ar_reader_word;
      read_coef <= ar_coef;
      read_word <= ar_word;
      read_mapped <= ar_mapped;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset || read_done) begin
      read_busy <= 1'b0;
    end else if (read_issue) begin
      read_busy <= 1'b1;
    end
  end

  // Coefficient select
  // The readers have one read port on their master copies, which the transfer
  // in flight owns from its issue on. Reads and writes are never in flight
  // together, so each keeps the port until it is performed. The tap goes out
  // one-hot, so that the readers' multiplexers need no decode after the long
  // wires.
  function automatic logic [rdc_pkg::EQ_TAPS-1:0] tap_select(logic coef, logic [3:0] tap);
    for (int k = 0; k < rdc_pkg::EQ_TAPS; k++) begin
      tap_select[k] = coef && tap == 4'(k);
    end
  endfunction

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      coef_select <= '0;
    end else if (write_issue) begin
      coef_select <= aw_handshake ? tap_select(aw_coef, aw_word)
                                  : tap_select(write_tile && !write_cfg_addr[4], write_cfg_addr[3:0]);
    end else if (read_issue) begin
      coef_select <= ar_handshake ? tap_select(ar_coef, ar_word) : tap_select(read_coef, read_word);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset) begin
      read_request <= 1'b0;
    end else if (read_issue) begin
      read_request <= !read_request;
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset || !s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_abort || read_done) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RespOkay;
    end else if (read_abort) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RespSlaveError;
    end else if (read_done) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? RespSlaveError : RespOkay;
    end
  end

  // Protocol invariants. They are off while the AXI reset is asserted or has
  // not yet passed through axi_reset, so a random start state is not judged.
  default disable iff (s_axi_aresetn !== 1'b1 || axi_reset !== 1'b0);

  assert property (@(posedge axi_clk)
    write_busy |-> aw_held && w_held);
  assert property (@(posedge axi_clk)
    !(write_busy && s_axi_bvalid));
  assert property (@(posedge axi_clk)
    !(read_busy && s_axi_rvalid));
  assert property (@(posedge axi_clk)
    read_busy |-> !write_busy);
  assert property (@(posedge axi_clk)
    $rose(s_axi_bvalid) |-> $past(aw_held && w_held));

endmodule
