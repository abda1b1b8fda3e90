`verilator_config

// At the design's depth of 64 Verilator unrolls the slot loop of the scoreboard's set block
// in full (its default unroll count is 64), and two of its passes then take minutes over the
// four partitions: the dataflow optimization, and with line coverage the statement reorder.
// A public drop variable keeps the block out of the first. Isolating the assignments to
// that variable and to the set bits splits the block for the second. Nothing outside reads
// or writes the variable. A renamed variable matches nothing here, without a warning, and
// the long build returns.
public -module "mro_part_scoreboard" -var "drop_in"
isolate_assignments -module "mro_part_scoreboard" -var "drop_in"
isolate_assignments -module "mro_part_scoreboard" -var "set"
