// Repeater registers at the spine center between the west end and the banks.
module ptr_spine_repeater
  import ptr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // BROADCAST FROM THE WEST END
  input  logic [NUM_LANES-1:0][NUM_BANKS-1:0] leg_a_valid_in,
  input  logic [NUM_LANES-1:0][NUM_BANKS-1:0] leg_b_valid_in,
  input  leg_t [NUM_LANES-1:0]               leg_a_in,
  input  leg_t [NUM_LANES-1:0]               leg_b_in,
  output logic [NUM_BANKS-1:0][LEG_SLOTS-1:0] leg_valid,
  output logic [LEG_SLOTS*$bits(leg_t)-1:0]  leg_data,

  // REORDER ALLOCATION FOR THE JOIN UNIT
  input  logic [NUM_LANES-1:0]               alloc_valid_in,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]  alloc_index_in,
  input  logic [NUM_LANES-1:0]               alloc_spread_in,
  input  logic [NUM_LANES-1:0]               alloc_rejected_in,
  input  logic [NUM_LANES-1:0][3:0]          alloc_reason_in,
  output logic [NUM_LANES-1:0]               alloc_valid,
  output logic [NUM_LANES-1:0][INDEX_W-1:0]  alloc_index,
  output logic [NUM_LANES-1:0]               alloc_spread,
  output logic [NUM_LANES-1:0]               alloc_rejected,
  output logic [NUM_LANES-1:0][3:0]          alloc_reason,

  // RETURNS FROM THE BANKS
  input  logic [NUM_BANKS-1:0][1:0]          credit_lane0_in,
  input  logic [NUM_BANKS-1:0][1:0]          credit_lane1_in,
  input  logic [NUM_BANKS-1:0][1:0]          credit_exe_in,
  input  logic [NUM_BANKS-1:0][3:0]          status_event_in,
  output logic [NUM_BANKS*2-1:0]             credit_lane0,
  output logic [NUM_BANKS*2-1:0]             credit_lane1,
  output logic [NUM_BANKS*2-1:0]             credit_exe,
  output logic [NUM_BANKS-1:0][3:0]          status_event,

  // CONTROL
  input  logic                               kill_in,
  output logic                               kill,
  output logic                               bank_rst_n
);

  // BANK RESET
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // LEGS AND ALLOCATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leg_valid <= '0;
      alloc_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        leg_valid[bank] <= {leg_b_valid_in[1][bank], leg_a_valid_in[1][bank], leg_b_valid_in[0][bank], leg_a_valid_in[0][bank]};
      end
      alloc_valid <= alloc_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    leg_data <= {leg_b_in[1], leg_a_in[1], leg_b_in[0], leg_a_in[0]};
    alloc_index <= alloc_index_in;
    alloc_spread <= alloc_spread_in;
    alloc_rejected <= alloc_rejected_in;
    alloc_reason <= alloc_reason_in;
  end

  // BANK RETURNS AND KILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_lane0 <= '0;
      credit_lane1 <= '0;
      credit_exe <= '0;
      status_event <= '0;
      kill <= 1'b1;
    end else begin
      credit_lane0 <= credit_lane0_in;
      credit_lane1 <= credit_lane1_in;
      credit_exe <= credit_exe_in;
      status_event <= status_event_in;
      kill <= kill_in;
    end
  end

endmodule
