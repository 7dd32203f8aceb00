// ============================================================================
// bank_106_miter.sv  Bank read uses lane 1's last flag only on grant
// ============================================================================
// Two copies of the RTL bank read with shared inputs, except that the last
// flag of lane 1 may differ between them in any cycle where the bank holds
// no grant of lane 1 (grant_valid low or grant_lane other than 1). Reset is
// high in the first cycle, where both start from the same state. Asserted:
// every output and register is equal.

`define SAME(path) (o.path == m.path)

module bank_106_miter (
  input  logic            clk,
  input  logic            rst,
  input  logic            grant_valid,
  input  logic [2:0]      grant_lane,
  input  logic [7:0][6:0] lane_address,
  input  logic [7:0][1:0] lane_slot,
  input  logic [7:0]      lane_first,
  input  logic [7:0]      o_lane_last,
  input  logic [7:0]      m_lane_last,
  input  logic            table_write,
  input  logic [6:0]      table_address,
  input  logic [63:0]     ram_data
);

  logic        o_ram_enable,  m_ram_enable;
  logic        o_ram_write,   m_ram_write;
  logic [6:0]  o_ram_address, m_ram_address;
  logic [7:0]  o_entry_lane,  m_entry_lane;
  logic        o_entry_first, m_entry_first;
  logic        o_entry_last,  m_entry_last;
  logic [15:0] o_entry_value, m_entry_value;
  logic        o_busy,        m_busy;

  pqs_bank_read #(.LANES(8)) o (
    .clk           (clk),
    .rst           (rst),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .lane_address  (lane_address),
    .lane_slot     (lane_slot),
    .lane_first    (lane_first),
    .lane_last     (o_lane_last),
    .table_write   (table_write),
    .table_address (table_address),
    .ram_enable    (o_ram_enable),
    .ram_write     (o_ram_write),
    .ram_address   (o_ram_address),
    .ram_data      (ram_data),
    .entry_lane    (o_entry_lane),
    .entry_first   (o_entry_first),
    .entry_last    (o_entry_last),
    .entry_value   (o_entry_value),
    .busy          (o_busy)
  );

  pqs_bank_read #(.LANES(8)) m (
    .clk           (clk),
    .rst           (rst),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .lane_address  (lane_address),
    .lane_slot     (lane_slot),
    .lane_first    (lane_first),
    .lane_last     (m_lane_last),
    .table_write   (table_write),
    .table_address (table_address),
    .ram_enable    (m_ram_enable),
    .ram_write     (m_ram_write),
    .ram_address   (m_ram_address),
    .ram_data      (ram_data),
    .entry_lane    (m_entry_lane),
    .entry_first   (m_entry_first),
    .entry_last    (m_entry_last),
    .entry_value   (m_entry_value),
    .busy          (m_busy)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_state;

  assign same_state = `SAME(read_valid) && `SAME(read_address) && `SAME(read_slot) && `SAME(read_lane)
                   && `SAME(read_first) && `SAME(read_last) && `SAME(data_valid) && `SAME(data_slot)
                   && `SAME(data_lane) && `SAME(data_first) && `SAME(data_last) && `SAME(entry_lane)
                   && `SAME(entry_first) && `SAME(entry_last) && `SAME(entry_value);

  always_comb begin
    if (first) begin
      assume (rst);
      assume (same_state);
    end
    assume ((o_lane_last & 8'hFD) == (m_lane_last & 8'hFD));
    if (grant_valid && grant_lane == 3'd1) begin
      assume (o_lane_last[1] == m_lane_last[1]);
    end
  end

  always_comb begin
    p_ram_enable  : assert (o_ram_enable == m_ram_enable);
    p_ram_write   : assert (o_ram_write == m_ram_write);
    p_ram_address : assert (o_ram_address == m_ram_address);
    p_entry_lane  : assert (o_entry_lane == m_entry_lane);
    p_entry_first : assert (o_entry_first == m_entry_first);
    p_entry_last  : assert (o_entry_last == m_entry_last);
    p_entry_value : assert (o_entry_value == m_entry_value);
    p_busy        : assert (o_busy == m_busy);
    p_same_state  : assert (same_state);
  end

endmodule
