// =============================================================================
// ats_shaper_loop.sv
// One-cycle bucket and group time update
// =============================================================================

module ats_shaper_loop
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
  input  logic [TIME_BITS-1:0] recovery_minus_arrival,
  input  logic [TIME_BITS-1:0] delta,
  input  logic [TIME_BITS-1:0] arrival_plus_delta,
  input  logic [TIME_BITS-1:0] bucket_increment,
  input  logic [TIME_BITS-1:0] longer_duration,
  input  logic [TIME_BITS-1:0] longer_minus_arrival,
  input  logic [TIME_BITS-1:0] residence_limit,
  input  logic [TIME_BITS-1:0] bucket_limit,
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
  logic [TIME_BITS-1:0] bucket_candidate;
  logic [TIME_BITS-1:0] group_candidate;
  logic [TIME_BITS-1:0] scheduler_minus_arrival;
  logic [TIME_BITS-1:0] scheduler_minus_group;
  logic [TIME_BITS-1:0] group_minus_arrival;
  logic [TIME_BITS-1:0] candidate_minus_arrival;
  logic [TIME_BITS-1:0] candidate_minus_group;
  logic [TIME_BITS-1:0] group_headroom;
  logic [TIME_BITS-1:0] bucket_headroom;
  logic [TIME_BITS-1:0] bucket_age;
  logic [TIME_BITS-1:0] group_age;
  logic                 scheduler_latest;
  logic                 group_after_arrival;
  logic                 candidate_latest;
  logic                 check_pass;
  logic                 bucket_stale;
  logic                 group_stale;
  logic [TIME_BITS-1:0] eligibility;
  logic [TIME_BITS-1:0] bucket_update;
  logic [TIME_BITS-1:0] bucket_next;
  logic [TIME_BITS-1:0] group_next;

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  // The selects are registers decoded a cycle earlier, which leaves one
  // AND-OR level in front of the adders on the feedback path.
  assign bucket = ({TIME_BITS{bucket_from_recent}} & bucket_state) |
                  ({TIME_BITS{bucket_from_forward}} & bucket_forward) |
                  ({TIME_BITS{bucket_from_memory}} & bucket_memory);

  assign group = ({TIME_BITS{group_from_recent}} & group_state) |
                 ({TIME_BITS{group_from_forward}} & group_forward) |
                 ({TIME_BITS{group_from_memory}} & group_memory);

  // ---------------------------------------------------------------------------
  // Candidate times
  // ---------------------------------------------------------------------------

  assign scheduler_time   = bucket + recovery;
  assign bucket_candidate = bucket + bucket_increment;
  assign group_candidate  = group + delta;

  // ---------------------------------------------------------------------------
  // Comparisons
  // ---------------------------------------------------------------------------

  // Differences read by their sign
  assign scheduler_minus_arrival = bucket + recovery_minus_arrival;
  assign scheduler_minus_group   = bucket + recovery - group;
  assign group_minus_arrival     = group - arrival;
  assign candidate_minus_arrival = bucket + longer_minus_arrival;
  assign candidate_minus_group   = bucket + longer_duration - group;
  assign group_headroom          = residence_limit - group;
  assign bucket_headroom         = bucket_limit - bucket;
  assign bucket_age              = bucket - clamp_time;
  assign group_age               = group - clamp_time;

  assign scheduler_latest    = ~scheduler_minus_arrival[SIGN] & ~scheduler_minus_group[SIGN];
  assign group_after_arrival = ~group_minus_arrival[SIGN];
  assign candidate_latest    = ~candidate_minus_arrival[SIGN] & ~candidate_minus_group[SIGN];
  assign check_pass          = ~group_headroom[SIGN] & ~bucket_headroom[SIGN];

  // Stale only for an age between -2^30 and 0 ns. A time ahead of the clamp
  // value can lead it by more than 2^31 ns, while a stale one lags it by less
  // than one sweep of the scrub.
  assign bucket_stale        = bucket_age[SIGN] & bucket_age[SIGN-1];
  assign group_stale         = group_age[SIGN] & group_age[SIGN-1];

  // ---------------------------------------------------------------------------
  // Three-way maxima
  // ---------------------------------------------------------------------------

  always_comb begin
    if (scheduler_latest) begin
      eligibility = scheduler_time;
    end else if (group_after_arrival) begin
      eligibility = group;
    end else begin
      eligibility = arrival;
    end
  end

  always_comb begin
    if (candidate_latest) begin
      bucket_update = bucket_candidate;
    end else if (group_after_arrival) begin
      bucket_update = group_candidate;
    end else begin
      bucket_update = arrival_plus_delta;
    end
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  // A failed check keeps the old times, as does a slot with neither an
  // update nor a scrub. The registers therefore always hold the latest times
  // of their shaper and group, and forwarding needs no write flag.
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
