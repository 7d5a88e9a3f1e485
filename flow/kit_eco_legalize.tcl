source flow/kit_eco_common.tcl
read_eco_db $eco_stages/2_swap.odb
set block [ord::get_db_block]

# LEGALIZATION
# The swapped flops are one site wider and overlap their neighbors. Only
# they may move, and the fill gives way to them and returns after routing.
remove_fillers
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set masters {}
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start

set moved [legalize_changed $masters]
puts "ECO legalization moved $moved cells"
write_db $eco_stages/3_legalize.odb
