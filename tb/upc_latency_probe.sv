// Accept-to-write latency probe

module upc_latency_probe;

  import upc_pkg::*;

  localparam int DEPTH = 64;
  localparam int EXTRA_BINS = 24;

  // causes of waiting
  localparam int WAIT_BEHIND = 0;
  localparam int WAIT_KEY = 1;
  localparam int WAIT_BANK = 2;
  localparam int WAIT_LANES = 3;
  localparam int WAIT_RELEASE = 4;
  localparam int WAIT_CAUSES = 5;

  // beats accepted and not yet written, oldest first, the first `issued` of them past issue
  int                    beat_number [DEPTH];
  longint                accept_edge [DEPTH];
  longint                fire_edge [DEPTH];
  logic [TOKEN_BITS-1:0] beat_token [DEPTH];
  logic [CHUNK_BITS-1:0] beat_chunk [DEPTH];
  logic                  beat_tile [DEPTH];
  logic                  beat_end [DEPTH];
  int                    beat_wait [DEPTH][WAIT_CAUSES];
  int                    oldest = 0;
  int                    pending = 0;
  int                    issued = 0;

  longint edge_number = 0;
  int     accepted = 0;
  logic   tile_next = 1'b0;

  // results of the run
  int     written = 0;
  int     dropped = 0;
  int     latency_min = 0;
  int     latency_max = 0;
  int     plain = 0;
  int     plain_max = 0;
  int     released = 0;
  int     released_max = 0;
  int     extra_count [EXTRA_BINS + 1];
  longint cause_cycles [WAIT_CAUSES];
  int     cause_beats [WAIT_CAUSES];
  string  worst_text = "none";

  initial begin
    foreach (extra_count[bin]) extra_count[bin] = 0;
    foreach (cause_cycles[cause]) begin
      cause_cycles[cause] = 0;
      cause_beats[cause] = 0;
    end
  end

  function automatic string cause_name(input int cause);
    case (cause)
      WAIT_BEHIND: return "behind another beat";
      WAIT_KEY: return "same word held";
      WAIT_BANK: return "same bank held";
      WAIT_LANES: return "second half of the beat ahead";
      default: return "waiting for release";
    endcase
  endfunction

  function automatic int slot(input int offset);
    return (oldest + offset) % DEPTH;
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] write_address(input int bank);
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
    int extra;
    int holds;
    bit waited_release;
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
    if (issued == 0) begin
      upc_tb.fail($sformatf("sum written on bank strobe %b with no beat issued", strobe));
      return;
    end
    bank = $clog2(strobe);
    index = slot(0);
    if (bank != beat_chunk[index] || write_address(bank) != {beat_tile[index], beat_token[index]}) begin
      upc_tb.fail($sformatf("beat %0d (tile %0d token %0d chunk %0d) written on bank %0d at address 0x%02h",
                            beat_number[index], beat_tile[index], beat_token[index], beat_chunk[index],
                            bank, write_address(bank)));
    end
    if (edge_number - fire_edge[index] != WRITE_EDGE - 1) begin
      upc_tb.fail($sformatf("beat %0d written %0d edges after it left the issue register",
                            beat_number[index], edge_number - fire_edge[index]));
    end

    // Split the wait into its causes
    latency = int'(edge_number - accept_edge[index]);
    extra = latency - (WRITE_EDGE + 1);
    holds = 0;
    for (int cause = WAIT_KEY; cause < WAIT_CAUSES; cause++) holds += beat_wait[index][cause];
    beat_wait[index][WAIT_BEHIND] = extra - holds;
    if (extra - holds < 0 || extra - holds > 1) begin
      upc_tb.fail($sformatf("beat %0d: %0d cycles from acceptance to write with %0d hold cycles",
                            beat_number[index], latency, holds));
    end
    for (int cause = 0; cause < WAIT_CAUSES; cause++) begin
      cause_cycles[cause] += beat_wait[index][cause];
      if (beat_wait[index][cause] != 0) cause_beats[cause]++;
    end

    // Count it
    waited_release = beat_wait[index][WAIT_RELEASE] != 0;
    if (written == 0 || latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    written++;
    if (waited_release) begin
      released++;
      if (latency > released_max) released_max = latency;
    end else begin
      plain++;
      extra_count[extra > EXTRA_BINS ? EXTRA_BINS : extra]++;
      if (latency > plain_max || plain == 1) begin
        plain_max = latency;
        worst_text = $sformatf("beat %0d (token %0d chunk %0d), accepted at edge %0d, written at edge %0d, %0d cycles",
                               beat_number[index], beat_token[index], beat_chunk[index],
                               accept_edge[index], edge_number, latency);
        for (int cause = 0; cause < WAIT_CAUSES; cause++) begin
          if (beat_wait[index][cause] != 0) begin
            worst_text = {worst_text, $sformatf(", %s %0d", cause_name(cause), beat_wait[index][cause])};
          end
        end
      end
    end
    oldest = slot(1);
    pending--;
    issued--;
  endtask

  // A beat leaves the issue register at the edge after a cycle with issue_fire
  task automatic take_issue();
    int index;
    if ($isunknown(upc_tb.dut.u_issue.issue_fire)) begin
      upc_tb.fail("issue_fire is unknown");
      return;
    end
    if (!upc_tb.dut.u_issue.issue_fire) return;
    if (issued == pending) begin
      upc_tb.fail("a beat leaves the issue register that was never accepted");
      return;
    end
    index = slot(issued);
    if (upc_tb.dut.u_issue.issue_token != beat_token[index] || upc_tb.dut.u_issue.issue_chunk != beat_chunk[index]
        || upc_tb.dut.u_issue.issue_last != beat_end[index]) begin
      upc_tb.fail($sformatf("beat %0d leaves the issue register as token %0d chunk %0d end %0d", beat_number[index],
                            upc_tb.dut.u_issue.issue_token, upc_tb.dut.u_issue.issue_chunk,
                            upc_tb.dut.u_issue.issue_last));
    end
    fire_edge[index] = edge_number;
    issued++;
  endtask

  // Charge a cycle in which the issue register holds its beat to every beat still waiting
  task automatic take_hold();
    int cause;
    if (upc_tb.dut.u_issue.issue_valid !== 1'b1 || upc_tb.dut.u_issue.issue_fire !== 1'b0) return;
    if (upc_tb.dut.u_issue.release_wait === 1'b1) cause = WAIT_RELEASE;
    else if (upc_tb.dut.u_issue.key_hold === 1'b1) cause = WAIT_KEY;
    else if (upc_tb.dut.u_issue.bank_hold === 1'b1) cause = WAIT_BANK;
    else if (upc_tb.dut.u_issue.lane_busy === 1'b1) cause = WAIT_LANES;
    else begin
      upc_tb.fail("the issue register holds its beat for no cause");
      return;
    end
    for (int offset = issued; offset < pending; offset++) beat_wait[slot(offset)][cause]++;
  endtask

  task automatic take_accept();
    int index;
    if (upc_tb.in_valid !== 1'b1 || upc_tb.in_ready !== 1'b1) return;
    accepted++;
    if (pending == DEPTH) begin
      upc_tb.fail($sformatf("more than %0d beats accepted and not written", DEPTH));
      return;
    end
    index = slot(pending);
    beat_number[index] = accepted;
    accept_edge[index] = edge_number;
    beat_token[index] = upc_tb.in_token;
    beat_chunk[index] = upc_tb.in_chunk;
    beat_end[index] = upc_tb.in_end;
    beat_tile[index] = tile_next;
    for (int cause = 0; cause < WAIT_CAUSES; cause++) beat_wait[index][cause] = 0;
    if (upc_tb.in_end) tile_next = !tile_next;
    pending++;
  endtask

  // Sample just before each edge: writes, issue and holds of the cycle that ends, then a new beat
  always @(posedge upc_tb.clk) begin
    edge_number++;
    if (upc_tb.dut.clk_logic_reset !== 1'b0) begin
      dropped += pending;
      pending = 0;
      issued = 0;
      tile_next = 1'b0;
    end else begin
      take_write();
      take_issue();
      take_hold();
    end
    take_accept();
  end

  // Report once the bench has finished its checks, ahead of its verdict
  always @(upc_tb.run_end) begin
    string line;
    if (pending != 0) upc_tb.fail($sformatf("%0d accepted beats never written", pending));
    if (accepted != upc_tb.accepted_total) begin
      upc_tb.fail($sformatf("probe saw %0d beats accepted, the bench counted %0d", accepted, upc_tb.accepted_total));
    end
    $display("latency: %0d beats written, %0d dropped by a reset, %0d to %0d cycles from acceptance to write",
             written, dropped, latency_min, latency_max);
    line = "latency: extra wait of beats that waited for no release:";
    for (int bin = 0; bin < EXTRA_BINS; bin++) begin
      if (extra_count[bin] != 0) line = {line, $sformatf(" %0d (%0d)", bin, extra_count[bin])};
    end
    if (extra_count[EXTRA_BINS] != 0) begin
      line = {line, $sformatf(" %0d or more (%0d)", EXTRA_BINS, extra_count[EXTRA_BINS])};
    end
    $display("%s", line);
    line = "latency: wait cycles by cause:";
    for (int cause = 0; cause < WAIT_CAUSES; cause++) begin
      if (cause != 0) line = {line, ","};
      line = {line, $sformatf(" %s %0d in %0d beats", cause_name(cause), cause_cycles[cause], cause_beats[cause])};
    end
    $display("%s", line);
    $display("latency: longest without a release wait: %s", worst_text);
    $display("LATENCY beats=%0d dropped=%0d max=%0d plain=%0d plain_max=%0d released=%0d released_max=%0d",
             written, dropped, latency_max, plain, plain_max, released, released_max);
  end

  // Hold one beat in the issue register past its turn, to see the latency check fail
  initial begin : hold_one_beat
    int number;
    int cycles;
    string run;
    if (!$value$plusargs("latency_hold_cycles=%d", cycles)) cycles = 12;
    if (!$value$plusargs("latency_hold_test=%s", run)) run = "";
    if ($value$plusargs("latency_hold=%d", number)) begin
      #1;
      if (run == "" || run == upc_tb.test) begin
        do @(negedge upc_tb.clk);
        while (!(issued < pending && beat_number[slot(issued)] == number
                 && upc_tb.dut.u_issue.issue_valid === 1'b1));
        $display("latency: beat %0d held %0d cycles in the issue register by force", number, cycles);
        force upc_tb.dut.u_issue.key_hold = 1'b1;
        repeat (cycles) @(negedge upc_tb.clk);
        release upc_tb.dut.u_issue.key_hold;
      end
    end
  end

endmodule

bind upc_tb upc_latency_probe latency_probe ();
