# ECO REVISION OF THE TOP: ITS OWN DATABASE
# Run by the flow's 'run' target with FLOW_VARIANT=eco and BANK_VIEWS at the ECO bank's views.
# The ECO revision's top is the base top's final layout, unchanged, whose four bank instances
# take the ECO bank's abstract. The session reads the kit's and the partitions' LEFs and the base
# top's final DEF (FOIL_ECO_TOP_DEF), and writes the ECO top's 6_final.odb, which sign-off's
# frozen check compares with the base top's.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FOIL_ECO_TOP_DEF)
set bank [[ord::get_db] findMaster foil_bank]
if {$bank eq "NULL"} {
  utl::error FLW 990 "ECO top: no foil_bank abstract was read."
}
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "foil_bank"} { incr banks }
}
if {$banks != 4} {
  utl::error FLW 991 "ECO top: $banks foil_bank instances, where the top has 4."
}
utl::info FLW 992 "ECO top: the base top's layout with the ECO bank's abstract on its $banks banks."
write_db $::env(RESULTS_DIR)/6_final.odb
