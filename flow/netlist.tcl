source flow/common.tcl
load_stage 6_final

# The equivalence netlist leaves out the taps and fill, which have no function, and the scan outputs,
# which the reference lacks because the RTL ties them low.
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*} $results/6_final.equiv.v
