// UPC engine top

module upc (
  // main clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // row input from the expert array
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [6:0]   in_token,
  input  logic [2:0]   in_chunk,
  input  logic [15:0]  in_gate,
  input  logic         in_end,

  // output stream to the vector unit
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [6:0]   out_token,
  output logic [2:0]   out_chunk,
  output logic         out_end,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // scan
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  import upc_pkg::*;

  localparam int SUM_STAGE = 6;
  localparam int FORWARD_WAYS = FORWARD_LAST - FORWARD_FIRST + 1;
  localparam int HISTORY_REGS = HISTORY_LAST - SUM_STAGE;

  // resets, each synchronized in its own domain
  logic clk_port_reset;
  logic clk_logic_reset;
  logic pclk_port_reset;
  logic pclk_logic_reset;

  upc_reset_sync u_clk_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .port_reset    (clk_port_reset),
    .logic_reset   (clk_logic_reset)
  );

  upc_reset_sync u_pclk_reset (
    .clk           (pclk),
    .reset_n_async (presetn),
    .port_reset    (pclk_port_reset),
    .logic_reset   (pclk_logic_reset)
  );

  // configuration and events
  logic                cfg_valid;
  logic                cfg_enable;
  logic [TOKEN_BITS:0] cfg_tokens;
  logic                count_beat_in;
  logic                count_beat_out;
  logic                count_tile_in;
  logic                count_tile_out;
  logic                count_refused;
  logic                count_forward;

  // row input to issue
  logic                  accept_enable;
  logic                  accept_end;
  logic                  head_valid;
  logic [BEAT_BITS-1:0]  head_data;
  logic [TOKEN_BITS-1:0] head_token;
  logic [CHUNK_BITS-1:0] head_chunk;
  logic [15:0]           head_gate;
  logic                  head_end;
  logic                  head_tile;

  // tiles
  logic                           fill_tile;
  logic                           fill_tile_next;
  logic [TOKEN_BITS:0]            fill_limit_next;
  logic                           issue_end;
  logic [TILES-1:0]               end_in_flight;
  logic                           drain_start;
  logic                           drain_tile;
  logic                           release_step;
  logic                           drain_done;
  logic                           drain_busy;
  logic                           clearing;
  logic [BANK_ADDR_BITS-1:0]      clear_address;

  // arithmetic
  logic                                     mul_valid;
  logic [LANES*16-1:0]                      mul_elements;
  logic [15:0]                              mul_gate;
  logic [LANES*32-1:0]                      products;
  logic                                     add_valid;
  logic [LANES*32-1:0]                      operand;
  logic [LANES*32-1:0]                      sums;
  logic                                     read_load;
  logic [FORWARD_WAYS-1:0]                  forward_select;
  logic [HISTORY_REGS-1:0]                  history_load;
  logic [WORD_BITS-1:0]                     write_word;

  // banks
  bank_op_t [BANKS-1:0]                     bank_op;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]     bank_address;
  logic [BANKS-1:0]                         bank_reserved;
  logic [BANKS-1:0]                         landing_bank;
  logic [BANKS-1:0]                         bank_write_strobe;
  logic [BANKS-1:0][WORD_BITS-1:0]          accumulate_chain;
  logic [BANKS-1:0][WORD_BITS-1:0]          drain_chain;
  logic [BANKS-1:0]                         drain_read;
  logic [TOKEN_BITS-1:0]                    drain_read_token;
  logic [BANKS-1:0]                         drain_zero;
  logic [BANKS-1:0][TOKEN_BITS-1:0]         drain_zero_token;

  // control block
  upc_apb u_apb (
    .pclk              (pclk),
    .pclk_port_reset   (pclk_port_reset),
    .pclk_logic_reset  (pclk_logic_reset),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .clk               (clk),
    .clk_port_reset    (clk_port_reset),
    .clk_logic_reset   (clk_logic_reset),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_tokens        (cfg_tokens),
    .status_clearing   (clearing),
    .status_fill_tile  (fill_tile),
    .status_drain_busy (drain_busy),
    .count_beat_in     (count_beat_in),
    .count_beat_out    (count_beat_out),
    .count_tile_in     (count_tile_in),
    .count_tile_out    (count_tile_out),
    .count_refused     (count_refused),
    .count_forward     (count_forward)
  );

  // row input
  assign accept_enable = cfg_valid && cfg_enable && !clearing;

  upc_in u_in (
    .clk           (clk),
    .port_reset    (clk_port_reset),
    .logic_reset   (clk_logic_reset),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_token      (in_token),
    .in_chunk      (in_chunk),
    .in_gate       (in_gate),
    .in_end        (in_end),
    .accept_enable   (accept_enable),
    .fill_tile       (fill_tile),
    .fill_tile_next  (fill_tile_next),
    .fill_limit_next (fill_limit_next),
    .accept_end      (accept_end),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_token      (head_token),
    .head_chunk      (head_chunk),
    .head_gate       (head_gate),
    .head_end        (head_end),
    .head_tile       (head_tile),
    .count_beat_in   (count_beat_in),
    .count_refused   (count_refused)
  );

  // issue, hazards and bank commands
  upc_issue u_issue (
    .clk              (clk),
    .logic_reset      (clk_logic_reset),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_token       (head_token),
    .head_chunk       (head_chunk),
    .head_gate        (head_gate),
    .head_end         (head_end),
    .head_tile        (head_tile),
    .issue_end        (issue_end),
    .end_in_flight    (end_in_flight),
    .mul_valid        (mul_valid),
    .mul_elements     (mul_elements),
    .mul_gate         (mul_gate),
    .read_load        (read_load),
    .forward_select   (forward_select),
    .history_load     (history_load),
    .add_valid        (add_valid),
    .bank_reserved    (bank_reserved),
    .drain_tile       (drain_tile),
    .drain_read       (drain_read),
    .drain_read_token (drain_read_token),
    .drain_zero       (drain_zero),
    .drain_zero_token (drain_zero_token),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .bank_op          (bank_op),
    .bank_address     (bank_address),
    .landing_bank     (landing_bank),
    .count_forward    (count_forward),
    .count_tile_in    (count_tile_in)
  );

  // gate multipliers
  upc_mul u_mul (
    .clk      (clk),
    .rst      (clk_logic_reset),
    .scan_en  (scan_en),
    .valid    (mul_valid),
    .elements (mul_elements),
    .gate     (mul_gate),
    .products (products)
  );

  // operand select and sum history
  upc_fwd u_fwd (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_west      (accumulate_chain[BANKS/2 - 1]),
    .read_east      (accumulate_chain[BANKS/2]),
    .read_load      (read_load),
    .forward_select (forward_select),
    .history_load   (history_load),
    .sums           (sums),
    .operand        (operand),
    .write_word     (write_word)
  );

  // accumulate adders
  upc_add u_add (
    .clk         (clk),
    .rst         (clk_logic_reset),
    .scan_en     (scan_en),
    .valid       (add_valid),
    .accumulator (operand),
    .products    (products),
    .sums        (sums)
  );

  // banks, 0 to 3 west of the center and 7 to 4 east, chains running toward the center
  upc_bank u_bank0 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[0]),
    .command_address      (bank_address[0]),
    .write_word           (write_word),
    .accumulate_chain_in  ('0),
    .accumulate_chain_out (accumulate_chain[0]),
    .drain_chain_in       ('0),
    .drain_chain_out      (drain_chain[0]),
    .write_strobe         (bank_write_strobe[0])
  );

  upc_bank u_bank1 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[1]),
    .command_address      (bank_address[1]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[0]),
    .accumulate_chain_out (accumulate_chain[1]),
    .drain_chain_in       (drain_chain[0]),
    .drain_chain_out      (drain_chain[1]),
    .write_strobe         (bank_write_strobe[1])
  );

  upc_bank u_bank2 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[2]),
    .command_address      (bank_address[2]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[1]),
    .accumulate_chain_out (accumulate_chain[2]),
    .drain_chain_in       (drain_chain[1]),
    .drain_chain_out      (drain_chain[2]),
    .write_strobe         (bank_write_strobe[2])
  );

  upc_bank u_bank3 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[3]),
    .command_address      (bank_address[3]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[2]),
    .accumulate_chain_out (accumulate_chain[3]),
    .drain_chain_in       (drain_chain[2]),
    .drain_chain_out      (drain_chain[3]),
    .write_strobe         (bank_write_strobe[3])
  );

  upc_bank u_bank4 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[4]),
    .command_address      (bank_address[4]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[5]),
    .accumulate_chain_out (accumulate_chain[4]),
    .drain_chain_in       (drain_chain[5]),
    .drain_chain_out      (drain_chain[4]),
    .write_strobe         (bank_write_strobe[4])
  );

  upc_bank u_bank5 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[5]),
    .command_address      (bank_address[5]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[6]),
    .accumulate_chain_out (accumulate_chain[5]),
    .drain_chain_in       (drain_chain[6]),
    .drain_chain_out      (drain_chain[5]),
    .write_strobe         (bank_write_strobe[5])
  );

  upc_bank u_bank6 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[6]),
    .command_address      (bank_address[6]),
    .write_word           (write_word),
    .accumulate_chain_in  (accumulate_chain[7]),
    .accumulate_chain_out (accumulate_chain[6]),
    .drain_chain_in       (drain_chain[7]),
    .drain_chain_out      (drain_chain[6]),
    .write_strobe         (bank_write_strobe[6])
  );

  upc_bank u_bank7 (
    .clk                  (clk),
    .logic_reset          (clk_logic_reset),
    .scan_en              (scan_en),
    .command_op           (bank_op[7]),
    .command_address      (bank_address[7]),
    .write_word           (write_word),
    .accumulate_chain_in  ('0),
    .accumulate_chain_out (accumulate_chain[7]),
    .drain_chain_in       ('0),
    .drain_chain_out      (drain_chain[7]),
    .write_strobe         (bank_write_strobe[7])
  );

  // drain and output stream
  upc_drain u_drain (
    .clk              (clk),
    .port_reset       (clk_port_reset),
    .logic_reset      (clk_logic_reset),
    .scan_en          (scan_en),
    .drain_start      (drain_start),
    .token_count      (cfg_tokens),
    .release_step     (release_step),
    .drain_done       (drain_done),
    .bank_reserved    (bank_reserved),
    .drain_read       (drain_read),
    .drain_read_token (drain_read_token),
    .drain_zero       (drain_zero),
    .drain_zero_token (drain_zero_token),
    .drain_west       (drain_chain[BANKS/2 - 1]),
    .drain_east       (drain_chain[BANKS/2]),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_token        (out_token),
    .out_chunk        (out_chunk),
    .out_end          (out_end),
    .count_beat_out   (count_beat_out),
    .count_tile_out   (count_tile_out)
  );

  // tile ownership and clear sweep
  upc_tile u_tile (
    .clk             (clk),
    .logic_reset     (clk_logic_reset),
    .accept_end      (accept_end),
    .issue_end       (issue_end),
    .end_in_flight   (end_in_flight),
    .fill_tile       (fill_tile),
    .fill_tile_next  (fill_tile_next),
    .fill_limit_next (fill_limit_next),
    .drain_start     (drain_start),
    .drain_tile      (drain_tile),
    .release_step    (release_step),
    .drain_done      (drain_done),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .drain_busy      (drain_busy)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // every issued beat writes its bank exactly WRITE_EDGE edges after issue, and no other sum is written
  issue_to_write: assert property (@(posedge clk) disable iff (clk_logic_reset) (|{bank_write_strobe, landing_bank}) |-> (bank_write_strobe == landing_bank));

endmodule
