// =============================================================================
// ats_shaper_update.sv
// Bucket and group time memories, forwarding and write-back
// =============================================================================

module ats_shaper_update
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [TIME_BITS-1:0]   time_west,

  // Lookup, cycle 3
  input  logic                   lookup_update,
  input  logic                   lookup_scrub,
  input  logic                   lookup_init,
  input  logic [SHAPER_BITS-1:0] lookup_shaper,
  input  logic [GROUP_BITS-1:0]  lookup_group,

  // Loop-independent terms, cycle 5
  input  logic [TIME_BITS-1:0]   arrival,
  input  logic [TIME_BITS-1:0]   recovery,
  input  logic [TIME_BITS-1:0]   recovery_minus_arrival,
  input  logic [TIME_BITS-1:0]   delta,
  input  logic [TIME_BITS-1:0]   arrival_plus_delta,
  input  logic [TIME_BITS-1:0]   bucket_increment,
  input  logic [TIME_BITS-1:0]   longer_duration,
  input  logic [TIME_BITS-1:0]   longer_minus_arrival,
  input  logic [TIME_BITS-1:0]   residence_limit,
  input  logic [TIME_BITS-1:0]   bucket_limit,

  // Result, cycle 6
  output logic                   result_pass,
  output logic [TIME_BITS-1:0]   result_eligibility
);

  localparam int BUCKET_BANKS    = 4;
  localparam int BUCKET_ROW_BITS = 7;
  localparam int GROUP_ROW_BITS  = 6;
  localparam int WORD_BITS       = 2 * TIME_BITS;

  localparam logic [WORD_BITS-1:0] LOW_HALF  = {{TIME_BITS{1'b0}}, {TIME_BITS{1'b1}}};
  localparam logic [WORD_BITS-1:0] HIGH_HALF = {{TIME_BITS{1'b1}}, {TIME_BITS{1'b0}}};

  // Operation in each stage
  typedef struct packed {
    logic                   update;
    logic                   scrub;
    logic                   init;
    logic [SHAPER_BITS-1:0] shaper;
    logic [GROUP_BITS-1:0]  group;
  } operation_t;

  operation_t                                 lookup;
  operation_t                                 read_stage;
  operation_t                                 loop_stage;
  operation_t                                 write_stage;
  logic                                       read_loop;
  logic                                       loop_active;
  logic                                       write_active;
  logic                                       retire_active;
  logic [SHAPER_BITS-1:0]                     retire_shaper;
  logic [GROUP_BITS-1:0]                      retire_group;

  logic [TIME_BITS-1:0]                       clamp_time;
  logic [BUCKET_BANKS-1:0][WORD_BITS-1:0]     bucket_read_data;
  logic [WORD_BITS-1:0]                       bucket_word;
  logic [WORD_BITS-1:0]                       group_read_data;
  logic [TIME_BITS-1:0]                       bucket_memory;
  logic [TIME_BITS-1:0]                       group_memory;

  logic                                       bucket_recent;
  logic                                       group_recent;
  logic                                       bucket_written;
  logic                                       group_written;
  logic                                       bucket_retired;
  logic                                       group_retired;
  logic                                       bucket_from_recent;
  logic                                       group_from_recent;
  logic                                       bucket_from_forward;
  logic                                       group_from_forward;
  logic                                       bucket_from_memory;
  logic                                       group_from_memory;
  logic [TIME_BITS-1:0]                       bucket_forward;
  logic [TIME_BITS-1:0]                       group_forward;
  logic [TIME_BITS-1:0]                       bucket_state;
  logic [TIME_BITS-1:0]                       group_state;
  logic [TIME_BITS-1:0]                       bucket_retire;
  logic [TIME_BITS-1:0]                       group_retire;
  logic                                       pass;

  logic                                       write_loop;
  logic                                       bucket_init;
  logic                                       group_init;
  logic [BUCKET_ROW_BITS-1:0]                 bucket_write_address;
  logic [WORD_BITS-1:0]                       bucket_write_mask;
  logic [WORD_BITS-1:0]                       bucket_write_data;
  logic                                       group_write_enable;
  logic [GROUP_ROW_BITS-1:0]                  group_write_address;
  logic [WORD_BITS-1:0]                       group_write_mask;
  logic [WORD_BITS-1:0]                       group_write_data;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  assign lookup.update = lookup_update;
  assign lookup.scrub  = lookup_scrub;
  assign lookup.init   = lookup_init;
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

  assign read_loop    = lookup.update | lookup.scrub;
  assign loop_active  = loop_stage.update | loop_stage.scrub;
  assign write_active = write_stage.update | write_stage.scrub;

  // Stale threshold and clamp value of the scrub, and initial value after a
  // core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_time <= '0;
    end else begin
      clamp_time <= time_west - CLAMP_AGE;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // A failed check writes nothing. A scrub writes its own half of each word
  // only, because the other half may have been updated since it was read.
  assign write_loop  = write_stage.scrub | (write_stage.update & pass);

  // The sweep index counts to 255, the bucket rows to 127, the group rows to 63
  assign bucket_init = write_stage.init & ~write_stage.shaper[BUCKET_ROW_BITS];
  assign group_init  = write_stage.init & (write_stage.shaper[BUCKET_ROW_BITS:GROUP_ROW_BITS] == '0);

  always_comb begin
    if (write_stage.init) begin
      bucket_write_address = write_stage.shaper[BUCKET_ROW_BITS-1:0];
      bucket_write_mask    = '1;
      bucket_write_data    = {clamp_time, clamp_time};
      group_write_address  = write_stage.shaper[GROUP_ROW_BITS-1:0];
      group_write_mask     = '1;
      group_write_data     = {clamp_time, clamp_time};
    end else begin
      bucket_write_address = write_stage.shaper[BUCKET_ROW_BITS:1];
      bucket_write_mask    = write_stage.shaper[0] ? HIGH_HALF : LOW_HALF;
      bucket_write_data    = {bucket_state, bucket_state};
      group_write_address  = write_stage.group[GROUP_ROW_BITS:1];
      group_write_mask     = write_stage.group[0] ? HIGH_HALF : LOW_HALF;
      group_write_data     = {group_state, group_state};
    end
  end

  for (genvar bank = 0; bank < BUCKET_BANKS; bank++) begin : g_bank
    logic read_enable;
    logic write_enable;

    assign read_enable  = read_loop & (lookup.shaper[SHAPER_BITS-1:8] == 2'(bank));
    assign write_enable = bucket_init |
                          (write_loop & (write_stage.shaper[SHAPER_BITS-1:8] == 2'(bank)));

    ats_sram_2p_128x64 u_bucket_mem (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (lookup.shaper[BUCKET_ROW_BITS:1]),
      .read_data     (bucket_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (bucket_write_address),
      .write_mask    (bucket_write_mask),
      .write_data    (bucket_write_data)
    );
  end

  assign group_write_enable = group_init | write_loop;

  ats_sram_2p_64x64 u_group_mem (
    .clk           (clk),
    .read_enable   (read_loop),
    .read_address  (lookup.group[GROUP_ROW_BITS:1]),
    .read_data     (group_read_data),
    .write_enable  (group_write_enable),
    .write_address (group_write_address),
    .write_mask    (group_write_mask),
    .write_data    (group_write_data)
  );

  // Read data registers
  assign bucket_word = bucket_read_data[read_stage.shaper[SHAPER_BITS-1:8]];

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_memory <= '0;
      group_memory  <= '0;
    end else begin
      bucket_memory <= read_stage.shaper[0] ? bucket_word[WORD_BITS-1:TIME_BITS] :
                                              bucket_word[TIME_BITS-1:0];
      group_memory  <= read_stage.group[0] ? group_read_data[WORD_BITS-1:TIME_BITS] :
                                             group_read_data[TIME_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  // A read in cycle 3 misses the writes of the three operations ahead of it.
  // The nearest comes from the loop register itself, the other two are
  // merged here a cycle early, the later one winning.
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
    end else begin
      bucket_from_recent  <= bucket_recent;
      bucket_from_forward <= ~bucket_recent & (bucket_written | bucket_retired);
      bucket_from_memory  <= ~bucket_recent & ~bucket_written & ~bucket_retired;
      group_from_recent   <= group_recent;
      group_from_forward  <= ~group_recent & (group_written | group_retired);
      group_from_memory   <= ~group_recent & ~group_written & ~group_retired;
      bucket_forward      <= bucket_written ? bucket_state : bucket_retire;
      group_forward       <= group_written ? group_state : group_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_retire <= '0;
      group_retire  <= '0;
    end else begin
      bucket_retire <= bucket_state;
      group_retire  <= group_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop
  // ---------------------------------------------------------------------------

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

  assign result_pass        = pass;
  assign result_eligibility = group_state;

endmodule
