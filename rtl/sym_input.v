// Symbol input on the west edge.
// We apply the framing rules to the port inputs and register the symbol word
// with its step controls at the input edge (E). The step index, the frame end
// and the frame's enable and bypass then follow the decisions to the survivor
// banks and the reorder through a delay that meets the tiles' decision
// registers at E+4. The error counters and the core side of the counter
// handshake live here too, next to the events they count.
module sym_input #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               rst_n,

  input  wire [8*LANES-1:0] sym_data,
  input  wire               sym_valid,
  input  wire               sym_first,

  // fabric domain, levels
  input  wire               ctrl_enable,
  input  wire               ctrl_bypass,
  input  wire               count_request,
  input  wire               count_clear,
  input  wire               count_select,
  output reg                count_acknowledge,
  output reg  [15:0]        count_snapshot,

  // to the branch-metric units, edge E
  output reg  [8*LANES-1:0] step_data,
  output reg                step_valid,
  output reg                step_first,

  // to the survivor banks and the reorder, edge E+4
  output wire               bank_valid,
  output wire [7:0]         bank_index,
  output wire               bank_last,
  output wire               bank_enable,
  output wire               bank_bypass
);

  // Ignore windows after reset. The synchronized reset releases at edge 2,
  // and five more edges give the control pair time to load, so the first
  // symbol taken is the one sampled at edge 8. A counter request is first
  // taken at edge 19, by when the fabric side has withdrawn any request that
  // it raised before it saw the reset, however short the reset pulse.
  reg [4:0] warmup_count;
  reg       accepting;
  reg       requests_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      warmup_count <= 5'd0;
      accepting <= 1'b0;
      requests_open <= 1'b0;
    end else if (!requests_open) begin
      warmup_count <= warmup_count + 5'd1;
      if (warmup_count == 5'd4) begin
        accepting <= 1'b1;
      end
      if (warmup_count == 5'd15) begin
        requests_open <= 1'b1;
      end
    end
  end

  // Enable and bypass
  wire enable_sync;
  wire bypass_sync;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  sync_2ff u_bypass_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_bypass),
    .q     (bypass_sync)
  );

  // A new pair is taken only after it has been steady for two cycles, so a
  // write of both bits is never seen half done.
  reg enable_seen;
  reg bypass_seen;
  reg enable_applied;
  reg bypass_applied;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      bypass_seen <= 1'b0;
      enable_applied <= 1'b0;
      bypass_applied <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
      bypass_seen <= bypass_sync;
      if (enable_sync == enable_seen && bypass_sync == bypass_seen) begin
        enable_applied <= enable_sync;
        bypass_applied <= bypass_sync;
      end
    end
  end

  // Framing
  reg       frame_open;
  reg [7:0] step_count;
  reg       frame_enable;
  reg       frame_bypass;

  wire take = accepting & sym_valid;
  wire opens = take & sym_first;
  wire continues = take & ~sym_first & frame_open;
  wire completes = continues & (step_count == 8'd255);
  wire drops = opens & frame_open;
  wire orphan = take & ~sym_first & ~frame_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      step_count <= 8'd0;
      frame_enable <= 1'b0;
      frame_bypass <= 1'b0;
    end else if (opens) begin
      frame_open <= 1'b1;
      step_count <= 8'd1;
      frame_enable <= enable_applied;
      frame_bypass <= bypass_applied;
    end else if (continues) begin
      frame_open <= ~completes;
      step_count <= step_count + 8'd1;
    end
  end

  // Input registers, edge E
  reg [7:0] step_index;
  reg       step_last;
  reg       short_event;
  reg       orphan_event;

  always @(posedge clk) begin
    step_data <= sym_data;
    step_index <= sym_first ? 8'd0 : step_count;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      short_event <= 1'b0;
      orphan_event <= 1'b0;
    end else begin
      step_valid <= opens | continues;
      step_first <= opens;
      step_last <= completes;
      short_event <= drops;
      orphan_event <= orphan;
    end
  end

  // Delay to the decision registers, edges E+1 to E+4. The frame's enable and
  // bypass are picked up at E+1, before a frame that opens at E+1 changes them.
  reg [3:0]  valid_delay;
  reg [3:0]  last_delay;
  reg [31:0] index_delay;
  reg [3:0]  enable_delay;
  reg [3:0]  bypass_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= 4'd0;
      last_delay <= 4'd0;
    end else begin
      valid_delay <= {valid_delay[2:0], step_valid};
      last_delay <= {last_delay[2:0], step_last};
    end
  end

  always @(posedge clk) begin
    index_delay <= {index_delay[23:0], step_index};
    enable_delay <= {enable_delay[2:0], frame_enable};
    bypass_delay <= {bypass_delay[2:0], frame_bypass};
  end

  assign bank_valid = valid_delay[3];
  assign bank_last = last_delay[3];
  assign bank_index = index_delay[31:24];
  assign bank_enable = enable_delay[3];
  assign bank_bypass = bypass_delay[3];

  // Counter handshake, core side (four-phase). Requests wait for their
  // ignore window, by which time a request left over from before a core reset
  // has been withdrawn by the fabric side.
  wire request_sync;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_request),
    .q     (request_sync)
  );

  wire request_new = requests_open & request_sync & ~count_acknowledge;
  wire clear_now = request_new & count_clear;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_acknowledge <= 1'b0;
    end else if (request_new) begin
      count_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      count_acknowledge <= 1'b0;
    end
  end

  // Error counters
  reg [15:0] short_count;
  reg [15:0] orphan_count;

  always @(posedge clk) begin
    if (request_new && !count_clear) begin
      count_snapshot <= count_select ? orphan_count : short_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear_now) begin
      short_count <= 16'd0;
    end else if (short_event && short_count != 16'hffff) begin
      short_count <= short_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear_now) begin
      orphan_count <= 16'd0;
    end else if (orphan_event && orphan_count != 16'hffff) begin
      orphan_count <= orphan_count + 16'd1;
    end
  end

endmodule
