// Control block

module upc_apb (
  // APB clock domain
  input  logic        pclk,
  input  logic        pclk_port_reset,
  input  logic        pclk_logic_reset,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // main clock domain
  input  logic        clk,
  input  logic        clk_port_reset,
  input  logic        clk_logic_reset,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_tokens,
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

  logic        request_valid;
  logic        request_read;
  logic        request_enable;
  logic [7:0]  request_tokens;
  logic [2:0]  request_index;
  logic        request_tag;
  logic        request_seen;
  logic        request_ack;
  logic        request_ack_seen;
  logic        response_request;
  logic        response_seen;
  logic [31:0] response_value;
  logic        response_tag;
  logic        response_ack;
  logic        response_ack_seen;
  logic        main_ready;
  logic        main_ready_seen;
  logic        config_wanted;
  logic        config_wanted_seen;
  logic        clearing;
  logic        clearing_seen;
  logic        fill_tile;
  logic        fill_tile_seen;
  logic        drain_busy;
  logic        drain_busy_seen;

  // APB side
  upc_apb_bus u_bus (
    .pclk               (pclk),
    .port_reset         (pclk_port_reset),
    .logic_reset        (pclk_logic_reset),
    .scan_en            (scan_en),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .request_valid      (request_valid),
    .request_read       (request_read),
    .request_enable     (request_enable),
    .request_tokens     (request_tokens),
    .request_index      (request_index),
    .request_tag        (request_tag),
    .request_ack_seen   (request_ack_seen),
    .response_seen      (response_seen),
    .response_value     (response_value),
    .response_tag       (response_tag),
    .response_ack       (response_ack),
    .main_ready_seen    (main_ready_seen),
    .config_wanted_seen (config_wanted_seen),
    .clearing_seen      (clearing_seen),
    .fill_tile_seen     (fill_tile_seen),
    .drain_busy_seen    (drain_busy_seen)
  );

  // into the main clock domain
  upc_sync u_request_sync (
    .clk (clk),
    .d   (request_valid),
    .q   (request_seen)
  );

  upc_sync u_response_ack_sync (
    .clk (clk),
    .d   (response_ack),
    .q   (response_ack_seen)
  );

  // into the APB clock domain
  upc_sync u_request_ack_sync (
    .clk (pclk),
    .d   (request_ack),
    .q   (request_ack_seen)
  );

  upc_sync u_response_sync (
    .clk (pclk),
    .d   (response_request),
    .q   (response_seen)
  );

  upc_sync u_main_ready_sync (
    .clk (pclk),
    .d   (main_ready),
    .q   (main_ready_seen)
  );

  upc_sync u_config_wanted_sync (
    .clk (pclk),
    .d   (config_wanted),
    .q   (config_wanted_seen)
  );

  upc_sync u_clearing_sync (
    .clk (pclk),
    .d   (clearing),
    .q   (clearing_seen)
  );

  upc_sync u_fill_tile_sync (
    .clk (pclk),
    .d   (fill_tile),
    .q   (fill_tile_seen)
  );

  upc_sync u_drain_busy_sync (
    .clk (pclk),
    .d   (drain_busy),
    .q   (drain_busy_seen)
  );

  // main clock side
  upc_apb_main u_main (
    .clk               (clk),
    .logic_reset       (clk_logic_reset),
    .scan_en           (scan_en),
    .request_seen      (request_seen),
    .request_read      (request_read),
    .request_enable    (request_enable),
    .request_tokens    (request_tokens),
    .request_index     (request_index),
    .request_tag       (request_tag),
    .request_ack       (request_ack),
    .response_request  (response_request),
    .response_value    (response_value),
    .response_tag      (response_tag),
    .response_ack_seen (response_ack_seen),
    .main_ready        (main_ready),
    .config_wanted     (config_wanted),
    .clearing          (clearing),
    .fill_tile         (fill_tile),
    .drain_busy        (drain_busy),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_tokens        (cfg_tokens),
    .status_clearing   (status_clearing),
    .status_fill_tile  (status_fill_tile),
    .status_drain_busy (status_drain_busy),
    .count_beat_in     (count_beat_in),
    .count_beat_out    (count_beat_out),
    .count_tile_in     (count_tile_in),
    .count_tile_out    (count_tile_out),
    .count_refused     (count_refused),
    .count_forward     (count_forward)
  );

endmodule
