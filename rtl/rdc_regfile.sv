// Register file on clk. We take a write or read request from the AXI slave
// while its toggle differs from our acknowledge, with the address already
// decoded into one-hot selects. Local registers are written at once. A tile
// setting is offered to its reader as a cfg request and performed on an edge
// for which the reader has announced a free cfg port one cycle ahead, so no
// enable here waits on logic in a reader. Reads of loop state and coefficients
// are sampled by the reader's own read stage and only pass through here.
module rdc_regfile (
  input  logic             clk,
  input  logic             reset_active,
  input  logic             axi_reset,
  input  logic             scan_en,

  // AXI slave
  input  logic             write_request,
  input  logic [3:0]       write_reader,
  input  logic [3:0]       write_global_word,
  input  logic [8:0]       write_reader_word,
  input  logic             write_mapped,
  input  logic             write_tile,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strb,
  output logic             write_ack,
  output logic             write_error,
  input  logic             read_request,
  input  logic [3:0]       read_reader,
  input  logic [3:0]       read_global_word,
  input  logic [8:0]       read_reader_word,
  input  logic             read_coef,
  input  logic             read_mapped,
  output logic             read_ack,
  output logic [31:0]      read_data,
  output logic             read_error,

  // Actuators
  output logic             act_we,
  output logic [1:0]       act_wdata,
  input  logic [1:0]       act_q,
  input  logic [1:0]       act_refill,

  // Loop and LMS settings per reader
  output logic [3:0]       loop_en,
  output logic [3:0][3:0]  kp_shift,
  output logic [3:0][3:0]  ki_shift,
  output logic [3:0][2:0]  pi_delay,
  output logic [3:0]       gain_en,
  output logic [3:0][2:0]  kg_shift,
  output logic [3:0]       lms_en,
  output logic [3:0][3:0]  step_shift,
  output logic [3:0][3:0]  comp_shift,

  // Writes performed in the readers
  output logic [3:0]       freq_we,
  output logic [3:0]       cfg_req,
  output logic [3:0][15:0] cfg_req_data,
  input  logic [3:0]       cfg_ready,

  // Reads sampled in the readers
  output logic             read_sample,
  input  logic [3:0][23:0] read_value
);

  localparam logic [31:0] IdValue = 32'h5244_4301;

  localparam int WordId = 0;
  localparam int WordActEnable = 1;
  localparam int WordStatus = 2;
  localparam int WordScratch = 3;

  localparam int WordTloop = 0;
  localparam int WordGloop = 1;
  localparam int WordLms = 2;
  localparam int WordSlicer = 3;
  localparam int WordSyncPattern = 4;
  localparam int WordSyncThreshold = 5;
  localparam int WordPhase = 6;
  localparam int WordFreq = 7;
  localparam int WordGain = 8;

  // Registers kept here
  logic [31:0]      scratch;
  logic [3:0][2:0]  batch_code;
  logic [3:0][6:0]  slicer_thr;
  logic [3:0][6:0]  slicer_level;
  logic [3:0][15:0] sync_pattern;
  logic [3:0][11:0] sync_threshold;

  logic            write_pending;
  logic            local_write;
  logic [3:0]      reader_write;
  logic [3:0]      setting_write;
  logic            write_done;
  logic            read_pending;

  logic [31:0]     local_value;
  logic [31:0]     read_local;
  logic [3:0]      read_remote;
  logic [3:0]      read_remote_q;

  // Pending requests. Neither is taken in either reset, which also drops a
  // tile setting that is still waiting for its cfg port.
  assign write_pending = (write_request != write_ack) && !axi_reset && !reset_active;
  assign read_pending = (read_request != read_ack) && !axi_reset && !reset_active;

  // Write enables
  // A local write, unmapped ones included, is performed at once. A tile
  // setting is performed when its reader's port is free at this edge.
  assign local_write = write_pending && !write_tile;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      reader_write[r] = local_write && write_reader[r];
      cfg_req[r] = write_pending && write_tile && write_reader[r];
      setting_write[r] = cfg_req[r] && cfg_ready[r];
    end
  end

  assign write_done = local_write || |setting_write;

  // Tile setting data
  // The reader merges a coefficient with its master copy and writes FREQ under
  // the strobes itself. The other settings are merged here with our copies.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cfg_req_data[r] =
          ({16{write_reader_word[WordLms]}}
           & {13'd0, write_strb[1] ? write_data[14:12] : batch_code[r]})
        | ({16{write_reader_word[WordSlicer]}}
           & {1'b0, write_strb[1] ? write_data[14:8] : slicer_level[r],
              1'b0, write_strb[0] ? write_data[6:0] : slicer_thr[r]})
        | ({16{write_reader_word[WordSyncPattern]}}
           & {write_strb[1] ? write_data[15:8] : sync_pattern[r][15:8],
              write_strb[0] ? write_data[7:0] : sync_pattern[r][7:0]})
        | ({16{write_reader_word[WordSyncThreshold]}}
           & {4'd0, write_strb[1] ? write_data[11:8] : sync_threshold[r][11:8],
              write_strb[0] ? write_data[7:0] : sync_threshold[r][7:0]});
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      freq_we[r] = reader_write[r] && write_reader_word[WordFreq];
    end
  end

  // Actuator enables, held in the actuator control
  assign act_we = local_write && write_global_word[WordActEnable];
  assign act_wdata = write_strb[0] ? write_data[1:0] : act_q;

  // Read data clock gate. The read data changes only on reset or on an edge
  // that performs a pending read. The settings stay on the free clock, since
  // they are placed beside the readers that use them all over the die, and
  // one tree behind one gate left some of them 120 ps late (run P22).
  logic read_clk;

  rdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset_active | read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Write acknowledge
  always_ff @(posedge clk) begin
    if (reset_active || axi_reset) begin
      write_ack <= 1'b0;
    end else if (write_done) begin
      write_ack <= !write_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      write_error <= 1'b0;
    end else if (write_done) begin
      write_error <= !write_mapped;
    end
  end

  // Scratch
  always_ff @(posedge clk) begin
    if (reset_active) begin
      scratch <= 32'd0;
    end else if (local_write && write_global_word[WordScratch]) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strb[b]) begin
          scratch[8 * b +: 8] <= write_data[8 * b +: 8];
        end
      end
    end
  end

  // Loop settings
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        loop_en[r] <= 1'b0;
        kp_shift[r] <= 4'd8;
        ki_shift[r] <= 4'd2;
        pi_delay[r] <= 3'd0;
      end else if (reader_write[r] && write_reader_word[WordTloop]) begin
        if (write_strb[0]) begin
          loop_en[r] <= write_data[0];
          kp_shift[r] <= write_data[7:4];
        end
        if (write_strb[1]) begin
          ki_shift[r] <= write_data[11:8];
          pi_delay[r] <= write_data[14:12];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        gain_en[r] <= 1'b0;
        kg_shift[r] <= 3'd2;
      end else if (reader_write[r] && write_reader_word[WordGloop] && write_strb[0]) begin
        gain_en[r] <= write_data[0];
        kg_shift[r] <= write_data[6:4];
      end
    end
  end

  // LMS settings. The batch code is also a tile setting, so this register is
  // written only when the reader takes it. Codes 6 and 7 are kept as 5, as in
  // the tiles.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        lms_en[r] <= 1'b0;
        step_shift[r] <= 4'd12;
        comp_shift[r] <= 4'd4;
        batch_code[r] <= 3'd0;
      end else if (setting_write[r] && write_reader_word[WordLms]) begin
        if (write_strb[0]) begin
          lms_en[r] <= write_data[0];
          step_shift[r] <= write_data[7:4];
        end
        if (write_strb[1]) begin
          comp_shift[r] <= write_data[11:8];
          batch_code[r] <= write_data[14:13] == 2'b11 ? 3'd5 : write_data[14:12];
        end
      end
    end
  end

  // Copies of the tile settings
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        slicer_thr[r] <= 7'd16;
        slicer_level[r] <= 7'd64;
      end else if (setting_write[r] && write_reader_word[WordSlicer]) begin
        if (write_strb[0]) begin
          slicer_thr[r] <= write_data[6:0];
        end
        if (write_strb[1]) begin
          slicer_level[r] <= write_data[14:8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        sync_pattern[r] <= 16'hE9B3;
      end else if (setting_write[r] && write_reader_word[WordSyncPattern]) begin
        for (int b = 0; b < 2; b++) begin
          if (write_strb[b]) begin
            sync_pattern[r][8 * b +: 8] <= write_data[8 * b +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset_active) begin
        sync_threshold[r] <= 12'd1500;
      end else if (setting_write[r] && write_reader_word[WordSyncThreshold]) begin
        if (write_strb[0]) begin
          sync_threshold[r][7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          sync_threshold[r][11:8] <= write_data[11:8];
        end
      end
    end
  end

  // Registers read here, as an OR of one-hot selected words
  always_comb begin
    local_value = ({32{read_global_word[WordId]}} & IdValue)
                | ({32{read_global_word[WordActEnable]}} & {30'd0, act_q})
                | ({32{read_global_word[WordStatus]}} & {30'd0, act_refill})
                | ({32{read_global_word[WordScratch]}} & scratch);
    for (int r = 0; r < 4; r++) begin
      local_value[14:0] = local_value[14:0]
        | ({15{read_reader[r] & read_reader_word[WordTloop]}}
           & {pi_delay[r], ki_shift[r], kp_shift[r], 3'd0, loop_en[r]})
        | ({15{read_reader[r] & read_reader_word[WordGloop]}}
           & {8'd0, kg_shift[r], 3'd0, gain_en[r]})
        | ({15{read_reader[r] & read_reader_word[WordLms]}}
           & {batch_code[r], comp_shift[r], step_shift[r], 3'd0, lms_en[r]})
        | ({15{read_reader[r] & read_reader_word[WordSlicer]}}
           & {slicer_level[r], 1'b0, slicer_thr[r]});
      local_value[15:0] = local_value[15:0]
        | ({16{read_reader[r] & read_reader_word[WordSyncPattern]}} & sync_pattern[r])
        | ({16{read_reader[r] & read_reader_word[WordSyncThreshold]}} & {4'd0, sync_threshold[r]});
    end
  end

  // PHASE, FREQ, GAIN and the coefficients come from the reader's read stage,
  // which samples them on this same edge.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_remote[r] = read_reader[r] && (read_coef || read_reader_word[WordPhase]
                     || read_reader_word[WordFreq] || read_reader_word[WordGain]);
    end
  end

  assign read_sample = read_pending;

  // Read
  always_ff @(posedge clk) begin
    if (reset_active || axi_reset) begin
      read_ack <= 1'b0;
    end else if (read_pending) begin
      read_ack <= !read_ack;
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset_active) begin
      read_local <= 32'd0;
      read_remote_q <= 4'd0;
      read_error <= 1'b0;
    end else if (read_pending) begin
      read_local <= local_value;
      read_remote_q <= read_remote;
      read_error <= !read_mapped;
    end
  end

  // Read data for the AXI slave, which takes it at the next axi_clk edge
  always_comb begin
    read_data = read_local;
    for (int r = 0; r < 4; r++) begin
      read_data[23:0] = read_data[23:0] | ({24{read_remote_q[r]}} & read_value[r]);
    end
  end

endmodule
