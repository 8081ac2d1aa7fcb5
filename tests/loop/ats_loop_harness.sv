// =============================================================================
// ats_loop_harness.sv
// Shaper loop with its forwarding and boundary registers
// =============================================================================

module ats_loop_harness
  import ats_pkg::*;
#(
  parameter bit STANDARD = 1'b0
)(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [TIME_BITS-1:0]   time_now,

  // Lookup
  input  logic                   lookup_update,
  input  logic                   lookup_scrub,
  input  logic [SHAPER_BITS-1:0] lookup_shaper,
  input  logic [GROUP_BITS-1:0]  lookup_group,
  input  logic [TIME_BITS-1:0]   lookup_arrival,
  input  logic [TIME_BITS-1:0]   lookup_recovery,
  input  logic [TIME_BITS-1:0]   lookup_fill,
  input  logic [TIME_BITS-1:0]   lookup_residence,

  // Memory read data, one cycle after the lookup
  input  logic [TIME_BITS-1:0]   bucket_read_data,
  input  logic [TIME_BITS-1:0]   group_read_data,

  // Write-back
  output logic                   write_enable,
  output logic                   write_update,
  output logic                   write_pass,
  output logic [SHAPER_BITS-1:0] write_shaper,
  output logic [GROUP_BITS-1:0]  write_group,
  output logic [TIME_BITS-1:0]   write_bucket_time,
  output logic [TIME_BITS-1:0]   write_group_time
);

  typedef logic [TIME_BITS-1:0] time_t;

  typedef struct packed {
    logic                   update;
    logic                   scrub;
    logic [SHAPER_BITS-1:0] shaper;
    logic [GROUP_BITS-1:0]  group;
  } operation_t;

  operation_t             lookup;
  operation_t             read_stage;
  operation_t             loop_stage;
  operation_t             write_stage;
  logic                   loop_active;
  logic                   write_active;
  logic                   retire_active;
  logic [SHAPER_BITS-1:0] retire_shaper;
  logic [GROUP_BITS-1:0]  retire_group;

  time_t                  raw_arrival;
  time_t                  raw_recovery;
  time_t                  raw_fill;
  time_t                  raw_residence;
  time_t                  clamp_time;
  time_t                  bucket_memory;
  time_t                  group_memory;

  logic                   bucket_recent;
  logic                   group_recent;
  logic                   bucket_written;
  logic                   group_written;
  logic                   bucket_retired;
  logic                   group_retired;
  logic                   bucket_from_recent;
  logic                   group_from_recent;
  logic                   bucket_from_forward;
  logic                   group_from_forward;
  logic                   bucket_from_memory;
  logic                   group_from_memory;
  time_t                  bucket_forward;
  time_t                  group_forward;
  time_t                  bucket_retire;
  time_t                  group_retire;
  time_t                  bucket_state;
  time_t                  group_state;
  logic                   pass;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  assign lookup.update = lookup_update;
  assign lookup.scrub  = lookup_scrub;
  assign lookup.shaper = lookup_shaper;
  assign lookup.group  = lookup_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage    <= '0;
      loop_stage    <= '0;
      write_stage   <= '0;
      retire_active <= 1'b0;
      retire_shaper <= '0;
      retire_group  <= '0;
    end else begin
      read_stage    <= lookup;
      loop_stage    <= read_stage;
      write_stage   <= loop_stage;
      retire_active <= write_active;
      retire_shaper <= write_stage.shaper;
      retire_group  <= write_stage.group;
    end
  end

  assign loop_active  = loop_stage.update | loop_stage.scrub;
  assign write_active = write_stage.update | write_stage.scrub;

  // ---------------------------------------------------------------------------
  // Raw parameters, memory data and clamp
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_arrival   <= '0;
      raw_recovery  <= '0;
      raw_fill      <= '0;
      raw_residence <= '0;
      bucket_memory <= '0;
      group_memory  <= '0;
      clamp_time    <= '0;
    end else begin
      raw_arrival   <= lookup_arrival;
      raw_recovery  <= lookup_recovery;
      raw_fill      <= lookup_fill;
      raw_residence <= lookup_residence;
      bucket_memory <= bucket_read_data;
      group_memory  <= group_read_data;
      clamp_time    <= time_now - CLAMP_AGE;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  assign bucket_recent  = loop_active & (loop_stage.shaper == read_stage.shaper);
  assign group_recent   = loop_active & (loop_stage.group == read_stage.group);
  assign bucket_written = write_active & (write_stage.shaper == read_stage.shaper);
  assign group_written  = write_active & (write_stage.group == read_stage.group);
  assign bucket_retired = retire_active & (retire_shaper == read_stage.shaper);
  assign group_retired  = retire_active & (retire_group == read_stage.group);

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_from_recent  <= 1'b0;
      bucket_from_forward <= 1'b0;
      bucket_from_memory  <= 1'b0;
      group_from_recent   <= 1'b0;
      group_from_forward  <= 1'b0;
      group_from_memory   <= 1'b0;
      bucket_forward      <= '0;
      group_forward       <= '0;
      bucket_retire       <= '0;
      group_retire        <= '0;
    end else begin
      bucket_from_recent  <= bucket_recent;
      bucket_from_forward <= ~bucket_recent & (bucket_written | bucket_retired);
      bucket_from_memory  <= ~bucket_recent & ~bucket_written & ~bucket_retired;
      group_from_recent   <= group_recent;
      group_from_forward  <= ~group_recent & (group_written | group_retired);
      group_from_memory   <= ~group_recent & ~group_written & ~group_retired;
      bucket_forward      <= bucket_written ? bucket_state : bucket_retire;
      group_forward       <= group_written ? group_state : group_retire;
      bucket_retire       <= bucket_state;
      group_retire        <= group_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop
  // ---------------------------------------------------------------------------

  // Each form gets its own loop-independent terms, formed from the raw
  // parameters a cycle ahead of the loop.
  if (STANDARD) begin : g_standard
    time_t arrival;
    time_t recovery;
    time_t fill;
    time_t residence_limit;

    always_ff @(posedge clk) begin
      if (reset) begin
        arrival         <= '0;
        recovery        <= '0;
        fill            <= '0;
        residence_limit <= '0;
      end else begin
        arrival         <= raw_arrival;
        recovery        <= raw_recovery;
        fill            <= raw_fill;
        residence_limit <= raw_arrival + raw_residence;
      end
    end

    ats_shaper_loop_standard u_loop (
      .clk                 (clk),
      .reset               (reset),
      .update              (loop_stage.update),
      .scrub               (loop_stage.scrub),
      .bucket_from_recent  (bucket_from_recent),
      .bucket_from_forward (bucket_from_forward),
      .bucket_from_memory  (bucket_from_memory),
      .bucket_forward      (bucket_forward),
      .bucket_memory       (bucket_memory),
      .group_from_recent   (group_from_recent),
      .group_from_forward  (group_from_forward),
      .group_from_memory   (group_from_memory),
      .group_forward       (group_forward),
      .group_memory        (group_memory),
      .arrival             (arrival),
      .recovery            (recovery),
      .fill                (fill),
      .residence_limit     (residence_limit),
      .clamp_time          (clamp_time),
      .bucket_state        (bucket_state),
      .group_state         (group_state),
      .pass                (pass)
    );
  end else begin : g_rewritten
    time_t delta_value;
    time_t longer_value;
    logic  fill_longer;
    time_t arrival;
    time_t recovery;
    time_t recovery_minus_arrival;
    time_t delta;
    time_t arrival_plus_delta;
    time_t bucket_increment;
    time_t longer_duration;
    time_t longer_minus_arrival;
    time_t residence_limit;
    time_t bucket_limit;

    assign delta_value  = raw_recovery - raw_fill;
    assign fill_longer  = delta_value[TIME_BITS-1];
    assign longer_value = fill_longer ? raw_fill : raw_recovery;

    always_ff @(posedge clk) begin
      if (reset) begin
        arrival                <= '0;
        recovery               <= '0;
        recovery_minus_arrival <= '0;
        delta                  <= '0;
        arrival_plus_delta     <= '0;
        bucket_increment       <= '0;
        longer_duration        <= '0;
        longer_minus_arrival   <= '0;
        residence_limit        <= '0;
        bucket_limit           <= '0;
      end else begin
        arrival                <= raw_arrival;
        recovery               <= raw_recovery;
        recovery_minus_arrival <= raw_recovery - raw_arrival;
        delta                  <= delta_value;
        arrival_plus_delta     <= raw_arrival + delta_value;
        bucket_increment       <= fill_longer ? raw_recovery : raw_recovery + delta_value;
        longer_duration        <= longer_value;
        longer_minus_arrival   <= longer_value - raw_arrival;
        residence_limit        <= raw_arrival + raw_residence;
        bucket_limit           <= raw_arrival + raw_residence - raw_recovery;
      end
    end

    ats_shaper_loop u_loop (
      .clk                    (clk),
      .reset                  (reset),
      .update                 (loop_stage.update),
      .scrub                  (loop_stage.scrub),
      .bucket_from_recent     (bucket_from_recent),
      .bucket_from_forward    (bucket_from_forward),
      .bucket_from_memory     (bucket_from_memory),
      .bucket_forward         (bucket_forward),
      .bucket_memory          (bucket_memory),
      .group_from_recent      (group_from_recent),
      .group_from_forward     (group_from_forward),
      .group_from_memory      (group_from_memory),
      .group_forward          (group_forward),
      .group_memory           (group_memory),
      .arrival                (arrival),
      .recovery               (recovery),
      .recovery_minus_arrival (recovery_minus_arrival),
      .delta                  (delta),
      .arrival_plus_delta     (arrival_plus_delta),
      .bucket_increment       (bucket_increment),
      .longer_duration        (longer_duration),
      .longer_minus_arrival   (longer_minus_arrival),
      .residence_limit        (residence_limit),
      .bucket_limit           (bucket_limit),
      .clamp_time             (clamp_time),
      .bucket_state           (bucket_state),
      .group_state            (group_state),
      .pass                   (pass)
    );
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  // A failed check writes nothing
  assign write_enable      = write_stage.scrub | (write_stage.update & pass);
  assign write_update      = write_stage.update;
  assign write_pass        = pass;
  assign write_shaper      = write_stage.shaper;
  assign write_group       = write_stage.group;
  assign write_bucket_time = bucket_state;
  assign write_group_time  = group_state;

endmodule
