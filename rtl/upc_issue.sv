// Issue register, forward select and bank commands

module upc_issue
  import upc_pkg::*;
#(
  localparam int READ_STAGE = 3,
  localparam int OPERAND_STAGE = 4,
  localparam int SUM_STAGE = 6,
  localparam int WRITE_STAGE = WRITE_EDGE - 2,
  localparam int KEY_STAGES = WRITE_EDGE - 1,
  localparam int VALID_STAGES = WRITE_EDGE + BEAT_CYCLES - 1,
  localparam int FORWARD_WAYS = FORWARD_LAST - FORWARD_FIRST + 1,
  localparam int HISTORY_REGS = HISTORY_LAST - SUM_STAGE
) (
  input  logic                                  clk,
  input  logic                                  logic_reset,
  input  logic                                  scan_en,

  // accepted beat in the input register
  input  logic                                  head_valid,
  input  logic [BEAT_BITS-1:0]                  head_data,
  input  logic [TOKEN_BITS-1:0]                 head_token,
  input  logic [CHUNK_BITS-1:0]                 head_chunk,
  input  logic [15:0]                           head_gate,
  input  logic                                  head_end,
  input  logic                                  head_tile,

  // tiles
  output logic                                  issue_end,
  output logic [TILES-1:0]                      end_in_flight,

  // multipliers
  output logic                                  mul_valid,
  output logic [LANES*16-1:0]                   mul_elements,
  output logic [15:0]                           mul_gate,

  // forwarding and adders
  output logic                                  read_load,
  output logic [FORWARD_WAYS-1:0]               forward_select,
  output logic [HISTORY_REGS-1:0]               history_load,
  output logic                                  add_valid,

  // drain and clear sweep requests
  output logic [BANKS-1:0]                      bank_reserved,
  input  logic                                  drain_tile,
  input  logic [BANKS-1:0]                      drain_read,
  input  logic [TOKEN_BITS-1:0]                 drain_read_token,
  input  logic [BANKS-1:0]                      drain_zero,
  input  logic [BANKS-1:0][TOKEN_BITS-1:0]      drain_zero_token,
  input  logic                                  clearing,
  input  logic [BANK_ADDR_BITS-1:0]             clear_address,

  // commands for the bank command registers
  output bank_op_t [BANKS-1:0]                  bank_op,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]  bank_address,
  output logic [BANKS-1:0]                      landing_bank,

  // event counts
  output logic                                  count_forward,
  output logic                                  count_tile_in
);

  // issue register
  logic                  issue_valid;
  logic [BEAT_BITS-1:0]  issue_data;
  logic [TOKEN_BITS-1:0] issue_token;
  logic [CHUNK_BITS-1:0] issue_chunk;
  logic [15:0]           issue_gate;
  logic                  issue_last;
  logic                  issue_tile;
  logic                  issue_clk;

  // scoreboard of beats in flight, stage k issued k cycles ago
  logic [VALID_STAGES:1] stage_valid;
  logic                  stage_tile [1:KEY_STAGES];
  logic                  stage_end [1:KEY_STAGES];
  logic [TOKEN_BITS-1:0] stage_token [1:KEY_STAGES];
  logic [CHUNK_BITS-1:0] stage_chunk [1:KEY_STAGES];
  logic [FORWARD_WAYS-1:0] stage_forward [1:READ_STAGE];

  // forward select
  logic [FORWARD_LAST:FORWARD_FIRST] key_match;
  logic [FORWARD_LAST:FORWARD_FIRST] same_key;
  logic [FORWARD_LAST:FORWARD_FIRST] younger_match;
  logic [FORWARD_WAYS-1:0]           forward_way;

  // raw data for the multipliers
  logic [BEAT_BITS-1:0]  raw_data;
  logic [15:0]           raw_gate;
  logic                  raw_clk;

  // bank requests of the accumulate
  logic [BANKS-1:0]      issue_reserved;
  logic [BANKS-1:0]      accumulate_write;

  // Issue register. Every accepted beat issues at the next edge, because the input port refused
  // every beat that would have had to wait.
  upc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= head_data;
    issue_token <= head_token;
    issue_chunk <= head_chunk;
    issue_gate <= head_gate;
    issue_last <= head_end;
    issue_tile <= head_tile;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_valid;
    end
  end

  // Compare the input register's key with the scoreboard one cycle ahead, so that the forward
  // select is a few gates deep at issue. Stage k then holds what stage k-1 holds now.
  always_ff @(posedge issue_clk) begin
    for (int k = FORWARD_FIRST; k <= FORWARD_LAST; k++) begin
      key_match[k] <= (head_token == stage_token[k-1]) && (head_chunk == stage_chunk[k-1]) && (head_tile == stage_tile[k-1]);
    end
  end

  for (genvar k = FORWARD_FIRST; k <= FORWARD_LAST; k++) begin : g_same_key
    assign same_key[k] = stage_valid[k] && key_match[k];
  end

  // youngest match wins
  assign younger_match[FORWARD_FIRST] = 1'b0;

  for (genvar k = FORWARD_FIRST + 1; k <= FORWARD_LAST; k++) begin : g_younger
    assign younger_match[k] = younger_match[k-1] || same_key[k-1];
  end

  for (genvar n = FORWARD_FIRST; n <= FORWARD_LAST; n++) begin : g_forward
    assign forward_way[n - FORWARD_FIRST] = same_key[n] && !younger_match[n];
  end

  assign issue_end = issue_valid && issue_last;

  // the refusals at the input port leave no hazard at issue
  word_refused: assert property (@(posedge clk) disable iff (logic_reset)
    issue_valid |-> !(stage_valid[1] && (stage_token[1] == issue_token) && (stage_chunk[1] == issue_chunk) && (stage_tile[1] == issue_tile)));
  bank_refused: assert property (@(posedge clk) disable iff (logic_reset)
    issue_valid |-> !(stage_valid[SAME_BANK_REFUSE] && (stage_chunk[SAME_BANK_REFUSE] == issue_chunk)));

  if (BEAT_CYCLES > 1) begin : g_spacing
    beat_spacing: assert property (@(posedge clk) disable iff (logic_reset) issue_valid |-> !(|stage_valid[BEAT_CYCLES-1:1]));
  end

  // scoreboard
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[VALID_STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tile[1] <= issue_tile;
    stage_end[1] <= issue_last;
    stage_token[1] <= issue_token;
    stage_chunk[1] <= issue_chunk;
    for (int k = 2; k <= KEY_STAGES; k++) begin
      stage_tile[k] <= stage_tile[k-1];
      stage_end[k] <= stage_end[k-1];
      stage_token[k] <= stage_token[k-1];
      stage_chunk[k] <= stage_chunk[k-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_forward[1] <= forward_way;
    for (int k = 2; k <= READ_STAGE; k++) begin
      stage_forward[k] <= stage_forward[k-1];
    end
  end

  // tile ends still on their way to the banks
  always_comb begin
    end_in_flight = '0;
    for (int k = 1; k <= KEY_STAGES; k++) begin
      if (stage_valid[k] && stage_end[k]) begin
        end_in_flight[stage_tile[k]] = 1'b1;
      end
    end
  end

  // raw data register
  upc_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= issue_data;
    raw_gate <= issue_gate;
  end

  // one part of the beat per cycle into the multipliers
  always_comb begin
    mul_elements = raw_data[LANES*16-1:0];
    for (int part = 1; part < BEAT_CYCLES; part++) begin
      if (stage_valid[1 + part]) begin
        mul_elements = raw_data[part*LANES*16 +: LANES*16];
      end
    end
  end

  assign mul_valid = |stage_valid[BEAT_CYCLES:1];
  assign mul_gate = raw_gate;

  // operand selection and sum history
  assign read_load = stage_valid[READ_STAGE];
  assign forward_select = stage_forward[READ_STAGE];
  assign add_valid = |stage_valid[OPERAND_STAGE + BEAT_CYCLES - 1 : OPERAND_STAGE];

  for (genvar index = 1; index <= HISTORY_REGS; index++) begin : g_history_load
    assign history_load[index-1] = |stage_valid[SUM_STAGE + index + BEAT_CYCLES - 2 : SUM_STAGE + index - 1];
  end

  // accumulate reads at issue and writes two stages before the write edge
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign issue_reserved[bank] = issue_valid && (issue_chunk == bank);
    assign accumulate_write[bank] = stage_valid[WRITE_STAGE] && (stage_chunk[WRITE_STAGE] == bank);
    assign bank_reserved[bank] = issue_reserved[bank] || accumulate_write[bank];
  end

  // bank that writes the sum of the beat issued WRITE_EDGE - 1 cycles ago
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_landing
    assign landing_bank[bank] = stage_valid[KEY_STAGES] && (stage_chunk[KEY_STAGES] == bank);
  end

  // one command per bank, accumulate first
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (clearing) begin
        bank_op[bank] = BANK_WRITE_ZERO;
        bank_address[bank] = clear_address;
      end else if (accumulate_write[bank]) begin
        bank_op[bank] = BANK_WRITE_SUM;
        bank_address[bank] = {stage_tile[WRITE_STAGE], stage_token[WRITE_STAGE]};
      end else if (issue_reserved[bank]) begin
        bank_op[bank] = BANK_ACC_READ;
        bank_address[bank] = {issue_tile, issue_token};
      end else if (drain_read[bank]) begin
        bank_op[bank] = BANK_DRAIN_READ;
        bank_address[bank] = {drain_tile, drain_read_token};
      end else if (drain_zero[bank]) begin
        bank_op[bank] = BANK_WRITE_ZERO;
        bank_address[bank] = {drain_tile, drain_zero_token[bank]};
      end else begin
        bank_op[bank] = BANK_IDLE;
        bank_address[bank] = {drain_tile, drain_zero_token[bank]};
      end
    end
  end

  // issue events
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      count_forward <= 1'b0;
      count_tile_in <= 1'b0;
    end else begin
      count_forward <= issue_valid && (|forward_way);
      count_tile_in <= issue_end;
    end
  end

endmodule
