// Control block, main clock side

module upc_apb_main (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        scan_en,

  // request from the APB side
  input  logic        request_seen,
  input  logic        request_read,
  input  logic        request_enable,
  input  logic [7:0]  request_tokens,
  input  logic [2:0]  request_index,
  input  logic        request_tag,
  output logic        request_ack,

  // response to the APB side
  output logic        response_request,
  output logic [31:0] response_value,
  output logic        response_tag,
  input  logic        response_ack_seen,

  // levels for the APB side
  output logic        main_ready,
  output logic        config_wanted,
  output logic        clearing,
  output logic        fill_tile,
  output logic        drain_busy,

  // configuration copy
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_tokens,

  // status and events from the core
  input  logic        status_clearing,
  input  logic        status_fill_tile,
  input  logic        status_drain_busy,
  input  logic        count_beat_in,
  input  logic        count_beat_out,
  input  logic        count_tile_in,
  input  logic        count_tile_out,
  input  logic        count_refused,
  input  logic        count_forward
);

  localparam int COUNTERS = 6;

  logic                clear_seen;
  logic                serving;
  logic                request_early;
  logic                accept;
  logic                action;
  logic                hold_clk;
  logic                hold_read;
  logic                hold_enable;
  logic [7:0]          hold_tokens;
  logic [2:0]          hold_index;
  logic                hold_tag;
  logic                hold_early;
  logic                load_config;
  logic                load_response;
  logic                response_clk;
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter_value [COUNTERS];
  logic [31:0]         selected_value;

  // Serve requests only after the clear sweep, so that no response is raised soon after a short rst_n while
  // the APB side may still be sampling one that the reset cut off. clear_seen also covers a sweep that starts
  // a cycle after the reset ends.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      clear_seen <= 1'b0;
      serving <= 1'b0;
    end else begin
      clear_seen <= clear_seen | status_clearing;
      serving <= clear_seen & !status_clearing;
    end
  end

  // Mark a request raised before the sweep ended. Its data were taken when it was raised, and a newer
  // configuration may have been written since, so it is acknowledged without effect and the configuration
  // is asked for again.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      request_early <= 1'b1;
    end else if (!request_seen) begin
      request_early <= !serving;
    end
  end

  // Accept a request only while the response channel is idle, so a counter value is never loaded while the
  // APB side may still be sampling the previous one.
  assign accept = request_seen & !request_ack & !action & serving & !response_request & !response_ack_seen;

  // capture the held request
  upc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_read <= request_read;
    hold_enable <= request_enable;
    hold_tokens <= request_tokens;
    hold_index <= request_index;
    hold_tag <= request_tag;
    hold_early <= request_early;
  end

  // act on it one cycle later
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      action <= 1'b0;
    end else begin
      action <= accept;
    end
  end

  assign load_config = action & !hold_read & !hold_early;
  assign load_response = action & hold_read;

  // acknowledge once the request has taken effect, and until it falls
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      request_ack <= 1'b0;
    end else if (action) begin
      request_ack <= 1'b1;
    end else if (!request_seen) begin
      request_ack <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_tokens <= 8'd128;
    end else if (load_config) begin
      cfg_valid <= 1'b1;
      cfg_enable <= hold_enable;
      cfg_tokens <= hold_tokens;
    end
  end

  // levels for the APB side
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      main_ready <= 1'b0;
      config_wanted <= 1'b0;
    end else begin
      main_ready <= serving & (cfg_valid | load_config);
      config_wanted <= serving & !cfg_valid & !load_config;
    end
  end

  // register status near the synchronizers
  always_ff @(posedge clk) begin
    clearing <= status_clearing;
    fill_tile <= status_fill_tile;
    drain_busy <= status_drain_busy;
  end

  // register event pulses
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      events <= '0;
    end else begin
      events <= {count_forward, count_refused, count_tile_out, count_tile_in, count_beat_out, count_beat_in};
    end
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    upc_apb_counter u_counter (
      .clk     (clk),
      .reset   (logic_reset),
      .scan_en (scan_en),
      .count   (events[i]),
      .value   (counter_value[i])
    );
  end

  // select the counter asked for
  always_comb begin
    selected_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (hold_index == 3'(i)) begin
        selected_value = counter_value[i];
      end
    end
  end

  // response data, held still while the request is high
  upc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_value <= selected_value;
    response_tag <= hold_tag;
  end

  // response request until acknowledged
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      response_request <= 1'b0;
    end else if (load_response) begin
      response_request <= 1'b1;
    end else if (response_ack_seen) begin
      response_request <= 1'b0;
    end
  end

endmodule
