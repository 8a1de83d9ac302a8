# Bus plan damage

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# Remove the profile macros
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    puts "Removing [$inst getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no profile macro to remove"
}
write_db $::env(DAMAGE_OUTPUT)
