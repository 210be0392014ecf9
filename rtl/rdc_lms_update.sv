// LMS coefficient update of one reader and its tile settings port. The three
// tiles' gradients for one tap are summed and scaled, the scaled previous
// update of that tap is taken off, and the result is subtracted from the
// master copy and written to the tiles. Master copies and the update history
// sit behind one clock gate per tap on the free-running clock. The settings
// port runs on that clock itself, and the update pipeline behind the gate of
// the reader.
module rdc_lms_update
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_next,
  input  logic        refill,
  input  logic        refill_last,
  input  logic        lms_en,
  input  logic [3:0]  step_shift,
  input  logic [3:0]  comp_shift,
  input  logic        cfg_req,
  input  logic [4:0]  cfg_req_addr,
  input  logic [15:0] cfg_req_data,
  input  logic [9:0]  coef_wdata,
  input  logic [1:0]  coef_wstrb,
  output logic        cfg_ready,
  input  logic [EQ_TAPS-1:0] coef_select,
  output logic [9:0]  coef_rd_data,
  input  logic [2:0]  tile_lms_valid,
  input  logic [11:0] tile_lms_tap,
  input  logic [47:0] tile_lms_data,
  output logic        tile_cfg_we,
  output logic [4:0]  tile_cfg_addr,
  output logic [15:0] tile_cfg_data
);

  logic        coef_write;
  logic        lms_write;
  logic        cfg_take;
  logic        port_busy;
  logic        port_busy_next;
  logic        take_result;
  logic        unused_lock_step;

  logic        input_valid;
  logic [3:0]  input_tap;
  logic [15:0] input_data [3];

  logic [17:0] gradient_sum;
  logic        scaled_valid;
  logic [3:0]  scaled_tap;
  logic [EQ_TAPS-1:0] scaled_select;
  logic [17:0] gradient_scaled;
  logic [18:0] previous_scaled;

  logic [19:0] delta_raw;
  logic [18:0] delta;
  logic [20:0] coef_raw;
  logic [9:0]  coef_new;

  logic [9:0]  master [EQ_TAPS];
  logic [18:0] delta_previous [EQ_TAPS];
  logic [9:0]  master_used;
  logic [18:0] previous_used;
  logic [9:0]  coef_current;
  logic [15:0] cfg_write_data;

  // Port arbitration
  // An LMS write owns the port. A register file write waits for a cycle
  // without one, and a coefficient write then also lands in the master copy.
  // The LMS write leaves the gated pipeline, so it is qualified by run to keep
  // a frozen valid from writing every cycle, and by refill to drop a result
  // that was in flight at the stop.
  assign lms_write = scaled_valid & run & ~refill;
  assign cfg_take = cfg_req & ~port_busy;
  assign coef_write = cfg_take & ~cfg_req_addr[4];

  // The register file cannot wait for logic across the die, so it is told a
  // cycle ahead, from a register, whether the port is free. port_busy equals
  // lms_write of the coming edge: the input stage moves on at this edge when
  // the gate is open, and its result is written at the next one if run is
  // then 1, refill is then 0 (as the actuator control counts) and this edge
  // does not drop it.
  assign port_busy_next = input_valid & run & ~reset & run_next & ~(refill & ~refill_last)
                        & ~(coef_write && input_tap == cfg_req_addr[3:0]);

  always_ff @(posedge clk) begin
    port_busy <= port_busy_next;
  end

  assign cfg_ready = ~port_busy;

  // Tile results
  // The three tiles run in lock step, so tile 0 alone gives valid and tap.
  // A result for the tap that the register file writes at this edge is
  // dropped here and in the next stage, so the write is not undone.
  assign take_result = tile_lms_valid[0] & lms_en & ~refill;
  assign unused_lock_step = ^{tile_lms_valid[2:1], tile_lms_tap[11:4]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take_result & ~(coef_write && tile_lms_tap[3:0] == cfg_req_addr[3:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    input_tap <= tile_lms_tap[3:0];
    input_data[0] <= tile_lms_data[15:0];
    input_data[1] <= tile_lms_data[31:16];
    input_data[2] <= tile_lms_data[47:32];
  end

  // Gradient sum and scaling
  assign gradient_sum = {{2{input_data[0][15]}}, input_data[0]}
                      + {{2{input_data[1][15]}}, input_data[1]}
                      + {{2{input_data[2][15]}}, input_data[2]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= input_valid & ~(coef_write && input_tap == cfg_req_addr[3:0]);
    end
  end

  always_comb begin
    previous_used = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (input_tap == 4'(k)) begin
        previous_used = delta_previous[k];
      end
    end
  end

  // The tap is also kept one-hot, for the master copy read and write at the
  // next edge, which is the longest path of the update.
  always_ff @(posedge gated_clk) begin
    scaled_tap <= input_tap;
    for (int k = 0; k < EQ_TAPS; k++) begin
      scaled_select[k] <= input_tap == 4'(k);
    end
    gradient_scaled <= signed'(gradient_sum) >>> step_shift;
    previous_scaled <= signed'(previous_used) >>> comp_shift;
  end

  // Update
  // The new coefficient is formed from the scaled terms directly. Where the
  // saturation of delta would act, the 10-bit result saturates the same way.
  always_comb begin
    master_used = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      master_used = master_used | ({10{scaled_select[k]}} & master[k]);
    end
  end

  assign delta_raw = {{2{gradient_scaled[17]}}, gradient_scaled} - {previous_scaled[18], previous_scaled};
  // The gradient is taken off as its complement with a carry in of 1.
  rdc_carry_save_add #(.WIDTH(21)) u_coef_add (
    .first    ({{11{master_used[9]}}, master_used}),
    .second   (~{{3{gradient_scaled[17]}}, gradient_scaled}),
    .third    ({{2{previous_scaled[18]}}, previous_scaled}),
    .carry_in (1'b1),
    .sum      (coef_raw)
  );

  always_comb begin
    if (delta_raw[19] && !delta_raw[18]) begin
      delta = {1'b1, 18'd0};
    end else if (!delta_raw[19] && delta_raw[18]) begin
      delta = {1'b0, {18{1'b1}}};
    end else begin
      delta = delta_raw[18:0];
    end
  end

  always_comb begin
    if (coef_raw[20] && coef_raw[19:9] != {11{1'b1}}) begin
      coef_new = {1'b1, 9'd0};
    end else if (!coef_raw[20] && coef_raw[19:9] != 11'd0) begin
      coef_new = {1'b0, 9'h1ff};
    end else begin
      coef_new = coef_raw[9:0];
    end
  end

  // Master copies and update history
  // Each tap's gate opens on exactly the edges that load that tap: reset, a
  // register file write or an update. The gates hang on the free-running clock
  // and never on the reader's gate, so a write to a stopped reader still lands.
  // The registers live in each tap's block, since an array written under 14
  // clocks is read as a memory by some of the tools.
  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_master
    logic        master_clk;
    logic [9:0]  master_q;
    logic [18:0] delta_previous_q;

    rdc_clock_gate u_master_gate (
      .clk         (clk),
      .enable      (reset | (coef_write & coef_select[k]) | (lms_write & scaled_select[k])),
      .test_enable (scan_en),
      .gated_clk   (master_clk)
    );

    // The gate passes an edge only on a load of this tap, so the registers
    // take the update whenever neither a reset nor a write is the load, and
    // need no enable of their own.
    always_ff @(posedge master_clk) begin
      if (reset) begin
        master_q <= (k == 0) ? 10'd256 : 10'd0;
        delta_previous_q <= '0;
      end else if (coef_write && coef_select[k]) begin
        master_q <= cfg_write_data[9:0];
        delta_previous_q <= '0;
      end else begin
        master_q <= coef_new;
        delta_previous_q <= delta;
      end
    end

    assign master[k] = master_q;
    assign delta_previous[k] = delta_previous_q;
  end

  // Master copy read
  // One read port serves both the merge of a register file write and the
  // reader's read stage, at the one-hot tap of the open register access.
  always_comb begin
    coef_current = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      coef_current = coef_current | ({10{coef_select[k]}} & master[k]);
    end
  end

  assign coef_rd_data = coef_current;

  // Register file write to the port
  // A coefficient is merged here with its master copy under the byte strobes.
  // The other settings arrive whole.
  always_comb begin
    if (cfg_req_addr[4]) begin
      cfg_write_data = cfg_req_data;
    end else begin
      cfg_write_data = {6'd0, coef_wstrb[1] ? coef_wdata[9:8] : coef_current[9:8],
                        coef_wstrb[0] ? coef_wdata[7:0] : coef_current[7:0]};
    end
  end

  // Tile settings port
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_cfg_we <= 1'b0;
      tile_cfg_addr <= '0;
      tile_cfg_data <= '0;
    end else if (lms_write) begin
      tile_cfg_we <= 1'b1;
      tile_cfg_addr <= {1'b0, scaled_tap};
      tile_cfg_data <= {6'd0, coef_new};
    end else if (cfg_take) begin
      tile_cfg_we <= 1'b1;
      tile_cfg_addr <= cfg_req_addr;
      tile_cfg_data <= cfg_write_data;
    end else begin
      tile_cfg_we <= 1'b0;
      tile_cfg_addr <= '0;
      tile_cfg_data <= '0;
    end
  end

endmodule
