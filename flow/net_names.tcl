# ----------------------------------------------------------------------------
# net_names.tcl : nets renamed where an instance has the same name
# ----------------------------------------------------------------------------

# The tie cells of the scan swap and of the spare clusters share their
# names with their nets. A Verilog netlist cannot hold both, so each such
# net takes the suffix _net.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  set new_name ${name}_net
  if { [$block findNet $new_name] ne "NULL" } {
    utl::error FLW 991 "Net $new_name exists already."
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 992 "Nets renamed: $renamed."
