// Row input register and refusal

module upc_in
  import upc_pkg::*;
#(
  localparam int BANK_LOOKBACK = SAME_BANK_REFUSE - 1
) (
  input  logic                  clk,
  input  logic                  port_reset,
  input  logic                  logic_reset,
  input  logic                  scan_en,

  // row input
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic [TOKEN_BITS-1:0] in_token,
  input  logic [CHUNK_BITS-1:0] in_chunk,
  input  logic [15:0]           in_gate,
  input  logic                  in_end,

  // clear sweep done and configuration enabled
  input  logic                  accept_enable,

  // tile that the next beat enters, and its acceptance limit
  input  logic                  fill_tile,
  input  logic                  fill_tile_next,
  input  logic [TOKEN_BITS:0]   fill_limit_next,
  output logic                  accept_end,

  // accepted beat, toward the issue register
  output logic                  head_valid,
  output logic [BEAT_BITS-1:0]  head_data,
  output logic [TOKEN_BITS-1:0] head_token,
  output logic [CHUNK_BITS-1:0] head_chunk,
  output logic [15:0]           head_gate,
  output logic                  head_end,
  output logic                  head_tile,

  output logic                  count_beat_in,
  output logic                  count_refused
);

  localparam int ENTRY_BITS = BEAT_BITS + TOKEN_BITS + CHUNK_BITS + 16 + 2;

  // registered readiness and refusal state for the engine, beside the input register
  logic                  ready_base;
  logic                  bank_armed;
  logic [CHUNK_BITS-1:0] bank_chunk;
  logic [TOKEN_BITS:0]   token_limit;

  // and one set for the in_ready pin
  logic                  port_ready;
  logic                  port_word_armed;
  logic [TOKEN_BITS-1:0] port_word_token;
  logic [CHUNK_BITS-1:0] port_word_chunk;
  logic                  port_bank_armed;
  logic [CHUNK_BITS-1:0] port_bank_chunk;
  logic [TOKEN_BITS:0]   port_token_limit;

  logic                  refuse_word;
  logic                  refuse_bank;
  logic                  refuse_token;
  logic                  refuse;
  logic                  accept;

  logic                  history_valid [2:BANK_LOOKBACK];
  logic [CHUNK_BITS-1:0] history_chunk [2:BANK_LOOKBACK];

  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] entry;
  logic                  entry_clk;

  // Refuse a beat of the same word as the beat one edge ahead, which is the one in the input
  // register, of the same bank as the beat SAME_BANK_REFUSE edges ahead, or of a token that its
  // tile has not released. An in_end beat moves the next beat to the other tile, so it arms no
  // word match.
  assign refuse_word = in_valid && head_valid && !head_end && (in_token == head_token) && (in_chunk == head_chunk);
  assign refuse_bank = in_valid && bank_armed && (in_chunk == bank_chunk);
  assign refuse_token = in_valid && !({1'b0, in_token} < token_limit);
  assign refuse = refuse_word || refuse_bank || refuse_token;
  assign accept = in_valid && ready_base && !refuse;
  assign accept_end = accept && in_end;

  // Drive the pin from its own copy, so that the engine's load stays off the port path. Gating
  // with in_valid keeps in_ready known while an idle header is unknown.
  upc_in_ready u_ready (
    .in_valid    (in_valid),
    .in_token    (in_token),
    .in_chunk    (in_chunk),
    .ready       (port_ready),
    .word_armed  (port_word_armed),
    .word_token  (port_word_token),
    .word_chunk  (port_word_chunk),
    .bank_armed  (port_bank_armed),
    .bank_chunk  (port_bank_chunk),
    .token_limit (port_token_limit),
    .in_ready    (in_ready)
  );

  // readiness, reset one cycle ahead of the logic; at 8 lanes a beat takes two cycles
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_base <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      ready_base <= !logic_reset && accept_enable && !((BEAT_CYCLES > 1) && accept);
      port_ready <= !logic_reset && accept_enable && !((BEAT_CYCLES > 1) && accept);
    end
  end

  // word of the beat just accepted, for the pin
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      port_word_armed <= 1'b0;
    end else begin
      port_word_armed <= accept && !in_end;
    end
  end

  always_ff @(posedge clk) begin
    port_word_token <= in_token;
    port_word_chunk <= in_chunk;
  end

  // banks of the beats accepted up to BANK_LOOKBACK edges ago, the input register being the first
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      for (int k = 2; k <= BANK_LOOKBACK; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else begin
      history_valid[2] <= head_valid;
      for (int k = 3; k <= BANK_LOOKBACK; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_chunk[2] <= head_chunk;
    for (int k = 3; k <= BANK_LOOKBACK; k++) begin
      history_chunk[k] <= history_chunk[k-1];
    end
  end

  // bank written in the cycle that a beat offered next would read
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_armed <= 1'b0;
      port_bank_armed <= 1'b0;
    end else begin
      bank_armed <= history_valid[BANK_LOOKBACK];
      port_bank_armed <= history_valid[BANK_LOOKBACK];
    end
  end

  always_ff @(posedge clk) begin
    bank_chunk <= history_chunk[BANK_LOOKBACK];
    port_bank_chunk <= history_chunk[BANK_LOOKBACK];
  end

  // acceptance limit of the tile that the next beat enters
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      token_limit <= '0;
      port_token_limit <= '0;
    end else begin
      token_limit <= fill_limit_next;
      port_token_limit <= fill_limit_next;
    end
  end

  // Input register, one entry; its beat issues at the next edge. It loads every offered beat while
  // ready, so that its clock gate waits for no refusal, and head_valid marks the accepted one.
  assign in_entry = {fill_tile, in_end, in_gate, in_chunk, in_token, in_data};

  upc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid && ready_base),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= in_entry;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= accept;
    end
  end

  assign head_data = entry[BEAT_BITS-1:0];
  assign head_token = entry[BEAT_BITS +: TOKEN_BITS];
  assign head_chunk = entry[BEAT_BITS + TOKEN_BITS +: CHUNK_BITS];
  assign head_gate = entry[BEAT_BITS + TOKEN_BITS + CHUNK_BITS +: 16];
  assign head_end = entry[ENTRY_BITS-2];
  assign head_tile = entry[ENTRY_BITS-1];

  // accepted beats and refused cycles
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      count_beat_in <= 1'b0;
      count_refused <= 1'b0;
    end else begin
      count_beat_in <= accept;
      count_refused <= in_valid && ready_base && refuse;
    end
  end

  // the pin and the engine agree on every transfer
  port_copy: assert property (@(posedge clk) disable iff (logic_reset) (in_valid && in_ready) == accept);

endmodule
