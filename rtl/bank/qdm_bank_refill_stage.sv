module qdm_bank_refill_stage
  import qdm_pkg::*;
  import qdm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  operation_t prepare_operation,
  input  logic prepare_match_ahead1,
  input  logic prepare_match_ahead2,
  input  descriptor_t prepare_descriptor,
  input  logic [RATE_WIDTH-1:0] prepare_rate,
  input  logic [BURST_WIDTH-1:0] prepare_burst,
  input  logic [TIME_WIDTH-1:0] prepare_elapsed,
  input  logic [TIME_WIDTH-1:0] prepare_now,
  input  logic prepare_waiting,
  input  logic prepare_refills,
  input  logic prepare_repair,
  input  logic prepare_notice,
  input  descriptor_t execute_descriptor,
  input  logic execute_sampled,
  input  logic execute_dequeue_done,
  input  logic [1:0] execute_now,
  input  event_t events,
  output operation_t refill_operation,
  output logic refill_match_ahead1,
  output logic refill_dequeue_ahead2,
  output descriptor_t refill_descriptor,
  output logic [RATE_WIDTH-1:0] refill_rate,
  output logic [BURST_WIDTH-1:0] refill_burst,
  output logic [20:0] refill_value,
  output logic [20:0] refill_value_ahead1,
  output logic [TIME_WIDTH-1:0] refill_now,
  output logic refill_waiting,
  output logic refill_refills,
  output logic refill_repair,
  output logic refill_notice
);

  // rate times elapsed from the stored timestamp
  logic [20:0] product;

  qdm_refill u_refill (
    .rate(prepare_rate),
    .elapsed(prepare_elapsed),
    .refill(product)
  );

  // an operation one or two ahead that sampled the time sets the timestamp, so only
  // the ticks since its sample are refilled
  logic [1:0] ticks_ahead1;
  logic [1:0] ticks_ahead2;
  logic take_ahead2;

  assign ticks_ahead1 = prepare_now[1:0] - refill_now[1:0];
  assign ticks_ahead2 = prepare_now[1:0] - execute_now;
  assign take_ahead2 = prepare_match_ahead2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_operation <= '0;
    end else begin
      refill_operation <= prepare_operation;
    end
  end

  // merge of the result two ahead from the execute register, and whether that operation is a
  // dequeue that was not RETRY
  always_ff @(posedge clk) begin
    refill_match_ahead1 <= prepare_match_ahead1;
    refill_dequeue_ahead2 <= take_ahead2 && execute_dequeue_done;
    refill_descriptor <= resolve(take_ahead2 ? execute_descriptor : prepare_descriptor, events);
    refill_rate <= prepare_rate;
    refill_burst <= prepare_burst;
    refill_value <= (take_ahead2 && execute_sampled) ? refill_ticks(prepare_rate, ticks_ahead2) : product;
    refill_value_ahead1 <= refill_ticks(prepare_rate, ticks_ahead1);
    refill_now <= prepare_now;
    refill_waiting <= prepare_waiting;
    refill_refills <= prepare_refills;
    refill_repair <= prepare_repair;
    refill_notice <= prepare_notice;
  end

endmodule
