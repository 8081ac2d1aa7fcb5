// =============================================================================
// ats_pkg.sv
// Torne-ATS sizes, word layouts and types
// =============================================================================

package ats_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int NUM_PORTS          = 16;
  localparam int PORT_BITS          = 4;
  localparam int QUEUES_PER_PORT    = 2;
  localparam int QUEUE_BITS         = (QUEUES_PER_PORT > 4) ? 3 : (QUEUES_PER_PORT > 2) ? 2 : 1;
  localparam int NUM_QUEUES         = NUM_PORTS * QUEUES_PER_PORT;
  localparam int QUEUE_ID_BITS      = PORT_BITS + QUEUE_BITS;
  localparam int RING_DEPTH         = 128 / QUEUES_PER_PORT;
  localparam int RING_INDEX_BITS    = $clog2(RING_DEPTH);
  localparam int QUEUE_CAPACITY     = RING_DEPTH + 1;
  localparam int OCCUPANCY_BITS     = $clog2(QUEUE_CAPACITY + 1);
  localparam int NUM_RINGS          = 8;
  localparam int RING_BITS          = 3;
  localparam int RING_CREDITS       = 8;
  localparam int NUM_RELEASE_GROUPS = 4;
  localparam int PORTS_PER_GROUP    = 4;
  localparam int NUM_SHAPERS        = 1024;
  localparam int SHAPER_BITS        = 10;
  localparam int NUM_GROUPS         = 128;
  localparam int GROUP_BITS         = 7;
  localparam int FIFO_DEPTH         = 8;

  // ---------------------------------------------------------------------------
  // Port word widths
  // ---------------------------------------------------------------------------

  localparam int DESC_BITS    = 83;
  localparam int RELEASE_BITS = 35;
  localparam int TIME_BITS    = 32;
  localparam int POINTER_BITS = 16;
  localparam int LENGTH_BITS  = 14;
  localparam int PRIO_BITS    = 3;

  // Age at which the scrub treats a bucket or group time as stale, and the age
  // of the value that it writes in its place. L stays below 2^28 - 2^14 ns, so
  // a time this old plus L lies before every arrival that lags time_now by
  // less than 2^30 ns - F (specification, section 4.3).
  localparam logic [TIME_BITS-1:0] CLAMP_AGE = TIME_BITS'(2 ** 30 + 2 ** 28 - 2 ** 14);

  // ---------------------------------------------------------------------------
  // Descriptor, low bits first: shaper, ingress, priority, egress, pointer,
  // length, arrival
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] arrival;
    logic [13:0] length;
    logic [15:0] pointer;
    logic [3:0]  egress;
    logic [2:0]  frame_priority;
    logic [3:0]  ingress;
    logic [9:0]  shaper;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Release word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  port;
    logic [2:0]  frame_priority;
    logic [13:0] length;
    logic [15:0] pointer;
  } release_word_t;

  // ---------------------------------------------------------------------------
  // Shaper parameter word (64 bits)
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic [6:0]  group;
    logic [2:0]  queue;
    logic [12:0] max_residence;
    logic [15:0] burst;
    logic [23:0] reciprocal_rate;
  } param_word_t;

  // ---------------------------------------------------------------------------
  // Ring entry (64 bits); the eligibility time keeps bits 31 to 1, rounded up
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [30:0] eligibility_half;
    logic [2:0]  frame_priority;
    logic [13:0] length;
    logic [15:0] pointer;
  } ring_entry_t;

endpackage
