// Tile ownership and clear sweep

module upc_tile
  import upc_pkg::*;
(
  input  logic                            clk,
  input  logic                            logic_reset,

  // fill side
  input  logic                            accept_end,
  input  logic                            issue_end,
  input  logic [TILES-1:0]                end_in_flight,
  output logic                            fill_tile,
  output logic                            fill_tile_next,
  output logic [TOKEN_BITS:0]             fill_limit_next,

  // drain side
  output logic                            drain_start,
  output logic                            drain_tile,
  input  logic                            release_step,
  input  logic                            drain_done,

  // clear sweep after reset
  output logic                            clearing,
  output logic [BANK_ADDR_BITS-1:0]       clear_address,

  output logic                            drain_busy
);

  localparam logic [TOKEN_BITS:0] ALL_RELEASED = (TOKEN_BITS+1)'(TOKENS);

  logic [1:0]                     drains_queued;
  logic                           drain_running;
  logic [TILES-1:0]               refilled;
  logic [TILES-1:0][TOKEN_BITS:0] limit;
  logic [TILES-1:0][TOKEN_BITS:0] limit_next;
  logic [TILES-1:0][TOKEN_BITS:0] limit_stepped;

  // The fill tile changes when a tile end is accepted, because the beat offered in the next cycle
  // already belongs to the other tile.
  assign fill_tile_next = fill_tile ^ accept_end;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      fill_tile <= 1'b0;
    end else begin
      fill_tile <= fill_tile_next;
    end
  end

  // Drains queued in tile-end order, the running one included. They alternate tiles, and a tile
  // cannot end while its own drain is still queued, so three is the most.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      drains_queued <= 2'd0;
    end else if (issue_end && !drain_done) begin
      drains_queued <= drains_queued + 2'd1;
    end else if (drain_done && !issue_end) begin
      drains_queued <= drains_queued - 2'd1;
    end
  end

  // start once the tile end's write has landed
  assign drain_start = !drain_running && (drains_queued != 2'd0) && !end_in_flight[drain_tile] && !clearing;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      drain_running <= 1'b0;
      drain_tile <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_running <= 1'b1;
      end else if (drain_done) begin
        drain_running <= 1'b0;
      end
      drain_tile <= drain_tile ^ drain_done;
    end
  end

  assign drain_busy = drain_running || (drains_queued != 2'd0);

  queue_bound: assert property (@(posedge clk) disable iff (logic_reset) issue_end |-> (drains_queued != 2'd3) || drain_done);

  // Acceptance limit per tile: all tokens while the tile holds nothing unsent, none from the
  // acceptance of its end until its drain starts, then the drain's count of zeroed tokens.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_end;
    logic tile_step;

    assign tile_end = accept_end && (fill_tile == tile);
    assign tile_step = release_step && (drain_tile == tile) && !refilled[tile];

    // a tile that ends again while its drain still runs keeps its limit at 0 until the next drain
    always_ff @(posedge clk) begin
      if (logic_reset) begin
        refilled[tile] <= 1'b0;
      end else if (drain_done && (drain_tile == tile)) begin
        refilled[tile] <= 1'b0;
      end else if (tile_end && drain_running && (drain_tile == tile)) begin
        refilled[tile] <= 1'b1;
      end
    end

    assign limit_stepped[tile] = tile_step ? limit[tile] + 1'b1 : limit[tile];
    assign limit_next[tile] = tile_end ? '0 : limit_stepped[tile];

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        limit[tile] <= ALL_RELEASED;
      end else begin
        limit[tile] <= limit_next[tile];
      end
    end
  end

  // The accepted end selects between two limits that are ready early, because it arrives late from
  // the input port. The tile that ends is never the one selected.
  assign fill_limit_next = accept_end ? limit_stepped[!fill_tile] : limit_stepped[fill_tile];

  // clear sweep, every bank writes zero to every word
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == BANK_ADDR_BITS'(CLEAR_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

endmodule
