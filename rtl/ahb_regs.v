// AHB-Lite register slave in the fabric domain.
// CTRL and STATUS complete with no wait state. Counter reads and clears are
// passed to the core through a four-phase request and acknowledge handshake,
// with wait states until the acknowledge returns. core_ready, the core reset
// as the slave sees it, comes synchronized to clk.
module ahb_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  input  wire        core_ready,
  output reg         ctrl_enable,
  output reg         ctrl_bypass,

  // counter handshake with the core domain
  output reg         count_request,
  output reg         count_clear,
  output reg         count_select,
  input  wire        count_acknowledge,
  input  wire [15:0] count_snapshot
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CLEAR_DATA = 3'd1;
  localparam [2:0] SETTLE = 3'd2;
  localparam [2:0] REQUEST = 3'd3;
  localparam [2:0] FINISH = 3'd4;
  localparam [2:0] ERROR_FIRST = 3'd5;
  localparam [2:0] ERROR_LAST = 3'd6;

  localparam [1:0] READ_NONE = 2'd0;
  localparam [1:0] READ_CTRL = 2'd1;
  localparam [1:0] READ_STATUS = 2'd2;
  localparam [1:0] READ_COUNTER = 2'd3;

  // Address phase decode
  wire take = hsel & hready & htrans[1];
  wire word_size = (hsize == 3'b010);
  wire at_ctrl = (haddr == 12'h000);
  wire at_status = (haddr == 12'h004);
  wire at_short = (haddr == 12'h008);
  wire at_orphan = (haddr == 12'h00c);
  wire at_clear = (haddr == 12'h010);
  wire at_counter = at_short | at_orphan;
  wire known = at_ctrl | at_status | at_counter | at_clear;
  wire read_only = at_status | at_counter;
  wire refused = ~word_size | ~known | (hwrite & read_only) | (~hwrite & at_counter & ~core_ready);

  // The acknowledge synchronizer has no reset, so that after a fabric reset
  // it still shows the core's true acknowledge.
  wire acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (count_acknowledge),
    .q     (acknowledge_sync)
  );

  // A request may start only when the last one has settled. After a fabric
  // reset, or while the core is in reset, we also wait four cycles, so that an
  // acknowledge still on its way from before is seen and has fallen again.
  reg [2:0] settle_count;

  always @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      settle_count <= 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  wire can_request = ~acknowledge_sync & (settle_count == 3'd0);

  // Transfer state. The core reads count_clear and count_select with a
  // request and has no flop of its own for them, so they change only at the
  // edge that raises count_request, and a fabric reset leaves them alone: a
  // request abandoned by the reset may still be acted on. can_request holds
  // the next request back until the last one has settled.
  reg [2:0]  state;
  reg [1:0]  read_kind;
  reg        ctrl_write;
  reg        ready_at_address;
  reg        want_select;
  reg [15:0] read_data;

  wire accepting = (state == IDLE) | (state == FINISH) | (state == ERROR_LAST);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_kind <= READ_NONE;
      ctrl_write <= 1'b0;
      ready_at_address <= 1'b0;
      want_select <= 1'b0;
      count_request <= 1'b0;
    end else begin
      case (state)
        IDLE, FINISH, ERROR_LAST: begin
          ctrl_write <= take & ~refused & hwrite & at_ctrl;
          read_kind <= READ_NONE;
          state <= IDLE;
          if (take && refused) begin
            state <= ERROR_FIRST;
          end else if (take && hwrite && at_clear) begin
            ready_at_address <= core_ready;
            state <= CLEAR_DATA;
          end else if (take && !hwrite && at_counter) begin
            read_kind <= READ_COUNTER;
            want_select <= at_orphan;
            if (can_request) begin
              count_clear <= 1'b0;
              count_select <= at_orphan;
            end
            count_request <= can_request;
            state <= can_request ? REQUEST : SETTLE;
          end else if (take && !hwrite && at_ctrl) begin
            read_kind <= READ_CTRL;
          end else if (take && !hwrite && at_status) begin
            read_kind <= READ_STATUS;
          end
        end

        // The clear bit is only seen in the data phase, so a COUNT_CLEAR
        // write always takes one wait state.
        CLEAR_DATA: begin
          if (!hwdata[0]) begin
            state <= FINISH;
          end else if (!core_ready || !ready_at_address) begin
            state <= ERROR_FIRST;
          end else begin
            if (can_request) begin
              count_clear <= 1'b1;
            end
            count_request <= can_request;
            state <= can_request ? REQUEST : SETTLE;
          end
        end

        SETTLE: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (can_request) begin
            count_clear <= (read_kind != READ_COUNTER);
            count_select <= want_select;
            count_request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            count_request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            count_request <= 1'b0;
            state <= FINISH;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The snapshot is held by the core until the next request, which cannot
  // start before this one has settled.
  always @(posedge clk) begin
    if (state == REQUEST && acknowledge_sync) begin
      read_data <= count_snapshot;
    end
  end

  // CTRL takes the write data at the end of the data phase.
  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bypass <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_enable <= hwdata[0];
      ctrl_bypass <= hwdata[1];
    end
  end

  // Response
  wire in_finish = (state == FINISH);
  wire in_idle = (state == IDLE);

  assign hreadyout = accepting;
  assign hresp = (state == ERROR_FIRST) | (state == ERROR_LAST);

  assign hrdata = (in_idle && read_kind == READ_CTRL) ? {30'd0, ctrl_bypass, ctrl_enable} :
                  (in_idle && read_kind == READ_STATUS) ? {31'd0, core_ready} :
                  (in_finish && read_kind == READ_COUNTER) ? {16'd0, read_data} :
                  32'd0;

endmodule
