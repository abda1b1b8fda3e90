`verilator_config

// Keep the scoreboard's set block out of Verilator's dataflow optimization, which spends
// about ten minutes on it over the four partitions. At the design's depth of 64 the slot
// loop of that block is unrolled in full (the default unroll count is 64), and a public
// variable makes the block ineligible. Nothing outside reads or writes the variable. A
// renamed variable matches nothing here, without a warning, and the long build returns.
public -module "mro_part_scoreboard" -var "status_in"
