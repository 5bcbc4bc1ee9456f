// Motueka-TSD trellis shaping decoder, top level
module motueka_tsd #(
  parameter LANES = 16
) (
  input  wire               core_clk,
  input  wire               core_rst_n,
  input  wire               fabric_clk,
  input  wire               fabric_rst_n,

  // symbols, west edge
  input  wire [8*LANES-1:0] sym_data,
  input  wire               sym_valid,
  input  wire               sym_first,

  // labels, east edge
  output wire [2*LANES-1:0] lab_data,
  output wire               lab_valid,
  output wire               lab_first,

  // AHB-Lite, north edge
  input  wire               ahb_hsel,
  input  wire [11:0]        ahb_haddr,
  input  wire [1:0]         ahb_htrans,
  input  wire               ahb_hwrite,
  input  wire [2:0]         ahb_hsize,
  input  wire [2:0]         ahb_hburst,
  input  wire [3:0]         ahb_hprot,
  input  wire               ahb_hmastlock,
  input  wire               ahb_hready,
  input  wire [31:0]        ahb_hwdata,
  output wire [31:0]        ahb_hrdata,
  output wire               ahb_hreadyout,
  output wire               ahb_hresp,

  // scan, stitched by the layout flow
  input  wire               scan_en,
  input  wire [16:0]        scan_in,
  output wire [16:0]        scan_out
);

  localparam BM_WIDTH = 32 * LANES;
  localparam PM_WIDTH = 26 * LANES;
  localparam DEC_WIDTH = 4 * LANES;

  // Path metric bits routed between tiles. Every branch metric and start
  // metric is a multiple of 16 (Motueka-TSD plan, section Branch and path
  // metrics), so bits 3:0 of every path metric are zero at this level. The
  // top ties a tile's bits 3:0 low instead of wiring them from the sending
  // tile, which takes 3,840 of the 12,480 bits off the routes between tiles;
  // the sending tile's bits 3:0 stay unloaded. Each 13-bit metric keeps bits
  // 12:4.
  localparam [12:0] PM_ROUTED = 13'h1ff0;
  localparam [PM_WIDTH-1:0] PM_KEEP = {2*LANES{PM_ROUTED}};

  // Branch-metric unit of each tile position, from the floorplan's tile
  // order. Band A serves rows 0 and 1, band B rows 2 and 3, one copy a half.
  function integer tile_quadrant;
    input integer tile;
    begin
      case (tile)
        10, 5, 13, 11: tile_quadrant = 0;
        4, 2, 6, 9: tile_quadrant = 1;
        14, 7, 15, 0: tile_quadrant = 2;
        default: tile_quadrant = 3;
      endcase
    end
  endfunction

  // Label {c1, c2} of butterfly k from its even predecessor
  function [1:0] tile_label;
    input integer tile;
    begin
      tile_label[1] = tile[4] ^ tile[3] ^ tile[2];
      tile_label[0] = tile[3] ^ tile[2] ^ tile[0];
    end
  endfunction

  // Slots 0 to 3 carry labels L, L^3, L^2 and L^1.
  function [1:0] slot_flip;
    input integer slot;
    begin
      slot_flip = 2'd0 - slot[1:0];
    end
  endfunction

  // Resets. core_ready is the fabric domain's view of the core reset: every
  // core reset pulse makes it fall, and both of its edges are synchronized to
  // fabric_clk, so the slave and STATUS take it as a fabric signal.
  wire core_reset_n;
  wire core_ready;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  ready_sync u_core_ready (
    .clk         (fabric_clk),
    .async_rst_n (core_rst_n),
    .ready       (core_ready)
  );

  // Registers
  wire        ctrl_enable;
  wire        ctrl_bypass;
  wire        count_request;
  wire        count_clear;
  wire        count_select;
  wire        count_acknowledge;
  wire [15:0] count_snapshot;

  ahb_regs u_regs (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hready            (ahb_hready),
    .hwdata            (ahb_hwdata),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .core_ready        (core_ready),
    .ctrl_enable       (ctrl_enable),
    .ctrl_bypass       (ctrl_bypass),
    .count_request     (count_request),
    .count_clear       (count_clear),
    .count_select      (count_select),
    .count_acknowledge (count_acknowledge),
    .count_snapshot    (count_snapshot)
  );

  // Symbol input
  wire [8*LANES-1:0] step_data;
  wire               step_valid;
  wire               step_first;
  wire               bank_valid;
  wire [7:0]         bank_index;
  wire               bank_last;
  wire               bank_enable;
  wire               bank_bypass;

  sym_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sym_data          (sym_data),
    .sym_valid         (sym_valid),
    .sym_first         (sym_first),
    .ctrl_enable       (ctrl_enable),
    .ctrl_bypass       (ctrl_bypass),
    .count_request     (count_request),
    .count_clear       (count_clear),
    .count_select      (count_select),
    .count_acknowledge (count_acknowledge),
    .count_snapshot    (count_snapshot),
    .step_data         (step_data),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .bank_valid        (bank_valid),
    .bank_index        (bank_index),
    .bank_last         (bank_last),
    .bank_enable       (bank_enable),
    .bank_bypass       (bank_bypass)
  );

  // Tile wiring
  wire [4*BM_WIDTH-1:0]   quadrant_metric;
  wire [3:0]              quadrant_valid;
  wire [3:0]              quadrant_first;
  wire [16*BM_WIDTH-1:0]  tile_metric;
  wire [15:0]             tile_step;
  wire [15:0]             tile_first;
  wire [16*PM_WIDTH-1:0]  tile_pm_even;
  wire [16*PM_WIDTH-1:0]  tile_pm_odd;
  wire [16*PM_WIDTH-1:0]  tile_pm_lo;
  wire [16*PM_WIDTH-1:0]  tile_pm_hi;
  wire [16*DEC_WIDTH-1:0] tile_decision;
  wire [64*LANES-1:0]     pair_decision;

  genvar tile;
  genvar lane;
  genvar slot;
  generate
    for (tile = 0; tile < 16; tile = tile + 1) begin : g_tile
      localparam integer QUADRANT = tile_quadrant(tile);
      localparam [1:0] LABEL = tile_label(tile);

      assign tile_step[tile] = quadrant_valid[QUADRANT];
      assign tile_first[tile] = quadrant_first[QUADRANT];

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
          localparam [1:0] SLOT_LABEL = LABEL ^ slot_flip(slot);
          assign tile_metric[tile*BM_WIDTH + 32*lane + 8*slot +: 8] = quadrant_metric[QUADRANT*BM_WIDTH + 32*lane + 8*SLOT_LABEL +: 8];
        end

        // States k, k+16, k+32 and k+48 into the lane pair's word
        assign pair_decision[64*lane + tile] = tile_decision[tile*DEC_WIDTH + 4*lane];
        assign pair_decision[64*lane + tile + 16] = tile_decision[tile*DEC_WIDTH + 4*lane + 1];
        assign pair_decision[64*lane + tile + 32] = tile_decision[tile*DEC_WIDTH + 4*lane + 2];
        assign pair_decision[64*lane + tile + 48] = tile_decision[tile*DEC_WIDTH + 4*lane + 3];
      end

      // Tile j takes states 2j, 2j+1, 2j+32 and 2j+33 from tiles 2j and 2j+1
      // (lower half) or 2j-16 and 2j-15 (upper half).
      if (tile < 8) begin : g_from_lo
        assign tile_pm_even[tile*PM_WIDTH +: PM_WIDTH] = tile_pm_lo[(2*tile)*PM_WIDTH +: PM_WIDTH] & PM_KEEP;
        assign tile_pm_odd[tile*PM_WIDTH +: PM_WIDTH] = tile_pm_lo[(2*tile+1)*PM_WIDTH +: PM_WIDTH] & PM_KEEP;
      end else begin : g_from_hi
        assign tile_pm_even[tile*PM_WIDTH +: PM_WIDTH] = tile_pm_hi[(2*tile-16)*PM_WIDTH +: PM_WIDTH] & PM_KEEP;
        assign tile_pm_odd[tile*PM_WIDTH +: PM_WIDTH] = tile_pm_hi[(2*tile-15)*PM_WIDTH +: PM_WIDTH] & PM_KEEP;
      end
    end
  endgenerate

  // The lists of banks and tracebacks below are written for 16 lanes.
  wire [64*LANES-1:0] pair_word;
  wire [LANES/2-1:0]  pair_start;
  wire [2*LANES-1:0]  trace_label;

  // Branch-metric units: 0 band A west, 1 band A east, 2 band B west, 3 band B east
  bmu #(
    .LANES (LANES)
  ) u_bmu_0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .step_data     (step_data),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .branch_metric (quadrant_metric[0*BM_WIDTH +: BM_WIDTH]),
    .metric_valid  (quadrant_valid[0]),
    .metric_first  (quadrant_first[0])
  );

  bmu #(
    .LANES (LANES)
  ) u_bmu_1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .step_data     (step_data),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .branch_metric (quadrant_metric[1*BM_WIDTH +: BM_WIDTH]),
    .metric_valid  (quadrant_valid[1]),
    .metric_first  (quadrant_first[1])
  );

  bmu #(
    .LANES (LANES)
  ) u_bmu_2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .step_data     (step_data),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .branch_metric (quadrant_metric[2*BM_WIDTH +: BM_WIDTH]),
    .metric_valid  (quadrant_valid[2]),
    .metric_first  (quadrant_first[2])
  );

  bmu #(
    .LANES (LANES)
  ) u_bmu_3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .step_data     (step_data),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .branch_metric (quadrant_metric[3*BM_WIDTH +: BM_WIDTH]),
    .metric_valid  (quadrant_valid[3]),
    .metric_first  (quadrant_first[3])
  );

  // ACS tiles
  acs_tile u_tile_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[0]),
    .ctl_first  (tile_first[0]),
    .cfg_origin (1'b1),
    .bm_in      (tile_metric[0*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[0*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[0*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[0*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[0*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[0*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[1]),
    .ctl_first  (tile_first[1]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[1*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[1*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[1*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[1*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[1*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[1*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[2]),
    .ctl_first  (tile_first[2]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[2*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[2*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[2*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[2*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[2*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[2*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[3]),
    .ctl_first  (tile_first[3]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[3*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[3*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[3*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[3*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[3*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[3*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_4 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[4]),
    .ctl_first  (tile_first[4]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[4*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[4*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[4*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[4*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[4*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[4*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_5 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[5]),
    .ctl_first  (tile_first[5]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[5*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[5*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[5*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[5*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[5*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[5*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_6 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[6]),
    .ctl_first  (tile_first[6]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[6*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[6*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[6*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[6*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[6*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[6*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_7 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[7]),
    .ctl_first  (tile_first[7]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[7*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[7*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[7*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[7*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[7*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[7*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_8 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[8]),
    .ctl_first  (tile_first[8]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[8*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[8*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[8*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[8*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[8*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[8*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_9 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[9]),
    .ctl_first  (tile_first[9]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[9*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[9*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[9*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[9*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[9*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[9*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_10 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[10]),
    .ctl_first  (tile_first[10]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[10*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[10*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[10*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[10*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[10*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[10*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_11 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[11]),
    .ctl_first  (tile_first[11]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[11*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[11*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[11*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[11*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[11*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[11*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_12 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[12]),
    .ctl_first  (tile_first[12]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[12*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[12*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[12*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[12*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[12*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[12*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_13 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[13]),
    .ctl_first  (tile_first[13]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[13*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[13*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[13*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[13*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[13*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[13*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_14 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[14]),
    .ctl_first  (tile_first[14]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[14*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[14*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[14*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[14*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[14*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[14*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  acs_tile u_tile_15 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .ctl_step   (tile_step[15]),
    .ctl_first  (tile_first[15]),
    .cfg_origin (1'b0),
    .bm_in      (tile_metric[15*BM_WIDTH +: BM_WIDTH]),
    .pm_even_in (tile_pm_even[15*PM_WIDTH +: PM_WIDTH]),
    .pm_odd_in  (tile_pm_odd[15*PM_WIDTH +: PM_WIDTH]),
    .pm_lo_out  (tile_pm_lo[15*PM_WIDTH +: PM_WIDTH]),
    .pm_hi_out  (tile_pm_hi[15*PM_WIDTH +: PM_WIDTH]),
    .dec_out    (tile_decision[15*DEC_WIDTH +: DEC_WIDTH]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // Survivor banks, one a lane pair
  survivor_bank u_bank_0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[0*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[0*128 +: 128]),
    .trace_start (pair_start[0])
  );

  survivor_bank u_bank_1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[1*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[1*128 +: 128]),
    .trace_start (pair_start[1])
  );

  survivor_bank u_bank_2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[2*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[2*128 +: 128]),
    .trace_start (pair_start[2])
  );

  survivor_bank u_bank_3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[3*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[3*128 +: 128]),
    .trace_start (pair_start[3])
  );

  survivor_bank u_bank_4 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[4*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[4*128 +: 128]),
    .trace_start (pair_start[4])
  );

  survivor_bank u_bank_5 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[5*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[5*128 +: 128]),
    .trace_start (pair_start[5])
  );

  survivor_bank u_bank_6 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[6*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[6*128 +: 128]),
    .trace_start (pair_start[6])
  );

  survivor_bank u_bank_7 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .decisions   (pair_decision[7*128 +: 128]),
    .write_valid (bank_valid),
    .write_index (bank_index),
    .write_last  (bank_last),
    .read_word   (pair_word[7*128 +: 128]),
    .trace_start (pair_start[7])
  );

  // Tracebacks, one a lane
  traceback u_trace_0 (
    .clk   (core_clk),
    .start (pair_start[0]),
    .word  (pair_word[0*128 +: 64]),
    .label (trace_label[0 +: 2])
  );

  traceback u_trace_1 (
    .clk   (core_clk),
    .start (pair_start[0]),
    .word  (pair_word[0*128 + 64 +: 64]),
    .label (trace_label[2 +: 2])
  );

  traceback u_trace_2 (
    .clk   (core_clk),
    .start (pair_start[1]),
    .word  (pair_word[1*128 +: 64]),
    .label (trace_label[4 +: 2])
  );

  traceback u_trace_3 (
    .clk   (core_clk),
    .start (pair_start[1]),
    .word  (pair_word[1*128 + 64 +: 64]),
    .label (trace_label[6 +: 2])
  );

  traceback u_trace_4 (
    .clk   (core_clk),
    .start (pair_start[2]),
    .word  (pair_word[2*128 +: 64]),
    .label (trace_label[8 +: 2])
  );

  traceback u_trace_5 (
    .clk   (core_clk),
    .start (pair_start[2]),
    .word  (pair_word[2*128 + 64 +: 64]),
    .label (trace_label[10 +: 2])
  );

  traceback u_trace_6 (
    .clk   (core_clk),
    .start (pair_start[3]),
    .word  (pair_word[3*128 +: 64]),
    .label (trace_label[12 +: 2])
  );

  traceback u_trace_7 (
    .clk   (core_clk),
    .start (pair_start[3]),
    .word  (pair_word[3*128 + 64 +: 64]),
    .label (trace_label[14 +: 2])
  );

  traceback u_trace_8 (
    .clk   (core_clk),
    .start (pair_start[4]),
    .word  (pair_word[4*128 +: 64]),
    .label (trace_label[16 +: 2])
  );

  traceback u_trace_9 (
    .clk   (core_clk),
    .start (pair_start[4]),
    .word  (pair_word[4*128 + 64 +: 64]),
    .label (trace_label[18 +: 2])
  );

  traceback u_trace_10 (
    .clk   (core_clk),
    .start (pair_start[5]),
    .word  (pair_word[5*128 +: 64]),
    .label (trace_label[20 +: 2])
  );

  traceback u_trace_11 (
    .clk   (core_clk),
    .start (pair_start[5]),
    .word  (pair_word[5*128 + 64 +: 64]),
    .label (trace_label[22 +: 2])
  );

  traceback u_trace_12 (
    .clk   (core_clk),
    .start (pair_start[6]),
    .word  (pair_word[6*128 +: 64]),
    .label (trace_label[24 +: 2])
  );

  traceback u_trace_13 (
    .clk   (core_clk),
    .start (pair_start[6]),
    .word  (pair_word[6*128 + 64 +: 64]),
    .label (trace_label[26 +: 2])
  );

  traceback u_trace_14 (
    .clk   (core_clk),
    .start (pair_start[7]),
    .word  (pair_word[7*128 +: 64]),
    .label (trace_label[28 +: 2])
  );

  traceback u_trace_15 (
    .clk   (core_clk),
    .start (pair_start[7]),
    .word  (pair_word[7*128 + 64 +: 64]),
    .label (trace_label[30 +: 2])
  );

  // Reorder and label output
  reorder #(
    .LANES (LANES)
  ) u_reorder (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .frame_done   (bank_last),
    .frame_enable (bank_enable),
    .frame_bypass (bank_bypass),
    .labels       (trace_label),
    .lab_data     (lab_data),
    .lab_valid    (lab_valid),
    .lab_first    (lab_first)
  );

  assign scan_out = 17'd0;

endmodule
