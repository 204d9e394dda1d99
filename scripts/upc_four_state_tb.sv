// Four-state check of the UPC engine ports

`timescale 1ns/1ps

module upc_four_state_tb;

  localparam real CLK_HALF = 0.4235;
  localparam real PCLK_HALF = 5.0;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = 'x;
  logic [6:0]   in_token = 'x;
  logic [2:0]   in_chunk = 'x;
  logic [15:0]  in_gate = 'x;
  logic         in_end = 1'bx;
  logic         out_ready = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [6:0]   out_token;
  logic [2:0]   out_chunk;
  logic         out_end;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [31:0]  scan_out;

  upc dut (
    .clk, .rst_n, .in_valid, .in_ready, .in_data, .in_token, .in_chunk, .in_gate, .in_end,
    .out_valid, .out_ready, .out_data, .out_token, .out_chunk, .out_end,
    .pclk, .presetn, .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata, .apb_rdata,
    .apb_ready, .apb_slverr,
    .scan_en(1'b0), .scan_in(32'h0), .scan_out
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // Watch the ports
  // Control outputs are judged from the fourth edge of reset on, when the
  // logic reset has passed its three synchronizer stages. Data outputs are
  // judged from the first transfer on their own interface, because data
  // registers have no reset. Ports are sampled on the falling edge.
  bit clk_watch = 1'b0;
  bit pclk_watch = 1'b0;
  bit output_taken = 1'b0;
  bit apb_done = 1'b0;
  int unknowns = 0;
  int idle_known = 0;
  int offer_known = 0;

  task automatic unknown(string port);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("check_four_state: %s unknown at %0.3f ns", port, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (clk_watch) begin
      if ($isunknown(in_ready)) unknown(in_valid === 1'b0 && $isunknown(in_token) ? "in_ready with an unknown idle header" : "in_ready");
      if (in_valid === 1'b0 && $isunknown({in_data, in_token, in_chunk, in_gate, in_end}) && in_ready === 1'b1) idle_known++;
      if ($isunknown(out_valid)) unknown("out_valid");
      if ($isunknown(out_end)) unknown("out_end");
      if ($isunknown(scan_out)) unknown("scan_out");
    end
    if (output_taken && $isunknown({out_data, out_token, out_chunk})) begin
      unknown("out_data, out_token or out_chunk");
    end
  end

  always @(negedge pclk) begin
    if (pclk_watch) begin
      if ($isunknown(apb_ready)) unknown("apb_ready");
      if ($isunknown(apb_slverr)) unknown("apb_slverr");
    end
    if (apb_done && $isunknown(apb_rdata)) unknown("apb_rdata");
  end

  // One APB access, held until apb_ready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    apb_done = 1'b1;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  int cycles = 0;
  always @(posedge clk) begin
    cycles++;
    if (cycles > TIMEOUT_CYCLES) begin
      $error("check_four_state: FAIL timed out after %0d cycles", TIMEOUT_CYCLES);
      $finish;
    end
  end

  int words = 0;
  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      output_taken = 1'b1;
    end
  end

  task automatic idle_header();
    in_valid = 1'b0;
    in_data = 'x;
    in_token = 'x;
    in_chunk = 'x;
    in_gate = 'x;
    in_end = 1'bx;
  endtask

  // Offer a beat with a known token and chunk but unknown data, gate and end for part of a cycle,
  // and withdraw it before the edge
  task automatic offer_unknown_data(input int chunk);
    @(negedge clk);
    #0.1;
    in_valid = 1'b1;
    in_token = 7'd9;
    in_chunk = 3'(chunk);
    #0.1;
    if ($isunknown(in_ready)) unknown("in_ready with unknown data, gate and end");
    else offer_known++;
    idle_header();
  endtask

  initial begin
    // Hold both resets
    $display("check_four_state: both resets asserted");
    repeat (4) @(posedge clk);
    clk_watch = 1'b1;
    repeat (4) @(posedge pclk);
    pclk_watch = 1'b1;
    repeat (4) @(posedge pclk);

    // Release both resets
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("check_four_state: resets released at %0.3f ns", $realtime);

    // Send one token per tile
    apb_access(1'b1, 12'h004, 32'd1);
    $display("check_four_state: TOKEN_COUNT written, slverr %b", apb_slverr);

    // Send one row of eight beats
    @(negedge clk);
    for (int chunk = 0; chunk < 8; chunk++) begin
      in_valid = 1'b1;
      in_token = 7'd0;
      in_chunk = 3'(chunk);
      in_gate = 16'h3F80;
      in_data = {16{16'h3F80 + 16'(chunk)}};
      in_end = chunk == 7;
      do @(posedge clk); while (in_ready !== 1'b1);
      @(negedge clk);
      idle_header();
    end
    $display("check_four_state: row of 8 beats accepted at %0.3f ns", $realtime);

    // The header stays unknown while no beat is offered
    for (int chunk = 0; chunk < 8; chunk++) offer_unknown_data(chunk);
    repeat (16) @(negedge clk);
    $display("check_four_state: %0d idle cycles with an unknown header and in_ready high, %0d offers with unknown data",
             idle_known, offer_known);

    // Take the drained words
    out_ready = 1'b1;
    wait (words == 8);
    $display("check_four_state: 8 words taken at %0.3f ns", $realtime);

    // Read a counter across the crossing
    apb_access(1'b0, 12'h014, 32'd0);
    $display("check_four_state: BEATS_OUT read %0d", apb_rdata);
    repeat (20) @(posedge clk);

    if (unknowns > 0) begin
      $error("check_four_state: FAIL %0d unknown port values", unknowns);
    end else if (idle_known == 0 || offer_known != 8) begin
      $error("check_four_state: FAIL in_ready was not seen high with an unknown idle header");
    end else begin
      $display("check_four_state: PASS no unknown control output after reset, no unknown output after its first transfer");
    end
    $finish;
  end

endmodule
