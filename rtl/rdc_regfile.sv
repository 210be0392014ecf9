// Register file on clk. We take a write or read request from the AXI slave
// while its toggle differs from our acknowledge, with the address already
// decoded. Local registers are written at once. A tile setting is offered to
// its reader as a cfg request and written on the edge the reader acknowledges
// it, which waits while the reader's LMS update has the cfg port.
module rdc_regfile (
  input  logic             clk,
  input  logic             reset_active,
  input  logic             axi_reset,

  // AXI slave
  input  logic             write_request,
  input  logic             write_global,
  input  logic [3:0]       write_reader,
  input  logic [3:0]       write_word,
  input  logic             write_coef,
  input  logic             write_mapped,
  input  logic             write_tile,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strb,
  output logic             write_ack,
  output logic             write_error,
  input  logic             read_request,
  input  logic             read_global,
  input  logic [3:0]       read_reader,
  input  logic [3:0]       read_word,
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

  // Frequency integrator writes
  output logic [3:0]       freq_we,
  output logic [3:0][23:0] freq_wdata,

  // Tile settings and coefficient master copies
  output logic [3:0]       cfg_req,
  output logic [3:0][4:0]  cfg_req_addr,
  output logic [3:0][15:0] cfg_req_data,
  input  logic [3:0]       cfg_req_ack,
  output logic [3:0][3:0]  coef_rd_tap,
  input  logic [3:0][9:0]  coef_rd_data,

  // Loop state
  input  logic [3:0][23:0] phase_acc,
  input  logic [3:0][23:0] freq,
  input  logic [3:0][17:0] gain_int
);

  localparam logic [31:0] IdValue = 32'h5244_4301;

  localparam logic [3:0] WordId = 4'd0;
  localparam logic [3:0] WordActEnable = 4'd1;
  localparam logic [3:0] WordStatus = 4'd2;
  localparam logic [3:0] WordScratch = 4'd3;

  localparam logic [3:0] WordTloop = 4'd0;
  localparam logic [3:0] WordGloop = 4'd1;
  localparam logic [3:0] WordLms = 4'd2;
  localparam logic [3:0] WordSlicer = 4'd3;
  localparam logic [3:0] WordSyncPattern = 4'd4;
  localparam logic [3:0] WordSyncThreshold = 4'd5;
  localparam logic [3:0] WordPhase = 4'd6;
  localparam logic [3:0] WordFreq = 4'd7;
  localparam logic [3:0] WordGain = 4'd8;

  // Registers kept here
  logic [31:0]      scratch;
  logic [3:0][2:0]  batch_code;
  logic [3:0][6:0]  slicer_thr;
  logic [3:0][6:0]  slicer_level;
  logic [3:0][15:0] sync_pattern;
  logic [3:0][11:0] sync_threshold;

  logic            write_pending;
  logic            write_done;
  logic            write_reader_register;
  logic [4:0]      write_cfg_addr;
  logic            global_write;
  logic [3:0]      reader_write;
  logic            read_pending;

  logic [15:0][31:0]      global_words;
  logic [3:0][15:0][31:0] reader_words;
  logic [31:0]            read_value;

  // Pending requests. Neither is taken in either reset, which also drops a
  // tile setting that is still waiting for its cfg port.
  assign write_pending = (write_request != write_ack) && !axi_reset && !reset_active;
  assign read_pending = (read_request != read_ack) && !axi_reset && !reset_active;

  // Settings that live in the tiles
  assign write_reader_register = write_mapped && !write_global && !write_coef;

  always_comb begin
    if (write_coef) begin
      write_cfg_addr = {1'b0, write_word};
    end else begin
      case (write_word)
        WordSlicer: write_cfg_addr = 5'd16;
        WordSyncPattern: write_cfg_addr = 5'd17;
        WordSyncThreshold: write_cfg_addr = 5'd18;
        default: write_cfg_addr = 5'd19;
      endcase
    end
  end

  // Master copy read port, shared by the write merge and the read
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      coef_rd_tap[r] = write_pending ? write_word : read_word;
    end
  end

  // Tile settings go through the reader's cfg request. The data carries the
  // whole setting, so bytes without a strobe come from our copy or from the
  // reader's master copy.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cfg_req[r] = write_pending && write_tile && write_reader[r];
      cfg_req_addr[r] = write_cfg_addr;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (write_coef) begin
        cfg_req_data[r][15:10] = 6'd0;
        cfg_req_data[r][9:8] = write_strb[1] ? write_data[9:8] : coef_rd_data[r][9:8];
        cfg_req_data[r][7:0] = write_strb[0] ? write_data[7:0] : coef_rd_data[r][7:0];
      end else begin
        case (write_word)
          WordSlicer: begin
            cfg_req_data[r][15:8] = {1'b0, write_strb[1] ? write_data[14:8] : slicer_level[r]};
            cfg_req_data[r][7:0] = {1'b0, write_strb[0] ? write_data[6:0] : slicer_thr[r]};
          end
          WordSyncPattern: begin
            cfg_req_data[r][15:8] = write_strb[1] ? write_data[15:8] : sync_pattern[r][15:8];
            cfg_req_data[r][7:0] = write_strb[0] ? write_data[7:0] : sync_pattern[r][7:0];
          end
          WordSyncThreshold: begin
            cfg_req_data[r][15:8] = {4'd0, write_strb[1] ? write_data[11:8] : sync_threshold[r][11:8]};
            cfg_req_data[r][7:0] = write_strb[0] ? write_data[7:0] : sync_threshold[r][7:0];
          end
          default: begin
            cfg_req_data[r][15:8] = 8'd0;
            cfg_req_data[r][7:0] = {5'd0, write_strb[1] ? write_data[14:12] : batch_code[r]};
          end
        endcase
      end
    end
  end

  // A write is performed when it is local, or when its reader takes the
  // tile setting on this edge
  assign write_done = write_pending && (!write_tile || |(cfg_req & cfg_req_ack));
  assign global_write = write_done && write_global && write_mapped;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      reader_write[r] = write_done && write_reader[r] && write_reader_register;
    end
  end

  // Frequency integrator, written in the reader
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      freq_we[r] = reader_write[r] && write_word == WordFreq;
      for (int b = 0; b < 3; b++) begin
        freq_wdata[r][8 * b +: 8] = write_strb[b] ? write_data[8 * b +: 8] : freq[r][8 * b +: 8];
      end
    end
  end

  // Actuator enables, held in the actuator control
  assign act_we = global_write && write_word == WordActEnable;
  assign act_wdata = write_strb[0] ? write_data[1:0] : act_q;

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
    end else if (global_write && write_word == WordScratch) begin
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
      end else if (reader_write[r] && write_word == WordTloop) begin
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
      end else if (reader_write[r] && write_word == WordGloop && write_strb[0]) begin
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
      end else if (reader_write[r] && write_word == WordLms) begin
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
      end else if (reader_write[r] && write_word == WordSlicer) begin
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
      end else if (reader_write[r] && write_word == WordSyncPattern) begin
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
      end else if (reader_write[r] && write_word == WordSyncThreshold) begin
        if (write_strb[0]) begin
          sync_threshold[r][7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          sync_threshold[r][11:8] <= write_data[11:8];
        end
      end
    end
  end

  // Register words as read
  always_comb begin
    global_words = '0;
    global_words[WordId] = IdValue;
    global_words[WordActEnable] = {30'd0, act_q};
    global_words[WordStatus] = {30'd0, act_refill};
    global_words[WordScratch] = scratch;
  end

  always_comb begin
    reader_words = '0;
    for (int r = 0; r < 4; r++) begin
      reader_words[r][WordTloop] = {17'd0, pi_delay[r], ki_shift[r], kp_shift[r], 3'd0, loop_en[r]};
      reader_words[r][WordGloop] = {25'd0, kg_shift[r], 3'd0, gain_en[r]};
      reader_words[r][WordLms] = {17'd0, batch_code[r], comp_shift[r], step_shift[r], 3'd0, lms_en[r]};
      reader_words[r][WordSlicer] = {17'd0, slicer_level[r], 1'b0, slicer_thr[r]};
      reader_words[r][WordSyncPattern] = {16'd0, sync_pattern[r]};
      reader_words[r][WordSyncThreshold] = {20'd0, sync_threshold[r]};
      reader_words[r][WordPhase] = {8'd0, phase_acc[r]};
      reader_words[r][WordFreq] = {8'd0, freq[r]};
      reader_words[r][WordGain] = {14'd0, gain_int[r]};
    end
  end

  // Read
  always_comb begin
    read_value = read_global ? global_words[read_word] : 32'd0;
    for (int r = 0; r < 4; r++) begin
      if (read_reader[r] && read_coef) begin
        read_value = {22'd0, coef_rd_data[r]};
      end else if (read_reader[r]) begin
        read_value = reader_words[r][read_word];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active || axi_reset) begin
      read_ack <= 1'b0;
    end else if (read_pending) begin
      read_ack <= !read_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      read_data <= 32'd0;
      read_error <= 1'b0;
    end else if (read_pending) begin
      read_data <= read_mapped ? read_value : 32'd0;
      read_error <= !read_mapped;
    end
  end

endmodule
