// Detector port of one reader: delayed equalized word and qualified strobes
module rdc_detector_out (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        run,
  input  logic        refill,
  input  logic [23:0] eq_sample,
  input  logic        sync_found,
  input  logic [1:0]  sync_index,
  output logic [23:0] det_data,
  output logic        det_valid,
  output logic        det_sync,
  output logic [1:0]  det_sync_phase
);

  // The word leaves the tiles six edges before the port. The delay lines it
  // up with the sync decision, which needs the next word's metrics.
  localparam int DataDelay = 6;

  logic [23:0] data_delay [DataDelay];
  logic        output_en;

  // Equalized word delay
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < DataDelay; i++) begin
        data_delay[i] <= '0;
      end
    end else begin
      data_delay[0] <= eq_sample;
      for (int i = 1; i < DataDelay; i++) begin
        data_delay[i] <= data_delay[i-1];
      end
    end
  end

  assign det_data = data_delay[DataDelay-1];

  // Valid and sync strobes
  assign output_en = run & ~refill & ~reset;

  always_ff @(posedge clk) begin
    det_valid <= output_en;
    det_sync <= output_en & sync_found;
    det_sync_phase <= (output_en & sync_found) ? sync_index : 2'd0;
  end

endmodule
