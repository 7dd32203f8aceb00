// ============================================================================
// pqs_distance_unit.sv  Subvector squared distance and quantization
// ============================================================================

module pqs_distance_unit (
  input  logic         clk,
  input  logic [127:0] sram_word,
  input  logic [127:0] query_beat,
  input  logic [6:2]   stage_valid,
  input  logic         field_first,
  input  logic [1:0]   field_phase,
  input  logic [1:0]   shift,
  output logic [15:0]  entry
);

  logic [95:0]  rest_fields;
  logic [31:0]  centroid;
  logic [31:0]  subvector;
  logic [7:0]   magnitude [4];
  logic [15:0]  square    [4];
  logic [16:0]  pair_sum  [2];
  logic [17:0]  distance;
  logic [17:0]  shifted;

  // --------------------------------------------------------------------------
  // Field select
  // --------------------------------------------------------------------------

  // The SRAM word is taken whole in the cycle after the read, because the
  // macro's output is not guaranteed while ce is low.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      if (field_first) begin
        centroid    <= sram_word[31:0];
        rest_fields <= sram_word[127:32];
      end else begin
        centroid    <= rest_fields[31:0];
        rest_fields <= {32'd0, rest_fields[95:32]};
      end
      subvector <= query_beat[32*field_phase +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Difference magnitudes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_dimension
    logic signed [8:0] difference;

    assign difference = $signed({subvector[8*i+7], subvector[8*i +: 8]}) - $signed({centroid[8*i+7], centroid[8*i +: 8]});

    always_ff @(posedge clk) begin
      if (stage_valid[3]) begin
        magnitude[i] <= difference[8] ? 8'(-difference) : difference[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[4]) begin
        square[i] <= magnitude[i] * magnitude[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      pair_sum[0] <= {1'b0, square[0]} + {1'b0, square[1]};
      pair_sum[1] <= {1'b0, square[2]} + {1'b0, square[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      distance <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Quantization
  // --------------------------------------------------------------------------

  assign shifted = distance >> shift;
  assign entry   = (shifted[17:16] != 2'd0) ? 16'hFFFF : shifted[15:0];

endmodule
