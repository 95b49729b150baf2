// Shared sizes of all three levels
package dfa_pkg;

  // Contexts a walker, set from the placed cell count: every credit, mask and
  // queue below follows from it
  parameter int CONTEXTS = 6;
  parameter int CONTEXT_W = 4;
  parameter int WALKERS = 4;
  parameter int WALKER_W = 2;

  // Header slots and fields
  parameter int SLOTS = 64;
  parameter int SLOT_W = 6;
  parameter int HEADER_BYTES = 64;
  parameter int HEADER_W = 512;
  parameter int PROFILES = 16;
  parameter int PROFILE_W = 4;
  parameter int SEQ_W = 12;
  parameter int HASH_W = 32;
  parameter int SCAN_FIELDS = 4;
  parameter int FIELD_OFFSET_W = 6;
  parameter int FIELD_LENGTH_W = 7;

  // Automaton
  parameter int STATE_W = 10;
  parameter int CLASSES = 32;
  parameter int CLASS_W = 5;
  parameter int ACCEPT_W = 24;
  parameter int DELTAS = 4;
  parameter int RECORD_W = 128;
  parameter int BANKS = 4;
  parameter int MAX_CONTINUATIONS = 7;
  parameter int MAX_BEATS = 8;

  // Beats
  parameter int BEAT_BYTES = 8;
  parameter int BEAT_W = 64;
  parameter int BEAT_INDEX_W = 3;
  parameter int BEAT_COUNT_W = 4;

  // Flow-result cache
  parameter int CACHE_SETS = 256;
  parameter int CACHE_WAYS = 4;
  parameter int CACHE_TAG_W = 24;

  // Register port and configuration bus
  parameter int ADDRESS_W = 16;
  parameter int DATA_W = 32;

  // Scan chains of each partition; the top adds one for reg_clk
  parameter int SCAN_CHAINS = 4;

  // Derived credits and depths
  parameter int TOTAL_CONTEXTS = CONTEXTS * WALKERS;
  parameter int BEAT_QUEUE_DEPTH = 2 * TOTAL_CONTEXTS;
  parameter int FREE_COUNT_W = $clog2(CONTEXTS + 1);

  // Register regions, address[15:12]
  parameter logic [3:0] REGION_TOP = 4'h0;
  parameter logic [3:0] REGION_FRONT = 4'h1;
  parameter logic [3:0] REGION_WALKER0 = 4'h2;
  parameter logic [3:0] REGION_ALL_WALKERS = 4'h6;

endpackage
