// Event counters and alarm events of the core, read from the AXI side by request and acknowledge.
module ptr_counters
  import ptr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,        // AXI reset, sampled directly
  input  logic                       scan_en,

  // EVENTS
  input  logic [NUM_LANES-1:0]       order_taken,
  input  logic [NUM_LANES-1:0]       decision_valid,
  input  logic [NUM_LANES-1:0]       decision_pass,
  input  logic                       report_sent,
  input  logic                       report_dropped,
  input  logic [NUM_BANKS-1:0][3:0]  status_event,

  // COUNTER READ HANDSHAKE
  input  logic                       count_request,
  input  logic [2:0]                 count_index,
  output logic                       count_ack,
  output logic [31:0]                count_value,

  // ALARM EVENTS TO THE AXI SIDE
  output logic [2:0]                 alarm_event
);

  logic [NUM_LANES-1:0]         order_taken_q;
  logic [2*NUM_BANKS-1:0]       saturation;
  logic [2*NUM_BANKS-1:0]       parity;
  logic [$clog2(2*NUM_BANKS):0] saturation_count;
  logic [$clog2(2*NUM_BANKS):0] parity_count;
  logic [4:0]                   increment [NUM_COUNTERS];
  logic [31:0]                  count [NUM_COUNTERS];
  logic [2:0]                   event_now;
  logic [2:0]                   event_hold;

  // EVENT REGISTER
  // Orders are counted at their handshakes at the west edge, so these pulses are registered here
  // before they reach the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_taken_q <= '0;
    end else begin
      order_taken_q <= order_taken;
    end
  end

  // STATUS EVENTS OF ALL SUB-BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign saturation[2*bank +: 2] = status_event[bank][1:0];
    assign parity[2*bank +: 2] = status_event[bank][3:2];
  end

  always_comb begin
    saturation_count = '0;
    parity_count = '0;
    for (int index = 0; index < 2 * NUM_BANKS; index++) begin
      saturation_count = saturation_count + {{$clog2(2*NUM_BANKS){1'b0}}, saturation[index]};
      parity_count = parity_count + {{$clog2(2*NUM_BANKS){1'b0}}, parity[index]};
    end
  end

  // INCREMENTS
  assign increment[0] = {4'd0, order_taken_q[0]};
  assign increment[1] = {4'd0, order_taken_q[1]};
  assign increment[2] = {4'd0, decision_valid[0] && decision_pass[0]} + {4'd0, decision_valid[1] && decision_pass[1]};
  assign increment[3] = {4'd0, decision_valid[0] && !decision_pass[0]} + {4'd0, decision_valid[1] && !decision_pass[1]};
  assign increment[4] = {4'd0, report_sent};
  assign increment[5] = {4'd0, report_dropped};
  assign increment[6] = 5'(saturation_count);
  assign increment[7] = 5'(parity_count);

  // COUNTERS
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        gated_clk;
    logic [31:0] value;

    ptr_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment[index] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= value + {27'd0, increment[index]};
    end

    assign count[index] = value;
  end

  // READ HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n)
      count_ack <= 1'b0;
    else
      count_ack <= count_request;
  end

  always_ff @(posedge clk) begin
    if (count_request && !count_ack)
      count_value <= count[count_index];
  end

  // ALARM EVENTS
  // Each event is held for two core cycles, so the next axi_clk edge sees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_now <= '0;
      event_hold <= '0;
    end else begin
      event_now <= {report_dropped, |parity, |saturation};
      event_hold <= event_now;
    end
  end

  assign alarm_event = event_now | event_hold;

endmodule
