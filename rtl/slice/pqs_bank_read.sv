// ============================================================================
// pqs_bank_read.sv  Bank address register, SRAM port and slot select
// ============================================================================

module pqs_bank_read #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  grant_valid,
  input  logic [2:0]            grant_lane,
  input  logic [LANES-1:0][6:0] lane_address,
  input  logic [LANES-1:0][1:0] lane_slot,
  input  logic [LANES-1:0]      lane_first,
  input  logic [LANES-1:0]      lane_last,

  input  logic                  table_write,
  input  logic [6:0]            table_address,

  output logic                  ram_enable,
  output logic                  ram_write,
  output logic [6:0]            ram_address,
  input  logic [63:0]           ram_data,

  output logic [LANES-1:0]      entry_lane,
  output logic                  entry_first,
  output logic                  entry_last,
  output logic [15:0]           entry_value,

  output logic                  busy
);

  logic [6:0] select_address;
  logic [1:0] select_slot;
  logic       select_first;
  logic       select_last;

  logic       read_valid;
  logic [6:0] read_address;
  logic [1:0] read_slot;
  logic [2:0] read_lane;
  logic       read_first;
  logic       read_last;

  logic       data_valid;
  logic [1:0] data_slot;
  logic [2:0] data_lane;
  logic       data_first;
  logic       data_last;

  // --------------------------------------------------------------------------
  // Stage 3: the granted lane's request, registered at the bank
  // --------------------------------------------------------------------------

  always_comb begin
    select_address = '0;
    select_slot    = '0;
    select_first   = 1'b0;
    select_last    = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (grant_lane == 3'(l)) begin
        select_address = lane_address[l];
        select_slot    = lane_slot[l];
        select_first   = lane_first[l];
        select_last    = lane_last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_address <= select_address;
      read_slot    <= select_slot;
      read_lane    <= grant_lane;
      read_first   <= select_first;
      read_last    <= select_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: SRAM read, shared with the table write
  // --------------------------------------------------------------------------

  assign ram_enable  = read_valid || table_write;
  assign ram_write   = table_write;
  assign ram_address = table_write ? table_address : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_slot  <= read_slot;
      data_lane  <= read_lane;
      data_first <= read_first;
      data_last  <= read_last;
    end
  end

  // Slot select. The lane goes out one-hot, all zero when no entry, which
  // takes the lane compare out of the crossbar and accumulation cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_lane <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        entry_lane[l] <= data_valid && data_lane == 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      entry_first <= data_first;
      entry_last  <= data_last;
      entry_value <= ram_data[16*data_slot +: 16];
    end
  end

  assign busy = read_valid || data_valid || entry_lane != '0;

  a_no_read_on_write : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_valid && table_write));

endmodule
