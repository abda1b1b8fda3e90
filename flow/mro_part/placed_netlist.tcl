# placed netlist for the equivalence check
# The scan outputs leave the netlist, as they leave the reference, and cells without
# logic stay out.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
