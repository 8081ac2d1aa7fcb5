// =============================================================================
// ats_shaper_loop_standard.sv
// Shaper update in the standard's own form
// =============================================================================

module ats_shaper_loop_standard
  import ats_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 update,
  input  logic                 scrub,

  // Bucket-empty time sources, one-hot selects
  input  logic                 bucket_from_recent,
  input  logic                 bucket_from_forward,
  input  logic                 bucket_from_memory,
  input  logic [TIME_BITS-1:0] bucket_forward,
  input  logic [TIME_BITS-1:0] bucket_memory,

  // Group eligibility time sources, one-hot selects
  input  logic                 group_from_recent,
  input  logic                 group_from_forward,
  input  logic                 group_from_memory,
  input  logic [TIME_BITS-1:0] group_forward,
  input  logic [TIME_BITS-1:0] group_memory,

  // Loop-independent terms
  input  logic [TIME_BITS-1:0] arrival,
  input  logic [TIME_BITS-1:0] recovery,
  input  logic [TIME_BITS-1:0] fill,
  input  logic [TIME_BITS-1:0] residence_limit,
  input  logic [TIME_BITS-1:0] clamp_time,

  // Loop registers
  output logic [TIME_BITS-1:0] bucket_state,
  output logic [TIME_BITS-1:0] group_state,
  output logic                 pass
);

  localparam int SIGN = TIME_BITS - 1;

  logic [TIME_BITS-1:0] bucket;
  logic [TIME_BITS-1:0] group;
  logic [TIME_BITS-1:0] scheduler_time;
  logic [TIME_BITS-1:0] bucket_full_time;
  logic [TIME_BITS-1:0] scheduler_minus_arrival;
  logic [TIME_BITS-1:0] scheduler_minus_group;
  logic [TIME_BITS-1:0] group_minus_arrival;
  logic                 scheduler_latest;
  logic                 group_after_arrival;
  logic [TIME_BITS-1:0] eligibility;
  logic [TIME_BITS-1:0] residence_headroom;
  logic                 check_pass;
  logic [TIME_BITS-1:0] overflow;
  logic [TIME_BITS-1:0] bucket_update;
  logic [TIME_BITS-1:0] bucket_age;
  logic [TIME_BITS-1:0] group_age;
  logic                 bucket_stale;
  logic                 group_stale;
  logic [TIME_BITS-1:0] bucket_next;
  logic [TIME_BITS-1:0] group_next;

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  assign bucket = ({TIME_BITS{bucket_from_recent}} & bucket_state) |
                  ({TIME_BITS{bucket_from_forward}} & bucket_forward) |
                  ({TIME_BITS{bucket_from_memory}} & bucket_memory);

  assign group = ({TIME_BITS{group_from_recent}} & group_state) |
                 ({TIME_BITS{group_from_forward}} & group_forward) |
                 ({TIME_BITS{group_from_memory}} & group_memory);

  // ---------------------------------------------------------------------------
  // Scheduler and bucket-full times
  // ---------------------------------------------------------------------------

  assign scheduler_time   = bucket + recovery;
  assign bucket_full_time = bucket + fill;

  // ---------------------------------------------------------------------------
  // Eligibility time
  // ---------------------------------------------------------------------------

  assign scheduler_minus_arrival = scheduler_time - arrival;
  assign scheduler_minus_group   = scheduler_time - group;
  assign group_minus_arrival     = group - arrival;

  assign scheduler_latest    = ~scheduler_minus_arrival[SIGN] & ~scheduler_minus_group[SIGN];
  assign group_after_arrival = ~group_minus_arrival[SIGN];

  always_comb begin
    if (scheduler_latest) begin
      eligibility = scheduler_time;
    end else if (group_after_arrival) begin
      eligibility = group;
    end else begin
      eligibility = arrival;
    end
  end

  // ---------------------------------------------------------------------------
  // Residence check
  // ---------------------------------------------------------------------------

  assign residence_headroom = residence_limit - eligibility;
  assign check_pass         = ~residence_headroom[SIGN];

  // ---------------------------------------------------------------------------
  // Bucket-empty time
  // ---------------------------------------------------------------------------

  assign overflow = eligibility - bucket_full_time;

  assign bucket_update = overflow[SIGN] ? scheduler_time : scheduler_time + overflow;

  // ---------------------------------------------------------------------------
  // Scrub
  // ---------------------------------------------------------------------------

  assign bucket_age   = bucket - clamp_time;
  assign group_age    = group - clamp_time;
  assign bucket_stale = bucket_age[SIGN] & bucket_age[SIGN-1];
  assign group_stale  = group_age[SIGN] & group_age[SIGN-1];

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    if (update && check_pass) begin
      bucket_next = bucket_update;
      group_next  = eligibility;
    end else if (scrub) begin
      bucket_next = bucket_stale ? clamp_time : bucket;
      group_next  = group_stale ? clamp_time : group;
    end else begin
      bucket_next = bucket;
      group_next  = group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_state <= '0;
      group_state  <= '0;
      pass         <= 1'b0;
    end else begin
      bucket_state <= bucket_next;
      group_state  <= group_next;
      pass         <= check_pass;
    end
  end

endmodule
