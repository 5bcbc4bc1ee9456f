// Core reset as seen from another clock, for a ready flag. A low pulse on
// async_rst_n clears hold_n at once and holds it low until the first clk edge
// after the pulse, so a pulse that falls between two edges is not lost. Both
// edges of hold_n then pass through a two-flop synchronizer: the output falls
// two clk edges after the pulse begins and rises three after it ends, and
// changes only just after a clk edge.
module ready_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire ready
);

  reg hold_n;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      hold_n <= 1'b0;
    end else begin
      hold_n <= 1'b1;
    end
  end

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hold_n),
    .q     (ready)
  );

endmodule
