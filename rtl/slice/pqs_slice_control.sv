// ============================================================================
// pqs_slice_control.sv  Query start, end of list and idle
// ============================================================================

module pqs_slice_control (
  input  logic clk,
  input  logic rst,
  input  logic ctl_start,
  input  logic ctl_end,
  input  logic busy,
  output logic ctl_idle,
  output logic present
);

  logic end_seen;
  logic idle_next;

  always_ff @(posedge clk) begin
    if (rst || ctl_start) begin
      end_seen <= 1'b0;
    end else if (ctl_end) begin
      end_seen <= 1'b1;
    end
  end

  // Idle once the end has come and nothing is left in any stage
  assign idle_next = !ctl_start && (ctl_idle || (end_seen && !busy));

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_idle <= 1'b1;
    end else begin
      ctl_idle <= idle_next;
    end
  end

  assign present = idle_next;

endmodule
