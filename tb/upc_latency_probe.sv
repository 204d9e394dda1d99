// Accept-to-write latency and refusal probe

module upc_latency_probe;

  import upc_pkg::*;

  localparam int DEPTH = 64;
  localparam int LATENCY = WRITE_EDGE + 1;
  localparam int BANK_DISTANCE = WRITE_EDGE - 2;
  localparam int HISTORY = WRITE_EDGE;

  // beats accepted and not yet written, oldest first
  int                    beat_number [DEPTH];
  longint                accept_edge [DEPTH];
  logic [TOKEN_BITS-1:0] beat_token [DEPTH];
  logic [CHUNK_BITS-1:0] beat_chunk [DEPTH];
  logic                  beat_tile [DEPTH];
  bit                    beat_late [DEPTH];
  int                    oldest = 0;
  int                    pending = 0;

  // beats accepted at the last edges, index k for k edges ago
  bit                    recent_valid [1:HISTORY];
  logic [TOKEN_BITS-1:0] recent_token [1:HISTORY];
  logic [CHUNK_BITS-1:0] recent_chunk [1:HISTORY];
  bit                    recent_end [1:HISTORY];

  longint edge_number = 0;
  int     accepted = 0;
  logic   tile_next = 1'b0;

  // Acceptance limit of each tile, followed from the banks' own drain reads and zero-writes
  bit     tile_unsent [TILES];
  bit     tile_draining [TILES];
  int     tile_released [TILES];
  int     zero_writes [TILES][TOKENS];
  int     late_run = 0;

  // results of the run
  int     written = 0;
  int     dropped = 0;
  int     latency_min = 0;
  int     latency_max = 0;
  int     exact = 0;
  int     refused_cycles = 0;
  int     refused_word = 0;
  int     refused_bank = 0;
  int     refused_token = 0;
  int     window_total = 0;
  int     window_word = 0;
  int     window_bank = 0;
  int     late_cycles = 0;
  int     late_longest = 0;

  initial begin
    for (int k = 1; k <= HISTORY; k++) recent_valid[k] = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_unsent[tile] = 1'b0;
      tile_draining[tile] = 1'b0;
      tile_released[tile] = TOKENS;
    end
  end

  function automatic int slot(input int offset);
    return (oldest + offset) % DEPTH;
  endfunction

  function automatic int limit_of(input logic tile);
    if (tile_unsent[tile]) return 0;
    if (tile_draining[tile]) return tile_released[tile];
    return TOKENS;
  endfunction

  function automatic bank_op_t bank_command(input int bank);
    case (bank)
      0: return upc_tb.dut.u_bank0.op;
      1: return upc_tb.dut.u_bank1.op;
      2: return upc_tb.dut.u_bank2.op;
      3: return upc_tb.dut.u_bank3.op;
      4: return upc_tb.dut.u_bank4.op;
      5: return upc_tb.dut.u_bank5.op;
      6: return upc_tb.dut.u_bank6.op;
      default: return upc_tb.dut.u_bank7.op;
    endcase
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] bank_address(input int bank);
    case (bank)
      0: return upc_tb.dut.u_bank0.address;
      1: return upc_tb.dut.u_bank1.address;
      2: return upc_tb.dut.u_bank2.address;
      3: return upc_tb.dut.u_bank3.address;
      4: return upc_tb.dut.u_bank4.address;
      5: return upc_tb.dut.u_bank5.address;
      6: return upc_tb.dut.u_bank6.address;
      default: return upc_tb.dut.u_bank7.address;
    endcase
  endfunction

  // The write command sits in the bank's command register for the cycle before the edge at which
  // the macros store the sum, so a strobe seen before edge E is a write at edge E.
  task automatic take_write();
    logic [BANKS-1:0] strobe;
    int bank;
    int index;
    int latency;
    strobe = upc_tb.dut.bank_write_strobe;
    if ($isunknown(strobe)) begin
      upc_tb.fail($sformatf("bank write strobe is %b", strobe));
      return;
    end
    if (strobe == '0) return;
    if ($countones(strobe) != 1) begin
      upc_tb.fail($sformatf("sums written on banks %b at one edge", strobe));
      return;
    end
    if (pending == 0) begin
      upc_tb.fail($sformatf("sum written on bank strobe %b with no beat accepted", strobe));
      return;
    end
    bank = $clog2(strobe);
    index = slot(0);
    if (bank != beat_chunk[index] || bank_address(bank) != {beat_tile[index], beat_token[index]}) begin
      upc_tb.fail($sformatf("beat %0d (tile %0d token %0d chunk %0d) written on bank %0d at address 0x%02h",
                            beat_number[index], beat_tile[index], beat_token[index], beat_chunk[index],
                            bank, bank_address(bank)));
    end
    latency = int'(edge_number - accept_edge[index]);
    if (latency != LATENCY && !beat_late[index]) begin
      upc_tb.fail($sformatf("beat %0d (token %0d chunk %0d) written %0d cycles after its acceptance, not %0d",
                            beat_number[index], beat_token[index], beat_chunk[index], latency, LATENCY));
    end
    if (written == 0 || latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency == LATENCY) exact++;
    written++;
    oldest = slot(1);
    pending--;
  endtask

  // Fail the oldest beat as soon as it is overdue, so that a held beat shows at its own edge
  task automatic take_overdue();
    int index;
    if (pending == 0) return;
    index = slot(0);
    if (!beat_late[index] && edge_number - accept_edge[index] > LATENCY) begin
      beat_late[index] = 1'b1;
      upc_tb.fail($sformatf("beat %0d (token %0d chunk %0d), accepted at edge %0d, not written %0d cycles after",
                            beat_number[index], beat_token[index], beat_chunk[index], accept_edge[index],
                            LATENCY));
    end
  endtask

  // Follow each tile's drain: it starts with a read of token 0, and a token is released once its
  // eight zero-writes have landed, in token order
  task automatic take_drain();
    bank_op_t op;
    logic [BANK_ADDR_BITS-1:0] address;
    int tile;
    int token;
    for (int bank = 0; bank < BANKS; bank++) begin
      op = bank_command(bank);
      address = bank_address(bank);
      tile = address[BANK_ADDR_BITS-1];
      token = address[TOKEN_BITS-1:0];
      if (op == BANK_DRAIN_READ && token == 0 && tile_unsent[tile]) begin
        tile_unsent[tile] = 1'b0;
        tile_draining[tile] = 1'b1;
        tile_released[tile] = 0;
        for (int index = 0; index < TOKENS; index++) zero_writes[tile][index] = 0;
      end
      if (op == BANK_WRITE_ZERO && tile_draining[tile]) zero_writes[tile][token]++;
    end
    for (tile = 0; tile < TILES; tile++) begin
      while (tile_draining[tile] && tile_released[tile] < TOKENS && zero_writes[tile][tile_released[tile]] == CHUNKS) begin
        tile_released[tile]++;
      end
      if (tile_draining[tile] && tile_released[tile] == TOKENS) tile_draining[tile] = 1'b0;
    end
  endtask

  // Check the refusal of the offered beat against the beats accepted at the last edges
  task automatic take_refusal();
    logic valid;
    logic ready;
    logic ready_base;
    logic word;
    logic bank;
    logic token;
    logic accept;
    bit want_word;
    bit want_bank;
    bit want_token;
    int limit;
    valid = upc_tb.in_valid;
    ready = upc_tb.in_ready;
    ready_base = upc_tb.dut.u_in.ready_base;
    word = upc_tb.dut.u_in.refuse_word;
    bank = upc_tb.dut.u_in.refuse_bank;
    token = upc_tb.dut.u_in.refuse_token;
    accept = upc_tb.dut.u_in.accept;
    if ($isunknown({ready, ready_base, accept})) begin
      upc_tb.fail($sformatf("in_ready %b, ready_base %b, accept %b", ready, ready_base, accept));
      return;
    end
    if (accept !== (valid && ready)) begin
      upc_tb.fail($sformatf("internal accept %b with in_valid %b and in_ready %b", accept, valid, ready));
    end
    if (BEAT_CYCLES > 1 && recent_valid[1] && ready_base) begin
      upc_tb.fail("readiness high in the cycle after an acceptance at 8 lanes");
    end
    if (valid !== 1'b1) return;
    if ($isunknown({word, bank, token})) begin
      upc_tb.fail($sformatf("refusal causes word %b bank %b token %b", word, bank, token));
      return;
    end
    if (ready !== (ready_base && !(word || bank || token))) begin
      upc_tb.fail($sformatf("in_ready %b with ready_base %b and refusals word %b bank %b token %b",
                            ready, ready_base, word, bank, token));
    end

    // A word match needs the same tile, so an in_end beat one edge ahead arms none
    want_word = recent_valid[1] && !recent_end[1] && recent_token[1] == upc_tb.in_token
                && recent_chunk[1] == upc_tb.in_chunk;
    want_bank = recent_valid[BANK_DISTANCE] && recent_chunk[BANK_DISTANCE] == upc_tb.in_chunk;
    if (word !== want_word) begin
      upc_tb.fail($sformatf("token %0d chunk %0d: word refusal %b, expected %0d", upc_tb.in_token,
                            upc_tb.in_chunk, word, want_word));
    end
    if (bank !== want_bank) begin
      upc_tb.fail($sformatf("token %0d chunk %0d: bank refusal %b, expected %0d", upc_tb.in_token,
                            upc_tb.in_chunk, bank, want_bank));
    end

    // A token refusal may trail the landing of the zero-writes, never lead it
    limit = limit_of(tile_next);
    want_token = int'(upc_tb.in_token) >= limit;
    if (want_token && !token) begin
      upc_tb.fail($sformatf("token %0d of tile %0d not refused, acceptance limit %0d", upc_tb.in_token, tile_next,
                            limit));
    end
    if (!want_token && token && ready_base) begin
      late_cycles++;
      late_run++;
      if (late_run > late_longest) late_longest = late_run;
    end else begin
      late_run = 0;
    end

    if (ready_base && (word || bank || token)) begin
      refused_cycles++;
      if (word) refused_word++;
      if (bank) refused_bank++;
      if (token) refused_token++;
    end

    // The same cycles as the bench counts at the port
    if (upc_tb.refusal_window && !(BEAT_CYCLES > 1 && recent_valid[1]) && !ready) begin
      window_total++;
      if (word) window_word++;
      if (bank) window_bank++;
    end
  endtask

  task automatic take_accept();
    int index;
    logic accepted_now;
    accepted_now = upc_tb.in_valid === 1'b1 && upc_tb.in_ready === 1'b1;
    for (int k = HISTORY; k > 1; k--) begin
      recent_valid[k] = recent_valid[k-1];
      recent_token[k] = recent_token[k-1];
      recent_chunk[k] = recent_chunk[k-1];
      recent_end[k] = recent_end[k-1];
    end
    recent_valid[1] = accepted_now;
    recent_token[1] = upc_tb.in_token;
    recent_chunk[1] = upc_tb.in_chunk;
    recent_end[1] = upc_tb.in_end;
    if (!accepted_now) return;
    accepted++;
    if (upc_tb.dut.u_tile.fill_tile !== tile_next) begin
      upc_tb.fail($sformatf("beat %0d enters tile %b, expected tile %0d", accepted, upc_tb.dut.u_tile.fill_tile,
                            tile_next));
    end
    if (pending == DEPTH) begin
      upc_tb.fail($sformatf("more than %0d beats accepted and not written", DEPTH));
      return;
    end
    index = slot(pending);
    beat_number[index] = accepted;
    accept_edge[index] = edge_number;
    beat_token[index] = upc_tb.in_token;
    beat_chunk[index] = upc_tb.in_chunk;
    beat_tile[index] = tile_next;
    beat_late[index] = 1'b0;
    if (upc_tb.in_end) begin
      tile_unsent[tile_next] = 1'b1;
      tile_draining[tile_next] = 1'b0;
      tile_next = !tile_next;
    end
    pending++;
  endtask

  // Sample just before each edge: writes and drain of the cycle that ends, then the offered beat
  always @(posedge upc_tb.clk) begin
    edge_number++;
    if (upc_tb.dut.clk_logic_reset !== 1'b0) begin
      dropped += pending;
      pending = 0;
      tile_next = 1'b0;
      late_run = 0;
      for (int k = 1; k <= HISTORY; k++) recent_valid[k] = 1'b0;
      for (int tile = 0; tile < TILES; tile++) begin
        tile_unsent[tile] = 1'b0;
        tile_draining[tile] = 1'b0;
        tile_released[tile] = TOKENS;
      end
    end else begin
      take_write();
      take_overdue();
      take_refusal();
      take_drain();
    end
    take_accept();
  end

  // Report once the bench has finished its checks, ahead of its verdict
  always @(upc_tb.run_end) begin
    if (pending != 0) upc_tb.fail($sformatf("%0d accepted beats never written", pending));
    if (accepted != upc_tb.accepted_total) begin
      upc_tb.fail($sformatf("probe saw %0d beats accepted, the bench counted %0d", accepted, upc_tb.accepted_total));
    end

    // The bench counts refusals from the port alone
    if (window_total != upc_tb.refused_total || window_word != upc_tb.refused_word
        || window_bank != upc_tb.refused_bank) begin
      upc_tb.fail($sformatf("refused cycles %0d, word %0d, bank %0d; the bench counted %0d, %0d and %0d",
                            window_total, window_word, window_bank, upc_tb.refused_total, upc_tb.refused_word,
                            upc_tb.refused_bank));
    end
    $display("latency: %0d beats written, %0d dropped by a reset, %0d to %0d cycles from acceptance to write, %0d of them exactly %0d",
             written, dropped, latency_min, latency_max, exact, LATENCY);
    $display("refused: %0d cycles, word %0d, bank %0d, token %0d; token refused after its release %0d cycles, at most %0d in a row",
             refused_cycles, refused_word, refused_bank, refused_token, late_cycles, late_longest);
    $display("LATENCY beats=%0d dropped=%0d min=%0d max=%0d exact=%0d", written, dropped, latency_min,
             latency_max, exact);
    $display("REFUSED cycles=%0d word=%0d bank=%0d token=%0d late=%0d", refused_cycles, refused_word,
             refused_bank, refused_token, late_cycles);
  end

endmodule

bind upc_tb upc_latency_probe latency_probe ();
